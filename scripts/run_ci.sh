#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "ci: step $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: step $name FAILED in $((SECONDS - start)) s"
    fi
}

# Check the lock, design, bench and mutants
step function signoff run signoff/avellino_rfa.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/ci/function

# Check the register handshake and the release slots inside the RTL
step handshake scripts/handshake.sh

# Run the flow through placement and check it
step flow make check-place

# Judge constraints and taps on the placed database
step early signoff run signoff/avellino_rfa.toml --early build/flow/3_place.odb -j "$jobs" --out build/ci/early

# Hold the placed design to the floorplan and scan targets
step floorplan make check-floorplan

if [ $failed -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
