"""Router violations by cell master: reads a placed or routed database and a violation report of the detailed
router, puts each violation on the lower layers (M1, M2, V1, V2) into the standard cell whose outline holds its
centre, and prints for each master its instances, violations and violations per instance, over the whole die
and within squares of one local cell density only, so that a master's own pin access is told apart from where
it is placed.

usage: openroad -python -exit -no_init flow/drc_by_master.py DB REPORT [--square UM] [--density LOW HIGH] [--top N]

REPORT is the router's -output_drc file (one "violation type:" entry per violation, with its bbox and layer).
The router's Recheck entries (windows that it did not check again) are counted apart. A report without any
entry, or an entry whose bbox or layer does not parse, is an error.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

import odb

LOWER_LAYERS = {"M1", "M2", "V1", "V2"}
SKIPPED_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
ENTRY_BBOX = re.compile(
    r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def read_report(path):
    """Violations as (kind, x, y, layer), centres in um, and the number of Recheck entries"""
    with open(path) as report:
        entries = report.read().split("violation type:")[1:]
    if not entries:
        sys.exit(f"drc_by_master: FAIL no violation entry in {path}")
    violations = []
    rechecks = 0
    for entry in entries:
        kind = entry.split("\n", 1)[0].strip()
        match = ENTRY_BBOX.search(entry)
        if not kind or not match:
            sys.exit(f"drc_by_master: FAIL entry does not parse: {entry[:200]!r}")
        if kind == "Recheck":
            rechecks += 1
            continue
        x0, y0, x1, y1 = (float(match.group(i)) for i in range(1, 5))
        violations.append((kind, (x0 + x1) / 2, (y0 + y1) / 2, match.group(5)))
    return violations, rechecks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("db")
    parser.add_argument("report")
    parser.add_argument("--square", type=float, default=4.0, help="square for the local density, um (4)")
    parser.add_argument("--density", type=float, nargs=2, default=[0.4, 0.6], metavar=("LOW", "HIGH"),
                        help="local density range of the second table (0.4 0.6)")
    parser.add_argument("--top", type=int, default=20, help="masters listed (20)")
    args = parser.parse_args()

    violations, rechecks = read_report(args.report)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    # Cells by 2 um bucket for the lookup, and their area by density square
    bucket = 2.0
    buckets = defaultdict(list)
    square_area = Counter()
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(SKIPPED_PREFIXES):
            continue
        box = inst.getBBox()
        outline = (box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units)
        name = master.getName().split("_ASAP7")[0]
        centre = ((outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2)
        square = (int(centre[0] // args.square), int(centre[1] // args.square))
        square_area[square] += (outline[2] - outline[0]) * (outline[3] - outline[1])
        index = len(cells)
        cells.append((name, outline, square))
        for bx in range(int(outline[0] // bucket), int(outline[2] // bucket) + 1):
            for by in range(int(outline[1] // bucket), int(outline[3] // bucket) + 1):
                buckets[(bx, by)].append(index)
    if not cells:
        sys.exit("drc_by_master: FAIL no standard cell in the database")

    per_cell = Counter()
    outside = 0
    lower = 0
    for kind, x, y, layer in violations:
        if layer not in LOWER_LAYERS:
            continue
        lower += 1
        for index in buckets.get((int(x // bucket), int(y // bucket)), []):
            outline = cells[index][1]
            if outline[0] <= x <= outline[2] and outline[1] <= y <= outline[3]:
                per_cell[index] += 1
                break
        else:
            outside += 1

    area_of_square = args.square * args.square
    whole = defaultdict(lambda: [0, 0])
    banded = defaultdict(lambda: [0, 0])
    for index, (name, outline, square) in enumerate(cells):
        whole[name][0] += 1
        whole[name][1] += per_cell[index]
        if args.density[0] <= square_area[square] / area_of_square < args.density[1]:
            banded[name][0] += 1
            banded[name][1] += per_cell[index]

    print(f"drc_by_master: {len(violations)} violations and {rechecks} Recheck entries in {args.report}")
    print(f"drc_by_master: {lower} on M1, M2, V1 and V2; {lower - outside} inside a cell, {outside} outside any")
    print(f"{'master':12s} {'cells':>7s} {'violations':>10s} {'per cell':>9s}   "
          f"{'cells':>7s} {'per cell':>9s}  (squares of {args.square:g} um at density "
          f"{args.density[0]:g} to {args.density[1]:g})")
    ranked = sorted(whole.items(), key=lambda item: -item[1][1])
    for name, (count, hits) in ranked[:args.top]:
        band_count, band_hits = banded[name]
        band_rate = f"{band_hits / band_count:9.3f}" if band_count else f"{'-':>9s}"
        print(f"{name:12s} {count:7d} {hits:10d} {hits / count:9.3f}   {band_count:7d} {band_rate}")


if __name__ == "__main__":
    main()
