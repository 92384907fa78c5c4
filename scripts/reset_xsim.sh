#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-${SDIR_XSIM_NETLIST:-}}
work=${2:-build/dft/reset_xsim}
fail() {
  echo "FAIL $1"
  echo "reset_xsim: FAIL"
  exit 1
}
[[ -n $netlist && -f $netlist ]] || fail "netlist '$netlist' not found"
mkdir -p "$work"
start=$SECONDS

python3 "$root/scripts/cell_models.py" --four-state "$netlist" "$work/cells.v" || fail "no cell models for the netlist"

if ! iverilog -g2012 -o "$work/reset_xsim.vvp" -s reset_xsim_tb \
    "$root/scripts/reset_xsim.sv" "$work/cells.v" "$netlist" > "$work/iverilog.log" 2>&1; then
  tail -20 "$work/iverilog.log"
  fail "iverilog did not compile the netlist"
fi
built=$SECONDS

timeout 600 vvp -n "$work/reset_xsim.vvp" > "$work/simulation.log" 2>&1 || true
grep -v "finish called" "$work/simulation.log" || true
echo "reset_xsim: compile $((built - start)) s, simulation $((SECONDS - built)) s"
if ! grep -q "^reset_xsim: PASS" "$work/simulation.log"; then
  grep -q "^reset_xsim: FAIL" "$work/simulation.log" || fail "the simulation did not finish"
  exit 1
fi
