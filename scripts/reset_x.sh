#!/usr/bin/env bash
set -euo pipefail
source scripts/gate_models.sh

design=${1:-build/ludlow_dpd/synth.v}
name=$(basename "$design")
work=$(dirname "$design")/dft/reset_x/${name%.*}
start=$(date +%s)
mkdir -p "$work"

fail() {
  echo "reset x FAILED on $design: $1"
  exit 1
}

[ -f "$design" ] || fail "no such netlist or database"
netlist=$design
if [ "${design##*.}" = odb ]; then
  netlist=$work/netlist.v
  write_netlist "$design" "$netlist"
fi
cell_models "$work/cells.v"

iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb tests/cases/reset_x_tb.sv tests/cases/clock_gate_cells.v \
  tests/cases/fakeram_256x128.v tests/cases/fakeram_256x64.v "$work/cells.v" "$netlist" \
  > "$work/compile.log" 2>&1 || fail "iverilog, see $work/compile.log"

failed=""
for scenario in both core axi; do
  vvp -n "$work/reset_x.vvp" +reset=$scenario > "$work/$scenario.log" 2>&1 || true
  if ! grep -q '^reset x passed' "$work/$scenario.log"; then
    grep '^reset x' "$work/$scenario.log" | head -3 || true
    failed="$failed $scenario"
  fi
done

seconds=$(( $(date +%s) - start ))
[ -z "$failed" ] || fail "an unknown control output in the runs:${failed} ($seconds s)"
echo "reset x PASS on $design: both, core and axi resets leave every control output known, $seconds s"
