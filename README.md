# bilge-srio

bilge-srio is a pre-silicon prototype of the sixteen-lane 64b/67b receive aligner of our DSP fabric chip. It runs on
an ECP5-85 (LFE5U-85F, speed grade 8, CABGA554). Sixteen LVDS lanes at 502.5 Mb/s come in on the left and right
banks, each side with its own forwarded 251.25 MHz DDR clock. The aligner locks, decodes and descrambles every lane,
deskews the lanes into columns and maps them onto the current link width, all on a 60 MHz core clock. A trace
capture keeps 1,024 columns of history on chip and writes traces to a 32-bit SDRAM at 100 MHz, and the host reads
registers and traces over an 8-bit USB FIFO bridge.

The RTL is SystemVerilog as it would go to silicon. The lane capture and gearing, the SDRAM controller and the USB
bridge are the FPGA's own speed bridges around the aligner. A bit-exact C++ model of the lane format is the
reference for the top-level testbench.

## Documents

| Document | Contents |
|---|---|
| doc/lane_format.rst | the lane format: blocks, scrambler, ordered sets, metaframe, transmitter and receiver rules |
| doc/specification.rst | the receiver as built: units, clocks and crossings, resets, lane, deskew and width rules, derived sizes |
| doc/interface.rst | ports, column output, USB command protocol and register map, and what happens where requests meet |
| doc/design_review.rst | review findings with their fixes and the tests that cover them |
| doc/pins.rst | pin and bank plan |
| doc/timing.rst | timing budgets of the external interfaces and the clock crossings |
| doc/floorplan.rst | how the design sits on the device: utilization, block RAM floorplan, pins and the logic near them, worst paths per clock, routing load and what a later change must respect |
| model/README.rst | the reference model and the scenario file format |
| tests/top/README.rst | the top-level testbench, its checks and its reset cases |
| tests/unit/training/README.rst | the eye training unit testbench: lane and DELAYF models, cases and planted faults |
| runs/ | records of the runs that decided something |

## Hand-off

The hand-off is release 2.1, commit 4d0f46d, whose RTL is that of release 2.0, commit 18040b2 (see Status). A board or a later change starts from these documents.

| Item | Where |
|---|---|
| pin and bank plan | doc/pins.rst, with constraints/bilge.lpf as the constraint file that `make pins-check` holds to it |
| clock and reset plan | doc/specification.rst, sections Clocks, Clock crossings and Resets; constraints/clock_targets.tsv gives each clock's target and constraints/crossings.tsv each crossing's bound |
| floorplan | doc/floorplan.rst: device use by unit, block RAM binding (scripts/floorplan.py), pin banks, routed margins and routing load, and what a later change must keep |
| ports and registers | doc/interface.rst: every port, the USB command protocol, the register map and the outcome where requests meet |
| timing budgets | doc/timing.rst: the LVDS, USB and SDRAM budgets with their assumed figures marked, the crossing bounds and the reset release |
| trace decoding | scripts/trace_decode.py |

The host reads a trace with the block reads of doc/interface.rst and decodes the history and live regions with
scripts/trace_decode.py. It takes the mode and the TRACE_LANES, TRACE_HISTORY_WORDS, TRACE_HISTORY_SLOTS and
TRACE_LIVE_WORDS values read after the capture, and writes a listing of slots, lane or event records and gaps,
for example

    python3 scripts/trace_decode.py --mode lane --lanes 0xC73 --history history.bin --history-words 428 \
        --history-slots 136 --live live.bin --live-words 4000 --format usb

In wrap mode it takes `--wrap`, and once SDRAM_STATUS bit 2 shows that the live region has wrapped, `--wrapped`
with the whole region and LIVE_POINTER. `python3 scripts/trace_decode.py --help` lists every option.

## Building and testing

The test command is

    make ci

It runs the independent stages side by side (`CI_JOBS`, default 2) and ends with a line of the form
`N passed, N failed`. Each stage leaves its log in build/ci/. CI calls it through .ci/run, which installs the
Debian packages it needs and stops if a required tool is missing.

The tools are Yosys with read_slang, nextpnr-ecp5 and ecppack with the Trellis database, Verilator 5, Icarus
Verilog, g++ and Python 3. No vendor tool is used.

## Make targets

| Target | What it does |
|---|---|
| `lint` | source list check, Verilator `--lint-only -Wall` and Yosys read_slang of the RTL with top `bilge_top` |
| `reference-model` | lane-format model library and command-line tool |
| `model` | both Murphi models of the deskew, skip and width protocol (rumur, outside CI; `make release` installs the Debian package rumur when it is missing) |
| `test-model` | unit tests of the model |
| `unit` | every `unit-<name>` target of tests/unit |
| `sim` | short top-level testbench scenarios |
| `pins-check` | the constraint file against the package database, the top-level ports and doc/pins.rst |
| `pins-check-negative` | passes only if every tests/cases/pins_bad_*.lpf is rejected |
| `timing-check-negative` | passes only if the timing summarizer rejects every bad report |
| `synth` | Yosys `synth_ecp5`, netlist and statistics in build/synth/ |
| `pack` | nextpnr-ecp5 `--pack-only` with the constraint file, then a utilization check |
| `pnr` | place and route on the committed seed (`SEED`), with the timing summary |
| `pnr-seeds` | place and route on the committed seed and three others, reported side by side |
| `bitstream` | ecppack of the committed seed's result |
| `ooc-<module>` | out-of-context place and route of one module at its unit timing target, 80 MHz (`OOC_MHZ`) unless the Makefile sets another, and a target for each clock of a module with several (for example `ooc-usb_register_bridge` at 80, 80 and 133 MHz) |
| `mutants` | applies every planted bug in tests/mutants/table.tsv and fails unless its check catches it |
| `mutants-draw` | draws new rows into the mutant table |
| `ci` | the CI stages |
| `sim-long`, `sim-netlist`, `sim-icarus`, `coverage` | long scenarios, the smoke scenario on the synthesized netlist, a four-state Icarus run, line coverage |
| `crossing-check`, `crossing-check-negative` | pad paths of every I/O-cell register and the routed clock crossings of the committed seed (`CROSSING_SEEDS` for others) against constraints/crossings.tsv, the reset release into every I/O-cell register, and the bad cases of the check |
| `trace-long-lane`, `trace-long-event` | 200-metaframe trace captures on the top level, every record checked, with the capture rate and write efficiency (tests/long/README.rst) |
| `trace-long-lane4`, `trace-long-lane4-readout` | the four-lane lane-mode capture over 200 metaframes, and over 360 metaframes with the history and 1 MB of the live region read over USB while it runs |
| `trace-long-lane4-wrap`, `trace-read-wait` | a four-lane wrap-mode capture of about 2 M slots that wraps the live region, picked up by scripts/trace_decode.py from the host's USB reads around LIVE_POINTER and checked unit by unit (tests/long/README.rst); register reads timed at the USB pins during history drains with three and four lanes, against the worked wait of the interface document |
| `usb-readout-rate` | block read rate over the bridge with the USB chip never stalling and with 10% stalls |
| `sdram-fill` | the whole SDRAM written once in stop mode at full rate, at the three-lane and at the four-lane capture rate, and in wrap mode, on the controller bench |
| `utilization`, `utilization-negative` | logic, flip-flops and block RAMs of the synthesized netlist by unit of the requirements' table, then the trace unit by sub-unit and by RTL file, and the bad case of the breakdown |
| `usb-pins` | the USB pin test top placed and routed on four seeds, with pin paths, input delay and hold at the pin |
| `routing-load`, `routing-load-negative` | routed wires per tile, the most loaded tiles and a heat map of each routed seed, and the bad cases of the script |
| `reset-release-negative` | the reset release check of `crossing-check` on a small routed case and its bad forms |
| `negatives` | the crossing check, reset release, routing load, model test, capture (gearing and divider release), deskew and trace unit tests, the trace utilization breakdown, the lane eye check and the release summary (`release-summary-negative`) on their planted bad cases (in CI) |
| `release-summary-negative` | scripts/release_summary.py on good and bad logs of the planted bugs, the long controller bench and every out-of-context unit, passing only if each bad log fails for its reason |
| `sim-marker-negative`, `sim-map-negative`, `sim-sync-negative`, `sim-held-negative`, `sim-core-reset-negative` | top-level runs on RTL with a check removed or a fault planted, each passing only if the bench fails |
| `sim-training-negative` | the power-up training cases, on a copy of the RTL with four planted faults of the training unit and with the testbench's eye told the wrong tap size, passing only if each case fails for its own reason (in the release) |
| `train-long` | power-up training of both sides at the design's reset values (step 1, window 1,024, lock limit 768) over drawn lane delays, then 200 metaframes of traffic, with each side's sweep time and each lane's tap and margin against its true eye (tests/top/README.rst, Full-length training), outside CI and in the release |
| `sim-taps-kept-negative`, `sim-register-edge-negative`, `train-long-figures-negative`, `sim-known-misses-negative` | the taps-kept check on a DELAYF that loses its tap in a capture reset and on a moved expected tap, the register read at the end of a sweep aimed one cycle late and judged against a changed value, and the train-long figure script on its bad cases and the listed-miss verdict of the scenario runs on a good result list and six bad ones (in `make negatives`) |
| `sim-eye-negative` | a top-level run whose testbench eye is moved 600 ps off the far end's lane delays, passing only if the end-of-run check reports a lane whose IDDRX2F disagrees |
| `sim-phase7-negative`, `sim-framing-negative`, `sim-aim-negative`, `sim-sync-gap-negative`, `sim-sync-slot-negative` | four-lane top-level runs: RTL that asks for record 3 in phase 7, RTL that ignores TRACE_LANES bit 20 and shortens a gap record's piece, WRITE_HOLD windows aimed to miss the width changes, WRITE_HOLD windows aimed to miss the frame starts, and RTL whose sync word names the slot before a gap record, each passing only if the bench fails |
| `unit-sdram_cases-planted`, `unit-sdram_controller-planted` | the SDRAM benches on planted controller faults |
| `unit-training-planted` | the eye training bench on eight planted faults of the unit: the start of the widest run taken for its middle, no second window for a failing tap, a second window that starts at once with no guard, an attempt that counts from the first locked block with no settling run, a trained side that sweeps again when its clock returns, an attempt that waits for its run up to the lock limit and 64 block times more, a MOVE pulse one cycle long and a sweep that steps past tap 127 |
| `release` | the full-size runs from a clean checkout (scripts/release.sh): four seeds, crossing check and routing load on all four, bitstream, long and netlist simulation, Icarus, coverage, model check, the full-length trace runs, the USB rate, the SDRAM fill, the USB pin flow, the full-length training run (`train-long`) and every negative target, and beside them `unit-sdram_controller-long`, the out-of-context build of each of fourteen units (the twelve of release 2.1, the eye training unit and the training register page) against its unit target and `make mutants`, ending with a line per part in build/release/summary.txt |

Place and route, the seed comparison, the bitstream, the long scenarios and the model check are full-size runs
and are not part of `make ci`; `make release` runs them all.

## Planted bugs

tests/mutants/table.tsv lists the planted bugs, one a row: the file, line and original text, the operator, the
mutated text and the make target that must catch it. The table is committed before it is run. New rows are only
ever added, with for example

    python3 scripts/mutate.py draw 'rtl/**/*.sv' --count 3 --seed 2

which picks lines at random and applies one operator from the fixed list in scripts/mutate.py. `--lines REGEX`
keeps the draw to matching lines. M010 was drawn that way from the SDRAM timing constants of the controller
(`T_RCD` to `T_RFC`, `REFRESH_INTERVAL`, `INIT_REFRESHES`, `READ_RETURN`, `READ_TO_WRITE`, `MODE_REGISTER`),
M011 and M012 from the trace capture, the SDRAM controller and the dual-clock FIFO, and M013 to M015 from the
four-lane lines of the trace capture. A row leaves the
table only if its mutant does not build or its logic is deleted. When the line of a row is moved or rewritten,
the row follows it by content. A mutant shown to be equivalent stays listed and another is drawn.

## Status

Built and tested at full size: the real top level (sixteen lanes, both sides, every pin), lane capture and gearing,
the per-lane receivers, deskew and skip, width control and mapping, the column output, the 1,024-column history,
trace capture in lane mode with three or four lanes (1.51 or 2.01 Gb/s) and in event mode, with its trigger, history
drain, per-lane event FIFOs and gap records, the SDRAM controller with its FIFOs, the USB bridge with the register
map, counters and block read, and the host decoder (scripts/trace_decode.py).

Release 2.0 is commit 18040b2. It adds the four-lane capture that the requirements ask for after the first
release, separate resets of the trace FIFOs' two sides, core resets during capture at the top level and crossing
endpoints named by RTL register. `make release` ran on it from a clean clone with an empty build folder and an
empty HOME and passed every one of its 27 parts in 111.5 minutes (runs/release_2_0.rst). The first release
run, on 16cbadd, failed `sim-long` on a case whose aimed WRITE_HOLD windows missed the width changes of its long
case file, and `model` on a missing tool of a new machine; 84f914f and 18040b2 fix the case file and make the
release install the tool, and the RTL of the three commits is the same. Release 1.0 (commit 4629034, three lanes,
runs/release_1_0.rst) is the baseline that release 2.0 compares with.

Release 2.1 is commit 4d0f46d. Its RTL is that of release 2.0, and its release run adds what release 2.0 did not
run: the wrapped live region at the top level (`trace-long-lane4-wrap`), the register read wait during a history
drain (`trace-read-wait`), the long SDRAM controller bench, the out-of-context build of twelve units against their
unit targets and `make mutants`; the bridge unit bench's FIFO stand-in takes the RTL FIFO's separate resets.
`make release` ran on it from a clean clone with an empty build folder and an empty HOME, and all of its 43 parts passed
(runs/release_2_1.rst). Its place and route, `mutants` and its last five parts were run again in the same clone
after the first attempts were stopped or timed out under load, as the record describes; the four routed seeds are
byte for byte those of release 2.0. Every figure in the status table below and in the figures table comes from
the release 2.1 run unless it names its own run.

The third release adds lane input delay and eye training: a DELAYF in front of every lane's IDDRX2F, one
training unit per side that sweeps the taps at power-up and on request, the training register page, a link start
that waits for training and a link enable per lane. Commit 12d6e5c mends three faults of it seen at the pins (the
power-up hold cleared before any sweep, a SYNC read ahead before a requested bridge reset went unanswered, and a
training attempt spent on the unit's own tap move, runs/hold_sync_retry.rst). Commit 0b6edb0 puts an attempt's
wait for its settling run back within the lock limit, so a tap that a lane fails takes the 1,672 block times of the
specification again, and de4aabd gives each capture side's monitor reset synchronizer a core flop of its own, after
the crossing check found the core reset's route to the right side over its bound on seed 7 (runs/attempt_limit.rst).
The rows for clocks, hold, crossings, coverage, the netlist and four-state runs and the bitstream give the place and
route of de4aabd and the runs at be2c034, whose RTL is that of de4aabd and of the tip; the other rows name their own
run, and the release 2.1 figures are of 4d0f46d, whose RTL has no training. Release 3.0 has not been run (known issue
18).

| Target | Status | Run |
|---|---|---|
| every clock met on the full device, committed seed and at least one other | met on all four seeds at de4aabd: committed seed 7 core 69.51, SDRAM 105.59, bridge 91.43, capture 275.94 and 160.05 MHz; seeds 1, 2 and 3 core 66.50 to 70.71, SDRAM 107.37 to 114.18, bridge 91.06 to 94.29, right capture 170.88 to 200.96 MHz; least margin 0.53 ns (SDRAM clock, seed 7) | `make pnr-seeds`, runs/attempt_limit.rst |
| hold | met on all four seeds at de4aabd, no violation logged by nextpnr and a worked-out hold slack of at least 0.090 ns on every clock; all four seeds of the USB pin flow in release 2.0 | `make pnr-seeds`, `make usb-pins`, runs/hold_check.rst |
| every port has its pin and I/O standard | met, 92 ports on 110 package pins | `make pins-check` |
| clock crossings listed, synchronized and bounded in the routed delays | met on all four seeds at de4aabd, every crossing endpoint named by its RTL register and inside its row's bound, the pin rows bounded by the pad paths of every USB and SDRAM I/O-cell register, and the reset release into all 68 USB and SDRAM I/O cells bounded by the clock period; least margin 1.03 ns (sequenced edge-clock control into the left capture, seed 3), least reset release slack 3.29 ns, sdram_dqm[1], seed 2; at 0b6edb0 the core reset into the right monitor reset synchronizer was 0.26 ns over its bound on seed 7 | `make crossing-check`, runs/attempt_limit.rst |
| every external interface has a timing budget | met, assumed figures marked (doc/timing.rst); the pad paths of every USB and SDRAM I/O-cell register are worked out on each routed seed by `make crossing-check`, and the USB pin flow passes on four seeds | `make usb-pins`, runs/usb_input_delay.rst |
| all 16 lanes lock, deskew and map in every scenario | met, 63 of 63 short and 63 of 63 long scenarios in release 2.0; 66 of 66 short and 66 of 66 long at a289c0f, with the three trace cases added there; 68 of 68 short at 65cfb5f with the two read-wait cases | `make sim`, `make sim-long`; runs/trace_test_points.rst |
| third release: eye training of all sixteen lanes at power-up, checked against each lane's true eye | met in `make sim` at 24c396e (CI on a clean clone): each of its 85 cases, all passed, draws per-lane launch delays across more than one UI (lanes of each side on a transition at tap 0), trains both sides at power-up with the short build's step of 16 taps and window of 128 blocks, and the host's TRAIN_STATUS, LANE_TRAINING and EYE_MAP reads are checked against each lane's true eye | `make sim` at 24c396e |
| third release: training scenarios | met in `make sim` at 24c396e: eyes cut at tap 0 and beyond tap 127, 20 and 30 ps taps, a lane with no eye, bit errors, a far-end bit slip and a core reset inside a sweep, a retrain of one side after the far end narrowed to the other, a retrain and a tap write refused at width 16, a tap write on a lane outside the width, the other side's clock stopping during a retrain, taps kept across a clock loss, a capture reset and a core reset (rejoin 1,511 to 1,886 columns), and register reads whose request reaches the core in the first cycle after a sweep ends; the two clock stops during the power-up sweep (R13), `train_clock_stop_partial` (partial taps kept, rejoin 2,083 columns after the return) and `train_clock_stop_early` (a second sweep on the return with the link at width 8 meanwhile), were added after that run. At 12d6e5c `make sim` passes 89 of 90 cases with `train_clock_stop_early` as a listed miss (known issue 21), among them `train_hold_clocks_late` (the power-up hold with both clocks started late), `train_retry_move_slip` (one line error after a retrain's slipping load to tap 0) and `bridge_reset_sync_queued` (SYNC queued behind CONTROL bit 8). At be2c034 `make sim` in CI passes 91 of 92 with the same listed miss, among them `train_tap_time_step32` and `train_tap_time_step42` (every left tap between the first and the last lasts the failing-tap time of the build, 1,176 and 1,181 block times, as timed over USB; both fail on c61e023 at 1,299 to 1,324) | `make sim` at 24c396e, 12d6e5c and be2c034 |
| third release: full-length training at the reset values | met at 0b6edb0: sweeps of 210,982 and 214,338 columns (28.13 and 28.58 ms), every lane's tap 0.04 to 0.88 taps below its true eye centre and 23 taps (575 ps, 0.289 UI) from the nearest failing tap, link up at slot 215,052, then 256.7 metaframes with no error on any lane, 39.9 minutes (runs/attempt_limit.rst); the RTL of 0b6edb0 differs from that of the place and route only in the capture side's monitor reset flop | `make train-long` |
| third release: training unit and register page out of context at 80 MHz | met: eye training unit 132.17 MHz at 0b6edb0; at 12d6e5c register page 181.69 MHz; the bridge 124.56, 436.68 and 437.64 MHz (USB 80, core 80, SDRAM 133) and the clock and reset block 330.58, 349.53 and 378.79 MHz (core 80, SDRAM 133, USB 80) | `make ooc-eye_training`, `make ooc-training_registers`, `make ooc-usb_register_bridge`, `make ooc-clock_reset` |
| third release: every clock and hold on four seeds with the delay lines and training | met at de4aabd (the rows above; router1 4,898 to 6,925 s, runs/attempt_limit.rst); the earlier closure of dadc195 and where seed 1 spends its router1 time are in runs/training_closure.rst | `make pnr-seeds`, `make crossing-check`, `make router-ripups` |
| third release: unit test of the training unit | met at be2c034, 12 of 12 cases, among them `attempt_limit` (failing-tap times and the attempt limit), eight planted faults caught; mutant rows M016, M018 and M019 caught, M017 equivalent | `make unit-training`, `make unit-training-planted`, `make mutants` on the four rows |
| relock within 4,096 columns of a clock's return | met for a side that keeps its taps: worst 3,348 columns in the receive-path scenarios of release 2.0 (RTL without training), `trace_side_loss` 3,570 as an upper bound, worst 3,312 columns in `make sim` at ea9bbf1, and 3,309 and 3,311 columns in the two damaged-second-marker cases run alone at 330ff3e with their new start (runs/attempt_limit.rst). Not met for a side whose power-up sweep its clock stopped before any lane had a usable run, which trains again on the return: `train_clock_stop_early` rejoins about 11,300 columns after the return (known issue 21) | `make sim-long` in release 2.0, `make sim` at ea9bbf1 and be2c034 |
| both trace modes, SDRAM and readout at the top level, record by record against the model | met, 66 of 66 short scenarios at a289c0f (63 of 63 in release 2.0), among them lane mode with three and four lanes from both sides with pattern, BIP, lane-event, width and register triggers, event mode clean, with errors and skips and across a width change from 16 to 4, a side lost under a chosen lane, drops under WRITE_HOLD with gap records (four-lane drops aimed at width and map changes), re-arm, readout during capture, wrap-mode sync words (one naming a gap record with three and with four lanes), the SDRAM and bridge resets mid-capture and mid-readout, core resets during a live burst and during the history drain, counter clear and history readout | `make sim` |
| lane-mode capture of three lanes at 1.51 Gb/s with no drop | met, 1.5075 Gb/s over 204,820 live slots, 0 dropped, write efficiency 0.7873 | `make trace-long-lane`, runs/trace_long.rst |
| lane-mode capture of four lanes at 2.01 Gb/s with no drop (after the first release) | met, 2.0100 Gb/s over 204,841 live slots, 0 dropped, write efficiency 0.7979; with the history drain beside the live stream and USB readouts during the capture, 367,285 live slots, 0 dropped, history read at 59.93 MB/s and live region at 59.99 MB/s | `make trace-long-lane4`, `make trace-long-lane4-readout` |
| a wrapped live region captured, read and picked up at the top level | met, four lanes in wrap mode, 1,998,330 live slots at 2.0179 Gb/s with the sync words, 0 dropped, one wrap (LIVE_POINTER 319,340), `scripts/trace_decode.py --wrapped` picks up at frame 336, slot 20,462 as the bench predicts, 1,977,869 units compared with the model; 24 minutes | `make trace-long-lane4-wrap` at 719b14c and 65cfb5f |
| register read wait during a history drain | measured at the USB pins: READ_DATA 0.284 ms with four lanes (worked bound 1.24 ms) and 0.059 ms with three (0.28 ms), HISTORY_WORD at most 0.4 us | `make trace-read-wait` at 719b14c |
| event-mode capture of all sixteen lanes with no drop | met, 204,820 live slots, 0 dropped | `make trace-long-event` |
| SDRAM efficiency of at least 70% | met, 0.787 and 0.798 in three- and four-lane capture, 0.972 and 0.980 when saturated | `make trace-long-lane`, `make trace-long-lane4`, `make sdram-fill` |
| whole 64 MB written once, stop and wrap | met, every address written in stop mode at full rate, at the three- and four-lane capture rates and in wrap mode, no SDRAM model error | `make sdram-fill` |
| USB readout at the rate the chip allows | met, 59.99 MB/s of 60 with the chip never stalling | `make usb-readout-rate` |
| line coverage of 90% | met at be2c034, 98.4% of 3,177 lines | `make coverage` |
| no unknown control output after reset (four-state run) | met at be2c034 | `make sim-icarus` |
| smoke test on the synthesized netlist | met at be2c034, clean_link passes on the netlist with its lane delays and power-up training | `make sim-netlist` |
| protocol model check | both Murphi models pass, 29.6 M states in 80 s and 31.5 M states in 97 s (runs/model_check.rst) | `make model` |
| bitstream packs | met at de4aabd, the seed 7 result packs (1,426,949 bytes, compressed); not loaded on a board | `make bitstream` |
| planted bugs caught | met, 14 of 14 rows that are not equivalent caught, M006 equivalent, in CI at 47db548 and as a part of the release 2.1 run | `make mutants` |
| every unit meets its unit timing target out of context | met in the release 2.1 run by the twelve units that build out of context, the capture side through its capture logic; least margin the SDRAM controller's, 143.49 MHz against 133 | `make ooc-<module>` at 027c632 and in release 2.1 |
| checks seen to fail on bad inputs | met, in CI: pins, timing summary, crossing check (with an I/O-cell good case, a fabric pin register case and a bridge register into an unnamed controller flop), reset release, routing load, model test, capture (gearing and divider release), deskew and trace units, the trace utilization breakdown, long-run figures; in the release run: `sim-marker-negative`, `sim-map-negative`, `sim-sync-negative`, `sim-held-negative`, `sim-core-reset-negative`, `sim-phase7-negative`, `sim-framing-negative`, `sim-aim-negative`, `unit-sdram_cases-planted`, `unit-sdram_controller-planted`; run by hand at a289c0f and in the release from then on: `sim-sync-gap-negative`, `sim-sync-slot-negative`; in `make negatives` at 027c632 and in CI from then on: the release summary on a bad log of every part that runs beside place and route (`release-summary-negative`); by hand at 85ea672: the bridge bench's separate-reset checks on two planted faults of its FIFO stand-in (tests/unit/bridge/NOTES.rst) | `make negatives`, `make release` |

## Known issues

1. Place and route closes, but slowly and with the block RAMs bound by hand (doc/floorplan.rst). Router1 takes 48 to
   100 minutes a seed in the release 2.0 run (51 to 66 minutes in release 1.0) against 285 s on seed 7 before trace
   capture (499eeaf, runs/pnr_trace.rst), and seed 1 took the longest of any seed so far. With the training RTL
   (dadc195) router1 took 54 to 88 minutes, 65 to 91 minutes at 12d6e5c, and 82 to 115 minutes at de4aabd with CI and the coverage run beside it. `make router-ripups` ran seed 1 again with router debug output: three
   quarters of its time come after iteration 350,000 of 710,365, when each arc left is routed by ripping up others,
   and most of those ripups are of two-tile wires in the region around trace capture's per-lane event FIFOs
   (runs/training_closure.rst); no change was tried on that finding. Without the
   block RAM floorplan of scripts/floorplan.py the design did not converge. Confining the capture logic to regions
   near its pins stalled nextpnr's static placer in legalisation, and we did not find why. The core clock's worst
   paths run from the deskew read entry into the mapping and from a deskew decision into a lane's aligned flag
   (13.81 to 14.77 ns of 16.67), and the SDRAM clock's least margin is 0.82 ns (seed 1). The SDRAM command pins sit
   at the bottom edge and its address and data pins at the top, so the controller spans the die.
2. Unit sizes against the requirements' estimates (estimates, neither padded nor cut; `make utilization` in the
   release 2.0 run, by cell name): trace capture with the history takes 12,282 LUT4 and 94 block RAMs against 3,500
   LUTs and 72, the SDRAM controller with its FIFOs 1,753 LUT4 and 5 block RAMs against 1,500 and 4, while the lane
   receivers take 14,804 against 28,800 and deskew 932 against 7,200. The whole design is 36,474 LUT4, 2,918
   carry cells and 131 of 208 block RAMs against the estimated 51,900 LUTs and 114 block RAMs. Cell names put
   cells of other units under trace capture and the reverse; doc/floorplan.rst breaks it down by sub-unit and by
   RTL file.
3. The FT232H clock-to-output and setup times are cited; its hold, the SDRAM figures, the 25 ps input delay tap,
   the 1.0 ns global clock tree, board skew and PLL jitter in doc/timing.rst are assumed. The side restart order,
   the IDDRX2F bit order, the DELAYF's step direction and the PLL phase convention are our reading of the device,
   not checked against the vendor's text. Eye training finds each lane's sampling point, so the forwarded clock
   need no longer be centred in the eye, but two figures that it rests on are unmeasured: the DELAYF tap size
   (25 ps assumed, 20 and 30 ps run in simulation) and how far an eye drifts after training with temperature and
   supply, which must stay inside the margin of 0.29 UI at 25 ps taps (0.21 UI at 20 ps). The IDDRX2F capture
   and the pin-to-IDDRX2F path through the DELAYF are not timed by nextpnr, and nothing has run on a board.
4. nextpnr's hold check does not cover a clock made in fabric through LUTs (runs/hold_check.rst); the design has
   none. Reset release is timed: nextpnr times every LSR pin as a register input, and `make crossing-check` bounds
   each of the 68 I/O-cell resets from its synchronizer against its clock period (least slack 3.69 ns, sdram_ba[1],
   seed 7, in the release 2.0 run; doc/timing.rst, Reset release). The recovery time of an I/O cell is the Trellis
   database's, nextpnr uses its own 0.10 ns, and the global clock tree is left out, as for every path within one
   clock. The 16 IDDRX2F resets are released while the edge clock is stopped, which the capture unit test checks in
   simulation only.
5. The crossing check measures one worst path per clock pair exactly; other crossing endpoints are checked by
   name, and the pin rows by the pad paths that `scripts/pin_paths.py` works out from the Trellis timing database.
   Endpoints are named by the RTL register that each flop comes from (the `rtl_register` attribute kept through
   synthesis), and every row names only the registers that receive its crossing; a planted path from a bridge
   register into a controller flop that no row names makes `make crossing-check-negative` fail. In the release 2.0
   run 28,918 of the 29,192 flip-flops carried the name, and the check passed on all four seeds. The reset release
   check (`--sequenced`) still names I/O cells by cell name. The capture FIFO's LUT-RAM read path does not appear
   in nextpnr's report.
6. After a line slip, about 30 blocks are delivered with the lane still ALIGNED before lock is lost. The scoreboard
   accepts them only because the model marks that window disturbed.
7. A transmitter reseed gives one metaframe of wrongly descrambled data flagged good, because a reload needs two
   mismatching seeds.
8. A correctly wired lane can take a data block for a marker with data sync about 3e-7 times per unconfirmed
   metaframe and toggle its polarity flag until the next real marker.
9. After a bridge reset, data bytes left in the USB chip that spell SYNC resynchronize the bridge early, so the
   host must purge the chip's FIFO before sending SYNC.
10. Width control, multiple faults: a double bit error that makes the last announcement of a change valid but
    wrong gives the link copy a wrong target or width. In the double fault of the protocol model a lane carries
    the wrong logical lane for one metaframe before the map follows its markers; only the unit test covers the
    follow. A joining lane is checked against the number and width its lane receiver confirmed, so a double bit
    error at its join column turns it away for one metaframe.
11. The reference receiver takes its timing from the aligner's capture words, so a capture side that comes up
    early or late is caught by the relock limit and the capture unit test, not by the counters.
12. The cycle-level Murphi model has no skew between sides, so a planted skip fault on the least advanced lane and
    a planted removal of the stale-marker drop are not caught by it; to fit in five minutes it also limits where a
    wrong marker can fall (runs/model_check.rst). Mutant M006 is equivalent and stays listed.
13. Trace capture at the top level: a wrapped live region is captured once, by `make trace-long-lane4-wrap` (four
    lanes, 1,998,330 live slots, no drop, one wrap, picked up at frame 336, slot 20,462, at 719b14c and 65cfb5f).
    A wrapped region with three lanes, in event mode, or picked up at a gap record is decoded only on the generated
    regions of `unit-trace_decode`, and scripts/trace_check.py compares a wrapped capture in lane mode only. The
    host reads a wrapped region over USB only at its first and last 4,096 words and the 17 pages around
    LIVE_POINTER, and the decoder takes the rest of it from the SDRAM model, as the middle of the other long runs'
    live regions is checked. A region overwritten more than once and the sync word's frame number wrapping at
    65,536 frames (about 4 M slots) are not run. The cases whose sync word names a gap record aim WRITE_HOLD windows
    at a frame start and hit it on the sixth (three lanes) and ninth (four lanes) of up to 32 windows in `make sim`
    at a289c0f, because the live FIFO reads that follow a WRITE_HOLD write varied by up to 704 bits there, more
    than a unit; a change to the SDRAM schedule can make them need more windows or miss. The event stamp bound of
    6 to 43 slots is worked out from the deskew figures; `make unit-trace_stamp` measured 7 to 39 in the release
    2.0 run. The long runs were made once each (the wrap run twice, with the same figures), with one USB stall
    pattern, and the sustained rate of the FT232H on the USB side is not modelled.
14. An SDRAM reset in mid-capture loses the words in the trace FIFOs and up to 15 more per stream, and the host must
    arm again; the refresh bound across resets assumes a requested reset (about 28 cycles). Only the first board
    reset since configuration runs the whole power-up sequence with its 200 µs wait. A later board reset skips the
    wait, as an SDRAM reset does (receive aligner interface, Requests that meet, READ_DATA before the power-up
    sequence has ended).
15. `sim-marker-negative`, `sim-map-negative`, `sim-sync-negative`, `sim-held-negative`, `sim-core-reset-negative`,
    `sim-phase7-negative`, `sim-framing-negative`, `sim-sync-slot-negative` and the SDRAM planted-fault targets each
    build their own testbench and, with `sim-aim-negative` and `sim-sync-gap-negative`, are run outside CI
    (release), to keep CI near twenty minutes.
16. Interface document: the column output and lane-map outcomes were checked against the RTL by reading only. The
    wait of a register read during a history drain was measured at the USB pins by `make trace-read-wait` at
    719b14c: a READ_DATA released at the first word of a four-lane drain waited 0.284 ms, the whole drain, against
    the worked 1.24 ms, and no READ_DATA during a three-lane drain waited longer than 0.059 ms against the worked
    0.28 ms, because that drain leaves room between its bursts; HISTORY_WORD, ID and SDRAM_ID reads waited at most
    0.4 us. A block read during a drain, a drain under WRITE_HOLD and a drain after an SDRAM reset were not timed.
    A core reset during a live burst and during the history drain is specified (Resets) and run in
    `trace_reset_core_live` and `trace_reset_core_drain`.
17. The out-of-context builds of the release run once each, on seed 7, on an empty device without pads, so the
    pin paths of the bridge and the SDRAM controller are not what they time. The capture side cannot be built out
    of context, because its IDDRX2F cells need their pads, and is timed by its capture logic. The history is placed
    by the heap placer, since the static placer never legalised its flip-flops. The FIFO is timed in the trace
    FIFOs' form with both sides at 133 MHz, and its readout form (36 bits, shared reset) is not timed alone, nor
    is the aligner subsystem as a whole (`ooc-aligner` was stopped after 66 minutes in the router,
    runs/trace_review.rst). With `make mutants` beside place and route, the machine's load can push a control
    build past the script's 1,500 s limit, as in the first attempt of the release 2.1 run.
18. Release 3.0 has not been run, so the third release is open. The four seeds, the crossing check and the
    bitstream ran at de4aabd, and CI, line coverage, the netlist smoke run, the four-state run and the unit tests at
    be2c034, whose RTL is the same (runs/attempt_limit.rst). `make train-long` and the eye training unit out of
    context ran at 0b6edb0, before the capture side's monitor reset flop, and the three other training-release units
    out of context at 12d6e5c. `sim-long`, the whole of `make mutants`, the other units out of context, `make
    usb-pins`, `make routing-load` and the long trace runs were not run on the training RTL as it now stands.
19. Simulation time: every top-level case now trains at power-up with its lane delays on the wires, and `make sim`
    took 153 CPU-minutes at 675c3f7 against 37 at zero delays without the new cases, because every distinct lane
    delay and DELAYF tap is a time step of its own. A lane model that applied the delays at the IDDRX2F's sampling
    times would remove most of that cost, and none is in the tree. At 12d6e5c `make sim`, 89 cases and the listed miss, took 222 CPU-minutes and 28 minutes with eight jobs beside a coverage run. In CI at be2c034, beside place and route and a coverage run, it took 2,548 s of CI's stage limit of 3,000 s, so a CI on a busy machine can time out. For the same reason `make mutants` left CI: in CI at 24c396e
    its control run of `make sim`, which rows M008 and M011 need, was stopped at the script's 1,500 s limit. It
    runs in the release with a limit of 7,200 s, and has not run on the training RTL.
20. Training checks with limits: the check that a lane with no eye is never link-enabled has not been seen to fail,
    because the link enable's 64 clean blocks keep such a lane out whatever the failed flag says; a read cannot
    reach the core in the first cycle after a tap write, since the write is answered only when its move ends; the
    register-edge cases predict the end of a sweep from the training unit's internal signals; in the clock-stop
    cases the comparison of the partial run, tap and EYE_MAP with the eye, the link start at width 8 and the
    untrained side's lane registers have not been seen to fail; mutant row M019
    follows its line onto the branch that steps to the next tap, not the one that ends the sweep; the unit test's
    slips leave bad headers for 16 to 31 blocks, not the 64 the lock loss rule allows; and a side whose sweep was
    abandoned without usable taps may, by reading the RTL, see its capture still up for a few cycles after its
    clock stops, which was not checked. LINK_STATUS's joined bits follow its link-up bit by one core cycle, so a
    read in the cycle that the link starts shows the link up with no lane joined (receive aligner interface,
    register map); `train_clock_stop_early` reads it again when it sees that. `make model-scenarios`, the case files
    run on the model alone outside CI, fails on `train_clock_stop_partial` ("no relock was seen"), with and without
    the model's new `sweep_at` form, and this was not looked into. The new top-level cases read registers under
    limits of their own: `train_hold_clocks_late` counts the link start from its last read of a running sweep,
    because the testbench's USB bus is shared without fairness, and needs the build's step; the register-edge cases
    take the build's step and are not combined with a TRAIN_CONFIG written before the sweeps.
21. Relock within 4,096 columns of the clock's return is not met for a side whose own clock stopped during its
    power-up sweep before every lane had a run of 16 taps. That side keeps no taps and must sweep again on the
    return, and the sweep alone takes longer than 4,096 columns: 9,416 columns in the short build (step 16, window
    128), and at the reset values (step 1, window 1,024) 210,982 to 214,338 in `make train-long` at 0b6edb0 and up
    to about 476,000 by the specification (Sizes and margins, Eye training). `train_clock_stop_early` judges the rejoin
    from the return, as every clock return is judged, and stays in `make sim` as a listed miss
    (tests/top/known_misses.txt): its left side is not rejoined 4,160 columns after the return and rejoins
    about 11,300 columns after it (CI at be2c034). A side that keeps its taps, partial or trained, relocks within the limit.
22. Cases aimed to the core cycle: `relock_second_marker_damaged` and `relock_second_marker_sequence` need the last
    left lanes to lock just after a marker, and where a clock return falls on the clock monitor's sampling follows
    the release of the monitor reset at power-up. The monitor reset flop of de4aabd moved it, and in `make sim` at
    be2c034 both cases passed with every left lane relocked at 1,261 columns, so the damaged marker was never needed.
    Their start is now 8/816+13, where lanes 6 and 7 relock at 3,308 columns (run alone at 330ff3e); nothing in the
    cases fails when the aim is lost, and their long forms in `sim-long` keep the old start, not checked against
    the flop. `make sim-marker-negative`, which depends on the sequence case's aim, ran at 330ff3e and fails: its
    relock part is rejected as it should be ("left side not rejoined 4160 columns after its clock returned"), but
    `startup_marker_sequence` on the same bad RTL fails on its counters ("lane 0 markers checked: read 12, model
    expects 11") and not on the scoreboard line at metaframe 11 that the negative looks for, because the case's
    events now fall after power-up training. The negative's expected line was not brought up to date. The short build's lock limit of 512 block times is the worst slip search, so a lane
    that needs the whole search cannot also end its settling run in the first attempt and is left to the second;
    this is reasoned from the specification and was not seen in a run.

## Figures

| Figure | Value | Run |
|---|---|---|
| relock after a clock return, worst | 3,348 columns of 4,096 (3,570 as an upper bound in `trace_side_loss`), RTL without training; worst 3,312 columns with training at ea9bbf1, 3,311 in the damaged-second-marker cases at 330ff3e, and about 11,300 for a side that trains again on the return (not met) | `make sim-long`, release 2.0; `make sim` at ea9bbf1 and be2c034 |
| release run from a clean clone | 43 of 43 parts passed, 210.4 minutes from start to the last rerun part, the four seeds side by side with every other part beside them | `make release` at 4d0f46d, runs/release_2_1.rst |
| release 2.0 run from a clean clone | 27 of 27 parts passed in 111.5 minutes, the four seeds side by side with every other part beside them | `make release` at 18040b2, runs/release_2_0.rst |
| release 1.0 run from a clean clone | 24 of 24 parts passed in 74.5 minutes | `make release` at 4629034, runs/release_1_0.rst |
| CI on a clean clone with an empty HOME | 12 of 12 stages passed in 52.6 minutes at 21dd799, `make sim` 91 passed with one listed miss in 1,802 s; at be2c034, beside place and route, 57.5 minutes with `make sim` in 2,548 s; the planted bugs are not in CI (known issue 19) | `bash .ci/run` at 21dd799 and be2c034 |
| CI before the training RTL | 12 stages passed in 19 min 8 s, 14 of 14 planted bugs caught | `bash .ci/run` at 47db548 |
| whole design routed, four seeds | seed 7 / 1 / 2 / 3: core 69.49 / 67.69 / 72.06 / 72.42 MHz, SDRAM 113.65 / 108.97 / 115.86 / 111.38 MHz, bridge 102.76 / 99.80 / 99.02 / 96.85 MHz, capture left 255.89 / 263.78 / 330.36 / 287.36 MHz, right 216.68 / 172.68 / 189.43 / 171.85 MHz, no hold violation, router1 48 / 100 / 60 / 56 minutes | `make pnr-seeds`, release 2.0 |
| whole design routed, release 1.0 (three lanes) | core 76.57 / 72.03 / 69.67 / 68.83 MHz on seeds 7 / 1 / 2 / 3, router1 63 / 51 / 62 / 66 minutes | `make pnr-seeds`, release 1.0 |
| logic of the synthesized design | 36,474 LUT4, 2,918 CCU2C, 29,341 flip-flops, 131 of 208 DP16KD; 45,340 of 83,640 logic cells after packing | `make utilization`, `make pack`, release 2.0 |
| line coverage | 98.4% of 3,177 lines at be2c034; 98.6% of 2,756 lines in release 2.1 | `make coverage` |
| lane-mode capture, three lanes, 204,820 live slots | 1.5075 Gb/s into the SDRAM, 0 dropped, write efficiency 0.7873 (bench count 0.7184) | `make trace-long-lane`, release 2.0 |
| lane-mode capture, four lanes, 204,841 live slots | 2.0100 Gb/s into the SDRAM, 0 dropped, write efficiency 0.7979 (bench count 0.7336) | `make trace-long-lane4`, release 2.0 |
| lane-mode capture, four lanes, 367,285 live slots with USB readouts during the capture | 2.0100 Gb/s, 0 dropped, write efficiency 0.7496; history read at 59.93 MB/s and 1,048,576 bytes of the live region at 59.99 MB/s while the capture runs | `make trace-long-lane4-readout`, release 2.0 |
| event-mode capture, sixteen lanes, 204,820 live slots | 0.0683 Gb/s, 0 dropped, write efficiency 0.7558 | `make trace-long-event`, release 2.0 |
| USB block read | 59.99 MB/s with the chip never stalling, 45.04 MB/s with 10% stalls | `make usb-readout-rate`, release 2.0 |
| whole SDRAM in stop mode at full rate, at the three- and four-lane capture rates, and in wrap mode | write efficiency 0.9722, 0.7893, 0.7925 and 0.9804, longest refresh gap 690 cycles of 781 | `make sdram-fill`, release 2.0 |
| bitstream | 1,426,949 bytes, compressed, at de4aabd; 1,349,306 bytes in release 2.0 | `make bitstream` |
| USB pins, four seeds of the pin flow | every check passes (timing, I/O-cell registers, 127 delay taps in the bitstream, hold at the pin); setup margin 4.00 ns and hold margin 0.70 to 1.09 ns at the pin were worked out from `make usb-pins` at 9a51932, with the reset pin on the bottom bank (runs/usb_input_delay.rst) | `make usb-pins`, release 2.0 |
| units out of context, seed 7, against their unit targets | trace capture 87.40, lane mapping 98.01, deskew 119.13, register block 96.58, lane receiver 184.37, history 174.22 and slot events 343.64 MHz (each 80); SDRAM controller 143.49 (133); capture logic 357.65 and 239.46 (capture 167, core 80); bridge 119.27, 404.53 and 359.20 (USB 80, core 80, SDRAM 133); FIFO 148.68 and 156.59 (write and read, 133 each); clocks and resets 344.47, 334.00 and 356.25 (core 80, SDRAM 133, USB 80) | `make ooc-<module>` at 027c632 and in release 2.1 |
| SDRAM controller out of context, other runs | 143.49 MHz on seed 7 at 18040b2 as well; 143.49 / 142.94 / 141.52 / 142.29 MHz on seeds 7 / 1 / 2 / 3 at 7ccc472 (runs/sdram_review.rst) | `make ooc-sdram_controller` |
| trace capture out of context, other runs | 87.40 MHz on seed 7 at 18040b2 as well; 89.69 MHz at cfe68ab, before the four-lane change (runs/trace_review.rst) | `make ooc-trace_capture` |
| controller bench, whole live region in stop and wrap mode | 16 of 16 cases, longest refresh gap 675 cycles | `make unit-sdram_controller-long` at 027c632 and in release 2.1 (longest gap 675 cycles) |
| planted bugs, run as a release part | 14 of 14 rows that are not equivalent caught, M006 equivalent | `make mutants` at 027c632 and in release 2.1 (second attempt) |
