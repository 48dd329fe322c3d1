#!/usr/bin/env bash
# Compares each Liberty view with the flat timing of the final database at its corner: every port's setup and hold
# slack, with the same clocks, load, input transition and port delays on both sides (flow/checks/views.tcl). Fails
# when a slack differs by more than the tolerance, or when a side can't run or times no port.
#   scripts/views_check.sh CORNER [LIB]   LIB defaults to the view of CORNER
set -euo pipefail
corner=$1
export BUILD_DIR=${BUILD_DIR:-build/ludlow_dpd}
build=$BUILD_DIR
lib=${2:-$build/views/ludlow_dpd_$corner.lib}
tolerance_ps=${VIEWS_TOLERANCE_PS:-10}
work=$build/views_check/$corner
mkdir -p "$work"

fail() {
  echo "views check FAILED at $corner with $lib: $1"
  exit 1
}

[ -f "$lib" ] || fail "no view $lib"
[ -f "$build/views/ludlow_dpd.v" ] || fail "no netlist view"

# a top that holds the block as one instance, its ports named as the block's
python3 - "$build/views/ludlow_dpd.v" "$work/wrapper.v" <<'PY' || fail "no wrapper"
import re, sys
text = open(sys.argv[1]).read()
header = text[:text.index(";", text.index(");")) + 1]
body = text[len(header):]
decls = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body[:body.index("wire") if "wire" in body else len(body)], re.M)
if not decls:
    sys.exit("no ports")
lines = ["module views_top (" + ", ".join(name for _, _, name in decls) + ");"]
lines += [f" {kind} {width or ''} {name};" for kind, width, name in decls]
lines += [" ludlow_dpd u_block (" + ", ".join(f".{name}({name})" for _, _, name in decls) + ");", "endmodule"]
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY

openroad=(openroad -no_init -no_splash -threads "${THREADS:-4}" -exit)
SIDE=flat CORNER=$corner OUTPUT=$work/flat.txt "${openroad[@]}" flow/checks/views.tcl > "$work/flat.log" 2>&1 ||
  fail "flat timing, see $work/flat.log"
SIDE=model CORNER=$corner LIB=$lib WRAPPER=$work/wrapper.v OUTPUT=$work/model.txt sta -no_init -no_splash -exit flow/checks/views.tcl \
  > "$work/model.log" 2>&1 || fail "model timing, see $work/model.log"

python3 - "$work/flat.txt" "$work/model.txt" "$tolerance_ps" "$corner" "$lib" <<'PY'
import sys
def load(path):
    table = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"views check FAILED: unparsed line in {path}: {line.strip()}")
        table[fields[0]] = [float(value) for value in fields[1:]]
    return table
flat, model, tolerance = load(sys.argv[1]), load(sys.argv[2]), float(sys.argv[3])
if not flat or set(flat) != set(model):
    sys.exit(f"views check FAILED at {sys.argv[4]}: the sides time different ports ({len(flat)} and {len(model)})")
worst = {}
over = []
# An input that nothing reads, or a constant output, is timed by neither side: 0 or INF in OpenROAD, INF in OpenSTA.
untimed = [[0.0, 0.0], [float("inf")] * 2]
unread = [port for port in flat if flat[port] in untimed and model[port] == untimed[1]]
for port in unread:
    del flat[port]
for port, values in flat.items():
    for kind, a, b in zip(("setup", "hold"), values, model[port]):
        difference = abs(a - b)
        if kind not in worst or difference > worst[kind][0]:
            worst[kind] = (difference, port, a, b)
        if not difference <= tolerance:
            over.append((difference, kind, port, a, b))
for kind, (difference, port, a, b) in sorted(worst.items()):
    print(f"views check {sys.argv[4]}: {kind} slack differs by at most {difference:.1f} ps at {port} (flat {a:.1f}, view {b:.1f})")
if over:
    over.sort(reverse=True)
    for difference, kind, port, a, b in over[:5]:
        print(f"  {kind} {port}: flat {a:.1f} ps, view {b:.1f} ps")
    sys.exit(f"views check FAILED at {sys.argv[4]} with {sys.argv[5]}: {len(over)} slacks differ by more than {tolerance:g} ps")
print(f"views check PASS at {sys.argv[4]} with {sys.argv[5]}: {len(flat)} ports within {tolerance:g} ps, {len(unread)} ports (unread inputs, constant outputs) timed by neither side")
PY
