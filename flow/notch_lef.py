"""Cut the obstructions of a rectangular abstract LEF to the L, leaving the notch free."""
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def outside(box, notch):
    """The parts of box that lie outside the notch, as rectangles."""
    x0, y0, x1, y1 = box
    nx0, ny0, nx1, ny1 = notch
    if x1 <= nx0 or x0 >= nx1 or y1 <= ny0 or y0 >= ny1:
        return [box]
    pieces = []
    if x0 < nx0:
        pieces.append((x0, y0, nx0, y1))
    if x1 > nx1:
        pieces.append((nx1, y0, x1, y1))
    middle_x0, middle_x1 = max(x0, nx0), min(x1, nx1)
    if y0 < ny0:
        pieces.append((middle_x0, y0, middle_x1, ny0))
    if y1 > ny1:
        pieces.append((middle_x0, ny1, middle_x1, y1))
    return pieces


def main(rect_lef, notch_file, out_lef):
    dbu, *notch = (int(word) for word in open(notch_file).read().split())
    in_obstructions = False
    cut = 0
    lines = []
    for line in open(rect_lef):
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstructions = True
        elif words[:1] == ["END"] and in_obstructions:
            in_obstructions = False
        elif in_obstructions and words[:1] == ["POLYGON"]:
            sys.exit(f"notch_lef: FAIL a polygon obstruction, which this script does not cut: {line.strip()}")
        elif in_obstructions and (match := RECT.match(line)):
            box = tuple(round(float(value) * dbu) for value in match.group(2, 3, 4, 5))
            pieces = outside(box, notch)
            if pieces != [box]:
                cut += 1
            for piece in pieces:
                corners = " ".join(f"{value / dbu:.3f}".rstrip("0").rstrip(".") for value in piece)
                lines.append(f"{match.group(1)}RECT  {corners} ;\n")
            continue
        lines.append(line)
    with open(out_lef, "w") as handle:
        handle.writelines(lines)
    print(f"notch_lef: {cut} obstructions cut around the notch "
          f"({notch[0] / dbu:.3f} {notch[1] / dbu:.3f} {notch[2] / dbu:.3f} {notch[3] / dbu:.3f} um)")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: notch_lef.py RECT_LEF NOTCH_FILE OUT_LEF (the notch file as flow/views.tcl writes it)")
    main(*sys.argv[1:])
