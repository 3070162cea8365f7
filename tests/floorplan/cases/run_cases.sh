#!/usr/bin/env bash
# Floorplan check on bad inputs

set -uo pipefail

start=$1
placed=$2
work=$3
here=$(dirname "$0")
check=$here/../check_floorplan.py
settings=$here/../../../flow/config.mk
mkdir -p "$work"
rm -f "$work"/*.odb "$work"/*.result

# Run the check on one bad input and expect its target check to fail
expect_failure() {
  local name=$1 target=$2 start_db=$3 placed_db=$4 settings_file=$5
  local log=$work/$name.log
  echo "== case $name, expecting '$target' to fail"
  if openroad -python -exit "$check" --start "$start_db" --placed "$placed_db" --settings "$settings_file" >"$log" 2>&1; then
    echo "case $name: the check passed a bad input"
    failures=$((failures + 1))
  elif ! grep -q "^FAIL $target" "$log"; then
    echo "case $name: '$target' did not fail"
    failures=$((failures + 1))
  else
    grep -A2 "^FAIL $target" "$log"
  fi
}

# Write a bad copy of a database
mutate() {
  openroad -python -exit "$here/mutate.py" --case "$1" --input "$2" --output "$work/$1.odb" >"$work/$1.mutate.log" 2>&1 ||
    { echo "case $1: could not write the bad database"; cat "$work/$1.mutate.log"; exit 1; }
}

# Keep at most CASE_JOBS openroad runs going
jobs_limit=${CASE_JOBS:-4}
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_limit" ]; do
    wait -n
  done
}

# Write the bad databases side by side
mutate utilization "$start" &
for case in outline keepout pins srams observation chains slvt; do
  throttle
  mutate "$case" "$placed" &
done
wait
for case in utilization outline keepout pins srams observation chains slvt; do
  [ -f "$work/$case.odb" ] || { echo "Floorplan cases: the bad database $case could not be written"; exit 1; }
done

# Run the check on each bad input side by side, then report in order
run_case() {
  throttle
  expect_failure "$@" >"$work/$1.result" &
}
run_case layer "routing layers" "$start" "$placed" "$here/wrong_layer.mk"
run_case utilization "utilization at the start" "$work/utilization.odb" "$placed" "$settings"
run_case outline "outline" "$start" "$work/outline.odb" "$settings"
run_case keepout "keep-out" "$start" "$work/keepout.odb" "$settings"
run_case pins "pin sides" "$start" "$work/pins.odb" "$settings"
run_case srams "SRAM orientation and order" "$start" "$work/srams.odb" "$settings"
run_case observation "observation registers within reach" "$start" "$work/observation.odb" "$settings"
run_case chains "scan chains" "$start" "$work/chains.odb" "$settings"
run_case slvt "SLVT share" "$start" "$work/slvt.odb" "$settings"
wait
failures=0
for case in layer utilization outline keepout pins srams observation chains slvt; do
  cat "$work/$case.result"
  if grep -q "^case $case:" "$work/$case.result"; then
    failures=$((failures + 1))
  fi
done

echo "Floorplan cases: $failures of 9 did not fail as expected"
exit $((failures > 0))
