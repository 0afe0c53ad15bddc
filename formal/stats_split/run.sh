#!/usr/bin/env bash
# Drop counter split equivalence

set -u
cd "$(dirname "$0")/../.."

fail() {
    echo "stats_split: FAIL: $*"
    exit 1
}

mode=pass
case ${1:-} in
    "") ;;
    --bad) mode=bad ;;
    --strict) mode=strict ;;
    *) fail "unknown option $1 (use --bad or --strict)" ;;
esac

# Find the tools
for tool in git sby yosys yosys-smtbmc yices-smt2 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

# Extract the unit before the split
# The old unit is renamed so that both units elaborate in one miter.
work=build/formal/stats_split
mkdir -p "$work"
base=ffec50e^
git rev-parse --verify -q "$base^{commit}" >/dev/null || fail "commit $base is not in the history"
git show "$base:rtl/afc_stats.sv" > "$work/afc_stats_old.sv.orig" || fail "cannot read rtl/afc_stats.sv at $base"
sed 's/^module afc_stats (/module afc_stats_old (/' "$work/afc_stats_old.sv.orig" > "$work/afc_stats_old.sv"
[ "$(grep -c '^module afc_stats_old (' "$work/afc_stats_old.sv")" = 1 ] || fail "cannot rename the module at $base"
echo "stats_split: unit before the split taken from $(git rev-parse --short "$base")"

# Alter the new unit for the bad run
# The carry into bit 4 of group 3's incrementer is inverted, which breaks counters 24 to 31 of each space.
if [ "$mode" = bad ]; then
    sed 's/^\( *assign ones_below\[bit_index\] = \)&picked\[bit_index - 1:0\];$/\1(\&picked[bit_index - 1:0]) ^ (group == 3 \&\& bit_index == 4);/' \
        rtl/afc_stats.sv > "$work/afc_stats_bad.sv"
    changed=$(diff rtl/afc_stats.sv "$work/afc_stats_bad.sv" | grep -c '^>')
    [ "$changed" = 1 ] || fail "the altered unit differs in $changed lines instead of 1"
    echo "stats_split: altered unit $work/afc_stats_bad.sv"
fi

# Choose the checks
case $mode in
    pass) tasks="reset read space0 space1" ;;
    bad) tasks="read_bad space0_bad space1_bad" ;;
    strict) tasks="space0_strict" ;;
esac

# Run each check on one core
failed=0
cd formal/stats_split
for task in $tasks; do
    echo "stats_split: $task started"
    log=../../$work/$task.log
    start=$(date +%s)
    timeout 1260 sby -j 1 -f -d "../../$work/$task" stats_split.sby "$task" > "$log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    status=$(awk '{print $1; exit}' "../../$work/$task/status" 2>/dev/null)
    if [ "$code" = 0 ] && [ "$status" = PASS ]; then
        echo "stats_split: $task PASS in $seconds s"
    else
        failed=1
        echo "stats_split: $task ${status:-ERROR} (sby exit $code) in $seconds s, log $work/$task.log"
        grep -E "failed assertion|counterexample trace|DONE" "$log" | sed 's/^SBY [0-9:]* \[[^]]*\] /    /; s#\.\./\.\./##'
    fi
done

# Report
if [ "$failed" = 0 ]; then
    echo "stats_split: PASS, $(echo $tasks | wc -w) checks"
    exit 0
fi
[ "$mode" = pass ] || echo "stats_split: a failure is the expected result of --$mode"
echo "stats_split: FAIL"
exit 1
