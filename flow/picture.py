# Layout picture of a placed DEF (klayout -zz -r flow/picture.py -rd def=DEF -rd png=PNG)
import glob
import os
import re
import sys
import pya

# Macro sizes from the kit's LEFs
platform = os.environ["PLATFORM_DIR"]
sizes = {}
for lef in glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef") + glob.glob(f"{platform}/lef/fake*.lef"):
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        sizes[name] = (float(width), float(height))

# Die, instances, pins and the notch from the DEF
text = open(globals()["def"]).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
instances = re.findall(r"^\s*- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components, re.M)
pins = text[text.index("\nPINS"):text.index("END PINS")]
pin_boxes = re.findall(r"\+ LAYER M[45] \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", pins)
blockages = re.findall(r"- LAYER M7[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)

picture = pya.Layout()
picture.dbu = 1.0 / dbu
sheet = picture.create_cell("flitrx")
layers = {name: picture.layer(number, 0, name) for number, name in enumerate(["die", "notch", "cells", "macros", "pins"], 1)}
sheet.shapes(layers["die"]).insert(pya.Box(*die))
for x1, y1, x2, y2 in blockages:
    sheet.shapes(layers["notch"]).insert(pya.Box(int(x1), int(y1), int(x2), int(y2)))
for master, x, y in instances:
    width, height = sizes.get(master, (0, 0))
    box = pya.Box(int(x), int(y), int(x) + round(width * dbu), int(y) + round(height * dbu))
    sheet.shapes(layers["macros" if height > 20 else "cells"]).insert(box)
for x1, y1, x2, y2, x, y in pin_boxes:
    margin = 600
    sheet.shapes(layers["pins"]).insert(pya.Box(int(x) + int(x1) - margin, int(y) + int(y1) - margin, int(x) + int(x2) + margin, int(y) + int(y2) + margin))

sys.path.insert(0, os.path.dirname(__file__))
from layout_view import save_view

save_view(picture, {"die": 0x000000, "notch": 0xf2c49b, "cells": 0x8fb3e0, "macros": 0x274472, "pins": 0xc0392b}, globals()["png"])
