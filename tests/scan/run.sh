#!/usr/bin/env bash
# Scan shift simulation of a gate-level netlist
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/rtxq/6_final.v}
chain_file=${2:-build/rtxq/scan_chains.txt}
out=${SCAN_BUILD:-build/scan}
time_limit=${SCAN_TIME_LIMIT:-1800}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

fail() {
    echo "scan: FAIL $*"
    exit 1
}

# Check the inputs and tools
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chain_file" ] || fail "no chain file $chain_file"
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
)
for model in "${models[@]}"; do
    [ -f "$model" ] || fail "no model $model"
done
mkdir -p "$out"
echo "scan: netlist $netlist, chains $chain_file"

# Map the chains onto the netlist
python3 tests/scan/chain_map.py "$chain_file" "$netlist" "$out/chains.svh" || exit 1

# Rename the kit's scan flip-flops, which scan_flops.v wraps with a Q delay
flops="sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2"
sed -E 's/^module (sg13g2_sdfrbpq?_[12]) \(/module \1_kit (/' "${models[0]}" > "$out/cells.v"
for flop in $flops; do
    grep -q "^module ${flop}_kit (" "$out/cells.v" || fail "the kit has no model of $flop"
done

# Compile
echo "scan: compiling"
start=$(date +%s)
iverilog -g2012 -o "$out/sim" -s scan_tb -I "$out" \
    "$out/cells.v" "${models[@]:1}" tests/scan/scan_flops.v "$netlist" tests/scan/scan_tb.sv \
    > "$out/compile.log" 2>&1 || fail "the simulation does not compile, see $out/compile.log"
echo "scan: compiled in $(( $(date +%s) - start )) s"

# Simulate
echo "scan: simulating"
start=$(date +%s)
timeout "$time_limit" vvp -n "$out/sim" "+seed=${SCAN_SEED:-1}" > "$out/sim.log" 2>&1
status=$?
echo "scan: simulated in $(( $(date +%s) - start )) s"
grep "^scan" "$out/sim.log"
[ $status -ne 124 ] || fail "the simulation ran past $time_limit s"
[ $status -eq 0 ] || fail "the simulation stopped with status $status, see $out/sim.log"
grep -q "^scan: PASS$" "$out/sim.log" || {
    grep -q "^scan: FAIL" "$out/sim.log" || fail "no result in $out/sim.log"
    exit 1
}
