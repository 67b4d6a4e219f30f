#!/usr/bin/env python3
"""Run every bench run of design.json on a built testbench and summarise the figures."""
import json
import subprocess
import sys
import time

binary = sys.argv[1]
design = json.load(open("design.json"))
period = design["clocks"][0]["period_ns"]
passed = 0
failed = 0
for entry in design["bench"]["plusargs"]:
    args = entry.split() + [f"+period_ns={period}"]
    start = time.time()
    result = subprocess.run([binary, *args], capture_output=True, text=True, timeout=600)
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    last = lines[-1] if lines else ""
    good = result.returncode == 0 and last.strip() == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
    figures = [line for line in lines if line.startswith("FIGURE ")]
    print(f"{'PASS' if good else 'FAIL'} {entry} ({time.time() - start:.1f} s) {' '.join(f.split(None, 1)[1] for f in figures)}")
    if not good:
        for line in lines[-15:]:
            print("    " + line)
        failed += 1
    else:
        passed += 1
print(f"bench: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
