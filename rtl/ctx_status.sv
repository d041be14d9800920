// ============================================================================
// ctx_status.sv : event counters, high-water marks and latency monitor
// ============================================================================

module ctx_status #(
    parameter int LEVEL_WIDTH = 6
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic [3:0]               late,
    input  logic [3:0]               early,
    input  logic [3:0]               stall,
    input  logic [3:0]               overflow,
    input  logic [3:0]               header_error,
    input  logic [3:0]               crc_error,
    input  logic                     deadline_miss,
    input  logic                     vec_in_error,
    input  logic [3:0]               header_seen,
    input  logic [59:0]              header_time,
    input  logic [7:0]               link_state,
    input  logic [14:0]              symbol_timer,
    input  logic [4*LEVEL_WIDTH-1:0] rx_level,
    input  logic                     gather_tile_done,
    input  logic                     gather_first_word,
    input  logic                     scatter_tile_done,
    input  logic                     scatter_first_word,
    /* verilator lint_off UNUSEDSIGNAL */
    // Address bits 1:0 select a byte within a register and are ignored
    input  logic [11:0]              status_address,
    output logic [31:0]              status_read_data,
    input  logic                     clear_toggle,
    input  logic [11:0]              clear_address
    /* verilator lint_on UNUSEDSIGNAL */
);

    localparam int          LINKS          = 4;
    localparam int          LINK_COUNTERS  = 6;
    localparam int          DIRECTIONS     = 2;
    localparam logic [9:0]  WORD_STATE     = 10'h003;
    localparam logic [9:0]  WORD_TIMER     = 10'h004;
    localparam logic [9:0]  WORD_DEADLINE  = 10'h005;
    localparam logic [9:0]  WORD_VEC_IN    = 10'h006;
    localparam logic [9:0]  WORD_LATENCY   = 10'h007;
    localparam logic [9:0]  WORD_LINK_BASE = 10'h040;
    localparam logic [2:0]  KIND_HIGH      = 3'd6;
    localparam logic [2:0]  KIND_HEADER    = 3'd7;

    // A clear acts one core cycle after the axi edge that read the counter,
    // so the event counted at that edge is carried past the clear.
    function automatic logic [15:0] count_next(input logic [15:0] count, input logic event_in, input logic event_last, input logic clear);
        if (clear) begin
            return 16'(event_in) + 16'(event_last);
        end
        if (event_in && count != 16'hFFFF) begin
            return count + 16'd1;
        end
        return count;
    endfunction

    logic                   toggle_seen;
    logic                   clear_pulse;
    logic [9:0]             clear_word;

    logic [15:0]            deadline_count;
    logic [15:0]            vec_in_count;
    logic [LINK_COUNTERS-1:0] link_event [LINKS];
    logic [LINK_COUNTERS-1:0] link_event_last [LINKS];
    logic                   deadline_last;
    logic                   vec_in_last;
    logic [15:0]            link_count [LINKS][LINK_COUNTERS];
    logic [LEVEL_WIDTH-1:0] level [LINKS];
    logic [LEVEL_WIDTH-1:0] high_water [LINKS];
    logic [14:0]            arrival_time [LINKS];
    logic [LINKS-1:0]       arrival_seen;

    logic [DIRECTIONS-1:0]  tile_done;
    logic [DIRECTIONS-1:0]  first_word;
    logic [DIRECTIONS-1:0]  latency_pending;
    logic [DIRECTIONS-1:0]  latency_taken;
    logic [7:0]             latency_elapsed [DIRECTIONS];
    logic [7:0]             latency_min [DIRECTIONS];
    logic [7:0]             latency_max [DIRECTIONS];

    logic [9:0]             read_word;
    logic [1:0]             read_link;
    logic [2:0]             read_kind;

    // ------------------------------------------------------------------------
    // Clear from the register file
    // ------------------------------------------------------------------------
    // clear_toggle and clear_address come from axi_clk registers, which are
    // timed with core_clk, so the toggle is compared without a synchronizer.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_seen <= 1'b0;
        end else begin
            toggle_seen <= clear_toggle;
        end
    end

    assign clear_pulse = clear_toggle ^ toggle_seen;
    assign clear_word = clear_address[11:2];

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------
    always_comb begin
        for (int link = 0; link < LINKS; link++) begin
            link_event[link] = {crc_error[link], header_error[link], overflow[link], stall[link], early[link], late[link]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            deadline_count <= '0;
            vec_in_count <= '0;
            deadline_last <= 1'b0;
            vec_in_last <= 1'b0;
            for (int link = 0; link < LINKS; link++) begin
                link_event_last[link] <= '0;
                for (int kind = 0; kind < LINK_COUNTERS; kind++) begin
                    link_count[link][kind] <= '0;
                end
            end
        end else begin
            deadline_last <= deadline_miss;
            vec_in_last <= vec_in_error;
            deadline_count <= count_next(deadline_count, deadline_miss, deadline_last, clear_pulse && clear_word == WORD_DEADLINE);
            vec_in_count <= count_next(vec_in_count, vec_in_error, vec_in_last, clear_pulse && clear_word == WORD_VEC_IN);
            for (int link = 0; link < LINKS; link++) begin
                link_event_last[link] <= link_event[link];
                for (int kind = 0; kind < LINK_COUNTERS; kind++) begin
                    link_count[link][kind] <= count_next(link_count[link][kind], link_event[link][kind], link_event_last[link][kind], clear_pulse && clear_word == WORD_LINK_BASE + 10'(8 * link + kind));
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // High-water marks and header arrival
    // ------------------------------------------------------------------------
    always_comb begin
        for (int link = 0; link < LINKS; link++) begin
            level[link] = rx_level[LEVEL_WIDTH*link +: LEVEL_WIDTH];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int link = 0; link < LINKS; link++) begin
                high_water[link] <= '0;
                arrival_time[link] <= '0;
            end
            arrival_seen <= '0;
        end else begin
            for (int link = 0; link < LINKS; link++) begin
                if (clear_pulse && clear_word == WORD_LINK_BASE + 10'(8 * link + KIND_HIGH)) begin
                    high_water[link] <= level[link];
                end else if (level[link] > high_water[link]) begin
                    high_water[link] <= level[link];
                end
                if (header_seen[link]) begin
                    arrival_time[link] <= header_time[15*link +: 15];
                end
            end
            arrival_seen <= arrival_seen | header_seen;
        end
    end

    // ------------------------------------------------------------------------
    // Latency monitor
    // ------------------------------------------------------------------------
    // Each direction counts core cycles from tile done to the tile's first
    // word. Direction 0 is the gather and direction 1 the scatter.
    assign tile_done = {scatter_tile_done, gather_tile_done};
    assign first_word = {scatter_first_word, gather_first_word};
    assign latency_taken = latency_pending & first_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latency_pending <= '0;
            for (int direction = 0; direction < DIRECTIONS; direction++) begin
                latency_elapsed[direction] <= '0;
                latency_min[direction] <= 8'hFF;
                latency_max[direction] <= 8'h00;
            end
        end else begin
            latency_pending <= tile_done | (latency_pending & ~first_word);
            for (int direction = 0; direction < DIRECTIONS; direction++) begin
                if (tile_done[direction]) begin
                    latency_elapsed[direction] <= 8'd1;
                end else if (latency_pending[direction] && latency_elapsed[direction] != 8'hFF) begin
                    latency_elapsed[direction] <= latency_elapsed[direction] + 8'd1;
                end
                if (clear_pulse && clear_word == WORD_LATENCY) begin
                    latency_min[direction] <= latency_taken[direction] ? latency_elapsed[direction] : 8'hFF;
                    latency_max[direction] <= latency_taken[direction] ? latency_elapsed[direction] : 8'h00;
                end else if (latency_taken[direction]) begin
                    if (latency_elapsed[direction] < latency_min[direction]) begin
                        latency_min[direction] <= latency_elapsed[direction];
                    end
                    if (latency_elapsed[direction] > latency_max[direction]) begin
                        latency_max[direction] <= latency_elapsed[direction];
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    assign read_word = status_address[11:2];
    assign read_link = read_word[4:3];
    assign read_kind = read_word[2:0];

    always_comb begin
        status_read_data = '0;
        case (read_word)
            WORD_STATE:    status_read_data = {24'd0, link_state};
            WORD_TIMER:    status_read_data = {17'd0, symbol_timer};
            WORD_DEADLINE: status_read_data = {16'd0, deadline_count};
            WORD_VEC_IN:   status_read_data = {16'd0, vec_in_count};
            WORD_LATENCY:  status_read_data = {latency_max[1], latency_min[1], latency_max[0], latency_min[0]};
            default: begin
                if (read_word[9:5] == WORD_LINK_BASE[9:5]) begin
                    if (read_kind == KIND_HEADER) begin
                        status_read_data = {arrival_seen[read_link], 16'd0, arrival_time[read_link]};
                    end else if (read_kind == KIND_HIGH) begin
                        status_read_data = 32'(high_water[read_link]);
                    end else begin
                        status_read_data = {16'd0, link_count[read_link][read_kind]};
                    end
                end
            end
        endcase
    end

endmodule
