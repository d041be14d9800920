#!/usr/bin/env python3
# ==============================================================================
# stamp.py : run a flow stage when its inputs' content changes
# ==============================================================================

import argparse
import glob
import hashlib
import os
import subprocess
import sys


def digest(files, values):
    """One hash over every input file's path and content, and the given values."""
    total = hashlib.sha256()
    for value in values:
        total.update(b"value\0" + value.encode() + b"\0")
    for pattern in files:
        names = sorted(glob.glob(pattern)) if glob.has_magic(pattern) else [pattern]
        if not names:
            sys.exit(f"stamp: no file matches {pattern}")
        for name in names:
            if not os.path.isfile(name):
                sys.exit(f"stamp: input {name} is missing")
            total.update(b"file\0" + os.path.relpath(name).encode() + b"\0")
            with open(name, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--value", action="append", default=[])
    parser.add_argument("--output", action="append", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    name = os.path.basename(args.stamp)
    wanted = digest(args.input, args.value)
    previous = open(args.stamp).read().strip() if os.path.exists(args.stamp) else ""
    present = all(os.path.exists(output) for output in args.output)
    if wanted == previous and present:
        print(f"stamp: {name} is up to date ({wanted[:12]})")
        return

    # A stale stamp goes first, so that a failed run is never taken as done
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    print(f"stamp: {name} runs ({'inputs changed' if previous else 'no stamp'})", flush=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(result.returncode)
    missing = [output for output in args.output if not os.path.exists(output)]
    if missing:
        sys.exit(f"stamp: {name} finished without {', '.join(missing)}")
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")


if __name__ == "__main__":
    main()
