#!/bin/sh
# Test of the hand-off check: a complete set of small stand-in files passes, and a set without one item, with an empty
# item, with an SDC that sources a file, with a GDS that is no stream, or with a chain order without its header fails
set -eu
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
make_set() {
    rm -rf "$1"
    mkdir -p "$1"
    printf '\000\006\000\002\000\003' > "$1/afc_engine.gds"
    echo 'MACRO afc_engine' > "$1/afc_engine.lef"
    echo 'module afc_engine (clk_core);' > "$1/afc_engine.v"
    echo '*SPEF "IEEE 1481-1998"' > "$1/afc_engine.spef"
    printf '# chain position flop inverting\n0 0 u_csr.held_data[0] 1\n' > "$1/afc_engine_scan_chains.txt"
    for mode in func shift; do
        for corner in slow typical fast; do
            printf 'library (x) {\n  cell (afc_engine) {\n  }\n}\n' > "$1/afc_engine_${mode}_${corner}.lib"
        done
        echo 'create_clock -name clk_core -period 1142.8 [get_ports {clk_core}]' > "$1/afc_engine_$mode.sdc"
    done
    for name in make_cell_list.py approved.txt dont_use.txt removed.tsv cell_list_command.txt; do
        echo x > "$1/$name"
    done
}
expect() {
    if python3 scripts/check_handoff.py "$2" > "$work/out.txt" 2>&1; then result=pass; else result=fail; fi
    if [ "$result" != "$1" ]; then
        cat "$work/out.txt"
        echo "test_check_handoff: FAIL: expected $1 on $3"
        exit 1
    fi
    echo "test_check_handoff: $3: $result as expected"
}
make_set "$work/set"
expect pass "$work/set" "complete set"
rm "$work/set/afc_engine_shift_fast.lib"
expect fail "$work/set" "set without the shift view at the fast corner"
make_set "$work/set"
: > "$work/set/afc_engine.spef"
expect fail "$work/set" "set with an empty SPEF"
make_set "$work/set"
echo 'source /opt/helper.tcl' >> "$work/set/afc_engine_func.sdc"
expect fail "$work/set" "set whose func SDC sources a file"
make_set "$work/set"
printf 'GDS' > "$work/set/afc_engine.gds"
expect fail "$work/set" "set whose GDS is not a stream"
make_set "$work/set"
echo '0 0 u_csr.held_data[0] 1' > "$work/set/afc_engine_scan_chains.txt"
expect fail "$work/set" "set whose chain order lacks its header"
echo "test_check_handoff: pass"
