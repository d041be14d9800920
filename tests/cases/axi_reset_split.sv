// ============================================================================
// axi_reset_split.sv : axi reset reaching the core registers unevenly
// ============================================================================

// LINK_ENABLE and SYM_OFFSET feed core_clk registers without a synchronizer.
// When the axi reset changes them inside a core cycle, and not at a core
// edge, the paths to the registers that read them differ, so the next edge
// may take the old values in some registers and the new ones in others.
// Here the aligner takes the old values, so that a strobe due in that cycle
// releases the links and begins the symbol, while the strobe hold (hold_done
// and hold_count) is left as the new values would have left it, as if no
// strobe had come. A change at a core edge is left alone. Compile it with
// the testbench, never in the bench list: it reaches inside the design.
module axi_reset_split;

    localparam logic [14:0] STROBE_HOLD = 15'd22079;

    logic [3:0]  enable_seen;
    logic [14:0] offset_seen;
    logic [3:0]  enable_old;
    logic [14:0] offset_old;
    realtime     edge_time = -1.0;
    bit          splitting = 0;
    int          splits = 0;
    event        split_now;

    always @(posedge ashtarak_ctx_tb.core_clk)
        edge_time = $realtime;

    always @(ashtarak_ctx_tb.dut.u_regs.link_enable, ashtarak_ctx_tb.dut.u_regs.sym_offset) begin
        if ($realtime != edge_time && ashtarak_ctx_tb.dut.core_reset_n === 1'b1 && !splitting) begin
            enable_old = enable_seen;
            offset_old = offset_seen;
            splitting = 1;
            -> split_now;
        end
        enable_seen = ashtarak_ctx_tb.dut.u_regs.link_enable;
        offset_seen = ashtarak_ctx_tb.dut.u_regs.sym_offset;
    end

    always @(split_now) begin
        logic [3:0]  enable_new;
        logic [14:0] offset_new;
        logic [14:0] timer;
        logic        hold_done;
        logic [14:0] hold_count;
        logic        strobe_old;
        logic        strobe_new;
        logic        hold_done_new;
        logic [14:0] hold_count_new;

        enable_new = ashtarak_ctx_tb.dut.u_regs.link_enable;
        offset_new = ashtarak_ctx_tb.dut.u_regs.sym_offset;
        timer = ashtarak_ctx_tb.dut.u_aligner.timer;
        hold_done = ashtarak_ctx_tb.dut.u_aligner.hold_done;
        hold_count = ashtarak_ctx_tb.dut.u_aligner.hold_count;
        strobe_old = timer == offset_old && hold_done;
        strobe_new = timer == offset_new && hold_done;

        // hold registers as the new values would leave them
        hold_done_new = hold_done;
        hold_count_new = hold_count;
        if (strobe_new) begin
            hold_count_new = STROBE_HOLD;
            hold_done_new = 1'b0;
        end else if (!hold_done) begin
            hold_count_new = hold_count - 15'd1;
            hold_done_new = hold_count == 15'd1;
        end

        force ashtarak_ctx_tb.dut.u_aligner.link_enable = enable_old;
        force ashtarak_ctx_tb.dut.u_aligner.sym_offset = offset_old;
        @(posedge ashtarak_ctx_tb.core_clk);
        @(negedge ashtarak_ctx_tb.core_clk);
        release ashtarak_ctx_tb.dut.u_aligner.link_enable;
        release ashtarak_ctx_tb.dut.u_aligner.sym_offset;

        // A released input port keeps the forced value in this simulator until
        // its driver changes, so the port takes its driver's value once more.
        force ashtarak_ctx_tb.dut.u_aligner.link_enable = ashtarak_ctx_tb.dut.u_regs.link_enable;
        force ashtarak_ctx_tb.dut.u_aligner.sym_offset = ashtarak_ctx_tb.dut.u_regs.sym_offset;
        release ashtarak_ctx_tb.dut.u_aligner.link_enable;
        release ashtarak_ctx_tb.dut.u_aligner.sym_offset;

        force ashtarak_ctx_tb.dut.u_aligner.hold_done = hold_done_new;
        force ashtarak_ctx_tb.dut.u_aligner.hold_count = hold_count_new;
        release ashtarak_ctx_tb.dut.u_aligner.hold_done;
        release ashtarak_ctx_tb.dut.u_aligner.hold_count;

        splits++;
        $display("NOTE axi reset split at timer %0d: the aligner took LINK_ENABLE 0x%h and SYM_OFFSET %0d (strobe %0d), the strobe hold took 0x%h and %0d (strobe %0d)",
                 timer, enable_old, offset_old, strobe_old, enable_new, offset_new, strobe_new);
        splitting = 0;
    end

    always @(negedge ashtarak_ctx_tb.axi_rst_n) begin
        int earlier;
        if (ashtarak_ctx_tb.dut.core_reset_n === 1'b1) begin
            earlier = splits;
            repeat (16) @(posedge ashtarak_ctx_tb.core_clk);
            if (splits == earlier)
                $display("NOTE axi reset split: LINK_ENABLE and SYM_OFFSET changed only at core edges, nothing forced");
        end
    end

endmodule

bind ashtarak_ctx_tb axi_reset_split u_axi_reset_split ();
