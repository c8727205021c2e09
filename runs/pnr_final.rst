Place and route of the final RTL
================================

This record covers the place-and-route runs of the RTL as it stands since
ac9a75a (the SDRAM discard and power-up changes, the packer written for
Icarus and the per-slice history register are all in), on the committed
seed 7 and on seeds 1, 2 and 3. Every run uses nextpnr-ecp5 0.11.1,
``--placer static``, router1 and the pre-place floorplan of
``scripts/floorplan.py``. The netlist is ``make synth`` at 56b0610, whose
RTL is that of ac9a75a.

Netlist
-------

``make utilization`` on that netlist, by cell name, against the estimates
of the requirements (estimates, neither padded nor cut)::

    unit                                                              LUT4    est.  CCU2C      FF  EBR est. LUT RAM
    Lane capture and gearing                                           184    2400     28     677    0    0      64
    Block lock, decode, descrambler, ordered sets and lane state     12801   28800    561    6802    0    0       0
    Deskew and skip FIFOs                                             1184    7200    708    2713   32   32       0
    Width control and lane mapping                                    5343    6000    157    3241    0    0       0
    Trace trigger, history, packing                                  13673    3500    973   12881   94   72       0
    SDRAM controller                                                  1718    1500    240    1387    5    4       0
    Bridge, register bus, counters                                    1603    2500    228    1325    0    6      64
    other                                                               74       0      9      86    0    0       0
    total                                                            36580   51900   2904   29112  131  114     128

After packing, nextpnr reports 45,410 of 83,640 logic cells (54%), 28,963
flip-flops (34%), 131 of 208 DP16KD (62%) and 128 LUT-RAM write cells.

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

ROUND3

Synthesis without wide multiplexers
-----------------------------------

While the first run routed, we also placed and routed a netlist made with
``synth_ecp5 -nowidelut`` (35,963 LUT4 and no PFUMX or L6MUX21 cells,
against 36,580 LUT4, 3,085 PFUMX and 270 L6MUX21) on seeds 7 and 1 with the
same floorplan. Router1 took 79 and 74 minutes, no faster than on the
default netlist, and the runs met the right capture clock (133.16 and 133.74 MHz) but missed the
SDRAM clock (95.71 and 94.65 MHz). It was not adopted.
