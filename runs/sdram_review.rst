SDRAM controller review cases
=============================

The review of the SDRAM controller and its resets (design review, T1 to T18)
gave directed cases in the SDRAM bench, which runs the controller with its
three FIFOs against the SDRAM model and its timing checks. They were first
run on the controller as merged (a44e1e9), then on each fix.

Domain reset
------------

``make unit-sdram_reset`` resets the SDRAM domain for 30 cycles in a write
burst just as a refresh is requested, without telling the model of a
power-up, since the part itself is not reset. On a44e1e9 it failed seven
checks and the model flagged seven violations::

   sdram model [CKE] CKE low during a burst (clock suspend is not modelled)
   sdram model [write data] write beat with dq not driven by the controller
   sdram model [refresh interval] AUTO REFRESH 207590.0 ns after the previous one
   FAIL: 14409 words of the cut streams written after the SDRAM reset
   FAIL: history written before the reset: 640 of 640 words wrong in SDRAM

The falling CKE suspended the burst, which resumed after the reset with DQM
low and the bus undriven, and the 200 µs wait went without refresh. The cut
streams were written again from the region bases over the history written
before the reset. CKE now stays high once the part is configured, the
sequence after a reset skips the wait, the cut streams are dropped until a
first word, and refresh is requested every 660 cycles instead of 740. At
7885b16 the case passes (872 checks), with two back-to-back resets added,
and the longest refresh gap is 736 cycles.

The top-level scenario ``trace_reset_sdram`` fails on a44e1e9 with a hold
violation at the SDRAM (write data changed 0.617 ns after its clock), because
the reset released the data bus at an arbitrary moment. The controller now
takes the reset through two flops of its own. With the top-level bench no
longer telling the model of a power-up after an SDRAM reset, a local build
at 07ffe54 ran ``reset_sdram`` and ``reset_bridge`` to a pass and
``trace_reset_sdram`` without a model violation. That scenario still reports
no trace, because its second capture resets the SDRAM again and leaves no
dump. Neither bench change is in this tree.

Cases that held
---------------

``make unit-sdram_cases`` passed on a44e1e9 as it does now (2,401 checks):
bridge resets at 24 phases of a block read, reads under WRITE_HOLD with both
FIFOs full, a 20,000-word readout with the reader stalled, block reads and
READ_DATA around every group, page, bank and row end and 2^24, two streams in
partial bursts, and a readout and a live burst in one bank before each of
128 refresh requests (754 cycles at most with 740, 674 with 660). On
a44e1e9 ``make unit-sdram`` saw 769 cycles. ``make unit-sdram_cases-planted``
shows that each case fails on a planted fault.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - First failure
   * - no readout abort
     - phase 0: 597 stale words after a bridge reset
   * - held writes still due
     - no acknowledge for register 8005
   * - readout burst without room
     - block read with the reader stalled: 19488 readout words missing
   * - burst started at the first word wanted
     - block read after a bridge reset at phase 1: 10 readout words differ
   * - refresh every 775 cycles
     - refresh gap of 789 cycles

Out of context
--------------

``make ooc-sdram_controller`` had stopped building when the data bus buffer
became an instantiated BB, because nextpnr places the pin flops in IOLOGIC
only with a constrained pin. Out of context the buffer is now read as its
model and the flops lose their placement attribute. The result moves by
several MHz from seed to seed, so all four seeds were run.

.. list-table::
   :header-rows: 1

   * - Tree
     - Seed 7
     - Seeds 1, 2, 3
   * - a44e1e9
     - 132.96 MHz
     - not run
   * - efab73e, reset fixes
     - 127.81 MHz
     - 134.70, 141.68, 136.31 MHz
   * - c36c299, cut no longer gates the choice
     - 132.12 MHz
     - 133.23, 137.48, 139.70 MHz
   * - 16f0ec7, controller's own reset flops
     - 128.93 MHz
     - 136.18, 130.07, 125.72 MHz
   * - 7885b16, beat window registered
     - 142.45 MHz
     - 142.23, 126.50, 141.94 MHz

On 7885b16 the worst paths run from the burst registers through the take
and cut of a beat into the stream pointers and the job choice. The target is
met on the committed seed and on two of the three others. A version that
also replaced the FIFO count subtraction by a compare was run and dropped,
since it gave 134.59, 140.19, 128.65 and 131.18 MHz. The place and route of
the whole design was not rerun.

Release 1.0: out of context on the four seeds
---------------------------------------------

The power-up wait and the discard rule that came after 7885b16 took the
controller below its target again. ``make ooc-sdram_controller`` at 6efbddc
gave 130.86, 138.18, 131.37 and 132.89 MHz on seeds 7, 1, 2 and 3. On seeds
7, 1 and 3 the worst path ran from the job's row hit through the readout
READ decision into the words-in-flight sum and its 10-bit carry chain, and
on seed 2 from a bank's access timer through the write decision and the
PRECHARGE timer compare into the PRECHARGE ALL ready flag.

Three changes move the late command decision behind the arithmetic without
a new register. The words in flight are worked out both with and without
the READ's burst, from flops alone, and the READ picks one. The PRECHARGE
ALL ready flag is worked out from the bank states as they stand and the
command of the cycle is applied last. The end-of-region test compares the
registered stream start with the last address instead of adding one first.
A Yosys equivalence check (``equiv_simple -seq 2``) against 6efbddc proved
all 1,770 matched signals equal, and deliberately broken copies were left
unproven at the three changed signals. That check is not part of the flow.

The readout FIFO fix of review row T28 (a word stays in flight until its FIFO
write) went in on top. ``make ooc-sdram_controller`` at 7ccc472:

.. list-table::
   :header-rows: 1

   * - Seed
     - 6efbddc (MHz)
     - 7ccc472 (MHz)
     - Worst path at 7ccc472
   * - 7
     - 130.86
     - 143.49
     - live stream end compare into the register read data, 25 levels
   * - 1
     - 138.18
     - 142.94
     - burst stream into the register read data, 16 levels
   * - 2
     - 131.37
     - 141.52
     - live stream end compare into the register read data, 22 levels
   * - 3
     - 132.89
     - 142.29
     - register address decode into the register read data, 9 levels

The controller then used 1,471 LUT4 and 883 flip-flops. At 7ccc472 ``make
unit-sdram_controller`` (14 of 14), ``unit-sdram_controller-long`` (16 of
16), ``unit-sdram``, ``unit-sdram_cases`` (2,406 passed, with the stalled
readout from 2,000,000), ``sdram-fill`` and both planted-fault targets passed.
