Release 2.0
===========

Release 2.0 of the receive aligner prototype is commit 18040b2. It adds
the four-lane capture of lane mode (2.01 Gb/s) that the requirements ask for
after the first release, the separate resets of the trace FIFOs' two sides,
the core resets during a capture at the top level and the crossing table
named by RTL register. ``make release`` (``scripts/release.sh``) ran on it
from a fresh ``git clone`` whose ``build`` folder was an empty directory, with
an empty HOME, on a 15-core machine, in the same way as for release 1.0
(runs/release_1_0.rst): synthesis, the committed seed 7 and seeds 1, 2 and 3
placed and routed side by side, every other part one after another while the
router works, and ``scripts/release_summary.py`` at the end with a line per
part. Its summary now also holds the four-lane parts ``trace-long-lane4``,
``trace-long-lane4-readout`` and ``lane4-negatives``
(``sim-phase7-negative``, ``sim-framing-negative``, ``sim-aim-negative``),
and ``release-negatives`` holds ``sim-core-reset-negative``.

Summary
-------

The run on 18040b2 passed all 27 parts in 111.5 minutes::

   release run at 18040b21a0947ee75a4211e3101f857c48ad1b8a
   pass  synth                 148 s  End of script. Logfile hash: 1f25da4614, time: 146.61s, user: 141.76s, system: 2.15s, MEM: 1220.68 MB peak
   pass  pnr-seeds            6282 s  committed seed meets every target, 3 of 3 other seeds meet every target | core               60.000      69.49  ...
   pass  crossing-check         26 s  seed 7: pin_paths: PASS, 0 failures; crossing_check: PASS, 0 failures; worst reset release slack 3.693 ns at sdr...
   pass  bitstream               2 s  bitstream/bilge_top.bit 1,349,306 bytes
   pass  routing-load           15 s  interconnect wires per tile: 9846 tiles, mean 31.3, most 62, 632 tiles at 56 or more
   pass  lint                    4 s  Verilator: Built from
   pass  pins-check              0 s  pin_check: PASS, 92 ports on 110 package pins
   pass  utilization             2 s  total                                                            36474   51900   2918   29341  131  114     128
   pass  pack                    7 s  TRELLIS_COMB       45340 / 83640    54.2% | pack_check: PASS
   pass  sim-build             540 s  
   pass  sim                    66 s  63 passed, 0 failed
   pass  sim-long              611 s  63 passed, 0 failed
   pass  trace-long-lane       178 s  capture rate into the SDRAM live region 1.5075 Gb/s (1,286,524 words from 492.9 to 27802.6 us) | write efficienc...
   pass  trace-long-lane4      174 s  capture rate into the SDRAM live region 2.0100 Gb/s (1,715,542 words from 492.9 to 27804.9 us) | write efficienc...
   pass  trace-long-lane4-readout    255 s  capture rate into the SDRAM live region 2.0100 Gb/s (3,076,010 words from 492.9 to 49464.6 us) | dropped 0...
   pass  trace-long-event      135 s  capture rate into the SDRAM live region 0.0683 Gb/s (58,170 words from 550.2 to 27801.9 us) | write efficiency, ...
   pass  usb-readout-rate      224 s  USB block read capture 1, live: 301,984 bytes at 59.99 MB/s, 100.0% of the 60 MB/s bound | USB block read captur...
   pass  sdram-fill            235 s  fill stop: WRITE_WORDS 147456 WRITE_CYCLES 151680, efficiency 0.9722 (registers) | fill stop at the capture rate...
   pass  coverage              351 s  line coverage 98.0% meets the 90% target
   pass  sim-netlist           468 s  1 passed, 0 failed
   pass  sim-icarus              9 s  XCHECK PASSED
   pass  model                 198 s  deskew_protocol: 29619366 states, 66085606 rules fired in 80s, wall 80 s | deskew_pipeline: 31487071 states, 522...
   pass  unit                  583 s  73 passed, 0 failed
   pass  usb-pins               44 s  committed seed meets every target, 3 of 3 other seeds meet every target | pin_paths: PASS, 0 failures
   pass  negatives             297 s  88 lines like 'rejected fabric pin registers (not_in_io)' | 2 lines like 'planted gearing fault caught' | 1 line...
   pass  release-negatives    1591 s  7 lines like 'VIOLATION left side not rejoined 4160 columns after its cloc' | 5 lines like 'planted no_abort: ca...
   pass  lane4-negatives       570 s  1 lines like 'TRACE MISMATCH cannot check the trace: live unit 10862 recor' | 1 lines like '345656312384 ps VIOL...
   wall time 111.5 min
   release: PASS, 27 of 27 parts passed

Figures in MHz are from ``scripts/timing_summary.py``. Each part's log is in
``build/release`` of that clone, and the figures below are read from them.

Earlier runs
------------

A four-seed run of ``make pnr-seeds`` on an earlier four-lane commit was
stopped in router1 after about 4,550 s, before it finished.
Seed 2 had routed in 3,951 s, and seeds 7, 1 and 3 were still converging.
Its logs were not kept, so nothing of it is used here.

The first release run, on 16cbadd, started on a new machine. Of the parts
that had finished when it was stopped, two failed:

* ``sim-long``, 62 of 63, with ``trace_lane4_width_map_drops``::

     VIOLATION capture 1: no drop ended in a slot that changed the width or lane map

  The short form of the case passes in ``make sim``. Its WRITE_HOLD windows
  are aimed 3,072 slots apart, the spacing of the width changes in
  ``width_changes.scn``, but the long run takes ``width_changes_long.scn``,
  whose changes come seven metaframes apart, and no window ended in a
  changed slot. The RTL did not fail: the four drops ended in the slots that
  the bench aimed at. 84f914f gives the case a file of its own,
  ``width_map_changes.scn``, whose long form keeps the changes three
  metaframes apart and adds lane map changes. Run alone, the short and the
  long form pass, each with four gap records ahead of a changed slot's
  unit, and ``make sim-aim-negative`` on the new file still fails as it
  should.
* ``model``: ``rumur not found``. The new machine had only what CI installs,
  and CI does not run the Murphi models. 18040b2 makes
  ``scripts/release.sh`` install the Debian package ``rumur`` when it is
  missing.

The run was then stopped, apart from its place and route. The other parts
that had finished passed: ``synth``, ``lint``, ``pins-check``,
``utilization``, ``pack``, ``sim`` (63 of 63), ``trace-long-lane``,
``trace-long-lane4``, ``trace-long-lane4-readout``, ``trace-long-event``,
``usb-readout-rate``, ``sdram-fill``, ``coverage``, ``sim-netlist`` and
``sim-icarus``. Its place and route ran to the end: every clock met on
all four seeds, hold clean, the crossing check passed on all four, and the
bitstream packed. Its four routed configurations, crossing check reports,
routing load output and bitstream are byte for byte those of the release
run below, since the RTL and the synthesized netlist did not change; only
the router1 times differ.

A second run, on 84f914f, was stopped after about a quarter of an hour,
while it built the testbenches and placed the seeds, when the missing tool
was found. The release run on 18040b2 started from a fresh clone after
that.

Place and route
---------------

``make -j 4 pnr-seeds`` took 6,282 s for the four seeds side by side,
with the simulations running beside them. Release 1.0 (4629034, three
lanes) is the baseline.

.. list-table::
   :header-rows: 1

   * - Clock (target)
     - Seed 7
     - Seed 1
     - Seed 2
     - Seed 3
   * - core (60)
     - 69.49 (76.57)
     - 67.69 (72.03)
     - 72.06 (69.67)
     - 72.42 (68.83)
   * - SDRAM (100)
     - 113.65 (114.40)
     - 108.97 (119.12)
     - 115.86 (112.59)
     - 111.38 (113.11)
   * - bridge (60)
     - 102.76 (101.31)
     - 99.80 (95.47)
     - 99.02 (107.70)
     - 96.85 (97.31)
   * - left capture (125.625)
     - 255.89 (330.25)
     - 263.78 (327.98)
     - 330.36 (280.90)
     - 287.36 (273.52)
   * - right capture (125.625)
     - 216.68 (184.33)
     - 172.68 (173.28)
     - 189.43 (175.62)
     - 171.85 (188.68)
   * - hold violations logged
     - 0
     - 0
     - 0
     - 0
   * - least worked-out hold slack (ns)
     - 0.090
     - 0.342
     - 0.090
     - 0.090
   * - router1 (s)
     - 2,867 (3,783)
     - 6,019 (3,039)
     - 3,628 (3,699)
     - 3,347 (3,936)

Release 1.0 figures are in brackets. Every clock meets its target on every
seed, and nextpnr 0.11.1 logs no hold violation. The least margin of any
clock is 0.82 ns, the SDRAM clock on seed 1 (9.177 ns against 10.000, from
the live FIFO's read data into the controller's ``write_pending``); in
release 1.0 it was 1.12 ns (SDRAM clock, seed 2). The core clock lost 4 to
7 MHz on seeds 7 and 1 and gained 2 to 4 on seeds 2 and 3. Its worst path
is still the deskew read entry into the mapping's ``follow_twice`` on seeds
7, 1 and 2, and a deskew decision into a lane's aligned flag on seed 3,
10.9 to 12.5 ns of routing in 13.8 to 14.8 ns; the four-lane change did not
touch that logic, so the difference comes from where the placer put it.
The edge clocks reach only the IDDRX2F cells and have no reported path.
The worst path within each clock on each seed is in the floorplan document
(Clocks and worst paths).

Router1 took 2,867, 6,019, 3,628 and 3,347 s on seeds 7, 1, 2 and 3, or 48,
100, 60 and 56 minutes, against 63, 51, 62 and 66 minutes in release 1.0.
Three seeds routed faster than before and seed 1 took twice as long, the
longest of any seed so far. In the first run, whose four results are the
same (below), the times were 3,403, 6,431, 4,234 and 3,896 s with other runs
sharing the machine, so seed 1's time is not a matter of load. Seed 1 also
has the most interconnect wires of the four (312,723, 0.9% to 1.7% more than
the others), but not the most congested tiles (Routing load below), and the
cause of its run time was not found.

Routing load, before and after
------------------------------

``make routing-load`` on the four routed seeds, against its output on the
release 1.0 results (doc/floorplan.rst of 4629034, Routing load):

.. list-table::
   :header-rows: 1

   * - Seed
     - Interconnect wires
     - Mean per tile
     - Most on a tile
     - Hot tiles (within 90% of the most)
     - Cells in the hot tiles, trace capture and mapping
   * - 7
     - 307,722 (310,020)
     - 31.3 (30.9)
     - 62 (63)
     - 632 at 56 or more (432 at 57)
     - 3,973 and 1,752 (2,618 and 1,337)
   * - 1
     - 312,723 (306,862)
     - 31.6 (30.8)
     - 64 (63)
     - 316 at 58 or more (378 at 57)
     - 2,035 and 762 (2,382 and 1,138)
   * - 2
     - 309,896 (310,204)
     - 31.1 (31.0)
     - 64 (64)
     - 318 at 58 or more (299 at 58)
     - 2,099 and 1,013 (1,949 and 946)
   * - 3
     - 307,431 (308,372)
     - 31.2 (30.9)
     - 63 (63)
     - 420 at 57 or more (398 at 57)
     - 2,774 and 1,190 (2,701 and 1,045)

The total wire count barely moved (-0.7% to +1.9%), since the four-lane
change adds little logic, but the routed nets are spread over fewer tiles
(9,846 to 9,970 against 9,951 to 10,017), so the mean load per used tile
rose by 0.1 to 0.8. The most loaded tile stays at 62 to 64 wires. The
hottest region of 16 x 12 tiles is still X48/Y36, between the event FIFOs
in row 22 and the history in row 46, with a mean of 56.6 wires a tile on
seed 7 (55.8 in release 1.0). On seed 7 the ten hottest tiles now hold
mostly trace capture cells (seven of ten), where in release 1.0 they held
mostly mapping cells (six of ten); seed 7's hot tiles at 56 or more are
more (632), because its most loaded tile has 62 wires and the 90% line
fell from 57 to 56. Seed 1, the slowest to route, has the most wires and
the highest mean but the fewest hot tiles, so its router1 time does not
come from a single congested spot that the report shows. The hot tiles,
the region map of seed 7 and the block RAM sites of every seed are in the
floorplan document (Routing load, Block RAM).

Crossing check
--------------

``make crossing-check CROSSING_SEEDS="7 1 2 3"`` passed on every seed::

   seed 7: pin_paths: PASS, 0 failures; crossing_check: PASS, 0 failures; worst reset release slack 3.693 ns at sdram_ba[1] (sdram, 68 I/O cells bounded)
   seed 1: pin_paths: PASS, 0 failures; crossing_check: PASS, 0 failures; worst reset release slack 4.329 ns at sdram_dqm[3] (sdram, 68 I/O cells bounded)
   seed 2: pin_paths: PASS, 0 failures; crossing_check: PASS, 0 failures; worst reset release slack 4.348 ns at sdram_dqm[3] (sdram, 68 I/O cells bounded)
   seed 3: pin_paths: PASS, 0 failures; crossing_check: PASS, 0 failures; worst reset release slack 3.894 ns at sdram_dqm[3] (sdram, 68 I/O cells bounded)

This is the first routed run of the crossing table named by RTL register.
On seed 7 the check found 409 crossing endpoints, each named by its
``rtl_register`` attribute, and 28,918 of the 29,192 flip-flops of the
routed netlist carry one. The least margin of a clock pair's worst path is
1.40 ns, the core reset into the right capture side's reset synchronizer
on seed 3 (6.56 ns against 7.960; 1.39 ns on seed 2 in release 1.0). The
new rows of the trace FIFOs' separate resets have their worst paths at
0.97 ns (``u_history_fifo.write_up_sync``, SDRAM clock) and 1.16 ns
(``read_active_sync`` of both FIFOs, core clock) on seed 7. Every USB and
SDRAM I/O-cell register sits in its I/O cell on every seed, the reset
release into the 68 USB and SDRAM I/O cells has at least 3.69 ns of slack
(``sdram_ba[1]``, seed 7), and the 16 IDDRX2F cells are counted as
sequenced.

Bitstream
---------

``make bitstream`` packed the seed 7 result into 1,349,306 bytes (``ecppack
--compress``; 1,351,510 in release 1.0). It was not loaded on a board.

Device use, before and after
----------------------------

``make utilization`` in the release run, against release 1.0 (by cell
name, as the requirements' table is counted)::

   unit                                   release 1.0 LUT4  release 2.0 LUT4     FF 1.0     FF 2.0  EBR
   Lane capture and gearing                            164               251        749        788    0
   Block lock, decode, descrambler, ...              13116             14804       6850       6923    0
   Deskew and skip FIFOs                              1080               932       2710       2730   32
   Width control and lane mapping                     5391              5079       3222       3225    0
   Trace trigger, history, packing                   13342             12282      12920      13054   94
   SDRAM controller                                   1694              1753       1387       1382    5
   Bridge, register bus, counters                     1620              1308       1264       1155    0
   other                                                67                65         84         84    0
   total                                             36474             36474      29186      29341  131

The whole design has the same 36,474 LUT4 and 131 block RAMs, 2,918 carry
cells (2,910) and 155 more flip-flops; after packing 45,340 of 83,640 logic
cells (45,320). The rows move against each other because synthesis names
the cells of the flattened design after nearby nets. Trace capture by
sub-unit, by cell name::

   trace sub-unit                          release 1.0 LUT4  release 2.0 LUT4     FF 1.0     FF 2.0
   history store                                      1746               452       2956       2879
   slot events                                        1442              1175        757        684
   history read port and trace window                   36                 5         67          3
   trigger                                             183               164        146        145
   live slot and lane extraction                       134               136       1455       1455
   live unit, gap and piece select                     774               863        250        332
   event FIFOs                                        4699              4752       3300       3333
   live packer                                        1134              1116       1020       1008
   history drain                                      1938              1857       1768       1823
   history packer                                      733               763        820        821
   trace registers and capture state                   523               999        381        571
   total                                             13342             12282      12920      13054

Counted by RTL file, which is exact for flip-flops, the trace RTL
(``rtl/trace`` and ``rtl/history``, wherever synthesis named the cells) has
10,811 LUT4 in release 2.0 against 10,705 in release 1.0, and 12,638
flip-flops against 12,493: the four-lane change adds about 100 LUT4 and 145
flip-flops, mostly in
``trace_capture.sv`` (the fourth record and the gap record, 67 more
flip-flops), ``trace_history_drain.sv`` (68 more) and
``trace_registers.sv``. The row by cell name fell by 1,060 LUT4 because
fewer cells of the register block (1,697 to 525 LUT4) and of the lane
receivers (982 to 717) carry trace names. The full tables are in the
floorplan document (Trace capture by sub-unit).

Four-lane capture
-----------------

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - ``trace-long-lane4``
     - 204,841 live slots, 2.0100 Gb/s into the live region, 0 dropped,
       write efficiency 0.7979 by the registers (0.7336 by the bench's
       count), every record checked against the model, logical lanes 3,
       11, 14 and 7
   * - ``trace-long-lane4-readout``
     - 367,285 live slots at 2.0100 Gb/s with the history drain beside the
       live stream, 0 dropped, write efficiency 0.7496; the history read
       over USB during the capture at 59.93 MB/s and 1,048,576 bytes of the
       live region at 59.99 MB/s
   * - ``trace-long-lane``
     - three lanes, 204,820 live slots, 1.5075 Gb/s, 0 dropped, write
       efficiency 0.7873 (0.7888 in release 1.0)
   * - ``sdram-fill``
     - the whole part in stop mode at the four-lane capture rate, 16,777,216
       of 16,777,216 addresses written in 264.9 ms, write efficiency
       0.7925, no SDRAM model error
   * - ``lane4-negatives``
     - ``sim-phase7-negative`` (record 3 asked for in phase 7),
       ``sim-framing-negative`` (TRACE_LANES bit 20 ignored and a gap
       record's piece cut) and ``sim-aim-negative`` (WRITE_HOLD windows
       aimed to miss) each fail as they should

Simulation and other parts
--------------------------

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - ``sim``, ``sim-long``
     - 63 of 63 short and 63 of 63 long scenarios, 12 of them four-lane;
       worst relock 3,348 columns (``relock_second_marker_damaged`` and
       ``relock_second_marker_sequence``), 3,570 in ``trace_side_loss``,
       whose trace readout holds the USB bus that the status polls use
   * - ``trace-long-event``
     - 204,820 live slots, 0.0683 Gb/s, 0 dropped, write efficiency 0.7558
   * - ``usb-readout-rate``
     - 59.99 MB/s with the USB chip never stalling, 45.04 MB/s with 10%
       stalls
   * - ``sdram-fill``
     - the whole part in stop mode at full rate, at the three-lane capture
       rate and in wrap mode, write efficiency 0.9722, 0.7893 and 0.9804
   * - ``coverage``
     - 98.0% of 2,756 lines of rtl/ (97.5% of 2,707 in release 1.0)
   * - ``sim-netlist``
     - ``clean_link`` passes on the synthesized netlist
   * - ``sim-icarus``
     - no unknown control output after reset
   * - ``model``
     - both Murphi models, no error, 29,619,366 states in 80 s and
       31,487,071 states in 97 s
   * - ``unit``
     - every unit test target passes (73 passed, 0 failed)
   * - ``usb-pins``
     - every seed of the USB pin flow meets its clocks, and the pad paths,
       delay taps and hold at the pin pass
   * - ``negatives``, ``release-negatives``
     - every planted bad input is rejected, among them the top-level
       benches with a check taken out or a fault planted, the core reset
       bench fault of ``sim-core-reset-negative`` and the eight planted
       SDRAM controller faults

Not run by the release
----------------------

* The out-of-context unit builds (``ooc-<module>``), which time one unit on
  an empty device. Two were run by hand on the release commit while the
  release ran, on seed 7: ``make ooc-trace_capture`` reached 87.40 MHz
  against its 80 MHz unit target (worst path 11.44 ns, 18 levels, from the
  history drain's step into the live packer), and ``make
  ooc-sdram_controller`` 143.49 MHz against 133 (6.97 ns, 25 levels, from
  the live region end into the request data).
* ``unit-sdram_controller-long``, since ``sdram-fill`` writes the whole part
  through the same controller.
* The planted bugs of ``make mutants``, which CI runs on every landing
  (14 of 14 caught, M006 equivalent, in CI at 6cc58f4).
* ``trace-long``, the older form of the full-length trace captures.
* The bitstream was not loaded on a board, and nothing here was measured on
  hardware.
