// ============================================================================
// link_clear_sync_late_pointers.sv : late FIFO clear, synchronized pointers checked
// ============================================================================

// A late clear and a pointer cleared before the clear send the same right
// sample, so the ports cannot tell them apart. The synchronized pointers
// can: outside its clear and its own reset a side sees the other side's
// pointer keep its value or step forward, never jump back. That reaches
// inside the design, so the module is compiled with the testbench, never
// in the bench list.
// With POINTERS_ONLY defined it forces nothing, for clear_sync_late.sv.

// one synchronized pointer
module fifo_pointer_step #(
    parameter string FIFO  = "",
    parameter string SIDE  = "",
    parameter string RESET = "",
    parameter int    WIDTH = 5,
    parameter int    STEP  = 2
) (
    input logic             clk,
    input logic             other_rst_n,
    input logic             own_rst_n,
    input logic             fifo_rst_n,
    input logic [WIDTH-1:0] pointer
);

    logic [WIDTH-1:0] last;
    logic [WIDTH-1:0] step;
    bit               last_valid = 0;
    int               edges = 0;
    string            message;
    logic             running;

    // a side in its own reset clears only after the other side holds its clear
    assign running = fifo_rst_n & own_rst_n;

    always @(negedge other_rst_n) edges = 0;
    always @(negedge running) last_valid = 0;
    always @(posedge clk) edges++;

    // pointers move at rising edges
    always @(negedge clk) begin
        step = pointer - last;
        if (running && last_valid && step > WIDTH'(STEP)) begin
            message = $sformatf("%s pointer synchronized to the %s side moves from %0d to %0d at %s edge %0d after %s fell, outside the clear and the reset",
                                FIFO, SIDE, last, pointer, SIDE, edges, RESET);
            ashtarak_ctx_tb.errors++;
            $error("%s", message);
        end
        last = pointer;
        last_valid = running;
    end

endmodule

module link_clear_sync_late_pointers;

`ifndef POINTERS_ONLY
    int held = 0;

    // the forcing of link_clear_sync_late.sv
    always @(negedge ashtarak_ctx_tb.core_rst_n) begin
        force ashtarak_ctx_tb.dut.u_link_fifo_reset_sync.sync_stage1 = 1'b1;
        @(posedge ashtarak_ctx_tb.link_clk);
        @(negedge ashtarak_ctx_tb.link_clk);
        release ashtarak_ctx_tb.dut.u_link_fifo_reset_sync.sync_stage1;
        held++;
        if (held <= 4)
            $display("NOTE link clear synchronizer held over one link edge");
    end
`endif

    // link side
`define LINK_POINTER(INSTANCE, KIND, SIGNAL) \
    fifo_pointer_step #( \
        .FIFO  (`"INSTANCE KIND`"), \
        .SIDE  ("link"), \
        .RESET ("core_rst_n") \
    ) u_``INSTANCE ( \
        .clk         (ashtarak_ctx_tb.link_clk), \
        .other_rst_n (ashtarak_ctx_tb.core_rst_n), \
        .own_rst_n   (ashtarak_ctx_tb.dut.link_reset_n), \
        .fifo_rst_n  (ashtarak_ctx_tb.dut.link_fifo_reset_n), \
        .pointer     (ashtarak_ctx_tb.dut.INSTANCE.u_fifo.SIGNAL) \
    );

    `LINK_POINTER(u_link_tx0, write, write_pointer_synced)
    `LINK_POINTER(u_link_tx1, write, write_pointer_synced)
    `LINK_POINTER(u_link_tx2, write, write_pointer_synced)
    `LINK_POINTER(u_link_tx3, write, write_pointer_synced)
    `LINK_POINTER(u_link_rx0, read, read_pointer_synced)
    `LINK_POINTER(u_link_rx1, read, read_pointer_synced)
    `LINK_POINTER(u_link_rx2, read, read_pointer_synced)
    `LINK_POINTER(u_link_rx3, read, read_pointer_synced)

    // core side
`define CORE_POINTER(INSTANCE, KIND, SIGNAL) \
    fifo_pointer_step #( \
        .FIFO  (`"INSTANCE KIND`"), \
        .SIDE  ("core"), \
        .RESET ("link_rst_n") \
    ) u_core_``INSTANCE ( \
        .clk         (ashtarak_ctx_tb.core_clk), \
        .other_rst_n (ashtarak_ctx_tb.link_rst_n), \
        .own_rst_n   (ashtarak_ctx_tb.dut.core_reset_n), \
        .fifo_rst_n  (ashtarak_ctx_tb.dut.core_fifo_reset_n), \
        .pointer     (ashtarak_ctx_tb.dut.INSTANCE.u_fifo.SIGNAL) \
    );

    `CORE_POINTER(u_link_tx0, read, read_pointer_synced)
    `CORE_POINTER(u_link_tx1, read, read_pointer_synced)
    `CORE_POINTER(u_link_tx2, read, read_pointer_synced)
    `CORE_POINTER(u_link_tx3, read, read_pointer_synced)
    `CORE_POINTER(u_link_rx0, write, write_pointer_synced)
    `CORE_POINTER(u_link_rx1, write, write_pointer_synced)
    `CORE_POINTER(u_link_rx2, write, write_pointer_synced)
    `CORE_POINTER(u_link_rx3, write, write_pointer_synced)

`undef LINK_POINTER
`undef CORE_POINTER

endmodule

bind ashtarak_ctx_tb link_clear_sync_late_pointers u_link_clear_sync_late_pointers ();
