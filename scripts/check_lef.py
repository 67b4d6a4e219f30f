"""Read the block's abstract LEF back in KLayout and in OpenROAD, and hold it to the final DEF and the notch."""
import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_pins  # noqa: E402

failures = []


def fail(message):
    failures.append(message)
    print(f"check_lef: FAIL {message}")


def box_text(box):
    return "(" + " ".join(f"{value / 1000:.3f}" for value in box) + ")"


def box_tuple(box):
    return (box.left, box.bottom, box.right, box.top)


def read_klayout(path):
    """Shapes by layer name (M5.PIN, M5.OBS, OUTLINE ...) as (polygon or text point, pin, text), and pin shapes
    by pin name. Everything is copied out, since shapes die with their layout."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.pin_property_name = "pin"
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    if abs(layout.dbu - 0.001) > 1e-9:
        fail(f"KLayout read a database unit of {layout.dbu} um, not 0.001")
    cell = layout.cell(top)
    if cell is None:
        fail(f"KLayout found no macro {top} in {path}")
        return {}, {}
    shapes = {}
    pins = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        for shape in cell.shapes(index).each():
            pin = shape.property("pin")
            box = shape.bbox()
            if shape.is_text():
                point = shape.text.position()
                record = (None, point.dup(), pin, f"label '{shape.text.string}' at ({point.x / 1000:.3f}, {point.y / 1000:.3f}) um")
            else:
                record = (shape.polygon.dup(), None, pin, f"{box_text(box_tuple(box))} um")
            shapes.setdefault(name, []).append(record)
            if pin is not None and name.endswith(".PIN"):
                pins.setdefault(pin, set()).add((name[:-4], box_tuple(box)))
    return shapes, pins


def read_openroad(path, tech_lef):
    """Obstruction and pin rectangles as OpenROAD's LEF reader stores them, and its warnings."""
    script = f"""
read_lef {tech_lef}
read_lef {path}
set master [[ord::get_db] findMaster {top}]
if {{$master eq "NULL"}} {{
  puts "lef_read: no master"
  exit 1
}}
puts "lef_read: size [$master getWidth] [$master getHeight]"
foreach obstruction [$master getObstructions] {{
  puts "lef_read: obs [[$obstruction getTechLayer] getName] [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]"
}}
foreach mterm [$master getMTerms] {{
  foreach mpin [$mterm getMPins] {{
    foreach box [$mpin getGeometry] {{
      puts "lef_read: pin [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
"""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", handle.name],
                                capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(handle.name)
    output = result.stdout + result.stderr
    if result.returncode != 0:
        fail(f"OpenROAD could not read the LEF (exit {result.returncode}): {output.strip().splitlines()[-1:]}")
    for line in output.splitlines():
        if "[WARNING" in line or "[ERROR" in line:
            fail(f"OpenROAD reading the LEF: {line.strip()}")
    records = [line.split()[1:] for line in output.splitlines() if line.startswith("lef_read:")]
    return records


def read_layout_notch(odb, notch):
    """Supply shapes and instances of the routed database that have area in the notch, counted by net and
    layer. The notch is only free when the layout keeps it so, whatever the abstract says."""
    script = f"""
read_db {odb}
set block [ord::get_db_block]
lassign {{{" ".join(str(value) for value in notch)}}} nx0 ny0 nx1 ny1
proc in_notch {{box}} {{
  upvar nx0 nx0 ny0 ny0 nx1 nx1 ny1 ny1
  return [expr {{min([$box xMax], $nx1) > max([$box xMin], $nx0) && min([$box yMax], $ny1) > max([$box yMin], $ny0)}}]
}}
foreach net [$block getNets] {{
  foreach swire [$net getSWires] {{
    foreach box [$swire getWires] {{
      if {{![in_notch $box]}} continue
      if {{[$box isVia]}} {{
        set layer via
      }} else {{
        set layer [[$box getTechLayer] getName]
      }}
      puts "layout_notch: [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
foreach inst [$block getInsts] {{
  if {{[in_notch [$inst getBBox]]}} {{
    puts "layout_notch: instance [$inst getName] [[$inst getMaster] getName]"
  }}
}}
puts "layout_notch: done"
"""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", handle.name],
                                capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(handle.name)
    output = result.stdout + result.stderr
    if result.returncode != 0 or "layout_notch: done" not in output:
        fail(f"OpenROAD could not scan {odb} (exit {result.returncode}): {output.strip().splitlines()[-1:]}")
        return
    found = {}
    for line in output.splitlines():
        words = line.split()
        if words[:1] != ["layout_notch:"] or words[1] == "done":
            continue
        key = " ".join(words[1:3])
        size = None
        if len(words) == 7:
            x0, y0, x1, y1 = (int(value) for value in words[3:7])
            size = (min(x1, notch[2]) - max(x0, notch[0]), min(y1, notch[3]) - max(y0, notch[1]))
        found.setdefault(key, []).append(size)
    for key, sizes in sorted(found.items()):
        largest = max((size for size in sizes if size), key=lambda size: size[0] * size[1], default=None)
        fail(f"layout: {len(sizes)} shapes of {key} have area in the notch"
             + (f", the largest {largest[0] / 1000:.3f} x {largest[1] / 1000:.3f} um of it" if largest else ""))


def overlaps(box, notch):
    """True when box has area inside the notch; a shape may touch the notch's edges."""
    x0, y0, x1, y1 = box
    nx0, ny0, nx1, ny1 = notch
    return min(x1, nx1) > max(x0, nx0) and min(y1, ny1) > max(y0, ny0)


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--notch-shares", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--odb", help="also scan the routed database's supply shapes and instances")
parser.add_argument("--report", help="write the findings as an RST table for the integration notes")
parser.add_argument("--top", default="flitrx")
arguments = parser.parse_args()
top = arguments.top

layout = def_pins.read(arguments.def_file)
if layout.dbu != 1000:
    sys.exit(f"check_lef: FAIL the DEF has {layout.dbu} DBU per micron, and this check counts in nanometres")
die_x0, die_y0, die_x1, die_y1 = layout.die
width = die_x1 - die_x0
height = die_y1 - die_y0

# The notch as the specification defines it, from the die alone
notch = (die_x1 - round(arguments.notch_shares[0] * width), die_y0, die_x1, die_y0 + round(arguments.notch_shares[1] * height))
print(f"check_lef: die {box_text(layout.die)}, notch {box_text(notch)} um")

shapes, lef_pins = read_klayout(arguments.lef)

# Outline
outlines = [polygon.bbox() for polygon, _, _, _ in shapes.get("OUTLINE", [])]
if [(box.left, box.bottom, box.right, box.top) for box in outlines] != [layout.die]:
    fail(f"the LEF's SIZE {[str(box) for box in outlines]} is not the DEF's die {box_text(layout.die)}")

# Nothing in the notch, on any layer
for name, layer_shapes in sorted(shapes.items()):
    if name == "OUTLINE":
        continue
    for polygon, point, pin, text in layer_shapes:
        if point is not None:
            inside = notch[0] < point.x < notch[2] and notch[1] < point.y < notch[3]
        else:
            inside = not (db.Region(polygon) & db.Region(db.Box(*notch))).is_empty()
        if inside:
            owner = f" (pin {pin})" if pin else ""
            fail(f"{name}{owner} {text} lies in the notch")

# Obstructions over the whole L on every metal
l_shape = db.Region(db.Box(*layout.die)) - db.Region(db.Box(*notch))
for metal in [f"M{level}" for level in range(1, 10)]:
    covered = db.Region()
    for polygon, _, _, _ in shapes.get(f"{metal}.OBS", []):
        covered.insert(polygon)
    uncovered = l_shape - covered
    if not uncovered.is_empty():
        fail(f"{metal}.OBS leaves {uncovered.area() / 1e6:.3f} um2 of the L uncovered, first at {uncovered.bbox()}")

# Every DEF pin, on its layers and shapes, and no other
for name, pin in sorted(layout.pins.items()):
    expected = set(pin.shapes)
    found = lef_pins.get(name)
    if found is None:
        fail(f"pin {name} missing from the LEF")
    elif found != expected:
        fail(f"pin {name} has {sorted(found)[:3]} in the LEF and {sorted(expected)[:3]} in the DEF")
for name in sorted(set(lef_pins) - set(layout.pins)):
    fail(f"pin {name} of the LEF is not in the DEF")

# OpenROAD's reading: the same size, no obstruction or pin shape in the notch, every pin
records = read_openroad(os.path.abspath(arguments.lef), os.path.abspath(arguments.tech_lef))
openroad_pins = set()
for record in records:
    if record[0] == "size" and (int(record[1]), int(record[2])) != (width, height):
        fail(f"OpenROAD reads the size {record[1]} x {record[2]}, not {width} x {height}")
    elif record[0] in ("obs", "pin"):
        box = tuple(int(value) for value in record[-4:])
        label = f"pin {record[1]} {record[2]}" if record[0] == "pin" else f"obstruction {record[1]}"
        if record[0] == "pin":
            openroad_pins.add(record[1])
        if overlaps(box, notch):
            fail(f"OpenROAD reads {label} {box_text(box)} in the notch")
missing = set(layout.pins) - openroad_pins
if missing:
    fail(f"OpenROAD reads no shape for {len(missing)} DEF pins, first {sorted(missing)[:3]}")

if arguments.odb:
    read_layout_notch(os.path.abspath(arguments.odb), notch)

pin_shapes = sum(len(pin.shapes) for pin in layout.pins.values())
print(f"check_lef: {len(layout.pins)} DEF pins with {pin_shapes} shapes, {len(lef_pins)} LEF pins, "
      f"{sum(len(value) for key, value in shapes.items() if key.endswith('.OBS'))} obstructions, "
      f"{sum(1 for record in records if record[0] == 'obs')} as OpenROAD reads them")
if arguments.report:
    source = f"generated by scripts/check_lef.py from {os.path.basename(arguments.lef)} and the final layout"
    rows = []
    for failure in failures:
        if failure.startswith("layout: "):
            rows.append(("routed database", failure[len("layout: "):]))
        elif failure.startswith("OpenROAD "):
            rows.append(("LEF in OpenROAD", failure))
        else:
            rows.append(("LEF in KLayout", failure))
    rows = rows or [("-", "none, the abstract and the layout keep the notch free and every pin matches")]
    widths = [max(len(row[column]) for row in rows + [("read from", "finding")]) for column in (0, 1)]
    rule = "   " + "=" * widths[0] + "  " + "=" * widths[1]
    lines = [f".. Notch findings {source}; do not edit.", "", f".. table:: Findings of the LEF check ({source})", "",
             rule, "   " + "read from".ljust(widths[0]) + "  finding", rule]
    lines += ["   " + where.ljust(widths[0]) + "  " + finding for where, finding in rows] + [rule, ""]
    open(arguments.report, "w").write("\n".join(lines))

if failures:
    print(f"check_lef: FAIL {len(failures)} problems")
    sys.exit(1)
print("check_lef: PASS")
