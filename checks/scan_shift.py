#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : scan shift simulation through every chain
# ==============================================================================
"""Traces the eight scan chains of an ashtarak_ctx netlist, shifts a
pseudo-random pattern through all of them in Icarus, and fails unless each
scan_out returns its scan_in delayed by exactly the chain length."""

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
NETLIST = ROOT / "build" / "flow" / "results" / "sky130hd" / "ashtarak_ctx" / "base" / "6_final.v"

CHAINS = 8
RUN = 48
TAIL = 64

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# A chain passes buffers, inverters, scan flops through SCD and plain flops,
# such as the head register at scan_in, through D.
SCAN_FLOP  = re.compile(r"sky130_fd_sc_hd__se?df\w*")
PLAIN_FLOP = re.compile(r"sky130_fd_sc_hd__df\w*")
BUFFER     = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate|dlymetal|clkdlybuf)\w*")
INVERTER   = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\w*")
OUTPUTS    = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
END        = re.compile(r"scan_(head|tail|out)\[\d+\]")

STATEMENT  = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN        = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s(){},]*)\s*\)")
ASSIGN     = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
REPORT     = re.compile(r"^\s*(\d+)\s+(\w+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$")


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        fail(f"time-out after {timeout} s: {' '.join(map(str, command[:2]))}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    cells = {}
    pins = {}
    aliases = {}
    for statement in text.split(";"):
        word = statement.split(None, 1)[0] if statement.strip() else ""
        if word in ("", "module", "endmodule", "input", "output", "inout", "wire", "reg"):
            continue
        if word == "assign":
            match = ASSIGN.match(statement)
            if not match:
                fail(f"unparsed assign: {statement.strip()[:80]}")
            aliases[match.group(1)] = match.group(2)
            continue
        match = STATEMENT.match(statement)
        if not match:
            fail(f"unparsed statement: {statement.strip()[:80]}")
        cell, name, body = match.groups()
        cells[name] = cell
        pins[name] = dict(PIN.findall(body))
    return cells, pins, aliases


def trace_chains(cells, pins, aliases):
    drivers = {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUTS and net:
                drivers[net] = (name, pin)

    chains = []
    for chain in range(CHAINS):
        flops = []
        inversions = 0
        error = ""
        start = None
        net = f"scan_out[{chain}]"
        seen = set()
        while start is None and not error:
            port = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if net in seen:
                error = f"loop at {net}"
            elif port:
                start = int(port.group(1))
            elif net in aliases:
                seen.add(net)
                net = aliases[net]
            elif net not in drivers:
                error = f"{net or 'an open pin'} has no driver"
            else:
                name, pin = drivers[net]
                cell = cells[name]
                seen.add(net)
                if SCAN_FLOP.fullmatch(cell) and pin == "Q":
                    flops.append(name)
                    net = pins[name].get("SCD", "")
                elif PLAIN_FLOP.fullmatch(cell) and pin == "Q":
                    flops.append(name)
                    net = pins[name].get("D", "")
                elif BUFFER.fullmatch(cell) and pin == "X":
                    net = pins[name].get("A", "")
                elif INVERTER.fullmatch(cell) and pin == "Y":
                    inversions += 1
                    net = pins[name].get("A", "")
                else:
                    error = f"{net} is driven by {cell} {name}"
        if start is not None and start != chain:
            error = f"starts at scan_in[{start}]"
        flops.reverse()
        chains.append({"flops": flops, "inverted": inversions % 2, "error": error})
    return chains


def read_report(path):
    lengths = {}
    for line in path.read_text().splitlines()[1:]:
        match = REPORT.match(line)
        if not match:
            fail(f"unparsed line in {path}: {line}")
        chain, _, count, first, last = match.groups()
        lengths[int(chain)] = (int(count), first.replace("\\", ""), last.replace("\\", ""))
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(lengths)}")
    return lengths


# ------------------------------------------------------------------------------
# Pattern
# ------------------------------------------------------------------------------
# A run of ones and a run of zeros, then PRBS-23 from a seed of its own for
# each chain, so that no delay other than the chain length can match.
def pattern(chain, cycles):
    state = 0x5A5A5 + 0x1F3D * (chain + 1)
    bits = [1] * RUN + [0] * RUN
    while len(bits) < cycles:
        feedback = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | feedback) & 0x7FFFFF
        bits.append(feedback)
    return bits[:cycles]


def mismatches(sent, seen, delay, inverted):
    count = 0
    unknown = 0
    for cycle in range(delay, len(seen)):
        if seen[cycle] not in "01":
            unknown += 1
            count += 1
        elif int(seen[cycle]) != sent[cycle - delay] ^ inverted:
            count += 1
    return count, unknown


def source_of(sent, received, inverted):
    # The input and delay that a faulty chain follows exactly, if any
    for source, bits in enumerate(sent):
        text = "".join(str(bit ^ inverted) for bit in bits)
        for delay in range(len(received) - TAIL):
            if received[delay:] == text[:len(received) - delay]:
                return source, delay
    return None


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=str(NETLIST))
    parser.add_argument("--chains", help="scan_chains.txt of the flow, checked against the netlist")
    parser.add_argument("--damage", help="sed script applied to a copy of the netlist first")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    for needed in (CELLS / "primitives.v", CELLS / "sky130_fd_sc_hd.v", SRAM, netlist):
        if not needed.is_file():
            fail(f"missing {needed}")

    if args.damage:
        damaged = out / "damaged.v"
        script = Path(args.damage).resolve()
        with open(damaged, "w") as copy:
            if subprocess.run(["sed", "-E", "-f", str(script), str(netlist)], stdout=copy).returncode:
                fail(f"sed could not apply {script}")
        if damaged.read_bytes() == netlist.read_bytes():
            fail(f"{script.name} left the netlist unchanged")
        print(f"scan_shift: damage {script.name} applied to {damaged}")
        netlist = damaged

    # Chain structure
    cells, pins, aliases = read_netlist(netlist)
    chains = trace_chains(cells, pins, aliases)
    scan_flops = {name for name, cell in cells.items() if SCAN_FLOP.fullmatch(cell)}
    stitched = [flop for chain in chains for flop in chain["flops"]]
    faults = []
    if len(set(stitched)) != len(stitched):
        faults.append(f"{len(stitched) - len(set(stitched))} flops on two chains")
    if scan_flops - set(stitched):
        faults.append(f"{len(scan_flops - set(stitched))} of {len(scan_flops)} scan flops on no chain")

    # The report lists the stitched flops, without head and tail registers.
    # Synthesis names each tail register after the scan_out bit it drives.
    report = read_report(Path(args.chains)) if args.chains else {}
    for index, chain in enumerate(chains):
        chain["length"] = len(chain["flops"])
        names = [flop.lstrip("\\") for flop in chain["flops"]]
        body = [name for name in names if not END.match(name)] or [""]
        if index in report and report[index] != (len(body), body[0], body[-1]) and not chain["error"]:
            count, first, last = report[index]
            chain["error"] = f"netlist {len(body)} flops from {body[0]}, report {count} from {first}"
    with open(out / "chains.txt", "w") as listing:
        for index, chain in enumerate(chains):
            for position, flop in enumerate(chain["flops"]):
                listing.write(f"{index} {position} {flop}\n")

    # Simulation
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + TAIL
    sent = [pattern(chain, cycles) for chain in range(CHAINS)]
    with open(out / "scan_in.mem", "w") as memory:
        for cycle in range(cycles):
            memory.write("".join(str(sent[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

    # The SRAM model prints every access unless VERBOSE is 0, and Icarus
    # needs its memory declared before the first use.
    sram = out / "sram_icarus.v"
    text = SRAM.read_text().replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
    memory = "reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];"
    hold = "parameter T_HOLD = 1 ;"
    if text.count(memory) != 1 or text.count(hold) != 1:
        fail(f"unexpected SRAM model text in {SRAM}")
    sram.write_text(text.replace(memory, "").replace(hold, hold + "\n  " + memory))

    binary = out / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", str(binary),
         "-s", "scan_shift_tb",
         str(CELLS / "primitives.v"), str(CELLS / "sky130_fd_sc_hd.v"), str(sram),
         str(netlist), str(ROOT / "checks" / "scan_shift_tb.v")],
        out / "compile.log", args.timeout)
    output = run(["vvp", "-n", str(binary), f"+cycles={cycles}"], out / "simulate.log",
                 args.timeout, cwd=out)

    seen = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "SHIFT" and fields[1].isdigit() and len(fields[2]) == CHAINS:
            seen[int(fields[1])] = fields[2][::-1]
    if sorted(seen) != list(range(cycles)) or f"SHIFT DONE {cycles}" not in output:
        fail(f"the simulation printed {len(seen)} of {cycles} cycles, see {out / 'simulate.log'}")

    # Comparison
    print(f"{'chain':<6} {'length':>6} {'compared':>8} {'mismatches':>10} {'unknown':>7}  note")
    for index, chain in enumerate(chains):
        received = "".join(seen[cycle][index] for cycle in range(cycles))
        wrong, unknown = mismatches(sent[index], received, chain["length"], chain["inverted"])
        note = chain["error"]
        found = source_of(sent, received, chain["inverted"]) if wrong else None
        if found:
            note = f"{note}, " if note else ""
            note += f"follows scan_in[{found[0]}] by {found[1]} cycles"
        print(f"{index:<6} {chain['length']:>6} {cycles - chain['length']:>8} {wrong:>10} {unknown:>7}  {note}")
        if wrong:
            faults.append(f"chain {index} {wrong} mismatches ({unknown} unknown)")
        if chain["error"]:
            faults.append(f"chain {index} {chain['error']}")

    if faults:
        fail("; ".join(faults))
    print(f"scan_shift: PASS: {CHAINS} chains, {len(stitched)} flops, {cycles} shift cycles, {netlist.name}")


if __name__ == "__main__":
    main()
