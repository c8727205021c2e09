#!/usr/bin/env bash
# CI stages, independent ones side by side
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-2}
limit=${CI_STAGE_TIMEOUT:-3000}
logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.rc "$logs"/*.log

# stage and the stages it waits for
declare -A needs=(
    [reference-model]=""
    [lint]=""
    [pins-check]=""
    [pins-check-negative]=""
    [timing-check-negative]=""
    [test-model]="reference-model"
    [unit]="reference-model"
    [sim-build]="reference-model"
    [sim]="sim-build"
    [synth]=""
    [pack]="synth"
    [negatives]="reference-model sim-build"
)
order=(reference-model synth lint pins-check pins-check-negative timing-check-negative test-model unit sim-build sim pack
    negatives)

declare -A state started
for stage in "${order[@]}"; do state[$stage]=pending; done

run_stage() {
    local stage=$1
    timeout "$limit" make --no-print-directory "$stage" >"$logs/$stage.log" 2>&1
    echo $? >"$logs/$stage.rc"
}

running=0
while :; do
    # collect finished stages
    for stage in "${order[@]}"; do
        if [ "${state[$stage]}" = running ] && [ -f "$logs/$stage.rc" ]; then
            rc=$(cat "$logs/$stage.rc")
            seconds=$(( $(date +%s) - started[$stage] ))
            if [ "$rc" = 0 ]; then
                state[$stage]=passed
                printf 'pass  %-22s %5ds\n' "$stage" "$seconds"
            else
                state[$stage]=failed
                reason="exit $rc"
                [ "$rc" = 124 ] && reason="timed out after ${limit}s"
                printf 'FAIL  %-22s %5ds  %s, see %s\n' "$stage" "$seconds" "$reason" "$logs/$stage.log"
            fi
            running=$((running - 1))
        fi
    done

    # start what is ready
    waiting=0
    for stage in "${order[@]}"; do
        [ "${state[$stage]}" = pending ] || continue
        waiting=1
        ready=1
        for need in ${needs[$stage]}; do
            case ${state[$need]} in
                passed) ;;
                failed|blocked)
                    state[$stage]=blocked
                    printf 'FAIL  %-22s        not run, %s failed\n' "$stage" "$need"
                    ready=0
                    break
                    ;;
                *) ready=0 ;;
            esac
        done
        if [ $ready = 1 ] && [ $running -lt "$jobs" ]; then
            state[$stage]=running
            started[$stage]=$(date +%s)
            running=$((running + 1))
            run_stage "$stage" &
        fi
    done

    [ $waiting = 0 ] && [ $running = 0 ] && break
    sleep 2
done
wait

passed=0
failed=0
for stage in "${order[@]}"; do
    if [ "${state[$stage]}" = passed ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
