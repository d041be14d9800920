#!/usr/bin/env python3
# ==============================================================================
# spef_drop.py : a SPEF without the named nets
# ==============================================================================
# The ECO's later sessions read the source's extraction for every net but
# those that an earlier session changed, whose pins no longer fit it.
# Usage: spef_drop.py SOURCE.spef NAMES.txt OUT.spef

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    source, names_file, out = sys.argv[1:4]
    drop = {plain(line.strip()) for line in open(names_file) if line.strip()}
    index = {}
    dropped = 0
    skipping = False
    in_map = False
    with open(source) as handle, open(out, "w") as result:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    index[fields[0]] = plain(fields[1])
                elif fields:
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"spef_drop: *D_NET line not understood: {line.strip()}")
                name = index.get(fields[1], plain(fields[1]))
                skipping = name in drop
                dropped += skipping
            if not skipping:
                result.write(line)
            elif line.startswith("*END"):
                skipping = False
    found = len(drop)
    if dropped != found:
        print(f"spef_drop: {found - dropped} of {found} named nets have no *D_NET in {source}")
    print(f"spef_drop: {dropped} nets dropped from {source}")


if __name__ == "__main__":
    main()
