#!/usr/bin/env bash
# Front-end unit test: capture, demux and product builder

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
build=${BUILD_DIR:-$repo/build/unit/front}
seed=${SEED:-1}
mkdir -p "$build"

# write the cases from the reference model
echo "writing cases into $build/cases"
if ! python3 "$here/make_cases.py" "$build/cases" > "$build/cases.log" 2>&1; then
  tail -n 20 "$build/cases.log"
  echo "0 passed, 1 failed"
  exit 1
fi
sed 's/^/  /' "$build/cases.log"

# check the NCO table against its generator
echo "checking rtl/obs_nco_table.sv against model/gen_nco_table.py"
python3 "$repo/model/gen_nco_table.py" --output "$build/obs_nco_table.sv" > /dev/null
if ! cmp -s "$build/obs_nco_table.sv" "$rtl/obs_nco_table.sv"; then
  echo "rtl/obs_nco_table.sv differs from its generator output"
  echo "0 passed, 1 failed"
  exit 1
fi

# build the testbench with both simulators
# Verilator turns the unknown read data of the SRAM models into random
# values, Icarus keeps it unknown.
sources=(
  "$rtl/obs_reset_sync.sv"
  "$rtl/obs_sync_bit.sv"
  "$rtl/obs_capture.sv"
  "$rtl/obs_nco_table.sv"
  "$rtl/obs_halfband_h1.sv"
  "$rtl/obs_halfband_h2.sv"
  "$rtl/obs_demux_band.sv"
  "$rtl/obs_demux.sv"
  "$rtl/obs_products.sv"
  "$repo/rtl/obs_sram_256x128.sv"
  "$repo/sim/fakeram_256x128.v"
  "$here/obs_front_tb.sv"
)
echo "building from $rtl"
if ! verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module obs_front_tb -Mdir "$build/obj" -o obs_front_tb \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! iverilog -g2012 -s obs_front_tb -o "$build/obs_front_tb.vvp" "${sources[@]}" \
    > "$build/build_icarus.log" 2>&1; then
  tail -n 30 "$build/build_icarus.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# run every case on both
passed=0
failed=0
for folder in "$build"/cases/*/; do
  name=$(basename "$folder")
  for simulator in verilator icarus; do
    log="$build/$name.$simulator.log"
    echo "run $name on $simulator"
    if [ "$simulator" = verilator ]; then
      "$build/obj/obs_front_tb" +verilator+seed+$seed +verilator+rand+reset+2 +case="$folder" > "$log" 2>&1
    else
      vvp -n "$build/obs_front_tb.vvp" +case="$folder" > "$log" 2>&1
    fi
    status=$?
    grep -E '^(update|PASS|FAIL|  error)' "$log" | sed 's/^/  /' | head -n 40
    if [ $status -eq 0 ] && grep -q '^PASS' "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
