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

Every figure below comes from the release 1.0 run (``make release`` at
4629034, Release 1.0) and is shown as the make target or script named with
it prints it, so that the output of a later run can take its place. The
free sites per EBR row, each trace sub-unit by RTL file, the worst path
within each clock and the router1 time were added to those generators after
the release, and they were printed by running them on the netlist and the
routed results of the release 1.0 run. Tile coordinates are nextpnr's, X
from 0 at the left edge to 126 at the right and Y from 0 at the top edge to
95 at the bottom. Figures of earlier runs, the
first counts of trace capture by sub-unit and the routing changes that were
tried and dropped are in the run record Floorplan history.

Device use
----------

``make utilization`` counts the cells of the synthesized netlist by cell
name for each unit of the requirements' table, next to the estimates there
(est., neither padded nor cut). Release 1.0 run::

    unit                                                              LUT4    est.  CCU2C      FF  EBR est. LUT RAM
    Lane capture and gearing                                           164    2400     28     749    0    0      64
    Block lock, decode, descrambler, ordered sets and lane state     13116   28800    575    6850    0    0       0
    Deskew and skip FIFOs                                             1080    7200    695    2710   32   32       0
    Width control and lane mapping                                    5391    6000    157    3222    0    0       0
    Trace trigger, history, packing                                  13342    3500    973   12920   94   72       0
    SDRAM controller                                                  1694    1500    245    1387    5    4       0
    Bridge, register bus, counters                                    1620    2500    228    1264    0    6      64
    other                                                               67       0      9      84    0    0       0
    total                                                            36474   51900   2910   29186  131  114     128

LUT RAM is counted in TRELLIS_DPR16X4 cells of 16 x 4 bits. It holds the
capture FIFOs of the two sides and the counter RAM of the register block
(``u_aligner.u_regs.u_counter_ram``). The block RAMs of the SDRAM
controller row are the live, history and readout FIFOs. Synthesis maps and
names the flattened design as a whole, so a change in one unit can move
cells between the rows of the others, and a row can change between two runs
whose RTL differs only elsewhere.

Against the device, ``make pack`` lists every cell type in use after
packing (``scripts/pack_check.py`` on nextpnr's report). Release 1.0 run::

    CLKDIVF                2 / 4        50.0%
    DCCA                   5 / 56        8.9%
    DP16KD               131 / 208      63.0%
    ECLKSYNCB              2 / 10       20.0%
    EHXPLLL                1 / 4        25.0%
    IOLOGIC               16 / 224       7.1%
    SIOLOGIC              69 / 141      48.9%
    TRELLIS_COMB       45320 / 83640    54.2%
    TRELLIS_ECLKBUF        2 / 8        25.0%
    TRELLIS_FF         29037 / 83640    34.7%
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
in the output of ``make utilization`` on the release 1.0 netlist.

By cell name::

    trace sub-unit, by cell name                                      LUT4  CCU2C      FF  EBR LUT RAM
    history store                                                     1746     29    2956   78       0
    slot events                                                       1442    247     757    0       0
    history read port and trace window                                  36      0      67    0       0
    trigger                                                            183      0     146    0       0
    live slot and lane extraction                                      134      8    1455    0       0
    live unit, gap and piece select                                    774      0     250    0       0
    event FIFOs                                                       4699    542    3300   16       0
    live packer                                                       1134     60    1020    0       0
    history drain                                                     1938     34    1768    0       0
    history packer                                                     733      4     820    0       0
    trace registers and capture state                                  523     49     381    0       0
    total                                                            13342    973   12920   94       0

By RTL file. The rows of the files in rtl/trace/ and rtl/history/ are the
trace RTL, with its cells named under other units on the right. The rows
after them are cells of other units' files that carry trace names::

    trace unit by RTL file                   -- in the trace unit --  -- named elsewhere --
                                                LUT4  CCU2C      FF    LUT4  CCU2C      FF
    rtl/history/history.sv                         2     10    2816       0      0       0
    rtl/history/slot_events.sv                   288     48     266       0      0      22
    rtl/trace/trace_capture.sv                   166     43     317       2      0       0
    rtl/trace/trace_event_fifos.sv              4793    567    3287       0      0       6
    rtl/trace/trace_extract.sv                  1943     13    2985      35      8       0
    rtl/trace/trace_history_drain.sv             394     22     251       0      0       0
    rtl/trace/trace_packer.sv                   2376     27    1802       0      0       0
    rtl/trace/trace_registers.sv                 106     16     504     422     67     204
    rtl/trace/trace_trigger.sv                   178      0      33       0      0       0
    rtl/aligner/aligner.sv                        35      0       1
    rtl/capture/side_control.sv                    0      0       2
    rtl/common/async_fifo.sv                       4     15      16
    rtl/deskew/deskew.sv                          17      0       4
    rtl/lane/lane_rx.sv                          982    169     493
    rtl/map/lane_map.sv                          125      0      97
    rtl/registers/aligner_regs.sv               1697     38      46
    several files                                226      5       0
    no source                                     10      0       0
    total                                      13342    973   12920

Each sub-unit by RTL file::

    trace sub-unit by RTL file                            LUT4  CCU2C      FF
    history store                                         1746     29    2956
      rtl/registers/aligner_regs.sv                       1532      8      12
      rtl/map/lane_map.sv                                  100      0      80
      rtl/trace/trace_history_drain.sv                      40     10      10
      rtl/lane/lane_rx.sv                                   35      0      24
      rtl/trace/trace_capture.sv                            15      6      11
      rtl/trace/trace_registers.sv                          12      0       1
      no source                                             10      0       0
      rtl/history/history.sv                                 1      5    2816
      several files                                          1      0       0
      rtl/capture/side_control.sv                            0      0       2
    slot events                                           1442    247     757
      rtl/lane/lane_rx.sv                                  947    169     469
      rtl/history/slot_events.sv                           288     48     266
      rtl/registers/aligner_regs.sv                        165     30       1
      rtl/map/lane_map.sv                                   25      0      17
      rtl/deskew/deskew.sv                                  17      0       4
    history read port and trace window                      36      0      67
      rtl/aligner/aligner.sv                                35      0       1
      rtl/trace/trace_history_drain.sv                       1      0       0
      rtl/registers/aligner_regs.sv                          0      0      33
      rtl/trace/trace_registers.sv                           0      0      33
    trigger                                                183      0     146
      rtl/trace/trace_trigger.sv                           155      0      33
      rtl/trace/trace_registers.sv                          15      0     113
      rtl/trace/trace_event_fifos.sv                         7      0       0
      rtl/trace/trace_extract.sv                             4      0       0
      several files                                          2      0       0
    live slot and lane extraction                          134      8    1455
      rtl/trace/trace_extract.sv                           121      8    1455
      rtl/trace/trace_capture.sv                            12      0       0
      several files                                          1      0       0
    live unit, gap and piece select                        774      0     250
      rtl/trace/trace_extract.sv                           667      0       0
      several files                                         51      0       0
      rtl/trace/trace_trigger.sv                            22      0       0
      rtl/trace/trace_capture.sv                            21      0     201
      rtl/trace/trace_registers.sv                          10      0      48
      rtl/trace/trace_history_drain.sv                       3      0       1
    event FIFOs                                           4699    542    3300
      rtl/trace/trace_event_fifos.sv                      4523    542    3265
      several files                                         70      0       0
      rtl/trace/trace_extract.sv                            52      0      32
      rtl/trace/trace_packer.sv                             48      0       0
      rtl/trace/trace_capture.sv                             4      0       3
      rtl/trace/trace_registers.sv                           1      0       0
      rtl/trace/trace_trigger.sv                             1      0       0
    live packer                                           1134     60    1020
      rtl/trace/trace_packer.sv                            891     23     973
      rtl/trace/trace_event_fifos.sv                       169     21      15
      rtl/trace/trace_capture.sv                            69     16      32
      several files                                          5      0       0
    history drain                                         1938     34    1768
      rtl/trace/trace_extract.sv                          1091      5    1498
      rtl/trace/trace_packer.sv                            400      0       8
      rtl/trace/trace_history_drain.sv                     349     12     240
      several files                                         92      0       0
      rtl/common/async_fifo.sv                               2     12      10
      rtl/trace/trace_capture.sv                             2      0       0
      rtl/trace/trace_registers.sv                           1      0      12
      rtl/history/history.sv                                 1      5       0
    history packer                                         733      4     820
      rtl/trace/trace_packer.sv                            732      4     820
      rtl/trace/trace_history_drain.sv                       1      0       0
    trace registers and capture state                      523     49     381
      rtl/trace/trace_packer.sv                            305      0       1
      rtl/trace/trace_event_fifos.sv                        94      4       7
      rtl/trace/trace_registers.sv                          67     16     297
      rtl/trace/trace_capture.sv                            43     21      70
      rtl/trace/trace_extract.sv                             8      0       0
      several files                                          4      5       0
      rtl/common/async_fifo.sv                               2      3       6

Read the trace RTL's own size from the file table, and a sub-unit's growth
from the sub-unit by file table. In the release 1.0 run most of the cells of
other units under trace names were the register block's HISTORY_WORD read,
under the history store, and lane receiver logic named after the slot event
inputs. What each sub-unit holds, worked out from the RTL, is in Floorplan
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
every seed of the release 1.0 run the same::

    floorplan: 78 history RAMs in EBR rows 46, 70, 82, 16 event FIFOs and 5 crossing FIFOs in row 22

Left to itself, the placer filled the middle of rows 22 and 46 with history
RAMs and pushed the event FIFOs and the crossing FIFOs out to the ends of the
rows, far from their logic, and the design did not route (Place and route
after trace capture, Cause). With the binding, the history sits in the lower
middle of the die next to the mapping logic that supplies its write data,
and trace capture sits between its event FIFOs in row 22 and the history in
row 46.

``make routing-load`` reports where every RAM landed and the free sites of
each row. Release 1.0 run::

    routing_load: build/pnr/seed7/routed.json
    block RAMs by EBR row: 131 placed, 77 of 208 sites free
      Y22: 30 used, 22 free, deskew 9 at X26-93, trace capture 16 at X44-80, SDRAM 5 at X82-91
      Y46: 40 used, 12 free, deskew 14 at X22-111, history 26 at X33-91
      Y70: 33 used, 19 free, deskew 7 at X19-96, history 26 at X33-91
      Y82: 28 used, 24 free, deskew 2 at X28-31, history 26 at X33-91
    routing_load: build/pnr/seed1/routed.json
    block RAMs by EBR row: 131 placed, 77 of 208 sites free
      Y22: 27 used, 25 free, deskew 6 at X22-42, trace capture 16 at X44-80, SDRAM 5 at X82-91
      Y46: 41 used, 11 free, deskew 15 at X17-109, history 26 at X33-91
      Y70: 36 used, 16 free, deskew 10 at X15-98, history 26 at X33-91
      Y82: 27 used, 25 free, deskew 1 at X28-28, history 26 at X33-91
    routing_load: build/pnr/seed2/routed.json
    block RAMs by EBR row: 131 placed, 77 of 208 sites free
      Y22: 28 used, 24 free, deskew 7 at X26-96, trace capture 16 at X44-80, SDRAM 5 at X82-91
      Y46: 43 used, 9 free, deskew 17 at X6-102, history 26 at X33-91
      Y70: 34 used, 18 free, deskew 8 at X19-100, history 26 at X33-91
      Y82: 26 used, 26 free, history 26 at X33-91
    routing_load: build/pnr/seed3/routed.json
    block RAMs by EBR row: 131 placed, 77 of 208 sites free
      Y22: 30 used, 22 free, deskew 9 at X28-98, trace capture 16 at X44-80, SDRAM 5 at X82-91
      Y46: 41 used, 11 free, deskew 15 at X6-98, history 26 at X33-91
      Y70: 33 used, 19 free, deskew 7 at X26-100, history 26 at X33-91
      Y82: 27 used, 25 free, deskew 1 at X31-31, history 26 at X33-91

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
nextpnr-ecp5). Release 1.0 run::

    domain             target      seed7      seed1      seed2      seed3
    core               60.000      76.57      72.03      69.67      68.83
    sdram             100.000     114.40     119.12     112.59     113.11
    bridge             60.000     101.31      95.47     107.70      97.31
    capture_left      125.625     330.25     327.98     280.90     273.52
    capture_right     125.625     184.33     173.28     175.62     188.68
    edge_left         251.250          -          -          -          -
    edge_right        251.250          -          -          -          -
    router1 s                     3782.8     3038.7     3699.3     3935.8
    result                          pass       pass       pass       pass
    committed seed meets every target, 3 of 3 other seeds meet every target

The edge clocks reach only the IDDRX2F cells and have no reported path. The
same target writes each seed's own summary beside its result
(``build/pnr/seed*/summary.txt``). Its table of the worst path within each
clock gives the path's delay split into cell delay (clock to output, logic
and setup) and routing, the margin to the target period, the logic levels
and the registers at its ends, named after their nets. Release 1.0 run:

Seed 7::

    worst path within each clock against the target period, ns
      domain           period    path   cell routing  margin levels  from -> to
      core             16.667  13.060  2.334  10.726   3.607     11  u_aligner.u_deskew.read_entry -> u_aligner.u_map.follow_twice
      sdram            10.000   8.741  3.254   5.487   1.259     27  u_sdram_controller.history_start -> u_sdram_controller.history_end
      bridge           16.667   9.871  2.932   6.939   6.796     14  u_bridge.argument -> u_bridge.u_data_pads.g_bit[1].u_buffer
      capture_left      7.960   3.028  0.935   2.093   4.932      3  u_left.u_logic.u_fifo.write_gray -> u_left.u_logic.u_fifo.ram_write
      capture_right     7.960   5.425  0.395   5.030   2.535      1  u_right.u_logic.u_fifo.ram_address -> u_right.u_logic.u_fifo.u_ram.memory.0.2

Seed 1::

    worst path within each clock against the target period, ns
      domain           period    path   cell routing  margin levels  from -> to
      core             16.667  13.883  2.501  11.382   2.784     12  u_aligner.u_deskew.start_candidate -> u_aligner.u_lane[12].u_rx.aligned
      sdram            10.000   8.395  3.198   5.197   1.605     25  u_sdram_controller.history_start -> u_sdram_controller.history_end
      bridge           16.667  10.474  3.111   7.363   6.193     15  u_bridge.byte_taken -> usb_wr_n
      capture_left      7.960   3.049  1.223   1.826   4.911      3  u_left.u_logic.u_fifo.write_pointer -> u_left.u_logic.u_fifo.write_gray
      capture_right     7.960   5.771  0.395   5.376   2.189      1  u_right.u_logic.u_fifo.ram_address -> u_right.u_logic.u_fifo.u_ram.memory.0.10

Seed 2::

    worst path within each clock against the target period, ns
      domain           period    path   cell routing  margin levels  from -> to
      core             16.667  14.354  2.306  12.048   2.313     11  u_aligner.u_deskew.read_entry -> u_aligner.u_map.follow_twice
      sdram            10.000   8.882  2.568   6.314   1.118     12  u_sdram_controller.command -> u_sdram_controller.precharge_next
      bridge           16.667   9.285  3.111   6.174   7.382     15  u_bridge.receive_buffer -> u_bridge.u_data_pads.g_bit[0].u_buffer
      capture_left      7.960   3.560  0.935   2.625   4.400      3  u_left.u_logic.u_fifo.write_gray -> u_left.u_logic.u_fifo.ram_write
      capture_right     7.960   5.694  0.395   5.299   2.266      1  u_right.u_logic.u_fifo.ram_address -> u_right.u_logic.u_fifo.u_ram.memory.0.7

Seed 3::

    worst path within each clock against the target period, ns
      domain           period    path   cell routing  margin levels  from -> to
      core             16.667  14.529  2.234  12.295   2.138     10  u_aligner.u_deskew.read_entry -> u_aligner.u_map.follow_twice
      sdram            10.000   8.841  2.501   6.340   1.159     11  u_sdram_controller.command -> u_sdram_controller.precharge_next
      bridge           16.667  10.276  2.932   7.344   6.391     14  u_bridge.argument -> u_bridge.u_data_pads.g_bit[7].u_buffer
      capture_left      7.960   3.656  0.395   3.261   4.304      1  u_left.u_logic.u_fifo.ram_address -> u_left.u_logic.u_fifo.u_ram.memory.0.2
      capture_right     7.960   5.300  0.395   4.905   2.660      1  u_right.u_logic.u_fifo.ram_address -> u_right.u_logic.u_fifo.u_ram.memory.0.4

The placer is free to draw a capture FIFO's LUT RAM towards the core, which
reads it asynchronously, and then the RAM's write side on the capture clock
pays in routing. On the right side it did so on every seed (Floorplan
history, Readings from the first release run). The capture FIFO writes the
RAM one capture cycle after it accepts an entry, from write-enable, address
and data flops of its own, so every input of the RAM comes straight from a
flop wherever the RAM lands (Place and route of the final RTL, Fixes). In
the release 1.0 run the right capture clock's worst path on every seed is
that write address into the LUT RAM. The core clock's worst paths run
between the deskew, the mapping and the lane receivers across the middle of
the die and are mostly routing, and the SDRAM clock's lie inside the
controller.

Routing load
------------

``scripts/routing_load.py`` reads the ROUTING attribute of every net in a
routed result and counts the wires at the tile that names them. It ranks
the tiles by interconnect wires (the H and V segments that nets compete
for), because an EBR tile counts over a hundred pin wires of its own and
would top a ranking by all wires. Global clock wires are counted apart.
``make routing-load`` runs it on every seed under build/pnr/ and writes a
heat map beside each result. The tiles "at N or more" are those within 90%
of the most loaded one. Release 1.0 run::

    routing_load: build/pnr/seed7/routed.json
    nets 89278: 82538 routed, 6740 inside one cell; wires on two nets 0
    wires 902154: 310020 interconnect, 584161 cell and local, 7973 global clock (not counted per tile)
    interconnect wires per tile: 10017 tiles, mean 30.9, most 63, 432 tiles at 57 or more
    cells in those tiles by unit: trace capture 2618, mapping 1337, deskew 444, history 417, other 39, lane receive 38, registers 35
    routing_load: build/pnr/seed1/routed.json
    nets 89278: 82538 routed, 6740 inside one cell; wires on two nets 0
    wires 899219: 306862 interconnect, 584424 cell and local, 7933 global clock (not counted per tile)
    interconnect wires per tile: 9951 tiles, mean 30.8, most 63, 378 tiles at 57 or more
    cells in those tiles by unit: trace capture 2382, mapping 1138, history 376, deskew 334, registers 24, other 22, lane receive 9
    routing_load: build/pnr/seed2/routed.json
    nets 89278: 82538 routed, 6740 inside one cell; wires on two nets 0
    wires 902518: 310204 interconnect, 584363 cell and local, 7951 global clock (not counted per tile)
    interconnect wires per tile: 9993 tiles, mean 31.0, most 64, 299 tiles at 58 or more
    cells in those tiles by unit: trace capture 1949, mapping 946, history 292, deskew 215, other 33, registers 32, lane receive 12, SDRAM 8, capture 1
    routing_load: build/pnr/seed3/routed.json
    nets 89278: 82538 routed, 6740 inside one cell; wires on two nets 0
    wires 900593: 308372 interconnect, 584259 cell and local, 7962 global clock (not counted per tile)
    interconnect wires per tile: 9989 tiles, mean 30.9, most 63, 398 tiles at 57 or more
    cells in those tiles by unit: trace capture 2701, mapping 1045, history 475, deskew 322, other 37, registers 26, capture 23, lane receive 16, SDRAM 1

The ten hottest tiles and the mean load by region of seed 7::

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

    mean interconnect wires per tile in regions of 16 x 12 tiles (Y0 is the top edge)
                 X0    X16    X32    X48    X64    X80    X96   X112
        Y0      0.3    1.9    4.4    9.3   16.9   22.1   12.8    0.7
       Y12      3.1   23.2   26.9   28.4   28.1   34.7   18.4    3.1
       Y24      9.8   22.2   39.1   51.2   44.6   41.1   24.1    6.4
       Y36     13.6   30.0   47.4   55.8   53.7   46.0   33.5   18.6
       Y48     11.8   28.8   46.2   47.3   47.0   37.0   28.0   21.5
       Y60     18.9   39.3   52.4   51.8   40.6   35.1   23.7   18.4
       Y72     15.1   30.8   42.4   51.8   47.9   38.3   16.2    3.7
       Y84      3.2   16.6   14.8    8.9    4.8    4.6    0.4    0.2

In the release 1.0 run the load peaks in the middle of the upper half of the
die, between the event FIFOs in row 22 and the history in row 46, where
trace capture sits, and stays high below it through the mapping logic and
the history. On every seed the most loaded tiles hold mostly trace capture
and mapping cells. Router1 time is in the seed table above. The routing
depends on the block RAM floorplan and on the static placer, and the changes
that were tried and did not help are listed in Floorplan history (Routing
changes that did not help).

Placement picture
-----------------

.. image:: ../runs/placement.png

``scripts/placement_png.py build/pnr/seed7/routed.json runs/placement.png``
draws the picture from the seed 7 result of the release 1.0 run, and drawn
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
and the right side. Trace capture takes the upper middle, between rows 12 and
47, and its history drain sits in the lower middle beside the history in
rows 70 and 82. The SDRAM controller and the bridge are at the top right.
The mapping fills the middle rows (Y48 to Y71) left of centre, with the
register block to its right.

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
* **Trace path width.** The live packing path takes one 64-bit piece per
  core cycle, at most 8 pieces a slot (Receive aligner specification, Lane
  mode), and the live and history FIFOs are 512 x 72 in two EBR each. A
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
