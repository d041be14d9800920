# ==============================================================================
# ashtarak_ctx.toml : sign-off configuration of the block
# ==============================================================================

include = "signoff/ashtarak_ctx.limits.toml"
design  = "design.json"

related_clocks = [["core_clk", "axi_clk"]]   # axi_clk is core_clk divided by two, in phase at the pins

[files]
synth = "build/flow/results/sky130hd/ashtarak_ctx/base/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/ashtarak_ctx/base/6_final.odb"
gds   = "build/flow/results/sky130hd/ashtarak_ctx/base/6_final.gds"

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
scheme = "reset"
from   = ["core_rst_n", "link_rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through ctx_reset_sync in their own domain"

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
modes  = ["func"]
reason = "scan_en is held low in functional operation, and its OCC synchronizers only serve capture"

[[crossing]]
scheme = "static"
from   = ["u_regs.*"]
to     = ["u_aligner.*", "u_status.*"]
modes  = ["capture"]
reason = "in capture the axi registers run on scan_clk, which the tester holds while the OCCs pulse"

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------
# Review finding R10: a latency that alternates between tiles must fail the
# bench, not only widen the spread over runs.
[[fault]]
patch = "tests/faults/latency_alternate.patch"
fails = "bench"
