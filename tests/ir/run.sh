#!/bin/sh
# the drop check of each level with hard blocks must fail when the blocks
# draw four times their sign-off power, on the same layout and feed points
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
revision=${REVISION:-a0}
stage=${STAGE:-final}
mkdir -p "$root/build/ir"
wrong=0
for level in are_top are_slice; do
  log=$root/build/ir/fault-$level-$revision-$stage.log
  IR_POWER_SCALE=4 LEVEL=$level REVISION=$revision STAGE=$stage \
    openroad -no_init -exit "$root/scripts/check_ir.tcl" < /dev/null > "$log" 2>&1
  status=$?
  failed=$(grep -c -E "^FAIL drop/(VDD|VSS):" "$log")
  if [ "$status" -ne 0 ] && [ "$failed" -ge 1 ]; then
    echo "ok $level: four times the hard blocks' power fails the drop check (exit $status)"
  else
    echo "WRONG $level: four times the hard blocks' power gave exit $status and $failed failing rails ($log)"
    wrong=$((wrong + 1))
  fi
  grep -E "^(PASS|FAIL) drop/|Error" "$log"
done
exit $wrong
