// ============================================================================
// ctx_scatter.sv : vec_in rules, scatter transpose and paced drain
// ============================================================================

module ctx_scatter (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         fifo_clear,
    input  logic [127:0] vec_in_data,
    input  logic         vec_in_start,
    input  logic         vec_in_valid,
    output logic         tx_write,
    output logic [127:0] tx_data,
    output logic         tx_start,
    input  logic [19:0]  tx_space,
    output logic         vec_in_error,
    output logic         tile_done,
    output logic         first_word
);

    localparam int                 BANKS       = 4;
    localparam int                 LINKS       = 4;
    localparam int                 QUEUE_DEPTH = 4;
    localparam logic [7:0]         LAST_WORD   = 8'd255;
    localparam logic [7:0]         LAST_BEAT   = 8'd255;
    localparam logic [6:0]         TILES       = 7'd64;
    localparam logic signed [11:0] TILE_SLOT   = 12'sd320;
    localparam logic signed [11:0] FIRST_SLOT  = 12'sd323;
    localparam logic signed [11:0] SLOT_EARLY  = 12'sd4;
    localparam logic signed [11:0] ELAPSED_MIN = -12'sd1024;
    localparam logic signed [11:0] ELAPSED_MAX = 12'sd1023;

    typedef enum logic [1:0] {
        TILE_KEEP,
        TILE_ZERO,
        TILE_DROP
    } tile_kind_t;

    function automatic logic [1:0] lane_of_bank(input logic [1:0] bank, input logic [1:0] rotation);
        return bank - rotation;
    endfunction

    function automatic logic [1:0] bank_of_lane(input logic [1:0] lane, input logic [1:0] rotation);
        return lane + rotation;
    endfunction

    // Port register
    logic                   in_valid;
    logic                   in_start;
    logic [127:0]           in_data;

    // Tile rules
    logic                   ignoring;
    logic                   tile_open;
    logic [7:0]             word_count;
    tile_kind_t             tile_kind;
    logic                   tile_first;
    logic [6:0]             tile_number;
    logic signed [10:0]     slot_elapsed;
    logic signed [11:0]     elapsed_wide;
    logic signed [11:0]     slot_spacing;
    logic signed [11:0]     slot_behind;
    logic signed [10:0]     slot_restart;
    logic                   slot_on_time;
    logic [6:0]             number_next;
    tile_kind_t             begin_kind;
    logic                   word_keep;
    logic                   tile_begin;
    logic                   tile_cut;
    logic                   tile_complete;
    logic                   word_taken;
    logic [7:0]             word_position;
    logic [1:0]             word_rotation;
    logic                   fill_buffer;
    logic [1:0]             buffer_busy;

    // Write register
    logic                   write_enable;
    logic [BANKS-1:0][8:0]  write_address;
    logic [BANKS-1:0][31:0] write_data;
    logic                   end_push;
    logic                   end_zero;
    logic                   end_first;
    logic                   end_buffer;
    logic                   done_keep;

    // Drain queue
    logic [2:0]             queue_count;
    logic [1:0]             queue_head;
    logic [1:0]             queue_tail;
    logic [QUEUE_DEPTH-1:0] queue_zero;
    logic [QUEUE_DEPTH-1:0] queue_buffer;
    logic [QUEUE_DEPTH-1:0] queue_first;
    logic                   queue_room;
    logic                   push;
    logic                   pop;
    logic                   head_valid;
    logic                   head_zero;
    logic                   head_buffer;
    logic                   head_first;

    // Paced drain
    logic [7:0]             drain_beat;
    logic                   drain_head;
    logic                   drain_last;
    logic [1:0]             drain_rotation;
    logic [2:0]             in_flight;
    logic [LINKS-1:0]       link_room;
    logic                   issue;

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
    // vec_in port register
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_start <= 1'b0;
        end else begin
            in_valid <= vec_in_valid & ~fifo_clear;
            in_start <= vec_in_valid & vec_in_start & ~fifo_clear;
        end
    end

    always_ff @(posedge clk) begin
        in_data <= vec_in_data;
    end

    // ------------------------------------------------------------------------
    // Tile rules
    // ------------------------------------------------------------------------
    // A tile is a run of valid words. It ends after its 256th word, or is cut
    // when valid falls or a start flag arrives first. Until a start flag
    // after a reset or FIFO clear, words are ignored.
    assign tile_begin = in_valid & (in_start | (~tile_open & ~ignoring));
    assign tile_cut = tile_open & (~in_valid | in_start);
    assign word_taken = tile_begin | (in_valid & tile_open);
    assign word_position = tile_begin ? 8'd0 : word_count;
    assign word_rotation = word_position[1:0] + word_position[3:2];
    assign tile_complete = word_taken & (word_position == LAST_WORD);

    // Slot
    // slot_elapsed counts the cycles since the previous tile's base, which is
    // max(slot, start). It stops at ELAPSED_MIN, so that a base is never more
    // than 1,025 cycles after its tile's start.
    assign elapsed_wide = {slot_elapsed[10], slot_elapsed};
    assign slot_spacing = in_start ? FIRST_SLOT : TILE_SLOT;
    assign slot_on_time = ignoring | (elapsed_wide >= slot_spacing - SLOT_EARLY);
    assign slot_behind = elapsed_wide - slot_spacing + 12'sd1;

    assign slot_restart = (ignoring || elapsed_wide >= slot_spacing) ? 11'sd1 :
                          (slot_behind < ELAPSED_MIN)                  ? ELAPSED_MIN[10:0] :
                                                                         slot_behind[10:0];

    // Kind of a new tile
    assign number_next = in_start ? 7'd0 : tile_number + 7'(tile_number != TILES);

    always_comb begin
        if (number_next == TILES) begin
            begin_kind = TILE_DROP;
        end else if (slot_on_time && !buffer_busy[fill_buffer]) begin
            begin_kind = TILE_KEEP;
        end else begin
            begin_kind = TILE_ZERO;
        end
    end

    assign word_keep = tile_begin ? (begin_kind == TILE_KEEP) : (tile_kind == TILE_KEEP);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ignoring <= 1'b1;
            tile_open <= 1'b0;
            word_count <= '0;
            tile_kind <= TILE_KEEP;
            tile_first <= 1'b0;
            tile_number <= '0;
            slot_elapsed <= '0;
            fill_buffer <= 1'b0;
        end else if (fifo_clear) begin
            ignoring <= 1'b1;
            tile_open <= 1'b0;
            word_count <= '0;
        end else begin
            if (tile_begin) begin
                ignoring <= 1'b0;
                tile_open <= 1'b1;
                word_count <= 8'd1;
                tile_kind <= begin_kind;
                tile_first <= in_start;
                tile_number <= number_next;
            end else if (tile_cut) begin
                tile_open <= 1'b0;
            end else if (word_taken) begin
                word_count <= word_count + 8'd1;
                if (tile_complete) begin
                    tile_open <= 1'b0;
                end
            end
            if (tile_complete && tile_kind == TILE_KEEP) begin
                fill_buffer <= ~fill_buffer;
            end
            if (tile_begin) begin
                slot_elapsed <= slot_restart;
            end else if (elapsed_wide != ELAPSED_MAX) begin
                slot_elapsed <= slot_elapsed + 11'sd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write rotation and write register
    // ------------------------------------------------------------------------
    // Word 4t+k carries line i of link k in lane i. It goes to bank
    // (i + k + t) mod 4 at {buffer, k, i, t[5:2]}.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            write_address <= '0;
            end_push <= 1'b0;
            end_zero <= 1'b0;
            end_first <= 1'b0;
            end_buffer <= 1'b0;
            done_keep <= 1'b0;
            vec_in_error <= 1'b0;
        end else if (fifo_clear) begin
            write_enable <= 1'b0;
            end_push <= 1'b0;
            done_keep <= 1'b0;
            vec_in_error <= 1'b0;
        end else begin
            write_enable <= word_taken & word_keep;
            for (int bank = 0; bank < BANKS; bank++) begin
                write_address[bank] <= {fill_buffer, word_position[1:0], lane_of_bank(2'(bank), word_rotation), word_position[7:4]};
            end
            end_push <= (tile_complete | tile_cut) & (tile_kind != TILE_DROP);
            end_zero <= tile_cut | (tile_kind == TILE_ZERO);
            end_first <= tile_first;
            end_buffer <= fill_buffer;
            done_keep <= tile_complete & (tile_kind == TILE_KEEP);
            vec_in_error <= tile_cut | (tile_complete & (tile_kind != TILE_KEEP));
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < BANKS; bank++) begin
            write_data[bank] <= in_data[32*lane_of_bank(2'(bank), word_rotation) +: 32];
        end
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------
    ctx_sram_512x32 u_scatter_bank0 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address[0]),
        .write_data    (write_data[0]),
        .read_enable   (read_enable),
        .read_address  ({read_address_high[0], read_address_low}),
        .read_data     (read_data[0])
    );

    ctx_sram_512x32 u_scatter_bank1 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address[1]),
        .write_data    (write_data[1]),
        .read_enable   (read_enable),
        .read_address  ({read_address_high[1], read_address_low}),
        .read_data     (read_data[1])
    );

    ctx_sram_512x32 u_scatter_bank2 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address[2]),
        .write_data    (write_data[2]),
        .read_enable   (read_enable),
        .read_address  ({read_address_high[2], read_address_low}),
        .read_data     (read_data[2])
    );

    ctx_sram_512x32 u_scatter_bank3 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address[3]),
        .write_data    (write_data[3]),
        .read_enable   (read_enable),
        .read_address  ({read_address_high[3], read_address_low}),
        .read_data     (read_data[3])
    );

    // ------------------------------------------------------------------------
    // Drain queue
    // ------------------------------------------------------------------------
    // Tiles drain in arrival order. A zero tile holds no buffer, so that
    // several can wait behind a draining tile. A tile that finds the queue
    // full is not sent, which only a run of early tiles can cause.
    assign queue_room = queue_count != 3'(QUEUE_DEPTH);
    assign push = end_push & queue_room;
    assign tile_done = done_keep & queue_room;
    assign head_valid = queue_count != 3'd0;
    assign head_zero = queue_zero[queue_head];
    assign head_buffer = queue_buffer[queue_head];
    assign head_first = queue_first[queue_head];
    assign pop = issue & drain_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= '0;
            queue_head <= '0;
            queue_tail <= '0;
            queue_zero <= '0;
            queue_buffer <= '0;
            queue_first <= '0;
            buffer_busy <= '0;
        end else if (fifo_clear) begin
            queue_count <= '0;
            queue_head <= '0;
            queue_tail <= '0;
            buffer_busy <= '0;
        end else begin
            if (push) begin
                queue_zero[queue_tail] <= end_zero;
                queue_buffer[queue_tail] <= end_buffer;
                queue_first[queue_tail] <= end_first;
                queue_tail <= queue_tail + 2'd1;
            end
            if (pop) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count + 3'(push) - 3'(pop);
            if (pop && !head_zero) begin
                buffer_busy[head_buffer] <= 1'b0;
            end
            if (push && !end_zero) begin
                buffer_busy[end_buffer] <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Paced drain
    // ------------------------------------------------------------------------
    // A read is issued only when every transmit FIFO has room for it and for
    // the reads still in the five stages before the FIFO write, which
    // tx_space does not count yet.
    assign drain_head = drain_beat == 8'd0;
    assign drain_last = drain_beat == LAST_BEAT;
    assign drain_rotation = drain_beat[7:6] + drain_beat[1:0];

    always_comb begin
        for (int link = 0; link < LINKS; link++) begin
            link_room[link] = tx_space[5*link +: 5] > {2'b00, in_flight};
        end
    end

    assign issue = head_valid & (&link_room);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_beat <= '0;
            in_flight <= '0;
        end else if (fifo_clear) begin
            drain_beat <= '0;
            in_flight <= '0;
        end else begin
            if (issue) begin
                drain_beat <= drain_beat + 8'd1;
            end
            in_flight <= in_flight + 3'(issue) - 3'(tx_write);
        end
    end

    // ------------------------------------------------------------------------
    // Read address register (W+2)
    // ------------------------------------------------------------------------
    // Beat b gives link n line j = b[7:6] of tone t = b[5:0], which lies in
    // bank (j + n + t) mod 4 at {buffer, n, j, t[5:2]}. Address bits 8:2 are
    // kept apart from bits 1:0, because they sit on the far side of each
    // macro.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_enable <= 1'b0;
            read_address_high <= '0;
            read_address_low <= '0;
            read_rotation <= '0;
            read_head <= 1'b0;
            read_start <= 1'b0;
        end else if (fifo_clear) begin
            read_valid <= 1'b0;
            read_enable <= 1'b0;
            read_head <= 1'b0;
            read_start <= 1'b0;
        end else begin
            read_valid <= issue;
            read_enable <= issue & ~head_zero;
            for (int bank = 0; bank < BANKS; bank++) begin
                read_address_high[bank] <= {head_buffer, lane_of_bank(2'(bank), drain_rotation), drain_beat[7:6], drain_beat[5:4]};
            end
            read_address_low <= drain_beat[3:2];
            read_rotation <= drain_rotation;
            read_head <= issue & drain_head & ~head_zero;
            read_start <= issue & drain_head & head_first;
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
        end else if (fifo_clear) begin
            sram_valid <= 1'b0;
            sram_keep <= 1'b0;
            sram_head <= 1'b0;
            sram_start <= 1'b0;
            data_valid <= 1'b0;
            data_keep <= 1'b0;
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
    // A zero tile is read from no bank and leaves as zero samples here.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotate_valid <= 1'b0;
            rotate_head <= 1'b0;
            rotate_start <= 1'b0;
        end else if (fifo_clear) begin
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
        for (int link = 0; link < LINKS; link++) begin
            rotate_data[32*link +: 32] <= data_keep ? bank_data[bank_of_lane(2'(link), data_rotation)] : 32'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Transmit FIFO write (W+6)
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_write <= 1'b0;
            tx_start <= 1'b0;
            first_word <= 1'b0;
        end else if (fifo_clear) begin
            tx_write <= 1'b0;
            tx_start <= 1'b0;
            first_word <= 1'b0;
        end else begin
            tx_write <= rotate_valid;
            tx_start <= rotate_start;
            first_word <= rotate_head;
        end
    end

    always_ff @(posedge clk) begin
        tx_data <= rotate_data;
    end

    // ------------------------------------------------------------------------
    // Latency check
    // ------------------------------------------------------------------------
    // Neither Icarus nor Verilator takes a sequence delay in a property, so the
    // check keeps its own history of tile_done, cleared with the tiles that
    // a FIFO clear abandons. Synthesis removes the history and the flag below
    // with the assertion.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latency_history <= '0;
        end else if (fifo_clear) begin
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
