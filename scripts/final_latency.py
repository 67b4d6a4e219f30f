#!/usr/bin/env python3
"""Slot and cancel latency of the bench runs on a netlist, from the logs of a sign-off gatesim run."""
import argparse
import json
import re
import sys
from pathlib import Path

STARTS = ["seed1", "seed2", "seed3", "ones"]
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)\s*$")


def figures(path):
    found = {}
    for line in path.read_text(errors="replace").splitlines():
        match = FIGURE.match(line)
        if match:
            found.setdefault(match.group(1), []).append(float(match.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_folder", help="the sign-off run's output folder")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", default="final", choices=["final", "synth"])
    parser.add_argument("--max-slot", type=float, default=8)
    parser.add_argument("--max-cancel", type=float, default=7)
    args = parser.parse_args()

    limits = {"slot_latency": args.max_slot, "cancel_latency": args.max_cancel}
    runs = [",".join(word.lstrip("+") for word in plusargs.split())
            for plusargs in json.loads(Path(args.design).read_text())["bench"]["plusargs"]]
    folder = Path(args.run_folder) / "gatesim"
    problems = []
    worst = {name: None for name in limits}

    for run in runs:
        for start in STARTS:
            log = folder / args.netlist / f"run.{run}.{start}.log"
            if not log.is_file():
                problems.append(f"no log {log}")
                continue
            found = figures(log)

            # every figure that the run prints on the synthesis netlist is expected here too
            expected = {"slot_latency"}
            twin = folder / "synth" / f"run.{run}.{start}.log"
            if args.netlist == "final":
                if not twin.is_file():
                    problems.append(f"no synthesis log {twin} to compare with")
                else:
                    expected |= set(figures(twin)) & set(limits)
            for name in sorted(expected - set(found)):
                problems.append(f"{run} from {start}: no FIGURE {name}")
            for name, limit in limits.items():
                for value in found.get(name, []):
                    if worst[name] is None or value > worst[name][0]:
                        worst[name] = (value, f"{run} from {start}")
                    if value > limit:
                        problems.append(f"{run} from {start}: {name} {value:g} over {limit:g}")

    for name, limit in limits.items():
        if worst[name] is None:
            problems.append(f"no FIGURE {name} in any run")
        else:
            print(f"final_latency: {name} at most {worst[name][0]:g} cycles ({worst[name][1]}), limit {limit:g}")
    print(f"final_latency: {len(runs)} runs from {len(STARTS)} starts on the {args.netlist} netlist in {folder}")
    for problem in problems:
        print(f"final_latency: FAIL {problem}")
    print("final_latency: FAIL" if problems else "final_latency: PASS")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
