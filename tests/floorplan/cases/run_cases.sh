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
failures=0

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

expect_failure layer "routing layers" "$start" "$placed" "$here/wrong_layer.mk"
mutate utilization "$start"
expect_failure utilization "utilization at the start" "$work/utilization.odb" "$placed" "$settings"
for case in outline keepout pins srams observation chains slvt; do
  mutate "$case" "$placed"
done
expect_failure outline "outline" "$start" "$work/outline.odb" "$settings"
expect_failure keepout "keep-out" "$start" "$work/keepout.odb" "$settings"
expect_failure pins "pin sides" "$start" "$work/pins.odb" "$settings"
expect_failure srams "SRAM orientation and order" "$start" "$work/srams.odb" "$settings"
expect_failure observation "observation registers within reach" "$start" "$work/observation.odb" "$settings"
expect_failure chains "scan chains" "$start" "$work/chains.odb" "$settings"
expect_failure slvt "SLVT share" "$start" "$work/slvt.odb" "$settings"

echo "Floorplan cases: $failures of 9 did not fail as expected"
exit $((failures > 0))
