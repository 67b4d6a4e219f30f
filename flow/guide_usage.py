# Global-route guide usage by 20 um square and layer, against the layer's own routing tracks, with no layer
# adjustment: the share of the tracks that the guides of a database ask for, and what the nets in the busiest
# squares connect. Run as: openroad -python -exit -no_init flow/guide_usage.py DB [SQUARE_UM] [TOP]
# A guide counts along the layer's preferred direction over its whole length, a guide of one gcell counts one
# gcell, so the figure is the global route's demand, not the detailed route's wiring.
import collections
import sys

import odb

db_path = sys.argv[1]
square = float(sys.argv[2]) if len(sys.argv) > 2 else 20.0
top = int(sys.argv[3]) if len(sys.argv) > 3 else 12
layers = ["M2", "M3", "M4", "M5", "M6", "M7"]

db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
if block is None:
    sys.exit("guide_usage: no block in " + db_path)
dbu = block.getDbUnitsPerMicron()
tech = db.getTech()


def net_class(net):
    if net.getSigType() == "CLOCK":
        return "clock"
    kinds = set()
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if master.isBlock():
            pin = iterm.getMTerm().getName()
            if pin.startswith("rd_out"):
                kinds.add("macro read data")
            elif pin.startswith("wd_in"):
                kinds.add("macro write data")
            else:
                kinds.add("macro other")
    for bterm in net.getBTerms():
        kinds.add("port")
    return " + ".join(sorted(kinds)) if kinds else "logic"


# Tracks of each layer's preferred direction that cross each square (horizontal layers: tracks in y)
tracks = {}
for name in layers:
    layer = tech.findLayer(name)
    grid = block.findTrackGrid(layer)
    if grid is None:
        sys.exit("guide_usage: no track grid on " + name)
    horizontal = layer.getDirection() == "HORIZONTAL"
    coords = sorted(set(grid.getGridY() if horizontal else grid.getGridX()))
    count = collections.Counter(int(c / dbu // square) for c in coords)
    tracks[name] = (horizontal, count)

demand = collections.defaultdict(float)
by_class = collections.defaultdict(lambda: collections.defaultdict(float))
guides = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    kind = None
    for guide in net.getGuides():
        name = guide.getLayer().getName()
        if name not in tracks:
            continue
        if kind is None:
            kind = net_class(net)
        guides += 1
        box = guide.getBox()
        horizontal = tracks[name][0]
        lo, hi = (box.xMin(), box.xMax()) if horizontal else (box.yMin(), box.yMax())
        across = ((box.yMin() + box.yMax()) if horizontal else (box.xMin() + box.xMax())) / 2.0 / dbu
        cell = int(across // square)
        first = int(lo / dbu // square)
        last = int((hi - 1) / dbu // square)
        for along in range(first, last + 1):
            overlap = min(hi / dbu, (along + 1) * square) - max(lo / dbu, along * square)
            if overlap <= 0:
                continue
            key = (along, cell) if horizontal else (cell, along)
            demand[(key, name)] += overlap
            by_class[key][kind] += overlap
if guides == 0:
    sys.exit("guide_usage: no guides in " + db_path)


def usage(key, name):
    horizontal, count = tracks[name]
    crossing = count.get(key[1] if horizontal else key[0], 0)
    return 100.0 * demand.get((key, name), 0.0) / (crossing * square) if crossing else 0.0


squares = sorted({key for key, _ in demand})
rows = sorted(squares, key=lambda key: -sum(usage(key, name) for name in ("M2", "M3", "M4")))
print(f"guide_usage: {guides} guides of {db_path}, {square:g} um squares, share of each layer's tracks")
print("guide_usage: square (um)     " + " ".join(f"{name:>5s}" for name in layers) + "   what the guides connect")
for key in rows[:top]:
    total = sum(by_class[key].values())
    kinds = sorted(by_class[key].items(), key=lambda item: -item[1])[:3]
    print(f"guide_usage: x {key[0] * square:5.0f} y {key[1] * square:5.0f} "
          + " ".join(f"{usage(key, name):4.0f}%" for name in layers) + "   "
          + ", ".join(f"{kind} {100.0 * value / total:.0f}%" for kind, value in kinds))
for name in layers:
    values = sorted((usage(key, name) for key in squares), reverse=True)
    over = sum(1 for value in values if value > 70.0)
    print(f"guide_usage: {name} worst square {values[0]:.0f}%, {over} squares over 70%")
