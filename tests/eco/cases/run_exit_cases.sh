#!/usr/bin/env bash
# ECO exit checks on bad inputs

set -uo pipefail

if [ $# -ne 4 ]; then
  echo "usage: $0 FROZEN_ODB FROZEN_V FROZEN_GDS WORK_DIR" >&2
  exit 2
fi
frozen_odb=$1
frozen_v=$2
frozen_gds=$3
work=$4
here=$(dirname "$0")
banned_check=$here/../check_banned.py
frozen_check=$here/../check_frozen.py
mutate=$here/mutate_frozen.py
python=${PYTHON_EXE:-python3}
mkdir -p "$work"
cases=0
failures=0

# Run one check on a bad input and expect its FAIL line and detail
expect_failure() {
  local name=$1 target=$2 detail=$3
  shift 3
  local log=$work/$name.log start=$SECONDS
  cases=$((cases + 1))
  echo "== case $name, expecting '$target'"
  if "$@" >"$log" 2>&1; then
    echo "case $name: the check passed a bad input"
    failures=$((failures + 1))
  elif ! grep -Eq "$target" "$log"; then
    echo "case $name: no line matches '$target'"
    failures=$((failures + 1))
  elif ! grep -Fq -- "$detail" "$log"; then
    echo "case $name: '$target' fails without '$detail'"
    failures=$((failures + 1))
  else
    grep -E -A3 "$target" "$log" | head -4
  fi
  echo "   $((SECONDS - start)) s"
}

# Write a bad copy with the mutate script
mutate() {
  local name=$1 input=$2 output=$3
  shift 3
  "$@" "$mutate" --case "$name" --input "$input" --output "$output" >"$work/$name.mutate.log" 2>&1 ||
    { echo "case $name: could not write the bad copy"; cat "$work/$name.mutate.log"; exit 1; }
}

# Check the good inputs first
start=$SECONDS
echo "== good inputs, the frozen database against itself"
if ! openroad -python -exit "$frozen_check" --frozen "$frozen_odb" --eco "$frozen_odb" >"$work/good_frozen.log" 2>&1; then
  cat "$work/good_frozen.log"
  echo "The frozen layout check fails on good inputs"
  exit 1
fi
grep -E "^(PASS|FAIL) |check:" "$work/good_frozen.log"
if ! "$python" "$banned_check" --netlist "$frozen_v" "$frozen_v" --gds "$frozen_gds" "$frozen_gds" >"$work/good_banned.log" 2>&1; then
  cat "$work/good_banned.log"
  echo "The banned cell check fails on good inputs"
  exit 1
fi
grep -E "^(PASS|FAIL) |banned set|banned of|banned in|check:" "$work/good_banned.log"
echo "   $((SECONDS - start)) s"

# Frozen layout cases
for name in sram_shift sram_flip sram_unfixed pin_shift blockage obstruction die; do
  mutate "$name" "$frozen_odb" "$work/$name.odb" openroad -python -exit
done
frozen_case() {
  local name=$1 target=$2 detail=$3
  expect_failure "$name" "^FAIL $target" "$detail" \
    openroad -python -exit "$frozen_check" --frozen "$frozen_odb" --eco "$work/$name.odb"
}
frozen_case sram_shift "SRAM placement" "u_capture0_ram.u_macro origin"
frozen_case sram_flip "SRAM placement" "u_working_ram.u_macro orientation"
frozen_case sram_unfixed "SRAM placement" "u_reference_ram.u_macro is PLACED, not fixed"
frozen_case pin_shift "pin shapes" "obs_i[0] "
frozen_case blockage "placement blockages" "missing in the ECO database"
frozen_case obstruction "routing obstructions" "missing in the ECO database: M3"
frozen_case die "die and core area" "die ("
expect_failure odb_missing "^FAIL read ECO database" "is missing or empty" \
  openroad -python -exit "$frozen_check" --frozen "$frozen_odb" --eco "$work/missing.odb"
head -c 5000000 "$frozen_odb" >"$work/truncated.odb"
expect_failure odb_truncated "odb file .* is invalid" "Reading the ECO database" \
  openroad -python -exit "$frozen_check" --frozen "$frozen_odb" --eco "$work/truncated.odb"

# Banned netlist cases
mutate netlist_inverter "$frozen_v" "$work/netlist_inverter.v" "$python"
mutate netlist_escaped "$frozen_v" "$work/netlist_escaped.v" "$python"
expect_failure netlist_inverter "^FAIL ECO netlist free of banned cells" "INVxp33_ASAP7_75t_R 1 " \
  "$python" "$banned_check" --netlist "$frozen_v" "$work/netlist_inverter.v"
expect_failure netlist_escaped "^FAIL ECO netlist free of banned cells" "HB1xp67_ASAP7_75t_R 1 (first \\" \
  "$python" "$banned_check" --netlist "$work/netlist_escaped.v"
head -n "$(($(wc -l <"$frozen_v") / 2))" "$frozen_v" >"$work/netlist_truncated.v"
expect_failure netlist_truncated "^FAIL ECO netlist free of banned cells" "could not read" \
  "$python" "$banned_check" --netlist "$work/netlist_truncated.v"

# Banned GDS cases
mutate gds_top "$frozen_gds" "$work/gds_top.gds" "$python"
expect_failure gds_top "^FAIL ECO GDS free of banned cells" "INVxp33_ASAP7_75t_R 1 " \
  "$python" "$banned_check" --gds "$frozen_gds" "$work/gds_top.gds"
mutate gds_subcell "$frozen_gds" "$work/gds_subcell.gds" "$python"
expect_failure gds_subcell "^FAIL ECO GDS free of banned cells" "HB1xp67_ASAP7_75t_L 1 (first in eco_patch)" \
  "$python" "$banned_check" --gds "$work/gds_subcell.gds"
head -c 50000000 "$frozen_gds" >"$work/gds_truncated.gds"
expect_failure gds_truncated "^FAIL ECO GDS free of banned cells" "could not read" \
  "$python" "$banned_check" --gds "$work/gds_truncated.gds"

echo "Exit cases: $((cases - failures)) of $cases bad inputs fail as expected"
exit $((failures > 0))
