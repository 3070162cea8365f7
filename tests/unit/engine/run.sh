#!/usr/bin/env bash
# MAC engine unit test
set -euo pipefail

HERE="$(cd "$(dirname "$0")" && pwd)"
REPO="$(cd "$HERE/../../.." && pwd)"
RTL_DIR="${RTL_DIR:-$REPO/rtl}"
SIM_DIR="${SIM_DIR:-$REPO/sim}"
BUILD_DIR="${BUILD_DIR:-$REPO/build/unit/engine}"
SEED="${SEED:-1}"
PYTHON="${PYTHON:-python3}"

mkdir -p "$BUILD_DIR"

# Write vectors from the reference model
echo "run: vectors"
"$PYTHON" "$HERE/gen_vectors.py" "$BUILD_DIR/vectors" "$SEED"

# Build with Verilator
echo "run: build from $RTL_DIR"
verilator --binary --timing -j 4 \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_mac_engine \
  -Mdir "$BUILD_DIR/obj" -o tb_mac_engine \
  "$RTL_DIR/obs_pkg.sv" \
  "$RTL_DIR/obs_mac_lane.sv" \
  "$RTL_DIR/obs_basis.sv" \
  "$RTL_DIR/obs_engine_peak.sv" \
  "$RTL_DIR/obs_engine_sat_add.sv" \
  "$RTL_DIR/obs_engine_update.sv" \
  "$RTL_DIR/obs_mac_engine.sv" \
  "$RTL_DIR/obs_sram_256x128.sv" \
  "$SIM_DIR/fakeram_256x128.v" \
  "$HERE/tb_mac_engine.sv" > "$BUILD_DIR/build.log" 2>&1 || {
  tail -n 40 "$BUILD_DIR/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

# Run the steps
echo "run: simulate"
"$BUILD_DIR/obj/tb_mac_engine" +out="$BUILD_DIR/vectors" \
  +verilator+rand+reset+2 +verilator+seed+"$SEED" | tee "$BUILD_DIR/sim.log" || true

summary="$(sed -n 's/^simulation: //p' "$BUILD_DIR/sim.log" | tail -n 1)"
passed=0
failed=1
if [ -n "$summary" ]; then
  passed="${summary%% *}"
  failed="${summary#*, }"
  failed="${failed%% *}"
fi

# Prove the saturating sum update, z3 because of the 64-bit sum
echo "run: saturating adder proof"
mkdir -p "$BUILD_DIR/proof"
cat > "$BUILD_DIR/proof/sat_add.sby" <<SBY
[options]
mode prove

[engines]
smtbmc z3

[script]
read -formal obs_engine_sat_add.sv
read -formal sat_add_check.sv
prep -top sat_add_check

[files]
$RTL_DIR/obs_engine_sat_add.sv
$HERE/sat_add_check.sv
SBY
if sby -f -d "$BUILD_DIR/proof/sat_add" "$BUILD_DIR/proof/sat_add.sby" > "$BUILD_DIR/proof.log" 2>&1; then
  echo "PASS sat_add_proof"
  passed=$((passed + 1))
else
  grep -E "summary|ERROR" "$BUILD_DIR/proof.log" | tail -n 5
  echo "FAIL sat_add_proof"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
