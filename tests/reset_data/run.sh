#!/usr/bin/env bash
# Reset assertions taken as data by the other clock's registers: the APB
# clock against the core reset, and the core clock against the APB reset
set -uo pipefail
cd "$(dirname "$0")/../.."

design=${1:-design.json}
out=${RESET_DATA_BUILD:-build/reset_data}
time_limit=${RESET_DATA_TIME_LIMIT:-600}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

fail() {
    echo "reset_data: FAIL $*"
    exit 1
}

# Check the inputs and tools
for tool in yosys python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$design" ] || fail "no design file $design"
field() {
    python3 -c "import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]); print(' '.join(value) if isinstance(value, list) else value or '')" "$design" "$1"
}
top=$(field top) || fail "cannot read $design"
files=$(field files) || fail "cannot read $design"
macros=$(field macros) || fail "cannot read $design"
[ -n "$top" ] && [ -n "$files" ] || fail "$design names no top or no files"

# Pass the design's own defines, which set the slot count and the cell name
options=()
for define in $(field defines); do
    options+=(-D "$define")
done
for include in $(field inc); do
    options+=(-I "$include")
done
for file in $files; do
    [ -f "$file" ] || fail "no source $file"
done

# Read the clock gate and the macros as kit cells
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $macros; do
    libraries+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
script=""
for library in "${libraries[@]}"; do
    [ -f "$library" ] || fail "no library $library"
    script="$script read_liberty -lib $library;"
done

# Drop the assertions, which add no register, because read_slang cannot
# elaborate their system functions
script="$script read_slang --ignore-assertions ${options[*]} $files --top $top;"

# Keep each register under the name of the net that it drives
mkdir -p "$out"
netlist=$out/$top.json
rm -f "$netlist"
script="$script hierarchy -top $top -purge_lib; proc; rename -wire t:*ff*; flatten; opt_clean; write_json $netlist"

# Elaborate
echo "reset_data: elaborating $top from $design ${options[*]:-with the default slot count}"
start=$(date +%s)
timeout "$time_limit" yosys -q -l "$out/yosys.log" -p "$script" > /dev/null 2>&1
status=$?
[ $status -ne 124 ] || fail "yosys ran past $time_limit s"
[ $status -eq 0 ] || fail "yosys stopped with status $status, see $out/yosys.log"
[ -s "$netlist" ] || fail "yosys wrote no netlist"
echo "reset_data: elaborated in $(( $(date +%s) - start )) s"

# Check the data cones in both directions
failed=0
for direction in pclk:rst_n clk:presetn; do
    clock=${direction%%:*}
    reset=${direction##*:}
    log=$out/check_${clock}_${reset}.log
    echo "reset_data: $clock registers against $reset"
    timeout "$time_limit" python3 tests/reset_data/check.py "$netlist" "$design" "$clock" "$reset" | tee "$log"
    status=${PIPESTATUS[0]}
    [ $status -ne 124 ] || fail "the check of $clock against $reset ran past $time_limit s"
    if [ $status -ne 0 ] || ! tail -n 1 "$log" | grep -q "^reset_data: PASS$"; then
        echo "reset_data: $clock against $reset failed, see $log"
        failed=1
    fi
done
[ $failed -eq 0 ] || fail "in at least one direction"
echo "reset_data: PASS in both directions"
