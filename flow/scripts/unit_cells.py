#!/usr/bin/env python3
# ==============================================================================
# unit_cells.py : synthesized cells and area per top-level unit
# ==============================================================================

import collections
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py synth_stat.txt")
    text = open(sys.argv[1]).read()

    # Each module section counts its own cells, excluding submodules
    cells = collections.Counter()
    area = collections.Counter()
    for module, body in re.findall(r"^=== (\S+) ===\n(.*?)(?=^=== |\Z)", text, flags=re.M | re.S):
        count = re.search(r"^\s+(\d+)\s+\S+\s+cells$", body, flags=re.M)
        size = re.search(r"^\s+Chip area for (?:top )?module '\\\S+': ([\d.]+)", body, flags=re.M)
        if not count or not size:
            continue
        unit = module.split("$", 1)[1].split(".")[1] if "$" in module else "(top)"
        cells[unit] += int(count[1])
        area[unit] += float(size[1])
    if not cells:
        sys.exit(f"unit_cells: no module statistics in {sys.argv[1]}")

    print(f"{'unit':<24} {'cells':>8} {'area_um2':>12}")
    for unit in sorted(cells, key=lambda name: -cells[name]):
        print(f"{unit:<24} {cells[unit]:>8} {area[unit]:>12.0f}")
    print(f"{'total':<24} {sum(cells.values()):>8} {sum(area.values()):>12.0f}")


if __name__ == "__main__":
    main()
