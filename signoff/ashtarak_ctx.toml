# ==============================================================================
# ashtarak_ctx.toml : sign-off configuration of the block
# ==============================================================================

include = ["signoff/ashtarak_ctx.limits.toml", "signoff/ashtarak_ctx.power.toml"]
design  = "design.json"

related_clocks = [["core_clk", "axi_clk"]]   # axi_clk is core_clk divided by two, in phase at the pins

# The second repair round's final database, which make signoff builds;
# -D stage=base (the flow's own) or -D stage=eco (the first round)
# judges another.
[vars]
stage = "eco2"

[files]
synth = "build/flow/results/sky130hd/ashtarak_ctx/base/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/ashtarak_ctx/$stage/6_final.odb"
gds   = "build/flow/results/sky130hd/ashtarak_ctx/$stage/6_final.gds"

# A repair round (make eco, make eco2) starts from the flow's routed
# database and may only resize and add buffers, hold buffers and antenna
# diodes: the clock tree's cells, places and sinks, the ports, pins and
# outline stay as they are, and the logic stays the same. The flow's own
# final database differs from the same start by its fill alone.
[frozen]
start  = "build/flow/results/sky130hd/ashtarak_ctx/base/5_route.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ashtarak_ctx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ashtarak_ctx_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ashtarak_ctx_capture.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns of slew, which no sky130hd cell meets at ss; the SDC's 0.75 ns design limit holds them"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain ones at the floorplan and the chains are stitched after placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme   = "reset"
from     = ["core_rst_n", "link_rst_n", "axi_rst_n"]
modes    = ["func"]
gated_by = ["u_*_fifo_clear.requested", "u_*_fifo_clear.clearing", "u_*_fifo_clear.cleared", "u_*_fifo_clear.u_request_sync.sync_stage2", "u_core_fifo_reset_sync.sync_stage2", "u_link_fifo_reset_sync.sync_stage2"]
reason   = "asynchronous resets, released through a two-stage synchronizer in their own domain (ctx_reset_sync, and ctx_fifo_clear for the core and link logic); the second stage of the core and link logic resets also waits for the FIFO clear exchange of its own domain, whose state flops and synchronized resets are registers of that clock"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "link_rst_n", "axi_rst_n"]
modes  = ["shift", "capture"]
reason = "in test mode the reset pins bypass the synchronizers and the tester holds them while it shifts or captures"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "test_mode is tied by the chip for each mode and never changes while a clock runs"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
modes  = ["func", "capture"]
reason = "scan_en is held low in functional operation; in capture it falls while scan_clk is held low, and each OCC synchronizes the fall and pulses only on the fourth PLL edge after it, so the SE pins, bounded to one core period, have settled"

[[crossing]]
scheme = "static"
from   = ["u_regs.*"]
modes  = ["capture"]
reason = "in capture the axi registers run on scan_clk, which the tester holds while the OCCs pulse"

[[crossing]]
scheme = "static"
from   = ["u_aligner.*", "u_status.*"]
to     = ["u_regs.*"]
modes  = ["capture"]
reason = "in capture the axi registers run on scan_clk, which the tester holds while the OCCs pulse, so they take nothing from the core domain"

[[crossing]]
scheme = "static"
from   = ["s_axi_*"]
modes  = ["capture"]
reason = "the AXI ports belong to the held axi domain in capture, and the tester keeps them still"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_rx*.u_fifo.read_gray", "u_link_rx*.u_fifo.write_gray", "u_link_tx*.u_fifo.read_gray", "u_link_tx*.u_fifo.write_gray"]
reason = "Gray pointers of the link FIFOs, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_fifo_clear.requested", "u_link_fifo_clear.requested", "u_core_fifo_clear.request_seen", "u_link_fifo_clear.request_seen"]
reason = "FIFO clear request of a reset domain and its return, each a level held until the other side has answered, through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_link_rx*.u_fifo.g_word[*].word_data", "u_link_tx*.u_fifo.g_word[*].word_data"]
to     = ["u_link_rx*.u_fifo.rd_data", "u_link_tx*.u_fifo.rd_data"]
reason = "FIFO words, read only once the synchronized write pointer covers them"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are 32 bits wide at word addresses, so the byte offset is not decoded"

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------
# Review finding R10: a latency that alternates between tiles must fail the
# bench, not only widen the spread over runs.
[[fault]]
patch = "tests/faults/latency_alternate.patch"
fails = "bench"

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------
[[rebuilt]]
committed = "views/ashtarak_ctx.lef"
built     = "build/handoff/ashtarak_ctx.lef"

[[rebuilt]]
committed = "views/ashtarak_ctx.ss_100C_1v60.lib"
built     = "build/handoff/ashtarak_ctx.ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/ashtarak_ctx.tt_025C_1v80.lib"
built     = "build/handoff/ashtarak_ctx.tt_025C_1v80.lib"

[[rebuilt]]
committed = "views/ashtarak_ctx.ff_n40C_1v95.lib"
built     = "build/handoff/ashtarak_ctx.ff_n40C_1v95.lib"

[[rebuilt]]
committed = "views/ashtarak_ctx_func.sdc"
built     = "build/handoff/ashtarak_ctx_func.sdc"

[[rebuilt]]
committed = "views/ashtarak_ctx_shift.sdc"
built     = "build/handoff/ashtarak_ctx_shift.sdc"

[[rebuilt]]
committed = "views/ashtarak_ctx_capture.sdc"
built     = "build/handoff/ashtarak_ctx_capture.sdc"

[[rebuilt]]
committed = "views/ashtarak_ctx.pins.txt"
built     = "build/handoff/ashtarak_ctx.pins.txt"

[[rebuilt]]
committed = "views/ashtarak_ctx.occ.txt"
built     = "build/handoff/ashtarak_ctx.occ.txt"
