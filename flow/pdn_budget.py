#!/usr/bin/env python3
"""Static drop of the power grid, layer by layer, from the straps of flow/pdn.tcl and each instance's power."""
import argparse
import csv
import math
import re

SUPPLY_V = 0.7
BUMP_PITCH_UM = 43.2
ROW_PAIR_UM = 0.54
SHADOW_AREA_UM2 = 8.36 * 28.0

# Ohms per um at the layer's minimum width (the kit's setRC.tcl, M8 and M9 as the flow sets them), minimum width,
# track pitch and the spacing of a wide wire, in um
LAYERS = {
    "M1": (70.4175, 0.018, 0.036, 0.018),
    "M2": (46.2311, 0.018, 0.036, 0.018),
    "M5": (19.3005, 0.024, 0.048, 0.072),
    "M6": (11.8619, 0.032, 0.064, 0.072),
    "M7": (12.5311, 0.032, 0.064, 0.072),
    "M8": (8.4, 0.040, 0.080, 0.040),
    "M9": (8.9, 0.040, 0.080, 0.040),
}

# Ohms per cut (setRC.tcl) and the cuts of each via array that pdngen draws, counted in the floorplan database
CUT_OHMS = {"V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3}
CUTS = {"V2": 3, "V3": 2, "V4": 2, "V5": 2, "V6": 4, "V7": 24, "V8": 16}


def sheet(layer):
    per_um, width, _, _ = LAYERS[layer]
    return per_um * width


def track_share(layer, width, pitch):
    # tracks a strap of each rail takes: its width, a wide spacing on each side and a minimum wire
    _, min_width, track, spacing = LAYERS[layer]
    return 2 * (width + 2 * spacing + min_width) / pitch


def read_straps(path):
    straps = {}
    pattern = re.compile(r"add_pdn_stripe -grid (\w+) -layer (M\d) -width ([\d.]+).*-pitch ([\d.]+)")
    for line in open(path):
        found = pattern.search(line)
        if found:
            grid, layer, width, pitch = found.groups()
            straps[(grid, layer)] = (float(width), float(pitch))
    return straps


def peak_density(cells, window):
    """Highest current density (A/um2) of the cells over square windows of this size."""
    bins = {}
    for x, y, power in cells:
        key = (int(x // window), int(y // window))
        bins[key] = bins.get(key, 0.0) + power
    return max(bins.values()) / SUPPLY_V / window**2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdn", default="flow/pdn.tcl")
    parser.add_argument("--instances", required=True, help="instances.csv written by flow/ir.tcl")
    args = parser.parse_args()

    straps = read_straps(args.pdn)
    cells = []
    macros = []
    for row in csv.DictReader(open(args.instances)):
        entry = (float(row["x_um"]), float(row["y_um"]), float(row["power_w"]))
        (macros if row["macro"] == "1" else cells).append(entry)

    width5, pitch5 = straps[("core", "M5")]
    width6, pitch6 = straps[("core", "M6")]
    width7, pitch7 = straps[("core", "M7")]
    width8, pitch8 = straps[("core", "M8")]
    width9, pitch9 = straps[("core", "M9")]

    rows = []

    def add(name, width, pitch, share, current, resistance, factor):
        rows.append((name, width, pitch, share, current, resistance, current * resistance * factor))

    # Each segment is fed at both ends and loaded evenly, so its worst point sits I R / 8 below its ends.
    density = peak_density(cells, pitch5)
    rail_ohms_per_um = 1 / (1 / LAYERS["M1"][0] + 1 / LAYERS["M2"][0])
    current = density * ROW_PAIR_UM * pitch5
    add("M1/M2 rails", 0.018, ROW_PAIR_UM, None, current, rail_ohms_per_um * pitch5, 1 / 8)
    stack = sum(CUT_OHMS[cut] / CUTS[cut] for cut in ("V2", "V3", "V4"))
    add("V2 to V4", None, None, None, current, stack, 1)

    density = peak_density(cells, max(pitch5, pitch6))
    current = density * pitch5 * pitch6
    add("M5", width5, pitch5, track_share("M5", width5, pitch5), current, sheet("M5") * pitch6 / width5, 1 / 8)
    add("V5", None, None, None, current, CUT_OHMS["V5"] / CUTS["V5"], 1)

    density = peak_density(cells, max(pitch6, pitch7))
    current = density * pitch6 * pitch7
    add("M6", width6, pitch6, track_share("M6", width6, pitch6), current, sheet("M6") * pitch7 / width6, 1 / 8)
    add("V6", None, None, None, current, CUT_OHMS["V6"] / CUTS["V6"], 1)

    density = peak_density(cells, max(pitch7, pitch8))
    current = density * pitch7 * pitch8
    add("M7", width7, pitch7, track_share("M7", width7, pitch7), current, sheet("M7") * pitch8 / width7, 1 / 8)
    add("V7", None, None, None, current, CUT_OHMS["V7"] / CUTS["V7"], 1)

    # Over a shadow-queue macro, which has the highest current per area, its own straps feed its M4 pins
    shadow_density = max(power for _, _, power in macros if power < 8e-3) / SUPPLY_V / SHADOW_AREA_UM2
    width5s, pitch5s = straps[("shadows", "M5")]
    width6s, pitch6s = straps[("shadows", "M6")]
    width7s, pitch7s = straps[("shadows", "M7")]
    add("M5 over a shadow", width5s, pitch5s, track_share("M5", width5s, pitch5s), shadow_density * pitch5s * pitch6s,
        sheet("M5") * pitch6s / width5s, 1 / 8)
    add("M6 over a shadow", width6s, pitch6s, track_share("M6", width6s, pitch6s), shadow_density * pitch6s * pitch7s,
        sheet("M6") * pitch7s / width6s, 1 / 8)
    add("M7 over a shadow", width7s, pitch7s, track_share("M7", width7s, pitch7s), shadow_density * pitch7s * pitch8,
        sheet("M7") * pitch8 / width7s, 1 / 8)

    # M8 and M9 as one sheet fed at a bump in the middle of its own square of the lattice: the drop from the
    # bump (radius of half a strap) to the square's edge is I Rs (ln(R / r) - 1/2) / (2 pi).
    bins = {}
    for x, y, power in cells + macros:
        key = (int(x // BUMP_PITCH_UM), int(y // BUMP_PITCH_UM))
        bins[key] = bins.get(key, 0.0) + power / SUPPLY_V
    tile_current = max(bins.values())
    sheet_ohms = math.sqrt(sheet("M8") * pitch8 / width8 * sheet("M9") * pitch9 / width9)
    radius = BUMP_PITCH_UM / math.sqrt(math.pi)
    spread = (math.log(radius / (width9 / 2)) - 0.5) / (2 * math.pi)
    add("M8/M9 to the bump", width8, pitch8, None, tile_current, sheet_ohms, spread)

    print(f"{'layer':<18} {'width':>6} {'pitch':>6} {'tracks':>7} {'current':>9} {'ohms':>7} {'drop':>7}")
    total = 0.0
    for name, width, pitch, share, current, resistance, drop in rows:
        total += drop
        print(f"{name:<18} {width or '':>6} {pitch or '':>6} {'' if share is None else f'{100 * share:.1f}%':>7} "
              f"{current * 1e3:8.3f}m {resistance:7.2f} {drop * 1e3:6.2f}m")
    print(f"{'sum':<18} {'':>6} {'':>6} {'':>7} {'':>9} {'':>7} {total * 1e3:6.2f}m"
          f"  ({100 * total / SUPPLY_V:.2f}% of {SUPPLY_V} V)")


if __name__ == "__main__":
    main()
