#!/usr/bin/env python3
"""Standard-cell masters whose inputs are reached only through short M1 bars: prints, from a cell LEF of the
kit, each master (not an xp or x1p size, which the flow never uses) with at least MIN_BARS input pins that are a
single M1 rectangle no taller than MAX_UM, with its count of such pins.

usage: hard_access_cells.py LEF [--min-bars N] [--max-um UM]

The flow's HARD_ACCESS_CELLS (flow/config.mk) is this list for the kit's LVT LEF at 4 bars and 0.131 um, plus
OA211x2, which has three such pins and was left out on its measured violations (cell access record). A LEF
without any MACRO, or a master without a SIZE, is an error.
"""
import argparse
import re
import sys

MACRO = re.compile(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", re.S | re.M)
PIN = re.compile(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", re.S | re.M)
LAYER = re.compile(r"^\s*LAYER (\S+)")
RECT = re.compile(r"^\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)")


def bar_pins(body, max_um):
    """Number of input pins that are one M1 rectangle no taller than max_um"""
    count = 0
    for _, pin in PIN.findall(body):
        if "DIRECTION INPUT" not in pin:
            continue
        rects = []
        layer = None
        for line in pin.splitlines():
            match = LAYER.match(line)
            if match:
                layer = match.group(1)
                continue
            match = RECT.match(line)
            if match and layer == "M1":
                rects.append([float(value) for value in match.groups()])
        if len(rects) == 1 and rects[0][3] - rects[0][1] <= max_um:
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("--min-bars", type=int, default=4)
    parser.add_argument("--max-um", type=float, default=0.131)
    args = parser.parse_args()

    with open(args.lef) as lef:
        macros = MACRO.findall(lef.read())
    if not macros:
        sys.exit(f"hard_access_cells: FAIL no MACRO in {args.lef}")
    for name, body in macros:
        if "SIZE" not in body:
            sys.exit(f"hard_access_cells: FAIL {name} has no SIZE")
        base = name.split("_ASAP7")[0]
        if "xp" in base or "x1p" in base:
            continue
        bars = bar_pins(body, args.max_um)
        if bars >= args.min_bars:
            print(f"{base} {bars}")


if __name__ == "__main__":
    main()
