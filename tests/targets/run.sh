#!/bin/sh
# plants each fault in a copy of one revision's databases and requires the
# target check to give the verdict listed for it
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
revision=${REVISION:-a0}
stage=${STAGE:-final}
work=$root/build/targets/$revision-$stage
wrong=0
cases=0

while read -r fault line expected; do
  cases=$((cases + 1))
  case_dir=$work/$fault
  rm -rf "$case_dir"
  for level in are_slice are_sequencer are_top; do
    mkdir -p "$case_dir/$level/$revision"
    for file in "$stage" floorplan; do
      if [ -e "$root/build/$level/$revision/$file.odb" ]; then
        ln -sf "$root/build/$level/$revision/$file.odb" "$case_dir/$level/$revision/$file.odb"
      fi
    done
  done
  start=$(date +%s)

  if ! FAULT=$fault REVISION=$revision STAGE=$stage SOURCE=$root/build CASE_DIR=$case_dir \
      openroad -no_init -exit "$root/tests/targets/plant.tcl" < /dev/null > "$case_dir/plant.log" 2>&1; then
    echo "WRONG $fault: the fault could not be planted ($case_dir/plant.log)"
    grep -m3 -i "error" "$case_dir/plant.log"
    wrong=$((wrong + 1))
    continue
  fi

  CHECK_BUILD=$case_dir REVISION=$revision STAGE=$stage \
    openroad -no_init -exit "$root/scripts/check_targets.tcl" < /dev/null > "$case_dir/check.log" 2>&1
  status=$?
  result=$(grep -m1 -E "^(PASS|FAIL) $line:" "$case_dir/check.log")
  verdict=${result%% *}
  seconds=$(($(date +%s) - start))

  # a fault must fail its target and the whole check; a control must pass
  # its target
  if [ -z "$result" ]; then
    echo "WRONG $fault: no $line line, check exit $status ($case_dir/check.log)"
    wrong=$((wrong + 1))
  elif [ "$verdict" != "$expected" ] || { [ "$expected" = FAIL ] && [ "$status" -eq 0 ]; }; then
    echo "WRONG $fault: $expected wanted, check exit $status, $result"
    wrong=$((wrong + 1))
  else
    echo "ok $fault ($seconds s, check exit $status): $result"
  fi
done <<EOF
slvt_slice            slvt_are_slice             FAIL
slvt_slice_under      slvt_are_slice             PASS
slvt_sequencer        slvt_are_sequencer         FAIL
slvt_top              slvt_are_top               FAIL
slvt_total            slvt_total                 FAIL
utilization_slice     utilization_are_slice      FAIL
utilization_sequencer utilization_are_sequencer  FAIL
channels              channels                   FAIL
m7_track              m7_reservation             FAIL
m7_supply             m7_reservation             FAIL
m7_via                m7_reservation             FAIL
m7_wire               m7_reservation             FAIL
m7_patch              m7_reservation             FAIL
m7_pin                m7_reservation             FAIL
cell_count_high       cell_count                 FAIL
cell_count_low        cell_count                 FAIL
cell_count_within     cell_count                 PASS
corrupt_top           channels                   FAIL
missing_top           m7_reservation             FAIL
EOF

echo "$cases cases, $wrong wrong ($revision at $stage)"
[ "$wrong" -eq 0 ]
