"""A broken copy of an abstract LEF for the LEF check's failing twin."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("out")
parser.add_argument("--move-obstruction", metavar="LAYER", help="move this layer's first obstruction into the notch")
parser.add_argument("--drop-pin", metavar="PIN", help="leave this pin out")
arguments = parser.parse_args()

lines = open(arguments.lef).read().splitlines(keepends=True)
size = next(re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line) for line in lines if line.strip().startswith("SIZE"))
width, height = float(size.group(1)), float(size.group(2))
out = []
dropping = False
layer = None
in_obstructions = False
moved = False
for line in lines:
    words = line.split()

    # Pin left out
    if arguments.drop_pin and words[:2] == ["PIN", arguments.drop_pin]:
        dropping = True
    if dropping:
        if words[:2] == ["END", arguments.drop_pin]:
            dropping = False
        continue

    # Obstruction moved to a box near the die's lower right corner
    if words[:1] == ["OBS"]:
        in_obstructions = True
    if in_obstructions and words[:1] == ["LAYER"]:
        layer = words[1]
    if in_obstructions and layer == arguments.move_obstruction and words[:1] == ["RECT"] and not moved:
        indent = line[:len(line) - len(line.lstrip())]
        line = f"{indent}RECT  {width - 20:.3f} 5 {width - 5:.3f} 20 ;\n"
        moved = True
    out.append(line)

if arguments.move_obstruction and not moved:
    raise SystemExit(f"break_lef: no obstruction on {arguments.move_obstruction}")
open(arguments.out, "w").writelines(out)
print(f"break_lef: {arguments.out} written")
