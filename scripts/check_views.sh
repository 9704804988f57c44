#!/usr/bin/env bash
# Timing model check against the block

set -u
cd "$(dirname "$0")/.."

final=${1:-${FINAL:-build/flow/eco/final}}
build=${VIEWS_BUILD:-build/views_check}
threads=${THREADS:-2}
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

fail() {
    echo "VIEWS FAIL: $*"
    exit 1
}

# Check the inputs
echo "views: checking the models in $final"
for file in avellino_rfa.v avellino_rfa_func.sdc avellino_rfa_slow.spef avellino_rfa_fast.spef \
        avellino_rfa_slow.lib avellino_rfa_fast.lib; do
    [ -s "$final/$file" ] || fail "missing $final/$file"
done
command -v openroad > /dev/null || fail "openroad not found"
mkdir -p "$build" || fail "cannot create $build"

# Check each corner in a session of its own
reasons=()
for corner in slow fast; do
    log=$build/views_$corner.log
    table=$build/views_$corner.tsv
    rm -f "$table"
    echo "views: $corner corner, log in $log"
    VIEWS_FINAL=$final VIEWS_CORNER=$corner VIEWS_LIB=$final/avellino_rfa_$corner.lib VIEWS_TABLE=$table \
        FLOW_BUILD=$build openroad -no_init -exit -threads "$threads" scripts/check_views.tcl > "$log" 2>&1 &
    session=$!
    tail -n +1 --pid=$session -f "$log" | grep --line-buffered '^views:'
    wait $session
    status=$?
    if grep -q "^views: $corner compared .* within tolerance" "$log" && [ $status -eq 0 ]; then
        continue
    fi
    count=$(grep -c "^views: $corner FAIL" "$log")
    if [ "$count" -gt 0 ]; then
        reasons+=("$corner: $count failures, first: $(grep -m1 "^views: $corner FAIL" "$log" | sed "s/^views: $corner FAIL //")")
    else
        reasons+=("$corner: openroad stopped with status $status ($(grep -m1 -E '^(Error|\[ERROR)' "$log" || echo 'no error line'))")
    fi
done

# Report
if [ ${#reasons[@]} -gt 0 ]; then
    fail "$(printf '%s; ' "${reasons[@]}" | sed 's/; $//')"
fi
echo "views: tables in $build/views_slow.tsv and $build/views_fast.tsv"
echo "VIEWS PASS"
