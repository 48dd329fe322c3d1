#!/usr/bin/env bash
# ECO stage in two rounds: timing repair on a routed database (flow/eco.tcl), then its incremental detailed route
# (flow/eco_route.tcl). Round 1 starts from the route stage's database and extraction, round 2 from round 1's routed
# database and its extraction (flow/eco_extract.tcl). Where the router stops on a pin without an access point
# (DRT-1231), the route starts again from the ECO's global routes with that pin's net unrouted too, up to four times.
set -euo pipefail
openroad=(openroad -no_init -no_splash -threads "$1" -exit)

route_round() {
  local round=$1 reroute="" attempt log pins
  for attempt in 1 2 3 4; do
    log=$BUILD_DIR/eco_route_${round}_$attempt.log
    echo "eco: round $round, detailed route, attempt $attempt, log in $log"
    if ECO_REROUTE="$reroute" "${openroad[@]}" flow/eco_route.tcl > "$log" 2>&1; then
      grep -E "eco_route:|DRT-0267|Completing 100%|Number of violations" "$log" || true
      return 0
    fi
    pins=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have.*/\1/p' "$log")
    if [ -z "$pins" ]; then
      tail -20 "$log"
      echo "eco: round $round, detailed route failed for another reason than DRT-1231"
      return 1
    fi
    echo "eco: round $round, pins without access point: $pins"
    reroute=$(printf '%s\n%s' "$reroute" "$pins")
  done
  echo "eco: round $round, detailed route still stops after four attempts"
  return 1
}

rm -f "$BUILD_DIR/eco_round1.odb" "$BUILD_DIR/eco_round1.spef" "$BUILD_DIR/eco.odb"
ECO_ROUND=1 "${openroad[@]}" flow/eco.tcl
route_round 1
mv "$BUILD_DIR/eco.odb" "$BUILD_DIR/eco_round1.odb"
"${openroad[@]}" flow/eco_extract.tcl > "$BUILD_DIR/eco_extract.log" 2>&1 || { tail -20 "$BUILD_DIR/eco_extract.log"; exit 1; }
ECO_ROUND=2 "${openroad[@]}" flow/eco.tcl
route_round 2
