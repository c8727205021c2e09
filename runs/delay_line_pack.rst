Delay line in front of the lane registers
=========================================

Before the training RTL was written we checked that nextpnr can put a DELAYF
in front of every lane's IDDRX2F, in the lane's own I/O logic cell, and that
the result routes and packs into a bitstream. The trial was a copy of
3411986 (the release 2.0 RTL) with a DELAYF per lane in ``capture_side``
(``DEL_MODE`` ``USER_DEFINED``, ``DEL_VALUE`` 0, ``A`` from the pad, ``Z``
into the IDDRX2F) and its ``LOADN``, ``MOVE`` and ``DIRECTION`` driven from
a free-running core-clock counter in ``bilge_top``, with the ``CFLAG``
outputs folded back into that counter so that nothing was pruned. The trial
change was not committed. It ran ``make synth``, ``make pack``, ``make pnr``
(seed 7, ``--placer static``) and ``make bitstream``.

Pack
----

nextpnr 0.11.1 merged each DELAYF with its IDDRX2F. The packer names each of
the 16 lane I/O logic cells after the DELAYF::

   Info: IOLOGIC component u_left.g_lane[0].u_delay connected to PIO Bel X0/Y50/PIOA
   Info: IOLOGIC component u_right.g_lane[7].u_delay connected to PIO Bel X126/Y83/PIOA

and the I/O logic count stays at 16 (``IOLOGIC 16 / 224``), as in release
2.0. In the routed netlist the cell ``left_lane[0]$tr_io$IOL`` at
``X0/Y50/IOLOGICA`` has ``MODE IDDRXN`` and ``IDDRXN.MODE IDDRX2``, its
``PADDI`` is the delayed lane, ``ECLK`` the left edge clock, ``RXDATA0`` to
``RXDATA3`` the four captured bits, and ``LOADN``, ``MOVE``, ``DIRECTION``
and ``CFLAG`` the counter bits and flag of the trial. The configuration of
tile ``MIB_R50C0:PICL0`` carries the same cell::

   word: IOLOGICA.DELAY.DEL_VALUE 0000000
   enum: IOLOGICA.IDDRXN.MODE IDDRX2
   enum: IOLOGICA.MODE IDDRXN
   enum: IOLOGICA.LOADNMUX LOADN

Route and bitstream
-------------------

The trial routed with every clock met and no hold violation logged; router1
took 2,952 s. ``ecppack --compress`` packed it into 1,355,202 bytes.

.. list-table::
   :header-rows: 1

   * - Clock (target, MHz)
     - Trial, seed 7
     - Release 2.0, seed 7
   * - core (60)
     - 69.98
     - 69.49
   * - SDRAM (100)
     - 117.04
     - 113.65
   * - bridge (60)
     - 99.16
     - 102.76
   * - left capture (125.625)
     - 289.18
     - 255.89
   * - right capture (125.625)
     - 190.80
     - 216.68

The trial does not time the path from the pad through the delay line to the
IDDRX2F, which nextpnr leaves out as it did before, and its control logic
is not the training unit. It shows only that the placement is legal and
that the cells pack.
