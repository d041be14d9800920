// ============================================================================
// ctx_occ.sv : on-chip clock controller for scan capture
// ============================================================================

module ctx_occ (
    input  logic pll_clk,
    input  logic scan_clk,
    input  logic test_mode,
    input  logic scan_en,
    output logic clk_out
);

    logic scan_en_synced;
    logic scan_en_last;
    logic scan_en_fall;
    logic first_pulse;
    logic capture_enable;
    logic gate_enable;
    logic gated_clk;
    logic shift_select;

    // ------------------------------------------------------------------------
    // Capture window
    // ------------------------------------------------------------------------
    // These registers run on the raw PLL clock and have no reset. While
    // scan_en is high they clear themselves within three PLL cycles.
    ctx_sync u_scan_en_sync (
        .clk   (pll_clk),
        .rst_n (1'b1),
        .d     (scan_en),
        .q     (scan_en_synced)
    );

    assign scan_en_fall = scan_en_last & ~scan_en_synced;

    always_ff @(posedge pll_clk) begin
        scan_en_last <= scan_en_synced;
        first_pulse <= scan_en_fall;
        capture_enable <= scan_en_fall | first_pulse;
    end

    // ------------------------------------------------------------------------
    // Clock path
    // ------------------------------------------------------------------------
    // The mux changes over only while both of its inputs are low. scan_en
    // falls and rises while the tester holds scan_clk low, and the gate is
    // closed then, since capture_enable clears during shift and again after
    // the second capture pulse. test_mode is static.
    assign gate_enable = ~test_mode | capture_enable;
    assign shift_select = test_mode & scan_en;

    ctx_clock_gate u_clock_gate (
        .clk         (pll_clk),
        .enable      (gate_enable),
        .test_enable (1'b0),
        .gated_clk   (gated_clk)
    );

    ctx_clock_mux u_clock_mux (
        .clk0    (gated_clk),
        .clk1    (scan_clk),
        .select  (shift_select),
        .clk_out (clk_out)
    );

endmodule
