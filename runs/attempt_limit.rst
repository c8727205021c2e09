Attempt limit of eye training
=============================

The settling run of 64 clean locked blocks (4ca1e6d) also lengthened an
attempt's wait from the lock limit to the lock limit plus 64 block times, so
every tap that some lane fails took 128 block times more than the
specification had stated (1,800 instead of 1,672 at the reset values). The
slip that the run guards against does not need the longer wait: a slipped
lane loses lock within 64 blocks, the worst slip search takes 512 block
times and the run 64 more, 640 in all, inside the 768 of the limit. 0b6edb0
puts the wait back to ``8 * LOCK_LIMIT`` core cycles and keeps the run.

Tap time at the pins
--------------------

``train_tap_time_step32`` and ``train_tap_time_step42`` start both clocks
after the host has written TRAIN_CONFIG (step 32 or 42, window 32), give
left lane 7 no eye and read TRAIN_STATUS_LEFT every microsecond. Each tap
between the first and the last must last 8 + 2 x 512 + 128 block times and
the move, 1,176 at step 32 and 1,181 at step 42 in the short build, and the
expected figure must fall between the earliest and latest time that the
reads allow. Run alone (``ONLY=<case>``, ``CASE_DELAY=14``,
``LANE_DELAYS=1``) on the RTL of c61e023 and on the mended RTL::

    c61e023:  FAIL train_tap_time_step32: ... tap time: left tap 32 took 1305.9 block times
              (1296.2 to 1327.5), expected 1176.0 = 8 + 2 x 512 + 128 + 16.0 at step 32
    mended:   tap time: left tap 32 took 1173.5 block times (1163.9 to 1183.3), expected 1176.0

.. list-table::
   :header-rows: 1

   * - Case and tap
     - Expected
     - Mended RTL
     - c61e023
   * - step 32, tap 32
     - 1,176
     - 1,173.5 (1,163.9 to 1,183.3)
     - 1,305.9 (1,296.2 to 1,327.5)
   * - step 32, tap 64
     - 1,176
     - 1,187.5 (1,167.5 to 1,197.2)
     - 1,317.0 (1,296.5 to 1,326.8)
   * - step 42, tap 42
     - 1,181
     - 1,191.3 (1,171.4 to 1,201.0)
     - 1,323.5 (1,303.7 to 1,345.2)
   * - step 42, tap 84
     - 1,181
     - 1,169.8 (1,149.8 to 1,189.7)
     - 1,299.4 (1,278.9 to 1,319.3)

On c61e023 both cases failed on every compared tap and on nothing else. On
the mended RTL lane 7 ended failed with width 0, the other lanes matched
their eyes and the link ran at width 16 with lanes 0xFF7F. The reads around
a change were at most 2.73 us apart (2.88 us on c61e023), against the
case's limit of 4 us. The same figures came out of ``make sim`` in CI at
ea9bbf1.

``train_retry_move_slip``, the case of the retry that a tap move's slip used
to spend, still ends with every lane at LANE_TRAINING 0x0180003F, its tap 0
taking 1,108 block times.

Unit bench
----------

The eye training unit bench modelled the old wait. On the mended unit it
failed 5 of 11 cases, because its lanes lock up to 64 block times into an
attempt and the bench's limit of 96 no longer held the run after that. The
bench's lock limit is now 192 block times, which leaves the worst move slip
(159 block times) about the share of spare time that the design keeps, and
the new case ``attempt_limit`` times failing taps at steps 32 and 42 and a
lane that settles 2 block times inside or outside the limit. The planted
fault ``long_wait`` puts the old wait back::

    make unit-training            12 passed, 0 failed
    make unit-training-planted    planted long_wait: caught, FAIL attempt_limit: sweep at step 32:
                                  lane 2 DELAYF at tap 48, expected 32

Every tap of the bench takes 10 to 13 core cycles more than its block times
and the move (ending the windows, the tap end and the phase of the MOVE
pulses). The specification now states them beside its tap table.

Full-length training
--------------------

``make train-long`` at 0b6edb0 (step 1, window 1,024, lock limit 768)::

    left side sweep 210,982 columns, 28.131 ms
    right side sweep 214,338 columns, 28.578 ms
    least margin 575.0 ps (0.289 UI), lane 0
    traffic 256.7 metaframes after link-up at slot 215,052
    every lane's error counters 0, at least 256 markers checked on every lane
    run time 2,393 s (39.9 min)

.. list-table::
   :header-rows: 1

   * - RTL
     - Left sweep
     - Right sweep
   * - before the window guard and the settling run
     - 194,525
     - 197,954
   * - a589229 (wait of the lock limit plus 64)
     - 226,671
     - 230,722
   * - 0b6edb0 (wait of the lock limit)
     - 210,982
     - 214,338

The right side went from SWEEPING to MOVING in 214,287 columns, which is
128 taps of 1,674.1 block times, the failing-tap time with the tap's ending
and the move. A tap that every lane passes takes far less, so some right
lane failed every tested tap. Every lane sat 0.04 to
0.88 taps below its true eye centre and 23 taps from the nearest failing
tap, as before.

Place and route
---------------

The RTL, constraints and flow of 0b6edb0 were placed and routed with ``make
pnr-seeds`` from a clone with an empty build folder. Every clock and hold
met on all four seeds, but ``make crossing-check`` failed on the committed
seed::

    core_clock  u_right.capture_clock  8.22  7.960  -0.26  reset synchronizer, OVER BOUND
    u_clock_reset.u_core_reset.stages -> u_right.u_logic.u_monitor_reset.stages

Seeds 1, 2 and 3 passed with 0.67, 1.54 and 0.43 ns on that row, and the run
of runs/hold_sync_retry.rst had 0.70 ns at least. The core reset
synchronizer drives the whole core and sat at X83 to X93, Y7 to Y15 on the
four seeds, near the bottom edge, while the right side's monitor
synchronizer sat at X112 to X122, Y62 to Y83, so the route is long by
construction and only the placement decides how long. de4aabd gives each
side a core flop of its own, cleared by the core reset and released on the
next core edge, to drive its monitor synchronizer. A keep attribute stops
synthesis merging the two sides' flops, and ``make synth`` shows both.

The RTL of de4aabd (the same as at 330ff3e) was placed and routed again from
an empty build folder, with ``make crossing-check`` on each seed and ``make
bitstream``, while CI, the coverage run and the unit tests shared the
machine::

    domain             target      seed7      seed1      seed2      seed3
    core               60.000      69.51      69.68      66.50      70.71
    sdram             100.000     105.59     107.37     114.18     113.84
    bridge             60.000      91.43      91.06      93.18      94.29
    capture_left      125.625     275.94     264.97     260.35     269.32
    capture_right     125.625     160.05     200.96     170.88     195.27
    router1 s                     4898.4     5190.9     6924.5     6042.4
    result                          pass       pass       pass       pass
    committed seed meets every target, 3 of 3 other seeds meet every target

.. list-table::
   :header-rows: 1

   * - Seed
     - Monitor reset row at 0b6edb0 (ns)
     - Reset synchronizer row at de4aabd (ns)
     - Least crossing margin at de4aabd (ns)
   * - 7
     - 8.22, over the bound
     - 3.41
     - 1.27
   * - 1
     - 7.29
     - 2.85
     - 1.05
   * - 2
     - 6.42
     - 4.18
     - 1.10
   * - 3
     - 7.53
     - 4.17
     - 1.03

nextpnr logged no hold violation on any seed and the worked-out hold slack
is at least 0.090 ns on every clock of every seed. The crossing check passes
on all four, the least margin of any row being the sequenced edge-clock
control into the left capture (1.03 ns, seed 3), and the reset release into
the 68 USB and SDRAM I/O cells has at least 3.288 ns (sdram_dqm[1], seed
2). The least margin of any clock is the SDRAM clock on seed 7, 0.53 ns
(``bank_open_next``, 13 levels). The bitstream of seed 7 packs to 1,426,949
bytes, and runs/placement.png is drawn from it. Router1 took 82 to 115
minutes, the longest yet, with the machine under the load named above.
No ECO script or patch exists for the design, so none is kept.

Simulation and other checks
---------------------------

* CI on a clean clone with an empty HOME at ea9bbf1 (the RTL of 0b6edb0,
  with both tap-time cases): 12 of 12 stages, ``make sim`` 91 passed and the
  listed miss; the worst rejoin after a clock return was 3,312 columns
  (``relock_second_marker_sequence``).
* CI on a clean clone with an empty HOME at be2c034 (the RTL of de4aabd): 12
  of 12 stages in 57.5 minutes, ``make sim`` 91 passed and the listed miss
  in 2,548 s beside place and route. ``train_clock_stop_early`` is not
  rejoined 4,160 columns after its clock returned and rejoins about 11,300
  after it; its second sweep took 9,416 columns.
* The same ``make sim`` showed that the monitor flop had moved where a
  clock return falls on the clock monitor's sampling.
  ``relock_second_marker_damaged`` and ``relock_second_marker_sequence``
  still passed, but every left lane relocked at 1,261 columns, before the
  damaged marker mattered, where at ea9bbf1 lanes 6 and 7 relocked at 3,309.
  Both cases' left clock now returns at 8/816+13, found by running the
  damaged-marker case at eight starts from 815+40 to 817+46 with its own lane
  delays, and both relock lanes 6 and 7 at 3,308 columns and rejoin 3,309
  and 3,311 columns after the return. The other relock case whose figures
  moved, ``trace_reset_core_drain``, is not aimed at a marker.
* ``make coverage`` at be2c034: 98.4% of 3,177 lines.
* ``make sim-netlist`` (clean_link on the synthesized netlist) and ``make
  sim-icarus`` (XCHECK PASSED) at be2c034.
* ``make unit-training`` 12 of 12 and ``make unit-training-planted`` eight
  of eight caught at be2c034; mutant rows M016, M018 and M019 caught, M017
  equivalent; ``make unit-capture`` 39 passed at de4aabd.
* ``make ooc-eye_training`` at 0b6edb0: 132.17 MHz against 80.

* ``make sim-marker-negative`` at 330ff3e fails. Its relock part passes:
  on the RTL without the sequence complement check,
  ``relock_second_marker_sequence`` is rejected with "left side not rejoined
  4160 columns after its clock returned". Its start-up part does not:
  ``startup_marker_sequence`` fails on that RTL with "lane 0 markers
  checked: read 12, model expects 11", not with the scoreboard line at
  metaframe 11 that the negative expects, since training now delays the
  case's events. This negative runs only in the release and had not run on
  the training RTL before.
* CI on a clean clone with an empty HOME at 21dd799: 12 of 12 stages in
  52.6 minutes, ``make sim`` in 1,802 s.

What was not run
----------------

Release 3.0 was not run. ``make sim-long`` was not run on the training RTL,
and its two relock cases keep their old start, which was not checked
against the monitor flop. The other units out of context, ``make
usb-pins``, ``make routing-load``, the long trace runs and the whole of
``make mutants`` were not run on this RTL. ``make train-long`` ran at
0b6edb0, before the monitor flop.
