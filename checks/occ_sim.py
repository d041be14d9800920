#!/usr/bin/env python3
# ==============================================================================
# occ_sim.py : OCC pulse simulation with routed delays
# ==============================================================================
"""Simulates both on-chip clock controllers of the routed ashtarak_ctx netlist
in Icarus with one corner's SDF at a time, drives a tester sequence and fails
unless every capture gives exactly two clean functional-rate pulses."""

import argparse
import os
import re
import subprocess
import sys
import time
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd"
CELLS = KIT / "verilog"
VIEWS = ROOT / "build" / "flow" / "views"
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"

# ------------------------------------------------------------------------------
# Corners, clocks and limits
# ------------------------------------------------------------------------------
CORNERS = {
    "ss": ("sky130_fd_sc_hd__ss_100C_1v60.lib", f"{MACRO}_TT_1p8V_25C.lib"),
    "ff": ("sky130_fd_sc_hd__ff_n40C_1v95.lib", f"{MACRO}_TT_1p8V_25C_fast.lib"),
}
DOMAINS = {
    "core": ("u_core_occ", "core_clk", 11.322),
    "link": ("u_link_occ", "link_clk", 14.153),
}
PORTS = ("core_clk", "link_clk", "scan_clk", "test_mode", "scan_en")

TESTER_CYCLE  = 40.0
SCAN_RISE     = 10.0
SCAN_FALL     = 30.0
PHASE_LIMIT   = 0.45
PERIOD_LIMIT  = 0.03
SHIFT_LIMIT   = 0.05
WINDOW_LAG    = 5.0
PULSES        = 2
DELAY_FLOOR   = 0.05
LEAVES        = 2

# functional clock phase against scan_clk, in parts of a period
OFFSETS = ((0.0, 0.125), (0.25, 0.5), (0.5, 0.875), (0.75, 0.3))


def fail(message):
    print(f"occ_sim: FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout, environment=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout,
                                env=environment)
    except subprocess.TimeoutExpired:
        fail(f"time-out after {timeout} s: {' '.join(map(str, command[:2]))}")
    except FileNotFoundError:
        fail(f"no {command[0]} on the path")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout


# ==============================================================================
# Netlist
# ==============================================================================
def pin_directions(liberty):
    directions = {}
    cell = None
    pin = None
    for line in liberty.read_text().splitlines():
        found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            directions[cell] = {}
            pin = None
            continue
        found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if found and cell:
            pin = found.group(1)
            continue
        found = re.match(r'\s*direction\s*:\s*"?(\w+)"?\s*;', line)
        if found and cell and pin:
            directions[cell][pin] = found.group(1)
            pin = None
    return directions


NET = r'(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)'
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*' + NET + r'?\s*\)')


def plain(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def verilog_name(name):
    if re.fullmatch(r'[A-Za-z_][\w$]*', name):
        return name
    return "\\" + name + " "


def parse_netlist(path):
    text = re.sub(r'//[^\n]*', '', path.read_text())
    header = re.search(r'\bmodule\s+ashtarak_ctx\b', text)
    if not header:
        fail(f"no module ashtarak_ctx in {path}")
    body = text[header.end():text.index("endmodule", header.end())]
    ports = set()
    cells = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            ports.add(words[-1])
            continue
        if words[0] in ("wire", "assign") or statement.lstrip().startswith("("):
            continue
        found = INSTANCE.match(statement)
        if not found:
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(found.group(3)) if net}
        cells[plain(found.group(2))] = (found.group(1), pins)
    return ports, cells


# ==============================================================================
# Cone of the clock controllers
# ==============================================================================
def select_cone(ports, cells, directions):
    missing = [port for port in PORTS if port not in ports]
    if missing:
        fail(f"netlist has no port {', '.join(missing)}")

    drivers = {}
    loads = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if directions.get(kind, {}).get(pin) == "output":
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))

    def single_input(kind):
        pins = directions.get(kind, {})
        return sum(1 for value in pins.values() if value == "input") <= 1

    # Clock controller cells and everything that drives them
    kept = set()
    outputs = {}
    for domain, (prefix, _, _) in DOMAINS.items():
        members = [name for name in cells if name.startswith(prefix + "/")]
        if not members:
            fail(f"no cell under {prefix} in the netlist")
        mux = [name for name in members if name.startswith(prefix + "/u_clock_mux/")]
        gate = [name for name in members if name.startswith(prefix + "/u_clock_gate/")
                and "CLK" in cells[name][1]]
        if len(mux) != 1 or len(gate) != 1:
            fail(f"{prefix} has {len(mux)} clock muxes and {len(gate)} clock gates, not one each")
        outputs[domain] = cells[mux[0]][1]["X"]
        pending = deque(members)
        while pending:
            name = pending.popleft()
            if name in kept:
                continue
            kept.add(name)
            kind, pins = cells[name]
            for pin, net in pins.items():
                if directions.get(kind, {}).get(pin) == "output" or net in ports:
                    continue
                source = drivers.get(net)
                if source is None:
                    fail(f"{name}/{pin} has no driver on net {net}")
                if not source.startswith(prefix + "/") and not single_input(cells[source][0]):
                    fail(f"{name}/{pin} is driven by {source}, outside the controller")
                pending.append(source)

    # Clock tree from each controller to its leaf registers
    leaves = {}
    for domain, net in outputs.items():
        parent = {}
        depth = {}
        found = []
        queue = deque([(net, None, 0)])
        while queue:
            current, driver, stages = queue.popleft()
            for name, pin in loads.get(current, []):
                kind, pins = cells[name]
                outputs_of = [p for p, d in directions.get(kind, {}).items() if d == "output"]
                if pin == "CLK" and any(p in ("Q", "Q_N") for p in outputs_of):
                    found.append(name)
                    parent[name] = driver
                    depth[name] = stages
                elif single_input(kind) and len(outputs_of) == 1 and outputs_of[0] in pins \
                        and name not in parent:
                    parent[name] = driver
                    queue.append((pins[outputs_of[0]], name, stages + 1))
        if not found:
            fail(f"no leaf register behind {DOMAINS[domain][0]}")
        found.sort(key=lambda name: (depth[name], name))
        chosen = [found[0], found[-1]][:LEAVES]
        leaves[domain] = [(name, depth[name]) for name in chosen]
        for name in chosen:
            while name is not None:
                kept.add(name)
                name = parent[name]

    nets = {net for name in kept for net in cells[name][1].values()}
    return kept, nets, outputs, leaves, drivers


def write_cone(path, cells, kept, nets):
    lines = ["// cut from the routed netlist, names kept for the SDF",
             f"module ashtarak_ctx ({', '.join(PORTS)});"]
    lines += [f" input {port};" for port in PORTS]
    lines += [f" wire {verilog_name(net)};" for net in sorted(nets) if net not in PORTS]
    for name in sorted(kept):
        kind, pins = cells[name]
        connections = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in pins.items())
        lines.append(f" {kind} {verilog_name(name)} ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# ==============================================================================
# Delays
# ==============================================================================
def sdf_unescape(token):
    return re.sub(r'\\(.)', r'\1', token)


def split_pin(token):
    # the last unescaped slash divides instance and pin
    found = re.match(r'^(.*[^\\])/([^/]+)$', token)
    if not found:
        return None, token
    return sdf_unescape(found.group(1)), found.group(2)


def unannotated(log):
    drivers = set()
    for line in log.splitlines():
        found = re.match(r'^ (\S+)$', line)
        if found:
            instance, _ = split_pin(found.group(1))
            drivers.add(instance if instance else found.group(1))
    return drivers


def filter_sdf(full, cone, kept):
    text = full.read_text().rstrip()
    if not text.endswith("\n)"):
        fail(f"truncated SDF {full}")
    blocks = re.split(r'\n (?=\(CELL\n)', text[:-2])
    # Icarus reads the typical value, which the header leaves out
    head = re.sub(r'\((VOLTAGE|TEMPERATURE) ([\d.-]+)::([\d.-]+)\)', r'(\1 \2:\2:\3)', blocks[0])
    out = [head]
    interconnects = 0
    for block in blocks[1:]:
        found = re.search(r'\(INSTANCE ?([^)]*)\)', block)
        if not found:
            fail(f"unexpected SDF cell in {full}")
        instance = sdf_unescape(found.group(1).strip())
        block = re.sub(r'\n  \(TIMINGCHECK\n.*?\n  \)', '', block, flags=re.S)
        if instance == "":
            kept_lines = []
            for line in block.splitlines():
                found = re.match(r'\s*\(INTERCONNECT (\S+) (\S+) ', line)
                if found:
                    ends = [split_pin(token)[0] for token in found.groups()]
                    if all(end is None or end in kept for end in ends):
                        kept_lines.append(line)
                        interconnects += 1
                    continue
                kept_lines.append(line)
            block = "\n".join(kept_lines)
        elif instance not in kept:
            continue
        else:
            block = merge_arcs(block)
        out.append(block)
    result = "\n ".join(out) + "\n)\n"
    if result.count("(") != result.count(")"):
        fail(f"unbalanced SDF written to {cone}")
    cone.write_text(result)
    return interconnects


def merge_arcs(block):
    # OpenSTA writes one IOPATH per timing arc, so a non-unate pin such as the
    # mux select has two; Icarus keeps only the last, so the larger is kept.
    arcs = {}
    order = []
    for line in block.splitlines():
        found = re.match(r'(\s*)\(IOPATH (\S+) (\S+) \(([^)]*)\) \(([^)]*)\)\)', line)
        if not found:
            continue
        key = found.group(2, 3)
        values = [tuple(float(v) for v in triple.split(":")) if triple else None
                  for triple in found.group(4, 5)]
        if key in arcs:
            arcs[key] = [old if new is None else new if old is None
                         else tuple(max(a, b) for a, b in zip(old, new))
                         for old, new in zip(arcs[key], values)]
        else:
            arcs[key] = values
            order.append((key, found.group(1)))
    lines = [line for line in block.splitlines() if "(IOPATH" not in line]
    at = next(i for i, line in enumerate(lines) if "(ABSOLUTE" in line) + 1
    written = []
    for (source, sink), indent in order:
        rise, fall = (":".join(f"{v:.4f}" for v in triple) if triple else ""
                      for triple in arcs[(source, sink)])
        written.append(f"{indent}(IOPATH {source} {sink} ({rise}) ({fall}))")
    return "\n".join(lines[:at] + written + lines[at:])


# ==============================================================================
# Tester sequence
# ==============================================================================
def read_sequence(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        try:
            test_mode, scan_en, clock, cycles = int(fields[0]), int(fields[1]), fields[2], int(fields[3])
            edge = float(fields[4]) if len(fields) > 4 else 0.0
        except (ValueError, IndexError):
            fail(f"{path}:{number}: unparsed row '{line}'")
        if len(fields) > 5 or test_mode not in (0, 1) or scan_en not in (0, 1) \
                or clock not in ("low", "pulse") or cycles < 1 or abs(edge) >= TESTER_CYCLE:
            fail(f"{path}:{number}: bad row '{line}'")
        rows.append((test_mode, scan_en, clock == "pulse", cycles, edge))
    if not rows or rows[0][0] != 0:
        fail(f"{path} must start in func mode")
    return rows


def schedule(rows):
    events = []
    phases = []
    start = 0.0
    for test_mode, scan_en, pulsing, cycles, edge in rows:
        at = start + edge
        events.append((at, 3, test_mode))
        events.append((at, 4, scan_en))
        scan_rises = []
        for cycle in range(cycles):
            base = start + cycle * TESTER_CYCLE
            if pulsing:
                events.append((base + SCAN_RISE, 2, 1))
                events.append((base + SCAN_FALL, 2, 0))
                scan_rises.append(base + SCAN_RISE)
        kind = "func" if test_mode == 0 else ("shift" if scan_en else "capture")
        phases.append({"kind": kind, "test_mode": test_mode, "start": at, "scan": scan_rises})
        start += cycles * TESTER_CYCLE
    for this, following in zip(phases, phases[1:]):
        this["end"] = following["start"]
    phases[-1]["end"] = start
    events.sort(key=lambda event: event[0])
    return events, phases, start


# ==============================================================================
# Measurement
# ==============================================================================
def read_trace(path):
    trace = {}
    for line in path.read_text().splitlines():
        found = re.match(r'^EDGE (\S+) ([\d.]+) (\S)$', line)
        if found:
            trace.setdefault(found.group(1), []).append((float(found.group(2)), found.group(3)))
        elif line.startswith("EDGE"):
            fail(f"unparsed trace line '{line}' in {path}")
    return trace


def intervals(changes, settle):
    # high and low phases as (start, end, level) after the settle time
    phases = []
    unknown = 0
    last = None
    for moment, value in changes:
        if value not in "01":
            unknown += moment >= settle
            last = None
            continue
        if last is not None and value != last[1]:
            phases.append((last[0], moment, last[1]))
        if last is None or value != last[1]:
            last = (moment, value)
    return phases, unknown


def measure(changes, phases, period, settle):
    levels, unknown = intervals(changes, settle)
    levels = [level for level in levels if level[0] >= settle]
    rises = [start for start, _, value in levels if value == "1"]
    result = {"triggers": 0, "counts": [], "high": None, "low": None, "periods": [],
              "runts": 0, "extra": 0, "missing": 0, "shift_bad": 0, "shift": 0,
              "rate_bad": 0, "unknown": unknown}

    # test_mode is static, so a mode entry or exit is not judged
    entries = [phase["start"] for before, phase in zip(phases, phases[1:])
               if before["test_mode"] != phase["test_mode"]]

    def excluded(start, end):
        return any(start < at + 2 * period and end > at - 2.0 for at in entries)

    for start, end, value in levels:
        if excluded(start, end):
            continue
        if end - start < PHASE_LIMIT * period:
            result["runts"] += 1

    # A row's pulses are those that rise after its edge has passed the
    # controller, but never later than the first scan_clk rise after it.
    scan = sorted(moment for phase in phases for moment in phase["scan"])
    bounds = [min([phase["start"] + WINDOW_LAG] +
                  [moment for moment in scan if moment >= phase["start"]][:1])
              for phase in phases] + [phases[-1]["end"] + WINDOW_LAG]

    for phase, low, high in zip(phases, bounds, bounds[1:]):
        inside = [moment for moment in rises if low <= moment < high
                  and not excluded(moment, moment)]
        pulses = [level for level in levels if level[2] == "1" and level[0] in inside]

        if phase["kind"] == "capture":
            result["triggers"] += 1
            result["counts"].append(len(inside))
            result["extra"] += max(0, len(inside) - PULSES)
            result["missing"] += max(0, PULSES - len(inside))
            for first, second in zip(pulses, pulses[1:]):
                result["periods"].append(second[0] - first[0])
                gap = second[0] - first[1]
                result["low"] = gap if result["low"] is None else min(result["low"], gap)
            for start, end, _ in pulses:
                width = end - start
                result["high"] = width if result["high"] is None else min(result["high"], width)

        elif phase["kind"] == "shift":
            expected = len(phase["scan"])
            result["shift"] += expected
            result["extra"] += max(0, len(inside) - expected)
            result["missing"] += max(0, expected - len(inside))
            for start, end, _ in pulses:
                width = end - start
                if abs(width - (SCAN_FALL - SCAN_RISE)) > SHIFT_LIMIT * (SCAN_FALL - SCAN_RISE):
                    result["shift_bad"] += 1
            for first, second in zip(inside, inside[1:]):
                if abs(second - first - TESTER_CYCLE) > SHIFT_LIMIT * TESTER_CYCLE:
                    result["shift_bad"] += 1

        else:
            judged = [moment for moment in inside
                      if phase["start"] + 2 * period <= moment < phase["end"] - 2 * period]
            if len(judged) < 2:
                result["rate_bad"] += 1
            for first, second in zip(judged, judged[1:]):
                if abs(second - first - period) > PERIOD_LIMIT * period:
                    result["rate_bad"] += 1

    for value in result["periods"]:
        if abs(value - period) > PERIOD_LIMIT * period:
            result["rate_bad"] += 1
    return result


def delay(changes, source, start, end):
    # largest delay from a source rise to the next rise at the point
    rises = [moment for moment, value in changes if value == "1"]
    largest = None
    for moment, value in source:
        if value != "1" or not start <= moment < end:
            continue
        following = [rise for rise in rises if rise >= moment][:1]
        if following:
            largest = max(largest or 0.0, following[0] - moment)
    return largest


def merge(results):
    total = {"triggers": 0, "counts": [], "high": None, "low": None, "periods": [],
             "runts": 0, "extra": 0, "missing": 0, "shift_bad": 0, "shift": 0,
             "rate_bad": 0, "unknown": 0, "func_delay": None, "shift_delay": None,
             "delays_bad": False}
    for result in results:
        for key in ("triggers", "runts", "extra", "missing", "shift_bad", "shift",
                    "rate_bad", "unknown"):
            total[key] += result[key]
        total["counts"] += result["counts"]
        total["periods"] += result["periods"]
        for key in ("high", "low"):
            values = [value for value in (total[key], result[key]) if value is not None]
            total[key] = min(values) if values else None
        for key in ("func_delay", "shift_delay"):
            if result[key] is None:
                total["delays_bad"] = True
            else:
                total[key] = max(total.get(key) or 0.0, result[key])
    return total


def verdict(total, period):
    return (total["triggers"] > 0 and set(total["counts"]) == {PULSES}
            and total["high"] is not None and total["high"] >= PHASE_LIMIT * period
            and total["low"] is not None and total["low"] >= PHASE_LIMIT * period
            and total["shift"] > 0 and not total["delays_bad"]
            and total["func_delay"] > DELAY_FLOOR and total["shift_delay"] > DELAY_FLOOR
            and not any(total[key] for key in ("runts", "extra", "missing", "shift_bad",
                                               "rate_bad", "unknown")))


# ==============================================================================
# Main
# ==============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--spef-ss", required=True, help="SPEF of the ss corner")
    parser.add_argument("--spef-ff", required=True, help="SPEF of the ff corner")
    parser.add_argument("--sequence", default=str(ROOT / "checks" / "occ_sim_sequence.txt"))
    parser.add_argument("--out", default="build/checks/occ_sim")
    parser.add_argument("--table", help="result table file; out/occ_sim.txt when left out")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    began = time.time()
    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    table_path = Path(args.table).resolve() if args.table else out / "occ_sim.txt"
    netlist = Path(args.netlist).resolve()
    spefs = {"ss": Path(args.spef_ss).resolve(), "ff": Path(args.spef_ff).resolve()}
    bench = ROOT / "checks" / "occ_sim_tb.v"
    for needed in [netlist, bench, Path(args.sequence), CELLS / "primitives.v",
                   CELLS / "sky130_fd_sc_hd.v", *spefs.values()] + \
            [KIT / "lib" / cell for cell, _ in CORNERS.values()] + \
            [VIEWS / macro for _, macro in CORNERS.values()]:
        if not Path(needed).is_file():
            fail(f"missing {needed}")

    # cone and stimulus
    directions = pin_directions(KIT / "lib" / CORNERS["ss"][0])
    ports, cells = parse_netlist(netlist)
    kept, nets, outputs, leaves, drivers = select_cone(ports, cells, directions)
    registers = {leaf for chosen in leaves.values() for leaf, _ in chosen}
    timed = {drivers.get(net, net) for name in kept
             for pin, net in cells[name][1].items()
             if directions.get(cells[name][0], {}).get(pin) == "input"
             and (name not in registers or pin == "CLK")}
    timed = {name for name in timed
             if name in PORTS or "conb" not in cells.get(name, ("",))[0]}
    cone = out / "occ_cone.v"
    write_cone(cone, cells, kept, nets)
    print(f"occ_sim: {len(kept)} of {len(cells)} cells cut out to {cone}")

    rows = read_sequence(Path(args.sequence))
    events, phases, finish = schedule(rows)
    stimulus = out / "stimulus.txt"
    stimulus.write_text("".join(f"{at:.3f} {signal} {value}\n" for at, signal, value in events)
                        + f"{finish + TESTER_CYCLE:.3f} 0 0\n")

    # probes: controller outputs and leaf clock pins
    probes = {}
    for domain, net in outputs.items():
        probes[f"{domain}_occ"] = (domain, f"dut.{verilog_name(net)}")
        for index, (leaf, stages) in enumerate(leaves[domain]):
            probes[f"{domain}_leaf{index}"] = (domain, f"dut.{verilog_name(leaf)}.CLK")
    include = out / "occ_sim_probes.vh"
    include.write_text("".join(
        f"always @({path}) $fdisplay(trace, \"EDGE {label} %0.3f %b\", $realtime, {path});\n"
        for label, (_, path) in probes.items()))

    # one compile for every corner and offset
    binary = out / "occ_sim.vvp"
    run(["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-o", str(binary),
         "-s", "occ_sim_tb", f"-I{out}",
         str(CELLS / "primitives.v"), str(CELLS / "sky130_fd_sc_hd.v"), str(cone), str(bench)],
        out / "compile.log", args.timeout)

    lines = []
    passed = True
    for corner, (cell_lib, macro_lib) in CORNERS.items():
        folder = out / corner
        folder.mkdir(exist_ok=True)
        full = folder / "full.sdf"
        environment = dict(os.environ, OCC_LIBERTY=str(KIT / "lib" / cell_lib),
                           OCC_MACRO_LIBERTY=str(VIEWS / macro_lib),
                           OCC_NETLIST=str(netlist), OCC_SPEF=str(spefs[corner]),
                           OCC_SDF=str(full))
        if full.exists():
            full.unlink()
        log = run(["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "checks" / "occ_sim_sdf.tcl")],
                  folder / "sdf.log", args.timeout, environment)
        if "OCC-SDF written" not in log or not full.is_file():
            fail(f"no SDF for {corner}, see {folder / 'sdf.log'}")
        # tie cells have no wire to extract, so only timed nets are asked for
        bare = [name for name in unannotated(log) if name in timed]
        if bare:
            fail(f"{corner}: cone drivers without parasitics: {', '.join(sorted(bare)[:8])}")
        sdf = folder / "occ_cone.sdf"
        interconnects = filter_sdf(full, sdf, kept)

        results = {label: [] for label in probes}
        for index, (core_offset, link_offset) in enumerate(OFFSETS):
            trace = folder / f"trace_{index}.txt"
            offsets = {"core": core_offset * DOMAINS["core"][2],
                       "link": link_offset * DOMAINS["link"][2]}
            output = run(["vvp", "-n", str(binary), f"+sdf={sdf}", f"+stimulus={stimulus}",
                          f"+trace={trace}", f"+core_offset={offsets['core']:.3f}",
                          f"+link_offset={offsets['link']:.3f}"],
                         folder / f"simulate_{index}.log", args.timeout)
            errors = [line for line in output.splitlines()
                      if "SDF ERROR" in line or "Unable to" in line]
            if errors or "OCC-SIM done" not in output:
                fail(f"{corner}: simulation incomplete or SDF not applied: "
                     f"{(errors or ['no end marker'])[0]}")
            trace_data = read_trace(trace)
            for label, (domain, _) in probes.items():
                if label not in trace_data:
                    fail(f"{corner}: no edge of {label} in {trace}")
                period = DOMAINS[domain][2]
                settle = 8 * period + offsets[domain]
                result = measure(trace_data[label], phases, period, settle)
                first = phases[0]
                shift = next(phase for phase in phases if phase["scan"])
                result["func_delay"] = delay(trace_data[label], trace_data[DOMAINS[domain][1]],
                                             first["start"] + settle, first["end"] - 2 * period)
                result["shift_delay"] = delay(trace_data[label], trace_data["scan_clk"],
                                              shift["start"], shift["end"])
                results[label].append(result)

        lines.append(f"corner {corner} ({cell_lib}, {interconnects} wire delays, "
                     f"{len(OFFSETS)} clock offsets)")
        lines.append(f"{'point':<12} {'triggers':>8} {'pulses':>7} {'period ns':>13} "
                     f"{'least high':>16} {'least low':>16} {'runts':>5} {'extra':>5} "
                     f"{'missing':>7} {'shift':>9} {'rate':>4} {'x':>3} {'delay ns':>11}  result")
        for label, (domain, _) in probes.items():
            period = DOMAINS[domain][2]
            total = merge(results[label])
            good = verdict(total, period)
            passed = passed and good
            counts = sorted(set(total["counts"]))
            pulses = "-".join(str(value) for value in (counts[0], counts[-1])) if counts else "none"
            if len(counts) == 1:
                pulses = str(counts[0])
            spread = (f"{min(total['periods']):.3f}-{max(total['periods']):.3f}"
                      if total["periods"] else "none")

            def share(value):
                if value is None:
                    return "none"
                return f"{value:.3f} ({100 * value / period:.0f}%)"

            lines.append(f"{label:<12} {total['triggers']:>8} {pulses:>7} {spread:>13} "
                         f"{share(total['high']):>16} {share(total['low']):>16} "
                         f"{total['runts']:>5} {total['extra']:>5} {total['missing']:>7} "
                         f"{total['shift'] - total['shift_bad']:>4}/{total['shift']:<4} "
                         f"{total['rate_bad']:>4} {total['unknown']:>3} "
                         f"{total['func_delay'] or 0:>5.3f}/{total['shift_delay'] or 0:<5.3f}  "
                         f"{'pass' if good else 'FAIL'}")
        lines.append("")

    for domain, chosen in leaves.items():
        for index, (leaf, stages) in enumerate(chosen):
            lines.append(f"{domain}_leaf{index}: {leaf} ({stages} buffer stages from the OCC)")
    lines.append(f"netlist {netlist}")
    lines.append(f"sequence {Path(args.sequence).resolve()}, {len(rows)} rows")
    summary = "occ_sim: PASS" if passed else "occ_sim: FAIL"
    lines.append(f"{summary} ({time.time() - began:.0f} s)")
    text = "\n".join(lines) + "\n"
    table_path.write_text(text)
    print(text, end="")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
