#!/usr/bin/env bash
# Four-state check of the control outputs
set -u -o pipefail
cd "$(dirname "$0")/.."

build=build/xcheck
kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
mkdir -p $build

fail() {
    echo "XCHECK FAIL: $*"
    exit 1
}

# Check the tools
for tool in iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
echo "xcheck: $(iverilog -V 2>&1 | head -n 1)"

# Collect the design
design=${1:-rtl}
if [ -d "$design" ]; then
    sources=("$design"/*.sv macros/*.sv $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v)
    echo "xcheck: RTL from $design/ ($(ls "$design"/*.sv | wc -l) files) with the SRAM models and the kit clock gate"
elif [ -f "$design" ]; then
    # The kit has Verilog models of its RVT cells only. LVT and SLVT cells have the same
    # function, so the netlist is simulated with every cell renamed to its RVT twin.
    netlist=$build/netlist.v
    sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$design" > $netlist || fail "cannot read $design"
    sources=($netlist macros/*.sv $kit/asap7sc7p5t_*.v $kit/empty.v)
    echo "xcheck: netlist $design ($(grep -c '_ASAP7_75t_' $netlist) cell lines) with the kit cell models"
else
    fail "no such netlist or RTL folder: $design"
fi

# Compile
# Concurrent assertions are left out because Icarus simulates none of them.
echo "xcheck: compiling with iverilog -g2012 -gno-assertions"
iverilog -g2012 -gno-assertions -o $build/xcheck.vvp -s xcheck_tb \
    tests/xcheck/xcheck_tb.sv "${sources[@]}" > $build/compile.log 2>&1
status=$?
grep -v -e 'sorry: constant selects in always_\* processes' -e 'sorry: ifnone with an edge-sensitive path' \
    $build/compile.log | head -n 60
if [ $status -ne 0 ]; then
    fail "iverilog could not compile the design (exit $status, log $build/compile.log)"
fi

# Simulate
echo "xcheck: simulating"
timeout 600 vvp -n $build/xcheck.vvp > $build/run.log 2>&1
status=$?
cat $build/run.log
if [ $status -ne 0 ]; then
    fail "vvp ended with exit $status (124 is the time-out)"
fi
verdict=$(grep -E '^XCHECK (PASS|FAIL)' $build/run.log | tail -n 1)
if [ -z "$verdict" ]; then
    fail "the simulation printed no verdict"
fi
[ "$verdict" = "XCHECK PASS" ]
