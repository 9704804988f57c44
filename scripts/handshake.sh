#!/usr/bin/env bash
# Register handshake and release slot checks on the RTL
set -u -o pipefail
cd "$(dirname "$0")/.."

kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell

fail() {
    echo "HANDSHAKE FAIL: $*"
    exit 1
}

# Check the tools
for tool in verilator make c++ python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
echo "handshake: $(verilator --version)"

# Collect the design
design=${1:-rtl}
design=${design%/}
[ -d "$design" ] || fail "no such RTL folder: $design"
rtl=("$design"/*.sv)
[ -f "${rtl[0]}" ] || fail "no .sv files in $design"
[ -f $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v ] || fail "no kit cell models in $kit"
build=build/handshake/$(echo "$design" | sed -e 's|^\./||' -e 's|^/*||' -e 's|[/.]|_|g')
mkdir -p $build/logs
echo "handshake: RTL from $design/ (${#rtl[@]} files), build folder $build"

# Read the bench runs
plusargs=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')) \
    || fail "cannot read the bench plusargs from design.json"
[ ${#plusargs[@]} -gt 0 ] || fail "design.json lists no bench runs"
[[ " ${plusargs[*]} " == *" +test=slot_check "* ]] || fail "design.json lists no +test=slot_check run for the slot probe"

# Translate the bench with the handshake checker bound into rfa_regs and the slot probe into rfa_fence
# The flags follow the sign-off bench build. The kit model supplies the clock gate cell.
echo "handshake: translating with verilator, handshake checker and slot probe bound in"
start=$SECONDS
rm -f $build/obj/bench
timeout 600 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $build/obj --cc --main --exe \
    --prefix Vbench --top-module avellino_rfa_tb -o bench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 \
    $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v macros/*.sv "${rtl[@]}" tb/*.sv tests/handshake/handshake_checker.sv \
    tests/slot_probe/slot_probe.sv \
    > $build/translate.log 2>&1
status=$?
grep -E '^%Error' $build/translate.log | head -n 20
[ $status -eq 0 ] || fail "verilator could not translate the bench (exit $status, log $build/translate.log)"

# Compile
jobs=${HANDSHAKE_JOBS:-4}
echo "handshake: compiling with $jobs jobs"
timeout 1200 make -s -C $build/obj -f Vbench.mk -j $jobs OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    > $build/compile.log 2>&1
status=$?
grep -E 'error:' $build/compile.log | head -n 20
[ $status -eq 0 ] && [ -x $build/obj/bench ] || fail "the bench did not compile (exit $status, log $build/compile.log)"
echo "handshake: built in $((SECONDS - start)) s"

# Run every bench test
# Release, the longest run, takes a few seconds, so 120 s means a hung run.
passed=0
failed=0
misses=()
count=0
for plusarg in "${plusargs[@]}"; do
    count=$((count + 1))
    name=${plusarg#+test=}
    log=$build/logs/$name.log
    start=$SECONDS
    timeout 120 $build/obj/bench +verilator+seed+1 $plusarg +period_ns=1.111 > $log 2>&1
    status=$?
    checker=$(grep -m 1 'register handshake:' $log)
    error=$(grep -m 1 '^ERROR' $log)
    if [ $status -eq 124 ]; then
        verdict="timed out"
    elif [ $status -ne 0 ]; then
        verdict="ended with exit $status"
    elif [ -n "$checker" ]; then
        verdict="checker failure: $checker"
    elif grep -q '^BENCH FAIL' $log; then
        verdict="BENCH FAIL: $error"
    elif grep -q '^BENCH PASS' $log; then
        verdict="BENCH PASS"
    else
        verdict="printed neither BENCH PASS nor BENCH FAIL"
    fi
    echo "handshake: run $count of ${#plusargs[@]}, $plusarg: $verdict ($((SECONDS - start)) s, log $log)"
    if [ "$verdict" = "BENCH PASS" ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        misses+=("$name")
    fi
done

# Read the slot probe counts of +test=slot_check
probe_reached=1
probe=$(grep -m 1 '^SLOT PROBE ' $build/logs/slot_check.log)
read -r scanner acknowledgment reuse < <(echo "$probe" | sed -n -E \
    's/^SLOT PROBE scanner ([0-9]+) acknowledgment ([0-9]+) reuse ([0-9]+)$/\1 \2 \3/p')
if [ -z "${reuse:-}" ]; then
    echo "handshake: slot probe printed no counts in +test=slot_check"
    probe_reached=0
else
    echo "handshake: slot probe in +test=slot_check: $scanner scanner picks passed over a slot under check," \
        "$acknowledgment checks failed with the ack count reaching the snapshot at the edge after the table read," \
        "$reuse releases took a slot freed at the edge before"
    for count in $scanner $acknowledgment $reuse; do
        [ $count -gt 0 ] || probe_reached=0
    done
fi

# Report
echo "handshake: $passed passed, $failed failed"
[ $failed -eq 0 ] || fail "$failed of ${#plusargs[@]} runs failed: ${misses[*]}"
[ $probe_reached -eq 1 ] || fail "+test=slot_check did not reach every release slot situation (scanner ${scanner:-none}, acknowledgment ${acknowledgment:-none}, reuse ${reuse:-none})"
echo "HANDSHAKE PASS: register handshake held in ${#plusargs[@]} runs, slot probe counts $scanner, $acknowledgment and $reuse"
