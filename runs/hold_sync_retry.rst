Power-up hold, bridge SYNC and training retry
=============================================

Three faults were seen at the device's pins with legal input, after the
training closure of runs/training_closure.rst. Each is mended at its cause,
each has a top-level case that fails on the RTL before the mend and passes
after it, and the mended RTL is placed and routed again on all four seeds.

Faults and mends
----------------

Power-up hold. The register page counted a side whose clock does not run as
finished, so with the board reset released before the far end powered up,
both sides were finished 64 core cycles after the core came up and the hold
cleared before any sweep. ``train_hold_clocks_late`` reads both
TRAIN_STATUS registers 20 and 40 us after the release, writes TRAIN_CONFIG
(step 16, window 16), starts both clocks with lane 13 given no eye, and polls
LINK_STATUS and TRAIN_STATUS. Before the mend the hold read clear at 20 us,
and 780.8 us after the clocks started LINK_STATUS read 0x00FF003C (link up,
width code 4, lanes 0 to 7 joined) while TRAIN_STATUS_RIGHT read 0x00400001
(SWEEPING, tap 64). The hold now clears only when one side has ended its
power-up sweep and the other has ended its own or, with its clock stopped,
has not started one. After the mend the hold reads set until the right
sweep ends and the link comes up at width 16 with LINK_STATUS 0xDFFF003C.

SYNC behind a bridge reset. The bridge's receive buffer and SYNC window were
cleared by the bridge reset, so a SYNC that the host queued in the USB chip
behind the CONTROL write that resets the bridge was forgotten and never
answered. ``bridge_reset_sync_queued`` queues ``57 00 02 00 00 01 00`` and
``53 59 4E 43`` together with the chip's stalls off. Before the mend::

    queued SYNC: no E5 within 100 us, bridge sent nothing, chip holds 0 of the 11 bytes

and the bench noted that the reset asserted with all 11 bytes taken from the
chip. The receive buffer and the last four bytes received now sit on the
board reset alone, the hunt answers E5 as soon as the last four bytes spell
SYNC, and a requested reset first stops the bridge reading (``bridge_quiet``)
and comes three USB clock edges later, so no byte that the chip handed over
is lost. After the mend E5 came 0.9 us after the bytes were queued. The
bridge unit bench got the same case and now checks that every byte the chip
gives up reaches the parser once and in order across bridge resets. On a
copy whose receive buffer is reset with the bridge it gets no answer and ends
749 passed, 183 failed; on the mended bridge it passes 961 of 961.

Training retry spent on a tap move. A tap move that crosses a transition
slips the lane's bits while its receiver is still locked on the old block
boundary, and the first attempt, which opened 64 core cycles after the move,
failed on the slipped headers, so one later line error failed a clean tap.
``train_retry_move_slip`` trains every lane at tap 63 (step 127, window
512), narrows the far end, retrains the left side and puts one invalid sync
header on lane 3 400 block times into tap 0. Before the mend::

    lane 3 EYE_MAP 0 reads 00000000 after tap 0 of sweep 2, so the tap failed, but the lane's eye is clean there

with lane 3 at LANE_TRAINING 0x05017F7F and out of the link. An attempt now
counts only after 64 locked blocks in a row without an invalid header on
the tap, within the lock limit plus 64 block times. After the mend tap 0
ended after 1,108 block times, the error failed lane 3's first attempt, the
second passed, every lane read 0x0180003F and the side rejoined 2,107
columns after the retrain. A hand bench of the unit then showed that a block
arriving on the very next core cycle after the run was not counted and an
error on it only restarted the run; a589229 makes the 64th clean block start
the count. ``make unit-training`` has the case ``move_slip_error`` and the
planted fault ``old_count`` for the rule (11 of 11 cases, seven planted
faults caught), and mutant rows M016, M018 and M019 were caught by it again
on the mended unit (M017 equivalent).

The three cases were written from the interface and specification documents
and run alone, with ``ONLY=<case>``, on the RTL of 7c98194 and on the mended
RTL.

Place and route
---------------

The RTL, constraints and flow scripts of a589229 (the same files as at the
commits after it up to this record) were placed and routed with ``make
pnr-seeds`` from a clone with an empty build folder, then ``make
crossing-check CROSSING_SEEDS="7 1 2 3"`` and ``make bitstream``. The four
seeds ran side by side while simulations shared the machine.

::

    domain             target      seed7      seed1      seed2      seed3
    core               60.000      71.79      63.72      71.36      67.92
    sdram             100.000     108.57     111.09     111.72     119.05
    bridge             60.000      87.19      92.57      87.17      83.80
    capture_left      125.625     271.15     288.43     256.87     243.49
    capture_right     125.625     193.27     183.99     160.77     172.06
    router1 s                     4421.1     4736.6     3884.2     5486.5
    result                          pass       pass       pass       pass
    committed seed meets every target, 3 of 3 other seeds meet every target

nextpnr logged no hold violation on any seed, and the worked-out hold slack
is at least 0.090 ns on every clock of every seed. Against the training
closure of dadc195 (MHz, router1 in seconds):

.. list-table::
   :header-rows: 1

   * - Clock
     - seed 7
     - seed 1
     - seed 2
     - seed 3
   * - core
     - 69.68 / 71.79
     - 68.33 / 63.72
     - 65.89 / 71.36
     - 64.99 / 67.92
   * - SDRAM
     - 110.74 / 108.57
     - 110.95 / 111.09
     - 113.79 / 111.72
     - 113.95 / 119.05
   * - bridge
     - 99.03 / 87.19
     - 94.82 / 92.57
     - 89.22 / 87.17
     - 90.90 / 83.80
   * - right capture
     - 181.06 / 193.27
     - 166.67 / 183.99
     - 246.31 / 160.77
     - 174.46 / 172.06
   * - router1
     - 3,858 / 4,421
     - 5,257 / 4,737
     - 3,212 / 3,884
     - 4,931 / 5,487

The bridge clock's worst path now runs from the receive buffer, through the
SYNC compare of the hunt, to the data pads (10.80 to 11.93 ns of 16.67 ns),
so the bridge lost 2 to 12 MHz and keeps at least 4.73 ns of margin. The core
clock's worst path is the deskew read entry into the mapping on seeds 1 and
3 (15.69 and 14.72 ns); seed 1's 63.72 MHz is the least core margin, 0.97 ns.
The least margin of any clock is the SDRAM clock on seed 7, 0.79 ns.
Seed 3 took 91 minutes in router1, one more than any seed before.

The crossing check passes on all four seeds, with the pad paths of every USB
and SDRAM I/O-cell register and the reset release into all 68 of them (least
slack 3.322 ns, sdram_dqm[1], seed 1). The bitstream of seed 7 packs to
1,422,392 bytes compressed. runs/placement.png is drawn from seed 7.

Simulation on the mended RTL
----------------------------

The same tree was simulated at 12d6e5c, whose testbench adds the three
cases and judges ``train_clock_stop_early`` from its clock's return:

* ``make sim``: 89 passed, 1 listed miss, 0 failed, 28 minutes with eight
  jobs (222 CPU-minutes) beside the coverage run. The worst rejoin after a
  clock return of a side that keeps its taps was 3,312 columns
  (``relock_second_marker_damaged``). ``train_clock_stop_early`` is not
  rejoined 4,160 columns after the return and rejoins about 12,330 columns
  after it, 1,857 after its second sweep ends (README, Known issues).
* ``make coverage``: 98.4% of 3,173 lines; ``usb_register_bridge`` 95.2%,
  ``eye_training`` 97.2%, ``training_registers`` 100%.
* ``make sim-netlist``: clean_link passes on the synthesized netlist.
* ``make sim-icarus``: XCHECK PASSED; the first answer after the board
  reset is E5.
* ``make unit-bridge`` 961 passed, ``make unit-training`` 11 of 11, ``make
  unit-training-planted`` all seven faults caught, ``make unit-capture``
  passed.
* Out of context at 80 MHz (SDRAM 133): ``eye_training`` 137.85 MHz,
  ``training_registers`` 181.69 MHz, ``usb_register_bridge`` 124.56 (USB),
  436.68 (core) and 437.64 MHz (SDRAM), ``clock_reset`` 330.58, 349.53 and
  378.79 MHz.

The first ``make sim`` on the mended RTL also showed LINK_STATUS reading
0x0000002B (link up at width 8, no lane joined) in ``train_clock_stop_early``.
A probe of the lane map showed every right lane joining at slot 12,300 with
none rejected. The register copy of the map's lanes follows the link-up bit
by one core cycle, and the longer sweep moved the bench's poll into that
cycle. The interface states the lag, and the case reads the register again.

What was not run
----------------

``make train-long`` ran at f7412da, whose RTL is that of a589229. Each side's
sweep now takes about 1,790 block times a tap, because a lane on a transition
no longer fails an attempt at its first error but waits out the run's limit::

    left side sweep 226,671 columns, 30.223 ms
    right side sweep 230,722 columns, 30.763 ms
    least margin 575.0 ps (0.289 UI), lane 0
    traffic 240.7 metaframes after link-up at slot 231,436
    every lane's error counters 0, at least 240 markers checked on every lane

On the RTL before the window guard the sweeps took 194,525 and 197,954
columns. Every lane again sits 0.04 to 0.88 taps below its true eye centre and
23 taps from the nearest failing tap.

Release 3.0 was not run. ``make sim-long``, ``make
mutants`` as a whole, ``make usb-pins``, ``make routing-load``, the long trace
runs and the release negatives were not run on the mended RTL. No ECO script
or patch exists for the design, so none is kept.
