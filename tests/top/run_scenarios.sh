#!/usr/bin/env bash
# Run the top-level scenarios in parallel: run_scenarios.sh BINARY LIST short|long JOBS LOGDIR TIMEOUT
set -u
binary=$1
list=$2
length=$3
jobs=$4
logs=$5
limit=$6
mkdir -p "$logs"

run_one() {
    local name=$1 scenario=$2 action=$3 extra=$4
    shift 4
    local log=$logs/$name.log
    local coverage=() delays=()
    if [ -n "${COVERAGE:-}" ]; then
        coverage=(+verilator+coverage+file+"$logs/$name.dat")
    fi
    if [ -n "${LANE_DELAYS:-}" ]; then
        delays=(+lane_delays="$LANE_DELAYS")
    fi
    if [ -n "${CASE_DELAY:-}" ]; then
        delays+=(+case_delay="$CASE_DELAY")
    fi
    # SIM_PLUSARGS go to every case, for example +delay_tap_ps=20
    delays+=(${SIM_PLUSARGS:-})
    if [ ! -f "tests/cases/$scenario" ]; then
        echo "missing case file tests/cases/$scenario" > "$log"
        echo "FAIL $name: missing case file tests/cases/$scenario"
        return
    fi
    rm -rf "$logs/$name".trace*
    timeout "$limit" "$binary" +scn="tests/cases/$scenario" +action="$action" +extra_columns="$extra" \
        +run_name="$name" +log_dir="$logs" "${delays[@]}" "$@" "${coverage[@]}" > "$log" 2>&1
    local status=$?
    # A trace left by the bench is compared with its slots, and a trace action must leave one
    local trace traces=0 traced=ok
    for trace in $(sed -n 's/^TRACE DUMP //p' "$log"); do
        traces=$((traces + 1))
        python3 scripts/trace_check.py "$trace" >> "$log" 2>&1 || traced=failed
    done
    if [ "$action" = trace ] && [ $traces -eq 0 ]; then
        traced=missing
    fi
    # The lane eyes that the bench printed are worked out again from the lane delays
    local eyed=ok
    python3 tests/top/eye_check.py "$log" >> "$log" 2>&1 || eyed=failed
    if [ $status -eq 0 ] && grep -q "^TEST PASSED" "$log" && [ $traced = ok ] && [ $eyed = ok ]; then
        echo "PASS $name"
    elif [ $status -eq 0 ] && [ $traced != ok ]; then
        echo "FAIL $name: trace check $traced, $(grep -m1 "^TRACE MISMATCH\|^TRACE CHECK FAILED" "$log")"
    elif [ $status -eq 0 ] && [ $eyed != ok ]; then
        echo "FAIL $name: $(grep -m1 "^EYE CHECK FAILED" "$log")"
    elif [ $status -eq 124 ]; then
        echo "FAIL $name: timed out after $limit s"
    else
        local first
        first=$(grep -m1 "^TEST FAILED" "$log" || true)
        [ -n "$first" ] || first="exit status $status, $(tail -n 1 "$log")"
        echo "FAIL $name: $first"
    fi
}
export -f run_one
export logs limit binary

results=$logs/results.txt
grep -v '^#' "$list" | grep -v '^[[:space:]]*$' | while read -r name scenario action short long options; do
    [ -n "${ONLY:-}" ] && [ "$name" != "$ONLY" ] && continue
    extra=$short
    if [ "$length" = long ]; then
        extra=$long
        # a case file of its own for the long run takes the place of the extra columns
        if [ -f "tests/cases/${scenario%.scn}_long.scn" ]; then
            scenario=${scenario%.scn}_long.scn
            extra=0
        fi
    fi
    # xargs -L joins a line that ends in a blank to the next one
    echo "$name $scenario $action $extra ${options:-}" | sed -e 's/[[:space:]]*$//'
done | xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' run_one | tee "$results"

# A case on the list of known misses must fail for its listed reason (README, Known issues)
python3 tests/top/known_misses.py "$results" tests/top/known_misses.txt
