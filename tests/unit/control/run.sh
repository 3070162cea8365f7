#!/usr/bin/env bash
# Capture start and control unit test

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
build=${BUILD_DIR:-$repo/build/unit/control}
mkdir -p "$build"

# build the testbench
echo "building from $rtl in $build"
verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module obs_control_tb -Mdir "$build/obj" -o obs_control_tb \
  "$rtl/obs_pkg.sv" \
  "$rtl/obs_sync_bit.sv" \
  "$rtl/obs_reset_sync.sv" \
  "$rtl/obs_handshake_send.sv" \
  "$rtl/obs_handshake_receive.sv" \
  "$rtl/obs_ctrl_core.sv" \
  "$rtl/obs_sequencer.sv" \
  "$rtl/obs_capture.sv" \
  "$rtl/obs_sram_256x128.sv" \
  "$repo/sim/fakeram_256x128.v" \
  "$here/obs_control_tb.sv" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# run a fast core against the ring, then equal clocks
runs=(
  "functional:+clk_ps=909 +ring_ps=10000:1"
  "equal_clocks:+clk_ps=10000 +ring_ps=10000:2"
)

passed=0
failed=0
for run in "${runs[@]}"; do
  name=${run%%:*}
  rest=${run#*:}
  plusargs=${rest%%:*}
  seed=${rest##*:}
  log="$build/$name.log"
  echo "run $name ($plusargs, seed $seed)"
  # Show each case as it ends rather than after the run.
  # shellcheck disable=SC2086
  "$build/obj/obs_control_tb" +verilator+seed+$seed +verilator+rand+reset+2 $plusargs 2>&1 \
    | tee "$log" | grep --line-buffered -E '^(PASS|FAIL)|^  error' | sed -u 's/^/  /'
  status=${PIPESTATUS[0]}
  run_passed=$(grep -c '^PASS' "$log")
  run_failed=$(grep -c '^FAIL' "$log")
  if [ "$status" -ne 0 ] || ! grep -q '^[0-9]* passed, [0-9]* failed$' "$log"; then
    echo "  $name ended abnormally (exit $status), see $log"
    run_failed=$((run_failed + 1))
  fi
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
