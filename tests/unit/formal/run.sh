#!/bin/sh
# Runs every task of the formal checks: prove and bounded must pass, the others fail (sby then exits 0)
set -u
cd "$(dirname "$0")"
out=${FORMAL_BUILD:-../../../build/formal}
mkdir -p "$out"
status=0

# chan_out with ~flit_status_cancel stuck at 1 in alloc_commit, made here and never kept in rtl/
STUCK_DIR=$(cd "$out" && pwd)
export STUCK_DIR
sed -e 's/^module chan_out #(/module chan_out_stuck #(/' \
    -e 's/(alloc_match & ~flit_status_cancel)/(alloc_match \& 1'"'"'b1)/' \
    ../../../rtl/chan_out.sv > "$STUCK_DIR/chan_out_stuck.sv"
if [ "$(diff ../../../rtl/chan_out.sv "$STUCK_DIR/chan_out_stuck.sv" | grep -c '^>')" != 2 ]; then
  echo "MISS chan_out_commit, the stuck copy of chan_out.sv was not made"
  status=1
fi

# flit_tracker with the write of table_live_ok1 taken out of its condition
sed -e 's/^module flit_tracker$/module flit_tracker_stuck/' \
    -e '/^        table_live_ok1\[live2_slot\] <= live_crc_ok;$/d' \
    -e 's/^      if (live2_valid \&\& live2_index) begin$/      table_live_ok1[live2_slot] <= live_crc_ok;\n&/' \
    ../../../rtl/flit_tracker.sv > "$STUCK_DIR/flit_tracker_stuck.sv"
if [ "$(diff ../../../rtl/flit_tracker.sv "$STUCK_DIR/flit_tracker_stuck.sv" | grep -c '^[<>]')" != 4 ]; then
  echo "MISS tracker_table, the stuck copy of flit_tracker.sv was not made"
  status=1
fi

for job in shadow_rows:prove shadow_rows:strict chan_out_commit:prove chan_out_commit:strict \
           tracker_table:prove tracker_table:strict \
           tracker_order:bounded tracker_order:early_append tracker_order:early_release; do
  check=${job%%:*}
  task=${job#*:}
  case $task in
    prove | bounded) want="DONE (PASS, rc=0)" ;;
    *) want="DONE (FAIL, rc=0)" ;;
  esac
  if timeout 1800 sby -f -d "$out/${check}_$task" $check.sby "$task" > /dev/null 2>&1 \
     && grep -qF "$want" "$out/${check}_$task/logfile.txt"; then
    echo "PASS $check $task"
  else
    echo "MISS $check $task, see $out/${check}_$task/logfile.txt"
    status=1
  fi
done
exit $status
