#!/usr/bin/env bash
set -euo pipefail
source scripts/gate_models.sh

database=${1:-build/ludlow_dpd/scan.odb}
report=${2:-$(dirname "$database")/scan_chains.txt}
work=$(dirname "$database")/dft/shift/$(basename "$database" .odb)
start=$(date +%s)
mkdir -p "$work"

fail() {
  echo "scan shift FAILED on $database: $1"
  exit 1
}

[ -f "$database" ] || fail "no database"
[ -f "$report" ] || fail "no chain report $report"
write_netlist "$database" "$work/netlist.v"
cell_models "$work/cells.v"

# Every scan flop of the netlist must stand in one of the reported chains.
lengths=$(awk '$1 ~ /^[0-9]+$/ {printf "+length%s=%s ", $1, $3}' "$report")
chained=$(awk '$1 ~ /^[0-9]+$/ {total += $3} END {print total + 0}' "$report")
# Spare flops (flow/spares.tcl) join no chain; make spares checks that they are tied and outside every chain.
flops=$(grep '^ *SDFH' "$work/netlist.v" | grep -v -c '^ *SDFH[^ ]* *\\\?spare_' || true)
[ "$chained" -eq "$flops" ] || fail "$flops scan flops in the netlist, $chained in the chains of $report"

iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb tests/cases/scan_shift_tb.sv tests/cases/clock_gate_cells.v \
  tests/cases/fakeram_256x128.v tests/cases/fakeram_256x64.v "$work/cells.v" "$work/netlist.v" \
  > "$work/compile.log" 2>&1 || fail "iverilog, see $work/compile.log"
vvp -n "$work/shift.vvp" $lengths > "$work/shift.log" 2>&1 || true

seconds=$(( $(date +%s) - start ))
if ! grep -q '^scan shift passed' "$work/shift.log"; then
  grep '^scan shift: chain' "$work/shift.log" || true
  fail "$(grep '^scan shift FAILED' "$work/shift.log" | sed 's/^scan shift FAILED: //' || echo "no result, see $work/shift.log") ($seconds s)"
fi
sizes=$(awk '$1 ~ /^[0-9]+$/ {printf "%s%s", sep, $3; sep = " "}' "$report")
echo "scan shift PASS on $database: chains of $sizes flops flushed, $flops flops, $seconds s"
