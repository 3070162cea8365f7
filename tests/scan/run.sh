#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST CHAINS OUTDIR"
  exit 2
fi
netlist=$1
chains=$2
out=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=("$root/sim/fakeram_256x128.v" "$root/sim/fakeram7_128x64.v")
compile_limit=${SCAN_COMPILE_LIMIT:-300}
run_limit=${SCAN_RUN_LIMIT:-600}

# Stop with every chain counted as failed
give_up() {
  echo "$1"
  echo "0 passed, 16 failed"
  exit 1
}

# Check the inputs and tools
for file in "$netlist" "$chains" "$here/scan_shift_tb.v" "${models[@]}"; do
  [ -f "$file" ] || give_up "missing file $file"
done
for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || give_up "missing tool $tool"
done
mkdir -p "$out" || give_up "cannot create $out"
out=$(cd "$out" && pwd)
rm -f "$out"/netlist.v "$out"/scan_shift.vvp "$out"/capture.txt "$out"/state.txt
start=$SECONDS

# Write the bench from the chain list
echo "preparing the bench in $out"
full=()
[ "${SCAN_FULL:-0}" = 1 ] && full=(--full)
python3 "$here/scan_bench.py" prepare --netlist "$netlist" --chains "$chains" --outdir "$out" \
  --kit "$kit" --models "${models[@]}" "${full[@]}" 2>&1 | tee "$out/prepare.log" | sed 's/^/  /'
[ "${PIPESTATUS[0]}" -eq 0 ] || give_up "could not prepare the bench, see $out/prepare.log"
cycles=$(cat "$out/cycles.txt")

# Compile the netlist with the cell and SRAM models
echo "compiling $(basename "$netlist")"
timeout "$compile_limit" iverilog -g2005 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" \
  "$out/scan_cells.v" "${models[@]}" "$out/netlist.v" "$here/scan_shift_tb.v" > "$out/compile.log" 2>&1
status=$?
sed 's/^/  /' "$out/compile.log" | head -n 20
[ $status -eq 124 ] && give_up "compile timed out after $compile_limit s"
[ $status -eq 0 ] || give_up "compile failed (exit $status), see $out/compile.log"
echo "  compiled in $((SECONDS - start)) s"

# Shift every chain
echo "simulating $cycles cycles"
timeout "$run_limit" vvp -n "$out/scan_shift.vvp" +cycles="$cycles" +stimulus="$out/stimulus.txt" \
  +capture="$out/capture.txt" +state="$out/state.txt" 2>&1 | tee "$out/run.log" | sed 's/^/  /'
status=${PIPESTATUS[0]}
[ $status -eq 124 ] && give_up "simulation timed out after $run_limit s"
[ $status -eq 0 ] || give_up "simulation failed (exit $status), see $out/run.log"
grep -q '^shift done$' "$out/run.log" || give_up "simulation ended early, see $out/run.log"
echo "  simulated in $((SECONDS - start)) s"

# Compare scan_out and the flop contents with the shifted patterns
echo "checking"
python3 "$here/scan_bench.py" check --chains "$chains" --capture "$out/capture.txt" --state "$out/state.txt" \
  > "$out/check.log" 2>&1
status=$?
cat "$out/check.log"
if [ $status -gt 1 ] || ! tail -n 1 "$out/check.log" | grep -q '^[0-9]* passed, [0-9]* failed$'; then
  give_up "check failed to run (exit $status)"
fi
exit $status
