// ============================================================================
// ctx_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

// ASYNC_ASSERT = 0 gives a reset that is asserted and released on the clock,
// for a domain whose other logic keeps running while the reset is applied.
module ctx_reset_sync #(
    parameter bit ASYNC_ASSERT = 1'b1
) (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic sync_stage1;
    logic sync_stage2;

    if (ASYNC_ASSERT) begin : g_async_assert
        always_ff @(posedge clk or negedge rst_n_in) begin
            if (!rst_n_in) begin
                sync_stage1 <= 1'b0;
                sync_stage2 <= 1'b0;
            end else begin
                sync_stage1 <= 1'b1;
                sync_stage2 <= sync_stage1;
            end
        end
    end else begin : g_sync_assert
        always_ff @(posedge clk) begin
            sync_stage1 <= rst_n_in;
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
