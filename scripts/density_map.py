#!/usr/bin/env python3
# Standard-cell utilization per square of a placed or routed DEF (python3 scripts/density_map.py DEF [SQUARE_UM])
# A cell counts in the square of its centre, against the square's area less the macros over it; fill, decap
# and tap cells are left out. Squares more than 80% under macros print as a dot.
import collections
import glob
import os
import re
import sys

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
sizes = {}
for path in glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")) + \
        [os.path.join(lef_dir, os.environ.get("BANK_MASTER", "fakeram_256x128") + ".lef"),
         os.path.join(lef_dir, os.environ.get("SHADOW_MASTER", "fakeregfile_64x64") + ".lef")]:
    macro = None
    for line in open(path):
        match = re.match(r"\s*MACRO (\S+)", line)
        if match:
            macro = match.group(1)
        match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
        if match and macro:
            sizes[macro] = (float(match.group(1)), float(match.group(2)))

text = open(sys.argv[1]).read()
square = float(sys.argv[2]) if len(sys.argv) > 2 else 20.0
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

cells = collections.Counter()
macros = collections.Counter()
unknown = set()
located = 0
for match in re.finditer(r"- (\S+) (\S+)[^;]*?\( (-?\d+) (-?\d+) \) (\S+)", components):
    located += 1
    name, master, x, y, orient = match.groups()
    x = int(x) / dbu
    y = int(y) / dbu
    if master not in sizes:
        unknown.add(master)
        continue
    width, height = sizes[master]
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    if master.startswith("fake"):
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left = x
        while left < x + width:
            right = min(x + width, (int(left // square) + 1) * square)
            bottom = y
            while bottom < y + height:
                top = min(y + height, (int(bottom // square) + 1) * square)
                macros[(int(left // square), int(bottom // square))] += (right - left) * (top - bottom)
                bottom = top
            left = right
        continue
    cells[(int((x + width / 2) // square), int((y + height / 2) // square))] += width * height
if unknown:
    raise SystemExit("density_map: masters without a size: " + " ".join(sorted(unknown)))
listed = len(re.findall(r"\n\s*- ", components))
if located != listed or not cells:
    raise SystemExit(f"density_map: {located} of {listed} components have a location, {len(cells)} squares hold cells")

columns = max(key[0] for key in list(cells) + list(macros)) + 1
rows = max(key[1] for key in list(cells) + list(macros)) + 1
print(f"density_map: standard-cell utilization in % per {square:g} um square, rows from the top, columns from x = 0")
for row in range(rows - 1, -1, -1):
    line = []
    for column in range(columns):
        free = square * square - macros[(column, row)]
        line.append("  ." if free < 0.2 * square * square else f"{min(999, round(100 * cells[(column, row)] / free)):3d}")
    print(f"density_map: {row * square:4.0f} " + " ".join(line))
