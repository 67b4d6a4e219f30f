# Global-route congestion map over the macros (klayout -zz -r flow/congestion.py -rd def=DEF -rd report=RPT -rd png=PNG)
import collections
import os
import re
import sys
import pya

# Overflowing global-route cells from the congestion report
text = open(globals()["report"]).read()
cells = re.findall(r"violation type: (\w+) congestion\n\tsrcs: (.*?)\n\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
                   r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
by_direction = collections.Counter()
by_square = collections.Counter()
by_net = collections.Counter()
for direction, sources, capacity, usage, overflow, x1, y1, x2, y2 in cells:
    by_direction[direction] += int(overflow)
    by_square[(int(float(x1) // 20), int(float(y1) // 20))] += int(overflow)
    for net in re.findall(r"net:(\S+)", sources):
        by_net[re.sub(r"\\\[\d+\\\]", "[*]", net) if not re.match(r"net\d+$", net) else "netN (repair buffers)"] += 1
print(f"congestion: {len(cells)} cells, overflow {dict(by_direction)}")
print("congestion: overflow per 20 um square, rows from the top, columns from x = 0")
rows = max((y for x, y in by_square), default=0)
columns = max((x for x, y in by_square), default=0)
for y in range(rows, -1, -1):
    print(f"congestion: {y * 20:4d} " + " ".join(f"{by_square.get((x, y), 0):4d}" for x in range(columns + 1)))
for net, count in by_net.most_common(8):
    print(f"congestion: net {net} in {count} cells")

# Map over the macros
sys.path.insert(0, os.path.dirname(__file__))
from layout_view import save_map

boxes = [pya.DBox(float(x1), float(y1), float(x2), float(y2)).enlarged(0.6, 0.6)
         for direction, sources, capacity, usage, overflow, x1, y1, x2, y2 in cells]
save_map(open(globals()["def"]).read(), [os.environ["BANK_MASTER"], os.environ["SHADOW_MASTER"]], boxes, globals()["png"])
print(f"congestion: {globals()['png']} written")
