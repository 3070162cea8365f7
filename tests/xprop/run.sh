#!/usr/bin/env bash
# Four-state reset check

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/xprop"
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
build=${BUILD_DIR:-$root/build/xprop}
stdcell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
faults=0
registers=0
plusargs=()

for arg in "$@"; do
  case "$arg" in
    --faults) faults=1 ;;
    --update) plusargs+=(+run_update) ;;
    --registers) registers=1 ;;
    *) echo "usage: $0 [--faults] [--update] [--registers]"; exit 2 ;;
  esac
done

mkdir -p "$build"
build=$(cd "$build" && pwd)
passed=0
failed=0

# derive the clock gate model
# The kit ships only the RVT cell, so the L-named copy that the RTL instantiates
# is cut from the SEQ file, together with the latch primitive it uses.
seq_file=$(ls "$stdcell_dir"/asap7sc7p5t_SEQ_RVT_*.v 2>/dev/null | head -n 1)
if [ -z "$seq_file" ]; then
  echo "no SEQ cell model under $stdcell_dir"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "clock gate model from $seq_file"
{
  awk '/^`ifdef _udp_def_altos_latch_/ { keep = 1 } keep { print } keep && /^`endif/ { exit }' "$seq_file"
  awk '/^module ICGx2_ASAP7_75t_R / { keep = 1; print "`timescale 1ns/10ps"; print "`celldefine" }
       keep { print } keep && /^`endcelldefine/ { exit }' "$seq_file"
} | sed 's/ICGx2_ASAP7_75t_R/ICGx2_ASAP7_75t_L/' > "$build/ICGx2_ASAP7_75t_L.v"
if ! grep -q '^primitive altos_latch' "$build/ICGx2_ASAP7_75t_L.v" ||
   ! grep -q '^module ICGx2_ASAP7_75t_L' "$build/ICGx2_ASAP7_75t_L.v"; then
  echo "could not cut ICGx2_ASAP7_75t_R and altos_latch from $seq_file"
  echo "0 passed, 1 failed"
  exit 1
fi

rtl_files=$(python3 -c 'import json, sys; print(" ".join(f.split("/")[-1] for f in json.load(open(sys.argv[1]))["files"]))' "$root/design.json")

# Copy the RTL that the design lists
prepare_rtl() {
  local source=$1
  local target=$2
  rm -rf "$target"
  mkdir -p "$target"
  for file in $rtl_files; do
    cp "$source/$file" "$target/$file" || return 1
  done
}

# build one copy of the RTL with the testbench
compile() {
  local rtl_copy=$1
  local binary=$2
  local log=$3
  local sources=()
  for file in $rtl_files; do
    sources+=("$rtl_copy/$file")
  done
  iverilog -g2012 -o "$binary" -s obs_xprop_tb \
    "${sources[@]}" \
    "$root/sim/fakeram_256x128.v" \
    "$root/sim/fakeram7_128x64.v" \
    "$build/ICGx2_ASAP7_75t_L.v" \
    "$here/obs_xprop_tb.sv" > "$log" 2>&1
  local status=$?
  grep -v ': sorry: constant selects in always_\* processes' "$log" | sed 's/^/  /'
  return $status
}

# run a build and count its result lines
# Sets run_passed and run_failed, and returns non-zero if the run ended abnormally.
simulate() {
  local binary=$1
  local log=$2
  shift 2
  timeout 300 vvp -n "$binary" "$@" > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL)|^  error|^resets|^idle|^ID read|^enabling|^update|^  clk edge|checked while valid' "$log" | sed 's/^/  /'
  run_passed=$(grep -c '^PASS' "$log")
  run_failed=$(grep -c '^FAIL' "$log")
  if [ $status -ne 0 ] || ! grep -q '^[0-9]* passed, [0-9]* failed$' "$log"; then
    echo "  run ended abnormally (exit $status), see $log"
    return 1
  fi
}

# check the RTL
echo "building from $rtl in $build"
if prepare_rtl "$rtl" "$build/rtl" && compile "$build/rtl" "$build/obs_xprop_tb.vvp" "$build/build.log"; then
  echo "simulating"
  start=$SECONDS
  if simulate "$build/obs_xprop_tb.vvp" "$build/run.log" "${plusargs[@]}"; then
    passed=$((passed + run_passed))
    failed=$((failed + run_failed))
  else
    passed=$((passed + run_passed))
    failed=$((failed + run_failed + 1))
  fi
  echo "  simulated in $((SECONDS - start)) s"
else
  echo "build failed, see $build/build.log"
  failed=$((failed + 1))
fi

# list the variables that the reset leaves unknown
# This is a listing for review and adds no result.
if [ $registers -eq 1 ] && [ -e "$build/obs_xprop_tb.vvp" ]; then
  echo "listing unknown variables from $build/reset.vcd"
  simulate "$build/obs_xprop_tb.vvp" "$build/dump.log" "+dump=$build/reset.vcd" > /dev/null
  python3 "$here/unknown_registers.py" "$build/reset.vcd" | tee "$build/unknown_registers.txt" | sed 's/^/  /'
fi

# run every fault case, which must fail
if [ $faults -eq 1 ]; then
  for patch_file in "$here"/cases/*.patch; do
    [ -e "$patch_file" ] || continue
    name=$(basename "$patch_file" .patch)
    fault_dir="$build/faults/$name"
    echo "fault case $name"
    mkdir -p "$fault_dir"
    if ! prepare_rtl "$rtl" "$fault_dir/rtl" ||
       ! patch -s -d "$fault_dir/rtl" -p2 < "$patch_file" > "$fault_dir/patch.log" 2>&1; then
      sed 's/^/  /' "$fault_dir/patch.log" 2>/dev/null
      echo "  FAIL $name: the patch does not apply"
      failed=$((failed + 1))
      continue
    fi
    if ! compile "$fault_dir/rtl" "$fault_dir/obs_xprop_tb.vvp" "$fault_dir/build.log"; then
      echo "  FAIL $name: build failed, see $fault_dir/build.log"
      failed=$((failed + 1))
      continue
    fi
    if ! simulate "$fault_dir/obs_xprop_tb.vvp" "$fault_dir/run.log"; then
      echo "  FAIL $name: the run ended abnormally"
      failed=$((failed + 1))
    elif [ "$run_failed" -gt 0 ]; then
      echo "  PASS $name: the check failed as expected"
      passed=$((passed + 1))
    else
      echo "  FAIL $name: the check passed on a broken design"
      failed=$((failed + 1))
    fi
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
