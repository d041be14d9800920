#!/usr/bin/env python3
# ==============================================================================
# make_views.py : run-time SRAM views for the flow
# ==============================================================================

import argparse
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_sram_macros")


def antenna_lef(text):
    """Give every input pin a gate area, so that the router protects it."""
    pattern = re.compile(r"(\n(\s*)DIRECTION INPUT ;\n)")
    count = len(pattern.findall(text))
    text = pattern.sub(r"\1\2ANTENNAGATEAREA 0.06 ;\n", text)
    text = re.sub(r"^VERSION 5\.4 ;", "VERSION 5.7 ;", text, flags=re.M)
    text = re.sub(r"^NAMESCASESENSITIVE ON ;\n", "", text, flags=re.M)
    return text, count


def open_liberty(text):
    """Drop the per-pin 0.04 ns slew limit, which no cell meets at ss."""
    pattern = re.compile(r"\n\s*max_transition\s*:\s*0\.04\s*;")
    count = len(pattern.findall(text))
    return pattern.sub("", text), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    lef_in = os.path.join(KIT, "lef", MACRO + ".lef")
    lib_in = os.path.join(KIT, "lib", MACRO + "_TT_1p8V_25C.lib")

    with open(lef_in) as handle:
        lef, pins = antenna_lef(handle.read())
    with open(lib_in) as handle:
        lib, limits = open_liberty(handle.read())

    # Both edits must find their targets, or the kit view has changed
    if pins != 59:
        sys.exit(f"make_views: {pins} input pins in {lef_in}, expected 59")
    if limits != 3:
        sys.exit(f"make_views: {limits} pin slew limits in {lib_in}, expected 3")

    with open(os.path.join(args.out, MACRO + ".lef"), "w") as handle:
        handle.write(lef)
    with open(os.path.join(args.out, MACRO + "_TT_1p8V_25C.lib"), "w") as handle:
        handle.write(lib)

    # The timer keeps one library of a name, so the fast corner gets a renamed copy
    fast = lib.replace("library (" + MACRO + "_TT_1p8V_25C_lib)", "library (" + MACRO + "_TT_1p8V_25C_fast_lib)", 1)
    if fast == lib:
        sys.exit(f"make_views: no library name in {lib_in}")
    with open(os.path.join(args.out, MACRO + "_TT_1p8V_25C_fast.lib"), "w") as handle:
        handle.write(fast)
    print(f"make_views: {pins} input pins given ANTENNAGATEAREA 0.06, {limits} slew limits removed")


if __name__ == "__main__":
    main()
