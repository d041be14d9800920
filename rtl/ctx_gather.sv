// ============================================================================
// ctx_gather.sv : gather transpose and vec_out port
// ============================================================================

module ctx_gather (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         beat_valid,
    input  logic [127:0] beat_data,
    input  logic         beat_first,
    input  logic         tile_zero,
    input  logic         tile_abandon,
    output logic         ready,
    output logic [127:0] vec_out_data,
    output logic         vec_out_start,
    output logic         vec_out_valid,
    output logic         tile_done,
    output logic         first_word
);

    localparam int         BANKS     = 4;
    localparam logic [7:0] LAST_BEAT = 8'd255;
    localparam logic [7:0] LAST_WORD = 8'd255;

    function automatic logic [1:0] lane_of_bank(input logic [1:0] bank, input logic [1:0] rotation);
        return bank - rotation;
    endfunction

    function automatic logic [1:0] bank_of_lane(input logic [1:0] lane, input logic [1:0] rotation);
        return lane + rotation;
    endfunction

    // Fill
    logic                   fill_buffer;
    logic [7:0]             fill_beat;
    logic                   fill_first;
    logic                   fill_zero;
    logic [1:0]             buffer_full;
    logic                   accept;
    logic [7:0]             accept_beat;
    logic                   accept_first;
    logic                   accept_zero;

    // Beat register
    logic                   beat_held;
    logic [7:0]             beat_number;
    logic                   beat_buffer;
    logic                   beat_tile_first;
    logic                   beat_tile_zero;
    logic [127:0]           beat_samples;
    logic [1:0]             beat_rotation;

    // Write register
    logic                   write_enable;
    logic [BANKS-1:0][8:0]  write_address;
    logic [BANKS-1:0][31:0] write_data;
    logic                   done_buffer;
    logic                   done_first;
    logic                   done_zero;

    // Drain
    logic                   drain_active;
    logic [7:0]             drain_word;
    logic                   drain_buffer;
    logic                   drain_first;
    logic                   drain_zero;
    logic                   drain_head;
    logic                   drain_last;
    logic [1:0]             drain_rotation;

    // Read pipeline
    logic                   read_valid;
    logic                   read_enable;
    logic [BANKS-1:0][6:0]  read_address_high;
    logic [1:0]             read_address_low;
    logic [1:0]             read_rotation;
    logic                   read_head;
    logic                   read_start;
    logic [BANKS-1:0][31:0] read_data;
    logic                   sram_valid;
    logic                   sram_keep;
    logic [1:0]             sram_rotation;
    logic                   sram_head;
    logic                   sram_start;
    logic [BANKS-1:0][31:0] bank_data;
    logic                   data_valid;
    logic                   data_keep;
    logic [1:0]             data_rotation;
    logic                   data_head;
    logic                   data_start;
    logic [127:0]           rotate_data;
    logic                   rotate_valid;
    logic                   rotate_head;
    logic                   rotate_start;

    logic [5:0]             latency_history;

    // ------------------------------------------------------------------------
    // Fill control
    // ------------------------------------------------------------------------
    // A beat in the cycle of tile_abandon is beat 0 of the next tile. A
    // tile_zero pulse marks the tile being filled, whose earlier beats are
    // already written, so the whole tile leaves as zeros.
    assign ready = ~buffer_full[fill_buffer];
    assign accept = beat_valid & ready;
    assign accept_beat = tile_abandon ? 8'd0 : fill_beat;
    assign accept_first = (accept_beat == 8'd0) ? beat_first : fill_first;
    assign accept_zero = tile_zero | (fill_zero & ~tile_abandon);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_buffer <= 1'b0;
            fill_beat <= '0;
            fill_first <= 1'b0;
            fill_zero <= 1'b0;
        end else if (accept) begin
            fill_beat <= accept_beat + 8'd1;
            fill_first <= accept_first;
            fill_zero <= accept_zero & (accept_beat != LAST_BEAT);
            if (accept_beat == LAST_BEAT) begin
                fill_buffer <= ~fill_buffer;
            end
        end else if (tile_abandon) begin
            fill_beat <= '0;
            fill_first <= 1'b0;
            fill_zero <= 1'b0;
        end else if (tile_zero) begin
            fill_zero <= 1'b1;
        end
    end

    // A buffer is full from its last write until its drain issues the last
    // read. A write two cycles after the release lands after that read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_full <= '0;
        end else begin
            if (drain_active && drain_last) begin
                buffer_full[drain_buffer] <= 1'b0;
            end
            if (tile_done) begin
                buffer_full[done_buffer] <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat register
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_held <= 1'b0;
            beat_number <= '0;
            beat_buffer <= 1'b0;
            beat_tile_first <= 1'b0;
            beat_tile_zero <= 1'b0;
        end else begin
            beat_held <= accept;
            if (accept) begin
                beat_number <= accept_beat;
                beat_buffer <= fill_buffer;
                beat_tile_first <= accept_first;
                beat_tile_zero <= accept_zero;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            beat_samples <= beat_data;
        end
    end

    // ------------------------------------------------------------------------
    // Write rotation and write register
    // ------------------------------------------------------------------------
    // Beat b holds line j = b[7:6] and tone t = b[5:0] of every link. Link n
    // goes to bank (j + n + t) mod 4 at {buffer, n, j, t[5:2]}.
    assign beat_rotation = beat_number[7:6] + beat_number[1:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            write_address <= '0;
            tile_done <= 1'b0;
            done_buffer <= 1'b0;
            done_first <= 1'b0;
            done_zero <= 1'b0;
        end else begin
            write_enable <= beat_held;
            for (int bank = 0; bank < BANKS; bank++) begin
                write_address[bank] <= {beat_buffer, lane_of_bank(2'(bank), beat_rotation), beat_number[7:6], beat_number[5:2]};
            end
            tile_done <= beat_held & (beat_number == LAST_BEAT);
            done_buffer <= beat_buffer;
            done_first <= beat_tile_first;
            done_zero <= beat_tile_zero;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_held) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                write_data[bank] <= beat_samples[32*lane_of_bank(2'(bank), beat_rotation) +: 32];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------
    ctx_sram_512x32 u_gather_bank0 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address[0]),
        .write_data    (write_data[0]),
        .read_enable   (read_enable),
        .read_address  ({read_address_high[0], read_address_low}),
        .read_data     (read_data[0])
    );

    ctx_sram_512x32 u_gather_bank1 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address[1]),
        .write_data    (write_data[1]),
        .read_enable   (read_enable),
        .read_address  ({read_address_high[1], read_address_low}),
        .read_data     (read_data[1])
    );

    ctx_sram_512x32 u_gather_bank2 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address[2]),
        .write_data    (write_data[2]),
        .read_enable   (read_enable),
        .read_address  ({read_address_high[2], read_address_low}),
        .read_data     (read_data[2])
    );

    ctx_sram_512x32 u_gather_bank3 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address[3]),
        .write_data    (write_data[3]),
        .read_enable   (read_enable),
        .read_address  ({read_address_high[3], read_address_low}),
        .read_data     (read_data[3])
    );

    // ------------------------------------------------------------------------
    // Drain
    // ------------------------------------------------------------------------
    // A tile needs 256 beats, so a drain has always issued its last read by
    // the next tile_done, and the drain starts in W+1 without waiting.
    assign drain_head = drain_word == 8'd0;
    assign drain_last = drain_word == LAST_WORD;
    assign drain_rotation = drain_word[1:0] + drain_word[3:2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_active <= 1'b0;
            drain_word <= '0;
            drain_buffer <= 1'b0;
            drain_first <= 1'b0;
            drain_zero <= 1'b0;
        end else if (tile_done) begin
            drain_active <= 1'b1;
            drain_word <= '0;
            drain_buffer <= done_buffer;
            drain_first <= done_first;
            drain_zero <= done_zero;
        end else if (drain_active) begin
            drain_word <= drain_word + 8'd1;
            if (drain_last) begin
                drain_active <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read address register (W+2)
    // ------------------------------------------------------------------------
    // Word 4t+k holds line i of link k in lane i, which lies in bank
    // (i + k + t) mod 4 at {buffer, k, i, t[5:2]}. Address bits 8:2 are kept
    // apart from bits 1:0, because they sit on the far side of each macro.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_enable <= 1'b0;
            read_address_high <= '0;
            read_address_low <= '0;
            read_rotation <= '0;
            read_head <= 1'b0;
            read_start <= 1'b0;
        end else begin
            read_valid <= drain_active;
            read_enable <= drain_active & ~drain_zero;
            for (int bank = 0; bank < BANKS; bank++) begin
                read_address_high[bank] <= {drain_buffer, drain_word[1:0], lane_of_bank(2'(bank), drain_rotation), drain_word[7:6]};
            end
            read_address_low <= drain_word[5:4];
            read_rotation <= drain_rotation;
            read_head <= drain_active & drain_head;
            read_start <= drain_active & drain_head & drain_first;
        end
    end

    // ------------------------------------------------------------------------
    // SRAM access (W+3) and data register (W+4)
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_valid <= 1'b0;
            sram_keep <= 1'b0;
            sram_rotation <= '0;
            sram_head <= 1'b0;
            sram_start <= 1'b0;
            data_valid <= 1'b0;
            data_keep <= 1'b0;
            data_rotation <= '0;
            data_head <= 1'b0;
            data_start <= 1'b0;
        end else begin
            sram_valid <= read_valid;
            sram_keep <= read_enable;
            sram_rotation <= read_rotation;
            sram_head <= read_head;
            sram_start <= read_start;
            data_valid <= sram_valid;
            data_keep <= sram_keep;
            data_rotation <= sram_rotation;
            data_head <= sram_head;
            data_start <= sram_start;
        end
    end

    // Read data arrives after the falling edge, so nothing sits between
    // dout1 and this register.
    always_ff @(posedge clk) begin
        bank_data <= read_data;
    end

    // ------------------------------------------------------------------------
    // Read rotation (W+5)
    // ------------------------------------------------------------------------
    // A zeroed tile is read from no bank and leaves as zero samples here.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotate_valid <= 1'b0;
            rotate_head <= 1'b0;
            rotate_start <= 1'b0;
        end else begin
            rotate_valid <= data_valid;
            rotate_head <= data_head;
            rotate_start <= data_start;
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < BANKS; lane++) begin
            rotate_data[32*lane +: 32] <= data_keep ? bank_data[bank_of_lane(2'(lane), data_rotation)] : 32'd0;
        end
    end

    // ------------------------------------------------------------------------
    // vec_out port register (W+6)
    // ------------------------------------------------------------------------
    // The data register is reset too, because a reset that arrives inside a
    // tile must clear the port data together with vec_out_valid.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vec_out_valid <= 1'b0;
            vec_out_start <= 1'b0;
            vec_out_data <= '0;
            first_word <= 1'b0;
        end else begin
            vec_out_valid <= rotate_valid;
            vec_out_start <= rotate_start;
            vec_out_data <= rotate_data;
            first_word <= rotate_head;
        end
    end

    // ------------------------------------------------------------------------
    // Latency check
    // ------------------------------------------------------------------------
    // Neither Icarus nor Verilator takes a sequence delay in a property, so the
    // check keeps its own history of tile_done. Synthesis removes the history
    // and the flag below with the assertion.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latency_history <= '0;
        end else begin
            latency_history <= {latency_history[4:0], tile_done};
        end
    end

    // Simulation can start from any register values, so the check waits for
    // a reset. The flag is two-state and starts at zero.
    bit reset_seen;

    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && reset_seen) begin
            latency_six_cycles : assert (latency_history[5] == first_word);
        end
    end
    /* verilator lint_on SYNCASYNCNET */

endmodule
