Floorplan history
=================

The floorplan document gives the figures of the release 1.0 run and the
rules that follow from them. This record keeps what it carried beside them
until then: how its utilization tables were first counted, the notes we
worked out on the trace capture sub-units, a few figures that were read by
hand from the first release run at b5d7896, and the routing experiments of
earlier runs. The first release run has the same RTL as release 1.0 at
4629034, and its routed results, netlist and bitstream are identical to
those of the release 1.0 run (Release 1.0, First run).

Counting by unit and by file
----------------------------

``make utilization`` first split the trace unit by sub-unit and by RTL file
at a5e83d0, on the netlist of 3363e54. After 3363e54 only the SDRAM
controller's RTL changed, yet every row moved in the release run. At
3363e54 the total was 36,597 LUT4, 2,902 CCU2C and 29,186 flip-flops
(Place and route of the final RTL, Netlist), and in the release run it was
36,474, 2,910 and 29,186. Synthesis maps and names the flattened design as
a whole, so a change in one unit shifts cells between the rows of the
others. The flip-flops of each trace file, named in the trace unit or
elsewhere, came out the same in both netlists.

The notes below quote how the cells named under one sub-unit split by RTL
file (for example the 1,532 HISTORY_WORD LUT4 under the history store).
They were first counted on the release netlist by a short script outside
the repository, with the rule of the file table. ``make utilization`` now
prints that split itself as its last table ("trace sub-unit by RTL file"),
and on the release 1.0 netlist it gives every per-file figure quoted below,
except the split of the 204 trace register flip-flops named outside the
trace unit between the bridge (203) and the other row (1), which it counts
only as a sum.

The per-lane and per-field arithmetic in the notes was worked from the RTL
at a5e83d0 and checked against the flip-flop counts by file. These match it
exactly for the history store, slot events, trigger, trace module, event
FIFOs and drain, at a5e83d0 and again in the release run. The LUT
arithmetic is an estimate. No place-and-route result was used.

Trace capture sub-units
-----------------------

The requirements estimated 3,500 LUTs and 72 EBR for trace capture. The
release netlist has 13,342 LUT4, 973 CCU2C, 12,920 flip-flops and 94 EBR
under its cell names. Most of its sub-units handle the whole 1,440-bit slot
or all sixteen physical lanes of it, and that is where most of its size
comes from. The trace RTL itself is about 10,700 LUT4, 820 CCU2C and 12,490
flip-flops once the cells named in other units are added back, and about
2,900 LUT4 and 660 flip-flops of the row belong to other units.

History store
    The slot is 16 lane entries of 72 bits, 144 bits of column status and a
    144-bit event word (16 x 9), 1,440 bits, in 1,024 x 18 EBR. That makes
    80 slices, and synthesis keeps 78 because the top 38 status bits are
    zero. The write data is registered again at each slice and the read
    data once, so we get 2 x 1,402 flip-flops plus the write index, 2,816
    in all. The store has almost no logic of its own. Of the 1,746 LUT4
    named under it, 1,532 belong to the core register block's HISTORY_WORD
    read, a 32-bit mux over the 45 words of the read slot, and 100 to the
    lane mapping. The requirements' 72 EBR were for a 1,296-bit slot
    without the event word. Each physical lane costs 81 slot bits, which is
    4.5 EBR and 162 flip-flops here.

Slot events
    Each lane keeps a 4-bit saturating BIP sum, 5 event flags and the 9-bit
    word put out at the window end, so 16 x 18 = 288 flip-flops, 288 LUT4
    and 48 CCU2C (a 5-bit add per lane). Most of the other cells named
    under it are lane receiver logic that yosys named after the event
    inputs (947 LUT4, 169 CCU2C and 469 flip-flops), and 165 LUT4 and 30
    CCU2C are register block counter logic.

History read port and trace window
    This is the aligner's window decode and the hold of the history read
    port during a HISTORY_WORD read, 35 LUT4 and one flip-flop of
    ``aligner.sv``. The other 66 flip-flops named here belong to the trace
    registers and the register block, 33 each.

Trigger
    The trigger has 33 flip-flops (early results, sources and the column
    stamp) and 178 LUT4, 22 of them named in the trace module. The 64-bit
    masked pattern compare is about 85 LUT4 and the map and width change
    compare about 45, and the per-lane lock loss, BIP and ordered-set terms
    take the rest. Another 113 flip-flops and 15 LUT4 named under it belong
    to the trace registers, which the names tie to the trigger inputs.

Live slot and lane extraction
    The live path keeps its own copy of the slot, 1,402 bits, with 84 bits
    of the slot before (map, missing flags, width and valid), about 1,490
    flip-flops. The lane search and the one-hot AND-OR that picks the
    chosen lane's fields cost about 10 LUT4 per output bit, because every
    bit is a 16-way choice. The live path needs the 67 bits of the lane
    record, so the select is about 900 LUT4 by file (121 named here, 667
    named after the ``lane_record`` net in the trace module). One select
    serves the pattern lane and the three record lanes, one per phase.

Live unit, gap and piece select
    The trace module holds the 201-bit unit (3 x 67), the live slot number,
    the gap start and count (32 bits each) and the history run, 317
    flip-flops, with 168 LUT4 and 43 CCU2C of counters and room tests. The
    select that cuts a unit or gap unit into 64-bit pieces for the packer is
    counted with the packer by file.

Event FIFOs
    This is the largest sub-unit, and it is sixteen copies of one lane. A
    lane has one 512 x 36 EBR, the 36-bit write register, the gap start,
    count and content (128 bits), the pointers, record count and room flags,
    199 flip-flops, and builds its own record entries with its own copy of
    the record logic. That is about 296 LUT4 and 35 CCU2C per lane, 4,736
    LUT4 for the sixteen. The 16-way read AND-OR, the drop sum and the
    round-robin drain add 109 flip-flops. So the event FIFOs scale with the
    number of physical lanes, not with the lanes a lane-mode capture keeps.

Packers
    Each packer rotates a piece into place in six registered steps of 64
    bits (one per position bit) and keeps the spill mask, accumulator, held
    word, word register, skid register and output register. That is about
    830 flip-flops and 750 LUT4 for the history packer. The live packer adds
    the frame counter and sync word for wrap mode, about 970 flip-flops and
    880 LUT4. The piece selects in front of them (unit, gap unit or event
    entry into 64 bits) are about 370 LUT4 on the live path and 380 on the
    drain. By name, 400 packer LUT4 fall under the drain and 305 under the
    trace registers.

History drain
    The drain has its own extraction, a second 1,402-bit slot register with
    the slot before (1,498 flip-flops) and a lane select with 1,091 LUT4. It
    is larger than the live one because event mode needs every field of the
    chosen lane (entry, event word, logical lanes, missing flag), about 94
    bits of 16-way choice, and the record entries. The drain's own unit,
    counters and read index are 251 flip-flops and 394 LUT4. By the
    counting rule the LUT4 include the lane-mode record logic that feeds
    only its unit.

Trace registers and capture state
    The settings as written and their copies taken at ARM (mode, lanes,
    event lanes, 64-bit pattern and mask) are about 340 flip-flops. The
    request stage, capture state, trigger position and column, and the four
    32-bit counters make up the rest of the 708. The counters and the
    16-way readback AND-OR are most of its 528 LUT4 and 83 CCU2C. Only 297
    of its flip-flops are named under it. The rest appear in the bridge
    unit (203), under the trigger (113), the trace module (48), the history
    read port (33), the drain (12) and the history store (1), and one in
    the other row.

Four lanes a slot, estimated from the release RTL
-------------------------------------------------

This is the estimate we worked out from the RTL of the first release for a
capture of four lanes per slot instead of three. Nothing of it was built or
synthesized.

Only the parts that hold or move the lanes a slot keeps would change. The
unit grows from 201 to 268 bits in the trace module and in the drain, 134
more flip-flops. A unit becomes 5 pieces instead of 4, so the live and
drain piece selects gain a source. The LANES setting and its copy gain 4
bits each. The lane select is shared in time and has phases 4 to 7 free, so
it does not multiply. Selecting the four lanes side by side instead would
cost about 900 LUT4 per extra select on the live path.

The path width is the other factor. A unit and a gap unit of the same size
are 10 pieces, more than the 8 a slot can carry at one piece per cycle, so
such a capture needs either a shorter gap unit or a live packer that takes
two pieces per cycle. The second would double the live piece select and the
packer registers and take the rotation to 7 steps of 128 bits, about 2.3
times the present rotator. The history drain waits for room instead of
keeping to the slot, so its packer can stay at 64 bits.

The history store, the slot registers, the lane searches, the slot events,
the HISTORY_WORD read and the event FIFOs depend on the 16 physical lanes
and the 1,440-bit slot, and would stay as they are.

Readings from the first release run
-----------------------------------

``make pnr-seeds`` in the first release run took 4,331 s for the four
seeds side by side, with simulations running beside them. Router1 took
3,878, 3,204, 3,652 and 3,695 s on seeds 7, 1, 2 and 3 (196,764 to 196,849
arcs), against 3,783, 3,039, 3,699 and 3,936 s on the identical routing of
the release 1.0 run. Before trace capture, at 499eeaf, router1 took 361 to
511 s a seed (Four seeds and the full-size runs at commit 499eeaf).

The following were read by hand from the critical path reports at the end
of each nextpnr log. The worst core path is 82 to 85% routing. On seeds 2
and 3 its first net crosses from the deskew read register near row 22 to
the mapping logic (X94/Y21 to X52/Y60, 3.97 ns, and X96/Y28 to X49/Y62,
4.18 ns). The SDRAM path lies inside the controller at the top right and is
62 to 72% routing. The long net of the right capture clock's worst path runs
from X115/Y60 to X27/Y43 on seed 7, from X117/Y69 to X52/Y24 on seed 1, from
X109/Y75 to X39/Y39 on seed 2 and from X112/Y65 to X54/Y26 on seed 3. The
left side's RAM stays near its edge, with its write address from X9/Y80 to
X10/Y28 on seed 3, the one seed where that is the worst left path. Before
the delayed RAM write the right capture clock reached 120.69 to
126.45 MHz (``make pnr-seeds`` at 56b0610, Place and route of the final RTL,
First run).

The pins and the logic near them on seed 7. The I/O sites are those of the
I/O-cell registers that ``scripts/pin_paths.py`` reports in ``make
crossing-check``, the same as at 3363e54. The logic positions come from the
worst paths in the nextpnr logs and from the placement picture.

.. list-table::
   :header-rows: 1

   * - Pins
     - Bank and edge
     - I/O sites
     - Logic that the pins pull
   * - ``left_clock``, ``left_lane[7:0]``
     - 6, left
     - IDDRX2F at X0, Y50 to Y83
     - left capture and gearing along the left edge
   * - ``right_clock``, ``right_lane[7:0]``
     - 3, right
     - IDDRX2F at X126, Y50 to Y83
     - right capture and gearing along the right edge
   * - ``usb_*``
     - 1, top
     - X69 to X83, Y0
     - the bridge, at X71 to X95 and Y0 to Y20 in the worst bridge paths
   * - ``sdram_address``, ``sdram_clock``, ``sdram_dq[15:0]``
     - 0, top
     - address at X6 to X20, data at X49 to X65
     - the SDRAM controller
   * - ``sdram_dq[31:16]``
     - 1, top
     - X96 to X112
     - the SDRAM controller, at X90 to X114 and Y4 to Y16 in the worst
       SDRAM paths
   * - SDRAM control, ``sdram_ba``, ``sdram_dqm``
     - 4, bottom
     - X107 to X119, Y95
     - none of its own, driven from the controller at the top
   * - ``reset_n`` (A17)
     - 1, top
     - between the USB pins and ``sdram_dq[31:16]``
     - the bridge and SDRAM reset synchronizers
   * - ``osc_clock`` (A2)
     - 0, top
     - PLL input
     - the PLL at X1/Y4

Routing changes that did not help
---------------------------------

The routing needs the block RAM floorplan and the static placer, which are
both in the flow. These were tried on the way and did not help.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
     - Run and record
   * - no floorplan, or the history bound without the event and crossing
       FIFOs
     - router1 stopped with 18,417 to 139,417 arcs left after 464 to
       3,417 s, or routed in 4,740 s with the SDRAM clock below target
     - seed 7 at a106e25 and on the split history register after it
       (Place and route after trace capture, Runs)
   * - heap placer with beta 0.6
     - 123,016 arcs left after 1,333 s
     - seed 7 on the split history register after a106e25 (Place and
       route after trace capture, Runs)
   * - router2 on the committed floorplan
     - overused wires fell to 13,314 and rose again
     - seed 7 at 9ed5b34 (Place and route after trace capture, Runs)
   * - each side's capture logic and LUT RAM confined to a region within 25
       columns of its edge, rows 40 to 90
     - the static placer stayed in strict legalisation for 26 minutes on
       every seed, and the runs were stopped, cause not found
     - four seeds at 9b98f2d (Place and route of the final RTL, Fixes)
   * - synthesis with ``-nowidelut``
     - router1 no faster (79 and 74 minutes), SDRAM clock missed
     - seeds 7 and 1 on the RTL of 56b0610 (Place and route of the final
       RTL, Synthesis without wide multiplexers)
