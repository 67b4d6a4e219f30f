# Map of the detailed router's violations over the macros (klayout -zz -r flow/drc_map.py -rd def=DEF -rd report=RPT -rd png=PNG)
import collections
import os
import re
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
platform = os.environ["PLATFORM_DIR"]
sizes = {}
for lef in [f"{platform}/lef/{os.environ['BANK_MASTER']}.lef", f"{platform}/lef/{os.environ['SHADOW_MASTER']}.lef"]:
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.M | re.S):
        sizes[name] = (float(width), float(height))
design = open(globals()["def"]).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", design).groups()]
components = design[design.index("\nCOMPONENTS"):design.index("END COMPONENTS")]
macros = [entry for entry in re.findall(r"^\s*- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components, re.M)
          if entry[0] in sizes]

picture = pya.Layout()
picture.dbu = 1.0 / dbu
sheet = picture.create_cell("violations")
layers = {name: picture.layer(number, 0, name) for number, name in enumerate(["die", "macros", "violations"], 1)}
sheet.shapes(layers["die"]).insert(pya.Box(*die))
for master, x, y in macros:
    width, height = sizes[master]
    sheet.shapes(layers["macros"]).insert(pya.Box(int(x), int(y), int(x) + round(width * dbu), int(y) + round(height * dbu)))
for kind, sources, x1, y1, x2, y2, layer in markers:
    sheet.shapes(layers["violations"]).insert(pya.DBox(float(x1), float(y1), float(x2), float(y2)).enlarged(0.3, 0.3))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.add_missing_layers()
view.max_hier()
colours = {"die": 0x000000, "macros": 0x274472, "violations": 0xd62728}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = picture.get_info(node.layer_index()).name
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 1 if name == "die" else 0
    view.set_layer_properties(iterator, node)
    iterator.next()
view.zoom_fit()
view.save_image(globals()["png"], 1000, 520)
print(f"drc_map: {globals()['png']} written")
