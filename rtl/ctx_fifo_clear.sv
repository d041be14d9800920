// ============================================================================
// ctx_fifo_clear.sv : FIFO clear exchange for one reset domain
// ============================================================================

// The domain whose reset pin falls clears its own FIFO sides only after it
// has seen, through a synchronizer, that the other domain holds its sides in
// clear, and the other domain holds the clear until that request is
// withdrawn. The other domain therefore never sees a pointer of this domain
// jump while its own running logic reads the FIFO, however the two
// synchronizers resolve. While the other domain's reset is applied, the
// exchange rests idle: that reset clears this domain's FIFO sides itself.
module ctx_fifo_clear (
    input  logic own_clk,
    input  logic own_rst_n,
    input  logic other_clk,
    input  logic idle_rst_n,
    input  logic test_mode,
    output logic own_fifo_rst_n,
    output logic own_logic_rst_n,
    output logic other_hold
);

    logic request_n;
    logic requested;
    logic clearing;
    logic cleared;
    logic acknowledge_stage1;
    logic acknowledged;
    logic request_stage1;
    logic request_seen;
    logic exchange_done;
    logic logic_sync_stage1;
    logic logic_sync_stage2;

    // Request, asserted on this clock
    ctx_reset_sync #(
        .ASYNC_ASSERT (1'b0)
    ) u_request_sync (
        .clk       (own_clk),
        .rst_n_in  (own_rst_n),
        .test_mode (test_mode),
        .rst_n_out (request_n)
    );

    // Request and acknowledge
    // idle_rst_n is the other domain's reset, asserted and released on this
    // clock. The states step one flop at a time, and a state outside the four
    // leaves for idle, or for a request while the pin is low.
    always_ff @(posedge own_clk or negedge idle_rst_n) begin
        if (!idle_rst_n) begin
            requested <= 1'b0;
            clearing <= 1'b0;
            cleared <= 1'b0;
        end else begin
            case ({cleared, clearing, requested})
                3'b000: begin
                    requested <= ~request_n & ~acknowledged;
                end

                3'b001: begin
                    requested <= ~acknowledged;
                    clearing <= acknowledged;
                end

                3'b010: begin
                    clearing <= 1'b0;
                    cleared <= 1'b1;
                end

                3'b100: begin
                    cleared <= ~request_n;
                end

                default: begin
                    requested <= ~request_n;
                    clearing <= 1'b0;
                    cleared <= 1'b0;
                end
            endcase
        end
    end

    always_ff @(posedge own_clk) begin
        acknowledge_stage1 <= request_seen;
        acknowledged <= acknowledge_stage1;
    end

    always_ff @(posedge other_clk) begin
        request_stage1 <= requested;
        request_seen <= request_stage1;
    end

    // Logic reset
    // A reset synchronizer whose second stage also waits for the exchange,
    // so that the domain's logic leaves reset only once its own FIFO sides
    // have been cleared, by the exchange or by the other domain's reset.
    // After a pulse shorter than the exchange, the logic otherwise ran for
    // a few cycles against the other side's cleared pointers.
    assign exchange_done = ~requested & ~clearing & (request_n | cleared | ~idle_rst_n);

    always_ff @(posedge own_clk or negedge own_rst_n) begin
        if (!own_rst_n) begin
            logic_sync_stage1 <= 1'b0;
            logic_sync_stage2 <= 1'b0;
        end else begin
            logic_sync_stage1 <= 1'b1;
            logic_sync_stage2 <= logic_sync_stage1 & exchange_done;
        end
    end

    // Outputs with test bypass
    sky130_fd_sc_hd__mux2_1 u_test_bypass (
        .A0 (~clearing),
        .A1 (own_rst_n),
        .S  (test_mode),
        .X  (own_fifo_rst_n)
    );

    sky130_fd_sc_hd__mux2_1 u_logic_bypass (
        .A0 (logic_sync_stage2),
        .A1 (own_rst_n),
        .S  (test_mode),
        .X  (own_logic_rst_n)
    );

    assign other_hold = request_seen & ~test_mode;

endmodule
