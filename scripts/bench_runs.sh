#!/usr/bin/env bash
# The project's own runs of the locked testbench beside the twelve that the sign-off command runs: each named
# case file of tests/cases, with the RTL of the folder given (default rtl), the bench tb/eigg_eq_tb.sv, and the
# simulator command that the caller gives, at the core period of design.json. The runs go side by side, one
# log each in the output folder, and verdicts.txt holds a line per run. A run passes only if the simulator
# exits 0, no line says BENCH FAIL and the last line of its log is BENCH PASS. A missing case file or RTL
# folder, a run that fails, crashes or outlasts the time limit, or a log without the verdict fails the run,
# and any failed run fails the script. Run from the repository root:
#   scripts/bench_runs.sh --simulator 'COMMAND' --out DIR [--rtl DIR] [--seconds N] NAME...
set -uo pipefail
simulator=
out=
rtl=rtl
seconds=600
while [ $# -gt 0 ]; do
    case $1 in
        --simulator) simulator=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --rtl) rtl=$2; shift 2 ;;
        --seconds) seconds=$2; shift 2 ;;
        --) shift; break ;;
        -*) echo "FAIL  unknown option $1"; exit 2 ;;
        *) break ;;
    esac
done
[ -n "$simulator" ] && [ -n "$out" ] || { echo "FAIL  --simulator and --out are needed"; exit 2; }
[ $# -gt 0 ] || { echo "FAIL  no run named"; exit 2; }
[ -d "$rtl" ] && compgen -G "$rtl/*.sv" >/dev/null || { echo "FAIL  no RTL in $rtl"; exit 1; }
period=$(python3 -c 'import json; print([c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk"][0])') \
    || { echo "FAIL  design.json gives no core clock period"; exit 1; }

rm -rf "$out"
mkdir -p "$out"
: > "$out/verdicts.txt"

run() {
    local name=$1 case_file=tests/cases/$1.txt log=$out/$1.log status verdict last
    if [ ! -f "$case_file" ]; then
        echo "FAIL  $name: no case file $case_file"
        return 1
    fi
    # shellcheck disable=SC2086
    timeout "$seconds" $simulator "$rtl"/*.sv tb/eigg_eq_tb.sv --top eigg_eq_tb +case="$case_file" +period_ns="$period" \
        > "$log" 2>&1
    status=$?
    verdict=$(grep -m1 -o 'BENCH FAIL.*' "$log")
    last=$(grep -v '^[[:space:]]*$' "$log" | tail -1)
    if [ "$status" -eq 124 ]; then
        echo "FAIL  $name: timed out after $seconds s"
    elif [ -n "$verdict" ]; then
        echo "FAIL  $name: $verdict"
    elif [ "$status" -ne 0 ]; then
        echo "FAIL  $name: the simulator exited with $status (see $log)"
    elif [ "$last" != "BENCH PASS" ]; then
        echo "FAIL  $name: the log does not end with BENCH PASS (see $log)"
    else
        echo "PASS  $name: $(grep -m1 -o '[0-9]* LLR beats in [0-9]* blocks checked.*' "$log")"
        return 0
    fi
    return 1
}

pids=()
for name in "$@"; do
    run "$name" > "$out/$name.verdict" &
    pids+=($!)
done
failed=0
for index in "${!pids[@]}"; do
    wait "${pids[$index]}" || failed=1
    cat "$out/${*:$((index + 1)):1}.verdict" >> "$out/verdicts.txt"
done
cat "$out/verdicts.txt"
[ "$(grep -c '^PASS' "$out/verdicts.txt")" -eq $# ] || failed=1
exit $failed
