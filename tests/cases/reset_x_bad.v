// ============================================================================
// reset_x_bad.v : bad input for the reset check, one unreset valid
// ============================================================================

// The ports match ashtarak_ctx. vec_out_valid comes from a flop without a
// reset, so reset_x.py must report it unknown after the resets end.
module ashtarak_ctx (
    input          core_clk,
    input          link_clk,
    input          axi_clk,
    input          scan_clk,
    input          core_rst_n,
    input          link_rst_n,
    input          axi_rst_n,
    input  [31:0]  link_rx0_data,
    input          link_rx0_start,
    input          link_rx0_valid,
    input  [31:0]  link_rx1_data,
    input          link_rx1_start,
    input          link_rx1_valid,
    input  [31:0]  link_rx2_data,
    input          link_rx2_start,
    input          link_rx2_valid,
    input  [31:0]  link_rx3_data,
    input          link_rx3_start,
    input          link_rx3_valid,
    output [31:0]  link_tx0_data,
    output         link_tx0_start,
    output         link_tx0_valid,
    output [31:0]  link_tx1_data,
    output         link_tx1_start,
    output         link_tx1_valid,
    output [31:0]  link_tx2_data,
    output         link_tx2_start,
    output         link_tx2_valid,
    output [31:0]  link_tx3_data,
    output         link_tx3_start,
    output         link_tx3_valid,
    output [127:0] vec_out_data,
    output         vec_out_start,
    output reg     vec_out_valid,
    input  [127:0] vec_in_data,
    input          vec_in_start,
    input          vec_in_valid,
    input  [11:0]  s_axi_awaddr,
    input          s_axi_awvalid,
    output         s_axi_awready,
    input  [31:0]  s_axi_wdata,
    input  [3:0]   s_axi_wstrb,
    input          s_axi_wvalid,
    output         s_axi_wready,
    output [1:0]   s_axi_bresp,
    output         s_axi_bvalid,
    input          s_axi_bready,
    input  [11:0]  s_axi_araddr,
    input          s_axi_arvalid,
    output         s_axi_arready,
    output [31:0]  s_axi_rdata,
    output [1:0]   s_axi_rresp,
    output         s_axi_rvalid,
    input          s_axi_rready,
    input          test_mode,
    input          scan_en,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

    always @(posedge core_clk) begin
        vec_out_valid <= vec_out_valid;
    end

    assign link_tx0_data  = 32'd0;
    assign link_tx0_start = 1'b0;
    assign link_tx0_valid = 1'b0;
    assign link_tx1_data  = 32'd0;
    assign link_tx1_start = 1'b0;
    assign link_tx1_valid = 1'b0;
    assign link_tx2_data  = 32'd0;
    assign link_tx2_start = 1'b0;
    assign link_tx2_valid = 1'b0;
    assign link_tx3_data  = 32'd0;
    assign link_tx3_start = 1'b0;
    assign link_tx3_valid = 1'b0;
    assign vec_out_data   = 128'd0;
    assign vec_out_start  = 1'b0;
    assign s_axi_awready  = 1'b0;
    assign s_axi_wready   = 1'b0;
    assign s_axi_bresp    = 2'd0;
    assign s_axi_bvalid   = 1'b0;
    assign s_axi_arready  = 1'b0;
    assign s_axi_rdata    = 32'd0;
    assign s_axi_rresp    = 2'd0;
    assign s_axi_rvalid   = 1'b0;
    assign scan_out       = 8'd0;

endmodule
