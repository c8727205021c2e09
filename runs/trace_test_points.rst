Four-lane test points after release 2.0
=======================================

Release 2.0 (commit 18040b2, Release 2.0) left two test points of the
four-lane capture open at the top level: no case had a wrap-mode frame whose
first record is a gap record, so the sync word's rule for it (the gap
record's offset and the slot of the unit after it) was checked only on the
generated regions of ``make unit-trace_decode``; and the second capture of
the four-lane SDRAM-reset cases held no or one history slot. Commit a289c0f
adds three cases and two negative targets to the top-level testbench. The RTL
is that of release 2.0. Review row T33 of the design review.

Cases
-----

``trace_wrap_sync_gap`` (three lanes) and ``trace_lane4_wrap_sync_gap``
(four lanes) run a wrap-mode capture with WRITE_HOLD windows aimed so that a
gap record starts a frame, and fail unless a sync word names one (the
method is in the top-level testbench document, Trace capture).
``trace_lane4_reset_sdram_history`` is ``trace_lane4_reset_sdram`` with the
second capture's trigger written 1,100 slots after its waiting ARM acts.

``make sim`` at a289c0f, the three new cases (``build/top/short``)::

   capture 1: sync gap window 0: reads at bit 768 at the set and 1536 held, gap record at bit 860 of frame 2, not aimed
   capture 1: sync gap window 1: reads at bit 97856 at the set and 98432 held, gap record at bit 16075 of frame 7, aimed at bit 23 of frame 8
   ...
   capture 1: sync gap window 7: reads at bit 685632 at the set and 685952 held, gap record at bit 16145 of frame 43, aimed at bit 93 of frame 44
   capture 1: sync gap window 8: reads at bit 783552 at the set and 784128 held, gap record at bit 60 of frame 50, aimed at bit 60 of frame 50
   capture 1: live stream of 3665 units of 268 bits and 9 gap records for 55 dropped slots, history of 1024 units
   capture 1: 1 sync words name a gap record as the first record of their frame
   lane mode: history 1024 slots, live slots 1..3720, 3665 taken, 55 dropped
   TRACE CHECK PASSED

   (trace_wrap_sync_gap)
   capture 1: sync gap window 5: reads at bit 326720 at the set and 327168 held, gap record at bit 80 of frame 22, aimed at bit 80 of frame 22
   capture 1: live stream of 2346 units of 201 bits and 6 gap records for 29 dropped slots, history of 1024 units
   capture 1: 1 sync words name a gap record as the first record of their frame
   TRACE CHECK PASSED

   (trace_lane4_reset_sdram_history)
   capture 2: ARM acted 1248 slots after it was written
   capture 2: 1024 history slots, 0 sync words among the live words
   TRACE CHECK PASSED

The windows that missed put the gap record one unit before or
after the frame start. The live FIFO reads that follow the WRITE_HOLD write
before the hold acts varied from 256 to 960 bits between windows of the
four-lane case, more than the 268 bits of a unit, so a window hits only
when that run matches the mean that the aim uses. The long forms of
``make sim-long`` run the same windows, since the trace action does not
depend on the case file's length.

Results at a289c0f
------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make sim``
     - 66 passed, 0 failed
   * - ``make sim-long``
     - 66 passed, 0 failed
   * - ``make coverage``
     - 98.0% of 2,756 lines, as in release 2.0
   * - ``make sim-sync-gap-negative`` (windows aimed half a frame late)
     - passes: ``VIOLATION capture 1: 0 sync words named a gap record, 1
       were asked for`` after 32 windows
   * - ``make sim-sync-slot-negative`` (RTL whose sync word names the slot
       before a gap record)
     - passes: ``VIOLATION live stream: sync word of frame 50 gives offset
       60 and slot 3098, the first record of the frame starts at 60 with
       slot 3099``

Not run at a289c0f: place and route, the full-length trace runs and the
other release parts, since the RTL is that of release 2.0.
