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

Unless a figure names another run, it comes from ``make pnr-seeds`` at
3363e54, the final RTL, on seeds 7 (the committed seed), 1, 2 and 3. Tile
coordinates are nextpnr's, X from 0 at the left edge to 126 at the right
and Y from 0 at the top edge to 95 at the bottom.

Device use
----------

By unit of the requirements' table, counted by cell name in the synthesized
netlist (``make utilization`` at 3363e54, and the same figures again at
2acbee3, whose RTL is that of 3363e54):

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - FF
     - EBR
     - LUT RAM
   * - Lane capture and gearing
     - 170
     - 31
     - 756
     - 0
     - 64
   * - Block lock, decode, descrambler, ordered sets and lane state
     - 12,816
     - 538
     - 6,813
     - 0
     - 0
   * - Deskew and skip FIFOs
     - 1,171
     - 718
     - 2,714
     - 32
     - 0
   * - Width control and lane mapping
     - 5,353
     - 157
     - 3,242
     - 0
     - 0
   * - Trace trigger, history, packing
     - 13,988
     - 1,032
     - 13,026
     - 94
     - 0
   * - SDRAM controller
     - 1,684
     - 240
     - 1,388
     - 5
     - 0
   * - Bridge, register bus, counters
     - 1,348
     - 177
     - 1,164
     - 0
     - 64
   * - other
     - 67
     - 9
     - 83
     - 0
     - 0
   * - total
     - 36,597
     - 2,902
     - 29,186
     - 131
     - 128

LUT RAM is counted in TRELLIS_DPR16X4 cells of 16 x 4 bits. The capture
FIFOs of the two sides hold 64 of them, and the counter RAM of the register
block (``u_aligner.u_regs.u_counter_ram``) the other 64. The five SDRAM
controller RAMs are the live, history and readout FIFOs.

Against the device, from nextpnr's utilisation report after packing (seed 7,
the same on every seed, shares rounded down as nextpnr prints them):

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Device
     - Share
   * - logic cells (TRELLIS_COMB, which holds the LUT4, CCU2C and LUT RAM
       logic)
     - 45,423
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
design did not route (Place and route after trace capture, Cause). With the
binding, the history sits in the lower middle of the die next to the
mapping logic that supplies its write data, and the trace logic sits
between its event FIFOs in row 22 and the history in row 46.

The placement of every RAM, from ``make routing-load`` on the four seeds:

.. list-table::
   :header-rows: 1

   * - Row
     - Bound by the floorplan
     - Deskew RAMs (placer), seeds 7 / 1 / 2 / 3
     - Free sites, seeds 7 / 1 / 2 / 3
   * - Y22
     - event FIFOs at X44 to X80, trace and readout FIFOs at X82 to X91
     - 6 / 6 / 4 / 4
     - 25 / 25 / 27 / 27
   * - Y46
     - history slices at X33 to X91
     - 18 / 16 / 17 / 22
     - 8 / 10 / 9 / 4
   * - Y70
     - history slices at X33 to X91
     - 6 / 9 / 9 / 5
     - 20 / 17 / 17 / 21
   * - Y82
     - history slices at X33 to X91
     - 2 / 1 / 2 / 1
     - 24 / 25 / 24 / 25

Every seed leaves 77 sites free. The deskew RAMs spread along the rows from
X4 to X111, mostly in row 46 near the middle of the die.

Pins and the logic near them
----------------------------

The pin plan (Pin and bank plan) puts each group of pins on one bank. The
I/O sites below are those of the I/O-cell registers in ``make
crossing-check`` at 3363e54, seed 7, and the logic positions come from the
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
     - the bridge, at X71 to X88 and Y0 to Y15 in the worst bridge paths
   * - ``sdram_address``, ``sdram_clock``, ``sdram_dq[15:0]``
     - 0, top
     - address at X6 to X20, data at X49 to X65
     - the SDRAM controller
   * - ``sdram_dq[31:16]``
     - 1, top
     - X96 to X112
     - the SDRAM controller, at X89 to X103 and Y5 to Y15 in the worst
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
pins are ordinary register paths within the SDRAM or bridge clock. The
controller sits near ``sdram_dq[31:16]`` at the top right. Its address
pins are at the top left and its command pins at the bottom right, so
those paths cross the die, and still the worst SDRAM path on every seed
lies inside the controller.

The reset pin moved from the bottom bank (AA26) to A17 on bank 1 because its
path to the SDRAM reset synchronizer took 8.45 to 10.39 ns from the bottom
against the 10 ns bound of the crossing table. From A17 it takes 3.27 to
4.09 ns on the four seeds (Place and route of the final RTL, Fixes and
Second run).

Clocks and worst paths
----------------------

Margin is the target period less the worst routed path of the clock, from
``make pnr-seeds`` at 3363e54 (``scripts/timing_summary.py`` on each
report).

.. list-table::
   :header-rows: 1

   * - Clock
     - Target (MHz)
     - Achieved, seeds 7 / 1 / 2 / 3 (MHz)
     - Margin, seeds 7 / 1 / 2 / 3 (ns)
   * - core
     - 60
     - 68.89 / 71.93 / 66.54 / 73.28
     - 2.15 / 2.76 / 1.64 / 3.02
   * - SDRAM
     - 100
     - 120.86 / 118.91 / 122.19 / 118.41
     - 1.73 / 1.59 / 1.82 / 1.55
   * - bridge
     - 60
     - 105.19 / 106.29 / 99.98 / 103.90
     - 7.16 / 7.26 / 6.66 / 7.04
   * - left capture
     - 125.625
     - 304.88 / 341.88 / 311.92 / 318.88
     - 4.68 / 5.04 / 4.75 / 4.82
   * - right capture
     - 125.625
     - 174.52 / 197.39 / 206.19 / 178.03
     - 2.23 / 2.89 / 3.11 / 2.34

No seed logs a hold violation, and the worked-out hold slack is at least
0.090 ns on every clock (Place and route of the final RTL). The worst path
of each clock, from the critical path reports at the end of each nextpnr
log, with its logic and routing delay:

.. list-table::
   :header-rows: 1

   * - Clock
     - Seed
     - Path (ns, logic + routing)
     - From, to
   * - core
     - 7
     - 14.52 (2.92 + 11.59)
     - ``u_aligner.u_deskew.fill_next`` to ``u_aligner.u_deskew.running``
   * - core
     - 1
     - 13.90 (1.96 + 11.94)
     - ``u_aligner.u_regs.stage_address`` to ``u_aligner.u_regs.result_value``
   * - core
     - 2
     - 15.03 (2.22 + 12.81)
     - ``u_aligner.u_deskew.start_candidate`` to
       ``u_aligner.u_lane[13].u_rx.aligned``
   * - core
     - 3
     - 13.65 (2.53 + 11.12)
     - ``u_aligner.u_deskew.start_candidate`` to
       ``u_aligner.u_lane[9].u_rx.aligned``
   * - SDRAM
     - 7 / 1 / 2 / 3
     - 8.27 / 8.41 / 8.18 / 8.44 (3.20 to 3.25 + 4.99 to 5.25)
     - ``u_sdram_controller.history_start`` to
       ``u_sdram_controller.history_end``, a carry chain of 25 to 27 levels
   * - bridge
     - 7, 1
     - 9.51 (2.36 + 7.15), 9.41 (2.29 + 7.11)
     - ``u_bridge.receive_buffer`` to ``u_bridge.state``
   * - bridge
     - 2
     - 10.00 (2.74 + 7.26)
     - ``u_bridge.receive_buffer`` to the tristate of
       ``u_bridge.u_data_pads.g_bit[1]`` in its I/O cell
   * - bridge
     - 3
     - 9.62 (2.36 + 7.26)
     - ``u_bridge.byte_taken`` to ``u_bridge.push_byte``
   * - left capture
     - 7, 1, 2, 3
     - 3.28, 2.92, 3.21, 3.14
     - capture FIFO write address into its LUT RAM (7), write pointer to
       its Gray copy (1, 3), gear word into the FIFO write data (2)
   * - right capture
     - 7, 1, 2, 3
     - 5.73, 5.07, 4.85, 5.62 (0.40 to 0.66 + 4.41 to 5.34)
     - capture FIFO write address (7, 2) or write enable (1, 3) into its LUT
       RAM

The core paths are the deskew decisions on three seeds, two of them ending
at a lane receiver's aligned flag. On seed 1 a register read path is the
worst, with one net from X80/Y14 to X61/Y76 (3.94 ns) across the die. The
SDRAM path runs through the controller and the live FIFO's pointer logic at
the top right and is about 60% routing.

The right capture clock has the least margin of the capture clocks because
the placer draws the right capture FIFO's LUT RAM towards the core, which
reads it asynchronously (Place and route of the final RTL, First run).
The long net of its worst path runs from X110/Y75 to X42/Y33 on seed 7,
from X109/Y63 to X43/Y28 on seed 1, from X107/Y66 to X60/Y27 on seed 2 and
from X121/Y67 to X40/Y40 on seed 3. The left side's RAM stays
near its edge (X5/Y72 to X3/Y31 on seed 7). The path meets its target
because every input of the RAM comes straight from a flop of its own, as
the capture FIFO writes the RAM one capture cycle after it accepts an entry
(Place and route of the final RTL, Fixes). Before that change the right
capture clock reached 120.69 to 126.45 MHz.

Routing load
------------

Router1 time and routed arcs from each nextpnr log:

.. list-table::
   :header-rows: 1

   * - Seed
     - Arcs
     - Router1 time
   * - 7
     - 197,040
     - 3,832 s (64 min)
   * - 1
     - 197,452
     - 3,985 s (66 min)
   * - 2
     - 197,113
     - 2,858 s (48 min)
   * - 3
     - 197,073
     - 4,461 s (74 min)

The four seeds ran side by side in 83 minutes. Before trace capture
(499eeaf) router1 took 361 to 511 s a seed (Four seeds and the full-size
runs at commit 499eeaf).

``scripts/routing_load.py`` reads the ROUTING attribute of every net in a
routed result and counts the wires at the tile that names them. It ranks the
tiles by interconnect wires (the H and V segments that nets compete for),
because an EBR tile counts over a hundred pin wires of its own and would
top a ranking by all wires. Global clock wires are counted apart. ``make
routing-load`` runs it on every seed under build/pnr/ and writes a heat map
beside each result. On the four results of ``make pnr-seeds`` at 3363e54:

.. list-table::
   :header-rows: 1

   * - Seed
     - Wires
     - Interconnect
     - Most in a tile
     - Tiles at 90% of the most
     - Cells in those tiles
   * - 7
     - 902,407
     - 310,016
     - 64
     - 292
     - trace capture 1,905, mapping 941, deskew 302, history 246
   * - 1
     - 910,277
     - 315,979
     - 64
     - 324
     - trace capture 2,378, mapping 773, history 360, deskew 280
   * - 2
     - 902,466
     - 309,652
     - 63
     - 409
     - trace capture 2,909, mapping 1,054, history 434, deskew 183
   * - 3
     - 903,906
     - 311,576
     - 64
     - 319
     - trace capture 2,110, mapping 957, deskew 357, history 316

The mean over the tiles with interconnect is 31.0 to 31.8 wires. The load
peaks in the middle of the upper half of the die, between the event FIFOs
in row 22 and the history in row 46, where trace capture sits. The region
map of seed 7 (mean interconnect wires per tile in regions of 16 x 12
tiles)::

                 X0    X16    X32    X48    X64    X80    X96   X112
        Y0      0.3    0.3    3.8    7.3   12.6   22.7   14.0    0.2
       Y12      2.6   18.9   27.5   27.1   25.7   33.6   22.6    2.6
       Y24     17.5   23.7   36.0   51.7   45.9   41.1   23.7    4.5
       Y36     23.3   35.6   45.8   56.4   54.2   39.0   34.7   16.7
       Y48     18.0   34.0   48.3   47.6   48.5   36.7   29.6   20.5
       Y60     19.0   36.1   50.4   52.7   45.0   34.7   23.0   14.4
       Y72     10.9   27.3   40.2   50.7   48.0   36.3    8.5    8.3
       Y84      0.5   11.7   21.2   11.4    6.1    7.0    0.4    0.4

The region at X48/Y36 is the most loaded on every seed (56.2 to 56.8). The
ten hottest tiles of seed 7 all hold trace capture::

    tile        inter  wires  cells by unit
    X50/Y40        64    181  trace capture 14
    X57/Y32        64    175  trace capture 14
    X49/Y42        63    173  trace capture 13
    X50/Y42        63    190  trace capture 16
    X55/Y37        63    187  trace capture 13, mapping 1
    X57/Y42        63    151  trace capture 9
    X65/Y40        63    167  trace capture 12
    X51/Y39        62    157  trace capture 11
    X51/Y42        62    189  trace capture 12, mapping 4
    X54/Y37        62    163  trace capture 10, deskew 2, mapping 1

On seeds 1, 2 and 3 the mapping logic near X52 to X57, Y60 to Y68 joins
them. The routing needs two things that are in the flow now: the block RAM
floorplan and the static placer. What was tried and did not help:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
     - Record
   * - no floorplan, or the history bound without the event and crossing
       FIFOs
     - router1 stopped with 18,417 to 139,417 arcs left after 464 to
       3,417 s, or routed in 4,740 s with the SDRAM clock below target
     - Place and route after trace capture, Runs
   * - heap placer with beta 0.6
     - 123,016 arcs left after 1,333 s
     - Place and route after trace capture, Runs
   * - router2 on the committed floorplan
     - overused wires fell to 13,314 and rose again
     - Place and route after trace capture, Runs
   * - each side's capture logic and LUT RAM confined to a region within 25
       columns of its edge, rows 40 to 90
     - the static placer stayed in strict legalisation for 26 minutes on
       every seed, and the runs were stopped, cause not found
     - Place and route of the final RTL, Fixes
   * - synthesis with ``-nowidelut``
     - router1 no faster (79 and 74 minutes), SDRAM clock missed
     - Place and route of the final RTL, Synthesis without wide multiplexers

Placement picture
-----------------

.. image:: ../runs/placement.png

``scripts/placement_png.py`` draws the picture from the seed 7 result of
``make pnr-seeds`` at 3363e54, and drawn again from that result it is
byte-identical to the committed file. Each tile is a 3 x 3 pixel square in
the colour of the unit with the most cells in it, and Y0 is at the top.
The picture carries no legend of its own:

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
the deskew RAMs green. The lane receivers fill the left part, the lower
edge and the right side, trace capture the upper middle, and the SDRAM
controller and the bridge the top right. Mapping and the history sit below
trace capture.

Trace capture by sub-unit
-------------------------

Trace capture is the history store of the last 1,024 column slots, the slot
event word stored with each slot, and the trace module (``trace_capture``)
that loads every slot, judges the trigger on it, drains the frozen history
and sends the live slots in lane mode or event mode. Most of its
sub-units handle the whole 1,440-bit slot or all sixteen physical lanes of
it, and that is where most of its size comes from. The
requirements estimated 3,500 LUTs and 72 EBR for it. The netlist has
13,988 LUT4, 1,032 CCU2C, 13,026 flip-flops and 94 EBR under its cell names.

The figures below come from ``make utilization`` at a5e83d0, on the
netlist of ``make synth`` for the RTL of 3363e54, which a5e83d0 leaves
unchanged. They are synthesis counts before packing.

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

.. list-table:: Trace unit by cell name (``make utilization`` at a5e83d0)
   :header-rows: 1

   * - Sub-unit
     - LUT4
     - CCU2C
     - FF
     - EBR
   * - history store
     - 1,981
     - 24
     - 2,950
     - 78
   * - slot events
     - 1,448
     - 255
     - 769
     - 0
   * - history read port and trace window
     - 13
     - 0
     - 3
     - 0
   * - trigger
     - 440
     - 51
     - 313
     - 0
   * - live slot and lane extraction
     - 194
     - 6
     - 1,455
     - 0
   * - live unit, gap and piece select
     - 764
     - 0
     - 243
     - 0
   * - event FIFOs
     - 5,349
     - 596
     - 3,401
     - 16
   * - live packer
     - 1,036
     - 39
     - 1,005
     - 0
   * - history drain
     - 1,938
     - 41
     - 1,764
     - 0
   * - history packer
     - 749
     - 4
     - 827
     - 0
   * - trace registers and capture state
     - 76
     - 16
     - 296
     - 0
   * - total, equal to the unit row
     - 13,988
     - 1,032
     - 13,026
     - 94

No sub-unit uses LUT RAM.

.. list-table:: Trace unit by RTL file (``make utilization`` at a5e83d0)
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
     - 265
     - 0, 0, 23
   * - ``trace_capture.sv``
     - 170
     - 43
     - 317
     -
   * - ``trace_event_fifos.sv``
     - 4,867
     - 567
     - 3,293
     -
   * - ``trace_extract.sv`` (live path and drain)
     - 2,034
     - 18
     - 2,985
     -
   * - ``trace_history_drain.sv``
     - 391
     - 22
     - 251
     -
   * - ``trace_packer.sv`` (live and history)
     - 2,376
     - 27
     - 1,802
     -
   * - ``trace_registers.sv``
     - 376
     - 67
     - 630
     - 150, 16, 78
   * - ``trace_trigger.sv``
     - 173
     - 0
     - 33
     -
   * - ``aligner_regs.sv``
     - 1,977
     - 30
     - 14
     -
   * - ``lane_rx.sv``
     - 973
     - 180
     - 481
     -
   * - ``lane_map.sv``
     - 82
     - 0
     - 114
     -
   * - six other files
     - 39
     - 15
     - 25
     -
   * - several files, or RAM inputs only
     - 240
     - 5
     - 0
     -
   * - total
     - 13,988
     - 1,032
     - 13,026
     -

The trace RTL itself is about 10,800 LUT4, 820 CCU2C and 12,490 flip-flops
once the cells named in other units are added back. About 3,100 LUT4 and
630 flip-flops of the row belong to other units. Most of them are the core
register block's HISTORY_WORD read mux, named after the history read data,
and lane receiver event logic, named after the slot event inputs.

Sub-units
~~~~~~~~~

History store
    The slot is 16 lane entries of 72 bits, 144 bits of column status and a
    144-bit event word (16 x 9), 1,440 bits, in 1,024 x 18 EBR. That makes
    80 slices, and synthesis keeps 78 because the top 38 status bits are
    zero. The write data is registered again at each slice and the read
    data once, so we get 2 x 1,402 flip-flops plus the write index, 2,816
    in all. The store has almost no logic of its own. Of the 1,981 LUT4
    named under it, 1,817 are the core register block's HISTORY_WORD read,
    a 32-bit mux over the 45 words of the read slot, about 1.3 LUT4 per
    slot bit. The requirements' 72 EBR were for a 1,296-bit slot
    without the event word. Each physical lane costs 81 slot bits, which is
    4.5 EBR and 162 flip-flops here.

Slot events
    Each lane keeps a 4-bit saturating BIP sum, 5 event flags and the 9-bit
    word put out at the window end, so 16 x 18 = 288 flip-flops, 288 LUT4
    and 48 CCU2C (a 5-bit add per lane). Most of the other cells named
    under it are lane receiver logic that yosys named after the event
    inputs (973 LUT4, 180 CCU2C and 481 flip-flops), and 160 LUT4 are
    register block counter logic.

History read port and trace window
    This is the aligner's window decode and the hold of the history read
    port during a HISTORY_WORD read, a few cells. The read index mux that
    feeds the EBR addresses is 10 LUT4.

Trigger
    The trigger has 33 flip-flops (early results, sources and the column
    stamp) and 173 LUT4. The 64-bit masked pattern compare is about 85 LUT4
    and the map and width change compare about 45, and the per-lane lock
    loss, BIP and ordered-set terms take the rest. The 274 flip-flops and
    289 LUT4 also named under it belong to the register block. They are
    the settings copied at ARM (169 flip-flops) and most of the counter
    bits, which the names tie to the trigger inputs.

Live slot and lane extraction
    The live path keeps its own copy of the slot, 1,402 bits, with 84 bits
    of the slot before (map, missing flags, width and valid), about 1,490
    flip-flops. The lane search and the one-hot AND-OR that picks the
    chosen lane's fields cost about 10 LUT4 per output bit, because every
    bit is a 16-way choice. The live path needs the 67 bits of the lane
    record, so the select is about 900 LUT4 by file (194 named here, most of
    the rest named after the ``lane_record`` net in the trace module). One
    select serves the pattern lane and the three record lanes, one per
    phase.

Live unit, gap and piece select
    The trace module holds the 201-bit unit (3 x 67), the live slot number,
    the gap start and count (32 bits each) and the history run, 317
    flip-flops, with 170 LUT4 and 43 CCU2C of counters and room tests. The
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
    drain, which the names put under the event FIFOs and the drain.

History drain
    The drain has its own extraction, a second 1,402-bit slot register with
    the slot before (1,498 flip-flops) and a lane select with 1,120 LUT4. It
    is larger than the live one because event mode needs every field of the
    chosen lane (entry, event word, logical lanes, missing flag), about 94
    bits of 16-way choice, and the record entries. The drain's own unit,
    counters and read index are 251 flip-flops and 391 LUT4. By the
    counting rule the LUT4 include the lane-mode record logic that feeds
    only its unit.

Trace registers and capture state
    The settings as written and their copies taken at ARM (mode, lanes,
    event lanes, 64-bit pattern and mask) are about 340 flip-flops. The
    request stage, capture state, trigger position and column, and the four
    32-bit counters make up the rest of the 708. The counters and the
    16-way readback AND-OR are most of its 526 LUT4 and 83 CCU2C. Only 296
    flip-flops are named under it, and the rest appear under the trigger,
    the trace module and the bridge unit.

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

``make synth`` (yosys 0.69) ran at 6efbddc, the parent of a5e83d0 with
the same RTL. ``make utilization`` and ``make utilization-negative`` ran at
a5e83d0. The second rejected the hand-written netlist with a trace
flip-flop under no sub-unit and passed the good one. The
per-lane and per-field arithmetic above was worked from the RTL and checked
against the flip-flop counts by file, which match it exactly for the
history store, slot events, trigger, trace module, event FIFOs and drain.
The LUT figures by file follow the rule given above, and the
LUT arithmetic is an estimate. No place and route and no CI run were made
for this breakdown.

What a later change must respect
--------------------------------

* **Block RAM.** 77 of the 208 sites are free on every seed, 25 to 27 in
  row 22, 4 to 10 in row 46, 17 to 21 in row 70 and 24 to 25 in row 82. The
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
  in trace capture, in the hottest region of the die, where every seed
  already routes for 48 to 74 minutes, and four lanes at 2.01 Gb/s leave
  0.23 Gb/s of the 2.24 Gb/s write rate to the history drain.
* **Capture FIFOs near their pins.** The right capture FIFO's LUT RAM is
  drawn towards the core on every seed, and the long net of the right
  capture clock's worst path spans 47 to 81 columns. The clock still meets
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
  it.
* **Pins.** The reset pin stays on bank 1 near the bridge and SDRAM reset
  synchronizers. The 11 SDRAM command pins cannot all move to the top,
  because banks 0 and 1 have 9 pins free between them. Banks 2 and 7 are
  free for the 2.5 V side.
