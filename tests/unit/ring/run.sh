#!/usr/bin/env bash
# Register ring unit test

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit/ring}
mkdir -p "$build"

# build the testbench
echo "building from $rtl in $build"
verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style \
  --top-module obs_ring_tb -Mdir "$build/obj" -o obs_ring_tb \
  "$rtl/obs_sync_bit.sv" \
  "$rtl/obs_reset_sync.sv" \
  "$rtl/obs_handshake_send.sv" \
  "$rtl/obs_handshake_receive.sv" \
  "$rtl/obs_ring_node.sv" \
  "$rtl/obs_ctrl_core.sv" \
  "$root/tests/unit/ring/obs_ring_tb.sv" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# run each clock ratio from a random start state
runs=(
  "functional:+clk_ps=909 +ring_ps=10000:1"
  "functional_seed7:+clk_ps=909 +ring_ps=10000:7"
  "functional_jitter:+clk_ps=909 +ring_ps=10000 +jitter_ps=60:2"
  "shift:+clk_ps=10000 +ring_ps=10000:3"
  "shift_jitter:+clk_ps=10000 +ring_ps=10000 +jitter_ps=900:4"
  "slow_core:+clk_ps=2903 +ring_ps=10000:5"
  "close_ratio:+clk_ps=7001 +ring_ps=10000:6"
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
  # shellcheck disable=SC2086
  "$build/obj/obs_ring_tb" +verilator+seed+$seed +verilator+rand+reset+2 $plusargs > "$log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL)|^  error' "$log" | sed 's/^/  /'
  run_passed=$(grep -c '^PASS' "$log")
  run_failed=$(grep -c '^FAIL' "$log")
  if [ $status -ne 0 ] || ! grep -q '^[0-9]* passed, [0-9]* failed$' "$log"; then
    echo "  $name ended abnormally (exit $status), see $log"
    run_failed=$((run_failed + 1))
  fi
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
