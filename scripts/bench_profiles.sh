#!/usr/bin/env bash
# Bench runs at other profile counts, and at other core clock periods
# Usage: scripts/bench_profiles.sh [--profiles "8 16"] [--runs "csr_reset ..."] [--period NS] [--extra FILE]
#        [--plusargs "+NAME=VALUE ..."] [--work DIR]
# --period runs the core clock at NS instead of design.json's period; the register port clock stays at the bench's 5 ns.
# --extra adds a source file to the bench (a probe such as tests/probes/perform_probe.sv), --plusargs adds arguments to
# every run (such as +watchdog_us=3000 for a slow core clock).

set -u
cd "$(dirname "$0")/.."

profiles="8 16"
runs=""
period=""
extra=""
extra_plusargs=""
work=build/bench_model/profiles
while [ $# -gt 0 ]; do
    case $1 in
        --profiles) profiles=$2; shift 2 ;;
        --runs) runs=$2; shift 2 ;;
        --period) period=$2; shift 2 ;;
        --extra) extra="$extra $2"; shift 2 ;;
        --plusargs) extra_plusargs="$extra_plusargs $2"; shift 2 ;;
        --work) work=$2; shift 2 ;;
        *) echo "bench_profiles: FAIL: unknown option $1"; exit 2 ;;
    esac
done

fail() {
    echo "bench_profiles: FAIL: $*"
    exit 1
}

[ -n "${profiles// /}" ] || fail "no profile count given"

# Run every test that design.json lists unless told otherwise
if [ -z "${runs// /}" ]; then
    runs=$(python3 -c 'import json, re
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(re.search(r"\+test=(\S+)", entry).group(1))') || fail "cannot list the runs of design.json"
fi
[ -n "${runs// /}" ] || fail "no run given"

# Find the tools
for tool in verilator make python3 timeout prlimit; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f tests/cases/ICGx2_ASAP7_75t_R.sv ] || fail "clock gate model tests/cases/ICGx2_ASAP7_75t_R.sv not found"
for file in $extra; do
    [ -f "$file" ] || fail "extra source $file not found"
done
for argument in $extra_plusargs; do
    case $argument in
        +*) ;;
        *) fail "plusarg $argument does not begin with +" ;;
    esac
done

# List the sources of design.json, the package first
sources=$(python3 - <<'PYTHON'
import glob
import json
import sys

design = json.load(open("design.json"))
names = list(design["files"])
for pattern in design["bench"]["files"]:
    found = sorted(glob.glob(pattern))
    if not found:
        sys.exit(f"no file matches {pattern}")
    names += found
if names[0] != "rtl/afc_pkg.sv":
    sys.exit("design.json does not list rtl/afc_pkg.sv first")
print("\n".join(names))
PYTHON
) || fail "cannot list the sources from design.json"
if [ -z "$period" ]; then
    period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
        || fail "cannot read the core clock period from design.json"
fi
python3 -c 'import sys; p = float(sys.argv[1]); sys.exit(0 if 1.1428 <= p <= 1000 else 1)' "$period" 2>/dev/null \
    || fail "core clock period $period ns is not a number from 1.1428 to 1000"
timescale=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])') \
    || fail "cannot read the bench timescale from design.json"
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])') \
    || fail "cannot read the bench top from design.json"

# Take each run's arguments from design.json, or run a test of the bench that design.json leaves out with seed 1
declare -A plusargs
for run in $runs; do
    plusargs[$run]=$(python3 - "$run" <<'PYTHON'
import json
import sys

for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    if f"+test={sys.argv[1]}" in entry.split():
        print(entry)
        break
else:
    print(f"+test={sys.argv[1]} +seed=1")
PYTHON
    ) || fail "cannot read the arguments of run $run"
done

status=0
for count in $profiles; do
    case $count in
        ''|*[!0-9]*) fail "profile count $count is not a number" ;;
    esac
    [ "$count" -ge 4 ] && [ "$count" -le 16 ] || fail "profile count $count is outside 4 to 16"
    folder=$work/n$count
    rm -rf "$folder"
    mkdir -p "$folder"
    start=$SECONDS

    # Copy the package with the profile count changed
    # The bench may not override the engine's parameters and -G reaches only the bench's top, so the count is changed at its source.
    sed -E "s/(localparam int N_PROFILES = )[0-9]+;/\1$count;/" rtl/afc_pkg.sv > "$folder/afc_pkg.sv"
    [ "$(grep -c "localparam int N_PROFILES = $count;" "$folder/afc_pkg.sv")" -eq 1 ] \
        || fail "N_PROFILES not set to $count in the package copy"
    files="$folder/afc_pkg.sv $(echo "$sources" | tail -n +2 | tr '\n' ' ') tests/cases/ICGx2_ASAP7_75t_R.sv $extra"

    # Build the bench
    echo "bench_profiles: N_PROFILES $count, building in $folder"
    if ! verilator --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
            -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$folder/obj" --cc --main --exe \
            --prefix Vbench --top-module "$top" -o bench --x-initial unique --x-assign unique -j 2 \
            --output-groups 2 --output-split-cfuncs 1000 -Imodel -Itb -Irtl $files > "$folder/build.log" 2>&1; then
        tail -n 20 "$folder/build.log"
        fail "Verilator failed at N_PROFILES $count, see $folder/build.log"
    fi
    if ! make -s -C "$folder/obj" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$folder/compile.log" 2>&1; then
        tail -n 20 "$folder/compile.log"
        fail "compilation failed at N_PROFILES $count, see $folder/compile.log"
    fi
    [ -x "$folder/obj/bench" ] || fail "no bench executable at N_PROFILES $count"
    echo "bench_profiles: N_PROFILES $count, built in $((SECONDS - start)) s"

    # Run the bench and judge each run by its last line
    identifier=$(printf '%08x' $((0xAFC00100 | count)))
    identifier_seen=0
    for run in $runs; do
        log=$folder/$run.log
        run_start=$SECONDS
            timeout 900 prlimit --fsize=50000000 --core=0 --stack=1000000000 "$folder/obj/bench" +verilator+seed+1 \
            ${plusargs[$run]} $extra_plusargs +period_ns="$period" > "$log" 2>&1
        code=$?
        summary=$(grep "^BENCH [0-9]* checks" "$log" | tail -n 1)

        # Skip the simulator's closing report, whose lines begin with a dash
        last=$(grep -v "^- " "$log" | tail -n 1)
        verdict=ok
        if [ $code -ne 0 ]; then
            verdict="exit code $code"
        elif [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL\|^%Error\|Assertion failed" "$log"; then
            verdict="no BENCH PASS"
        elif ! grep -q "^BENCH test .*, N_PROFILES $count\$" "$log"; then
            verdict="the bench was not built at N_PROFILES $count"
        elif ! grep "^BENCH test " "$log" | python3 -c 'import re, sys
m = re.search(r"period ([0-9.]+) ns", sys.stdin.read())
sys.exit(0 if m and abs(float(m.group(1)) - float(sys.argv[1])) < 1e-3 else 1)' "$period"; then
            verdict="the run did not apply the core clock period $period ns"
        elif grep "^  identifier " "$log" | grep -qv "^  identifier $identifier\$"; then
            verdict="identifier $(grep "^  identifier " "$log" | head -n 1 | cut -c14-), expected $identifier"
        fi
        grep -q "^  identifier $identifier\$" "$log" && identifier_seen=1
        if [ "$verdict" = ok ]; then
            echo "bench_profiles: N_PROFILES $count, core period $period ns, $run (${plusargs[$run]}): BENCH PASS, ${summary#BENCH }, $((SECONDS - run_start)) s"
        else
            grep -v "^- " "$log" | tail -n 5
            echo "bench_profiles: N_PROFILES $count, core period $period ns, $run (${plusargs[$run]}): FAIL, $verdict, see $log"
            status=1
        fi
    done
    if [ $identifier_seen -eq 0 ]; then
        echo "bench_profiles: N_PROFILES $count: FAIL, no run read the identifier $identifier from the engine"
        status=1
    fi
    echo "bench_profiles: N_PROFILES $count done in $((SECONDS - start)) s"
done

if [ $status -eq 0 ]; then
    echo "bench_profiles: PASS"
else
    echo "bench_profiles: FAIL"
fi
exit $status
