#!/bin/sh
# Front-end unit tests. Each must pass, and must fail with +break, which
# corrupts one of its expectations. Usage: tests/unit/front/run.sh [test ...]
set -u
cd "$(dirname "$0")/../../.."
out=${FRONT_BUILD:-build/front/unit}
rtl=rtl
here=tests/unit/front
flags="--binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal"

sources() {
  case $1 in
    tb_clock_gate) echo "$rtl/clock_gate.sv" ;;
    tb_crc_check) echo "$rtl/flitrx_pkg.sv $rtl/crc_check.sv $here/front_ref_pkg.sv" ;;
    tb_fec) echo "$rtl/flitrx_pkg.sv $rtl/clock_gate.sv $rtl/fec_syndrome.sv $rtl/fec_locator.sv $here/front_ref_pkg.sv" ;;
    tb_shadow_queue) echo "$rtl/flitrx_pkg.sv $rtl/shadow_ram.sv $rtl/shadow_queue.sv tb/macros/fakeregfile_64x64.v" ;;
    tb_front) echo "$rtl/flitrx_pkg.sv $rtl/clock_gate.sv $rtl/rx_ingress.sv $rtl/crc_check.sv $rtl/fec_syndrome.sv $rtl/fec_locator.sv $rtl/shadow_ram.sv $rtl/shadow_queue.sv $rtl/replay_engine.sv tb/macros/fakeregfile_64x64.v $here/front_ref_pkg.sv" ;;
    tb_registers) echo "$rtl/flitrx_pkg.sv $rtl/clock_gate.sv $rtl/sync_2ff.sv $rtl/reset_sync.sv $rtl/err_counters.sv $rtl/reg_port.sv" ;;
    *) return 1 ;;
  esac
}

tests=${*:-"tb_clock_gate tb_crc_check tb_fec tb_shadow_queue tb_front tb_registers"}
failed=0
for test in $tests; do
  files=$(sources "$test") || { echo "MISS $test: unknown test"; failed=1; continue; }
  mkdir -p "$out/$test"
  if ! timeout 600 verilator $flags --top-module "$test" $files "$here/$test.sv" \
       -Mdir "$out/$test" -o "$test" > "$out/$test/build.log" 2>&1; then
    echo "MISS $test: build failed, see $out/$test/build.log"
    failed=1
    continue
  fi
  timeout 120 "$out/$test/$test" > "$out/$test/run.log" 2>&1
  status=$?
  line=$(grep -E "PASS|FAIL" "$out/$test/run.log" | head -1)
  if [ $status -ne 0 ] || ! grep -q "^PASS" "$out/$test/run.log"; then
    echo "MISS $test: ${line:-no result (exit $status)}"
    failed=1
    continue
  fi
  echo "$line"
  if [ "$test" = tb_crc_check ]; then
    # the Python generator's vectors too, wherever tests/cases/crc_vectors.txt came from
    python3 tests/cases/gen_crc_vectors.py "$out/$test/py_vectors.txt"
    timeout 120 "$out/$test/$test" +vectors="$out/$test/py_vectors.txt" > "$out/$test/py.log" 2>&1
    if [ $? -ne 0 ] || ! grep -q "^PASS" "$out/$test/py.log"; then
      echo "MISS $test: gen_crc_vectors.py vectors, see $out/$test/py.log"
      failed=1
    else
      echo "  $test with gen_crc_vectors.py: $(grep ^PASS "$out/$test/py.log")"
    fi
  fi
  timeout 120 "$out/$test/$test" +break > "$out/$test/break.log" 2>&1
  if [ $? -eq 0 ] && grep -q "^PASS" "$out/$test/break.log"; then
    echo "MISS $test: still passes with +break"
    failed=1
  else
    echo "  $test +break: fails as it should"
  fi
done
exit $failed
