#!/usr/bin/env bash
# Scan shift check on broken netlists

set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST CHAINS OUTDIR"
  exit 2
fi
netlist=$1
chains=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)
run=$here/../run.sh
broken_chains="3 8 11 15"
passed=0
failed=0
mkdir -p "$work" || exit 1

# Run the check on one netlist and chain list
# Sets status to the exit status of run.sh and keeps its output in the named log.
check() {
  local name=$1
  shift
  echo "== $name"
  bash "$run" "$@" "$work/$name" 2>&1 | tee "$work/$name.log" | sed 's/^/  /'
  status=${PIPESTATUS[0]}
}

# Count one case
result() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
    echo "-- $2: pass"
  else
    failed=$((failed + 1))
    echo "-- $2: FAIL"
  fi
}

# Check the good netlist, which must pass
check good "$netlist" "$chains"
if [ "$status" -eq 0 ] && tail -n 1 "$work/good.log" | grep -q '^16 passed, 0 failed$'; then
  result pass "good netlist passes"
else
  result fail "good netlist passes"
fi

# Break four chains in one copy, which must fail on exactly those chains
echo "== writing the broken netlist"
set -- $broken_chains
if python3 "$here/break_chain.py" --netlist "$netlist" --chains "$chains" --output "$work/broken.v" \
     --skip "$1" --cut "$2" --capture "$3" --clock "$4" | sed 's/^/  /'; then
  check broken "$work/broken.v" "$chains"
  seen=$(grep -E '^chain +[0-9]+ .*FAIL' "$work/broken.log" | awk '{print $2}' | tr '\n' ' ' | sed 's/ $//')
  echo "failed chains: ${seen:-none}"
  if [ "$status" -ne 0 ] && [ "$seen" = "$broken_chains" ] &&
     tail -n 1 "$work/broken.log" | grep -q '^12 passed, 4 failed$'; then
    result pass "broken chains $broken_chains fail"
  else
    result fail "broken chains $broken_chains fail"
  fi
else
  result fail "broken chains $broken_chains fail"
fi

# Garble one line of the chain list, which must stop the check
grep -v '^#' "$chains" | awk 'NR == 100 { $2 = "x" } { print }' > "$work/garbled_chains.txt"
check garbled "$netlist" "$work/garbled_chains.txt"
if [ "$status" -ne 0 ] && tail -n 1 "$work/garbled.log" | grep -q '^0 passed, 16 failed$'; then
  result pass "garbled chain list fails"
else
  result fail "garbled chain list fails"
fi

# Give a netlist that does not exist
check missing "$work/no_such_netlist.v" "$chains"
if [ "$status" -ne 0 ] && tail -n 1 "$work/missing.log" | grep -q '^0 passed, 16 failed$'; then
  result pass "missing netlist fails"
else
  result fail "missing netlist fails"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
