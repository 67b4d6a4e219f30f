"""Die, placement blockages and pins of a DEF, read from its head (everything before SPECIALNETS)."""
import re
from dataclasses import dataclass, field

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = ""
    shapes: list = field(default_factory=list)  # (layer, (x0, y0, x1, y1)) in DBU, absolute


@dataclass
class Layout:
    dbu: int = 1000
    die: tuple = ()
    placement_blockages: list = field(default_factory=list)
    pins: dict = field(default_factory=dict)

    def um(self, value):
        return value / self.dbu


def read(path):
    layout = Layout()
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout.dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [tuple(map(int, point)) for point in re.findall(POINT, line)]
                    if len(points) != 2:
                        raise ValueError(f"{path}: the die area is not a rectangle: {line.strip()}")
                    (x0, y0), (x1, y1) = points
                    layout.die = (x0, y0, x1, y1)
                elif words[0] in ("PINS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # Statements end at a semicolon
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            if section == "PINS":
                pin = parse_pin(statement)
                layout.pins[pin.name] = pin
            elif section == "BLOCKAGES" and "PLACEMENT" in statement:
                (x0, y0), (x1, y1) = [tuple(map(int, point)) for point in re.findall(POINT, statement)][:2]
                layout.placement_blockages.append((x0, y0, x1, y1))
            statement = ""
    if not layout.die:
        raise ValueError(f"{path}: no DIEAREA")
    return layout


def parse_pin(statement):
    """One pin statement. Each PORT's rectangles are relative to that port's placement."""
    name = statement.split()[1]
    pin = Pin(name)
    if match := re.search(r"\+ DIRECTION (\w+)", statement):
        pin.direction = match.group(1)
    if match := re.search(r"\+ USE (\w+)", statement):
        pin.use = match.group(1)
    pending = []
    for token in re.finditer(r"\+ LAYER (\S+)(?: \+ MASK \d+)?\s*" + POINT + r"\s*" + POINT
                             + r"|\+ (?:FIXED|PLACED|COVER)\s*" + POINT + r"\s*(\w+)", statement):
        if token.group(1):
            layer = token.group(1)
            x0, y0, x1, y1 = (int(token.group(index)) for index in range(2, 6))
            pending.append((layer, (x0, y0, x1, y1)))
            continue
        x, y, orient = int(token.group(6)), int(token.group(7)), token.group(8)
        if orient != "N":
            raise ValueError(f"pin {name}: orientation {orient} is not handled")
        for layer, (x0, y0, x1, y1) in pending:
            pin.shapes.append((layer, (x + x0, y + y0, x + x1, y + y1)))
        pending = []
    if pending:
        raise ValueError(f"pin {name}: shapes without a placement")
    return pin
