#!/usr/bin/env bash
# Drop counter saturation proof

set -u
cd "$(dirname "$0")/../.."

fail() {
    echo "stats_saturation: FAIL: $*"
    exit 1
}

mode=pass
case ${1:-} in
    "") ;;
    --bad) mode=bad ;;
    *) fail "unknown option $1 (use --bad)" ;;
esac

# Find the tools
for tool in sby yosys yosys-smtbmc yices-smt2 timeout diff; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

work=build/formal/stats_saturation
mkdir -p "$work" || fail "cannot create $work"

# Make the counters wrap for the bad run
# The saturating OR is dropped from the incrementer, so a drop at 0xFFFFFFFF gives 0 in every group of both spaces.
if [ "$mode" = bad ]; then
    line='^\( *assign incremented = \)(picked ^ ones_below) | {32{&picked}};$'
    [ "$(grep -c "$line" rtl/afc_stats.sv)" = 1 ] || fail "the saturating incrementer line is not in rtl/afc_stats.sv"
    sed "s/$line/\1picked ^ ones_below;/" rtl/afc_stats.sv > "$work/afc_stats_bad.sv"
    changed=$(diff rtl/afc_stats.sv "$work/afc_stats_bad.sv" | grep -c '^>')
    removed=$(diff rtl/afc_stats.sv "$work/afc_stats_bad.sv" | grep -c '^<')
    [ "$changed" = 1 ] && [ "$removed" = 1 ] || fail "the altered unit differs in $changed lines instead of 1"
    echo "stats_saturation: altered unit $work/afc_stats_bad.sv"
    diff rtl/afc_stats.sv "$work/afc_stats_bad.sv" | sed 's/^/    /'
fi

# Choose the checks
# The bad run must fail both step checks with a trace, and its drop and read checks do not see the change.
case $mode in
    pass)
        tasks="drop read space0 space1"
        must_fail=""
        ;;
    bad)
        tasks="drop_bad read_bad space0_bad space1_bad"
        must_fail="space0_bad space1_bad"
        ;;
esac

# Run each check on one core
wrong=0
cd formal/stats_saturation
for task in $tasks; do
    echo "stats_saturation: $task started"
    log=../../$work/$task.log
    start=$(date +%s)
    timeout 360 sby -j 1 -f -d "../../$work/$task" stats_saturation.sby "$task" > "$log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    status=$(awk '{print $1; exit}' "../../$work/$task/status" 2>/dev/null)
    expected=PASS
    case " $must_fail " in
        *" $task "*) expected=FAIL ;;
    esac
    if [ "$expected" = PASS ] && [ "$code" = 0 ] && [ "$status" = PASS ]; then
        echo "stats_saturation: $task PASS in $seconds s"
    elif [ "$expected" = FAIL ] && [ "$code" = 2 ] && [ "$status" = FAIL ] && grep -q "failed assertion" "$log"; then
        echo "stats_saturation: $task FAIL as expected in $seconds s, log $work/$task.log"
        grep -E "failed assertion|counterexample trace" "$log" | sed 's/^SBY [0-9:]* \[[^]]*\] /    /; s#\.\./\.\./##'
    else
        wrong=1
        echo "stats_saturation: $task ${status:-ERROR} (sby exit $code, expected $expected) in $seconds s, log $work/$task.log"
        grep -E "ERROR|failed assertion|counterexample trace|DONE" "$log" | sed 's/^SBY [0-9:]* \[[^]]*\] /    /; s#\.\./\.\./##'
    fi
done

# Report
[ "$wrong" = 0 ] || fail "$mode run did not give the expected result"
if [ "$mode" = bad ]; then
    echo "stats_saturation: PASS, the wrapping counter fails $(echo $must_fail | wc -w) of $(echo $tasks | wc -w) checks"
else
    echo "stats_saturation: PASS, $(echo $tasks | wc -w) checks"
fi
exit 0
