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

# Macro outlines and the die from the DEF
sys.path.insert(0, os.path.dirname(__file__))
from layout_view import read_macros, save_view

dbu, die, macros = read_macros(open(globals()["def"]).read(), [os.environ["BANK_MASTER"], os.environ["SHADOW_MASTER"]])
picture = pya.Layout()
picture.dbu = 1.0 / dbu
sheet = picture.create_cell("violations")
layers = {name: picture.layer(number, 0, name) for number, name in enumerate(["die", "macros", "violations"], 1)}
sheet.shapes(layers["die"]).insert(pya.Box(*die))
for box in macros:
    sheet.shapes(layers["macros"]).insert(box)
for kind, sources, x1, y1, x2, y2, layer in markers:
    sheet.shapes(layers["violations"]).insert(pya.DBox(float(x1), float(y1), float(x2), float(y2)).enlarged(0.3, 0.3))
save_view(picture, {"die": 0x000000, "macros": 0x274472, "violations": 0xd62728}, globals()["png"])
print(f"drc_map: {globals()['png']} written")
