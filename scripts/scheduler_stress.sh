#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
source scripts/simulation_steps.sh

bench=tb/tcd_scheduler_stress_tb.sv
top=tcd_scheduler_stress_tb
cells=$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v
out=build/scheduler-stress
parallel=4

require_tools verilator python3 awk grep timeout || exit 2
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]') || exit 2
if [ ${#rtl[@]} -eq 0 ]; then
    echo "$caller: design.json lists no design files"
    exit 2
fi
require_files "${rtl[@]}" "${macro_models[@]}" "$cells" "$bench" || exit 2

# cases: name, engines, expected verdict, plusargs
# A pass4 case must also bring some port to four ready windows. Two engines
# are fully loaded by disables 256 cycles apart, so the last case must fail,
# which shows that the checks can fail.
cases=(
    "engines2-scenario3 2 pass +scenario=3 +variants=20 +length=1000000"
    "engines2-scenario4 2 pass +scenario=4 +variants=20 +length=1000000 +seed=3"
    "engines2-scenario5-seed1 2 pass +scenario=5 +length=5000000 +seed=1"
    "engines2-scenario5-seed2 2 pass +scenario=5 +length=5000000 +seed=2"
    "engines2-scenario5-seed3 2 pass +scenario=5 +length=5000000 +seed=3"
    "engines2-scenario5-seed4 2 pass +scenario=5 +length=5000000 +seed=4"
    "engines2-scenario6-seed1 2 pass +scenario=6 +length=5000000 +seed=1"
    "engines2-scenario6-seed2 2 pass +scenario=6 +length=5000000 +seed=2"
    "engines2-scenario6-seed3 2 pass +scenario=6 +length=5000000 +seed=3"
    "engines2-scenario6-seed4 2 pass +scenario=6 +length=5000000 +seed=4"
    "engines2-scenario7 2 pass4 +scenario=7 +variants=13056"
    "engines2-scenario1 2 pass +scenario=1 +variants=96"
    "engines2-scenario2 2 pass +scenario=2 +length=1000"
    "engines3-scenario1 3 pass +scenario=1 +variants=96"
    "engines3-scenario2 3 pass +scenario=2 +length=400"
    "engines3-scenario3 3 pass +scenario=3 +variants=10 +length=200000"
    "engines3-scenario4 3 pass +scenario=4 +variants=10 +length=200000 +seed=3"
    "engines3-scenario5 3 pass +scenario=5 +length=2000000 +seed=1"
    "engines3-scenario6 3 pass +scenario=6 +length=2000000 +seed=1"
    "engines3-scenario7 3 pass +scenario=7 +variants=5760"
    "engines4-scenario1 4 pass +scenario=1 +variants=96"
    "engines4-scenario2 4 pass +scenario=2 +length=400"
    "engines4-scenario3 4 pass +scenario=3 +variants=10 +length=200000"
    "engines4-scenario4 4 pass +scenario=4 +variants=10 +length=200000 +seed=3"
    "engines4-scenario5 4 pass +scenario=5 +length=2000000 +seed=1"
    "engines4-scenario6 4 pass +scenario=6 +length=2000000 +seed=1"
    "engines2-scenario3-disable256 2 fail +scenario=3 +variants=5 +length=200000 +disable_period=256"
)

start=$(date +%s)

# build
for engines in 2 3 4; do
    mkdir -p "$out/engines$engines"
    verilate "$out/engines$engines" "$top" -j "$parallel" --assert -GENGINES="$engines" \
        "${rtl[@]}" "${macro_models[@]}" "$cells" "$bench" || exit 1
done
echo "built in $(( $(date +%s) - start )) s"

# runs
# The error limit is raised so that a failing run goes on to print its
# summary. A run that hangs is stopped after ten minutes and fails.
run_case() {
    local name=$1 engines=$2
    shift 3
    local begin
    begin=$(date +%s.%N)
    timeout 600 "$out/engines$engines/obj/$top" "$@" +verilator+error+limit+1000000000 >"$out/runs/$name.log" 2>&1
    echo $? >"$out/runs/$name.code"
    awk "BEGIN { print $(date +%s.%N) - $begin }" >"$out/runs/$name.seconds"
}

rm -rf "$out/runs"
mkdir -p "$out/runs"
for entry in "${cases[@]}"; do
    while [ "$(jobs -r -p | wc -l)" -ge "$parallel" ]; do
        wait -n
    done
    run_case $entry &
done
wait

# verdicts
field() {
    awk -v key="$2" '{ for (i = 2; i < NF; i += 2) if ($i == key) { print $(i + 1); exit } }' <<<"$1"
}

keys=(engines disable_period cycles dispatches budget max_d_a0 over_budget lost_events lost_symbols tail_lost
    mismatches bad_counts stimulus_rule_violations model_errors occupancy4_runs)
passed=0
failed=0
for entry in "${cases[@]}"; do
    read -r name engines expected plusargs <<<"$entry"
    log=$out/runs/$name.log
    code=$(cat "$out/runs/$name.code" 2>/dev/null || echo none)
    seconds=$(cat "$out/runs/$name.seconds" 2>/dev/null || echo 0)
    period=$(sed -n 's/.*+disable_period=\([0-9]*\).*/\1/p' <<<"$plusargs")
    summary=$(grep '^SUMMARY ' "$log" 2>/dev/null)
    declare -A value=()
    reason=
    faults=()

    # summary line
    if [ "$code" != 0 ]; then
        reason="exit code $code, see $log"
    elif [ "$(grep -c '^SUMMARY ' <<<"$summary")" -ne 1 ]; then
        reason="no single summary line in $log"
    else
        for key in "${keys[@]}"; do
            value[$key]=$(field "$summary" "$key")
            if ! [[ ${value[$key]} =~ ^-?[0-9]+$ ]]; then
                reason="summary field $key cannot be read in $log"
                break
            fi
        done
    fi
    if [ -z "$reason" ] && { [ "${value[engines]}" -ne "$engines" ] || [ "${value[disable_period]}" -ne "${period:-${value[disable_period]}}" ]; }; then
        reason="summary of engines ${value[engines]}, disable period ${value[disable_period]} in $log"
    fi
    if [ -z "$reason" ] && [ "${value[dispatches]}" -eq 0 ]; then
        reason="no window dispatched in $log"
    fi

    # faults of the scheduler
    if [ -z "$reason" ]; then
        queue_full=$(grep -c 'ready queue full' "$log")
        other_errors=$(grep -E '%Error|%Fatal' "$log" | grep -c -v 'ready queue full')
        [ "$queue_full" -gt 0 ] && faults+=("queue_full $queue_full")
        [ "${value[max_d_a0]}" -gt "${value[budget]}" ] && faults+=("max_d_a0 ${value[max_d_a0]}")
        for key in over_budget lost_events lost_symbols tail_lost mismatches bad_counts; do
            [ "${value[$key]}" -gt 0 ] && faults+=("$key ${value[$key]}")
        done
        if [ "${value[stimulus_rule_violations]}" -gt 0 ] || [ "${value[model_errors]}" -gt 0 ] || [ "$other_errors" -gt 0 ]; then
            reason="stimulus_rule_violations ${value[stimulus_rule_violations]} model_errors ${value[model_errors]} other_errors $other_errors"
        fi
    fi

    # four ready windows
    occupancy=$(field "$summary" max_occupancy)
    if [ -z "$reason" ] && [ "$expected" = pass4 ] && ! [[ $occupancy =~ 4 ]]; then
        faults+=("no port at occupancy 4, max_occupancy $occupancy")
    fi

    if [ -z "$reason" ] && [ "$expected" != fail ] && [ ${#faults[@]} -gt 0 ]; then
        reason="${faults[*]}"
    elif [ -z "$reason" ] && [ "$expected" = fail ] && [ ${#faults[@]} -eq 0 ]; then
        reason="expected failure not seen, max_d_a0 ${value[max_d_a0]} occupancy $occupancy"
    fi

    if [ -n "$reason" ]; then
        failed=$((failed + 1))
        printf 'FAIL %-30s %6.1f s  %s\n' "$name" "$seconds" "$reason"
    elif [ "$expected" = fail ]; then
        passed=$((passed + 1))
        printf 'PASS %-30s %6.1f s  expected failure seen: %s\n' "$name" "$seconds" "${faults[*]}"
    else
        passed=$((passed + 1))
        printf 'PASS %-30s %6.1f s  cycles %s windows %s max_d_a0 %s occupancy %s' "$name" "$seconds" \
            "${value[cycles]}" "${value[dispatches]}" "${value[max_d_a0]}" "$occupancy"
        [ "$expected" = pass4 ] && printf ', 4 in %s of %s runs' "${value[occupancy4_runs]}" "$(field "$summary" runs)"
        printf '\n'
    fi
    unset value
done

echo "$passed passed, $failed failed, $(( $(date +%s) - start )) s, logs in $out/runs"
if [ $failed -ne 0 ]; then
    echo "$caller: FAIL"
    exit 1
fi
echo "$caller: PASS"
