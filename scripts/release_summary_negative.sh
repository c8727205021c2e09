#!/usr/bin/env bash
# Release summary of the parts that run beside place and route, on good and bad logs from tests/cases
set -u
cd "$(dirname "$0")/.."
work=build/release_summary
failures=0

# part, log (none for a part that left no log), exit status expected, text its summary line must hold
check() {
    local part=$1 log=$2 expected=$3 reason=$4 status line
    rm -rf "$work/logs"
    mkdir -p "$work/logs"
    echo 0 > "$work/logs/$part.rc"
    [ "$log" = none ] || cp "$log" "$work/logs/$part.log"
    python3 scripts/release_summary.py "$work/logs" --parts "$part" \
        --mutant-table tests/cases/release_mutant_table.tsv > "$work/case.txt" 2>&1
    status=$?
    line=$(grep -E "^(pass|FAIL) +$part " "$work/case.txt")
    if [ "$status" != "$expected" ] || ! grep -qF -- "$reason" <<< "$line"; then
        echo "NOT AS EXPECTED $part on $log (status $status, expected $expected with '$reason')"
        cat "$work/case.txt"
        failures=$((failures + 1))
    elif [ "$expected" = 0 ]; then
        echo "accepted $part on $log: $line"
    else
        echo "rejected $part on $log: $line"
    fi
}

check mutants tests/cases/release_good_mutants.log 0 "14 of 14 rows caught, 1 equivalent (M006)"
check mutants tests/cases/release_bad_mutants_survived.log 1 "1 rows not caught (M012)"
check mutants tests/cases/release_bad_mutants_dropped.log 1 "13 rows run and 1 equivalent, but"
check mutants none 1 "missing log"

check unit-sdram_controller-long tests/cases/release_good_sdram_long.log 0 "16 passed, 0 failed"
check unit-sdram_controller-long tests/cases/release_bad_sdram_long_short.log 1 "no line matches '^PASS live_region_full_stop$'"
check unit-sdram_controller-long none 1 "missing log"

check train-long tests/cases/release_good_train_long.log 0 "least margin"
check train-long tests/cases/release_bad_train_long_margin.log 1 "figure script: [margin]: lane 7 margin"
check train-long tests/cases/release_bad_train_long_sweep.log 1 "sweep time of left only"
check train-long none 1 "missing log"

check ooc-trace_capture tests/cases/release_good_ooc_trace_capture.log 0 "MHz (target 80)"
check ooc-usb_register_bridge tests/cases/release_good_ooc_usb_register_bridge.log 0 "sdram_clock"
check ooc-trace_capture tests/cases/release_bad_ooc_below.log 1 "clock reaches 76.39 MHz, unit target 80"
check ooc-sdram_controller tests/cases/release_bad_ooc_target.log 1 "clock run against 100 MHz"
check ooc-usb_register_bridge tests/cases/release_bad_ooc_clock.log 1 "sdram_clock missing from the clock table"

# A run that stopped before its timing summary, and one that left no log, fail every unit.
for part in $(python3 scripts/release_summary.py --list | grep '^ooc-'); do
    check "$part" tests/cases/release_bad_ooc_unbuilt.log 1 "no clock table in the log"
    check "$part" none 1 "missing log"
done

if [ $failures -ne 0 ]; then
    echo "release_summary_negative: FAIL, $failures cases not as expected"
    exit 1
fi
echo "release_summary_negative: PASS"
