#!/usr/bin/env bash
# Variant kit check on bad copies

set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 VARIANT_DIR WORK_DIR"
  exit 2
fi
variant=$1
work=$2
here=$(dirname "$0")
check=$here/../check_variant.py
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
library=lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
cell=INVxp33_ASAP7_75t_R
failures=0

if ! grep -qx "$cell" "$variant/banned_cells.txt"; then
  echo "no variant kit at $variant with $cell on its banned list"
  exit 1
fi
mkdir -p "$work"

# Copy the variant, keeping its links into the kit
copy() {
  echo "== building case $1"
  rm -rf "${work:?}/$1"
  cp -a "$variant" "$work/$1"
}

# Put a new file in a copy
# The old one is removed first, because it may be a link into the installed kit.
replace() {
  local target=$1 source=$2
  rm -f "$target"
  mv "$source" "$target"
}

# Run the check on one copy and expect exactly its target check to fail, naming the detail
expect_failure() {
  local name=$1 target=$2 detail=$3
  local log=$work/$name.log
  echo "== case $name, expecting '$target' to fail on '$detail'"
  if python3 "$check" "$work/$name" >"$log" 2>&1; then
    echo "case $name: the check passed a bad copy"
    failures=$((failures + 1))
  elif ! grep -q "^FAIL $target\$" "$log"; then
    echo "case $name: '$target' did not fail"
    grep "^FAIL" "$log"
    failures=$((failures + 1))
  elif ! grep -A12 "^FAIL $target\$" "$log" | grep -q -- "$detail"; then
    echo "case $name: '$target' failed without naming '$detail'"
    failures=$((failures + 1))
  elif [ "$(grep -c "^FAIL" "$log")" -ne 1 ]; then
    echo "case $name: other checks failed as well"
    grep "^FAIL" "$log"
    failures=$((failures + 1))
  else
    grep -A2 "^FAIL $target\$" "$log" | grep -v "^=="
  fi
}

# Leave one banned cell in one Liberty file
copy banned_cell
zcat "$kit/$library" |
  awk -v header="  cell ($cell) {" '$0 == header {keep = 1} keep {print} keep && $0 == "  }" {exit}' \
    >"$work/banned_cell.block"
if [ ! -s "$work/banned_cell.block" ]; then
  echo "case banned_cell: $cell not found in $kit/$library"
  exit 1
fi
{ zcat "$variant/$library" | sed '$d'; cat "$work/banned_cell.block"; echo "}"; } | gzip >"$work/banned_cell.lib.gz"
replace "$work/banned_cell/$library" "$work/banned_cell.lib.gz"
expect_failure banned_cell "Liberty" "banned cell $cell remains"

# Leave M3 unscaled in the extraction rules
copy rcx_m3
awk 'NR == FNR {kit[FNR] = $0; next} /^Metal / {level = $2} {print (level == 3 ? kit[FNR] : $0)}' \
  "$kit/rcx_patterns.rules" "$variant/rcx_patterns.rules" >"$work/rcx_m3.rules"
replace "$work/rcx_m3/rcx_patterns.rules" "$work/rcx_m3.rules"
expect_failure rcx_m3 "RCX rules" "Metal 3 "

# Leave M3 unscaled in the layer RC
copy setrc_m3
awk 'NR == FNR {if ($3 == "M3") kit = $0; next} $3 == "M3" {$0 = kit} {print}' \
  "$kit/setRC.tcl" "$variant/setRC.tcl" >"$work/setrc_m3.tcl"
replace "$work/setrc_m3/setRC.tcl" "$work/setrc_m3.tcl"
expect_failure setrc_m3 "setRC capacitance" "M3 -capacitance"

# Cut one Liberty file short
copy unreadable
head -c 4096 "$variant/$library" >"$work/unreadable.lib.gz"
replace "$work/unreadable/$library" "$work/unreadable.lib.gz"
expect_failure unreadable "Liberty" "could not read"

echo "Variant cases: $failures of 4 did not fail as expected"
exit $((failures > 0))
