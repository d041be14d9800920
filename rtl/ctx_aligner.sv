// ============================================================================
// ctx_aligner.sv : symbol timer, link release, pace and checks
// ============================================================================

module ctx_aligner #(
    parameter  int DEPTH       = 32,
    localparam int LEVEL_WIDTH = $clog2(DEPTH) + 1
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     fifo_clear,
    input  logic [3:0]               fifo_empty,
    input  logic [4*LEVEL_WIDTH-1:0] fifo_level,
    input  logic [127:0]             fifo_data,
    input  logic [3:0]               fifo_start,
    input  logic [3:0]               fifo_lost,
    output logic [3:0]               fifo_pop,
    input  logic [3:0]               link_enable,
    input  logic [14:0]              sym_offset,
    output logic                     beat_valid,
    output logic [127:0]             beat_data,
    output logic                     beat_first,
    output logic                     tile_zero,
    output logic                     tile_abandon,
    input  logic                     gather_ready,
    output logic [3:0]               late,
    output logic [3:0]               early,
    output logic [3:0]               stall,
    output logic [3:0]               overflow,
    output logic [3:0]               header_error,
    output logic [3:0]               crc_error,
    output logic                     deadline_miss,
    output logic [3:0]               header_seen,
    output logic [59:0]              header_time,
    output logic [7:0]               link_state,
    output logic [14:0]              symbol_timer
);

    localparam int                     LINKS       = 4;
    localparam logic [14:0]            LAST_TIME   = 15'd22079;
    localparam logic [14:0]            STROBE_HOLD = 15'd22079;
    localparam logic [13:0]            LAST_BEAT   = 14'd16383;
    localparam logic [7:0]             SYNC        = 8'hA5;
    localparam logic [LEVEL_WIDTH-1:0] EARLY_LEVEL = LEVEL_WIDTH'(DEPTH - 4);
    localparam logic [LEVEL_WIDTH-1:0] STALL_LEVEL = LEVEL_WIDTH'(DEPTH - 6);
    localparam logic [3:0]             PACE_MAX    = 4'd8;
    localparam logic [3:0]             PACE_GAIN   = 4'd4;
    localparam logic [3:0]             PACE_COST   = 4'd5;

    typedef enum logic [1:0] {
        LINK_SEARCHING = 2'd0,
        LINK_WAITING   = 2'd1,
        LINK_RELEASED  = 2'd2,
        LINK_DROPPED   = 2'd3
    } link_state_t;

    logic [14:0]            timer;
    logic [14:0]            hold_count;
    logic                   hold_done;
    logic                   strobe;
    logic                   clear_previous;
    logic                   clear_start;

    logic                   symbol_active;
    logic [13:0]            beat_index;
    logic                   tile_partial;
    logic                   last_beat;
    logic                   any_release;
    logic [3:0]             pace;
    logic                   pace_ready;
    logic                   all_held;
    logic                   beat;

    link_state_t            state [LINKS];
    link_state_t            state_next [LINKS];
    logic [31:0]            head_data [LINKS];
    logic [LEVEL_WIDTH-1:0] level [LINKS];
    logic [LINKS-1:0]       head_valid;
    logic [LINKS-1:0]       header_good;
    logic [LINKS-1:0]       released;
    logic [LINKS-1:0]       waiting;
    logic [LINKS-1:0]       early_level;
    logic [LINKS-1:0]       stall_level;
    logic [LINKS-1:0]       stall_now;
    logic [LINKS-1:0]       lane_live;
    logic [LINKS-1:0]       crc_match;
    logic [31:0]            crc [LINKS];
    logic [31:0]            crc_next [LINKS];

    logic [LINKS-1:0]       pop;
    logic [LINKS-1:0]       late_event;
    logic [LINKS-1:0]       early_event;
    logic [LINKS-1:0]       enable_sampled;
    logic [LINKS-1:0]       stall_event;
    logic [LINKS-1:0]       header_error_event;
    logic [LINKS-1:0]       crc_error_event;
    logic [LINKS-1:0]       seen_event;

    // ------------------------------------------------------------------------
    // Symbol timer and strobe
    // ------------------------------------------------------------------------
    // hold_count keeps the next strobe at least a symbol after the last one,
    // so that a new SYM_OFFSET lengthens the interval and never shortens it.
    assign strobe = (timer == sym_offset) & hold_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timer <= '0;
            hold_count <= '0;
            hold_done <= 1'b1;
        end else begin
            timer <= (timer == LAST_TIME) ? '0 : timer + 15'd1;
            if (strobe) begin
                hold_count <= STROBE_HOLD;
                hold_done <= 1'b0;
            end else if (!hold_done) begin
                hold_count <= hold_count - 15'd1;
                hold_done <= hold_count == 15'd1;
            end
        end
    end

    assign symbol_timer = timer;

    // ------------------------------------------------------------------------
    // FIFO clear
    // ------------------------------------------------------------------------
    // The clear of a link reset is asserted and released on this clock, at
    // the edge that empties the FIFO read sides, so it is used as a plain
    // level. The FIFOs read as empty while it is high, so a strobe then
    // releases no link. A core reset resets the aligner as well.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_previous <= 1'b0;
        end else begin
            clear_previous <= fifo_clear;
        end
    end

    assign clear_start = fifo_clear & ~clear_previous;

    // ------------------------------------------------------------------------
    // Link heads
    // ------------------------------------------------------------------------
    always_comb begin
        for (int link = 0; link < LINKS; link++) begin
            head_data[link] = fifo_data[32*link +: 32];
            level[link] = fifo_level[LEVEL_WIDTH*link +: LEVEL_WIDTH];
            head_valid[link] = ~fifo_empty[link];
            header_good[link] = head_data[link][31:24] == SYNC && head_data[link][23:16] == 8'(link);
            released[link] = state[link] == LINK_RELEASED;
            waiting[link] = state[link] == LINK_WAITING;
            early_level[link] = level[link] >= EARLY_LEVEL;
            stall_level[link] = released[link] && level[link] >= STALL_LEVEL;
            lane_live[link] = released[link] & ~fifo_start[link] & ~fifo_lost[link];
            crc_match[link] = head_data[link] == ~crc[link];
        end
    end

    // ------------------------------------------------------------------------
    // Beats and pace
    // ------------------------------------------------------------------------
    // A stalled link is dropped through its state register, so the beat
    // decision itself sees only registers and the gather's ready. In the
    // first cycle of a clear the released links still read their FIFOs, which
    // are held empty with zero head registers, so a beat then carries zero
    // lanes.
    always_comb begin
        for (int link = 0; link < LINKS; link++) begin
            stall_now[link] = symbol_active & released[link] & ~head_valid[link] & |(stall_level & ~(LINKS'(1) << link));
        end
    end

    assign all_held = &(~released | head_valid) | fifo_clear;
    assign pace_ready = pace >= PACE_COST;
    assign beat = symbol_active & ~strobe & pace_ready & gather_ready & all_held;
    assign last_beat = beat & (beat_index == LAST_BEAT);
    assign tile_partial = beat_index[7:0] != 8'd0;
    assign any_release = strobe & |(link_enable & waiting & head_valid);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pace <= PACE_MAX;
        end else if (beat) begin
            pace <= pace + PACE_GAIN - PACE_COST;
        end else if (pace > PACE_MAX - PACE_GAIN) begin
            pace <= PACE_MAX;
        end else begin
            pace <= pace + PACE_GAIN;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_active <= 1'b0;
            beat_index <= '0;
        end else if (strobe) begin
            symbol_active <= any_release;
            beat_index <= '0;
        end else if (beat) begin
            symbol_active <= ~last_beat;
            beat_index <= beat_index + 14'd1;
        end
    end

    // A clear keeps the beat count and zeroes the tile being filled, since
    // its earlier beats carry samples. The zero beats go on at the pace, so
    // the gather sends that tile at its usual time.
    assign tile_zero = clear_start & symbol_active & ~strobe & tile_partial;
    assign tile_abandon = strobe & symbol_active & tile_partial;

    assign beat_valid = beat;
    assign beat_first = beat & (beat_index == 14'd0);

    always_comb begin
        for (int link = 0; link < LINKS; link++) begin
            beat_data[32*link +: 32] = lane_live[link] ? head_data[link] : 32'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Link states
    // ------------------------------------------------------------------------
    always_comb begin
        for (int link = 0; link < LINKS; link++) begin
            state_next[link] = state[link];
            pop[link] = 1'b0;
            late_event[link] = 1'b0;
            early_event[link] = 1'b0;
            stall_event[link] = 1'b0;
            header_error_event[link] = 1'b0;
            crc_error_event[link] = 1'b0;
            seen_event[link] = 1'b0;

            if (fifo_clear) begin
                state_next[link] = LINK_SEARCHING;
                late_event[link] = strobe & link_enable[link];
            end else if (strobe) begin
                if (link_enable[link] && waiting[link] && head_valid[link]) begin
                    state_next[link] = LINK_RELEASED;
                    pop[link] = 1'b1;
                end else begin
                    late_event[link] = link_enable[link];
                    if (!waiting[link] || !head_valid[link]) begin
                        state_next[link] = LINK_SEARCHING;
                    end
                end
            end else begin
                case (state[link])
                    LINK_SEARCHING, LINK_DROPPED: begin
                        if (!symbol_active) begin
                            state_next[link] = LINK_SEARCHING;
                        end
                        // A header that arrives at the early level would
                        // let the FIFO fill before a strobe could release it.
                        if (head_valid[link] && fifo_start[link] && header_good[link] && early_level[link]) begin
                            pop[link] = 1'b1;
                            early_event[link] = enable_sampled[link];
                        end else if (head_valid[link] && fifo_start[link] && header_good[link]) begin
                            state_next[link] = LINK_WAITING;
                            seen_event[link] = 1'b1;
                        end else if (head_valid[link]) begin
                            pop[link] = 1'b1;
                            header_error_event[link] = fifo_start[link];
                        end
                    end

                    LINK_WAITING: begin
                        if (early_level[link]) begin
                            state_next[link] = LINK_SEARCHING;
                            pop[link] = 1'b1;
                            early_event[link] = enable_sampled[link];
                        end
                    end

                    default: begin
                        // A stalled link is empty, so no beat is issued
                        // then, and the pop needs no stall term. Keeping the
                        // other links' levels out of the pop shortens the
                        // path into the FIFO read pointers.
                        if (symbol_active) begin
                            pop[link] = beat & ~fifo_start[link];
                            if (stall_now[link]) begin
                                state_next[link] = LINK_DROPPED;
                                stall_event[link] = 1'b1;
                            end else if (beat && fifo_start[link]) begin
                                state_next[link] = LINK_DROPPED;
                                crc_error_event[link] = 1'b1;
                            end else if (beat && fifo_lost[link]) begin
                                state_next[link] = LINK_DROPPED;
                            end
                        end else if (head_valid[link]) begin
                            state_next[link] = LINK_SEARCHING;
                            pop[link] = ~fifo_start[link];
                            crc_error_event[link] = fifo_start[link] | ~crc_match[link];
                        end
                    end
                endcase
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int link = 0; link < LINKS; link++) begin
                state[link] <= LINK_SEARCHING;
            end
        end else begin
            for (int link = 0; link < LINKS; link++) begin
                state[link] <= state_next[link];
            end
        end
    end

    assign fifo_pop = pop;

    // Enables take effect at the strobe, so early events between strobes
    // follow the enables sampled there.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_sampled <= '0;
        end else if (strobe) begin
            enable_sampled <= link_enable;
        end
    end

    always_comb begin
        for (int link = 0; link < LINKS; link++) begin
            link_state[2*link +: 2] = state[link];
        end
    end

    // ------------------------------------------------------------------------
    // Receive CRC
    // ------------------------------------------------------------------------
    for (genvar link = 0; link < LINKS; link++) begin : g_crc
        ctx_crc32 u_crc (
            .crc_in  (crc[link]),
            .data    (head_data[link]),
            .crc_out (crc_next[link])
        );

        always_ff @(posedge clk) begin
            if (strobe) begin
                crc[link] <= '1;
            end else if (beat && lane_live[link]) begin
                crc[link] <= crc_next[link];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------
    // A header's arrival is reported in the cycle it is checked, together
    // with the running timer.
    assign header_seen = seen_event;
    assign header_time = {4{timer}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late <= '0;
            early <= '0;
            stall <= '0;
            overflow <= '0;
            header_error <= '0;
            crc_error <= '0;
            deadline_miss <= 1'b0;
        end else begin
            late <= late_event;
            early <= early_event;
            stall <= stall_event;
            overflow <= pop & fifo_lost;
            header_error <= header_error_event;
            crc_error <= crc_error_event;
            deadline_miss <= strobe & symbol_active;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    // Simulation can start from any register values, so the checks wait for
    // a reset. The flag is two-state and starts at zero, and synthesis removes
    // it with the assertions.
    bit reset_seen;

    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && reset_seen) begin
            pace_bound : assert (pace <= PACE_MAX);
            pace_paid : assert (!beat_valid || pace >= PACE_COST);
            pop_held : assert ((fifo_pop & fifo_empty) == 4'd0);
        end
    end
    /* verilator lint_on SYNCASYNCNET */

endmodule
