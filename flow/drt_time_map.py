#!/usr/bin/env python3
"""Where the detailed router spends its time: reads the router's per-window lines (DRT autotuner debug,
switched on in flow/route.tcl) from a routing log and sums them by pass and by square of the die.

usage: drt_time_map.py LOG [--square UM] [--top N]

For each pass it prints the number of windows, the summed window time (thread seconds), the violations in
the windows before and after, and the squares with the most time. A log without any window line is an
error, as is a window line that does not parse.
"""
import argparse
import re
import sys
from collections import defaultdict

PASS_LINE = re.compile(r"Start (\d+)(?:st|nd|rd|th) optimization iteration")
WINDOW_LINE = re.compile(
    r"\[DEBUG DRT-autotuner\] worker \(([-\d.]+) ([-\d.]+)\) \(([-\d.]+) ([-\d.]+)\) time ([-\d.e+]+) "
    r"prev_#DRVs (\d+) curr_#DRVs (\d+)\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log")
    parser.add_argument("--square", type=float, default=20.0, help="square size in um (20)")
    parser.add_argument("--top", type=int, default=10, help="squares listed per pass (10)")
    args = parser.parse_args()

    passes = {}
    current = None
    bad = 0
    with open(args.log, errors="replace") as log:
        for line in log:
            match = PASS_LINE.search(line)
            if match:
                current = int(match.group(1))
                passes[current] = {"windows": 0, "time": 0.0, "before": 0, "after": 0,
                                   "squares": defaultdict(lambda: [0.0, 0, 0])}
                continue
            if "DRT-autotuner" not in line or "worker (" not in line:
                continue
            match = WINDOW_LINE.search(line)
            if not match or current is None:
                bad += 1
                continue
            x0, y0, x1, y1, seconds = (float(value) for value in match.groups()[:5])
            before, after = int(match.group(6)), int(match.group(7))
            record = passes[current]
            record["windows"] += 1
            record["time"] += seconds
            record["before"] += before
            record["after"] += after
            key = (int((x0 + x1) / 2 // args.square), int((y0 + y1) / 2 // args.square))
            square = record["squares"][key]
            square[0] += seconds
            square[1] += before
            square[2] += after
    if bad:
        sys.exit(f"drt_time_map: {bad} window lines did not parse in {args.log}")
    if not any(record["windows"] for record in passes.values()):
        sys.exit(f"drt_time_map: no router window lines in {args.log}")

    for number in sorted(passes):
        record = passes[number]
        if not record["windows"]:
            print(f"pass {number}: no window lines (pass not finished or no window routed)")
            continue
        print(f"pass {number}: {record['windows']} windows, {record['time'] / 3600:.2f} thread hours, "
              f"violations in windows {record['before']} before, {record['after']} after")
        ranked = sorted(record["squares"].items(), key=lambda item: -item[1][0])
        print(f"  {'square (um)':<24}{'share of time':>14}{'before':>9}{'after':>9}")
        for (sx, sy), (seconds, before, after) in ranked[:args.top]:
            corner = f"x {sx * args.square:.0f}, y {sy * args.square:.0f}"
            print(f"  {corner:<24}{100 * seconds / record['time']:>13.1f}%{before:>9}{after:>9}")


if __name__ == "__main__":
    main()
