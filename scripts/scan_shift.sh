#!/usr/bin/env bash
# Scan shift simulation of every chain
set -u -o pipefail
cd "$(dirname "$0")/.."

build=build/scan
kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
mkdir -p $build

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

# Check the tools and the netlist
for tool in tclsh iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ $# -eq 1 ] || fail "usage: scripts/scan_shift.sh NETLIST"
design=$1
[ -f "$design" ] || fail "no such netlist: $design"

# Trace the chains
echo "scan: tracing the chains of $design"
tclsh tests/scan/scan_chains.tcl "$design" $build/chains.txt || fail "the netlist has a broken chain"
plusargs=()
while read -r chain length invert clock; do
    plusargs+=(+length$chain=$length +invert$chain=$invert)
done < $build/chains.txt

# Rename the cells to their RVT twins
# The kit has Verilog models of its RVT cells only, and LVT and SLVT cells have the same function.
netlist=$build/netlist.v
sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$design" > $netlist

# Compile
echo "scan: compiling with iverilog -g2012"
iverilog -g2012 -o $build/scan.vvp -s scan_shift_tb tests/scan/scan_shift_tb.sv $netlist macros/*.sv \
    $kit/asap7sc7p5t_*.v $kit/empty.v > $build/compile.log 2>&1
status=$?
grep -v -e 'sorry: constant selects in always_\* processes' -e 'sorry: ifnone with an edge-sensitive path' \
    $build/compile.log | head -n 60
[ $status -eq 0 ] || fail "iverilog could not compile the netlist (exit $status, log $build/compile.log)"

# Shift
echo "scan: shifting with scan_en high"
timeout 1200 vvp -n $build/scan.vvp "${plusargs[@]}" > $build/run.log 2>&1
status=$?
cat $build/run.log
[ $status -eq 0 ] || fail "vvp ended with exit $status (124 is the time-out)"
verdict=$(grep -E '^SCAN (PASS|FAIL)' $build/run.log | tail -n 1)
[ -n "$verdict" ] || fail "the simulation printed no verdict"
[ "$verdict" = "SCAN PASS" ]
