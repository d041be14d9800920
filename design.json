{
  "top": "ashtarak_ctx",
  "files": [
    "rtl/ctx_sync.sv",
    "rtl/ctx_reset_sync.sv",
    "rtl/ctx_fifo_clear.sv",
    "rtl/ctx_clock_gate.sv",
    "rtl/ctx_clock_mux.sv",
    "rtl/ctx_occ.sv",
    "rtl/ctx_crc32.sv",
    "rtl/ctx_async_fifo.sv",
    "rtl/ctx_sram_512x32.sv",
    "rtl/ctx_link_rx.sv",
    "rtl/ctx_link_tx.sv",
    "rtl/ctx_regs.sv",
    "rtl/ctx_status.sv",
    "rtl/ctx_aligner.sv",
    "rtl/ctx_gather.sv",
    "rtl/ctx_scatter.sv",
    "rtl/ashtarak_ctx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 11.322, "target_ns": 11.322},
    {"port": "link_clk", "period_ns": 14.153, "target_ns": 14.153},
    {"port": "axi_clk", "period_ns": 22.644, "target_ns": 22.644},
    {"port": "scan_clk", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "link_rst_n", "active": "low", "sync": false},
    {"port": "axi_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ashtarak_ctx_tb",
    "files": ["tb/ashtarak_ctx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=reset_core", "+test=reset_link", "+test=reset_axi",
                 "+test=skew", "+test=link_events", "+test=errors", "+test=loopback_fast",
                 "+test=loopback_slow", "+test=offset", "+test=vec_in", "+test=axi"]
  },
  "spec": "doc/interface.rst",
  "model": "model/ctx_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ashtarak_ctx_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
