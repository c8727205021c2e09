Pin and bank plan
=================

The design sits in an LFE5U-85F, speed grade 8, in the CABGA554 package. The sixteen LVDS lanes and their two
forwarded clocks come in on the left and right banks, and the 3.3 V parts (SDRAM, USB FIFO chip, oscillator and
board reset) use the top and bottom banks. Every pin and pair below was taken from the Trellis database of the
package, and ``make pins-check`` checks the constraint file against that database and the port list of
``bilge_top``.

Banks
-----

====  ======  =====  =========  ======================================================
Bank  Side    VCCIO  Pins used  Contents
====  ======  =====  =========  ======================================================
0     top     3.3 V  31 of 32   oscillator, SDRAM address, clock and dq[15:0]
1     top     3.3 V  32 of 40   USB bridge, board reset, SDRAM dq[31:16]
3     right   2.5 V  18 of 48   right forwarded clock and lanes 8 to 15 (9 pairs)
4     bottom  3.3 V  11 of 14   SDRAM control, byte masks and bank address
6     left    2.5 V  18 of 48   left forwarded clock and lanes 0 to 7 (9 pairs)
2     right   -      0          not used
7     left    -      0          not used
8     bottom  -      0          configuration pins, not used
====  ======  =====  =========  ======================================================

The totals are 18 LVDS pairs (9 per side), 57 SDRAM pins, 15 bridge pins, the oscillator and the reset, which is
92 ports and 110 package pins. Banks 2 and 7 are left free so that the 2.5 V banks can be grown or moved later
without touching the 3.3 V side.

Lanes and forwarded clocks
--------------------------

Each side takes its forwarded 251.25 MHz clock on the true pin of a PCLK pair (PCLKT6_1 on the left, PCLKT3_1 on
the right), because the PCLK pins of a bank are the ones that reach its ECLKSYNCB over the dedicated edge-clock
path. A forwarded
clock placed on a GR_PCLK pin or an ordinary pin fails in nextpnr with "Unable to route edge clock source", and
``--allow-fabric-eclk`` is not used because its skew is not bounded. The lanes use the A (true) pins of the next
eight A/B pairs of the same bank, so every IDDRX2F of a side shares the bank's edge clock. All 18 inputs are
LVDS with the on-die 100 ohm differential termination (``DIFFRESISTOR=100``), so the board needs no termination
resistors. Only the true pin is named in the constraint file, and nextpnr takes the complement pin with it.

Three A/B pairs per side stay free (P2/P1, V1/U2 and V3/W1 on the left, P25/P26, V26/U25 and V24/W26 on the
right). The lane order follows the rows of the die from the clock pair outward, so lane 0 and lane 8 sit next to
their clocks.

Left side, bank 6, 2.5 V
~~~~~~~~~~~~~~~~~~~~~~~~

============  ===  ====  ==========  ========
Port          Pin  Pair  Function    Standard
============  ===  ====  ==========  ========
left_clock    H3   J3    PCLKT6_1    LVDS
left_lane[0]  K2   J1    GR_PCLK6_0  LVDS
left_lane[1]  L2   M1                LVDS
left_lane[2]  N1   N2                LVDS
left_lane[3]  P4   P5                LVDS
left_lane[4]  R4   T5                LVDS
left_lane[5]  V4   U5                LVDS
left_lane[6]  W4   V6                LVDS
left_lane[7]  T3   U3                LVDS
============  ===  ====  ==========  ========

Right side, bank 3, 2.5 V
~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ===  ====  ==========  ========
Port           Pin  Pair  Function    Standard
=============  ===  ====  ==========  ========
right_clock    H24  J24   PCLKT3_1    LVDS
right_lane[0]  K25  J26   GR_PCLK3_0  LVDS
right_lane[1]  L25  M26               LVDS
right_lane[2]  N26  N25               LVDS
right_lane[3]  P23  P22               LVDS
right_lane[4]  R23  T22               LVDS
right_lane[5]  V23  U22               LVDS
right_lane[6]  W23  V21               LVDS
right_lane[7]  T24  U24               LVDS
=============  ===  ====  ==========  ========

3.3 V banks
-----------

The 25 MHz oscillator drives ULC_GPLL1T_IN, a PLL input pin, and the USB chip's 60 MHz CLKOUT comes in on
PCLKT1_1, so both reach their clock trees without fabric routing. The SDRAM address, clock and data sit on the
top banks and its control group on the bottom bank, which holds only 14 pins. Outputs are LVCMOS33 with 8 mA drive
and fast slew. The two bidirectional buses (``sdram_dq`` and ``usb_data``) and the USB status inputs have weak
pull-ups, so they read as idle when the SDRAM is parked or the USB chip is unpowered. The reset input is pulled up
as well. It sits on bank 1 between the USB pins and the SDRAM data pins, close to the bridge and SDRAM reset
synchronizers at the top of the die. On the bottom bank (AA26) its routed path to the SDRAM reset synchronizer took
9.4 to 10.4 ns against the 10 ns bound of the crossing table (runs/pnr_final.rst).

Bank 0, top, 3.3 V
~~~~~~~~~~~~~~~~~~

=================  ===  ====  =============  ========
Port               Pin  Pair  Function       Standard
=================  ===  ====  =============  ========
osc_clock          A2   -     ULC_GPLL1T_IN  LVCMOS33
sdram_address[0]   B4   -                    LVCMOS33
sdram_address[1]   A4   -                    LVCMOS33
sdram_address[2]   D5   -                    LVCMOS33
sdram_address[3]   C5   -                    LVCMOS33
sdram_address[4]   E6   -                    LVCMOS33
sdram_address[5]   D6   -                    LVCMOS33
sdram_address[6]   C6   -                    LVCMOS33
sdram_address[7]   B6   -                    LVCMOS33
sdram_address[8]   A5   -                    LVCMOS33
sdram_address[9]   A6   -                    LVCMOS33
sdram_address[10]  A8   -                    LVCMOS33
sdram_address[11]  A9   -                    LVCMOS33
sdram_address[12]  B8   -                    LVCMOS33
sdram_clock        C8   -                    LVCMOS33
sdram_dq[0]        E8   -                    LVCMOS33
sdram_dq[1]        D8   -                    LVCMOS33
sdram_dq[2]        D9   -                    LVCMOS33
sdram_dq[3]        C9   -                    LVCMOS33
sdram_dq[4]        E10  -                    LVCMOS33
sdram_dq[5]        D10  -                    LVCMOS33
sdram_dq[6]        C10  -                    LVCMOS33
sdram_dq[7]        B10  -                    LVCMOS33
sdram_dq[8]        A10  -                    LVCMOS33
sdram_dq[9]        A11  -                    LVCMOS33
sdram_dq[10]       C11  -     GR_PCLK0_1     LVCMOS33
sdram_dq[11]       B11  -     GR_PCLK0_0     LVCMOS33
sdram_dq[12]       E11  -     PCLKT0_1       LVCMOS33
sdram_dq[13]       D11  -     PCLKC0_1       LVCMOS33
sdram_dq[14]       A12  -     PCLKT0_0       LVCMOS33
sdram_dq[15]       A13  -     PCLKC0_0       LVCMOS33
=================  ===  ====  =============  ========

Bank 1, top, 3.3 V
~~~~~~~~~~~~~~~~~~

============  ===  ====  ==========  ========
Port          Pin  Pair  Function    Standard
============  ===  ====  ==========  ========
usb_clock     E13  -     PCLKT1_1    LVCMOS33
usb_data[0]   D13  -     PCLKT1_0    LVCMOS33
usb_data[1]   D14  -     PCLKC1_0    LVCMOS33
usb_data[2]   C13  -     GR_PCLK1_0  LVCMOS33
usb_data[3]   C14  -     GR_PCLK1_1  LVCMOS33
usb_data[4]   B13  -                 LVCMOS33
usb_data[5]   B14  -                 LVCMOS33
usb_data[6]   A14  -                 LVCMOS33
usb_data[7]   A15  -                 LVCMOS33
usb_rxf_n     E14  -     PCLKC1_1    LVCMOS33
usb_txe_n     D16  -                 LVCMOS33
usb_rd_n      E16  -                 LVCMOS33
usb_wr_n      B16  -                 LVCMOS33
usb_oe_n      C16  -                 LVCMOS33
usb_siwu_n    A16  -                 LVCMOS33
reset_n       A17  -                 LVCMOS33
sdram_dq[16]  B17  -                 LVCMOS33
sdram_dq[17]  C17  -                 LVCMOS33
sdram_dq[18]  D17  -                 LVCMOS33
sdram_dq[19]  E17  -                 LVCMOS33
sdram_dq[20]  C18  -                 LVCMOS33
sdram_dq[21]  D18  -                 LVCMOS33
sdram_dq[22]  E19  -                 LVCMOS33
sdram_dq[23]  D19  -                 LVCMOS33
sdram_dq[24]  C19  -                 LVCMOS33
sdram_dq[25]  B19  -                 LVCMOS33
sdram_dq[26]  A18  -                 LVCMOS33
sdram_dq[27]  A19  -                 LVCMOS33
sdram_dq[28]  A21  -                 LVCMOS33
sdram_dq[29]  A22  -                 LVCMOS33
sdram_dq[30]  B21  -                 LVCMOS33
sdram_dq[31]  C21  -                 LVCMOS33
============  ===  ====  ==========  ========

Bank 4, bottom, 3.3 V
~~~~~~~~~~~~~~~~~~~~~

============  ====  ====  ========  ========
Port          Pin   Pair  Function  Standard
============  ====  ====  ========  ========
sdram_cke     AA22  -               LVCMOS33
sdram_cs_n    AA23  -               LVCMOS33
sdram_ras_n   AB24  -               LVCMOS33
sdram_cas_n   AA24  -               LVCMOS33
sdram_we_n    AB25  -               LVCMOS33
sdram_ba[0]   AA25  -               LVCMOS33
sdram_ba[1]   AE25  -               LVCMOS33
sdram_dqm[0]  AD25  -               LVCMOS33
sdram_dqm[1]  AF25  -               LVCMOS33
sdram_dqm[2]  AE26  -               LVCMOS33
sdram_dqm[3]  AD26  -               LVCMOS33
============  ====  ====  ========  ========

Clocks in the constraint file
-----------------------------

=============  =============  ============================================================
Port           Frequency      Derived by nextpnr
=============  =============  ============================================================
osc_clock      25 MHz         core clock (60 MHz) and SDRAM clocks (100 MHz) from the PLL
usb_clock      60 MHz         none
left_clock     251.25 MHz     left edge clock, and 125.625 MHz from the left CLKDIVF
right_clock    251.25 MHz     right edge clock, and 125.625 MHz from the right CLKDIVF
=============  =============  ============================================================

nextpnr carries the port frequencies through ECLKSYNCB, CLKDIVF and EHXPLLL, so the constraint file names no
internal net. The bank supplies are written as ``BANK`` commands, which nextpnr ignores and the pin check reads.
Note that nextpnr writes no VCCIO setting for banks 3 and 6, because they hold only inputs, so their 2.5 V supply
comes from the board alone.
