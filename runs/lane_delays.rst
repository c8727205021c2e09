Lane launch delays in the top-level testbench
=============================================

The far end of the top-level testbench can now launch every lane with a
delay of its own after the forwarded clock's bit, the IDDRX2F model takes a
random bit for a transition inside the lane budget's sampling window, and a
DELAYF model is ready for the lane input delay. The testbench knows each
lane's true eye (the top-level testbench document, Lane delays and the true
eye). The design has no DELAYF yet, so every lane samples at tap 0. These
runs show what the delays cost in run time and what the build value does
to the lanes.

Run time
--------

Every run is ``make sim`` with ``SIM_JOBS=4`` on the shared 15-core machine
(load average 3 to 8), so the times carry some noise. The baseline is the
testbench of 3411986. The zero-delay run is at 8ab18f1 and the others at
8913c41, which differs from it only in ``SIM_PLUSARGS``. The directed run
gives all sixteen lanes delays that sample cleanly at tap 0 (0 to 3,900 ps,
lags of 0 to 2 bits, ``TB_EYE_DELAYS`` of ``tests/top/top.mk``), so it
passes and shows the cost of sixteen launch times a bit.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane delays
     - Cases passed
     - Wall time
     - CPU time
   * - baseline, 3411986
     - none
     - 66 of 66
     - 2 min 17 s
     - 8 min 53 s
   * - ``LANE_DELAYS=0``
     - none
     - 66 of 66
     - 2 min 56 s
     - 11 min 24 s
   * - ``LANE_DELAYS=1 SIM_PLUSARGS=+lane_delay_ps=...``
     - sixteen directed, all clean
     - 66 of 66
     - 6 min 24 s
     - 24 min 56 s
   * - ``LANE_DELAYS=1``
     - drawn per case
     - 0 of 66
     - 11 min 31 s
     - 45 min 33 s

With the delays at zero the testbench costs about a fifth more. Callgrind on
``clean_link`` counts 36.4 G instructions against 30.5 G for the baseline.
Most of the difference is one more pass over the design's triggers at each
lane change, which the IDDRX2F's tracking of transitions at D needs, and the
far end's loop takes 2.4% of the run.

With delays the run takes 2.8 times as long. Every distinct launch time is a
time step of its own, and Verilator evaluates every trigger of the design
and the testbench at each step. With sixteen different delays about eight
lane groups change in every bit, against one step for all lanes before. Lane
groups with nothing to change cost no step. Once the design has a DELAYF
per lane, each delayed edge at Z will be a further step, so a trained run
will cost more again. The drawn run's time is mostly the error output of
its failing cases.

Delays without training
-----------------------

With the drawn delays every case fails, as expected, because tap 0 puts 3 to
11 lanes of each case on a transition (at least one a side by the draw). In
64 of the 66 cases exactly those lanes never join. In
``marker_double_error_join`` lanes 9, 12, 13 and 15 stay out as well, and in
``marker_field_errors_side_loss`` lanes 4, 5 and 7, on top of the damage
those cases plant. The reference model's capture word check fails from the
first word of each side, because it compares the eight lanes of a side
together. The end-of-run random-bit check agrees with the eye in all 62
cases that reached it (four trace cases stopped earlier on their own
failures), and ``tests/top/eye_check.py`` passes all 66 printouts.

``clean_link`` (``build/top/short/clean_link.log``)::

   EYE lane delays 1, seed 1977598263 (clean_link), tap 25.0 ps, bit 1990.050 ps, window 420.0 ps before and 420.0 ps after each edge
   EYE lane  0 delay  1700.0 ps (0.854 UI), lag 1, tap 0 clean, clean runs 0-34 69-114
   EYE lane  0 step 1: tap 91, run start 69, width 46, band 90 to 93
   ...
   887483333333 ps lanes d32f joined by slot 6641
   887483333333 ps random bits taken by lane: 0 0 0 0 225556 0 225902 226333 0 0 226230 226771 0 225796 0 0

Lanes 4, 6, 7, 10, 11 and 13 sample on a transition at tap 0, take about
226,000 random bits each and never join. The other ten join with lane lags
of 0 and 1 bits.

A wait that ran as #0
---------------------

In the first build of the far end every capture word disagreed with the far
end, even with the delays at zero. The far end waited
``bit_start + offset - $realtime`` whenever that was positive, and rounding
now and then left a wait below the 1 fs precision. Verilator ran that wait as #0, and
after a #0 it updates the design's inputs from the testbench only at the
next timed event, here the clock edge. The IDDRX2F then saw the transition
at the edge and took a random bit. The far end now leaves out any wait below
half the time precision, and the DELAYF model does the same for its queued
edges. ``make unit-lane_models`` could not reproduce the effect on its small
design, so no planted fault covers it.

Other runs
----------

At f8fdea1, whose testbench and models are those of 8913c41, ``make lint``,
``make unit`` (16 targets, ``unit-lane_models`` among them, 11 min 18 s),
``make negatives`` (``eye-check-negative`` among them), ``make
sim-eye-negative`` and ``make sim-icarus`` pass.

Not checked
-----------

* ``make sim-long``, ``make sim-netlist`` and ``make coverage``, which were
  not run on this tree.

* A DELAYF in the design. The lane path through the DELAYF model into the
  IDDRX2F model is checked only in ``make unit-lane_models``.
* The eye under a drift. The testbench works with the bit period at the
  start of the run, and 100 ppm moves an eye edge by under 0.7 ps.
