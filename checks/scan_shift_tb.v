// ============================================================================
// scan_shift_tb.v : scan shift through all eight chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    localparam integer MAX_CYCLES = 16384;
    localparam real    SCAN_HALF  = 20.0;

    reg          scan_clk = 1'b0;
    reg  [7:0]   scan_in  = 8'h00;
    reg  [31:0]  rx_data [0:3];
    reg  [127:0] vec_in_data;
    reg  [11:0]  awaddr;
    reg  [31:0]  wdata;
    reg  [3:0]   wstrb;
    reg  [11:0]  araddr;
    reg  [3:0]   rx_start;
    reg  [3:0]   rx_valid;
    reg          vec_in_start;
    reg          vec_in_valid;
    reg          awvalid;
    reg          wvalid;
    reg          bready;
    reg          arvalid;
    reg          rready;

    wire [31:0]  tx_data [0:3];
    wire [3:0]   tx_start;
    wire [3:0]   tx_valid;
    wire [127:0] vec_out_data;
    wire         vec_out_start;
    wire         vec_out_valid;
    wire         awready;
    wire         wready;
    wire [1:0]   bresp;
    wire         bvalid;
    wire         arready;
    wire [31:0]  rdata;
    wire [1:0]   rresp;
    wire         rvalid;
    wire [7:0]   scan_out;

    // Functional inputs stay unknown, so that the shift path may not use them
    initial begin
        rx_data[0]   = 32'bx;
        rx_data[1]   = 32'bx;
        rx_data[2]   = 32'bx;
        rx_data[3]   = 32'bx;
        rx_start     = 4'bx;
        rx_valid     = 4'bx;
        vec_in_data  = 128'bx;
        vec_in_start = 1'bx;
        vec_in_valid = 1'bx;
        awaddr       = 12'bx;
        awvalid      = 1'bx;
        wdata        = 32'bx;
        wstrb        = 4'bx;
        wvalid       = 1'bx;
        bready       = 1'bx;
        araddr       = 12'bx;
        arvalid      = 1'bx;
        rready       = 1'bx;
    end

    // Functional clocks held low, resets inactive, shift mode
    ashtarak_ctx dut (
        .core_clk       (1'b0),
        .link_clk       (1'b0),
        .axi_clk        (1'b0),
        .scan_clk       (scan_clk),
        .core_rst_n     (1'b1),
        .link_rst_n     (1'b1),
        .axi_rst_n      (1'b1),
        .link_rx0_data  (rx_data[0]),
        .link_rx0_start (rx_start[0]),
        .link_rx0_valid (rx_valid[0]),
        .link_rx1_data  (rx_data[1]),
        .link_rx1_start (rx_start[1]),
        .link_rx1_valid (rx_valid[1]),
        .link_rx2_data  (rx_data[2]),
        .link_rx2_start (rx_start[2]),
        .link_rx2_valid (rx_valid[2]),
        .link_rx3_data  (rx_data[3]),
        .link_rx3_start (rx_start[3]),
        .link_rx3_valid (rx_valid[3]),
        .link_tx0_data  (tx_data[0]),
        .link_tx0_start (tx_start[0]),
        .link_tx0_valid (tx_valid[0]),
        .link_tx1_data  (tx_data[1]),
        .link_tx1_start (tx_start[1]),
        .link_tx1_valid (tx_valid[1]),
        .link_tx2_data  (tx_data[2]),
        .link_tx2_start (tx_start[2]),
        .link_tx2_valid (tx_valid[2]),
        .link_tx3_data  (tx_data[3]),
        .link_tx3_start (tx_start[3]),
        .link_tx3_valid (tx_valid[3]),
        .vec_out_data   (vec_out_data),
        .vec_out_start  (vec_out_start),
        .vec_out_valid  (vec_out_valid),
        .vec_in_data    (vec_in_data),
        .vec_in_start   (vec_in_start),
        .vec_in_valid   (vec_in_valid),
        .s_axi_awaddr   (awaddr),
        .s_axi_awvalid  (awvalid),
        .s_axi_awready  (awready),
        .s_axi_wdata    (wdata),
        .s_axi_wstrb    (wstrb),
        .s_axi_wvalid   (wvalid),
        .s_axi_wready   (wready),
        .s_axi_bresp    (bresp),
        .s_axi_bvalid   (bvalid),
        .s_axi_bready   (bready),
        .s_axi_araddr   (araddr),
        .s_axi_arvalid  (arvalid),
        .s_axi_arready  (arready),
        .s_axi_rdata    (rdata),
        .s_axi_rresp    (rresp),
        .s_axi_rvalid   (rvalid),
        .s_axi_rready   (rready),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // Each cycle applies one bit per chain while scan_clk is low and prints
    // scan_out just before the rising edge. The pattern file holds one line
    // per cycle, scan_in[7] first.
    reg [7:0] pattern [0:MAX_CYCLES-1];
    integer   cycles;
    integer   cycle;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
            $display("SHIFT ERROR cycle count missing or above %0d", MAX_CYCLES);
            $finish;
        end
        $readmemb("scan_in.mem", pattern, 0, cycles - 1);
        #(4 * SCAN_HALF);

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            scan_in = pattern[cycle];
            #(SCAN_HALF / 2);
            $display("SHIFT %0d %b", cycle, scan_out);
            scan_clk = 1'b1;
            #(SCAN_HALF);
            scan_clk = 1'b0;
            #(SCAN_HALF / 2);
        end
        $display("SHIFT DONE %0d", cycles);
        $finish;
    end

endmodule
