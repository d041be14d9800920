// ============================================================================
// ctx_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module ctx_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic sync_stage1;
    logic sync_stage2;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            sync_stage1 <= 1'b0;
            sync_stage2 <= 1'b0;
        end else begin
            sync_stage1 <= 1'b1;
            sync_stage2 <= sync_stage1;
        end
    end

    // Test bypass
    sky130_fd_sc_hd__mux2_1 u_test_bypass (
        .A0 (sync_stage2),
        .A1 (rst_n_in),
        .S  (test_mode),
        .X  (rst_n_out)
    );

endmodule
