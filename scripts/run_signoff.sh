#!/usr/bin/env bash
# Full sign-off run
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
final=build/flow/eco/final
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "signoff: step $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "signoff: step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff: step $name FAILED in $((SECONDS - start)) s"
    fi
}

# Build every level from the sources to GDS, the ECO round on the routed database and its views
step build make eco

# Run the sign-off command on the whole configuration
step command signoff run signoff/avellino_rfa.toml -j "$jobs" --out build/signoff/avellino_rfa

# Check that no control output is unknown after reset, on the final netlist
step xcheck scripts/xcheck.sh $final/avellino_rfa.v

# Hold the hand-off timing models to the final block
step views scripts/check_views.sh $final

# Check the register handshake inside the RTL
step handshake scripts/handshake.sh

# Shift a pattern through every scan chain of the final netlist
step scan scripts/scan_shift.sh $final/avellino_rfa.v

# Hold the final layout to the floorplan, layer, Vt and scan targets
step floorplan make check-floorplan PLACED_DB=$final/avellino_rfa.odb

if [ $failed -gt 0 ]; then
    echo "signoff: failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
