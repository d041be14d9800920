// ============================================================================
// ctx_link_rx.sv : link input register and receive FIFO
// ============================================================================

// LINK names the link in the hierarchy only, because the header check is
// made on the core side.
/* verilator lint_off UNUSEDPARAM */
module ctx_link_rx #(
    parameter int LINK  = 0,
    parameter int DEPTH = 32
) (
    input  logic                   link_clk,
    input  logic                   link_rst_n,
    input  logic                   link_fifo_rst_n,
    input  logic [31:0]            rx_data,
    input  logic                   rx_start,
    input  logic                   rx_valid,
    input  logic                   scan_en,
    input  logic                   core_clk,
    input  logic                   core_fifo_rst_n,
    input  logic                   pop,
    output logic [31:0]            head_data,
    output logic                   head_start,
    output logic                   head_lost,
    output logic                   empty,
    output logic [$clog2(DEPTH):0] level
);
    /* verilator lint_on UNUSEDPARAM */

    logic [31:0] input_data;
    logic        input_start;
    logic        input_valid;
    logic        lost_pending;
    logic        fifo_full;
    logic [33:0] fifo_head;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    always_ff @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= rx_valid;
        end
    end

    always_ff @(posedge link_clk) begin
        input_data <= rx_data;
        input_start <= rx_start;
    end

    // ------------------------------------------------------------------------
    // Overflow mark
    // ------------------------------------------------------------------------
    // A word that finds the FIFO full is dropped, and the next word written
    // carries the mark so that the loss is seen in stream order.
    always_ff @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            lost_pending <= 1'b0;
        end else if (input_valid) begin
            lost_pending <= fifo_full;
        end
    end

    // ------------------------------------------------------------------------
    // Receive FIFO
    // ------------------------------------------------------------------------
    /* verilator lint_off PINCONNECTEMPTY */
    // The write-side level is not used on the receive links
    ctx_async_fifo #(
        .WIDTH      (34),
        .DEPTH      (DEPTH),
        .GATE_WORDS (1)
    ) u_fifo (
        .wr_clk   (link_clk),
        .wr_rst_n (link_fifo_rst_n),
        .wr_en    (input_valid),
        .wr_data  ({lost_pending, input_start, input_data}),
        .wr_full  (fifo_full),
        .wr_level (),
        .rd_clk   (core_clk),
        .rd_rst_n (core_fifo_rst_n),
        .rd_en    (pop),
        .rd_data  (fifo_head),
        .rd_empty (empty),
        .rd_level (level),
        .scan_en  (scan_en)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign head_data = fifo_head[31:0];
    assign head_start = fifo_head[32];
    assign head_lost = fifo_head[33];

endmodule
