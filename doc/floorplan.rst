Floorplan
=========

The receiver fills about half the logic of the LFE5U-85F and 131 of its 208
block RAMs. The lanes come in at the left and right edges of the die, the
SDRAM and the USB chip at the top, and the SDRAM command group at the bottom.
The aligner sits in the middle, with trace capture above the lane mapping and
the history. Apart from the pins, only block RAMs are placed by hand.
``scripts/floorplan.py`` binds the history, the event FIFOs and the trace
and readout FIFOs to fixed EBR sites before placement, and nextpnr's static
placer places everything else. The flow is nextpnr-ecp5 0.11.1 with
``--placer static`` and router1.

Unless a figure names another run, it comes from the first release run
(``make release``) at b5d7896, from its ``make pnr-seeds``, ``make
utilization`` and ``make routing-load`` parts, on seeds 7 (the committed
seed), 1, 2 and 3. The release 1.0 run at 4629034 has the same RTL and gave
identical routed results, netlist figures and bitstream, and only its run
times differ (Release 1.0). The RTL differs from that of 3363e54 only in the
SDRAM controller. Tile coordinates are nextpnr's, X from 0 at the left edge to
126 at the right and Y from 0 at the top edge to 95 at the bottom.

Device use
----------

By unit of the requirements' table, counted by cell name in the synthesized
netlist:

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - FF
     - EBR
     - LUT RAM
   * - Lane capture and gearing
     - 164
     - 28
     - 749
     - 0
     - 64
   * - Block lock, decode, descrambler, ordered sets and lane state
     - 13,116
     - 575
     - 6,850
     - 0
     - 0
   * - Deskew and skip FIFOs
     - 1,080
     - 695
     - 2,710
     - 32
     - 0
   * - Width control and lane mapping
     - 5,391
     - 157
     - 3,222
     - 0
     - 0
   * - Trace trigger, history, packing
     - 13,342
     - 973
     - 12,920
     - 94
     - 0
   * - SDRAM controller
     - 1,694
     - 245
     - 1,387
     - 5
     - 0
   * - Bridge, register bus, counters
     - 1,620
     - 228
     - 1,264
     - 0
     - 64
   * - other
     - 67
     - 9
     - 84
     - 0
     - 0
   * - total
     - 36,474
     - 2,910
     - 29,186
     - 131
     - 128

LUT RAM is counted in TRELLIS_DPR16X4 cells of 16 x 4 bits. The capture
FIFOs of the two sides hold 64 of them, and the counter RAM of the register
block (``u_aligner.u_regs.u_counter_ram``) the other 64. The five SDRAM
controller RAMs are the live, history and readout FIFOs.

Only the SDRAM controller's RTL changed after 3363e54, where ``make
utilization`` counted 36,597 LUT4, 2,902 CCU2C and 29,186 flip-flops, yet
the rows of the other units moved too. Synthesis maps and names the
flattened design as a whole, so a change in one unit can shift cells
between the rows of the others.

Against the device, from nextpnr's utilisation report after packing (seed 7,
the same on every seed and in ``make pack``, shares rounded down as nextpnr
prints them):

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Device
     - Share
   * - logic cells (TRELLIS_COMB, which holds the LUT4, CCU2C and LUT RAM
       logic)
     - 45,320
     - 83,640
     - 54%
   * - flip-flops (TRELLIS_FF)
     - 29,037
     - 83,640
     - 34%
   * - block RAM (DP16KD)
     - 131
     - 208
     - 62%
   * - LUT RAM write ports (TRELLIS_RAMW)
     - 128
     - 10,455
     - 1%
   * - I/O buffers (TRELLIS_IO), 92 ports on 110 package pins
     - 92
     - 365
     - 25%
   * - DDR input registers (IOLOGIC, one IDDRX2F per lane)
     - 16
     - 224
     - 7%
   * - I/O-cell registers of the 3.3 V pins (SIOLOGIC)
     - 69
     - 141
     - 48%
   * - PLL (EHXPLLL)
     - 1
     - 4
     - 25%
   * - global clock buffers (DCCA)
     - 5
     - 56
     - 8%
   * - edge clock synchronizers (ECLKSYNCB), dividers (CLKDIVF)
     - 2, 2
     - 10, 4
     - 
   * - multipliers (MULT18X18D, ALU54B)
     - 0
     - 156, 78
     - 0%

The five global clocks are the core, SDRAM, bridge and the two capture
clocks, which nextpnr promotes to the global network. The SDRAM pin clock
(CLKOS2) drives only its pin, and the two 251.25 MHz edge clocks run on the
edge clock network of their bank. The PLL sits at X1/Y4, next to the
oscillator input on bank 0.

Block RAM
---------

The ECP5-85 has its 208 EBR sites in four rows of 52, at Y22, Y46, Y70 and
Y82. ``scripts/floorplan.py`` binds 99 of the 131 RAMs before placement:

* the 78 history slices to the middle 26 sites of rows 46, 70 and 82, the
  slices taken in index order and dealt to the three rows in turn,
* the 16 event FIFOs, in lane order, to the middle 16 sites of row 22,
* the five RAMs of the history, live and readout FIFOs to the five sites to
  the right of the event FIFOs, towards the SDRAM controller and the bridge.

The 32 deskew FIFO RAMs are left to the placer. The script stops with an
error if it does not find exactly 78, 16 and 5 RAMs by their cell names, or
if a row does not have 52 sites, so a change to any of these groups must
change the script too.

Left to itself, the placer filled the middle of rows 22 and 46 with history
RAMs and pushed the event FIFOs and the crossing FIFOs to the ends of the
rows, so their write and read data ran some 28 tiles to their logic and the
design did not route (runs at a106e25, Place and route after trace capture,
Cause). With the binding, the history sits in the lower middle of the die
next to the mapping logic that supplies its write data, and the trace logic
sits between its event FIFOs in row 22 and the history in row 46.

The placement of every RAM, from ``make routing-load`` on the four seeds:

.. list-table::
   :header-rows: 1

   * - Row
     - Bound by the floorplan
     - Deskew RAMs (placer), seeds 7 / 1 / 2 / 3
     - Free sites, seeds 7 / 1 / 2 / 3
   * - Y22
     - event FIFOs at X44 to X80, trace and readout FIFOs at X82 to X91
     - 9 / 6 / 7 / 9
     - 22 / 25 / 24 / 22
   * - Y46
     - history slices at X33 to X91
     - 14 / 15 / 17 / 15
     - 12 / 11 / 9 / 11
   * - Y70
     - history slices at X33 to X91
     - 7 / 10 / 8 / 7
     - 19 / 16 / 18 / 19
   * - Y82
     - history slices at X33 to X91
     - 2 / 1 / 0 / 1
     - 24 / 25 / 26 / 25

Every seed leaves 77 sites free. The deskew RAMs spread along the rows from
X6 to X111, and row 46 takes the largest share of them (14 to 17 of the 32).

Pins and the logic near them
----------------------------

The pin plan (Pin and bank plan) puts each group of pins on one bank. The
I/O sites below are those of the I/O-cell registers that
``scripts/pin_paths.py`` reports for seed 7 in ``make crossing-check`` of
the release run, the same sites as at 3363e54. The logic positions come
from the worst paths in the nextpnr logs and from the placement picture.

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

Every SDRAM and USB pin other than the clocks has its register in its I/O
cell (``make crossing-check`` checks this), so the fabric paths to those
pins are ordinary register paths within the SDRAM or bridge clock. In the
release 1.0 run the pad paths and the crossing check passed on all four
seeds. The first release run stopped on seed 7 at an endpoint that the
crossing table did not name, the controller's direction flop, which
synthesis named after the request net of the register crossing. The table
has named that flop since.

The controller sits near ``sdram_dq[31:16]`` at the top right. Its address
pins are at the top left and its command pins at the bottom right, so
those paths cross the die, and still the worst SDRAM path on every seed
lies inside the controller.

The reset pin moved from the bottom bank (AA26) to A17 on bank 1 because its
path to the SDRAM reset synchronizer took 8.45 to 10.39 ns from the bottom
against the 10 ns bound of the crossing table (``make pnr-seeds`` at
56b0610). From A17 it took 3.27 to 4.09 ns on the four seeds at 3363e54
(Place and route of the final RTL, Fixes and Second run).

Clocks and worst paths
----------------------

Margin is the target period less the worst routed path of the clock, from
``make pnr-seeds`` (``scripts/timing_summary.py`` on each report).

.. list-table::
   :header-rows: 1

   * - Clock
     - Target (MHz)
     - Achieved, seeds 7 / 1 / 2 / 3 (MHz)
     - Margin, seeds 7 / 1 / 2 / 3 (ns)
   * - core
     - 60
     - 76.57 / 72.03 / 69.67 / 68.83
     - 3.61 / 2.78 / 2.31 / 2.14
   * - SDRAM
     - 100
     - 114.40 / 119.12 / 112.59 / 113.11
     - 1.26 / 1.61 / 1.12 / 1.16
   * - bridge
     - 60
     - 101.31 / 95.47 / 107.70 / 97.31
     - 6.80 / 6.19 / 7.38 / 6.39
   * - left capture
     - 125.625
     - 330.25 / 327.98 / 280.90 / 273.52
     - 4.93 / 4.91 / 4.40 / 4.30
   * - right capture
     - 125.625
     - 184.33 / 173.28 / 175.62 / 188.68
     - 2.54 / 2.19 / 2.27 / 2.66

No seed logged a hold violation in nextpnr, and the worked-out hold slack
is at least 0.090 ns on every clock of every seed. The least is on the core
clock (the deskew FIFO RAM addresses) on all four seeds, and on the SDRAM
and bridge clocks of seed 7 (the live and readout FIFO RAM addresses).
These figures come from ``make pnr`` for seed 7 (run by the release
run's ``make bitstream`` part) and from ``scripts/timing_summary.py``, run
the same way afterwards on the reports of seeds 1, 2 and 3 of that run.
The worst path of each clock, from the critical path reports at
the end of each nextpnr log, with its logic and routing delay:

.. list-table::
   :header-rows: 1

   * - Clock
     - Seed
     - Path (ns, logic + routing)
     - From, to
   * - core
     - 7
     - 13.06 (2.33 + 10.73)
     - ``u_aligner.u_deskew.read_entry`` to ``u_aligner.u_map.follow_twice``
   * - core
     - 1
     - 13.88 (2.50 + 11.38)
     - ``u_aligner.u_deskew.start_candidate`` to
       ``u_aligner.u_lane[12].u_rx.aligned``
   * - core
     - 2
     - 14.35 (2.31 + 12.05)
     - ``u_aligner.u_deskew.read_entry`` to ``u_aligner.u_map.follow_twice``
   * - core
     - 3
     - 14.53 (2.23 + 12.30)
     - ``u_aligner.u_deskew.read_entry`` to ``u_aligner.u_map.follow_twice``
   * - SDRAM
     - 7, 1
     - 8.74 (3.25 + 5.49), 8.40 (3.20 + 5.20)
     - ``u_sdram_controller.history_start`` to
       ``u_sdram_controller.history_end``, a carry chain of 27 and 25 levels
   * - SDRAM
     - 2, 3
     - 8.88 (2.57 + 6.31), 8.84 (2.50 + 6.34)
     - ``u_sdram_controller.command`` to
       ``u_sdram_controller.precharge_next``, 12 and 11 levels
   * - bridge
     - 7, 3
     - 9.87 (2.93 + 6.94), 10.28 (2.93 + 7.34)
     - ``u_bridge.argument`` to the tristate of
       ``u_bridge.u_data_pads.g_bit[1]`` (7) or ``g_bit[7]`` (3) in its I/O
       cell
   * - bridge
     - 1
     - 10.47 (3.11 + 7.36)
     - ``u_bridge.byte_taken`` to the ``usb_wr_n`` output register in its
       I/O cell
   * - bridge
     - 2
     - 9.28 (3.11 + 6.17)
     - ``u_bridge.receive_buffer`` to the tristate of
       ``u_bridge.u_data_pads.g_bit[0]`` in its I/O cell
   * - left capture
     - 7, 1, 2, 3
     - 3.03, 3.05, 3.56, 3.66
     - capture FIFO write pointer's Gray copy to the delayed RAM write
       enable (7, 2), write pointer to its Gray copy (1), write address into
       its LUT RAM (3)
   * - right capture
     - 7, 1, 2, 3
     - 5.43, 5.77, 5.69, 5.30 (0.40 + 4.91 to 5.38)
     - capture FIFO write address into its LUT RAM

The worst core path on seeds 7, 2 and 3 runs from the deskew read entry
to the mapping's follow decision, and on seed 1 from a deskew decision to
a lane receiver's aligned flag. It is 82 to 85% routing. On seeds 2 and 3
its first net crosses from the deskew read register near row 22 to the
mapping logic (X94/Y21 to X52/Y60, 3.97 ns, and X96/Y28 to X49/Y62,
4.18 ns). The SDRAM path lies inside the controller at the top right and
is 62 to 72% routing. On seeds 7 and 1 it is the history burst arithmetic,
which also passes through the history FIFO's fetch logic, and on seeds 2
and 3 it is the bank and precharge timer update of the command decision.

The right capture clock has the least margin of the capture clocks because
the placer draws the right capture FIFO's LUT RAM towards the core, which
reads it asynchronously (Place and route of the final RTL, First run).
The long net of its worst path runs from X115/Y60 to X27/Y43 on seed 7,
from X117/Y69 to X52/Y24 on seed 1, from X109/Y75 to X39/Y39 on seed 2 and
from X112/Y65 to X54/Y26 on seed 3. The left side's RAM stays near its
edge, with its write address from X9/Y80 to X10/Y28 on seed 3, the one
seed where that is the worst left path. The path meets its target
because every input of the RAM comes straight from a flop of its own, as
the capture FIFO writes the RAM one capture cycle after it accepts an entry
(Place and route of the final RTL, Fixes). Before that change the right
capture clock reached 120.69 to 126.45 MHz (``make pnr-seeds`` at
56b0610).

Routing load
------------

Router1 time and routed arcs from each nextpnr log:

.. list-table::
   :header-rows: 1

   * - Seed
     - Arcs
     - Router1 time
   * - 7
     - 196,764
     - 3,878 s (65 min)
   * - 1
     - 196,849
     - 3,204 s (53 min)
   * - 2
     - 196,797
     - 3,652 s (61 min)
   * - 3
     - 196,790
     - 3,695 s (62 min)

The four seeds ran side by side, with simulations of the release run beside
them, and the whole ``make pnr-seeds`` part took 4,331 s (72 minutes). In
the release 1.0 run the same routing took 3,783, 3,039, 3,699 and 3,936 s
and the part 4,250 s.
Before trace capture (499eeaf) router1 took 361 to 511 s a seed (Four seeds
and the full-size runs at commit 499eeaf).

``scripts/routing_load.py`` reads the ROUTING attribute of every net in a
routed result and counts the wires at the tile that names them. It ranks the
tiles by interconnect wires (the H and V segments that nets compete for),
because an EBR tile counts over a hundred pin wires of its own and would
top a ranking by all wires. Global clock wires are counted apart. ``make
routing-load`` runs it on every seed under build/pnr/ and writes a heat map
beside each result. On the four results of the release run:

.. list-table::
   :header-rows: 1

   * - Seed
     - Wires
     - Interconnect
     - Most in a tile
     - Tiles at 90% of the most
     - Cells in those tiles
   * - 7
     - 902,154
     - 310,020
     - 63
     - 432
     - trace capture 2,618, mapping 1,337, deskew 444, history 417
   * - 1
     - 899,219
     - 306,862
     - 63
     - 378
     - trace capture 2,382, mapping 1,138, history 376, deskew 334
   * - 2
     - 902,518
     - 310,204
     - 64
     - 299
     - trace capture 1,949, mapping 946, history 292, deskew 215
   * - 3
     - 900,593
     - 308,372
     - 63
     - 398
     - trace capture 2,701, mapping 1,045, history 475, deskew 322

The mean over the tiles with interconnect is 30.8 to 31.0 wires. The load
peaks in the middle of the upper half of the die, between the event FIFOs
in row 22 and the history in row 46, where trace capture sits, and stays
high below it through the mapping logic and the history. In the region map
of seed 7 (mean interconnect wires per tile in regions of 16 x 12 tiles),
the regions of columns 32 to 63 hold 39 to 56 wires a tile from row 24
down to row 83::

                 X0    X16    X32    X48    X64    X80    X96   X112
        Y0      0.3    1.9    4.4    9.3   16.9   22.1   12.8    0.7
       Y12      3.1   23.2   26.9   28.4   28.1   34.7   18.4    3.1
       Y24      9.8   22.2   39.1   51.2   44.6   41.1   24.1    6.4
       Y36     13.6   30.0   47.4   55.8   53.7   46.0   33.5   18.6
       Y48     11.8   28.8   46.2   47.3   47.0   37.0   28.0   21.5
       Y60     18.9   39.3   52.4   51.8   40.6   35.1   23.7   18.4
       Y72     15.1   30.8   42.4   51.8   47.9   38.3   16.2    3.7
       Y84      3.2   16.6   14.8    8.9    4.8    4.6    0.4    0.2

The region at X48/Y36 is the most loaded on every seed (55.8 to 56.7). The
ten hottest tiles of seed 7 are six mapping tiles, most of them at X43 to
X56 and Y65 to Y68, and four trace capture tiles at X53 to X60 and Y39 to
Y44::

    tile        inter  wires  cells by unit
    X43/Y68        63    170  mapping 10, history 2, deskew 1
    X53/Y42        63    184  trace capture 12, history 3
    X54/Y68        63    163  mapping 12
    X56/Y65        63    140  mapping 9
    X56/Y66        63    166  mapping 11
    X60/Y39        63    157  trace capture 10, mapping 1
    X60/Y44        63    148  trace capture 9, history 3
    X74/Y48        63    169  mapping 9, deskew 3, history 2
    X53/Y68        62    170  mapping 12, history 1
    X54/Y40        62    185  trace capture 13, mapping 2

On seeds 1, 2 and 3 trace capture is in seven or eight of the ten hottest
tiles. The others are mapping tiles between X40 and X59 and between Y61
and Y71, and on seed 2 a deskew tile (X31/Y48) and a tile of EBR row 46
with no logic cell (X50/Y46). The routing needs two things that are in the
flow now: the block RAM floorplan and the static placer. What was tried
and did not help:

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

Placement picture
-----------------

.. image:: ../runs/placement.png

``scripts/placement_png.py`` draws the picture from the seed 7 result of
``make pnr-seeds`` in the release run at b5d7896, and drawn twice from that
result it comes out byte-identical. Each tile is a 3 x 3 pixel square, 4
pixels apart, in the colour of the unit with the most cells in it, and Y0
is at the top. The picture carries no legend of its own:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Colour
     - RGB
   * - lane receive
     - ``u_aligner.u_lane[*]``
     - blue
     - 70, 130, 230
   * - deskew
     - ``u_aligner.u_deskew``
     - green
     - 40, 170, 90
   * - mapping
     - ``u_aligner.u_map``
     - orange
     - 230, 150, 30
   * - history
     - ``u_aligner.u_history``
     - red
     - 200, 60, 60
   * - registers
     - ``u_aligner.u_regs``
     - purple
     - 150, 80, 190
   * - trace capture
     - ``u_aligner.u_trace``
     - pink
     - 240, 110, 170
   * - capture
     - ``u_left``, ``u_right``
     - cyan
     - 30, 190, 200
   * - bridge
     - ``u_bridge``
     - grey
     - 120, 120, 120
   * - SDRAM
     - ``u_sdram_controller``, ``u_live_fifo``, ``u_history_fifo``,
       ``u_readout_fifo``
     - black
     - 20, 20, 20
   * - other
     - every other cell: slot events (``u_aligner.u_slot_events``), clocks
       and resets, I/O buffers and the carry cells that nextpnr adds
     - beige
     - 200, 200, 160
   * - no cell
     - 
     - white
     - 255, 255, 255

The EBR rows show as broken white lines at Y22, Y46, Y70 and Y82, with
each used site in its unit's colour: the event FIFOs pink and the trace and
readout FIFOs black in row 22, the history red in the other three rows and
the deskew RAMs green. The lane receivers fill the left part, the top left
and the right side. Trace capture takes the upper middle, between rows 12
and 47, and its history drain sits in the lower middle beside the history
in rows 70 and 82. The SDRAM controller and the bridge are at the top
right. The mapping fills the middle rows (Y48 to Y71) left of centre, with
the register block to its right.

Trace capture by sub-unit
-------------------------

Trace capture is the history store of the last 1,024 column slots, the slot
event word stored with each slot, and the trace module (``trace_capture``)
that loads every slot, judges the trigger on it, drains the frozen history
and sends the live slots in lane mode or event mode. Most of its
sub-units handle the whole 1,440-bit slot or all sixteen physical lanes of
it, and that is where most of its size comes from. The
requirements estimated 3,500 LUTs and 72 EBR for it. The netlist has
13,342 LUT4, 973 CCU2C, 12,920 flip-flops and 94 EBR under its cell names.

The figures below come from ``make utilization`` in the release run, on the
netlist of its ``make synth``. They are synthesis counts before packing.
The trace RTL is that of 3363e54, but most counts below moved from the
first breakdown (``make utilization`` at a5e83d0, on the netlist of
3363e54), for the reason given under Device use. The flip-flops of each
trace file, named in the trace unit or elsewhere, came out the same.

How cells are counted
~~~~~~~~~~~~~~~~~~~~~

``make utilization`` first splits the trace unit's row by cell name
(``u_aligner.u_trace.u_<name>`` and so on). Every cell of the row falls in
exactly one sub-unit, and the script stops with the cell named when one
does not. The names are only a guide at the borders, though. Yosys names a
logic cell after a net near it, and that net can belong to the next unit,
so we also count the same cells by RTL file. A flip-flop counts for the file
in its ``src`` attribute, which is exact. A LUT or carry cell counts for the
file of the flip-flops it drives. Logic that drives flip-flops of several
trace files, such as a lane select read by two units, counts for the file
of the flip-flops it reads. RAMs carry no RTL file and are counted by name
only, which is unambiguous for them.

.. list-table:: Trace unit by cell name (``make utilization``, release run)
   :header-rows: 1

   * - Sub-unit
     - LUT4
     - CCU2C
     - FF
     - EBR
   * - history store
     - 1,746
     - 29
     - 2,956
     - 78
   * - slot events
     - 1,442
     - 247
     - 757
     - 0
   * - history read port and trace window
     - 36
     - 0
     - 67
     - 0
   * - trigger
     - 183
     - 0
     - 146
     - 0
   * - live slot and lane extraction
     - 134
     - 8
     - 1,455
     - 0
   * - live unit, gap and piece select
     - 774
     - 0
     - 250
     - 0
   * - event FIFOs
     - 4,699
     - 542
     - 3,300
     - 16
   * - live packer
     - 1,134
     - 60
     - 1,020
     - 0
   * - history drain
     - 1,938
     - 34
     - 1,768
     - 0
   * - history packer
     - 733
     - 4
     - 820
     - 0
   * - trace registers and capture state
     - 523
     - 49
     - 381
     - 0
   * - total, equal to the unit row
     - 13,342
     - 973
     - 12,920
     - 94

No sub-unit uses LUT RAM.

.. list-table:: Trace unit by RTL file (``make utilization``, release run)
   :header-rows: 1

   * - RTL file
     - LUT4
     - CCU2C
     - FF
     - Named in other units (LUT4, CCU2C, FF)
   * - ``history.sv``
     - 2
     - 10
     - 2,816
     -
   * - ``slot_events.sv``
     - 288
     - 48
     - 266
     - 0, 0, 22
   * - ``trace_capture.sv``
     - 166
     - 43
     - 317
     - 2, 0, 0
   * - ``trace_event_fifos.sv``
     - 4,793
     - 567
     - 3,287
     - 0, 0, 6
   * - ``trace_extract.sv`` (live path and drain)
     - 1,943
     - 13
     - 2,985
     - 35, 8, 0
   * - ``trace_history_drain.sv``
     - 394
     - 22
     - 251
     -
   * - ``trace_packer.sv`` (live and history)
     - 2,376
     - 27
     - 1,802
     -
   * - ``trace_registers.sv``
     - 106
     - 16
     - 504
     - 422, 67, 204
   * - ``trace_trigger.sv``
     - 178
     - 0
     - 33
     -
   * - ``aligner_regs.sv``
     - 1,697
     - 38
     - 46
     -
   * - ``lane_rx.sv``
     - 982
     - 169
     - 493
     -
   * - ``lane_map.sv``
     - 125
     - 0
     - 97
     -
   * - four other files
     - 56
     - 15
     - 23
     -
   * - several files
     - 226
     - 5
     - 0
     -
   * - no RTL file (logic that feeds only RAM inputs)
     - 10
     - 0
     - 0
     -
   * - total
     - 13,342
     - 973
     - 12,920
     -

The four other files are ``aligner.sv``, ``side_control.sv``,
``async_fifo.sv`` and ``deskew.sv``. The trace RTL itself is about 10,700
LUT4, 820 CCU2C and 12,490 flip-flops once the cells named in other units
are added back. About 2,900 LUT4 and 660 flip-flops of the row belong to
other units. Most of them are the core register block's HISTORY_WORD read
mux, named after the history read data, and lane receiver event logic,
named after the slot event inputs.

Sub-units
~~~~~~~~~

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
    named after the ``lane_record`` net in the trace module). One
    select serves the pattern lane and the three record lanes, one per
    phase.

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

Four-lane capture
~~~~~~~~~~~~~~~~~

A capture of four lanes per slot instead of three changes only the parts
that hold or move the lanes a slot keeps. The unit grows from 201 to 268
bits in the trace module and in the drain, 134 more flip-flops. A unit
becomes 5 pieces instead of 4, so the live and drain piece selects gain a
source. The LANES setting and its copy gain 4 bits each. The lane select
is shared in time and has phases 4 to 7 free, so it does not multiply.
Selecting the four lanes side by side instead would cost about 900 LUT4 per
extra select on the live path.

The path width is the other factor. A unit and a gap unit of the same size
are 10 pieces, more than the 8 a slot can carry at one piece per cycle. A
four-lane capture therefore needs either a shorter gap unit or a live
packer that takes two pieces per cycle. The second would double the live
piece select and the packer registers and take the rotation to 7 steps of
128 bits, about 2.3 times the present rotator. The history drain waits
for room instead of keeping to the slot, so its packer can stay at 64
bits.

The history store, the slot registers, the lane searches, the slot events,
the HISTORY_WORD read and the event FIFOs depend on the 16 physical lanes
and the 1,440-bit slot. A four-lane capture leaves them as they are.

What was run
~~~~~~~~~~~~

``make synth`` (yosys 0.69) and ``make utilization`` ran in the release
run at b5d7896, and ``make utilization-negative`` ran in its negatives
part, where it rejected the hand-written netlist with a trace flip-flop
under no sub-unit. ``make utilization`` does not print how the cells named
under one sub-unit split by RTL file. Those figures in the notes above (for
example the 1,532 HISTORY_WORD LUT4 under the history store) were counted
on the same netlist with the rule of its file table, by a short script
that is not in the repository. The per-lane and per-field arithmetic above
was worked from the RTL at a5e83d0 and checked against the flip-flop
counts by file. These match it exactly for the history store, slot events,
trigger, trace module, event FIFOs and drain, at a5e83d0 and again in the
release run. The LUT figures by file follow the rule given above, and the
LUT arithmetic is an estimate. The breakdown uses no place-and-route
result.

What a later change must respect
--------------------------------

* **Block RAM.** 77 of the 208 sites are free on every seed, 22 to 25 in
  row 22, 9 to 12 in row 46, 16 to 19 in row 70 and 24 to 26 in row 82. The
  bound sites in row 22 run from X44 to X91, so room there is at its ends.
  A new RAM that is not bound lands where the placer puts it, which is how
  the event and crossing FIFOs ended up far from their logic before the
  floorplan. Bind it next to its logic in ``scripts/floorplan.py``. A
  change to the number of history slices, event FIFOs or crossing FIFO RAMs
  stops that script until its expected counts follow.
* **Trace path width.** The packing path carries 64 bits per core cycle,
  and the live and history FIFOs are 512 x 72 in two EBR each. A wider path
  adds wires through the most loaded tiles of the die, and a wider FIFO
  adds RAMs that belong in row 22 beside the others, towards the SDRAM
  controller. Run ``make routing-load`` before and after such a change and
  compare the hot tiles and the router1 time.
* **Four-lane capture.** The lane-mode unit grows from 201 to 268 bits and
  the extraction takes a fourth lane (Receive aligner specification, Rates),
  estimated at about 2,100 LUTs more (Design review, R7). That logic lands
  in trace capture, in the hottest region of the die, where router1
  took 51 to 66 minutes a seed in the release 1.0 run, and four lanes at 2.01
  Gb/s leave 0.23 Gb/s of the 2.24 Gb/s write rate to the history drain.
* **Capture FIFOs near their pins.** The right capture FIFO's LUT RAM is
  drawn towards the core on every seed, and the long net of the right
  capture clock's worst path spans 58 to 88 columns. The clock still meets
  its target only because every RAM input comes from a flop of its own.
  Keep the delayed RAM write and put no logic between those flops and the
  RAM. Region constraints for the capture logic stalled the placer, so they
  are not a fallback.
* **History write register.** The history registers its write data every
  cycle, next to its RAMs, and that register must stay apart from the trace
  copy of the slot. Under a shared enable, synthesis merges the two, and the
  merged register then feeds all 78 history RAMs and the trace logic across
  the die.
* **Cell names.** ``scripts/floorplan.py`` finds its RAMs by the cell names
  ``u_aligner.u_history.u_slice[k]``, ``u_aligner.u_trace.u_event.u_lane[k]``
  and ``u_history_fifo``, ``u_live_fifo``, ``u_readout_fifo``, and the
  crossing table names endpoints by the cell names that synthesis gives. A
  renamed instance or a new synthesis can break both, and ``make
  crossing-check`` then fails on an unlisted endpoint until the table names
  it, as it did in the first release run at b5d7896.
* **Pins.** The reset pin stays on bank 1 near the bridge and SDRAM reset
  synchronizers. The 11 SDRAM command pins cannot all move to the top,
  because banks 0 and 1 have 9 pins free between them. Banks 2 and 7 are
  free for the 2.5 V side.
