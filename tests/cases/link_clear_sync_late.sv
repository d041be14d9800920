// ============================================================================
// link_clear_sync_late.sv : FIFO clear seen one link cycle late
// ============================================================================

// A metastable first stage may settle to the old value. Holding the link
// side's clear synchronizer over the first link edge after core_rst_n falls
// lets the pointer synchronizers see the core reset one cycle before the
// clear does. Compile it with the testbench, never in the bench list: it
// reaches inside the design.
module link_clear_sync_late;

    int held = 0;

    always @(negedge ashtarak_ctx_tb.core_rst_n) begin
        force ashtarak_ctx_tb.dut.u_link_fifo_reset_sync.sync_stage1 = 1'b1;
        @(posedge ashtarak_ctx_tb.link_clk);
        @(negedge ashtarak_ctx_tb.link_clk);
        release ashtarak_ctx_tb.dut.u_link_fifo_reset_sync.sync_stage1;
        held++;
        // the frame index run cuts thousands of frames
        if (held <= 4)
            $display("NOTE link clear synchronizer held over one link edge");
    end

endmodule

bind ashtarak_ctx_tb link_clear_sync_late u_link_clear_sync_late ();
