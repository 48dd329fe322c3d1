#!/usr/bin/env bash
# ECO stage: timing repair on the routed database (flow/eco.tcl), then its incremental detailed route
# (flow/eco_route.tcl). Where the router stops on a pin without an access point (DRT-1231), the route starts again
# from the ECO's global routes with that pin's net unrouted too, up to four times.
set -euo pipefail
openroad=(openroad -no_init -no_splash -threads "$1" -exit)
"${openroad[@]}" flow/eco.tcl
reroute=""
for attempt in 1 2 3 4; do
  log=$BUILD_DIR/eco_route_$attempt.log
  echo "eco: detailed route, attempt $attempt, log in $log"
  if ECO_REROUTE="$reroute" "${openroad[@]}" flow/eco_route.tcl > "$log" 2>&1; then
    grep -E "eco_route:|DRT-0267|Completing 100%|Number of violations" "$log" || true
    exit 0
  fi
  pins=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have.*/\1/p' "$log")
  if [ -z "$pins" ]; then
    tail -20 "$log"
    echo "eco: detailed route failed for another reason than DRT-1231"
    exit 1
  fi
  echo "eco: pins without access point: $pins"
  reroute=$(printf '%s\n%s' "$reroute" "$pins")
done
echo "eco: detailed route still stops after four attempts"
exit 1
