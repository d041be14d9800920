// ============================================================================
// reset_x_tb.v : four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    localparam real CORE_HALF = 5.661;
    localparam real LINK_HALF = 7.0765;

    reg core_clk = 1'b0;
    reg axi_clk  = 1'b0;
    reg link_clk = 1'b0;
    reg scan_clk = 1'b0;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(LINK_HALF) link_clk = ~link_clk;

    always @(posedge core_clk) begin
        axi_clk <= ~axi_clk;
    end

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    reg          core_rst_n = 1'b0;
    reg          link_rst_n = 1'b0;
    reg          axi_rst_n  = 1'b0;
    reg  [31:0]  rx_data [0:3];
    reg  [3:0]   rx_start   = 4'h0;
    reg  [3:0]   rx_valid   = 4'h0;
    reg  [127:0] vec_in_data;
    reg          vec_in_start = 1'b0;
    reg          vec_in_valid = 1'b0;
    reg  [11:0]  awaddr;
    reg          awvalid = 1'b0;
    reg  [31:0]  wdata;
    reg  [3:0]   wstrb;
    reg          wvalid  = 1'b0;
    reg          bready  = 1'b1;
    reg  [11:0]  araddr;
    reg          arvalid = 1'b0;
    reg          rready  = 1'b1;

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

    // Data inputs stay unknown, so that no control output may depend on them
    initial begin
        rx_data[0] = 32'bx;
        rx_data[1] = 32'bx;
        rx_data[2] = 32'bx;
        rx_data[3] = 32'bx;
        vec_in_data = 128'bx;
        awaddr = 12'bx;
        wdata = 32'bx;
        wstrb = 4'bx;
        araddr = 12'bx;
    end

    ashtarak_ctx dut (
        .core_clk       (core_clk),
        .link_clk       (link_clk),
        .axi_clk        (axi_clk),
        .scan_clk       (scan_clk),
        .core_rst_n     (core_rst_n),
        .link_rst_n     (link_rst_n),
        .axi_rst_n      (axi_rst_n),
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
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'h00),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Output check
    // ------------------------------------------------------------------------
    wire [26:0] controls = {tx_start, tx_valid, vec_out_start, vec_out_valid,
                            awready, wready, bresp, bvalid, arready, rresp,
                            rvalid, scan_out};
    wire [255:0] data_outputs = {tx_data[3], tx_data[2], tx_data[1], tx_data[0], vec_out_data};

    integer checking = 0;
    integer unknown_controls = 0;
    integer unknown_data = 0;
    integer unknown_rdata = 0;
    integer checked_cycles = 0;

    always @(negedge core_clk) begin
        if (checking) begin
            checked_cycles = checked_cycles + 1;
            if (^controls === 1'bx) begin
                unknown_controls = unknown_controls + 1;
                if (unknown_controls <= 5) begin
                    $display("X-CHECK unknown control output at %0t ns: %b", $time, controls);
                end
            end
            if (^data_outputs === 1'bx) begin
                unknown_data = unknown_data + 1;
                if (unknown_data <= 5) begin
                    $display("X-CHECK unknown data output at %0t ns", $time);
                end
            end
            if (rvalid === 1'b1 && ^rdata === 1'bx) begin
                unknown_rdata = unknown_rdata + 1;
                $display("X-CHECK unknown read data at %0t ns: %h", $time, rdata);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    // Every reset is held for 8 core cycles and released apart. Outputs are
    // judged from 4 core cycles after the last release, once every
    // synchronizer has passed it on.
    integer cycle;

    initial begin
        $timeformat(-9, 0, "", 0);
        repeat (8) @(posedge core_clk);
        #1;
        axi_rst_n = 1'b1;
        repeat (3) @(posedge core_clk);
        #1;
        link_rst_n = 1'b1;
        repeat (3) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
        repeat (4) @(posedge core_clk);
        checking = 1;

        // ID read
        @(posedge axi_clk);
        #1;
        araddr = 12'h000;
        arvalid = 1'b1;
        for (cycle = 0; cycle < 8 && !(arvalid && arready); cycle = cycle + 1) begin
            @(posedge axi_clk);
            #1;
        end
        arvalid = 1'b0;
        araddr = 12'bx;

        // Counter read
        repeat (4) @(posedge axi_clk);
        #1;
        araddr = 12'h100;
        arvalid = 1'b1;
        for (cycle = 0; cycle < 8 && !(arvalid && arready); cycle = cycle + 1) begin
            @(posedge axi_clk);
            #1;
        end
        arvalid = 1'b0;
        araddr = 12'bx;

        repeat (200) @(posedge core_clk);
        $display("X-CHECK cycles %0d unknown controls %0d data %0d read data %0d",
                 checked_cycles, unknown_controls, unknown_data, unknown_rdata);
        if (checked_cycles > 0 && unknown_controls == 0 && unknown_data == 0 && unknown_rdata == 0) begin
            $display("X-CHECK PASS");
        end else begin
            $display("X-CHECK FAIL");
        end
        $finish;
    end

endmodule
