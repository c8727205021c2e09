Floorplan
=========

The receiver takes about half the logic of the LFE5U-85F and most of its
block RAM. The lanes come in at the left and right edges of the die, the
SDRAM and the USB chip at the top, and the SDRAM command group at the bottom.
The aligner sits in the middle, with trace capture above the lane mapping and
the history. Apart from the pins, only block RAMs are placed by hand.
``scripts/floorplan.py`` binds the history, the event FIFOs and the trace
and readout FIFOs to fixed EBR sites before placement, and nextpnr's static
placer places everything else. The flow is nextpnr-ecp5 0.11.1 with
``--placer static`` and router1, on the committed seed 7 and on seeds 1, 2
and 3.

Every figure below comes from the release 2.0 run (``make release`` at
18040b2, Release 2.0), which has the four-lane capture, and is shown as the
make target or script named with it prints it in that run's logs, so that
the output of a later run can take its place. Tile coordinates are
nextpnr's, X from 0 at the left edge to 126 at the right and Y from 0 at
the top edge to 95 at the bottom. The same figures of the release 1.0 run
(three lanes) and how they changed are in the run record Release 2.0
(Place and route, Routing load before and after, Device use before and
after). Figures of earlier runs, the first counts of trace capture by
sub-unit and the routing changes that were tried and dropped are in the run
record Floorplan history.

Device use
----------

``make utilization`` counts the cells of the synthesized netlist by cell
name for each unit of the requirements' table, next to the estimates there
(est., neither padded nor cut). Release 2.0 run::

    unit                                                              LUT4    est.  CCU2C      FF  EBR est. LUT RAM
    Lane capture and gearing                                           251    2400     28     788    0    0      64
    Block lock, decode, descrambler, ordered sets and lane state     14804   28800    591    6923    0    0       0
    Deskew and skip FIFOs                                              932    7200    703    2730   32   32       0
    Width control and lane mapping                                    5079    6000    157    3225    0    0       0
    Trace trigger, history, packing                                  12282    3500   1009   13054   94   72       0
    SDRAM controller                                                  1753    1500    255    1382    5    4       0
    Bridge, register bus, counters                                    1308    2500    166    1155    0    6      64
    other                                                               65       0      9      84    0    0       0
    total                                                            36474   51900   2918   29341  131  114     128

LUT RAM is counted in TRELLIS_DPR16X4 cells of 16 x 4 bits. It holds the
capture FIFOs of the two sides and the counter RAM of the register block
(``u_aligner.u_regs.u_counter_ram``). The block RAMs of the SDRAM
controller row are the live, history and readout FIFOs. Synthesis maps and
names the flattened design as a whole, so a change in one unit can move
cells between the rows of the others, and a row can change between two runs
whose RTL differs only elsewhere.

Against the device, ``make pack`` lists every cell type in use after
packing (``scripts/pack_check.py`` on nextpnr's report). Release 2.0 run::

    CLKDIVF                2 / 4        50.0%
    DCCA                   5 / 56        8.9%
    DP16KD               131 / 208      63.0%
    ECLKSYNCB              2 / 10       20.0%
    EHXPLLL                1 / 4        25.0%
    IOLOGIC               16 / 224       7.1%
    SIOLOGIC              69 / 141      48.9%
    TRELLIS_COMB       45340 / 83640    54.2%
    TRELLIS_ECLKBUF        2 / 8        25.0%
    TRELLIS_FF         29192 / 83640    34.9%
    TRELLIS_IO            92 / 365      25.2%
    TRELLIS_RAMW         128 / 10455     1.2%
    pack_check: PASS

TRELLIS_COMB holds the LUT4, CCU2C and LUT RAM logic, and TRELLIS_RAMW the
LUT RAM write ports. The IOLOGIC cells are the IDDRX2F of the lanes, one per
lane, and SIOLOGIC the I/O-cell registers of the 3.3 V pins. The DCCA global
buffers carry the core, SDRAM, bridge and the two capture clocks. The SDRAM
pin clock drives only its pin, and the two 251.25 MHz edge clocks run on the
edge clock network of their banks (ECLKSYNCB and TRELLIS_ECLKBUF), each with
a CLKDIVF for its capture clock. No multiplier is used.

Trace capture by sub-unit
-------------------------

Trace capture is the history store of the last 1,024 column slots, the slot
event word stored with each slot, and the trace module (``trace_capture``)
that loads every slot, judges the trigger on it, drains the frozen history
and sends the live slots in lane mode or event mode. Most of its sub-units
handle the whole 1,440-bit slot or all sixteen physical lanes of it, and
that is where most of its size comes from.

``make utilization`` first splits the trace unit's row by cell name
(``u_aligner.u_trace.u_<name>`` and so on). Every cell of the row must fall
in exactly one sub-unit. The names are only a guide at the borders, though.
Yosys names a logic cell after a net near it, and that net can belong to the
next unit, so the same cells are also counted by RTL file. A flip-flop
counts for the file in its ``src`` attribute, which is exact, and every
trace flip-flop must carry one. A LUT or carry cell counts for the file of
the flip-flops it drives. Logic that drives flip-flops of several files,
such as a lane select read by two units, counts for the file of the
flip-flops it reads. RAMs carry no RTL file and are counted by name only,
which is unambiguous for them. The three tables below follow the unit table
in the output of ``make utilization`` on the release 2.0 netlist.

By cell name::

    trace sub-unit, by cell name                                      LUT4  CCU2C      FF  EBR LUT RAM
    history store                                                      452     21    2879   78       0
    slot events                                                       1175    223     684    0       0
    history read port and trace window                                   5      0       3    0       0
    trigger                                                            164      0     145    0       0
    live slot and lane extraction                                      136      8    1455    0       0
    live unit, gap and piece select                                    863     17     332    0       0
    event FIFOs                                                       4752    576    3333   16       0
    live packer                                                       1116     36    1008    0       0
    history drain                                                     1857     25    1823    0       0
    history packer                                                     763      4     821    0       0
    trace registers and capture state                                  999     99     571    0       0
    total                                                            12282   1009   13054   94       0

By RTL file. The rows of the files in rtl/trace/ and rtl/history/ are the
trace RTL, with its cells named under other units on the right. The rows
after them are cells of other units' files that carry trace names::

    trace unit by RTL file                   -- in the trace unit --  -- named elsewhere --
                                                LUT4  CCU2C      FF    LUT4  CCU2C      FF
    rtl/history/history.sv                         2     10    2816       0      0       0
    rtl/history/slot_events.sv                   288     48     264       0      0      24
    rtl/trace/trace_capture.sv                   169     38     384       0      0       0
    rtl/trace/trace_event_fifos.sv              4732    563    3293       0      0       0
    rtl/trace/trace_extract.sv                  1976     21    2985       0      0       0
    rtl/trace/trace_history_drain.sv             393     22     319       0      0       0
    rtl/trace/trace_packer.sv                   2548     24    1802       0      0       0
    rtl/trace/trace_registers.sv                 521     83     679       7      0      39
    rtl/trace/trace_trigger.sv                   175      0      33       0      0       0
    rtl/aligner/aligner.sv                         3      0       1
    rtl/bridge/usb_register_bridge.sv             10      0       0
    rtl/capture/side_control.sv                    0      0       1
    rtl/common/async_fifo.sv                       4     15      16
    rtl/deskew/deskew.sv                          17      0       6
    rtl/lane/lane_rx.sv                          717    151     398
    rtl/map/lane_map.sv                            1      0      44
    rtl/registers/aligner_regs.sv                525     24      13
    several files                                191     10       0
    no source                                     10      0       0
    total                                      12282   1009   13054

Each sub-unit by RTL file::

    trace sub-unit by RTL file                            LUT4  CCU2C      FF
    history store                                          452     21    2879
      rtl/registers/aligner_regs.sv                        373      0      12
      rtl/trace/trace_history_drain.sv                      40     10      10
      rtl/trace/trace_capture.sv                            15      6      11
      rtl/trace/trace_registers.sv                          12      0       1
      no source                                             10      0       0
      rtl/history/history.sv                                 1      5    2816
      several files                                          1      0       0
      rtl/map/lane_map.sv                                    0      0      28
      rtl/capture/side_control.sv                            0      0       1
    slot events                                           1175    223     684
      rtl/lane/lane_rx.sv                                  717    151     398
      rtl/history/slot_events.sv                           288     48     264
      rtl/registers/aligner_regs.sv                        152     24       0
      rtl/deskew/deskew.sv                                  17      0       6
      rtl/map/lane_map.sv                                    1      0      16
    history read port and trace window                       5      0       3
      rtl/aligner/aligner.sv                                 3      0       1
      rtl/trace/trace_history_drain.sv                       2      0       0
      rtl/registers/aligner_regs.sv                          0      0       1
      rtl/trace/trace_registers.sv                           0      0       1
    trigger                                                164      0     145
      rtl/trace/trace_trigger.sv                           149      0      33
      rtl/trace/trace_registers.sv                          14      0     112
      rtl/trace/trace_capture.sv                             1      0       0
    live slot and lane extraction                          136      8    1455
      rtl/trace/trace_extract.sv                           124      8    1455
      rtl/trace/trace_capture.sv                            11      0       0
      several files                                          1      0       0
    live unit, gap and piece select                        863     17     332
      rtl/trace/trace_extract.sv                           706      0       0
      several files                                         61      5       0
      rtl/trace/trace_history_drain.sv                      29      5      10
      rtl/trace/trace_trigger.sv                            22      0       0
      rtl/trace/trace_capture.sv                            20      0     268
      rtl/trace/trace_packer.sv                             17      0       7
      rtl/trace/trace_registers.sv                           6      0      41
      rtl/common/async_fifo.sv                               2      7       6
    event FIFOs                                           4752    576    3333
      rtl/trace/trace_event_fifos.sv                      4623    563    3278
      rtl/trace/trace_extract.sv                            56      0      32
      several files                                         39      5       0
      rtl/trace/trace_packer.sv                             18      0       9
      rtl/trace/trace_capture.sv                             9      0       4
      rtl/trace/trace_trigger.sv                             4      0       0
      rtl/common/async_fifo.sv                               2      8      10
      rtl/trace/trace_registers.sv                           1      0       0
    live packer                                           1116     36    1008
      rtl/trace/trace_packer.sv                            933     20     965
      rtl/trace/trace_event_fifos.sv                       109      0       9
      rtl/trace/trace_capture.sv                            71     16      33
      several files                                          3      0       0
      rtl/trace/trace_registers.sv                           0      0       1
    history drain                                         1857     25    1823
      rtl/trace/trace_extract.sv                          1026     13    1498
      rtl/trace/trace_packer.sv                            439      0       0
      rtl/trace/trace_history_drain.sv                     301      7     298
      several files                                         81      0       0
      rtl/trace/trace_capture.sv                             6      0       4
      rtl/trace/trace_registers.sv                           3      0      23
      rtl/history/history.sv                                 1      5       0
    history packer                                         763      4     821
      rtl/trace/trace_packer.sv                            743      4     821
      rtl/trace/trace_history_drain.sv                      17      0       0
      several files                                          3      0       0
    trace registers and capture state                      999     99     571
      rtl/trace/trace_registers.sv                         485     83     500
      rtl/trace/trace_packer.sv                            398      0       0
      rtl/trace/trace_extract.sv                            64      0       0
      rtl/trace/trace_capture.sv                            36     16      64
      rtl/bridge/usb_register_bridge.sv                     10      0       0
      rtl/trace/trace_history_drain.sv                       4      0       1
      several files                                          2      0       0
      rtl/trace/trace_event_fifos.sv                         0      0       6

Read the trace RTL's own size from the file table, and a sub-unit's growth
from the sub-unit by file table. In the release 2.0 run most of the cells of
other units under trace names were lane receiver logic named after the slot
event inputs and the register block's HISTORY_WORD read, under the history
store (373 LUT4, against 1,532 in the release 1.0 run, where synthesis named
more of that read after the history). What each sub-unit holds, worked out from the RTL, is in Floorplan
history (Trace capture sub-units).

Block RAM
---------

The ECP5-85 has its 208 EBR sites in four rows of 52, at Y22, Y46, Y70 and
Y82. ``scripts/floorplan.py`` binds 99 RAMs before placement:

* the 78 history slices to the middle 26 sites of rows 46, 70 and 82, the
  slices taken in index order and dealt to the three rows in turn,
* the 16 event FIFOs, in lane order, to the middle 16 sites of row 22,
* the five RAMs of the history, live and readout FIFOs to the five sites to
  the right of the event FIFOs, towards the SDRAM controller and the bridge.

The 32 deskew FIFO RAMs are left to the placer. The script stops with an
error if it does not find exactly 78, 16 and 5 RAMs by their cell names, or
if one of its rows does not have 52 sites. Otherwise it prints one line, on
every seed of the release 2.0 run the same::

    floorplan: 78 history RAMs in EBR rows 46, 70, 82, 16 event FIFOs and 5 crossing FIFOs in row 22

Left to itself, the placer filled the middle of rows 22 and 46 with history
RAMs and pushed the event FIFOs and the crossing FIFOs out to the ends of the
rows, far from their logic, and the design did not route (Place and route
after trace capture, Cause). With the binding, the history sits in the lower
middle of the die next to the mapping logic that supplies its write data,
and trace capture sits between its event FIFOs in row 22 and the history in
row 46.

``make routing-load`` reports where every RAM landed and the free sites of
each row. Release 2.0 run::

    routing_load: build/pnr/seed7/routed.json
    block RAMs by EBR row: 131 placed, 77 of 208 sites free
      Y22: 25 used, 27 free, deskew 4 at X22-98, trace capture 16 at X44-80, SDRAM 5 at X82-91
      Y46: 43 used, 9 free, deskew 17 at X10-107, history 26 at X33-91
      Y70: 35 used, 17 free, deskew 9 at X22-100, history 26 at X33-91
      Y82: 28 used, 24 free, deskew 2 at X28-31, history 26 at X33-91
    routing_load: build/pnr/seed1/routed.json
    block RAMs by EBR row: 131 placed, 77 of 208 sites free
      Y22: 27 used, 25 free, deskew 6 at X22-42, trace capture 16 at X44-80, SDRAM 5 at X82-91
      Y46: 46 used, 6 free, deskew 20 at X4-107, history 26 at X33-91
      Y70: 32 used, 20 free, deskew 6 at X22-100, history 26 at X33-91
      Y82: 26 used, 26 free, history 26 at X33-91
    routing_load: build/pnr/seed2/routed.json
    block RAMs by EBR row: 131 placed, 77 of 208 sites free
      Y22: 27 used, 25 free, deskew 6 at X31-42, trace capture 16 at X44-80, SDRAM 5 at X82-91
      Y46: 37 used, 15 free, deskew 11 at X17-102, history 26 at X33-91
      Y70: 39 used, 13 free, deskew 13 at X17-105, history 26 at X33-91
      Y82: 28 used, 24 free, deskew 2 at X28-31, history 26 at X33-91
    routing_load: build/pnr/seed3/routed.json
    block RAMs by EBR row: 131 placed, 77 of 208 sites free
      Y22: 27 used, 25 free, deskew 6 at X31-42, trace capture 16 at X44-80, SDRAM 5 at X82-91
      Y46: 44 used, 8 free, deskew 18 at X10-109, history 26 at X33-91
      Y70: 32 used, 20 free, deskew 6 at X24-98, history 26 at X33-91
      Y82: 28 used, 24 free, deskew 2 at X28-31, history 26 at X33-91

Pins and banks
--------------

Each group of pins sits on one bank, as laid down in the Pin and bank plan.
The logic that the pins pull is placed near them:

.. list-table::
   :header-rows: 1

   * - Bank and edge
     - Pins
     - Logic near them
   * - 6, left
     - left forwarded clock and lanes 0 to 7
     - left capture and gearing, along the left edge
   * - 3, right
     - right forwarded clock and lanes 8 to 15
     - right capture and gearing, along the right edge
   * - 0, top
     - oscillator, SDRAM address, clock and ``sdram_dq[15:0]``
     - the PLL, next to the oscillator input, and the SDRAM controller's
       pin registers in their I/O cells
   * - 1, top
     - USB bridge, board reset, ``sdram_dq[31:16]``
     - the bridge, the SDRAM controller and the bridge and SDRAM reset
       synchronizers, at the top right
   * - 4, bottom
     - SDRAM control, byte masks and bank address
     - none of its own, driven from the controller at the top

Every SDRAM and USB pin other than the clocks has its register in its I/O
cell, and ``make crossing-check`` checks this on every seed. The fabric
paths to those pins are therefore ordinary register paths of the SDRAM or
bridge clock. The SDRAM address pins at the top left and the command pins at
the bottom right are far from the controller, so those paths cross the die.
The board reset is on bank 1 because from the bottom bank its path to the
SDRAM reset synchronizer came close to the 10 ns bound of the crossing
table or over it (Place and route of the final RTL, First run and Fixes).

Clocks and worst paths
----------------------

``make pnr-seeds`` compares the seeds (``scripts/timing_summary.py
--seeds``), with the MHz reached on each clock against its target and the
router1 time. A seed passes only if every clock meets its target, nextpnr
logs no hold violation and the hold slack worked out from the report and
the routed clock-pin delays is positive on every clock (Hold analysis of
nextpnr-ecp5). Release 2.0 run::

    domain             target      seed7      seed1      seed2      seed3
    core               60.000      69.49      67.69      72.06      72.42
    sdram             100.000     113.65     108.97     115.86     111.38
    bridge             60.000     102.76      99.80      99.02      96.85
    capture_left      125.625     255.89     263.78     330.36     287.36
    capture_right     125.625     216.68     172.68     189.43     171.85
    edge_left         251.250          -          -          -          -
    edge_right        251.250          -          -          -          -
    router1 s                     2867.3     6019.4     3628.2     3346.8
    result                          pass       pass       pass       pass
    committed seed meets every target, 3 of 3 other seeds meet every target

The edge clocks reach only the IDDRX2F cells and have no reported path. The
same target writes each seed's own summary beside its result
(``build/pnr/seed*/summary.txt``). Its table of the worst path within each
clock gives the path's delay split into cell delay (clock to output, logic
and setup) and routing, the margin to the target period, the logic levels
and the registers at its ends, named after their nets. Release 2.0 run:

Seed 7::

    worst path within each clock against the target period, ns
      domain           period    path   cell routing  margin levels  from -> to
      core             16.667  14.391  2.334  12.057   2.276     11  u_aligner.u_deskew.read_entry -> u_aligner.u_map.follow_twice
      sdram            10.000   8.799  2.321   6.478   1.201     10  u_sdram_controller.job_bank -> u_sdram_controller.precharge_next
      bridge           16.667   9.731  2.514   7.217   6.936     11  u_bridge.receive_buffer -> u_bridge.u_data_pads.g_bit[0].u_buffer
      capture_left      7.960   3.908  1.115   2.793   4.052      4  u_left.u_logic.u_fifo.write_accept -> u_left.u_logic.u_fifo.ram_write
      capture_right     7.960   4.615  0.395   4.220   3.345      1  u_right.u_logic.u_fifo.ram_address -> u_right.u_logic.u_fifo.u_ram.memory.0.6

Seed 1::

    worst path within each clock against the target period, ns
      domain           period    path   cell routing  margin levels  from -> to
      core             16.667  14.774  2.234  12.540   1.893     10  u_aligner.u_deskew.read_entry -> u_aligner.u_map.follow_twice
      sdram            10.000   9.177  2.501   6.676   0.823     12  u_live_fifo.read_data -> u_sdram_controller.write_pending
      bridge           16.667  10.020  2.501   7.519   6.647     11  u_bridge.receive_buffer -> u_bridge.u_data_pads.g_bit[7].u_buffer
      capture_left      7.960   3.791  1.115   2.676   4.169      4  u_left.u_logic.u_fifo.write_gray -> u_left.u_logic.u_fifo.ram_write
      capture_right     7.960   5.791  0.395   5.396   2.169      1  u_right.u_logic.u_fifo.ram_address -> u_right.u_logic.u_fifo.u_ram.memory.0.6

Seed 2::

    worst path within each clock against the target period, ns
      domain           period    path   cell routing  margin levels  from -> to
      core             16.667  13.878  2.167  11.711   2.789     10  u_aligner.u_deskew.read_entry -> u_aligner.u_map.follow_twice
      sdram            10.000   8.631  2.388   6.243   1.369     11  u_sdram_controller.job_bank -> u_sdram_controller.precharge_next
      bridge           16.667  10.099  2.514   7.585   6.568     11  u_bridge.receive_buffer -> u_bridge.u_data_pads.g_bit[7].u_buffer
      capture_left      7.960   3.027  1.115   1.912   4.933      4  u_left.u_logic.u_fifo.write_accept -> u_left.u_logic.u_fifo.ram_write
      capture_right     7.960   5.279  0.661   4.618   2.681      0  u_right.u_logic.u_fifo.ram_write -> u_right.u_logic.u_fifo.u_ram.memory.0.0

Seed 3::

    worst path within each clock against the target period, ns
      domain           period    path   cell routing  margin levels  from -> to
      core             16.667  13.809  2.874  10.935   2.858     13  u_aligner.u_deskew.start_candidate -> u_aligner.u_lane[11].u_rx.aligned
      sdram            10.000   8.978  2.777   6.201   1.022     16  u_live_fifo.u_write_gray_sync.first -> u_live_fifo.read_gray
      bridge           16.667  10.325  2.501   7.824   6.342     11  u_bridge.receive_buffer -> u_bridge.u_data_pads.g_bit[0].u_buffer
      capture_left      7.960   3.480  1.115   2.365   4.480      4  u_left.u_logic.u_fifo.write_gray -> u_left.u_logic.u_fifo.ram_write
      capture_right     7.960   5.819  0.395   5.424   2.141      1  u_right.u_logic.u_fifo.ram_address -> u_right.u_logic.u_fifo.u_ram.memory.0.7

The placer is free to draw a capture FIFO's LUT RAM towards the core, which
reads it asynchronously, and then the RAM's write side on the capture clock
pays in routing. On the right side it did so on every seed (Floorplan
history, Readings from the first release run). The capture FIFO writes the
RAM one capture cycle after it accepts an entry, from write-enable, address
and data flops of its own, so every input of the RAM comes straight from a
flop wherever the RAM lands (Place and route of the final RTL, Fixes). In
the release 2.0 run the right capture clock's worst path is that write
address or write enable into the LUT RAM on every seed. The core clock's
worst paths run from the deskew read entry into the mapping, or from a
deskew decision into a lane's aligned flag, across the middle of the die,
and are mostly routing (10.9 to 12.5 ns of 13.8 to 14.8). The SDRAM
clock's lie inside the controller and the live FIFO's read side, or run
from the live FIFO's read data into the controller's write decision. The least margin of any clock is 0.82 ns,
the SDRAM clock on seed 1.

Routing load
------------

``scripts/routing_load.py`` reads the ROUTING attribute of every net in a
routed result and counts the wires at the tile that names them. It ranks
the tiles by interconnect wires (the H and V segments that nets compete
for), because an EBR tile counts over a hundred pin wires of its own and
would top a ranking by all wires. Global clock wires are counted apart.
``make routing-load`` runs it on every seed under build/pnr/ and writes a
heat map beside each result. The tiles "at N or more" are those within 90%
of the most loaded one. Release 2.0 run::

    routing_load: build/pnr/seed7/routed.json
    nets 89279: 82689 routed, 6590 inside one cell; wires on two nets 0
    wires 900323: 307722 interconnect, 584730 cell and local, 7871 global clock (not counted per tile)
    interconnect wires per tile: 9846 tiles, mean 31.3, most 62, 632 tiles at 56 or more
    cells in those tiles by unit: trace capture 3973, mapping 1752, history 665, lane receive 375, deskew 363, other 40, registers 31, capture 21
    routing_load: build/pnr/seed1/routed.json
    nets 89279: 82689 routed, 6590 inside one cell; wires on two nets 0
    wires 906073: 312723 interconnect, 585434 cell and local, 7916 global clock (not counted per tile)
    interconnect wires per tile: 9897 tiles, mean 31.6, most 64, 316 tiles at 58 or more
    cells in those tiles by unit: trace capture 2035, mapping 762, history 368, lane receive 223, deskew 180, other 35, registers 6
    routing_load: build/pnr/seed2/routed.json
    nets 89279: 82689 routed, 6590 inside one cell; wires on two nets 0
    wires 903189: 309896 interconnect, 585380 cell and local, 7913 global clock (not counted per tile)
    interconnect wires per tile: 9970 tiles, mean 31.1, most 64, 318 tiles at 58 or more
    cells in those tiles by unit: trace capture 2099, mapping 1013, history 331, lane receive 186, deskew 140, other 8, registers 3
    routing_load: build/pnr/seed3/routed.json
    nets 89279: 82689 routed, 6590 inside one cell; wires on two nets 0
    wires 900808: 307431 interconnect, 585431 cell and local, 7946 global clock (not counted per tile)
    interconnect wires per tile: 9856 tiles, mean 31.2, most 63, 420 tiles at 57 or more
    cells in those tiles by unit: trace capture 2774, mapping 1190, history 382, deskew 211, lane receive 203, other 52, registers 26, SDRAM 1

The ten hottest tiles and the mean load by region of seed 7::

    tile        inter  wires  cells by unit
    X30/Y70        62    104  none
    X32/Y47        62    170  deskew 10, lane receive 4
    X48/Y39        62    161  trace capture 12
    X53/Y63        62    166  mapping 9, history 4
    X58/Y32        62    181  trace capture 14
    X58/Y42        62    128  trace capture 8
    X59/Y31        62    174  trace capture 14
    X59/Y47        62    158  trace capture 12, mapping 1
    X60/Y71        62    167  trace capture 10, lane receive 2, history 2
    X64/Y39        62    183  trace capture 15

    mean interconnect wires per tile in regions of 16 x 12 tiles (Y0 is the top edge)
                 X0    X16    X32    X48    X64    X80    X96   X112
        Y0      0.4    0.3    2.3    8.3   16.1   20.7   19.6    0.3
       Y12      5.1    4.8   24.3   27.5   30.6   35.3   17.1    0.3
       Y24     15.7   21.6   31.7   49.4   47.9   34.6   19.1    3.2
       Y36     23.9   34.3   49.8   56.6   53.3   36.1   30.8   19.1
       Y48     21.7   38.9   50.5   48.3   45.7   36.2   25.9   14.8
       Y60     19.4   35.9   51.1   52.0   44.6   36.9   28.3   11.8
       Y72     13.5   26.3   44.3   50.5   47.9   37.2   20.9    5.4
       Y84      1.9   13.0   18.6    9.5    4.0    6.8    4.1    0.3

In the release 2.0 run the load peaks in the middle of the upper half of the
die, between the event FIFOs in row 22 and the history in row 46, where
trace capture sits, and stays high below it through the mapping logic and
the history. On every seed the most loaded tiles hold mostly trace capture
and mapping cells. Against the release 1.0 run (three lanes) the mean load
rose by 0.1 to 0.8 wires a tile and the most loaded tile stayed at 62 to 64
wires; the comparison per seed is in the run record Release 2.0. Router1 time is in the seed table above.

Router1 spends most of its time at the end, when few arcs are left but each
one is routed by ripping up others. On seed 1 with the eye training RTL
(run record Place and route with eye training, ``make router-ripups``), about
three quarters of its 4,124 s came after iteration 350,000 of 710,365, when fewer
than 45,000 arcs were left, and from then on most ripups were of two-tile
wires in the region x 48 to 63, y 32 to 47, between EBR rows 22 and 46,
whose cells are mostly trace capture's per-lane event FIFOs. Spreading those
FIFOs, or moving them into block RAM, is where a shorter route would start.
The routing
depends on the block RAM floorplan and on the static placer, and the changes
that were tried and did not help are listed in Floorplan history (Routing
changes that did not help).

Placement picture
-----------------

.. image:: ../runs/placement.png

``scripts/placement_png.py build/pnr/seed7/routed.json runs/placement.png``
draws the picture from the seed 7 result of the release 2.0 run, and drawn
again from that result it comes out byte-identical. Each tile is a 3 x 3
pixel square, 4 pixels apart, in the colour of the unit with the most cells
in it, and Y0 is at the top. The picture carries no legend of its own. The
colours are those of the script, which prints them with each picture:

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

The EBR rows show as broken white lines at Y22, Y46, Y70 and Y82, with each
used site in its unit's colour: the event FIFOs pink and the trace and
readout FIFOs black in row 22, the history red in the other three rows and
the deskew RAMs green. The lane receivers fill the left part, the top left
and the right side. Trace capture takes the upper middle, between rows 9 and
46, and its history drain sits in the lower middle right (about X52 to X97,
Y62 to Y82) beside the history in rows 70 and 82. The SDRAM controller and
the bridge are at the top right. The mapping fills the lower middle left of
centre (about X25 to X72, Y47 to Y82), with the register block to its
right.

What a later change must respect
--------------------------------

* **Block RAM.** The free sites of each row are in the ``make
  routing-load`` output above. The bound sites of row 22 run from the first
  event FIFO to the last crossing FIFO RAM, so the room in that row is at
  its ends. A RAM that is not bound lands where the placer puts it, which
  is how the event and crossing FIFOs ended up far from their logic before
  the floorplan. Bind a new RAM next to its logic in
  ``scripts/floorplan.py``. A change to the number of history slices, event
  FIFOs or crossing FIFO RAMs stops that script until its expected counts
  follow.
* **Trace capture size.** Trace capture sits in the most loaded region of
  the die, so logic added to it lands there. Run ``make utilization``,
  ``make pnr-seeds`` and ``make routing-load`` before and after such a
  change and compare the sub-unit tables, the margins, the hot tiles and
  the router1 time. A new trace instance must match exactly one sub-unit
  pattern in ``scripts/unit_utilization.py``, or ``make utilization`` stops
  and names the cell.
* **Trace path width.** The live packing path takes one piece of up to 64
  bits per core cycle. With four lanes any 8 cycles carry at most 7 pieces,
  phase 2 being the only free one (Receive aligner specification, Slot
  timing), and the live and history FIFOs are 512 x 72 in two EBR each. A
  wider path adds wires through the most loaded tiles, and a wider FIFO
  adds RAMs that belong in row 22 beside the others, towards the SDRAM
  controller.
* **Capture FIFOs near their pins.** Keep the delayed RAM write of the
  capture FIFO and put no logic between its write flops and the LUT RAM,
  since the placer does not keep the RAM near the capture logic. Region
  constraints for the capture logic stalled the placer (Place and route of
  the final RTL, Fixes), so they are not a fallback.
* **History write register.** The history registers its write data every
  cycle, next to its RAMs, and that register must stay apart from the trace
  copy of the slot. Under a shared enable, synthesis merges the two, and the
  merged register then feeds all 78 history RAMs and the trace logic across
  the die (Place and route after trace capture, Cause).
* **Cell names.** ``scripts/floorplan.py`` finds its RAMs by the cell names
  ``u_aligner.u_history.u_slice[k]``, ``u_aligner.u_trace.u_event.u_lane[k]``
  and ``u_history_fifo``, ``u_live_fifo``, ``u_readout_fifo``, and stops if a
  renamed instance changes its counts. The crossing table names its
  endpoints by the RTL register that each flop comes from (the
  ``rtl_register`` attribute kept through synthesis), so a new synthesis
  does not rename them, but a new register that receives a crossing makes
  ``make crossing-check`` fail until a row names it. The reset release
  check still names the I/O cells by cell name.
* **Pins.** The board reset stays on bank 1 near the bridge and SDRAM reset
  synchronizers. The 11 SDRAM command pins cannot all move to the top,
  because banks 0 and 1 have 9 pins free between them (Pin and bank plan,
  Banks). Banks 2 and 7 are free for the 2.5 V side.
