#!/usr/bin/env python3
# ==============================================================================
# reset_x.py : four-state Icarus check of the outputs after reset
# ==============================================================================
"""Simulates a netlist of ashtarak_ctx, or the RTL, in Icarus with unknown
data inputs and fails when any output is unknown after the resets end."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
CELLS = KIT / "sky130_fd_sc_hd" / "verilog"
SRAM = KIT / "sky130_sram_macros" / "verilog" / "sky130_sram_2kbyte_1rw1r_32x512_8.v"
SUMMARY = re.compile(r"X-CHECK cycles (\d+) unknown controls (\d+) data (\d+) read data (\d+)")


def fail(message):
    print(f"reset_x: FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"time-out after {timeout} s: {' '.join(map(str, command[:2]))}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout


def rtl_netlist(out):
    # Icarus reads plain Verilog, so Yosys elaborates the RTL first and keeps
    # the kit cells and the SRAM as black boxes.
    design = json_files()
    netlist = out / "rtl_elaborated.v"
    script = out / "elaborate.ys"
    liberty = KIT / "sky130_fd_sc_hd" / "lib" / "sky130_fd_sc_hd__tt_025C_1v80.lib"
    script.write_text(
        f"read_liberty -lib {liberty}\n"
        f"read_verilog -lib {SRAM}\n"
        f"read_slang {' '.join(str(ROOT / f) for f in design)} --top ashtarak_ctx\n"
        "hierarchy -top ashtarak_ctx\n"
        "proc\n"
        "bwmuxmap\n"
        "flatten\n"
        "opt_clean\n"
        f"write_verilog -noattr {netlist}\n")
    run(["yosys", "-q", "-s", str(script)], out / "elaborate.log", 600)
    return netlist


def json_files():
    import json
    return json.loads((ROOT / "design.json").read_text())["files"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="gate-level netlist; the RTL when left out")
    parser.add_argument("--out", default="build/checks/reset_x")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for needed in (CELLS / "primitives.v", CELLS / "sky130_fd_sc_hd.v", SRAM):
        if not needed.is_file():
            fail(f"missing {needed}")

    if args.netlist:
        netlist = Path(args.netlist).resolve()
        if not netlist.is_file():
            fail(f"missing netlist {netlist}")
    else:
        netlist = rtl_netlist(out)

    # The SRAM model prints every access unless VERBOSE is 0, and Icarus
    # needs its memory declared before the first use.
    sram = out / "sram_icarus.v"
    text = SRAM.read_text().replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
    memory = "reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];"
    hold = "parameter T_HOLD = 1 ;"
    if text.count(memory) != 1 or text.count(hold) != 1:
        fail(f"unexpected SRAM model text in {SRAM}")
    text = text.replace(memory, "").replace(hold, hold + "\n  " + memory)
    sram.write_text(text)

    binary = out / "reset_x.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", str(binary),
         "-s", "reset_x_tb",
         str(CELLS / "primitives.v"), str(CELLS / "sky130_fd_sc_hd.v"), str(sram),
         str(netlist), str(ROOT / "checks" / "reset_x_tb.v")],
        out / "compile.log", args.timeout)
    output = run(["vvp", "-n", str(binary)], out / "simulate.log", args.timeout)

    lines = [line for line in output.splitlines() if line.startswith("X-CHECK")]
    for line in lines:
        print(line)
    summary = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    verdicts = [line for line in lines if line in ("X-CHECK PASS", "X-CHECK FAIL")]
    if len(summary) != 1 or len(verdicts) != 1:
        fail("the simulation printed no single summary and verdict")
    cycles, controls, data, read_data = (int(value) for value in summary[0].groups())
    if verdicts[0] != "X-CHECK PASS" or cycles == 0 or controls or data or read_data:
        fail(f"{controls} cycles with unknown control outputs, {data} with unknown data outputs, "
             f"{read_data} unknown read data, over {cycles} cycles")
    print(f"reset_x: PASS: {cycles} core cycles, no unknown output, {netlist.name}")


if __name__ == "__main__":
    main()
