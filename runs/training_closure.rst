Place and route with eye training
=================================

The third release adds a DELAYF in front of every lane's IDDRX2F, one eye
training unit per side and the training register page. We placed and routed
the RTL of dadc195 (the training units, the register page and the lane link
enable with its 64 clean blocks) on the committed seed 7 and on seeds 1, 2
and 3 with ``make pnr-seeds`` in a working clone at bc3caac, whose RTL is
that of dadc195, then ran ``make crossing-check CROSSING_SEEDS="7 1 2 3"``,
``make routing-load``, ``make bitstream`` and ``make utilization`` on the
result. The four seeds ran side by side while up to four testbench runs
shared the machine, so the router1 times are those of a loaded machine, as
in the release runs. This is not the release 3.0 closure: the training
register page changed after dadc195 (a refusal now looks at the lanes inside
the link width), and the release run places and routes the final RTL again.

Every clock and hold
--------------------

Every clock meets its target on all four seeds and nextpnr logs no hold
violation. The worked-out hold slack is at least 0.090 ns on every clock of
every seed, from a deskew FIFO RAM address as in release 2.0::

    domain             target      seed7      seed1      seed2      seed3
    core               60.000      69.68      68.33      65.89      64.99
    sdram             100.000     110.74     110.95     113.79     113.95
    bridge             60.000      99.03      94.82      89.22      90.90
    capture_left      125.625     318.37     235.85     292.74     292.74
    capture_right     125.625     181.06     166.67     246.31     174.46
    router1 s                     3858.3     5256.6     3211.8     4930.9
    result                          pass       pass       pass       pass
    committed seed meets every target, 3 of 3 other seeds meet every target

Against release 2.0 (MHz, router1 in seconds):

.. list-table::
   :header-rows: 1

   * - Clock
     - seed 7
     - seed 1
     - seed 2
     - seed 3
   * - core
     - 69.49 / 69.68
     - 67.69 / 68.33
     - 72.06 / 65.89
     - 72.42 / 64.99
   * - SDRAM
     - 113.65 / 110.74
     - 108.97 / 110.95
     - 115.86 / 113.79
     - 111.38 / 113.95
   * - bridge
     - 102.76 / 99.03
     - 99.80 / 94.82
     - 99.02 / 89.22
     - 96.85 / 90.90
   * - right capture
     - 216.68 / 181.06
     - 172.68 / 166.67
     - 189.43 / 246.31
     - 171.85 / 174.46
   * - router1
     - 2,867 / 3,858
     - 6,019 / 5,257
     - 3,628 / 3,212
     - 3,347 / 4,931

The core clock's worst path is still the deskew read entry into the
mapping's ``follow_twice`` (14.35 to 15.39 ns of 16.67 ns, 11.95 ns of it
routing on seed 7), which training does not touch. Seeds 2 and 3 lost 6 to
7 MHz there against release 2.0 and seed 1 gained a little, so the spread
comes from the placement, not from the new logic. The least margin of any
clock is 0.97 ns, the SDRAM clock on seed 7.

No seed took over 90 minutes in router1. Seed 1 was again the slowest, at
5,257 s (88 minutes) against 6,019 s in release 2.0.

Delay line and crossings
------------------------

The 16 DELAYF cells merge into the lanes' I/O logic cells as in the early
trial (runs/delay_line_pack.rst), named after the DELAYF by the packer::

    Info: IOLOGIC component u_right.g_lane[7].u_delay connected to PIO Bel X126/Y83/PIOA
    Info: IOLOGIC component u_left.g_lane[6].u_delay connected to PIO Bel X0/Y80/PIOA

The crossing check passes on all four seeds with the delay control row,
core clock into each lane's I/O logic cell, bounded by one core period::

    seed 7: pin_paths: PASS, 0 failures; crossing_check: PASS, 0 failures; worst reset release slack 3.642 ns at sdram_dqm[3] (sdram, 68 I/O cells bounded)
    seed 1: pin_paths: PASS, 0 failures; crossing_check: PASS, 0 failures; worst reset release slack 3.631 ns at sdram_dqm[3] (sdram, 68 I/O cells bounded)
    seed 2: pin_paths: PASS, 0 failures; crossing_check: PASS, 0 failures; worst reset release slack 2.823 ns at sdram_dqm[3] (sdram, 68 I/O cells bounded)
    seed 3: pin_paths: PASS, 0 failures; crossing_check: PASS, 0 failures; worst reset release slack 3.660 ns at sdram_ba[1] (sdram, 68 I/O cells bounded)

The seed 7 result packs into a bitstream of 1,420,901 bytes (compressed),
against 1,349,306 in release 2.0.

Size
----

The synthesized design grew from 36,474 to 39,513 LUT4 and from 29,341 to
31,458 flip-flops, with 131 block RAMs as before. By cell name the lane
capture unit, which now holds the two training units and the register page,
went from 251 to 3,438 LUT4, while the lane receivers went from 14,804 to
12,930. Cell names move logic between units, so only the total is firm. Out
of context the training unit takes 956 LUT4 and 907 flip-flops a side and
reaches 126.14 MHz against its 80 MHz target (``make ooc-eye_training``,
worst path from the sweep tap into a lane's run decision, 12 levels), and
the register page reaches 183.65 MHz (``make ooc-training_registers``).

Routing load
------------

``make routing-load`` on the four seeds::

    seed   interconnect wires   mean a tile   most   tiles at 57/58 or more
    7      335,986              31.9          64     331
    1      330,942              30.9          63     518
    2      333,226              31.6          64     251
    3      335,755              32.0          64     359

As in release 2.0 the most loaded tiles hold mostly trace capture and mapping
cells.

Where router1 spends its time on seed 1
---------------------------------------

``make router-ripups RIPUP_SEED=1`` ran router1 once more on seed 1 with
``--debug-router`` and counted every ``ripup wire`` line of the debug
output by batch of iterations and by region of 16 x 16 tiles. It ran twice
(the second time at 913f9e4, whose script gives a progress row's batch the
ripups seen before it). Both runs took the same 710,365 iterations as the
seed's own run, with the same progress rows and the same 265,404 wire
ripups, so it is the same route; router1 took 4,968 and 4,124 s there
against 5,257 s in the seed's own run, on a machine less loaded. The second
run, every other row::

           iterations  seconds arcs left  w/ripup wire ripups  busiest 16x16 regions (x,y: ripups)
           0-50000          32    178773     5138        5877  48,64: 710, 32,64: 645, 64,48: 474
       100000-150000       149    125279    10805       12071  32,64: 1731, 48,64: 1423, 32,80: 834
       200000-250000       436     85735    14471       16419  48,64: 2692, 48,32: 2578, 32,64: 2527
       300000-350000       988     57755    17540       19686  48,64: 2935, 48,32: 2818, 32,64: 2018
       400000-450000      1542     30783    18725       20964  48,32: 3759, 48,64: 3509, 32,64: 2007
       500000-550000      2258     18059    21853       24435  48,32: 4668, 48,64: 2996, 64,32: 2343
       600000-650000      3456      9977    22642       24986  48,32: 4286, 48,64: 2546, 32,32: 1986
       650000-700000      4072      7221    24653       27198  48,32: 6611, 64,32: 3270, 48,64: 2761

    router1 4124.4 s, 710365 iterations, 265404 wire ripups on 8020 tiles, 0 net ripups
    most ripped-up tiles: X57/Y41 322, X58/Y47 319, X59/Y45 318, X58/Y45 314, X57/Y47 309, X46/Y69 306
    wire kinds ripped up in the last quarter: H02E 12250, V02S 11989, V02N 11071, H02W 11031, V06S 5931

Router1 spends about three quarters of its time after iteration 350,000, when fewer
than 45,000 arcs are left: each batch of 50,000 iterations then routes
about 20,000 to 25,000 arcs by ripping up others, so the queue shrinks by
only 3,000 to 6,000 arcs a batch, and every arc takes longer to route as
the search crosses congested tiles (1 s per 1,000 iterations at the start,
10 to 20 s at the end). From then on the busiest region is x 48 to 63,
y 32 to 47, between EBR rows 22 and 46. Of the 2,626 placed cells there,
2,328 belong to trace capture, and 1,334 of those to the per-lane event
FIFOs, which hold 4,832 LUT4 in flip-flops and logic; the second region,
x 48 to 63, y 64 to 79, holds the mapping and the history. The ripped-up
wires are mostly the short two-tile wires (V02, H02), so the conflict is
local, between cells packed close together, not on long lines. The debug
output has no ``ripup net`` line.

Not run
-------

The out-of-context build of the other units, ``make usb-pins`` and the
hold figures of the USB pin flow were not run on this RTL. Timing of the
DELAYF tap and of the IDDRX2F capture is not in nextpnr's report, so the
lane budget stays a worked budget (timing document, LVDS lanes).
