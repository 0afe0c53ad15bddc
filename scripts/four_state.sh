#!/usr/bin/env bash
# Four-state reset check

set -u
cd "$(dirname "$0")/.."

rtl_dir=rtl
work=build/ownchecks/four_state
while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl_dir=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        *) echo "four_state: FAIL: unknown option $1"; exit 2 ;;
    esac
done

fail() {
    echo "four_state: FAIL: $*"
    exit 1
}

# Find the tools
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

# List the RTL in the order of design.json, taken from the chosen folder
files=$(python3 - "$rtl_dir" <<'PYTHON'
import json
import os
import sys

folder = sys.argv[1]
for name in json.load(open("design.json"))["files"]:
    path = os.path.join(folder, os.path.relpath(name, "rtl"))
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
    print(path)
PYTHON
) || fail "cannot list the RTL from design.json and $rtl_dir"
echo "four_state: RTL from $rtl_dir, $(echo "$files" | wc -l) files"

# Compile
# Icarus reports every constant part-select in an always_comb as a "sorry", which only widens the sensitivity.
mkdir -p "$work"
image=$work/four_state.vvp
rm -f "$image"
if ! iverilog -g2012 -o "$image" -s four_state_tb tests/cases/four_state_tb.sv $files \
        model/fakeregfile_128x64.sv tests/cases/ICGx2_ASAP7_75t_R.sv > "$work/compile.log" 2>&1; then
    grep -v "constant selects in always_" "$work/compile.log" | tail -n 20
    fail "compilation failed, see $work/compile.log"
fi
[ -f "$image" ] || fail "no simulation image"
echo "four_state: compiled, $(grep -c "constant selects in always_" "$work/compile.log") sensitivity notes"

# Run with the valid bits low, then unknown during reset
status=0
for run in valid_low valid_x; do
    echo "four_state: run $run"
    log=$work/$run.log
    timeout 300 vvp -n "$image" "+$run" > "$log" 2>&1
    code=$?
    grep "^four_state:" "$log"
    if [ $code -ne 0 ]; then
        echo "four_state: FAIL: run $run ended with exit code $code"
        status=1
    elif ! grep -q "^four_state: PASS" "$log" || grep -q "FAIL" "$log"; then
        echo "four_state: FAIL: run $run"
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "four_state: PASS"
else
    echo "four_state: FAIL"
fi
exit $status
