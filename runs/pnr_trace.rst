Place and route after trace capture
===================================

With trace capture, the SDRAM controller and the crossing FIFOs in, the
whole design no longer routed: router1 was stopped after 50 minutes on every
seed with 76,000 to 125,000 wires still overused. Out of context, trace
capture alone routes in a few minutes and meets its unit target
(``make ooc-trace_capture`` at a106e25, seed 7)::

    clock           clock     80.000     80.000     90.13  pass
    11.095 ns  11 levels  u_event.u_lane[1].u_ram.read_enable... -> u_live_packer.merged...

so the trouble is where its wiring lands in the full design, not its logic
depth. This record covers the cause, the fix made so far and the runs behind
them. The fix routes on the committed seed with every clock met and hold
clean. The other seeds had not finished when this record was written.

Cause
-----

We dumped the cell locations of the seed 7 placement before routing and
estimated the routing demand per tile from the bounding box of every net
(a RUDY-style estimate, with a square-root weight for fanout above 3). The
same estimate of the design before trace capture (499eeaf, which routed in
285 s on seed 7) gives the level that router1 can take. Two things stand out
in the hot tiles, which lie around EBR rows 22 and 46 in the middle of the
die.

First, synthesis merged the history's own slot register with the live slot
register of the trace (``trace_extract`` in ``u_live``), because both load
the same 1,440 bits under the same enable. The merged register feeds the 78
history RAMs across the width of the die and the trace logic in the middle,
so its 1,386 nets average 46 tiles of bounding box and carried 26 % of the
demand in the 200 hottest tiles.

Second, the placer fills the middle of rows 22 and 46 with history RAMs and
pushes the 16 event FIFOs (``u_event``) and the five crossing FIFO RAMs out to
the ends of the rows. The event FIFO write data and read data (576 nets each)
then run about 28 tiles from the event logic to their RAMs once the history
register is split off, and ``u_event`` is the largest single share of the
hot tiles (31 % of the 200 hottest on the base netlist, 37 % of the 300
hottest with the split register). The crossing FIFOs landed mostly at x 22
to 31, far from the SDRAM controller at x 90 to 107, and the SDRAM clock
estimate was low.

Fix
---

The history now registers its write data every cycle instead of under the
write enable (``rtl/history/history.sv``). The RAMs write it one cycle after
the enable, when both forms hold the same value, so the stored slots are
unchanged, and synthesis can no longer merge it with the trace copy. Each
18-bit slice then has a single load and can sit by its own RAM.

``scripts/floorplan.py`` runs before placement in the pnr rule and binds the
history slices to the middle 26 sites of EBR rows 46, 70 and 82 (slice k to
row k mod 3), the event FIFOs in lane order to the middle 16 sites of row 22,
and the crossing FIFOs to the five sites to their right. The deskew FIFOs
are left to the placer. The synthesized netlist at 9ed5b34 has 36,370 LUT4,
29,111 TRELLIS_FF and 131 DP16KD (35,973, 27,056 and 131 at a106e25).

Runs
----

Every run uses nextpnr-ecp5 0.11.1, ``--placer static`` and router1 unless
noted. Demand is the mean estimate over the 500 hottest tiles, and "hot
tiles" counts tiles above 150. Fmax figures are the placement estimates
except where the run routed. Runs that were stopped give the arcs that
router1 still had to route at that point.

.. list-table::
   :header-rows: 1

   * - Netlist and floorplan
     - Seed
     - Wire length
     - Demand, hot tiles
     - Core, SDRAM (MHz)
     - Routing
   * - 499eeaf (before trace capture), none
     - 7
     - 217,017
     - 145, 179
     - 83.28, 359.07 routed
     - complete in 285 s
   * - a106e25, none (dump read from an earlier run)
     - 7
     - 433,655
     - 212, 1,240
     - 42.78, 73.35
     - not routed here
   * - a106e25, history in the middle of rows 22, 46, 70
     - 7
     - 389,285
     - 190, 791
     - 51.62, 76.85
     - stopped at 3,417 s, 29,233 arcs left
   * - a106e25, history in the middle of rows 22, 46, 70, 82
     - 7
     - 407,038
     - 197, 1,150
     - 39.35, 91.70
     - stopped at 464 s, 139,417 arcs left
   * - split register (working tree), none
     - 7
     - 448,962
     - 232, 1,176
     - 48.63, 79.47
     - stopped at 1,467 s, 125,730 arcs left
   * - split register (working tree), history spread over rows 22, 46, 70
     - 7
     - 412,097
     - 175, 689
     - 53.10, 73.97
     - stopped at 3,114 s, 18,417 arcs left
   * - split register (working tree), history in the middle of rows 22, 46, 70
     - 7
     - 411,896
     - 178, 845
     - 71.70, 94.41 routed
     - complete in 4,740 s, SDRAM below target
   * - split register (working tree), as above, heap placer with beta 0.6
     - 7
     - 541,671
     - 215, 1,518
     - 46.95, 75.45
     - stopped at 1,333 s, 123,016 arcs left
   * - 9ed5b34, history in rows 22, 46, 70, no event binding
     - 7
     - 409,600
     - 186, 831
     - 52.59, 76.75
     - stopped after placement
   * - 9ed5b34, history in rows 22, 46, 70, event FIFOs in row 82
     - 7
     - 401,630
     - 169, 641
     - 50.45, 83.73
     - stopped after placement
   * - 9ed5b34, committed floorplan
     - 7
     - 386,758
     - 164, 510
     - 73.87, 111.68 routed
     - complete in 4,063 s, every clock met
   * - 9ed5b34, committed floorplan
     - 1
     - 387,383
     - 163, 479
     - 46.93, 94.38
     - still routing when this record was written, 17,919 arcs left
       at 4,434 s
   * - 9ed5b34, committed floorplan
     - 2
     - 377,405
     - 162, 458
     - 51.71, 91.18
     - stopped at 906 s, 71,363 arcs left
   * - 9ed5b34, committed floorplan
     - 3
     - 376,482
     - 166, 486
     - 48.37, 91.70
     - stopped at 882 s, 75,961 arcs left
   * - 9ed5b34, committed floorplan, router2
     - 7
     - 386,758
     - 164, 510
     - 52.42, 96.65
     - stopped at iteration 13, overused wires 13,314 at iteration 10
       and 15,971 at 13

The "split register (working tree)" netlist had the per-slice register
without the whole-slot wire that the testbenches watch. Its logic is the
same as 9ed5b34, but abc named its cells differently, so its placements are
not those of the commit. The 9ed5b34 runs were started on a synthesis of the
tree before the last lint fix (a ``lint_off`` comment). We compared that
netlist with ``make synth`` at 9ed5b34, and every cell and connection is the
same. Only the source-line attributes differ.

Seed 7 of 9ed5b34 routed in 68 minutes and met every target, with hold clean
(``scripts/timing_summary.py`` on its report, the same check as ``make
pnr``)::

    core            core_clock          60.000     60.002     73.87  pass
    sdram           sdram_domain_clock 100.000    100.000    111.68  pass
    bridge          usb_clock           60.000     60.002    102.90  pass
    capture_left    u_left.capture_clock   125.625  125.628  177.59  pass
    capture_right   u_right.capture_clock  125.625  125.628  128.50  pass
    13.538 ns  12 levels  u_aligner.u_deskew.start_candidate -> u_aligner.u_lane[15].u_rx.aligned
    hold violations logged by nextpnr after routing: 0

The placement figure that ``scripts/placement_png.py`` drew from this run
(the committed ``runs/placement.png`` is now that of Release 1.0) showed the
history (red) in the lower EBR rows, trace capture (pink) around the event
FIFOs in the middle of row 22, and the SDRAM logic (black) at the top right.

The routed run of the split register before the floorplan moved the event
and crossing FIFOs met the core clock and hold, but not the SDRAM clock::

    core            core_clock          60.000     60.002     71.70  pass
    sdram           sdram_domain_clock 100.000    100.000     94.41  BELOW TARGET
    13.947 ns  13 levels  u_aligner.u_deskew.start_candidate -> u_aligner.u_lane[13].u_rx.aligned
    10.592 ns  10 levels  u_sdram_controller.job_bank -> u_sdram_controller.command...
    hold violations logged by nextpnr after routing: 0

The worst SDRAM path is inside the controller (2.17 ns logic, 8.43 ns
routing). One LUT on it sat at (65,20), near the crossing FIFO RAMs in row 22,
with the rest of the path at x 95 to 107. The committed floorplan puts those
RAMs at x 82 to 91, and on seed 7 the SDRAM clock reaches 111.68 MHz. The
worst core path in both runs is the deskew join decision, not trace capture.

What is open
------------

* Only seed 7 has routed. Seed 1 was still routing, and seeds 2 and 3 were
  stopped early to free cores for router2 trials, so the requirement of one
  more seed is not yet shown. ``make pnr-seeds`` itself was not run on
  9ed5b34. The seed 7 run used the same command with a placement dump added
  before routing.
* Routing takes 68 minutes on seed 7 against 5 minutes before trace capture.
  Router1 progress by arcs left was no faster than in the split-register run,
  even though the demand estimate fell, so the estimate alone does not
  predict the routing time.
* ``scripts/crossing_check.py`` on the seed 7 report fails with 91 findings.
  Two are over their bound: the reset pin to the SDRAM reset synchronizer
  takes 9.39 ns against 4.340 ns, and to the bridge reset synchronizer
  8.84 ns against 7.642 ns. The pin is at the bottom edge and the
  synchronizers near the top, and the split-register run had 5.80 and
  6.47 ns on these paths. 87 are USB-to-core and USB-to-SDRAM endpoints
  that no row of the crossing table names (``u_trace.u_registers.stage_pick``, ``stage_data``,
  ``stage_address``, ``stage_write``, ``history_word_read`` and
  ``u_bridge.command_write``). Two are pin-output rows whose clock pair is
  missing from the report. This is the first routed run of the design with
  the trace registers, so these findings were not seen before. The table was
  not changed here.
* router2 on the committed floorplan fell to 13,314 overused wires and then
  rose again, and it was stopped.
* The demand over the 500 hottest tiles is still 162 to 166 against 145
  before trace capture. The event FIFO logic remains the largest share (19 %
  of the 300 hottest tiles on seed 7).
* The SDRAM command pins are at the bottom edge (y 95) and the address and
  data pins at the top (y 0), so the controller spans the die. That
  placement limit was not worked on.
* ``make lint`` and ``make unit`` pass at 9ed5b34. Merged with the decoder
  changes, ``make sim`` passes 47 of 47 (CI at d7274fc). The RTL of that
  commit also has the SDRAM discard and power-up changes and the packer
  written for Icarus, which were not placed and routed.

The place and route of the final RTL, with the fixes that followed these
findings, is recorded in runs/pnr_final.rst.
