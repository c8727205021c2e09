Release 1.0
===========

Release 1.0 of the receive aligner prototype is commit 4629034. ``make
release`` (``scripts/release.sh``) ran on it from a fresh ``git clone`` whose
``build`` folder was an empty directory, on a 15-core machine, with nothing
else running beside it. It synthesizes the design, places and routes the
committed seed 7 and seeds 1, 2 and 3 side by side, and runs every other part
one after another while the router works. Every part writes its own log in
``build/release``, and ``scripts/release_summary.py`` ends the run with a
line per part. A part passes only if its make target exits with zero and its
log holds the lines that carry its main figure. A part that did not run, a
missing figure line or uncommitted changes in the checkout fail the release.

Summary
-------

The second run, on 4629034, passed all 24 parts in 74.5 minutes::

   release run at 4629034159f5dc79546f5d3c700f5c4b5812db6e
   pass  synth                 150 s  End of script. Logfile hash: 857346ea61, time: 149.28s, user: 148.31s, system: 2.24s, MEM: 1205.81 MB peak
   pass  pnr-seeds            4250 s  committed seed meets every target, 3 of 3 other seeds meet every target | core               60.000      76.57  ...
   pass  crossing-check         40 s  seed 7: pin_paths: PASS, 0 failures; crossing_check: PASS, 0 failures; worst reset release slack 3.094 ns at sdr...
   pass  bitstream               4 s  bitstream/bilge_top.bit 1,351,510 bytes
   pass  routing-load           28 s  interconnect wires per tile: 10017 tiles, mean 30.9, most 63, 432 tiles at 57 or more
   pass  lint                    5 s  Verilator: Built from
   pass  pins-check              0 s  pin_check: PASS, 92 ports on 110 package pins
   pass  utilization             2 s  total                                                            36474   51900   2910   29186  131  114     128
   pass  pack                    9 s  TRELLIS_COMB       45320 / 83640    54.2% | pack_check: PASS
   pass  sim-build             294 s  
   pass  sim                    44 s  47 passed, 0 failed
   pass  sim-long              402 s  47 passed, 0 failed
   pass  trace-long-lane       186 s  capture rate into the SDRAM live region 1.5075 Gb/s (1,286,524 words from 492.9 to 27802.7 us) | write efficienc...
   pass  trace-long-event      162 s  capture rate into the SDRAM live region 0.0683 Gb/s (58,170 words from 550.2 to 27801.9 us) | write efficiency, ...
   pass  usb-readout-rate      234 s  USB block read capture 1, live: 301,984 bytes at 59.99 MB/s, 100.0% of the 60 MB/s bound | USB block read captur...
   pass  sdram-fill            218 s  fill stop: WRITE_WORDS 147456 WRITE_CYCLES 151680, efficiency 0.9722 (registers) | fill stop at the capture rate...
   pass  coverage              195 s  line coverage 97.5% meets the 90% target
   pass  sim-netlist           476 s  1 passed, 0 failed
   pass  sim-icarus              7 s  XCHECK PASSED
   pass  model                 179 s  deskew_protocol: 29619366 states, 66085606 rules fired in 67s, wall 67 s | deskew_pipeline: 31487071 states, 522...
   pass  unit                  478 s  54 passed, 0 failed
   pass  usb-pins               51 s  committed seed meets every target, 3 of 3 other seeds meet every target | pin_paths: PASS, 0 failures
   pass  negatives             219 s  81 lines like 'rejected fabric pin registers (not_in_io)' | 2 lines like 'planted gearing fault caught' | 1 line...
   pass  release-negatives    1057 s  6 lines like 'VIOLATION left side not rejoined 4160 columns after its cloc' | 5 lines like 'planted no_abort: ca...
   wall time 74.5 min
   release: PASS, 24 of 24 parts passed

Figures in MHz are from ``scripts/timing_summary.py``. Each part's log is in
``build/release`` of that clone, and the figures below are read from them.

First run
---------

The first run, on b5d7896, took 76.9 minutes and failed one part::

   FAIL  crossing-check          5 s  exit 2; no line matches '^seed 7: .*PASS.*'; ...
   crossing_check: [endpoint] usb_clock -> sdram_domain_clock reaches
     u_bridge.u_sdram_crossing.register_request_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.M, which no row of the pair names
   release: FAIL, 23 of 24 parts passed

The flop is the SDRAM controller's copy of the register request's direction
(``sdram_controller.sv``, from the ``src`` attribute of the routed cell). It
samples the bridge's held write flag two SDRAM edges after the request
toggle, which the held-data row of the crossing table allows for every flop
named ``u_sdram_controller.*``. The SDRAM controller changes of this release
made synthesis name this flop after the request net of the bridge's register
crossing instead, so the check found an endpoint that no row names. It
stopped at the first seed. 4629034 adds the flop's name to the held-data
row and changes nothing else that the run reads. Run on the routed results of
the first run with that table, the crossing check passed on all four seeds.
The second run repeated every part from a fresh clone.

The other 23 parts of the first run passed with the same figures as the
second, apart from run times. Its four routed results and its bitstream are
identical to those of the second run.

Place and route
---------------

``make -j 4 pnr-seeds`` took 4,250 s for the four seeds side by side, with
the simulations running beside them.

.. list-table::
   :header-rows: 1

   * - Clock (target)
     - Seed 7
     - Seed 1
     - Seed 2
     - Seed 3
   * - core (60)
     - 76.57
     - 72.03
     - 69.67
     - 68.83
   * - SDRAM (100)
     - 114.40
     - 119.12
     - 112.59
     - 113.11
   * - bridge (60)
     - 101.31
     - 95.47
     - 107.70
     - 97.31
   * - left capture (125.625)
     - 330.25
     - 327.98
     - 280.90
     - 273.52
   * - right capture (125.625)
     - 184.33
     - 173.28
     - 175.62
     - 188.68
   * - hold violations logged
     - 0
     - 0
     - 0
     - 0
   * - least worked-out hold slack (ns)
     - 0.090
     - 0.090
     - 0.090
     - 0.090
   * - router1 (s)
     - 3,783
     - 3,039
     - 3,699
     - 3,936

The edge clocks (251.25 MHz) reach only the IDDRX2F cells and have no
reported path. ``make pnr-seeds`` checks hold on every seed: nextpnr
0.11.1 logs no violation, and the hold slack worked out from the report and
the routed clock-pin delays is at least 0.090 ns on every clock. The worst
paths and the routing load of each seed are in the floorplan document (Clocks
and worst paths, Routing load).

Crossing check
--------------

``make crossing-check CROSSING_SEEDS="7 1 2 3"`` passed on every seed::

   seed 7: pin_paths: PASS, 0 failures; crossing_check: PASS, 0 failures; worst reset release slack 3.094 ns at sdram_dqm[3] (sdram, 68 I/O cells bounded)
   seed 1: pin_paths: PASS, 0 failures; crossing_check: PASS, 0 failures; worst reset release slack 3.559 ns at sdram_dqm[3] (sdram, 68 I/O cells bounded)
   seed 2: pin_paths: PASS, 0 failures; crossing_check: PASS, 0 failures; worst reset release slack 2.722 ns at sdram_dqm[1] (sdram, 68 I/O cells bounded)
   seed 3: pin_paths: PASS, 0 failures; crossing_check: PASS, 0 failures; worst reset release slack 3.404 ns at sdram_dqm[3] (sdram, 68 I/O cells bounded)

The least margin of a clock pair's worst path is 1.39 ns, the core reset into the right capture side's reset synchronizer on seed 2 (6.57 ns against 7.960 ns). Every USB and
SDRAM I/O-cell register sits in its I/O cell on every seed, and its pad path
is inside the pin row's bound. The reset release into the 68 USB and SDRAM
I/O cells has at least 2.72 ns (``sdram_dqm[1]``, seed 2) of slack against the clock period, and the
16 IDDRX2F cells are counted as sequenced.

Bitstream
---------

``make bitstream`` packed the seed 7 result into 1,351,510 bytes
(``ecppack --compress``). It was not loaded on a board.

Simulation and long runs
------------------------

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - ``sim``, ``sim-long``
     - 47 of 47 short and 47 of 47 long scenarios; worst relock 3,348
       columns (``relock_second_marker_damaged_long`` and
       ``relock_second_marker_sequence_long``), 3,567 in
       ``trace_side_loss``
   * - ``trace-long-lane``
     - 204,820 live slots, 1.5075 Gb/s into the live region, 0 dropped,
       write efficiency 0.7888 by the registers
   * - ``trace-long-event``
     - 204,820 live slots, 0.0683 Gb/s, 0 dropped, write efficiency 0.7558
   * - ``usb-readout-rate``
     - 59.99 MB/s with the USB chip never stalling, 45.04 MB/s with 10%
       stalls
   * - ``sdram-fill``
     - the whole part in stop mode at full rate, at the capture rate and in
       wrap mode, write efficiency 0.9722, 0.7893 and 0.9804, longest
       refresh gap 682 cycles of 781
   * - ``coverage``
     - 97.5% of 2,707 lines of rtl/
   * - ``sim-netlist``
     - ``clean_link`` passes on the synthesized netlist
   * - ``sim-icarus``
     - no unknown control output after reset
   * - ``model``
     - both Murphi models, no error, 29,619,366 states in 67 s and
       31,487,071 states in 98 s
   * - ``unit``
     - every unit test target passes
   * - ``usb-pins``
     - every seed of the USB pin flow meets its clocks, and the pad paths,
       delay taps and hold at the pin pass
   * - ``negatives``, ``release-negatives``
     - every planted bad input is rejected, among them the four top-level
       benches with a check taken out or a fault planted and the eight
       planted SDRAM controller faults

Not run by the release
----------------------

* The out-of-context unit builds (``ooc-<module>``). They time one unit on
  an empty device, and each names its own run. The SDRAM controller's last
  run is at 7ccc472, whose RTL is that of the release (SDRAM controller
  review cases, Release 1.0: out of context on the four seeds).
* ``unit-sdram_controller-long``, the whole live region in stop and wrap
  mode on the controller bench (16 of 16 at 7ccc472), since ``sdram-fill``
  writes the whole part through the same controller.
* The planted bugs of ``make mutants``, which CI runs on every landing.
* ``trace-long``, the older form of the two full-length trace captures that
  ``trace-long-lane`` and ``trace-long-event`` run with the SDRAM write
  monitor.
* The bitstream was not loaded on a board, and nothing here was measured on
  hardware.
