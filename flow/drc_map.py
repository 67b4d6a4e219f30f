# Map of the detailed router's violations over the macros (klayout -zz -r flow/drc_map.py -rd def=DEF -rd report=RPT -rd png=PNG)
import collections
import os
import re
import sys
import pya

# Violations from the router's report
text = open(globals()["report"]).read()
markers = re.findall(r"violation type: ([^\n]+)\n\tsrcs: ([^\n]*)\n(?:\t[^\n]*\n)*?"
                     r"\tbbox = \( ?([\d.]+), ([\d.]+) ?\) - \( ?([\d.]+), ([\d.]+) ?\) on Layer (\S+)", text)
if not markers and "violation type" in text:
    raise SystemExit("drc_map: the report holds violations that this script cannot read")
by_type = collections.Counter()
by_layer = collections.Counter()
by_square = collections.Counter()
for kind, sources, x1, y1, x2, y2, layer in markers:
    by_type[kind.strip()] += 1
    by_layer[layer] += 1
    by_square[(int(float(x1) // 20), int(float(y1) // 20))] += 1
print(f"drc_map: {len(markers)} violations")
print("drc_map: by type " + ", ".join(f"{kind} {count}" for kind, count in by_type.most_common()))
print("drc_map: by layer " + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())))
print("drc_map: violations per 20 um square, rows from the top, columns from x = 0")
rows = max((y for x, y in by_square), default=0)
columns = max((x for x, y in by_square), default=0)
for y in range(rows, -1, -1):
    print(f"drc_map: {y * 20:4d} " + " ".join(f"{by_square.get((x, y), 0):5d}" for x in range(columns + 1)))

# Map over the macros
sys.path.insert(0, os.path.dirname(__file__))
from layout_view import save_map

boxes = [pya.DBox(float(x1), float(y1), float(x2), float(y2)).enlarged(0.3, 0.3)
         for kind, sources, x1, y1, x2, y2, layer in markers]
save_map(open(globals()["def"]).read(), [os.environ["BANK_MASTER"], os.environ["SHADOW_MASTER"]], boxes, globals()["png"])
print(f"drc_map: {globals()['png']} written")
