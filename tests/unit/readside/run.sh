#!/usr/bin/env bash
# Read-side unit bench: builds at every bank count from 16 down to 12 and runs each with a few seeds
set -euo pipefail
cd "$(dirname "$0")/../../.."

out="${1:-build/readside/unit}"
seeds="${SEEDS:-1 2 3 4 5 6}"
bank_counts="${BANKS:-16 15 14 13 12}"
sources=(rtl/clock_gate.sv rtl/rxbuf_bank.sv rtl/rxbuf.sv rtl/read_sched.sv rtl/read_xbar.sv
         rtl/chan_out_gate_enable.sv rtl/chan_out.sv rtl/credit_return.sv tb/macros/fakeram_256x128.v tests/unit/readside/readside_tb.sv)
status=0

for banks in $bank_counts; do
  mkdir -p "$out/nb$banks"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module readside_tb \
    -GNUM_BANKS=$banks "${sources[@]}" --Mdir "$out/nb$banks/obj" -o ../readside_tb >"$out/nb$banks/build.log" 2>&1 \
    || { echo "build failed at NUM_BANKS=$banks"; tail -20 "$out/nb$banks/build.log"; exit 1; }
  for seed in $seeds; do
    log="$out/nb$banks/seed$seed.log"
    if timeout 600 "$out/nb$banks/readside_tb" +seed=$seed >"$log" 2>&1 && grep -q "^READSIDE PASS" "$log"; then
      grep "^READSIDE" "$log"
    elif grep -q "^READSIDE MISS" "$log"; then
      grep "^MISS\|^READSIDE" "$log"
      status=1
    else
      echo "FAIL NUM_BANKS=$banks seed=$seed (see $log)"
      grep -m 20 "ERROR\|READSIDE" "$log" || tail -5 "$log"
      status=1
    fi
  done
done
mkdir -p "$out/chan_out"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module chan_out_tb \
  rtl/clock_gate.sv rtl/chan_out_gate_enable.sv rtl/chan_out.sv tests/unit/readside/chan_out_tb.sv --Mdir "$out/chan_out/obj" -o ../chan_out_tb \
  >"$out/chan_out/build.log" 2>&1 || { echo "build failed: chan_out_tb"; exit 1; }
if timeout 60 "$out/chan_out/chan_out_tb" >"$out/chan_out/run.log" 2>&1 && grep -q "^CHAN_OUT PASS" "$out/chan_out/run.log"; then
  grep "^CHAN_OUT" "$out/chan_out/run.log"
else
  echo "FAIL chan_out_tb (see $out/chan_out/run.log)"
  status=1
fi

exit $status
