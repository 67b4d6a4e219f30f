#!/bin/sh
# Runs both tasks of shadow_rows.sby: prove must pass, strict must fail (sby then exits 0)
set -u
cd "$(dirname "$0")"
out=${FORMAL_BUILD:-../../../build/formal}
status=0
for task in prove strict; do
  case $task in
    prove) want="DONE (PASS, rc=0)" ;;
    *) want="DONE (FAIL, rc=0)" ;;
  esac
  if timeout 900 sby -f -d "$out/shadow_rows_$task" shadow_rows.sby "$task" > /dev/null 2>&1 \
     && grep -qF "$want" "$out/shadow_rows_$task/logfile.txt"; then
    echo "PASS shadow_rows $task"
  else
    echo "MISS shadow_rows $task, see $out/shadow_rows_$task/logfile.txt"
    status=1
  fi
done
exit $status
