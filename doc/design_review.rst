Design review
=============

The architecture was reviewed against the requirements before design work
started (R1 to R8), and the changes made later were reviewed the same way
(S1 to S4). The four-lane lane mode of trace capture was reviewed against
the requirements and the trace and SDRAM sections of the specification and
interface before its RTL was written (R9 to R11), and the lane input delay
and eye training of the third release against the requirements and the
as-built specification before their RTL was written (R12 to R16, in their
own part at the end).
The protocol model of deskew, skip and width control added its
own counterexamples (M1 to M5), and one more fault (P1) was found by reading
the RTL while the cycle-level pipeline model was written. Reading the
receive path, the bridge and the flow as built gave H1, S5, U1 to U3, W1
and W2. Trace
capture, the SDRAM controller, the readout path and their resets were
reviewed again once they were built (T1 to T18), and the top-level,
netlist and full-length runs found T19 to T22, the routed crossing check
T23 and T24, the place and route of the final RTL T25 and T26, and the
release checks T27 onward. Each row gives the failing case, its severity, the fix or the reason for none, and the test or
run that covers it. Case files are in ``tests/cases/`` and unit tests in
``tests/unit/``. The top-level reset cases of ``tests/top/scenarios.txt`` run
``clean_link.scn`` with a reset of one domain in mid-traffic. Both Murphi
models are run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Event mode on a clean link. The metaframe head brings 64 to 80
       ordered-set records and up to 16 marker events in 32 to 40 core
       cycles. The packing path drains about 6.4 records per slot, so a
       16-record FIFO drops about 29 ordered sets every metaframe.
     - serious
     - Event FIFO sized for the 96-record head, and the history drain waits
       while it holds more than one column's records. Replaced by the
       per-lane FIFOs of S2.
     - ``trace_event_clean``, ``make trace-long-event`` (200 metaframes,
       no record dropped)
   * - R2
     - Event mode after a width change from 16 to 4. A history of logical
       columns loses the markers, seeds and skips of the 12 lanes outside
       the width.
     - serious
     - The history keeps the column in physical lane order with an in-width
       bit per lane and the logical map in the column status.
     - ``unit-deskew`` (history slot layout), ``trace_event_width`` (the
       ordered sets of the 12 lanes outside width 4 checked record by
       record)
   * - R3
     - Clean link. A BIP-8 checked after de-inversion and descrambling
       reports an error at about 255 of 256 markers.
     - serious
     - BIP-8 is accumulated over the raw 67-bit blocks.
     - ``clean_link.scn``, ``bip_single_error.scn``, ``bit_errors.scn``,
       ``unit-lane_rx``
   * - R4
     - Relock after a clock returns, with seed and markers checked one after
       another. The worst case is about 3,690 columns, and about 4,700 with
       one damaged marker.
     - serious
     - Marker tracking, BIP-8 and descrambler sync run side by side from
       block lock. Worst case 2,648 columns.
     - ``left_clock_loss.scn``, ``right_clock_loss.scn``,
       ``clock_return_worst_phase.scn`` and their long versions
   * - R5
     - One bit error in a marker's lane field turns 11 into 3, or in its
       width field reports width 8 and drops logical lanes 8 to 15.
     - serious
     - Lane and width sent twice, once complemented. The map changes only
       at an announced alignment column, a disagreeing marker is counted
       and the map kept, and a rejoining lane needs two agreeing markers.
     - ``marker_field_errors.scn``, ``marker_field_errors_side_loss.scn``,
       ``marker_double_error_join.scn``
   * - R6
     - Reset of one domain alone. After a bridge reset during a read, the
       next read completes on a stale acknowledge. A core reset that clears
       only one pointer of the trace FIFO lets the SDRAM side read 734 stale
       words.
     - serious
     - Every crossing is reset as a whole by either domain, requests carry
       a toggle that the acknowledge echoes, and an access that meets a
       reset is answered 0x01.
     - ``reset_left_capture``, ``reset_right_capture``, ``reset_core``,
       ``reset_sdram``, ``reset_bridge``, ``unit-bridge``, ``unit-capture``
   * - R7
     - A fully parallel 16-way mapping of 67-bit lanes is about 8,800 LUTs
       against the 6,000 estimated, and four-lane extraction about 2,100
       more.
     - minor
     - None to the targets. The mapping handles two logical lanes per cycle
       over the slot.
     - The whole design took 26,772 LUTs in run 2 of the first place and
       route record. No run records per-unit figures yet.
   * - R8
     - Event mode. A history region sized for lane mode (26 KB) overflows
       into the live trace when the history holds up to 16,384 event
       records.
     - minor
     - The region is sized for the worst case of either mode, 589,824
       bytes (32,768 records of 144 bits, two per lane and slot).
     - ``unit-sdram`` (history region end), ``trace_event_clean``
   * - R9
     - Four-lane lane mode with the fourth record asked for in phase 7, the
       phase that looks free. The lane search registers its choice from the
       slot's map at the end of phase 7 and picks the fields in the next
       cycle, after the slot register has reloaded. Logical lane 3 of every
       unit then comes from the next column, and across a map change from
       the physical lane that the old map named.
     - serious
     - Records are asked for in phases 1 to 4. The gap record leaves in
       phases 3 and 4 and the unit in phases 5, 6, 7, 0 and 1, so every
       piece leaves at least two cycles after its records are in the unit
       register, and a slot carries at most 7 pieces.
     - ``trace_lane4_width_map_drops`` of ``make sim`` and ``make
       sim-long`` (drops aimed to end in the slots of four width and map
       changes, so that each sends a gap record and a unit, checked record
       by record), the other
       ``trace_lane4_*`` scenarios, the four-lane cases of ``make
       unit-trace``, ``make trace-long-lane4``. ``make sim-phase7-negative``
       and ``make unit-trace-planted`` plant the phase 7 request and are
       caught.
   * - R10
     - The four-lane capture length worked on the whole 64 MiB gives
       0.27 s, but the live region is 66,519,040 bytes and holds 0.264 s at
       2.018 Gb/s.
     - minor
     - Capture lengths are worked on the live region, 0.352 s with three
       lanes and 0.264 s with four.
     - receive aligner specification (Trace capture, Rates and sizes)
   * - R11
     - Lane mode with four lanes only. The longest lane-mode capture is then
       0.264 s, short of the third of a second that the requirements ask
       the SDRAM to hold.
     - minor
     - TRACE_LANES bit 20 keeps three or four lanes selectable (0.352 s or
       0.264 s). Both use the same 67-bit gap record, so a slot carries at
       most 6 or 7 pieces.
     - ``make trace-long-lane`` (three lanes) and ``make trace-long-lane4``
       (four lanes), the three- and four-lane trace scenarios of ``make
       sim``, ``trace_lane3_record3_ignored``.
   * - S1
     - One bit error at a width change, in the single announcement or in
       the marker of the change column, leaves a lane on the old map.
     - serious
     - Announcements with countdowns 3, 2 and 1 carry every lane's new
       number. The change survives one damaged marker or announcement.
     - ``width_changes.scn``, ``width_change_damaged.scn``, ``unit-deskew``
       (damaged announcement and damaged marker at the change column)
   * - S2
     - The event FIFO takes 72 bits per cycle, four records per slot, but
       an ordered-set column brings 16 records in one slot.
     - serious
     - Each lane gets its own 512 x 36 event FIFO, drained in turn at two
       records per slot. EBR total 131 of 208 as built.
     - ``trace_event_clean``, ``trace_event_hold_drops``, ``unit-trace``
       (FIFO room rule)
   * - S3
     - A damaged second marker after a clock return restarts the marker
       pair, and relock takes about 4,700 columns.
     - serious
     - Markers are confirmed by two good markers with at most one damaged
       marker between them. Worst case 3,672 columns.
     - ``relock_second_marker_damaged.scn`` and its long version
   * - S4
     - A bridge reset alone can leave a write executed with the host
       unanswered, and the rest of the command's bytes run as a new command.
     - serious
     - After a bridge reset the bridge discards input until SYNC and
       answers 0xE5. The interrupted access may or may not have been
       executed.
     - ``reset_bridge``, ``unit-bridge`` (resynchronization after a bridge
       reset, inside a write, during a response and by CONTROL bit 8)
   * - M1
     - The read controller starts at an older marker of the most advanced
       lane. The FIFO is over-full from the start and a later rate step
       overflows it.
     - serious
     - Start at the latest marker once 24 blocks have been written from it,
       the marker included.
     - protocol and pipeline models, ``startup_left_early.scn``,
       ``startup_right_early.scn``
   * - M2
     - The only lane that saw an announcement is lost just before the change
       column, and the rejoined lane missed the countdown. The change is
       missed and blocks are lost after a reported width change.
     - serious
     - The announcement is kept at link level and survives every announcing
       lane leaving. A lane without its own takes the values in its marker,
       and leaves when that marker is damaged.
     - protocol model, ``model_lost_announcer.scn``, ``unit-deskew``
       (announcement kept when its lanes leave)
   * - M3
     - A lane rejoins during a countdown with its only announcement damaged,
       then the announcing lane is lost. The lane keeps a stale map for
       ever.
     - serious
     - When a lane's next valid marker repeats the same disagreeing values,
       its entry and the width follow the markers. In that double fault the
       lane carries the wrong logical lane for one metaframe.
     - protocol model, ``unit-deskew`` (map follows two equal disagreeing
       markers)
   * - M4
     - A joining lane takes a number that a joined lane still holds, and two
       lanes carry the same logical number.
     - serious
     - The joining lane is turned away and tries again at the next
       alignment column. A mapped lane that follows its markers moves first.
     - protocol model, ``unit-deskew`` (joining lane with a held number is
       turned away, and a joining lane takes the number that a following
       lane gave up)
   * - M5
     - A returned lane with one damaged marker needs up to four alignment
       columns to rejoin.
     - minor
     - None needed. The bound is given in the receive aligner
       specification (Width control and mapping).
     - protocol model, ``relock_second_marker_damaged.scn``
   * - P1
     - A lane's latest marker is damaged while it waits, ALIGNED, for an idle
       read controller. The marker fill wraps at 1,024, so the previous
       marker looks fresh again a metaframe later. The controller starts at
       the old metaframe, reads the damaged marker, drops the link and tries
       again every other slot, counting a link down and a map mismatch each
       time.
     - minor
     - A recorded marker is dropped once its fill passes the overwrite limit
       of 500, so a start never uses a marker a metaframe old. The pipeline
       model cannot show this case, because its counter covers two
       metaframes.
     - ``unit-deskew`` (no start at a marker older than a metaframe)
   * - H1
     - Hold was taken to be unchecked, because nextpnr-ecp5 prints nothing
       about hold when no path fails. A capture flop whose clock arrives
       through fabric routing well after its data would then pass unseen.
     - serious
     - nextpnr 0.11.1 does check hold between flops of one clock and of
       clocks with a common driver. The flow reads the hold result of every
       run and fails on a violation, on a log that cannot show the check
       ran, and on another nextpnr version. A clock made in fabric through
       several LUTs is not covered by nextpnr, and the design has none.
     - ``make timing-check-negative`` (planted late clock caught,
       ``hold_bad_late_clock.v``), runs/hold_check.rst
   * - S5
     - A side's clock returns at the worst phase and the second marker after
       block lock takes one bit error in its sequence field. Lane and width
       complements check, so it counts as good, but no marker pair confirms
       and relock takes about 4,700 columns. A first marker with a wrong
       sequence starts the link on the wrong metaframe.
     - serious
     - Marker bits 57 to 48 carry the complement of the sequence, so such a
       marker is damaged and falls under the one-damaged-marker rule. Lane
       format, model and RTL changed together.
     - ``relock_second_marker_sequence.scn``,
       ``startup_marker_sequence.scn`` and the long versions,
       ``make sim-marker-negative`` (both fail without the check)
   * - U1
     - The USB bus output enable reached the pads 3.62 to 4.40 ns after the
       clock against a 3.58 ns bound, because its flop sat anywhere in the
       fabric.
     - serious
     - Every USB and SDRAM output, output enable and input sits in an
       I/O-cell register. The tristate flop drives the buffer's T input
       directly through an instantiated BB.
     - ``make usb-pins`` (four seeds, pin paths from the timing database),
       ``make unit-io``, runs/io_registers.rst
   * - U2
     - The FT232H may change its outputs 0 ns after CLKOUT. With the input
       flops in the I/O cells, new data reach them before the clock, so hold
       at the pin is short by 2.09 to 2.47 ns and a byte or flag is taken
       wrongly without any error.
     - serious
     - A fixed 127-tap input delay on the ten USB inputs. Hold margin 0.70
       to 1.09 ns and setup margin 4.00 ns with the assumed 25 ps tap. The
       SDRAM read data need none, since the part's output hold covers them.
     - ``make usb-pins`` (127 taps on every input, hold at the pin, delay
       settings in the bitstream), ``make timing-check-negative``,
       runs/usb_input_delay.rst
   * - U3
     - Bytes to the host ran at half the rate the USB chip allows, because
       the bridge saw TXE# one cycle late and waited for it after every
       byte.
     - minor
     - A new byte follows an unresolved one only if TXE# was low at the last
       edge, so bytes go out on every clock while the chip has room.
     - ``unit-bridge``, ``make usb-readout-rate`` (59.99 MB/s against 60)
   * - W1
     - Two equal valid wrong markers in a row tell lane 3 that it is lane 5
       at width 16. Lane 3 follows them while lane 5 keeps its number, so
       two lanes carry logical lane 5 and logical lane 3 is missing from
       every column.
     - serious
     - A follow is refused when a mapped lane that does not follow keeps the
       new number, or another following lane claims it. The refused lane
       keeps its number and leaves without a missing block counted when
       another lane moves onto it. A marker whose sequence complement fails
       is never followed.
     - ``marker_follow_held.scn`` with the map check on every column,
       ``make sim-map-negative``, ``unit-deskew``
   * - W2
     - After a FIFO stall the block before a marker is written at the fill
       snapshot and the marker one cycle later. The snapshot still shows the
       previous marker past the fill limit of 500, so the new marker is
       dropped, the link starts without lane 0 and a rejoining lane joins a
       metaframe late.
     - minor
     - A marker recorded since the snapshot is kept when the expiry is
       judged.
     - ``unit-deskew`` (marker written just after the fill snapshot),
       ``make unit-deskew-negative``
   * - T1
     - SDRAM reset alone in mid-capture. The trace FIFOs lose their words,
       and the words that follow carry no first word and are written from
       the region bases, so the SDRAM holds a spliced stream that looks like
       a real one.
     - serious
     - After an SDRAM reset both streams are dropped until a word flagged
       first, and SDRAM_STATUS bits 7 and 8 show the drop. The FIFOs show
       no free space to trace capture while the reset lasts. Trace capture
       then judges every slot, counts what it cannot take in TRACE_DROPPED
       and marks it with gap units or records, the history drain waits, and
       nothing waits on the aligner. Words already started towards the FIFO
       (at most 15) are lost with its contents, and the host arms again.
     - ``unit-sdram_reset`` (no word written after the reset, both bits
       set, free space zero in every core cycle of the reset),
       ``unit-sdram_controller``, ``unit-trace`` (300 slots without free
       space, both modes), ``trace_reset_sdram``
   * - T2
     - Warm SDRAM reset. The power-up sequence waits 200 µs without
       refresh (a 20,759-cycle gap in the bench), and CKE falls in a burst,
       which suspends it, so the burst resumes after the reset with
       undriven, unmasked data.
     - serious
     - CKE stays high once the part is configured, so a cut burst runs out
       masked. The controller takes the reset through two flops of its own,
       so its pins change only at clock edges. The sequence after a reset
       skips the wait and refreshes 8 cycles after the reset, and the
       refresh request comes every 660 cycles so that one or two requested
       resets keep the 781-cycle interval.
     - ``unit-sdram_reset`` (longest gap 736 cycles with the model's
       interval check on across two resets), ``unit-sdram_controller-planted``
       (no warm start is caught)
   * - T3
     - Bridge reset in a block read. Words of the cut read reach the fresh
       readout FIFO and a later block read takes them as its own.
     - serious
     - None needed. The FIFO's write side stays in reset for two SDRAM
       edges after the bridge reset, the controller abandons the read when
       it sees that and drops the words in flight. The host no longer has
       to wait for SDRAM_STATUS bit 6.
     - ``unit-sdram_cases`` (bridge resets of 1 to 3 bridge cycles at 24
       phases from a READ, no stale word, next read exact),
       ``unit-sdram_cases-planted`` (no abort is caught)
   * - T5
     - Reads and partial write bursts at any alignment. A sequential BL8
       burst started inside its group wraps onto the wrong words.
     - serious
     - None needed. Every READ and WRITE starts at the first column of its
       group of 8, and DQM masks the words not written.
     - ``unit-sdram_cases`` (block reads of 1 to 17 words from every
       offset within 9 words of a group, page, bank and row end and of
       2^24, READ_DATA across them, two streams in partial bursts from odd
       offsets), ``unit-sdram_cases-planted``
   * - T6
     - Long block read with the host stalled by TXE#. Words in flight
       overflow the readout FIFO.
     - serious
     - None needed. A readout burst is issued only with room for every word
       in flight plus 9.
     - ``unit-sdram_cases`` (20,000 words with the reader stalled for
       30,000 cycles and six more stalls, no word offered to a full FIFO),
       ``unit-sdram_cases-planted``
   * - T11
     - SDRAM_STATUS bits 3 and 4 stay set from the previous capture after
       ARM until the new first word is written, so a host polling them sees
       a stale done.
     - minor
     - A capture number per stream in SDRAM_STATUS changes in the same
       cycle as the stream's flags. The host notes it before ARM and waits
       for it to change.
     - ``unit-sdram`` (the stale bit 4 is seen after the stream starts and
       the rule waits past it)
   * - T16
     - WRITE_HOLD with writes waiting. Reads are chosen only while no write
       is due, so a READ_DATA or block read would wait for ever.
     - serious
     - None needed. A stream is not due while WRITE_HOLD is set.
     - ``unit-sdram_cases`` (READ_DATA and a block read complete with both
       FIFOs full under WRITE_HOLD), ``unit-sdram_cases-planted``
   * - T17
     - WRITE_CYCLES must give the efficiency of the 70% figure, and cycles
       under WRITE_HOLD, read jobs and idle time were not stated.
     - minor
     - The RTL counts cycles in which a write is due, chosen or running.
       The definition now states that held, idle and read-only cycles are
       not counted and a write's wait for a read job is.
     - ``unit-sdram_cases`` (WRITE_CYCLES unchanged over 2,000 held
       cycles with reads), ``unit-sdram_controller`` (98.04% saturated)
   * - T18
     - Refresh against the longest job. A request every 740 cycles and a
       job that runs to its end must stay within 781 cycles.
     - serious
     - Held with 740 (769 cycles measured, 781 allowed). The request now
       comes every 660 cycles for T2, which gives about 690 in running.
     - ``unit-sdram_cases`` (a readout then a live burst in one bank before
       each of 128 requests, 674 cycles), ``unit-sdram`` (685 cycles),
       ``unit-sdram_cases-planted``
       (775 cycles is caught)
   * - T4
     - After a re-ARM, a core reset or a host freeze the drain sent 1,024
       slots whatever they held, so slots from before the freeze or the
       reset, or the RAM's power-up contents, appeared as the history of
       the trigger.
     - serious
     - Only the slots written one after another up to the trigger slot are
       drained, and TRACE_HISTORY_SLOTS gives their number (0 when the host
       froze the history before the trigger slot).
     - ``unit-trace`` (after a reset, a re-arm, a host freeze released while
       armed and one held over the trigger, event mode after a reset)
   * - T7
     - A HISTORY_WORD read while the history drain reads the shared port.
     - serious
     - None needed. The read holds the port from its arrival until it is
       answered and the drain waits for its grant.
     - ``unit-trace`` (a read reaching the aligner in each of the ten cycles
       of a drained slot, forced slot contents, reads and drained units
       checked)
   * - T8
     - In wrap mode the host cannot find the first record boundary or the
       slot number in the oldest surviving words, because records are
       packed densely.
     - serious
     - Every 256th live word (the last word of each 2 KiB page) is a sync
       word with the frame number, the offset of the frame's first record
       and its slot number.
     - ``unit-trace`` (a wrapped region decoded from its oldest whole page,
       lane mode at 2.24 Gb/s without a drop), ``trace_wrap_sync``,
       ``trace_lane4_wrap_sync``, and ``trace_wrap_sync_gap`` and
       ``trace_lane4_wrap_sync_gap`` (a frame whose first record is a gap
       record, see T33)
   * - T9
     - A gap record that goes out needs room on top of the unit or record
       that follows.
     - minor
     - None needed. A gap unit and a unit complete at most 7 words, which
       the lane-mode room test reserves, and gap records are 144 bits like
       the records they stand for.
     - ``unit-trace`` (FIFO emptied below a wandering free-space limit,
       highest fill 500 and 503 of 512)
   * - T10
     - The live FIFO is full from the trigger until after STOP, so every
       live word is dropped.
     - minor
     - None needed. Once the FIFO has room the stream starts with its first
       word, holds the gap units or records and ends with its last word.
     - ``unit-trace`` (both modes)
   * - T12
     - TRACE_CONTROL writes that combine ARM, STOP and TRIGGER. A TRIGGER
       write fired on the second slot after it, and with ARM on the second
       slot after ARM.
     - minor
     - The register trigger reaches the trigger unit straight from its
       request flop. The interface gives the outcome of every combination.
     - ``unit-trace`` (eight combinations in five states)
   * - T13
     - TRACE_LANES written during a capture changed the recorded lanes in
       mid-stream without a mark, and pattern, mask and trigger lanes acted
       at once, a pattern half written included.
     - minor
     - TRACE_LANES, TRACE_EVENT_LANES, pattern, mask, enables and kind are
       taken at ARM like mode and wrap.
     - ``unit-trace`` (settings written while capturing and while armed)
   * - T14
     - Receiver events are stamped in the history some slots before the
       column that carries the block, given as about 24.
     - minor
     - The specification gives the bound (History store).
     - ``unit-trace_stamp``
   * - T15
     - Two physical lanes carrying one logical number in a slot were ORed
       into one lane-mode record.
     - minor
     - The lowest physical lane is taken and the record flagged.
     - ``unit-trace`` (lanes 3 and 15 both carrying logical lane 3)
   * - T19
     - An ARM acts while CAPTURING, in a cycle where the live packer holds
       a word of the old stream. The word enters the live FIFO after the
       ARM and is counted in the new capture's TRACE_LIVE_WORDS, one more
       than the SDRAM holds.
     - minor
     - The packer lets no word out in its restart cycle.
     - ``trace_reset_sdram``, ``trace_reset_sdram_write_beat``
   * - T20
     - A requested SDRAM reset was asserted from a USB-clock flop, so the
       controller's pin registers changed at any phase of the SDRAM clock,
       inside tIH of a write beat.
     - serious
     - A requested domain reset is asserted from the target domain's own
       synchronized hold, and the controller takes its reset through two
       flops of its own, so its pins change only at clock edges.
     - ``trace_reset_sdram_write_beat`` (reset requested 0.3 ns after a
       write beat, no beat cut), ``unit-sdram_reset``
   * - T21
     - Live words arriving at full rate for a full region in stop mode are
       discarded one per cycle, and every discard held the job choice, so
       no refresh was chosen for 18.7 µs.
     - serious
     - A discard holds back every job but a refresh.
     - ``make sdram-fill`` (stop mode at full rate, refresh interval
       checked by the model)
   * - T22
     - After a board reset CKE reaches the SDRAM pin two cycles after the
       wait starts, so PRECHARGE ALL came a few cycles before 200 µs of CKE
       high. The RTL runs did not show it, because there the CKE flop left
       its power-up value before the reset was applied.
     - minor
     - The wait is 20,016 cycles.
     - ``make sim-netlist`` (the SDRAM model's power-up check)
   * - T23
     - The first routed run with trace capture: the crossing table named no
       row for the bridge's held address, data and direction caught by the
       trace registers and the history word hold in the core domain (87
       endpoints), and no check showed that the bridge keeps those fields
       still while a request is out, which every held-data row of the table
       relies on.
     - minor
     - A row for those endpoints, with the same bound as the register
       block's. The testbench checks on every bridge edge that the core and
       SDRAM crossings' fields stay as they were at the toggle until the
       echo.
     - ``make crossing-check`` on the routed seeds, ``make sim`` (held-field
       check), ``make sim-held-negative``
   * - T24
     - In the same run the check held the board reset pin's path into the
       SDRAM reset synchronizer (9.39 ns) to the 4.340 ns of the SDRAM read
       data, and its path into the bridge's to the USB inputs' 7.642 ns,
       because nextpnr reports one worst path per clock pair. With every pin
       register in its I/O cell, nextpnr reports no pin path at all, so the
       two pin output rows had no clock pair in the report.
     - minor
     - ``make crossing-check`` works out the pad path of every USB and SDRAM
       I/O-cell register and bounds the pin rows by those. The worst
       reported path is held to the pair's other rows, and a reported path
       to a pin row's endpoint fails as a register outside its I/O cell.
     - ``make crossing-check``, ``make crossing-check-negative`` (good
       I/O-cell case, ``not_in_io``)
   * - T25
     - Place and route of the final RTL: the core reads the capture FIFO's
       LUT RAM asynchronously, so the placer drew the right side's RAM to
       the middle of the die, and its write enable, decoded from the full
       check, took up to 4.6 ns of routing on top of two LUTs. The right
       capture clock reached 120.69 to 124.60 MHz against 125.625 on seeds
       7, 2 and 3.
     - serious
     - The FIFO writes the RAM one capture cycle after the accept, from
       write-enable, address and data flops of its own, so every RAM input
       comes straight from a flop, and moves its write pointer with that
       write. A first form that moved the pointer at the accept let the
       core read an unwritten entry when the clock stopped in between.
     - ``make unit-capture``, the long clock-loss scenarios of ``make
       sim-long`` (which failed on the first form), ``make pnr-seeds``
       (runs/pnr_final.rst)
   * - T26
     - In the same runs the board reset pin, on the bottom bank, reached the
       SDRAM reset synchronizer at the top in 10.39 and 10.11 ns (seeds 1
       and 2) against the 10 ns bound of the crossing table.
     - minor
     - The pin moves to A17 on bank 1, near the bridge and SDRAM reset
       synchronizers.
     - ``make crossing-check`` on the routed seeds, ``make pins-check``,
       ``make usb-pins``
   * - T27
     - The release of each domain's reset into its I/O-cell registers (55
       SDRAM and 13 USB cells) was taken to settle within one cycle, and the
       IDDRX2F resets come from the core clock into the capture clock.
       Nextpnr times an I/O cell's LSR as a register input, but reports
       only the worst path of each clock.
     - minor
     - No RTL change. ``make crossing-check`` bounds every I/O-cell reset
       release from its synchronizer against the period of its clock
       (``scripts/reset_release.py``), and the capture unit test checks
       that the side sequencer releases the IDDRX2F resets only while the
       edge clock is stopped.
     - ``make crossing-check`` on the routed seeds, ``make
       reset-release-negative`` and ``make unit-capture-release-negative``
       (both in CI)
   * - T28
     - Reading the interface document against the RTL: a block read that
       the host stops reading, from an address that is a multiple of 8,
       filled the readout FIFO completely. A returned word left the words
       in flight a cycle before the FIFO counted it, so the room check
       missed it, and the controller took the full FIFO for a reset of its
       write side and abandoned the read. The bridge then waited for words
       that never came, and only a board reset freed the USB link.
     - serious
     - A word stays in flight until its FIFO write. The FIFO now stops
       within 9 words of full, as the interface document gives.
     - ``make unit-sdram_cases`` (stalled readout from 2,000,005 and from
       2,000,000, the second failing on the old RTL with 512 words in the
       FIFO and 19,488 words missing)
   * - T29
     - The power-up wait and the discard rule took the SDRAM controller
       below its 133 MHz unit target out of context on seeds 7, 2 and 3
       (130.86, 131.37, 132.89 MHz). The readout and write decisions fed
       the words-in-flight carry chain and the PRECHARGE ALL ready flag.
     - minor
     - The words in flight are worked out with and without the READ's
       burst and the READ picks one, the PRECHARGE ALL flag takes the
       command of the cycle last, and the end-of-region test compares the
       registered start with the last address. No cycle changes at the
       ports or pins.
     - ``make ooc-sdram_controller`` on seeds 7, 1, 2 and 3 (141.52 to
       143.49 MHz), the SDRAM benches and their planted faults
       (runs/sdram_review.rst)
   * - T30
     - Reading the interface document against the RTL found ten
       statements that differed from what is built, among them that
       CONTROL bit 0 clears every counter (it clears the link and lane
       counters), that CONTROL bit 1 reads back a trigger's freeze, the
       SDRAM reset value of LIVE_POINTER, and a one-cycle freeze release
       window that is two cycles for a freeze set with CONTROL.
     - minor
     - The document now states what the RTL does, and gives the outcome
       where it was missing: the USB pins around a bridge reset, the reset
       values of writable registers, a trace register write meeting a
       waiting ARM, and the SDRAM controller's job order.
     - ``make unit-bridge``, ``make unit-trace`` and ``make pins-check``
       were run against the changed statements; the column output and
       lane map outcomes were checked by reading the RTL only
   * - T31
     - The crossing check matched endpoints by the cell names that synthesis
       makes up. The release RTL's SDRAM direction flop came out named after
       the bridge's request net and failed the first release run until a
       row took that name. Rows for a whole unit, such as every flop of the
       SDRAM controller under the held-data row, would have passed a new
       unsynchronized path from a bridge register into the controller's
       command register.
     - minor
     - Synthesis keeps each flop's RTL register in an ``rtl_register``
       attribute, which nextpnr carries into the routed netlist, and the
       check names every endpoint by it. Each row lists exactly its
       receiving registers, a row that could match more is refused, and a
       flop endpoint without a name fails.
     - ``make crossing-check-negative`` (``endpoint.controller_command``,
       ``unnamed``, ``disagree.netlist_cell``, wildcard row), ``make
       crossing-check`` on the four routed seeds of release 2.0
   * - T32
     - A core reset alone during a capture, read against the RTL. The core
       reset cleared the read side of both trace FIFOs from a core clock
       edge, so the SDRAM controller saw its stream head vanish between two
       SDRAM edges. The path from that reset through the FIFO's output
       flops into the controller's take, DQM, pointer and WRITE decisions
       was not timed, and a core edge can fall 3.3 ns before an SDRAM edge.
       A late path could leave half a word below the pointer unwritten, or
       put a WRITE on the pins that the controller does not track, which
       writes 8 words from an undriven bus without the controller waiting
       tWR after it. An SDRAM reset cleared the write side the same way,
       under trace capture's room decisions.
     - serious
     - Fixed. The trace FIFOs are built with separate resets: neither side
       is cleared by the other domain's reset, each hears of it through a
       synchronizer and acts on its own edge, the read side empties by
       stepping its pointer one entry a cycle so the Gray code never jumps,
       and the pointers are cleared only by the board reset (receive
       aligner specification, Clock crossings). The readout FIFO keeps the
       shared reset, since a clear there only makes the controller abandon
       a readout that the bridge reset or SDRAM reset ends anyway.
     - ``trace_reset_core_live`` and ``trace_reset_core_drain`` (head empty
       from the fourth SDRAM edge, cut inside the burst's group, words
       below the pointer equal to the stream), ``unit-sdram`` and
       ``unit-sdram_reset`` (no room seen from the fourth core edge of an
       SDRAM reset), ``make sim-core-reset-negative``
   * - T33
     - The four-lane trace cases against the specification's wrap-mode
       framing and SDRAM reset: no top-level case had a frame whose first
       record is a gap record, so the sync word's rule for it (the gap
       record's offset and the slot of the unit after it) was checked only
       on the generated regions of the decoder's unit test. And the second
       capture of the four-lane SDRAM-reset cases held no or one history
       slot, because the bench wrote its register trigger 1,100 slots after
       an ARM that then waited for the first capture's history drain.
     - minor
     - No RTL change. Two cases aim WRITE_HOLD windows so that a gap record
       starts a frame, with three and four lanes, and fail unless a sync
       word names one. A third case writes the trigger 1,100 slots after
       the waiting ARM has acted, so the capture after the SDRAM reset
       holds 1,024 history slots.
     - ``trace_wrap_sync_gap``, ``trace_lane4_wrap_sync_gap``,
       ``trace_lane4_reset_sdram_history``; ``make sim-sync-slot-negative``
       (sync word that names the slot before a gap record, caught) and
       ``make sim-sync-gap-negative`` (windows aimed half a frame late,
       reported)

When the architecture was reviewed, its pin counts, PLL arithmetic, crossing
FIFO rate, deskew depth, skip range, SDRAM rate and capacity and history EBR
shape were recomputed and held. After the later changes the relock budget
(3,672 of 4,096 columns with one damaged marker) and the block RAM total
(130 of 208, 131 as built) were recomputed and held too. The top-level
testbench measured the relock of the RTL at 3,348 columns at worst, as given
in the receive aligner specification (Relock after a clock returns).

For the four-lane lane mode the pieces per slot, the room test (a gap
record and a unit complete at most 6 words), the live, history and readout
shares of the SDRAM with refresh, the history region and the wrap-mode sync
words were recomputed and held. The interface document's rule of one record
length per mode and its read wait during a history drain change with it,
and the interface document gives both as they stand (Trace words, Requests
that meet).

Lane input delay and eye training
---------------------------------

The design of the DELAYF of every lane and the eye training unit of each side
was read against the requirements, the as-built clock, crossing, reset, lane
state, width control and relock sections of the specification, the capture RTL
and the far end of the testbench. The tap range (1.6 UI), the time a tap and a
sweep take (Sizes and margins, Eye training), what a window of 1,024 blocks
detects (a bit error ratio above about 5 x 10\ :sup:`−4`) and the rejoin after
training (3,672 columns) were recomputed and held. The scenarios named below
belong to the top-level testbench, ``make unit-training`` is the unit test of
the training unit and ``make train-long`` the full-length training run at the
reset values. That run trains both sides over drawn lane delays at step 1 and
then carries 200 metaframes of traffic or more with every error counter at
zero. At 1c2c334 both sweeps took 25.9 and 26.4 ms and every lane sat 23 taps
(575 ps, 0.289 UI) from the nearest failing tap of its true eye (top-level
testbench document, Full-length training). It plants no line error or slip
in a window, so it shows the two-window rule only at the eye edges.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R12
     - The host retrains the right side while the link runs at width 16.
       Nothing tells the far end, which keeps sending logical lanes 8 to 15
       on the right lanes for the whole sweep, so about 1.64 M blocks
       are lost and no width change is reported.
     - serious
     - A side is retrained, or a lane's tap written by hand, only while none
       of the side's lanes is inside the link width. The host first narrows
       the far end to the other side's eight lanes, and a request otherwise
       is refused with status ``04`` and no effect. The link does not start at
       power-up until one side has ended its power-up sweep and the other has
       ended its own or, with its clock stopped, has not started one.
       The register page first took any joined lane of the side as inside
       the width, which also holds the idle lanes that the far end narrowed
       off, so it refused every retrain of a narrowed side. It now takes a
       lane as inside the width only when it is joined and mapped below the
       width (8f8f13a).
     - ``train_retrain_side``, ``train_retrain_refused``,
       ``train_tap_write_outside`` and ``make sim-request-negative``. At
       d8647bc the load to tap 0 of a retrain failed that tap on lanes whose
       trained taps lay in the next eye, the slip of R14. With the guard of
       R14 all three cases pass in ``make sim`` at 24c396e.
   * - R13
     - The left clock stops at tap 64 of the power-up sweep. At the build
       value the lanes that sample on a transition never lock, and a full
       sweep on the return takes some 200,000 columns, while the far end widens
       after 4,096 columns and three announcing metaframes and the link
       reports width 16 with lanes 0 to 7 absent.
     - serious
     - A sweep that its own clock stops keeps the middle of each lane's
       widest run so far when every lane has one of at least 16 taps,
       flagged partial, and the side relocks on the return. Otherwise the
       side trains again on the return, and the far end widens only once its
       host has seen the side trained (lane format, Transmitter rules). The
       specification works the case out (Sizes and margins, Eye training).
     - ``train_clock_stop_partial``, ``train_clock_stop_early`` and ``make
       unit-training``. At 636043d, with drawn lane delays, the first case
       stops the left clock at tap 96. The side keeps the middle of each
       lane's widest run below it, flagged partial, on a clean tap of the
       true eye, rejoins 2,083 columns after the return and never sweeps
       again. The second stops it at tap 16. The side is left untrained with
       every lane failed, the link starts at width 8 on the right side, and
       on the return the side sweeps again, matches every true eye and
       rejoins about 1,850 columns after that sweep, with no block lost when
       the far end widens. Its rejoin from the clock's return misses the
       requirement's 4,096 columns, and the case stays in as a listed miss
       (README, Known issues). ``make sim-request-negative`` shows the first case
       failing when a trained side sweeps again on its clock's return, and
       ``make sim-training-negative`` the second when lanes without a run
       are not marked failed. The cases do not time the widening against
       the host's read of the side.
   * - R14
     - One sync header error, a far-end bit slip or a core reset inside a
       window fails a good tap. An eye of taps 28 to 79 split at tap 53
       gives the chosen tap 66, 14 taps (0.18 UI) from failing tap 80,
       against 26 taps for the whole eye.
     - serious
     - A failed attempt is followed by a second after a guard of 128 block
       times, and the tap fails only if both fail. The guard was added when
       ``train_bit_slip`` and ``train_bit_errors`` showed a second attempt
       that started at once failing on the same slip or burst, because the
       receiver stays locked on bad headers until its lock loss rule trips.
       Each attempt counts only after 64 locked blocks in a row without an
       invalid header on the tap, so a tap move that slips the lane's bits
       does not spend the first attempt. A core reset or a capture reset
       during a window pauses the tap and restarts it with fresh windows.
     - ``train_bit_errors``, ``train_bit_slip``, ``train_core_reset``,
       ``make unit-training`` (cases ``far_end_slip``, ``sync_errors`` and
       ``move_slip_error``, and the planted faults ``no_guard`` and
       ``old_count``). In ``make sim`` at 1f15b4d, before the guard, a far-end
       slip or a 3,000-bit burst failed both attempts and the lane was marked
       failed. With the guard, ``train_bit_errors``, ``train_bit_slip`` and
       ``train_core_reset`` pass in ``make sim`` at 24c396e. ``make
       train-long`` plants no error in a window.
   * - R15
     - The training design took 0.35 UI of each bit as closed, less than the
       lane budget's own rows. The IDDRX2F setup and hold of 0.32 ns each
       (cited) and the jitter of 0.1 ns each side (assumed) close 0.84 ns, 0.42 UI,
       so the margins are 0.29 UI with 25 ps taps and 0.21 UI with 20 ps
       taps, not 0.3 and 0.23.
     - minor
     - The closure is taken from the lane budget and both margins are
       restated.
     - the lane budget of the timing budgets and clock crossings document
       (LVDS lanes and forwarded clocks) and the window of the testbench's
       IDDRX2F model, which takes the same figures, and ``make train-long``
   * - R16
     - The host retrains the left side with the far end narrowed to the
       right, and 5 ms later the right clock stops. The right lanes go down
       and the left lanes are still held out of the link, so the link stays
       down for the remaining 22 ms, although it must go on at eight lanes
       when one side's clock stops.
     - serious
     - A retrain of a side with trained taps is abandoned when the other
       side's clock stops. The side steps back to the taps it had, and its
       lanes are enabled again and rejoin within the 3,672 columns of the
       relock budget as the far end narrows onto them.
     - ``train_other_side_stop``, ``make unit-training`` and ``make
       sim-request-negative``, which has not been run yet. In the case's runs on 8f8f13a the left retrain
       was abandoned with its taps and results kept, and the link went on at
       width 8 with the left side 1,779 columns after the right clock
       stopped.
