#!/bin/bash
# Builds and runs the control unit test at 16, 12 and 14 banks (14 takes the write crossbar's number-order branch), then the smoke run of the top
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${OUT:-build/control/unit}
status=0
mkdir -p "$out"

# The RTL assertions are on. The C++ is built without optimization because the runs are short
# and the build is most of the time.
flags="--binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0"

for banks in 16 12 14; do
  verilator $flags --top-module tb_control -GNUM_BANKS=$banks \
    rtl/flitrx_pkg.sv rtl/clock_gate.sv rtl/flit_tracker.sv rtl/write_xbar.sv tests/unit/control/tb_control.sv \
    --Mdir "$out/obj$banks" -o tb > "$out/build$banks.log" 2>&1 || { echo "build failed ($banks banks)"; status=1; continue; }
  { "$out/obj$banks/tb" || true; } 2>&1 | tee "$out/run$banks.log"
  grep -q "^TEST PASS" "$out/run$banks.log" || status=1
done

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator $flags --top-module tb_top_smoke \
  $files tb/macros/fakeram_256x128.v tb/macros/fakeregfile_64x64.v tests/unit/control/tb_top_smoke.sv \
  --Mdir "$out/smoke" -o tb > "$out/build_smoke.log" 2>&1 || { echo "build failed (top)"; exit 1; }
{ "$out/smoke/tb" || true; } 2>&1 | tee "$out/run_smoke.log"
grep -q "^SMOKE PASS" "$out/run_smoke.log" || status=1
exit $status
