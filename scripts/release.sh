#!/usr/bin/env bash
# Full-size release runs, outside CI. Place and route of the four seeds runs beside the simulations, and the
# run ends with scripts/release_summary.py, which fails unless every part ran and passed.
set -u
cd "$(dirname "$0")/.."

# The Debian packages that the release parts use beyond those of CI: rumur for the Murphi models of make model.
# The other tools (Yosys, nextpnr-ecp5, ecppack, Verilator, Icarus) come with the machine, as .ci/run checks.
if ! command -v rumur > /dev/null 2>&1; then
    export DEBIAN_FRONTEND=noninteractive
    apt-get update > /dev/null && apt-get install -y --no-install-recommends --no-upgrade rumur > /dev/null \
        || echo "release: apt-get install rumur failed, make model will fail"
fi

logs=build/release
mkdir -p "$logs"
rm -f "$logs"/*.rc "$logs"/*.log "$logs"/*.seconds "$logs"/summary.txt
git rev-parse HEAD > "$logs/commit" 2>/dev/null || echo "not a git checkout" > "$logs/commit"
git status --porcelain --untracked-files=no > "$logs/tree_changes" 2>/dev/null
date +%s > "$logs/start"

run_part() {
    local part=$1
    shift
    local start
    start=$(date +%s)
    make --no-print-directory "$@" > "$logs/$part.log" 2>&1
    echo $? > "$logs/$part.rc"
    echo $(( $(date +%s) - start )) > "$logs/$part.seconds"
}

# synthesis first, since place and route, utilization and the netlist run read it
run_part synth synth

# place and route of the committed seed and the three others, then what reads the routed runs
(
    run_part pnr-seeds -j 4 pnr-seeds
    run_part crossing-check crossing-check CROSSING_SEEDS="7 1 2 3"
    run_part bitstream bitstream
    run_part routing-load routing-load
) &
pnr_job=$!

# Beside both: the controller's long bench first, because the unit part reuses its binary later, then the
# out-of-context units three at a time, longest first, each in its own build/ooc folder, then the planted
# bugs, two at a time with two simulations each.
ooc_units="trace_capture lane_map deskew aligner_regs lane_rx history slot_events sdram_controller capture_logic \
    eye_training training_registers \
    usb_register_bridge async_fifo clock_reset"
(
    run_part unit-sdram_controller-long unit-sdram_controller-long
    for unit in $ooc_units; do
        while [ "$(jobs -pr | wc -l)" -ge 3 ]; do wait -n; done
        run_part "ooc-$unit" "ooc-$unit" &
    done
    wait
    run_part mutants mutants MUTANT_JOBS=2 SIM_JOBS=4 MUTANT_TIMEOUT=7200
) &
side_job=$!

# every other part, one after another; the shared testbench binaries are built first
run_part lint lint
run_part pins-check pins-check
run_part utilization utilization
run_part pack pack
run_part sim-build sim-build long-build
run_part sim sim
run_part sim-long sim-long
run_part trace-long-lane trace-long-lane
run_part trace-long-lane4 trace-long-lane4
run_part trace-long-lane4-readout trace-long-lane4-readout
run_part trace-long-lane4-wrap trace-long-lane4-wrap
run_part trace-read-wait trace-read-wait
run_part trace-long-event trace-long-event
run_part train-long train-long
run_part usb-readout-rate usb-readout-rate
run_part sdram-fill sdram-fill
run_part coverage coverage
run_part sim-netlist sim-netlist
run_part sim-icarus sim-icarus
run_part model model
run_part unit unit
run_part usb-pins usb-pins
run_part negatives -k negatives pins-check-negative timing-check-negative
run_part release-negatives -k sim-marker-negative sim-map-negative sim-sync-negative sim-held-negative sim-core-reset-negative \
    sim-eye-negative sim-training-negative sim-request-negative sim-train-aim-negative unit-sdram_cases-planted \
    unit-sdram_controller-planted
run_part lane4-negatives -k sim-phase7-negative sim-framing-negative sim-aim-negative sim-sync-gap-negative \
    sim-sync-slot-negative

wait "$pnr_job"
wait "$side_job"
date +%s > "$logs/end"
python3 scripts/release_summary.py "$logs" | tee "$logs/summary.txt"
exit "${PIPESTATUS[0]}"
