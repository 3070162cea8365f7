#!/usr/bin/env bash
# Solver unit test
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build/unit/solver}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$work"

# Write the vectors from the reference model
echo "== vectors"
python3 "$here/gen_vectors.py" "$work/vectors"

# Build the testbench
echo "== build"
verilator --binary --timing -j 4 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
  --top-module obs_solver_tb -Mdir "$work/obj" -o solver_tb \
  "$rtl/obs_pkg.sv" "$rtl/obs_rsqrt.sv" "$rtl/obs_solver_multiply.sv" \
  "$rtl/obs_solver_scale.sv" "$rtl/obs_solver.sv" \
  "$here/ram_model.sv" "$here/lane_model.sv" "$here/obs_solver_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -40 "$work/build.log"; echo "0 passed, 1 failed"; exit 1; }
grep -E "^%Warning" "$work/build.log" | grep -v "tests/unit/solver" || true

# Run at two lane latencies
passed=0
failed=0
for latency in 2 7; do
  echo "== lane latency $latency"
  "$work/obj/solver_tb" +dir="$work/vectors" +latency=$latency | tee "$work/run_$latency.log" || true
  counts=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$work/run_$latency.log" | tail -1 || true)
  if [[ $counts =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
