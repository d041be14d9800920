# ==============================================================================
# ir_points.py : worst static IR points per supply net
# ==============================================================================
# Run with openroad -python -exit checks/ir_points.py [options].

import argparse
import csv
import re
import sys
from pathlib import Path

import odb

parser = argparse.ArgumentParser(prog="ir_points")
parser.add_argument("--ir", default="build/signoff/ashtarak_ctx/ir", help="folder of NET.voltage.csv and NET.current.csv")
parser.add_argument("--odb", default="build/flow/results/sky130hd/ashtarak_ctx/base/6_final.odb")
parser.add_argument("--nets", default="VDD,VSS", help="supply nets, comma separated")
parser.add_argument("--supply", type=float, default=1.80, help="volts; the analysis runs at the typical corner")
parser.add_argument("--points", type=int, default=10)
parser.add_argument("--out", default="build/checks/ir_points.txt")
args = parser.parse_args(sys.argv[1:])


def fail(message):
    print(f"ir_points: FAIL ({message})")
    sys.exit(1)


def column(header, path, *words):
    for index, name in enumerate(header):
        tokens = re.findall(r"[a-z0-9]+", name.lower())
        if all(any(token == word or (len(word) > 1 and token.startswith(word)) for token in tokens) for word in words):
            return index
    fail(f"{path} has no column for {' '.join(words)}")


def read_table(path):
    if not path.is_file():
        fail(f"{path} missing")
    with path.open(newline="") as file:
        rows = list(csv.reader(file))
    rows = [row for row in rows if row]
    if len(rows) < 2:
        fail(f"{path} empty")
    return rows[0], rows[1:]


def number(path, line, text):
    try:
        return float(text)
    except ValueError:
        fail(f"{path} line {line}: '{text}' is not a number")


# ==============================================================================
# Macros and regions
# ==============================================================================
folder = Path(args.ir)
if not folder.is_dir():
    fail(f"{folder} missing")

if not Path(args.odb).is_file():
    fail(f"{args.odb} missing")
database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
if database.getChip() is None:
    fail(f"{args.odb} not read")
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append((inst.getName(), box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron))
if not macros:
    fail(f"{args.odb} holds no SRAM")

# Macros in the same row share their lower edge within a row height
macros.sort(key=lambda macro: (macro[2], macro[1]))
rows = []
for macro in macros:
    if rows and abs(rows[-1][0][2] - macro[2]) < 3.0:
        rows[-1].append(macro)
    else:
        rows.append([macro])
die = block.getDieArea()
die_width = die.xMax() / micron
die_height = die.yMax() / micron
west = min(macro[1] for macro in macros)
east = max(macro[3] for macro in macros)


def region(x, y):
    for name, x0, y0, x1, y1 in macros:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    if x < west:
        return "west column"
    if x > east:
        return "east column"
    row_spans = [(min(m[2] for m in row), max(m[4] for m in row)) for row in rows]
    if y < row_spans[0][0]:
        return "south strip"
    if y > row_spans[-1][1]:
        return "north strip"
    for (bottom, top), row in zip(row_spans, rows):
        if bottom <= y <= top:
            ordered = sorted(row, key=lambda macro: macro[1])
            for left, right in zip(ordered, ordered[1:]):
                if left[3] <= x <= right[1]:
                    return f"gap {left[0].split('/')[-2]} to {right[0].split('/')[-2]}"
            return "row edge"
    return "central channel"


# ==============================================================================
# Points
# ==============================================================================
lines = [f"IR results {folder}, supply {args.supply:.2f} V", ""]
for net_name in [name.strip() for name in args.nets.split(",") if name.strip()]:
    net = block.findNet(net_name)
    if net is None or net.getSigType() not in ("POWER", "GROUND"):
        fail(f"{net_name} is no supply net of {args.odb}")
    ground = net.getSigType() == "GROUND"

    voltage_path = folder / f"{net_name}.voltage.csv"
    header, records = read_table(voltage_path)
    layer_column = column(header, voltage_path, "layer")
    x_column = column(header, voltage_path, "x")
    y_column = column(header, voltage_path, "y")
    voltage_column = column(header, voltage_path, "volt")
    points = []
    for line, record in enumerate(records, start=2):
        if len(record) != len(header):
            fail(f"{voltage_path} line {line}: {len(record)} fields, header has {len(header)}")
        voltage = number(voltage_path, line, record[voltage_column])
        drop = voltage if ground else args.supply - voltage
        x = number(voltage_path, line, record[x_column])
        y = number(voltage_path, line, record[y_column])
        if not (0.0 <= x <= die_width and 0.0 <= y <= die_height):
            fail(f"{voltage_path} line {line}: ({x}, {y}) lies outside the die in um")
        points.append((drop, record[layer_column].strip(), x, y, voltage))

    current_path = folder / f"{net_name}.current.csv"
    current_header, current_records = read_table(current_path)
    current_column = column(current_header, current_path, "current")
    largest = 0.0
    for line, record in enumerate(current_records, start=2):
        if len(record) != len(current_header):
            fail(f"{current_path} line {line}: {len(record)} fields, header has {len(current_header)}")
        largest = max(largest, abs(number(current_path, line, record[current_column])))

    points.sort(key=lambda point: -point[0])
    lines.append(f"{net_name}: {len(points):,} points, {len(current_records):,} segments, largest segment current {largest:.4g}")
    lines.append(f"{'Layer':<6} {'X um':>10} {'Y um':>10} {'Voltage':>9} {'Drop mV':>9} {'Supply %':>9}  Location")
    for drop, layer, x, y, voltage in points[:args.points]:
        lines.append(f"{layer:<6} {x:>10.2f} {y:>10.2f} {voltage:>9.5f} {1000 * drop:>9.2f} {100 * drop / args.supply:>9.3f}  {region(x, y)}")
    lines.append("")

lines.append("ir_points: PASS (report only)")
out = Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
