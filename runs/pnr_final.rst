Place and route of the final RTL
================================

This record covers the place-and-route runs of the final RTL on the
committed seed 7 and on seeds 1, 2 and 3. The first run used the RTL of
ac9a75a (the SDRAM discard and power-up changes, the packer written for
Icarus and the per-slice history register), and its findings led to the
fixes below, the last of them in the RTL at 3363e54. Every run uses
nextpnr-ecp5 0.11.1, ``--placer static``, router1 and the pre-place
floorplan of ``scripts/floorplan.py``.

Netlist
-------

``make utilization`` on the netlist of 3363e54, by cell name, against the
estimates of the requirements (estimates, neither padded nor cut)::

    unit                                                              LUT4    est.  CCU2C      FF  EBR est. LUT RAM
    Lane capture and gearing                                           170    2400     31     756    0    0      64
    Block lock, decode, descrambler, ordered sets and lane state     12816   28800    538    6813    0    0       0
    Deskew and skip FIFOs                                             1171    7200    718    2714   32   32       0
    Width control and lane mapping                                    5353    6000    157    3242    0    0       0
    Trace trigger, history, packing                                  13988    3500   1032   13026   94   72       0
    SDRAM controller                                                  1684    1500    240    1388    5    4       0
    Bridge, register bus, counters                                    1348    2500    177    1164    0    6      64
    other                                                               67       0      9      83    0    0       0
    total                                                            36597   51900   2902   29186  131  114     128

After packing, nextpnr reports 45,423 of 83,640 logic cells (54%), 29,037
flip-flops (34%), 131 of 208 DP16KD (62%) and 128 LUT-RAM write cells. The
netlist of the first run (56b0610) had 36,580 LUT4, 2,904 CCU2C, 29,112
flip-flops and the same block RAMs.

First run: floorplan of 9ed5b34, reset pin on the bottom bank
-------------------------------------------------------------

``make -j4 pnr-seeds`` at 56b0610, the four seeds side by side. Router1
took 78, 87, 101 and 97 minutes on seeds 7, 1, 2 and 3, and the whole run
112 minutes. ``make pnr-seeds`` ended with "committed seed misses every
target, 1 of 3 other seeds meet every target".

.. list-table::
   :header-rows: 1

   * - Seed
     - Core
     - SDRAM
     - Bridge
     - Capture left, right
     - Result
   * - 7
     - 72.53
     - 108.83
     - 106.78
     - 230.31, 122.79
     - right capture below 125.625 MHz
   * - 1
     - 72.35
     - 108.98
     - 102.65
     - 256.08, 126.45
     - every clock met, hold clean; crossing check fails
   * - 2
     - 66.50
     - 111.09
     - 108.99
     - 186.05, 120.69
     - right capture below 125.625 MHz; crossing check fails
   * - 3
     - 69.16
     - 121.15
     - 105.04
     - 173.55, 124.60
     - right capture below 125.625 MHz

Figures in MHz, from ``scripts/timing_summary.py`` on each report. No
seed logged a hold violation.

On seeds 7, 2 and 3 the right capture clock misses its target on the same
path, the FIFO write enable into the capture FIFO's LUT RAM (seed 7)::

    routing  4.62  7.88 Net u_right.u_logic.u_fifo.write_accept (97,71) -> (48,26)
    Sink u_right.u_logic.u_fifo.u_ram.memory.0.7$DPRAM_COMB3.WRE

The LUT RAM is read asynchronously by the core, so the placer drew it
towards the core logic in the middle of the die, 50 to 70 columns from the
capture logic at the right edge, and the 125.625 MHz write side paid for it
in routing. Out of context the capture side reaches 167 MHz and more.

On seeds 1 and 2 the crossing check fails on one path, the board reset pin
into the SDRAM reset synchronizer (10.39 and 10.11 ns; seed 1)::

    crossing_check: [over_bound] <async> -> sdram_domain_clock: 10.39 ns over the 10.000 ns bound
    (reset synchronizer, 2 levels, reset_n$tr_io -> sdram_reset_n_TRELLIS_FF_Q)

The pin (AA26) is on the bottom bank and the synchronizer sits with the
SDRAM controller at the top right. On seeds 7 and 3 the same path took 9.51
and 8.45 ns, inside the bound. Synthesis named that flop after its
output net, which no row of the table named, so the check also reported it
as an unlisted endpoint.

Fixes
-----

* The board reset pin moves to A17 on bank 1, between the USB pins and the
  SDRAM data pins, near the bridge and SDRAM reset synchronizers
  (doc/pins.rst). The USB pin flow was run again with the new pin
  (``make usb-pins``, four seeds, every check passes).
* The reset synchronizer rows of the crossing table also name the last
  stage by the reset net that synthesis gives it (``core_reset_n``,
  ``sdram_reset_n``, ``bridge_reset_n``).
* First try at the capture path (9b98f2d): ``scripts/floorplan.py``
  confined each side's capture logic, its LUT-RAM FIFO and the FIFO's
  core-side register (701 and 664 cells) to a region within 25 columns of
  the side's edge, rows 40 to 90. With these regions the static placer
  finished its global placement in about two minutes and then stayed in
  "Strict legalising 49515 cells..." for 26 minutes on all four seeds,
  where the runs without regions pass that step at once. We stopped the
  runs and took the regions out again. We did not find out why the
  legalisation stalls.
* Second try (9b24f67): the capture FIFO writes its LUT RAM one capture
  cycle after it accepts an entry, from write-enable, address and data
  flops of its own (``rtl/capture/capture_fifo.sv``). Every input of the
  RAM then comes straight from a flop, wherever the placer puts the RAM.
  In that commit the write pointer still moved at the accept. ``make
  unit-capture`` passed 38 of 38, but ``make sim-long`` failed four of 47
  scenarios (``left_clock_loss``, ``right_clock_loss``,
  ``marker_field_errors_side_loss`` and ``trace_side_loss``, long
  versions): when the forwarded clock stopped right after an accept, the
  core read an entry whose RAM write never came ("left capture word out of
  step with the far end"). We stopped that run before routing.
* Third try (3363e54): the write pointer moves with the delayed RAM write, so
  the core only sees entries that are in the RAM, and an entry offered in
  the cycle right after an accepted one is dropped as on a full FIFO (the
  side offers one every fourth cycle).

Second run: pipelined capture FIFO write, reset pin on bank 1
-------------------------------------------------------------

``make -j4 pnr-seeds`` at 3363e54 (synthesis 2.5 minutes, then the four
seeds side by side). Router1 took 64, 66, 48 and 74 minutes on seeds 7, 1,
2 and 3, and the whole run 83 minutes. Every seed meets every clock::

    domain             target      seed7      seed1      seed2      seed3
    core               60.000      68.89      71.93      66.54      73.28
    sdram             100.000     120.86     118.91     122.19     118.41
    bridge             60.000     105.19     106.29      99.98     103.90
    capture_left      125.625     304.88     341.88     311.92     318.88
    capture_right     125.625     174.52     197.39     206.19     178.03
    result                          pass       pass       pass       pass
    committed seed meets every target, 3 of 3 other seeds meet every target

The right capture clock went from 120.69 to 126.45 MHz in the first run
to 174.52 to 206.19 MHz. Its worst path on seed 7 is now the registered
write address into the LUT RAM (5.73 ns, one level). The SDRAM clock
reaches 118.41 to 122.19 MHz against 108.83 to 121.15 MHz in the first run;
we did not look into why. The worst core path is still in the deskew
decisions (seed 7)::

    14.515 ns  19 levels  u_aligner.u_deskew.fill_next -> u_aligner.u_deskew.running

``scripts/timing_summary.py`` on each seed (``make pnr`` on seed 7) passes
with no hold violation logged by nextpnr and a worked-out hold slack of at
least 0.090 ns on every clock (the deskew FIFO RAM addresses on the core
clock).

``make crossing-check CROSSING_SEEDS="7 1 2 3"`` passes on all four
seeds, with the pad paths of every USB and SDRAM I/O-cell register
(``scripts/pin_paths.py``: every expected register in its I/O cell, the
127 taps on the USB inputs, USB hold at the pin within its limit)::

    seed 7: pin_paths: PASS, 0 failures; crossing_check: PASS, 0 failures
    seed 1: pin_paths: PASS, 0 failures; crossing_check: PASS, 0 failures
    seed 2: pin_paths: PASS, 0 failures; crossing_check: PASS, 0 failures
    seed 3: pin_paths: PASS, 0 failures; crossing_check: PASS, 0 failures

The pairs with the least margin on seed 7::

    <async>                sdram_domain_clock        3.49  10.000    6.51  reset synchronizer, pass
    core_clock             u_left.capture_clock      5.18   7.960    2.78  reset synchronizer, pass
    core_clock             u_right.capture_clock     6.09   7.960    1.87  reset synchronizer, pass
    sdram_domain_clock     usb_clock                 5.24  10.000    4.76  toggle handshake with held data, pass

With the pin on bank 1 the board reset reaches the SDRAM reset
synchronizer in 3.27 to 4.09 ns on the four seeds (8.45 to 10.39 ns from
the bottom bank). The SDRAM pad paths from the I/O-cell registers are
1.118 ns inside the cell for commands and write data, 0.813 ns for the
data enable and 0.367 ns for read data, against the 4.627 and 4.340 ns
bounds.

``make bitstream`` packs the seed 7 result into a 1,351,710-byte
compressed bitstream. ``scripts/placement_png.py`` drew the placement
picture from the seed 7 result: history red, trace capture pink, SDRAM logic
black at the top right, lane receivers blue, deskew green, mapping orange,
capture cyan at the side edges. The committed ``runs/placement.png`` has
since been drawn again from the release run (Release 1.0).

What was not done: the bitstream was not loaded on a board, and the runs
with the capture regions of the first try stalled before routing, so
whether those regions would have helped is not known.

Synthesis without wide multiplexers
-----------------------------------

While the first run routed, we also placed and routed a netlist made with
``synth_ecp5 -nowidelut`` (35,963 LUT4 and no PFUMX or L6MUX21 cells,
against 36,580 LUT4, 3,085 PFUMX and 270 L6MUX21) on seeds 7 and 1 with the
same floorplan. Router1 took 79 and 74 minutes, no faster than on the
default netlist, and the runs met the right capture clock (133.16 and 133.74 MHz) but missed the
SDRAM clock (95.71 and 94.65 MHz). It was not adopted.
