// ============================================================================
// occ_sim_tb.v : tester bench for the OCC pulse simulation
// ============================================================================

`timescale 1ns / 1ps

module occ_sim_tb;

    localparam real CORE_PERIOD = 11.322;
    localparam real LINK_PERIOD = 14.153;

    reg core_clk  = 1'b0;
    reg link_clk  = 1'b0;
    reg scan_clk  = 1'b0;
    reg test_mode = 1'b0;
    reg scan_en   = 1'b0;

    reg [1023:0] sdf_file;
    reg [1023:0] stimulus_file;
    reg [1023:0] trace_file;
    real         core_offset;
    real         link_offset;
    integer      trace;
    integer      stimulus;

    ashtarak_ctx dut (
        .core_clk  (core_clk),
        .link_clk  (link_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en)
    );

    // ------------------------------------------------------------------------
    // Set-up
    // ------------------------------------------------------------------------
    initial begin
        if (!$value$plusargs("sdf=%s", sdf_file)
                || !$value$plusargs("stimulus=%s", stimulus_file)
                || !$value$plusargs("trace=%s", trace_file)
                || !$value$plusargs("core_offset=%f", core_offset)
                || !$value$plusargs("link_offset=%f", link_offset)) begin
            $display("OCC-SIM missing plusarg");
            $finish;
        end
        $sdf_annotate(sdf_file, dut);
        trace = $fopen(trace_file, "w");
    end

    // ------------------------------------------------------------------------
    // Functional clocks
    // ------------------------------------------------------------------------
    // Each edge time is computed from zero, so that rounding to the
    // picosecond does not drift the period.
    initial begin : core_clock
        integer edges;
        real    moment;
        #0;
        edges = 0;
        forever begin
            moment = core_offset + edges * CORE_PERIOD / 2.0;
            #(moment - $realtime);
            core_clk = (edges % 2 == 0);
            edges = edges + 1;
        end
    end

    initial begin : link_clock
        integer edges;
        real    moment;
        #0;
        edges = 0;
        forever begin
            moment = link_offset + edges * LINK_PERIOD / 2.0;
            #(moment - $realtime);
            link_clk = (edges % 2 == 0);
            edges = edges + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Tester sequence
    // ------------------------------------------------------------------------
    // Each stimulus line holds a time in ns, a signal (2 scan_clk,
    // 3 test_mode, 4 scan_en, 0 end) and its value.
    initial begin : tester
        real    moment;
        integer signal;
        integer value;
        integer count;
        #0;
        stimulus = $fopen(stimulus_file, "r");
        forever begin
            count = $fscanf(stimulus, "%f %d %d\n", moment, signal, value);
            if (count != 3) begin
                $display("OCC-SIM unreadable stimulus");
                $finish;
            end
            if (moment > $realtime)
                #(moment - $realtime);
            case (signal)
                2: scan_clk  = value;
                3: test_mode = value;
                4: scan_en   = value;
                default: begin
                    $fclose(trace);
                    $display("OCC-SIM done at %0.3f ns", $realtime);
                    $finish;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Probes
    // ------------------------------------------------------------------------
    always @(core_clk)  $fdisplay(trace, "EDGE core_clk %0.3f %b", $realtime, core_clk);
    always @(link_clk)  $fdisplay(trace, "EDGE link_clk %0.3f %b", $realtime, link_clk);
    always @(scan_clk)  $fdisplay(trace, "EDGE scan_clk %0.3f %b", $realtime, scan_clk);
    always @(scan_en)   $fdisplay(trace, "EDGE scan_en %0.3f %b", $realtime, scan_en);
    always @(test_mode) $fdisplay(trace, "EDGE test_mode %0.3f %b", $realtime, test_mode);

`include "occ_sim_probes.vh"

endmodule
