Timing budgets and clock crossings
==================================

The design has five clock domains that are asynchronous to each other: the
60 MHz core clock and the 100 MHz SDRAM clock from the PLL, the 60 MHz
``usb_clock`` from the USB chip, and one 125.625 MHz capture clock per side,
divided from that side's forwarded 251.25 MHz edge clock. Nextpnr times the
paths inside each domain against the targets of the flow. It does not time
the external interfaces against the parts on the board, and it gives paths
between domains no bound at all. This document closes both gaps by hand and
with ``make crossing-check``.

Every figure is marked by its source: *cited* (public document, named by
title and section), *model* (the Trellis timing database of speed grade 8,
which nextpnr uses), *assumed* (our own estimate, to be replaced by a
measured or cited figure) or *early run*. The early run is the first run of
the run record First place and route, ``make synth pnr`` on seed 7 on a
working tree before d3c0bee that was never committed, whose core clock
failed at 50.95 MHz against its 60 MHz target. Its figures show the shape of
the paths and must be rechecked on the release tree.

LVDS lanes and forwarded clocks
-------------------------------

Each lane passes a DELAYF and is sampled by an IDDRX2F on both edges of its
side's edge clock, which comes straight from the forwarded clock pin through
ECLKSYNCB. The forwarded clock has no delay element. The eye training of
each side sets every lane's tap (receive aligner specification, Lane input
delay and eye training), so the budget no longer depends on where the far end
launches its clock. At 502.5 Mb/s a bit lasts 1.990 ns. The lane budget takes
the part of the bit that the IDDRX2F and jitter close, how far from it
training leaves the sampling point, and what can move that point after
training.

.. list-table::
   :header-rows: 1

   * - Item
     - 20 ps taps (ns)
     - 25 ps taps (ns)
     - 30 ps taps (ns)
     - Source
   * - bit period
     - 1.990
     - 1.990
     - 1.990
     - derived
   * - IDDRX2F setup and hold at the pins
     - 0.320 + 0.320
     - 0.320 + 0.320
     - 0.320 + 0.320
     - cited, speed grade assumed
   * - clock and data jitter, each side
     - 0.100 + 0.100
     - 0.100 + 0.100
     - 0.100 + 0.100
     - assumed
   * - eye left
     - 1.150
     - 1.150
     - 1.150
     - derived
   * - range of 127 taps
     - 2.540
     - 3.175
     - 3.810
     - tap size assumed
   * - half the widest run that the range always shows
     - 0.426
     - 0.575
     - 0.575
     - derived
   * - tap resolution, one and a half taps
     - −0.030
     - −0.038
     - −0.045
     - derived
   * - drift after training
     - −0.150
     - −0.150
     - −0.150
     - assumed
   * - margin left
     - 0.246 (0.12 UI)
     - 0.387 (0.19 UI)
     - 0.380 (0.19 UI)
     - derived

The setup and hold figures are the example of the ECP5 and ECP5-5G
High-Speed I/O Interface technical note (section Receive Centered Interface)
for a GDDRX2_RX.ECLK.Centered interface at its 400 MHz maximum, which the
note takes from the family data sheet. The note does not name the speed
grade, so using them for grade 8 is an assumption. They are referred to the
pins and include the internal skew between the edge clock and the data
paths. Training finds where each lane's eye sits, so that skew and the
DELAYF's own delay at tap 0 drop out, and only the width of the window,
0.640 ns, counts. For comparison, the Trellis model gives 0.284 ns setup and
0.098 ns hold at the IDDRX2F itself (model). The IDDRX2F model of the
testbench takes a random value for every bit whose transition falls inside
the window widened by the jitter, with these figures as its defaults.

The window and the jitter close 0.840 ns (0.42 UI) and leave 0.58 UI. The
half-run row is worked out in the receive aligner specification (Sizes and
margins, Eye training). With 25 and 30 ps taps the range always shows a whole
eye, and with 20 ps taps it may show only part of one. Each end of a run is
found to within a tap and the middle is rounded down, so the chosen tap can
sit up to one and a half taps nearer an edge than half the run. The figures
are for step 1, the reset value. A coarser step loses up to one and a half
steps instead.

Training removes the far end's clock-to-data skew and the board skew between
a lane and its clock. Release 2.0, without training, had to budget them at
0.200 ns and 0.050 ns (about 7 mm of length mismatch) and needed the far end
to hold its clock within ±0.2 ns of the eye centre. Each lane now has its own
tap, so the lanes of a side may be skewed against each other by any amount.
A lane whose delay puts it more than a bit behind a neighbour samples each
bit one bit later, which does no harm, because every lane finds its own block
boundary and deskew aligns whole columns. The skew between the two sides is
unchanged and stays with the deskew (receive aligner specification, Deskew
depth and skip range).

The tap size of 25 ps is assumed, as for the USB inputs (USB FIFO bridge).
The testbench's DELAYF model takes the tap size as a parameter so that 20 and
30 ps, the range this budget covers, can be run too. Training finds the eye
edges at the error ratio that one window can see (receive aligner
specification, Sizes and margins, Eye training), so the jitter row has to
cover the tails between those edges and the error ratio that the link
needs.

The drift after training is not trained out, because training runs only at
power-up, after a clock stop that left a side without taps, and on request.
The 0.150 ns is assumed for the change with temperature and supply of the
delay line at up to 127 taps, the edge clock path and the far end's launch.
The margin left is what the far end, the board and the assumptions above may
spend beyond these figures. A host that sees a lane's error ratio rise can
retrain its side once the far end has narrowed to the other side.

Partial taps, kept when a side's own clock stops during a sweep, lie at
least 8 taps (0.200 ns at 25 ps) from a failing tap, and after the resolution
and the drift above only about 0.012 ns remain. They serve to relock the
side at once, and the host should retrain it when the link allows.

Behind the IDDRX2F the gearing runs on the capture clock and is timed by
nextpnr. In the early run the left side reached 186.64 MHz and the right
side 165.29 MHz against 125.625 MHz (early run).

USB FIFO bridge
---------------

The USB chip (FT232H in FT245 synchronous FIFO mode) drives ``usb_clock``
and launches RXF#, TXE# and the read data on its rising edge. The bridge
samples them and launches RD#, WR#, OE# and the bus on the rising edge of
the same clock, as received through the PCLKT1_1 pin and the global clock
tree. Every one of these pins has its register in the I/O cell (modules
``io_input_register``, ``io_output_register`` and
``io_bidirectional_register``), including the tristate enable of the bus,
and no logic sits between a register and its pad. Nextpnr packs each of
these flops into the IOLOGIC of its own pad. The ten inputs (the eight data
bits, RXF# and TXE#) pass a fixed delay of 127 taps (DELAYG, parameter
``INPUT_DELAY_TAPS``) in the same I/O cell before their register, because
without it the register would need the data held after the chip's clock
edge, which the chip does not promise (see Inputs below).

The chip's figures are cited from the FT232H data sheet, version 2.1
(section 4.4, Table 4.1 FT245 Synchronous FIFO Interface Signal Timings).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (ns)
     - Source
   * - CLKOUT period (t1)
     - 16.667
     - cited
   * - chip clock to RXF#, read data and TXE# (t4, t5, t11)
     - 0 to 9.0
     - cited
   * - chip setup of OE#, RD#, write data and WR# (t7, t9, t12, t14)
     - 7.5
     - cited
   * - chip hold of the same (t8, t10, t13, t15)
     - 0
     - cited
   * - TXE#, once high at an edge, is high at the next edge too
     - one period
     - assumed
   * - LVCMOS33 input buffer, PAD to PADDI
     - 0.921 to 0.970
     - model
   * - LVCMOS33 output buffer, PADDO to PAD
     - 2.193 (max)
     - model
   * - LVCMOS33 output enable, PADDT to PAD
     - 2.542 (max)
     - model
   * - IOLOGIC output flop, CLK to IOLDO
     - 1.018
     - model
   * - IOLOGIC input flop setup and hold
     - 0.317 and 0.258
     - model
   * - IOLOGIC input delay, one tap (127 used)
     - 0.025
     - assumed
   * - I/O cell routes, pad to delay and delay to flop
     - 0.050 and 0.100
     - routed
   * - global clock tree from the clock pin to a flop
     - 1.0
     - assumed
   * - board flight, each signal
     - 0.3
     - assumed

The TXE# rule is what the full-rate transmit needs (see the receive aligner
interface, USB FIFO timing). The data sheet says only that a byte moves at
every edge at which TXE# and WR# are both low (section 4.4.2, FT245
Synchronous FIFO Write Operation), so the rule must be confirmed on the
board. A chip that lowers TXE# again at the edge after raising it can take
the byte behind a refused one, and the host then gets two bytes swapped.

Nextpnr reports a path from an input pin as ``<async>`` to ``usb_clock``,
from the pin's buffer output to the flop and including the flop setup. A
path to an output pin is reported from the clock edge at the flop to the
pin's buffer input. Neither figure contains the clock tree, which nextpnr
does not report for these paths.

Inputs
~~~~~~

Data and clock flight are taken as equal, so they cancel. An input must
reach its flop, through the input delay, within one period less the chip's
output delay and the difference of the two input buffers. We take no credit
for the clock tree here, because a shorter tree than assumed would eat it.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - period
     - 16.667
   * - chip clock to output, max (cited)
     - −9.000
   * - data buffer less clock buffer
     - −0.025
   * - routed pin-to-register bound
     - 7.642
   * - I/O cell routes
     - −0.150
   * - input delay, 127 taps of 0.025 ns
     - −3.175
   * - IOLOGIC input flop setup
     - −0.317
   * - margin
     - 4.000

The bound of 7.642 ns is the pin input row of the crossing table, and the
pad-path report of the USB pin flow adds the taps to the pin-to-register
figure, since nextpnr leaves them out. The margin holds as long as a tap is
no longer than 56.5 ps. The worst path of the clock pair is the
``reset_n`` pin into the bridge reset synchronizer, which is held to the same
bound because nextpnr reports only the worst path of a pair. It took 6.81 to
7.62 ns in the four-seed run of the full design at c0b3dfe and 5.97 to
7.37 ns in the pin test top (``make usb-pins`` at 9a51932), so it, not the
data, sets the margin of the pair.

Hold sets the delay. The chip may change its outputs 0 ns after its clock
edge, so without a delay new data reach the flop 0.3 + 0.921 = 1.221 ns after
that edge. Our clock arrives there 0.3 + 0.970 ns after it, plus the routed
path from the clock pad to its global buffer and the 1.0 ns assumed for the
global tree, and the flop needs the data 0.258 ns longer. With the route to
the global buffer at 0.779 ns that is 2.086 ns short. The 127 taps add
3.175 ns to the data path only, which leaves 1.089 ns of hold margin at that
route and 0.701 ns at 1.167 ns, the longest route seen in the pin test top
(seed 1 of ``make usb-pins`` at 9a51932).
We take no credit for the routes inside the I/O cell, whose figures are
nextpnr's defaults. Hold is met as long as a tap is at least 19.5 ps at the
longer route, so the tap may lie between 19.5 and 56.5 ps against the
25 ps assumed.

``make usb-pins`` places and routes a test top with the bridge's pins and
I/O registers on four seeds and fails unless every USB input sits behind
exactly 127 taps, the hold need at the pin without the global tree is
−1.0 ns or less on every input, and the packed bitstream holds the 127-tap
word and the delay-to-register arc for exactly ten I/O cells.

Outputs
~~~~~~~

An output leaves the flop after the clock has crossed the board, the input
buffer and the clock tree. It must then reach the chip 7.5 ns before the
next edge, which leaves 9.167 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - IOLOGIC flop (ns)
     - fabric flop (ns)
   * - clock flight, input buffer, clock tree
     - 0.300 + 0.945 + 1.000
     - 0.300 + 0.945 + 1.000
   * - flop to pad buffer
     - 1.018
     - routed, at most 4.080
   * - output enable buffer and flight
     - 2.542 + 0.300
     - 2.542 + 0.300
   * - arrival at the chip
     - 6.11
     - 9.167 at the bound
   * - margin against 9.167
     - 3.06
     - 0

The 4.080 ns routed bound is the pin output row of the crossing table.
It follows from the cited 7.5 ns setup, where the earlier assumed 8 ns gave
3.580 ns. With fabric flops the worst output, always the bus enable, took
3.02 to 3.13 ns in the four-seed run at c0b3dfe and 3.62 to 4.40 ns in the
earlier runs (runs/pnr_first.rst, runs/pnr_seeds.rst), so the placement
decides whether the fabric version passes. The IOLOGIC registers remove
that dependence. Hold at the
chip needs nothing, because every output changes at least 2.2 ns after the
chip's clock edge.

SDRAM
-----

The part is a 16M x 32 SDR SDRAM at 100 MHz (10 ns). The controller runs on
the SDRAM domain clock (CLKOS) and the ``sdram_clock`` pin carries CLKOS2,
which the PLL delays by 5 ns (180 degrees). The memory figures are those of a
typical part of this size in a 143 MHz or faster grade, at CAS latency 3, and
are assumed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (ns)
     - Source
   * - input setup at the SDRAM (tIS)
     - 1.5
     - assumed
   * - input hold at the SDRAM (tIH)
     - 0.8
     - assumed
   * - clock to data out (tAC, CL 3)
     - 5.4
     - assumed
   * - data out hold (tOH)
     - 2.5
     - assumed
   * - IOLOGIC output flop, CLK to IOLDO
     - 1.018
     - model
   * - IOLOGIC input flop setup and hold
     - 0.317 and 0.258
     - model
   * - CLKOS2 route to the ``sdram_clock`` pin buffer
     - 1.5
     - assumed
   * - board flight, each signal
     - 0.3
     - assumed

The controller registers every SDRAM output and every ``sdram_dq`` input in
the I/O-cell register wrappers, which are to sit in the IOLOGIC output and
input flops, so that the pin timing does not depend on placement. Times below
are counted from the SDRAM domain edge at the I/O flops.

.. list-table::
   :header-rows: 1

   * - Path
     - Arrival (ns)
     - Requirement (ns)
     - Margin (ns)
   * - command, address and write data, setup
     - 1.018 + 2.193 + 0.3 = 3.51
     - clock at the SDRAM 5.0 + 1.5 + 1.819 + 0.3 = 8.62, less tIS = 7.12
     - 3.61
   * - the same, hold
     - next launch 10 + 1.018 + 1.819 + 0.3 = 13.14
     - clock 5.0 + 1.5 + 2.193 + 0.3 + tIH = 9.79
     - 3.34
   * - read data, setup
     - 8.99 + tAC + 0.3 + 0.970 + 0.317 = 15.98
     - capture edge at 20.0
     - 4.02
   * - read data, hold
     - 18.62 + tOH + 0.3 + 0.921 = 22.34
     - 20.0 + 0.258 = 20.26
     - 2.08

The 180 degree clock puts the SDRAM's sampling edge near the middle of each
command, so the commands tolerate about 3.3 ns of error in the assumed clock
route either way. Reads tolerate a clock route 2 ns shorter or 4 ns longer.
Read data driven after the ``sdram_clock`` edge at 8.6 to 9.0 ns is caught on
the SDRAM domain edge at 20 ns, so the controller takes read data one SDRAM
domain cycle later than the CAS latency alone would suggest. Counted in
SDRAM domain edges from the one that loads a READ into the controller's
command register (edge 0), the pin register drives it after edge 1, the SDRAM
samples it at edge 1 + 9 ns, launches the first word at edge 3 + 9 ns, and the
pin's input register catches it at edge 5. The controller's own bench models
these delays (9 ns from a domain edge to the SDRAM's clock, 1.3 ns of flight
and input buffer on the way back) and drives the bus with unknown values
outside each word's valid window, so a capture one cycle off fails
(``make unit-sdram_controller-planted``).

The read data inputs have no input delay, unlike the USB inputs, because
the SDRAM's own output hold (tOH) covers their hold. The global tree to the
input registers counts against hold here, since the ``sdram_clock`` pin is
fed from the PLL without it, so the 1.0 ns assumed for the tree in the USB
budget leaves 1.08 ns of hold and 5.02 ns of setup. The 127 taps of the USB
inputs would cut that setup to 0.85 ns. The same tree delays the commands
against the SDRAM clock by as much, which their 3.3 ns tolerance covers.

Between a read and a write the bus turns round. After a READ at edge 0 the
SDRAM drives its last word from its clock edge at edge 10 + 9 ns, holds it
past its next edge and releases the bus within tHZ of that edge, assumed
equal to tAC, so by edge 12 + 4.4 ns. The controller issues a WRITE no
earlier than edge 13, and its first word reaches the pad after edge
14 + 3.2 ns (output flop and buffer), 18.8 ns later. After
a write burst the controller releases the bus from the edge after its last
word, and the SDRAM drives read data no earlier than two of its clock cycles
after the next READ.

The controller's own logic must meet the 100 MHz target of the flow and its
unit target of 133 MHz out of context (``make ooc-sdram_controller``, which
the release runs). It reached 143.49 MHz out of context on seed 7 at 027c632
and 138.79 MHz at 4918bc8, and the SDRAM clock reached 143.82 MHz on seed 7
and 158.73 MHz on seed 2 in the full design at cd26385 (run record SDRAM
controller timing and tests). In that run the SDRAM outputs
on bank 4 took up to 6.22 ns from their flops to the pads against the
4.627 ns bound below, because the I/O-cell register wrappers were still
behavioural fabric flops.

Oscillator and PLL
------------------

The 25 MHz oscillator drives the PLL input pin ULC_GPLL1T_IN directly. The
PLL divides it by 5, so its phase detector runs at 5 MHz, and its VCO at
600 MHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - oscillator tolerance
     - ±50 ppm
     - assumed
   * - oscillator period jitter
     - 50 ps peak to peak
     - assumed
   * - PLL input jitter limit
     - 400 ps peak to peak
     - assumed
   * - PLL output period jitter
     - 200 ps peak to peak
     - assumed

The oscillator uses 50 ps of the assumed 400 ps input limit. The PLL limit
must be checked against the sysCLOCK PLL timing table of the ECP5 and
ECP5-5G family data sheet. Nextpnr has no clock uncertainty setting, so the
output jitter is not in any reported slack. Covering it needs 0.2 ns of
slack on the core and SDRAM clocks, which means an achieved core clock of
60.8 MHz or more and an SDRAM clock of 102.1 MHz or more. The flow checks
only the plain targets. The far end's 100 ppm is not a timing matter, since
skip compensation absorbs it.

Clock crossings
---------------

Every crossing between domains is listed in the crossing table
(``constraints/crossings.tsv``). A row gives the source and destination
clocks, the RTL registers where the crossing lands, the structure that makes
it safe and the largest routed delay it may have. ``make crossing-check``
runs after ``make pnr`` and reads the log, the report and the netlist of the
routed run. It fails on a crossing that the table does not list, on a worst
path or an endpoint that lands on no listed register, on an endpoint without
an RTL name, on a routed delay above its bound, on a required row whose
clocks do not meet in the report, and on a missing report section or a line
it cannot read. ``make crossing-check-negative`` shows that each of these is
caught on small synthetic inputs, and that a good input passes.

Endpoints are named by RTL register, never by the cell names of the routed
netlist. Synthesis names a flop after whatever net it drives at the end, so
the same register can come out under another unit's net name. In the release
2.0 run (``make synth`` at 18040b2) it named the SDRAM controller's
direction flop ``u_bridge.command_write_TRELLIS_FF_DI``, and in release 1.0
``u_bridge.u_sdram_crossing.register_request_TRELLIS_FF_DI_Q_TRELLIS_FF_Q``.
Before ``synth_ecp5`` the synthesis rule copies each register's hierarchical
name onto the register cell, and after it keeps the name on every TRELLIS_FF
as the attribute ``rtl_register`` (``u_sdram_controller request_write``),
which nextpnr writes into the routed netlist. The netlist is otherwise the
same as without it. The check names a flop by that attribute with dots
(``u_sdram_controller.request_write``), an I/O cell by its pad
(``left_lane[3]``) and another hard cell by its RTL instance
(``u_left.u_divider``).

A row names its registers with literals, alternatives and index ranges only,
and must match the whole name, so the SDRAM controller's held-data row
accepts ``request_address``, ``request_data`` and ``request_write`` and
nothing else of the controller. The check refuses a row that could match a
name it does not spell out. A crossing endpoint without an RTL name fails
(``unnamed``). In ``make synth`` at 3b65f57 (the release 1.0 RTL), 274 of
29,186 flops have none, all built anew by synthesis: the recoded states of the
bridge parser and the SDRAM controller's job and power-up sequences, and the
output registers of the capture sides' LUT RAM. In the release 2.0 run
(18040b2) 274 of the 29,192 flip-flops of the routed netlist have none, and
the check passed on all four seeds, so none of them is a crossing endpoint
there. Where synthesis merges two identical registers into one flop, the
flop carries one of the two names, so the row lists both (the reset
synchronizers of the register and readout crossings, and those of the live
and history FIFOs).

The bounds follow three rules.

* A Gray-coded pointer may change once per source cycle and is sampled once
  per destination cycle. Its bit skew must stay under the shorter of the two
  periods, which is the capture period (7.960 ns) in both directions.
* A single bit or level into a two-flop synchronizer, and held data read two
  destination edges after its toggle, must arrive within one destination
  period.
* A reset synchronizer input is bounded by one destination period, so the
  routed delay adds at most one cycle to the reset latency.

The core reset comes out of one synchronizer that serves the whole core, so
its route to a far capture side can be as long as the die. Each side's
monitor reset synchronizer therefore takes it from a core flop of the side's
own, which sits among its loads and releases the monitor one core edge
later. Without that flop the route to the right side's monitor synchronizer
came to 8.22 ns on seed 7 at 0b6edb0, over the 7.960 ns bound.

.. list-table::
   :header-rows: 1

   * - From, to
     - Structures (module)
     - Bound (ns)
     - Early run worst (ns)
   * - left or right capture, core
     - Gray write pointer (``capture_fifo``), activity bit and release flag
       into two flops (``capture_logic``)
     - 7.960
     - 0.94
   * - core, left or right capture
     - Gray read pointer (``capture_fifo``), side and monitor reset
       synchronizers, IDDRX2F reset from the side sequencer
     - 7.960
     - 4.16 left, 2.66 right
   * - core, edge clock controls (``<async>``)
     - CLKDIVF reset and ECLKSYNCB stop from the side sequencer, 8 core
       cycles a step (``side_control``)
     - 16.667
     - 1.95
   * - core, DELAYF controls (``<async>``)
     - LOADN, MOVE and DIRECTION of every lane's DELAYF from the training
       unit, each held at least 2 core cycles a step (``eye_training``)
     - 16.667
     - not built then
   * - bridge, core
     - request toggle with held address and data (``register_crossing``)
       into the register block, the trace registers, the history word hold
       and the training register page, reset request hold and done
       (``reset_request``), core reset synchronizers
     - 16.667
     - 3.99
   * - core, bridge
     - acknowledge toggle with held read data, error and refused flags,
       reset request hold and done, bridge reset synchronizers
     - 16.667
     - 4.12
   * - bridge, SDRAM
     - request toggle with held data (``register_crossing``), readout
       request toggle with held address and count (``readout_crossing``),
       reset request hold, SDRAM reset synchronizers, Gray read pointer and
       reset of the readout FIFO (``async_fifo``)
     - 10.000
     - 4.80
   * - SDRAM, bridge
     - acknowledge toggle with held read data, reset request done, register
       and readout crossing reset synchronizers, Gray write pointer (10.000)
       and reset of the readout FIFO
     - 16.667
     - 3.88
   * - core, SDRAM
     - Gray write pointers and the write side's release level of the live
       and history FIFOs (``async_fifo``)
     - 10.000
     - not built then
   * - SDRAM, core
     - Gray read pointers (10.000) and the read side's active level
       (16.667) of the live and history FIFOs
     - 10.000
     - not built then
   * - pins, core and SDRAM
     - ``reset_n`` and PLL lock into reset synchronizers
     - 16.667 and 10.000
     - 7.02 and 8.10
   * - pins, bridge
     - ``reset_n`` into reset synchronizers, USB FIFO inputs
     - 7.642
     - 10.33
   * - bridge, pins
     - USB FIFO outputs
     - 4.080
     - 3.01
   * - pins, SDRAM
     - ``sdram_dq`` read data into the pin's input register
     - 4.340
     - not built then
   * - SDRAM, pins
     - SDRAM commands, addresses, masks and write data from the pin
       registers
     - 4.627
     - not built then

Nextpnr reports only the worst path of a clock pair, so that path is held
to the tightest bound among the pair's rows. The pin rows take part in that
only when their registers sit in the fabric. With the pad paths of the
I/O-cell registers given (``scripts/pin_paths.py``, which ``make
crossing-check`` runs first and which fails if an expected register is not
in its I/O cell), the pin rows are bounded by those pad paths, because
nextpnr times no path between a pad and its IOLOGIC register. The worst
reported path is then held to the tightest bound of the pair's other rows,
and a reported path or endpoint that only a pin row names fails as a pin
register outside its I/O cell (``not_in_io``). The hold limit at the pin of
``scripts/pin_paths.py`` is applied to the USB inputs only, since the SDRAM
read data hold is in the SDRAM budget above.

In the early run, with the USB registers still in the fabric, the check
fails on one pair, the USB input path described above, and passes the other
twelve::

   <async>                usb_clock                10.33   9.490   -0.84  pin input, OVER BOUND
   crossing_check: [over_bound] <async> -> usb_clock: 10.33 ns over the 9.490 ns bound (pin input,
   13 levels, usb_data[1]$tr_io -> usb_wr_n_TRELLIS_FF_Q)
   crossing_check: FAIL, 1 failures

The SDRAM pin bounds come from the SDRAM budget above. A command must reach
the SDRAM tIS before its clock edge at 8.62 ns, which leaves 7.12 ns for the
register, the routing, the 2.193 ns output buffer and 0.3 ns of board, so the
routed part may take 4.627 ns. Read data must reach the input register before
the edge at 20 ns, after 8.99 ns to the SDRAM clock edge, 5.4 ns tAC, 0.3 ns of
board and 0.97 ns of input buffer, so the routed part may take 4.340 ns. In the
I/O cells both paths are fixed and far shorter. The reset pin into the SDRAM
domain's reset synchronizer shares the clock pair with the read data. With
the read data in I/O-cell registers, that path is held to the reset
synchronizer's 10.000 ns, and the bridge reset synchronizer's path to
16.667 ns instead of the USB input's 7.642 ns.

The trace and readout FIFOs follow the Gray pointer rule with the SDRAM
period as the shorter one (10 ns), also for the pointers that cross into the
slower core and bridge clocks, because a pointer can move every SDRAM cycle.
Their RAM words cross through the EBR, which has no timing arc from the write
clock to the read data. An entry is read only after its write pointer has
passed two flops of the reading clock, so the word has been stable for at
least one reading cycle. While the aligner side of the trace FIFOs is tied
off, synthesis removes them, and the core and SDRAM pair is then missing
from a routed run (``make crossing-check`` reports it absent).

The DELAYF controls cross into no clock, because the DELAYF has none. It
loads tap 0 while LOADN is low and steps on the rising edge of MOVE. The
training unit holds each control for at least 2 core cycles a step, with
DIRECTION settled 2 core cycles before MOVE rises and after it falls
(receive aligner specification, Lane input delay and eye training, Delay
line). A routed delay of under one core period on each control leaves at
least one core cycle, 16.7 ns, of that lead and trail at the DELAYF, and a
pulse keeps its width, since its rise and fall take the same route. The
DELAYF's own timing for these pins is not cited, and one core cycle is
assumed to cover it.

Reset release
-------------

Every domain's reset is asserted asynchronously and released from the
second flop of its own reset synchronizer (receive aligner specification,
Resets). The release is an ordinary same-clock path, and nextpnr-ecp5
0.11.1 times it like data. A slice flop's LSR input carries the Trellis
recovery time of 0.287 ns, and an I/O cell's LSR input nextpnr's own
0.10 ns. The routed reset release case of ``make reset-release-negative``
shows it, with its clock pushed to 1,000 MHz so that the release becomes the
worst path (run at 027c632)::

   clk-to-q  0.40  0.40 Source u_reset.stages_TRELLIS_FF_DI.Q
   routing   0.34  0.73 Net u_reset.stages_TRELLIS_FF_DI_Q (72,44) -> (72,44)
   logic     0.18  0.91 Source u_reset.stages_TRELLIS_FF_DI_Q_LUT4_D.F
   routing   2.69  3.60 Net u_reset.stages_TRELLIS_FF_DI_Q_LUT4_D_Z (72,44) -> (80,0)
                        Sink usb_rd_n$tr_io$IOL.LSR
   setup     0.10  3.70 Source usb_rd_n$tr_io$IOL.LSR

Nextpnr reports only the worst path of a clock, so ``make crossing-check``
also bounds each I/O-cell reset on its own (``scripts/reset_release.py``).
For each of the 85 I/O cells it follows the LSR net back to a flop, through
at most one buffer or inverter LUT, takes nextpnr's routed arrival at the
LSR pin, adds the difference of the routed clock delays to the two flops and
the database recovery time of the registers that use the reset (0.081 ns
input, 0.092 ns output and tristate), and compares the sum with the clock
period. The 55 SDRAM cells are reset by the SDRAM controller's own
synchronizer and the 13 USB cells by the bridge reset synchronizer. The CKE
register has no reset, so that CKE stays high through a reset of the SDRAM
domain, and its LSR is tied off. A reset through other logic, from another
clock without a stated reason, or without a routed arrival fails the check.
The global clock tree is left out, as for every other path within one clock.

The 16 IDDRX2F cells take their reset from the side sequencer in the core
clock domain. The sequencer stops the edge clock before it releases the
divider and the IDDRX2F cells and restarts the clock 8 core cycles later, so
that release has no timing relation to the capture clock. ``make
unit-capture`` checks that every release falls at least one core period from
the last edge clock edge before it and the first after it, and
``unit-capture-release-negative`` shows the check failing when the sequencer
never stops the clock.

Block RAM floorplan
-------------------

The pnr rule binds three groups of EBR before placement, and the placer
places everything else. The 78 history slices take the middle 26 sites of
EBR rows 46, 70 and 82, slice *k* in row *k* mod 3. The 16 event FIFOs take
the middle 16 sites of row 22 in lane order, and the five RAMs of the live,
history and readout FIFOs the five sites to their right, on the side of the
SDRAM controller and the USB bridge. Left free, the placer packs the history
into rows 22 and 46 and moves the event and crossing FIFOs to the ends of
the rows, and the wiring between them and their logic no longer routes. The
history registers its write data again next to its RAMs, and that register
must stay apart from the trace copy of the slot, so it loads every cycle.

What nextpnr does not check
---------------------------

* Nextpnr-ecp5 0.11.1 checks hold after routing on paths within one clock,
  and logs nothing when it finds no violation. ``make pnr`` fails on a
  logged violation or on a log that cannot show that the check ran, and
  works out the hold slack from the report and the routed clock-pin delays
  (runs/hold_check.rst). A clock made in fabric is outside that check; the
  design has none.
* There is no maximum delay or false path constraint for paths between
  clocks. Nextpnr reports their worst delays and does not act on them, so
  the router is free to make them long. The routed delays are checked after
  routing by ``make crossing-check`` instead. A failure there is fixed by
  placement or by the RTL, not by a constraint.
* Only the worst path of each clock pair appears in the log. The detailed
  report names one launch clock per net, so an endpoint fed from several
  clocks cannot have its delay attributed. In the early run 190 of 307
  crossing endpoints were of this kind, and they are checked by name only.
* The pins through the DELAYF to the IDDRX2F are not timed, since the edge
  clock reaches only I/O logic. The lane budget above stands in for it, and
  training places the sampling point at run time.
* Input and output delays at the pins are not constrained. Nextpnr reports
  the pin paths without the clock tree, and the USB and SDRAM budgets add
  the rest by hand.
* The input delay of the I/O cells has no figure in the Trellis timing
  database, so nextpnr times the USB inputs as if the 127 taps were not
  there. The pad-path report adds them at the assumed 25 ps a tap. The lanes'
  DELAYF taps change at run time and have no figure either.
* The capture FIFO keeps its entries in LUT RAM written on the capture clock
  and read asynchronously by the core. Nextpnr has no arc from the write
  clock through the RAM to the read data, so this crossing does not appear
  in the report at all. It is safe by construction, because the core reads
  an entry only after the new write pointer has passed two core flops. The
  FIFO writes the RAM one capture cycle after it accepts an entry, from
  write registers of its own, and moves the write pointer with that write.
* Clock jitter and PLL output uncertainty are not modelled, as noted for the
  PLL above.
