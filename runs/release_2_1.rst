Release 2.1
===========

Release 2.1 is commit 4d0f46d. Its RTL is that of release 2.0 (18040b2),
and it adds to the release what release 2.0 did not run: the wrapped live
region at the top level (``trace-long-lane4-wrap``), the register read wait
during a history drain (``trace-read-wait``), the long SDRAM controller
bench, the out-of-context build of twelve units against their unit targets
and the planted bugs of ``make mutants``. The bridge unit bench's FIFO
stand-in now has the RTL FIFO's separate resets. ``make release`` ran from a
fresh ``git clone`` with an empty ``build`` folder and an empty HOME on the
15-core machine, beside other work.

Summary
-------

The run ended with all 43 parts passed, 210.4 minutes after it started (the reruns below
included); lines cut at 118 characters::

   release run at 4d0f46d1258db79b30f7c1540440959b1d96e40a
   pass  synth                 163 s  End of script. Logfile hash: d7cb39c9ba, time: 162.70s, user: 154.03s, system: 2.12
   pass  pnr-seeds            7225 s  committed seed meets every target, 3 of 3 other seeds meet every target | core     
   pass  crossing-check         39 s  seed 7: pin_paths: PASS, 0 failures; crossing_check: PASS, 0 failures; worst reset 
   pass  bitstream               3 s  bitstream/bilge_top.bit 1,349,306 bytes
   pass  routing-load           22 s  interconnect wires per tile: 9846 tiles, mean 31.3, most 62, 632 tiles at 56 or mor
   pass  lint                    6 s  Verilator: Built from
   pass  pins-check              0 s  pin_check: PASS, 92 ports on 110 package pins
   pass  utilization             2 s  total                                                            36474   51900   29
   pass  pack                   12 s  TRELLIS_COMB       45340 / 83640    54.2% | pack_check: PASS
   pass  sim-build            2825 s  
   pass  sim                   132 s  68 passed, 0 failed
   pass  sim-long              736 s  68 passed, 0 failed
   pass  trace-long-lane       172 s  capture rate into the SDRAM live region 1.5075 Gb/s (1,286,524 words from 492.9 to 
   pass  trace-long-lane4      175 s  capture rate into the SDRAM live region 2.0100 Gb/s (1,715,542 words from 492.9 to 
   pass  trace-long-lane4-readout    272 s  capture rate into the SDRAM live region 2.0100 Gb/s (3,076,010 words from 492
   pass  trace-long-lane4-wrap   1294 s  capture rate into the SDRAM live region 2.0179 Gb/s (16,801,642 words from 492.9
   pass  trace-read-wait        44 s  read wait, 3 lanes: longest READ_DATA wait 0.0593 ms of 203 reads during the drain 
   pass  trace-long-event      165 s  capture rate into the SDRAM live region 0.0683 Gb/s (58,170 words from 550.2 to 278
   pass  usb-readout-rate      226 s  USB block read capture 1, live: 301,984 bytes at 59.99 MB/s, 100.0% of the 60 MB/s 
   pass  sdram-fill            212 s  fill stop: WRITE_WORDS 147456 WRITE_CYCLES 151680, efficiency 0.9722 (registers) | 
   pass  coverage             1166 s  line coverage 98.6% meets the 90% target
   pass  sim-netlist           777 s  1 passed, 0 failed
   pass  sim-icarus              9 s  XCHECK PASSED
   pass  model                 216 s  deskew_protocol: 29619366 states, 66085606 rules fired in 84s, wall 85 s | deskew_p
   pass  unit                 1588 s  73 passed, 0 failed
   pass  usb-pins               76 s  committed seed meets every target, 3 of 3 other seeds meet every target | pin_paths
   pass  negatives             636 s  120 lines like 'rejected fabric pin registers (not_in_io)' | 2 lines like 'planted 
   pass  release-negatives    2667 s  7 lines like 'VIOLATION map check: lane [0-9]* holds logical lane 5, which' | 5 lin
   pass  lane4-negatives      1594 s  1 lines like 'TRACE MISMATCH cannot check the trace: live unit 10862 recor' | 1 lin
   pass  unit-sdram_controller-long    206 s  PASS live_region_full_stop | PASS live_region_wrap | refresh: 52072 command
   pass  mutants              3051 s  14 of 14 rows caught, 1 equivalent (M006)
   pass  ooc-trace_capture     325 s  87.40 MHz (target 80)
   pass  ooc-lane_map          112 s  98.01 MHz (target 80)
   pass  ooc-deskew            107 s  119.13 MHz (target 80)
   pass  ooc-aligner_regs       42 s  96.58 MHz (target 80)
   pass  ooc-lane_rx            16 s  184.37 MHz (target 80)
   pass  ooc-history            10 s  174.22 MHz (target 80)
   pass  ooc-slot_events        13 s  343.64 MHz (target 80)
   pass  ooc-sdram_controller     24 s  143.49 MHz (target 133)
   pass  ooc-capture_logic      13 s  capture_clock 357.65 MHz (target 167), core_clock 239.46 MHz (target 80)
   pass  ooc-usb_register_bridge     14 s  usb_clock 119.27 MHz (target 80), core_clock 404.53 MHz (target 80), sdram_clo
   pass  ooc-async_fifo         13 s  write_clock 148.68 MHz (target 133), read_clock 156.59 MHz (target 133)
   pass  ooc-clock_reset         9 s  core_clock 344.47 MHz (target 80), sdram_clock 334.00 MHz (target 133), usb_clock 3
   wall time 210.4 min
   release: PASS, 43 of 43 parts passed

The run did not go through in one piece, and three of
its parts were run again in the same clone:

* Place and route. About 58 minutes into the run, a process clean-up
  meant for another place-and-route run on the machine matched every
  ``nextpnr-ecp5`` process and ended this run's four seeds too. The release
  script went on to the crossing check, which then started to place seed 7
  alone through its make dependency; that was stopped. The four seeds were
  then run again in the same clone with the release script's own commands
  (``make -j 4 pnr-seeds``, then ``crossing-check``, ``bitstream`` and
  ``routing-load``), from empty seed folders. The logs of the stopped
  attempt are kept beside the others (``first_attempt``).
* ``mutants``. In its first attempt the control build of the unchanged tree
  for ``sim`` ran past the script's 1,500 s limit while the machine carried
  about eighteen loaded cores, so the part failed with ``CONTROL sim fails
  on the unchanged tree`` and caught nothing. It was run again alone with
  the same settings (``MUTANT_JOBS=2 SIM_JOBS=2``) and caught 14 of 14.
* ``unit``, ``usb-pins``, ``negatives``, ``release-negatives`` and
  ``lane4-negatives``. To finish sooner, the release script
  was stopped while ``unit`` ran, and these five parts were run side by side
  with the script's own make commands, ``release-negatives`` and
  ``lane4-negatives`` with ``-j 4`` and ``-j 3``.

The summary above is ``scripts/release_summary.py`` on the finished folder.

New parts
---------

The wrapped live region: a four-lane wrap-mode capture of 1,998,330 live
slots at 2.0179 Gb/s into the live region (the sync words included), no
drop, write efficiency 0.7972. The region wrapped after 1,978,318 slots and
LIVE_POINTER read 319,340 after one wrap. ``scripts/trace_decode.py
--wrapped`` picked up at frame 336, word address 319,488, 28 bits in, slot
20,462, which is where the bench's own parse of the FIFO stream put it, and
the 1,977,869 units from there to the end match the model. The host read the
history, the region's first and last 4,096 words and the 17 pages around
LIVE_POINTER over USB (16,896 words in three reads), and the other
16,612,864 words were taken from the SDRAM model. It took 1,294 s.

The read wait during a history drain, measured at the USB pins:

.. list-table::
   :header-rows: 1

   * - Read
     - Three lanes
     - Four lanes
   * - READ_DATA, longest
     - 0.0593 ms of 203 reads
     - 0.2837 ms of 3 reads
   * - HISTORY_WORD, longest
     - 0.0004 ms of 260 reads
     - 0.0004 ms of 320 reads
   * - worked bound
     - 0.28 ms
     - 1.24 ms

A four-lane READ_DATA released at the drain's first word waits for the whole
drain (4,288 words in 0.2835 ms). A three-lane drain leaves room between its
bursts, so a read gets in before the drain ends.

Out of context, every unit met its unit target on seed 7: trace capture
87.40 MHz (80), lane map 98.01 (80), deskew 119.13 (80), register block
96.58 (80), lane receiver 184.37 (80), history 174.22 (80), slot events
343.64 (80), SDRAM controller 143.49 (133), capture logic 357.65 (167) on
the capture clock and 239.46 (80) on the core clock, bridge 119.27, 404.53
and 359.20 (80, 80, 133), FIFO 148.68 and 156.59 (133) and the clock and
reset block 344.47, 334.00 and 356.25 (80, 133, 80). The long controller
bench passed 16 of 16 with a longest refresh gap of 675 cycles.

Place and route
---------------

The second attempt of ``make -j 4 pnr-seeds`` took 7,225 s for the four
seeds side by side. Every clock met on every seed, no hold violation was
logged, and the crossing check passed on all four seeds. The synthesized
netlist is that of release 2.0, and each seed's routed configuration is byte
for byte the one of the release 2.0 run, so its figures are those of
runs/release_2_0.rst::

   domain             target      seed7      seed1      seed2      seed3
   core               60.000      69.49      67.69      72.06      72.42
   sdram             100.000     113.65     108.97     115.86     111.38
   bridge             60.000     102.76      99.80      99.02      96.85
   capture_left      125.625     255.89     263.78     330.36     287.36
   capture_right     125.625     216.68     172.68     189.43     171.85
   router1 s                     3213.7     6954.6     4045.4     3697.7

Router1 took longer than in release 2.0 (2,867, 6,019, 3,628 and 3,347 s)
because the machine carried more work beside it; seed 1 again took the
longest. The bitstream packs to 1,349,306 bytes, as before.

Unchanged figures
-----------------

The simulations of release 2.0 gave the same figures: ``trace-long-lane``
1.5075 Gb/s, 0 dropped, efficiency 0.7873; ``trace-long-lane4`` 2.0100 Gb/s,
0 dropped, 0.7979; ``trace-long-lane4-readout`` 2.0100 Gb/s, 0 dropped, USB
59.99 MB/s; ``trace-long-event`` 0.0683 Gb/s; ``usb-readout-rate`` 59.99 and
45.04 MB/s; ``sdram-fill`` 0.9722, 0.7893 and 0.9804. ``make sim`` and
``make sim-long`` passed 68 of 68, the two read-wait cases included, and
line coverage rose to 98.6% of 2,756 lines (98.0% before the read-wait
cases). The netlist smoke run, the four-state run and both Murphi models
passed.

What was not run
----------------

The out-of-context builds ran on seed 7 only, without pads, so they do not
time the pin paths of the bridge and the SDRAM controller, and the capture
side is timed through its capture logic because its IDDRX2F cells need their
pads. The aligner subsystem as a whole is not built out of context.
