# Shared parts of the layout pictures: macro outlines from a DEF, the maps over them, and the saved view
import os
import re
import pya


def read_macros(design, masters):
    # Sizes from the kit's LEFs of the named masters
    platform = os.environ["PLATFORM_DIR"]
    sizes = {}
    for master in masters:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)",
                                              open(f"{platform}/lef/{master}.lef").read(), re.M | re.S):
            sizes[name] = (float(width), float(height))

    # Die and placed macros
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", design).groups()]
    components = design[design.index("\nCOMPONENTS"):design.index("END COMPONENTS")]
    boxes = []
    for master, x, y in re.findall(r"^\s*- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components, re.M):
        if master in sizes:
            width, height = sizes[master]
            boxes.append(pya.Box(int(x), int(y), int(x) + round(width * dbu), int(y) + round(height * dbu)))
    return dbu, die, boxes


def save_view(picture, colours, png):
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(picture, False)
    view.add_missing_layers()
    view.max_hier()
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
    view.save_image(png, 1000, 520)


def save_map(design, masters, markers, png):
    # Die and macros in outline, each marker box in red
    dbu, die, macros = read_macros(design, masters)
    picture = pya.Layout()
    picture.dbu = 1.0 / dbu
    sheet = picture.create_cell("map")
    layers = {name: picture.layer(number, 0, name) for number, name in enumerate(["die", "macros", "markers"], 1)}
    sheet.shapes(layers["die"]).insert(pya.Box(*die))
    for box in macros:
        sheet.shapes(layers["macros"]).insert(box)
    for box in markers:
        sheet.shapes(layers["markers"]).insert(box)
    save_view(picture, {"die": 0x000000, "macros": 0x274472, "markers": 0xd62728}, png)
