#!/usr/bin/env bash
# Back end unit tests: skid buffer, coefficient stream, separation
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
repo="$(cd "$here/../../.." && pwd)"
rtl="${RTL_DIR:-$repo/rtl}"
build="${BUILD_DIR:-$repo/build/unit/back}"
seed="${SEED:-1}"

mkdir -p "$build"
log="$build/run.log"
: > "$log"

# Build one testbench with Verilator
build_bench() {
  local top="$1"
  shift
  echo "building $top"
  rm -f "$build/$top/V$top"
  if ! verilator --binary --timing -j 4 --timescale 1ps/1ps \
    --x-assign unique --x-initial unique \
    --Mdir "$build/$top" --top-module "$top" \
    "$rtl/obs_pkg.sv" "$@" >> "$log" 2>&1; then
    echo "build of $top failed (see $log)"
  fi
}

# Run one testbench and keep its report
run_bench() {
  local top="$1"
  shift
  echo "running $top"
  if [ -x "$build/$top/V$top" ]; then
    "$build/$top/V$top" +verilator+seed+"$seed" +verilator+rand+reset+2 "$@" | tee -a "$log" \
      | grep -E "^(test|  error)" || true
  fi
}

echo "writing separation vectors (seed $seed)"
python3 "$here/gen_vectors.py" "$build/vectors" --seed "$seed" | tee -a "$log"

build_bench obs_skid_tb "$rtl/obs_skid.sv" "$here/obs_skid_tb.sv"
build_bench obs_coef_out_tb "$rtl/obs_skid.sv" "$rtl/obs_coef_out.sv" "$here/obs_coef_out_tb.sv"
build_bench obs_separation_tb "$rtl/obs_skid.sv" "$rtl/obs_separation_product.sv" \
  "$rtl/obs_separation.sv" "$repo/rtl/obs_sram_256x128.sv" "$repo/sim/fakeram_256x128.v" \
  "$here/obs_separation_tb.sv"

run_bench obs_skid_tb
run_bench obs_coef_out_tb
run_bench obs_separation_tb +vectors="$build/vectors"

# Count every test that reported, and every bench that never finished
expected_benches=3
finished=$(grep -cE "^(skid|coef_out|separation): [0-9]+ passed" "$log" || true)
passed=$(grep -cE "^test .* passed" "$log" || true)
failed=$(grep -cE "^test .* failed" "$log" || true)
if [ "$finished" -ne "$expected_benches" ]; then
  echo "only $finished of $expected_benches testbenches finished (see $log)"
  failed=$((failed + expected_benches - finished))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
