Receive aligner interface
=========================

The device is seen through three interfaces: sixteen LVDS lanes with two
forwarded clocks, the SDRAM pins, and an FT245-style synchronous USB FIFO
through which the host reads and writes 32-bit registers. Inside the device
the aligner subsystem puts out one column slot every 8 core cycles. This
document gives what is seen at each of them, and the outcome wherever two
requests can meet on one address or resource.

Top-level ports
---------------

Pins are listed from bit 0 upward. The LVDS ports name the true pin of each
pair, and the complement pins are given in the pin and bank plan.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Pins
     - Bank
     - Standard
     - Clock
   * - ``osc_clock``
     - in
     - A2
     - 0
     - LVCMOS33
     - 25 MHz oscillator, PLL input
   * - ``reset_n``
     - in
     - A17
     - 1
     - LVCMOS33, pull-up
     - asynchronous, active low
   * - ``left_clock``
     - in
     - H3
     - 6
     - LVDS
     - 251.25 MHz forwarded DDR clock
   * - ``left_lane[7:0]``
     - in
     - K2 L2 N1 P4 R4 V4 W4 T3
     - 6
     - LVDS
     - both edges of ``left_clock``
   * - ``right_clock``
     - in
     - H24
     - 3
     - LVDS
     - 251.25 MHz forwarded DDR clock
   * - ``right_lane[7:0]``
     - in
     - K25 L25 N26 P23 R23 V23 W23 T24
     - 3
     - LVDS
     - both edges of ``right_clock``
   * - ``usb_clock``
     - in
     - E13
     - 1
     - LVCMOS33
     - 60 MHz CLKOUT of the USB chip
   * - ``usb_data[7:0]``
     - inout
     - D13 D14 C13 C14 B13 B14 A14 A15
     - 1
     - LVCMOS33, pull-up
     - ``usb_clock``
   * - ``usb_rxf_n``
     - in
     - E14
     - 1
     - LVCMOS33, pull-up
     - ``usb_clock``
   * - ``usb_txe_n``
     - in
     - D16
     - 1
     - LVCMOS33, pull-up
     - ``usb_clock``
   * - ``usb_rd_n``
     - out
     - E16
     - 1
     - LVCMOS33
     - ``usb_clock``
   * - ``usb_wr_n``
     - out
     - B16
     - 1
     - LVCMOS33
     - ``usb_clock``
   * - ``usb_oe_n``
     - out
     - C16
     - 1
     - LVCMOS33
     - ``usb_clock``
   * - ``usb_siwu_n``
     - out
     - A16
     - 1
     - LVCMOS33
     - held high
   * - ``sdram_clock``
     - out
     - C8
     - 0
     - LVCMOS33
     - 100 MHz, 180 degrees after the SDRAM domain clock
   * - ``sdram_cke``
     - out
     - AA22
     - 4
     - LVCMOS33
     - ``sdram_clock``
   * - ``sdram_cs_n``
     - out
     - AA23
     - 4
     - LVCMOS33
     - ``sdram_clock``
   * - ``sdram_ras_n``
     - out
     - AB24
     - 4
     - LVCMOS33
     - ``sdram_clock``
   * - ``sdram_cas_n``
     - out
     - AA24
     - 4
     - LVCMOS33
     - ``sdram_clock``
   * - ``sdram_we_n``
     - out
     - AB25
     - 4
     - LVCMOS33
     - ``sdram_clock``
   * - ``sdram_ba[1:0]``
     - out
     - AA25 AE25
     - 4
     - LVCMOS33
     - ``sdram_clock``
   * - ``sdram_address[12:0]``
     - out
     - B4 A4 D5 C5 E6 D6 C6 B6 A5 A6 A8 A9 B8
     - 0
     - LVCMOS33
     - ``sdram_clock``
   * - ``sdram_dqm[3:0]``
     - out
     - AD25 AF25 AE26 AD26
     - 4
     - LVCMOS33
     - ``sdram_clock``
   * - ``sdram_dq[31:0]``
     - inout
     - E8 D8 D9 C9 E10 D10 C10 B10 A10 A11 C11 B11 E11 D11 A12 A13 (bank
       0), B17 C17 D17 E17 C18 D18 E19 D19 C19 B19 A18 A19 A21 A22 B21 C21
       (bank 1)
     - 0, 1
     - LVCMOS33, pull-up
     - ``sdram_clock``

Banks 3 and 6 run at 2.5 V and every LVDS input has the on-die 100 ohm
differential termination. Banks 0, 1 and 4 run at 3.3 V, and every output
there drives 8 mA with fast slew.

The lanes are sampled on both edges of their side's forwarded clock. Each lane
passes a delay line of 128 taps on its way in, and the eye training of its
side sets the tap (receive aligner specification, Lane input delay and eye
training), so a lane's data may arrive at any phase of its clock. The
forwarded clocks take no delay. The far end's rate may differ from the
oscillator by up to 100 ppm. A side whose clock stops is taken down about 20
core cycles later and its lanes drop out of the link.

Every SDRAM output except ``sdram_clock`` leaves an I/O-cell register at the
rising edge of the SDRAM domain clock, and ``sdram_dq`` is sampled by an
I/O-cell register at the same edge. ``sdram_clock`` is that clock delayed by
180 degrees, so the SDRAM samples each command and write word in the middle of
its cycle. ``sdram_cke`` is low from configuration until the first power-up
sequence starts and high from then on, also through later resets of the SDRAM
domain. From the second SDRAM clock edge after the SDRAM domain reset is
asserted until two edges after it ends, CS# is high (INHIBIT), ``sdram_ba``
and ``sdram_address`` are zero, every byte is masked and ``sdram_dq`` is not
driven. The pins change only at clock edges, also when the reset begins. After
the reset the controller runs the power-up sequence of the receive aligner
specification (SDRAM controller), without its 200 µs wait when the SDRAM has
been configured before. The pins then carry only NOP, ACTIVE, READ, WRITE,
PRECHARGE and AUTO REFRESH, never auto precharge or BURST TERMINATE.
``sdram_dq`` is driven only during the 8 cycles of a write burst, with DQM
high on the words that are not written.

Nextpnr does not time the lane pins into the IDDRX2F. The lane budget of the
timing budgets and clock crossings document stands in for it (LVDS lanes and
forwarded clocks). The USB FIFO pin paths are checked after routing by
``make crossing-check`` against the bounds of the USB budget in that
document (USB FIFO bridge).

Column output
-------------

The aligner subsystem (module ``aligner``) puts out one column slot every 8
core cycles on these signals. There is no ready input.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``column_strobe``
     - 1
     - one-cycle pulse at the start of every slot, also with no link
   * - ``column_valid``
     - 1
     - a column is present in this slot
   * - ``column_kind``
     - 2
     - 0 data (columns 4 to 1,023), 1 ordered set (columns 0 to 2), 2 skip
       (column 3), 3 no link
   * - ``column_width``
     - 3
     - width code, 0 for 1 lane up to 4 for 16 lanes
   * - ``column_lane_valid``
     - 16
     - logical lane *l* holds a block (*l* below the width and its physical
       lane joined)
   * - ``column_lane_control``
     - 16
     - the block of logical lane *l* is a control block
   * - ``column_payload``
     - 16 x 64
     - payload of logical lane *l* at bits 64\ *l* + 63 to 64\ *l*, zero
       where the lane is not valid
   * - ``column_lane_status``
     - 16 x 4
     - by physical lane: bits 1 to 0 lane state (0 DOWN, 1 LOCKED,
       2 ALIGNED), bit 2 error flag of the lane's block, bit 3 missing (lane
       not joined in this column)
   * - ``column_sequence``
     - 10
     - column number within the metaframe
   * - ``column_metaframe``
     - 10
     - metaframe sequence number from the markers

Every ``column_*`` signal changes in the cycle of ``column_strobe`` and then
holds for the 8 cycles of the slot. Data payload is descrambled and control
payload is de-inverted. A repeated skip shows ``column_sequence`` 3 in two
slots, and a deleted skip is followed directly by column 4. The error flag
is set for an invalid sync header, an invalid ordered set, or a data block
seen while the lane's descrambler is unconfirmed. It is never set on a
missing lane.

USB FIFO timing
---------------

Every USB pin is driven and sampled on the rising edge of ``usb_clock``,
and every one of them sits in a register of its I/O cell: RD#, WR#, OE# and
SIWU# in output registers, RXF# and TXE# in input registers, and the bus in
a bidirectional cell with registers for its output, its enable and its
input. No logic sits between a register and its pad, and the ten inputs
pass the cell's fixed input delay of 127 taps before their registers (timing
budgets and clock crossings document, USB FIFO bridge). The bridge therefore
learns whether a byte moved at an edge only in the cycle after that edge,
and it works from that delayed view in both directions. While the bridge is
in reset, RD#, WR#, OE# and SIWU# are high and the bus is not driven. OE#
goes low at the first edge after the reset and RD# can follow at the next.

The chip's behaviour is that of the FT232H data sheet (section 4.4, FT245
Synchronous FIFO Interface Mode Description, and the pin descriptions of
section 3.5.2). A byte moves
at every rising edge of CLKOUT at which RD# and RXF# are both low, or WR#
and TXE# are both low, and OE# must have been low for one clock before RD#
goes low. The data sheet says nothing on how long TXE# stays high once it
rises. We assume that TXE#, once high at an edge, is also high at the next
edge, and the bridge keeps the byte order only if the chip obeys this rule.
It has to be confirmed on the board.

Receive
    The bridge holds OE# low whenever it is not sending. It asserts RD#
    only when OE# has been low at the previous edge. A byte is taken at
    every edge where RD# and RXF# are both low. The taken bytes go into a
    four-byte receive buffer that the command parser reads, and RD# stays
    low as long as the buffer can hold every byte that may already be on
    its way. The bridge therefore reads ahead of the parser, by at most four
    bytes, and may take bytes of the next command before it answers the
    current one. Those bytes are kept and parsed in order.

Transmit
    To send, the bridge raises OE# and RD# together, and from the next edge
    drives the bus. Answer bytes go through a four-byte transmit buffer,
    and while TXE# stays low the bridge offers a new byte at every edge,
    before it knows whether the chip took the one before. When it sees that
    a byte was refused, it offers that byte again at the next edge and goes
    on from there. The byte it had offered behind the refused one met TXE#
    high as well, because of the chip rule above, so nothing overtakes the
    refused byte. A new byte goes out behind one whose fate is still open
    only if TXE# was low at the last edge, so after TXE# has been high the
    bridge leaves WR# high for one edge. At the edge after it has seen the
    last byte of an answer taken, the bridge releases the bus and lowers
    OE#.

The table shows a register read answer (``00 B7 D6 00 01``) whose second
byte meets TXE# high at two edges, as the chip sees the pins at each edge.
The bridge raised OE# just after edge 0 and has driven the bus since just
after edge 1, so the chip sees WR# low for the first time at edge 2.
``make unit-bridge`` checks this sequence edge by edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - TXE#
     - WR#, bus
     - Result
   * - 2
     - low
     - low, ``00``
     - taken
   * - 3
     - high
     - low, ``B7``
     - refused
   * - 4
     - high
     - low, ``D6``
     - refused, offered before the refusal of ``B7`` was seen
   * - 5
     - low
     - low, ``B7``
     - taken
   * - 6
     - low
     - high
     - none, because TXE# was high at edge 4 when ``B7`` went out
   * - 7
     - low
     - low, ``D6``
     - taken
   * - 8
     - low
     - low, ``00``
     - taken
   * - 9
     - low
     - low, ``01``
     - taken, the last byte
   * - 10
     - any
     - high
     - OE# still high. The bridge has seen ``01`` taken and releases the
       bus and lowers OE# after this edge.
   * - 11
     - any
     - high
     - OE# low, and RD# can be low at the next edge

SIWU# is held high. Received bytes can move at every edge. Answer bytes
move at every edge at which TXE# is low, except for one edge after every
stretch of TXE# high. A block read of 65,536 words with TXE# always low
moved 1.0000 bytes per cycle, which is 60 MB/s (``make unit-bridge`` at
c0b3dfe). The first command byte after an answer can be taken at the third
edge after the edge that took the last answer byte.

USB command protocol
--------------------

The host sends commands as bytes, and the bridge runs them one at a time and
answers each before it starts the next. The host may queue several commands
in the chip. The bridge reads at most four bytes ahead of the command it is
running and parses them in order.

.. list-table::
   :header-rows: 1

   * - Command
     - Bytes from the host
     - Answer
   * - write
     - ``57``, address 15 to 8, address 7 to 0, data 31 to 24, data 23 to 16,
       data 15 to 8, data 7 to 0
     - status
   * - read
     - ``52``, address 15 to 8, address 7 to 0
     - status, then data 31 to 24 down to data 7 to 0 (zero unless the
       status is 00)
   * - block read
     - ``54``, word address 23 to 16, 15 to 8, 7 to 0, count 15 to 8, 7 to
       0 (0 means 65,536)
     - count words of 4 bytes, each 31 to 24 first, then status
   * - sync
     - ``53 59 4E 43`` ("SYNC")
     - ``E0``

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - ``00``
     - done
   * - ``01``
     - target domain in reset, or reset during the access (see below and
       Block read)
   * - ``02``
     - bad address, or a write to an address that cannot be written. The
       access has no effect.
   * - ``03``
     - unknown opcode, which is dropped, or ``53`` not followed by the rest
       of ``SYNC``
   * - ``04``
     - refused: a lane of the side is inside the link width, or the side is
       training, or its capture is down. The write has no effect. Only
       TRAIN_CONTROL and TAP_WRITE writes are answered ``04`` (Training
       registers).
   * - ``E0``
     - SYNC seen at a command boundary
   * - ``E5``
     - resynchronized after a bridge reset

Addresses 0x0000 to 0x7FFF go to the core domain, 0x8000 to 0xBFFF to the
SDRAM domain and 0xC000 to 0xFFFF stay in the bridge. An access to the core
or SDRAM domain crosses with a toggle handshake. It is started only while
that domain and its crossing are out of reset, and answered ``01`` at once
otherwise, without being executed. When the domain is reset while the bridge
waits for it, the answer is also ``01``. A read then returns zero data, while
a write may or may not have been executed before the reset. An access that
completes in the same cycle as the reset is seen gets its normal answer.

A ``53`` at a command boundary starts a SYNC. If one of the next three bytes
breaks the match, the bridge answers ``03`` and takes that byte as the next
opcode. Inside the address and data bytes of a command, the bytes
``53 59 4E 43`` are ordinary data.

After a bridge reset the bridge answers nothing and discards every byte until
the last four bytes it received are ``53 59 4E 43``, wherever they fall, and
then answers ``E5``. The board reset also resets the bridge, so the host opens
every session with SYNC and gets ``E5``. When an answer does not come, the
host must likewise send SYNC and wait for ``E5`` (the bridge was reset) or
``E0`` (it was not). Bytes received before that answer are discarded. The
access that got no answer may or may not have been executed, so the host reads
back anything that it needs to know.

Block read
~~~~~~~~~~

A block read returns SDRAM words from the given word address upward, the
address wrapping at 2\ :sup:`24`. The bridge sends the request to the SDRAM
domain through the readout crossing and then takes the words from the
readout FIFO as the SDRAM controller fills it. It sends every word as soon
as it has one, so a block read is answered at the rate of the USB chip while
the SDRAM keeps ahead. The status byte comes after the last word. It is
``00`` when every word came from the SDRAM, and ``01`` when the SDRAM domain
was in reset at the start or was reset before the last word reached the
bridge. The words from the reset on are sent as zero, so the answer always
has count x 4 + 1 bytes. A reset after the last word has reached the bridge
does not change the status.

A block read is one command like the others. The bridge answers it whole
before it parses the next command, and the host can queue commands behind
it. A block read returns what the SDRAM holds when each burst is read, so a
trace word that has not yet been written to the SDRAM is not seen. The
bridge waits for every word for as long as the SDRAM domain is out of
reset, so a controller that stops delivering words holds the bridge until
the SDRAM domain or the board is reset. The host cannot ask for either over
USB while the bridge waits.

Register map
------------

Registers are 32 bits wide at 16-bit word addresses. Only CONTROL,
HISTORY_INDEX, the trace registers 0x0040 to 0x0047 (0x0043 excepted),
TRAIN_CONTROL, TRAIN_CONFIG, TAP_WRITE, READ_ADDRESS, WRITE_HOLD and
RESET_CONTROL can be written. Any other write, a read of RESET_CONTROL,
TRAIN_CONTROL or TAP_WRITE and a read of an address not listed are answered
``02`` and have no effect. Every register that can be written and read reads
zero after a reset of its domain, except TRAIN_CONFIG, which only the board
reset sets, and then to its reset values (Training registers). The link
counters (0x0003 to 0x0007) and the lane counters are 32 bits and wrap, and
they are cleared by CONTROL bit 0 and by a core reset. CONTROL bit 0 does not
clear the trace or SDRAM-domain counters.

Core domain
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - R
     - 0xB1D6E001
   * - 0x0001
     - LINK_STATUS
     - R
     - bits 2 to 0 width code, 3 link up (columns being read), 4 left clock
       running, 5 right clock running, 31 to 16 joined lanes by physical
       lane. The joined bits follow bits 3 to 0 by one core cycle, so a read
       in the cycle that the link starts shows it up with no lane joined.
   * - 0x0002
     - CONTROL
     - RW
     - bit 0 clear the link and lane counters, 1 freeze history, 8 reset
       the bridge domain, 9 reset the left capture side, 10 reset the right
       capture side. Bits 0, 8, 9 and 10 act once per write and read as zero.
       Every write sets the freeze to its bit 1, and a trace ARM clears it.
       Bit 1 reads back this freeze only, not the one that a trace trigger
       sets.
   * - 0x0003
     - COLUMN_COUNT
     - R
     - column slots emitted with a column present
   * - 0x0004
     - SKIP_DELETED
     - R
     - skip columns deleted
   * - 0x0005
     - SKIP_REPEATED
     - R
     - skip columns repeated
   * - 0x0006
     - WIDTH_CHANGES
     - R
     - announced changes of width or lane numbers taken. A map that follows
       two agreeing markers is not counted here (lane counter 6 counts
       those markers).
   * - 0x0007
     - LINK_DOWN_COUNT
     - R
     - times the read controller lost its last lane
   * - 0x0010 + *p*
     - LANE_STATUS *p*
     - R
     - bits 1 to 0 lane state, 2 joined, 7 to 3 logical number from the map
       (31 when not mapped), 10 to 8 width code of the lane's markers (the
       confirmed value once its markers are confirmed, the last good marker
       before that, 0 while DOWN). The state is the lane receiver's, also
       while training holds the lane out of the link.
   * - 0x0020
     - HISTORY_INDEX
     - RW
     - bits 9 to 0, history slot shown at HISTORY_WORD
   * - 0x0021
     - HISTORY_WRITE
     - R
     - bits 9 to 0, slot the history writes next
   * - 0x0100 + 16\ *p* + *k*
     - lane *p* counter *k*
     - R
     - *k* from 0 to 7 as below, *k* from 8 to 15 answer ``02``
   * - 0x0040 to 0x004F
     - trace registers
     - RW, R
     - see Trace registers below
   * - 0x0400 + *w*
     - HISTORY_WORD *w*
     - R
     - *w* from 0 to 44, bit *i* is bit 32\ *w* + *i* of the slot at
       HISTORY_INDEX. Word 44 holds slot bits 1,439 to 1,408.
   * - 0x0800 to 0x08FF
     - training registers
     - W, RW, R
     - see Training registers below

The slot layout is given in the receive aligner specification (History
store).

.. list-table::
   :header-rows: 1

   * - *k*
     - Lane counter
     - Counts
   * - 0
     - sync errors
     - invalid sync headers while locked
   * - 1
     - lock losses
     - 16 invalid sync headers in one window of 64 blocks
   * - 2
     - BIP bit errors
     - BIP-8 bits in error over the checked markers
   * - 3
     - markers checked
     - markers whose BIP-8 was checked
   * - 4
     - marker errors
     - damaged markers at the expected position
   * - 5
     - seed errors
     - seeds that did not match the running descrambler
   * - 6
     - map mismatches
     - damaged or disagreeing markers of a joined lane at an alignment
       column without a change, the second of two agreeing markers that the
       map then follows included, and joins turned away there
   * - 7
     - missing blocks
     - times the lane left the link other than at the mapping's request

A lane's counters count nothing while its link enable is low, which is while
its side trains, until the link starts at power-up, and while the lane has
failed training, so the error ratios count traffic only (receive aligner
specification, Lane input delay and eye training).

Trace registers
~~~~~~~~~~~~~~~

The trace registers sit in the core domain at 0x0040 to 0x005F. Addresses
in that window that are not listed answer ``02``, as does a write to a
register that can only be read. The capture itself is described in the
receive aligner specification (Trace capture).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0040
     - TRACE_CONTROL
     - RW
     - bit 0 ARM, 1 STOP, 2 TRIGGER, 4 mode (0 lane, 1 event), 5 wrap (1
       wrap the live region, 0 stop when it is full), 12 to 8 trigger
       enables (8 lock loss, 9 BIP error, 10 width change, 11 ordered set,
       12 pattern), 17 to 16 ordered-set kind for the trigger (0 marker, 1
       seed, 2 status/control, 3 skip). Bits 0, 1 and 2 act once per write
       and read as zero. The other fields are taken when ARM acts.
   * - 0x0041
     - TRACE_LANES
     - RW
     - bits 3 to 0, 7 to 4, 11 to 8 and 15 to 12 the logical lanes of
       lane-mode records 0, 1, 2 and 3, bits 19 to 16 the logical lane of
       the pattern trigger, bit 20 lane count (0 three records per unit, 1
       four). With bit 20 clear, bits 15 to 12 are ignored.
   * - 0x0042
     - TRACE_EVENT_LANES
     - RW
     - bits 15 to 0, physical lanes whose lane events and ordered sets can
       fire the trigger
   * - 0x0044, 0x0045
     - TRACE_PATTERN_LOW, HIGH
     - RW
     - pattern bits 31 to 0 and 63 to 32
   * - 0x0046, 0x0047
     - TRACE_MASK_LOW, HIGH
     - RW
     - mask bits 31 to 0 and 63 to 32
   * - 0x0048
     - TRACE_STATUS
     - R
     - bits 1 to 0 state (0 IDLE, 1 ARMED, 2 CAPTURING, 3 STOPPED), 4 mode
       in use, 5 wrap in use, 6 four-lane units in use (the lane count
       taken at the last ARM), 13 to 8 the enabled sources that fired at the
       trigger (8 to 12 as the enables, 13 the register write), 16 history
       sent, 17 ARM pending
   * - 0x0049
     - TRACE_TRIGGER_POSITION
     - R
     - slots from ARM to the trigger slot, the first slot after ARM being 0
   * - 0x004A
     - TRACE_TRIGGER_COLUMN
     - R
     - bits 9 to 0 column sequence, 19 to 10 metaframe, 20 column valid of
       the trigger slot, 31 to 22 its history index (the newest slot kept)
   * - 0x004B
     - TRACE_DROPPED
     - R
     - lane-mode units or event-mode records dropped since ARM
   * - 0x004C
     - TRACE_LIVE_SLOTS
     - R
     - slots that the live path has handled since the trigger, taken or
       dropped, which is also the number of the last live slot
   * - 0x004D
     - TRACE_HISTORY_WORDS
     - R
     - 64-bit words pushed into the history FIFO since ARM
   * - 0x004E
     - TRACE_LIVE_WORDS
     - R
     - 64-bit words pushed into the live FIFO since ARM
   * - 0x004F
     - TRACE_HISTORY_SLOTS
     - R
     - slots in the history stream, 0 to 1,024, set at the trigger and
       cleared by ARM

The state moves from IDLE to ARMED at ARM, to CAPTURING at the trigger and
to STOPPED at STOP. STOP in ARMED returns to IDLE, and STOP in IDLE or
STOPPED does nothing. ARM acts in any state. It clears the trace counters,
the sources and the history-sent bit, releases the history (also the
CONTROL freeze) and takes the settings that the capture uses: mode, wrap,
the trigger enables and the ordered-set kind of TRACE_CONTROL, TRACE_LANES,
TRACE_EVENT_LANES, the pattern and the mask. A setting written later reads
back as written and acts from the next ARM, so the lanes and the lane
count of the live units and of the history drain never change within a
capture, and a pattern written one half at a time never fires the trigger on
a mix of old and new halves. While the history drain of the
last capture runs, ARM waits with TRACE_STATUS bit 17 set and acts when the
drain has pushed its last word. TRACE_TRIGGER_POSITION and
TRACE_TRIGGER_COLUMN keep the values of the last trigger until the next one.
A write with both ARM and STOP set is an ARM. TRIGGER counts only in ARMED or
while an ARM waits, and a TRIGGER written together with ARM fires on the
first slot after that ARM.

The table gives the state after a TRACE_CONTROL write for every combination
of its action bits. "Fires" means that the register trigger fires on the
first slot that starts after the write, or after the ARM when the write
holds one or an ARM waits (TRACE_TRIGGER_POSITION 0). ``make unit-trace``
checks every cell.

.. list-table::
   :header-rows: 1

   * - ARM, STOP, TRIGGER
     - IDLE
     - ARMED
     - CAPTURING or STOPPED
     - ARM waiting (CAPTURING or STOPPED)
   * - none
     - IDLE
     - ARMED
     - unchanged
     - ARMED once the drain ends
   * - ARM
     - ARMED
     - ARMED again
     - ARMED
     - ARMED once the drain ends
   * - STOP
     - IDLE
     - IDLE
     - STOPPED
     - STOPPED, ARM cancelled
   * - TRIGGER
     - IDLE
     - fires
     - unchanged
     - fires after the ARM
   * - ARM and STOP
     - ARMED
     - ARMED again
     - ARMED
     - ARMED once the drain ends
   * - ARM and TRIGGER, or all three
     - fires
     - fires
     - fires
     - fires after the ARM
   * - STOP and TRIGGER
     - IDLE
     - IDLE
     - STOPPED
     - STOPPED, ARM cancelled

The trigger is judged on every slot that starts after ARM has acted, and it
fires at most once per ARM. The enabled sources are ORed:

* lock loss or BIP error: a lane in TRACE_EVENT_LANES has that event in the
  slot's event word (BIP bits above zero),
* width change: the slot's width code or logical map differs from the
  previous slot's, both slots being valid columns (a lane that leaves or
  joins changes the map),
* ordered set: a lane in TRACE_EVENT_LANES holds a valid ordered set of the
  chosen kind and is not missing,
* pattern: the pattern lane holds a block and (payload XOR pattern) AND mask
  is zero,
* register write: the first slot that starts after the TRIGGER write.

The trigger slot is the newest slot that the history keeps.
TRACE_TRIGGER_POSITION *p* counts the slots from ARM to the trigger slot, so
slots −\ *p* to 0 started after ARM acted. When an ARM that releases a frozen
history acts in the cycle in which a slot is stored, or one cycle earlier when
the host froze the history with CONTROL, that slot still counts as position 0,
but the history was frozen when it arrived and does not hold it. The run of
written slots then gives *h* = *p* instead of *p* + 1.

The history stream holds only the slots that the history wrote one after
another up to the trigger slot, and TRACE_HISTORY_SLOTS gives their number
*h*, so the stream holds slots −\ *h* + 1 to 0. A core reset and every slot
that a freeze keeps out of the history break that run. For example, a
capture armed again after an earlier one (whose trigger froze the history)
and triggered 300 slots later drains about 300 slots, because the older
slots in the RAM come from before the freeze. A history that the host froze
before the trigger slot arrived gives *h* = 0.

Training registers
~~~~~~~~~~~~~~~~~~

The training register page sits in the core domain at 0x0800 to 0x08FF and
serves the eye training of both sides (receive aligner specification, Lane
input delay and eye training). Only the board reset resets it, so it keeps
its values through core and capture resets. While the core domain is in
reset its accesses are answered ``01`` like any core access. Addresses of the
page that are not listed answer ``02``, as does a write to a register that
can only be read or a read of a register that can only be written. Lane *p*
is the physical lane, 0 to 7 on the left and 8 to 15 on the right.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0800
     - TRAIN_CONTROL
     - W
     - bit 0 retrain the left side, bit 1 retrain the right side
   * - 0x0801
     - TRAIN_CONFIG
     - RW
     - bits 6 to 0 step *S* in taps, bits 31 to 16 window *W* in blocks. A
       value of 0 is taken as 1. Reads 0x04000001 (step 1, window 1,024)
       after a board reset.
   * - 0x0802
     - TRAIN_STATUS_LEFT
     - R
     - bits 1 to 0 state (0 UNTRAINED, 1 SWEEPING, 2 MOVING, 3 TRAINED), 4
       partial, 5 abandoned, 6 power-up hold (the same in both), 15 to 8
       failed lanes (bit 8 + *p*), 22 to 16 tap under test while SWEEPING,
       31 to 24 sweeps ended, modulo 256
   * - 0x0803
     - TRAIN_STATUS_RIGHT
     - R
     - the same for the right side, with lanes 8 to 15 in bits 8 to 15
   * - 0x0804
     - TAP_WRITE
     - W
     - bits 3 to 0 lane *p*, bits 14 to 8 tap
   * - 0x0810 + *p*
     - LANE_TRAINING *p*
     - R
     - bits 6 to 0 the lane's tap now, 14 to 8 run start, 23 to 16 run width
       in taps (0 to 128), 24 truncated, 25 partial, 26 failed, 27
       hand-written
   * - 0x0880 + 4\ *p* + *w*
     - EYE_MAP *p*, *w*
     - R
     - *w* from 0 to 3, bit *i* set when tap 32\ *w* + *i* passed in the
       side's latest sweep (0 for a tap not tested)

A TRAIN_CONTROL write acts once. A retrain of a side is refused while a lane
of the side is inside the link width (joined and mapped to a logical lane
below the width), while the side is SWEEPING or MOVING, and while its capture
is down. A write that names both sides is refused whole when either is
refused. A refused write is answered ``04`` and has no effect. An accepted one
is answered ``00`` at once, and the side reads SWEEPING by the time the answer
arrives. A write with bits 1 and 0 clear is answered ``00`` and does nothing.

A TAP_WRITE is refused in the same way, except that a capture that is down
does not refuse it, because the DELAYF needs no clock. An accepted write
moves the lane to the tap, sets its hand-written flag and clears its failed
flag, and it is answered ``00`` when the lane's DELAYF has reached the tap.
That takes at most 127 steps of 4 core cycles, under 9 µs, and the side reads
MOVING meanwhile. A write of the tap the lane already has is answered at once
and still sets hand-written and clears failed.

TRAIN_CONFIG is taken at the start of each sweep, so a write during a sweep
reads back at once and acts from the next sweep. Its bits 15 to 7 read zero,
and a 0 reads back as written. Its reset values are those of the top-level
parameters ``TRAIN_STEP_RESET`` and ``TRAIN_WINDOW_RESET``.

The partial flag of TRAIN_STATUS shows that the side's taps come from a sweep
that its own clock stopped, and the abandoned flag that the last sweep to end
was abandoned. A sweep that ends complete clears both. LANE_TRAINING gives the
tap as the training unit counts it, also while a sweep or a move runs, and the
results as the last sweep left them. A complete or partial sweep writes them,
a sweep abandoned without usable taps clears them to width 0 and failed, and a
retrain abandoned because the other side's clock stopped leaves them as they
were. EYE_MAP is cleared when a sweep starts and written tap by tap as the
sweep goes. For example, a lane that passed taps 12 to 57 at step 1 and sits
at its chosen tap 34 reads LANE_TRAINING 0x002E0C22, and its EYE_MAP words 0
and 1 read 0xFFFFF000 and 0x03FFFFFF.

SDRAM and bridge domains
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x8000
     - SDRAM_ID
     - R
     - 0x5D7A0001
   * - 0x8001
     - SDRAM_STATUS
     - R
     - bit 0 initialized (power-up sequence done), 1 live region full in
       stop mode, 2 live stream wrapped, 3 history last word written (or
       dropped because the stream was cut), 4 live last word written (or
       dropped because the region was full or the stream cut), 5 writes
       paused by WRITE_HOLD, 6 block readout busy, 7 live words dropped
       because an SDRAM reset cut their stream, 8 the same for history
       words, 19 to 16 live capture number, 23 to 20 history capture number
   * - 0x8002
     - LIVE_POINTER
     - R
     - word address that the next live word goes to, 0x1000000 when the
       region is full
   * - 0x8003
     - HISTORY_POINTER
     - R
     - word address that the next history word goes to
   * - 0x8004
     - READ_ADDRESS
     - RW
     - bits 23 to 0, word address of READ_DATA
   * - 0x8005
     - READ_DATA
     - R
     - the SDRAM word at READ_ADDRESS, after which READ_ADDRESS increments
       and wraps at 2^24
   * - 0x8006
     - WRITE_WORDS
     - R
     - 32-bit words written since the last first word of either stream
   * - 0x8007
     - WRITE_CYCLES
     - R
     - SDRAM cycles since the same first word in which a write burst was due,
       chosen or running, including its ACTIVE, PRECHARGE and waits and any
       refresh or earlier read job taken meanwhile. Cycles under WRITE_HOLD
       and cycles with no write waiting are not counted. WRITE_WORDS /
       WRITE_CYCLES is the write efficiency.
   * - 0x8008
     - REFRESH_COUNT
     - R
     - AUTO REFRESH commands since the power-up sequence, those of the
       sequence not counted
   * - 0x8009
     - WRITE_HOLD
     - RW
     - bit 0 set holds every capture write, so that the trace FIFOs fill
       (a test feature)
   * - 0xC000
     - BRIDGE_ID
     - R
     - 0xB7D60001
   * - 0xC001
     - RESET_CONTROL
     - W
     - bit 0 reset the core domain, bit 1 reset the SDRAM domain, once per
       write

The SDRAM-domain counters are 32 bits and wrap. A first word of either stream
clears WRITE_WORDS and WRITE_CYCLES. An SDRAM reset clears every SDRAM-domain
register, except that LIVE_POINTER returns to the live base. When a stream's
first word is written, its flags (bits 1 to 4, 7 and 8 as they belong to it)
are cleared and its capture number is incremented in the same cycle. A host
that waits for a capture reads SDRAM_STATUS before ARM, keeps the stream's
capture number and waits until the number has changed and the stream's done
bit (3 or 4) is set. The done bit alone may still be set from the previous
capture. Stream words are 64 bits, and word *k* of a stream is stored at
base + 2\ *k* (bits 31 to 0) and base + 2\ *k* + 1 (bits 63 to 32), with
the history base at 0 and the live base at 147,456.

A RESET_CONTROL write is answered ``00`` at once. The target domain is held
in reset for at least 16 of its own cycles, and its accesses are answered
``01`` until the reset and its crossing have ended.

Trace words
-----------

The trace leaves the core domain as two streams of 64-bit words, the
history stream and the live stream, each through its own FIFO into the
SDRAM domain. Records are packed into a stream LSB first: stream bit *i* is
bit *i* mod 64 of word *i* / 64, and each stream starts at bit 0 of its
first word. The FIFO word is 72 bits.

.. list-table::
   :header-rows: 1

   * - FIFO word bits
     - Field
   * - 63 to 0
     - stream data
   * - 64
     - first word of the stream since ARM
   * - 65
     - last word of the stream (history: end of the drain, live: after STOP)
   * - 66
     - wrap, valid on the first live word (1 wrap, 0 stop when full)
   * - 67
     - sync word (wrap mode only, see below)
   * - 71 to 68
     - zero

The last word carries the stream's last bits zero padded. A stream without
any record is a single zero word tagged first and last.

A live stream in wrap mode is cut into frames of 256 words, so that a host
can pick it up after the region has been overwritten. Word *i* of the stream
with *i* mod 256 = 255 is a sync word, and the records run on through the
other 255 words of each frame as if the sync words were not there. The live
base and the region size are whole 2 KiB pages, so each frame fills one page
and its sync word is the last 64-bit word of the page. No sync word follows
the last word of a stream, and a stream in stop mode and the history stream
have none.

.. list-table::
   :header-rows: 1

   * - Sync word bits
     - Field
   * - 13 to 0
     - offset of the first unit, gap record or event record that starts in
       the frame, in data bits from the frame's first bit (``3FFF`` when none
       starts)
   * - 15 to 14
     - zero
   * - 31 to 16
     - frame number, 0 for the first frame of the stream, modulo 65,536
   * - 63 to 32
     - lane mode: slot number of that unit, or for a gap record the slot of
       the unit that follows it. Event mode: zero.

In event mode every record is 144 bits. In lane mode the live stream holds
units of 67\ *n* bits (*n* = 3 or 4, TRACE_STATUS bit 6) and gap records of
67 bits. No lane record has sync bits ``11``, so the two bits at a record
start tell the kinds apart: ``11`` starts a gap record and anything else a
unit. Every record boundary of a frame therefore follows from the offset.
After a wrap (SDRAM_STATUS bit 2) the host finds the oldest whole frame in
the first page that starts at or after LIVE_POINTER, drops the sync words,
starts at the offset its sync word gives and takes the sync word's slot
number as that of the first unit from there. It then reads the records in
turn. A gap record is 67 bits, and the unit after it is its first dropped
slot plus its count. A unit is 67\ *n* bits, and the unit after it is the
next slot. The frame numbers of the pages that follow must count up by one,
and the data continues into the page that holds LIVE_POINTER, which is the
newest and has no sync word yet. The records of the part of a page that
survives in front of LIVE_POINTER's page start cannot be numbered and are
dropped. For example, with LIVE_POINTER at word address 147,456 + 1,300 the
host starts at the page at 147,456 + 1,536, reads its sync word at
147,456 + 2,046 and 2,047, and goes round the region to 147,456 + 1,299.

Slot numbers are
32-bit two's complement: the trigger slot is 0, the history slots are
−\ *h* + 1 to 0 (*h* from TRACE_HISTORY_SLOTS) and the live slots 1, 2 and
so on.

Lane mode
    Each slot gives one unit of *n* 67-bit records for the lanes of
    TRACE_LANES, *n* = 3 or 4 by its bit 20, record *r* at unit bits
    67\ *r* to 67\ *r* + 66. A unit is 201 bits with three lanes and 268
    with four. The history stream holds one unit per history slot (slot
    −\ *h* + 1 first) and nothing else, ceil(67\ *nh* / 64) words, which is
    3,216 words with three lanes and 4,288 with four when *h* is 1,024. The
    live stream holds one unit per slot from slot 1, with a gap record in
    place of every run of dropped units, so that TRACE_LIVE_SLOTS units
    follow in it once the gap records' counts are added.

.. list-table::
   :header-rows: 1

   * - Record bits
     - Field
   * - 1 to 0
     - sync bits in line order, bit 0 sent first: ``10`` data, ``01``
       control, ``00`` missing, ``11`` gap. A block with an invalid sync
       header is delivered as a data block with its error bit set (sync bits
       ``10`` in a lane record, control bit clear in a history entry).
   * - 65 to 2
     - payload (data descrambled, control de-inverted), zero when missing
   * - 66
     - the block's error bit, or missing, or duplicate

A record is missing when no physical lane carries the logical lane in that
slot (in width and mapped to it) or that lane's entry is missing. A faulty
map can give one logical number to two physical lanes. The record then
holds the block of the lowest of them and its flag is set, and the pattern
trigger looks at that lane as well. A slot
without a column gives a unit of missing records.

A gap record stands for units that the live path dropped and comes just
before the next unit it takes. It is a single 67-bit record for either lane
count.

.. list-table::
   :header-rows: 1

   * - Gap record bits
     - Field
   * - 1 to 0
     - ``11``
   * - 33 to 2
     - number of dropped units (payload bits 31 to 0)
   * - 65 to 34
     - slot number of the first dropped unit (payload bits 63 to 32)
   * - 66
     - 1

For example, when units 40 to 52 are dropped, the unit of slot 53 is
preceded by a gap record with payload 0x00000028_0000000D. A host that finds
it at a record start reads 67 bits, notes slots 40 to 52 as dropped and
takes the next 67\ *n* bits as the unit of slot 53.

Event mode
    Records of 144 bits. For every slot and physical lane there is at most
    an ordered-set record followed by a lane event record. The history
    stream holds the records of slots −\ *h* + 1 to 0 in slot order and lane
    order. The live stream keeps slot order within a lane but mixes the
    lanes, so the host sorts by slot, lane and kind.

.. list-table::
   :header-rows: 1

   * - Record bits
     - Field
   * - 63 to 0
     - content
   * - 67 to 64
     - physical lane
   * - 71 to 68
     - kind: 0 marker, 1 seed, 2 status/control, 3 skip, 4 lane event, 5 gap
   * - 81 to 72
     - column sequence of the slot
   * - 91 to 82
     - metaframe of the slot
   * - 93 to 92
     - column kind
   * - 94
     - column valid
   * - 98 to 95
     - logical number of the lane from the slot's map (``F`` when not mapped,
       and for logical lane 15)
   * - 101 to 99
     - width code of the slot
   * - 102, 103, 104, 105, 106
     - the lane entry's in width, aligned, missing, error and control bits
   * - 111 to 107
     - zero
   * - 143 to 112
     - slot number

An ordered-set record is written when the lane entry holds a valid ordered
set and is not missing, and its content is the 64-bit payload. A lane event
record is written when the lane's slot event bits are not zero or the lane
joined, left or was remapped against the previous slot. Its content bits 8
to 0 are the slot event bits, bit 9 joined (missing 1 to 0), bit 10 left
(0 to 1) and bit 11 remapped (logical number or width code changed), the
rest zero. For the first slot of the history the previous slot is taken as
equal to it. A gap record (kind 5) stands for records that one lane's event
FIFO dropped. Its content is the slot number of the first dropped record in
bits 63 to 32 and the number of dropped records in bits 31 to 0, its lane
is the lane that dropped them, and its slot fields are those of the slot in
which it is written. A gap record written after STOP carries the number of
the last live slot and the column fields of the slot that writes it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - counter clear and a counted event in the same cycle
     - The clear wins and the event is lost.
   * - counter read and a counted event
     - The read returns every event up to and including the core cycle in
       which the request reaches the register block. Later events count
       towards later reads, and a read never delays or drops an event.
   * - register write and counter update
     - Counters cannot be written. The write is answered ``02`` and the
       count is unchanged.
   * - two register accesses
     - The bridge runs one access at a time, so accesses never overlap.
       A HISTORY_WORD read after a HISTORY_INDEX write shows the new slot.
   * - history freeze and a slot write
     - The freeze takes effect before the CONTROL write is acknowledged. A
       slot write that started earlier completes whole. Once frozen,
       HISTORY_WRITE names the oldest slot and HISTORY_WRITE − 1 the newest.
   * - history read and write of one slot
     - A word read in the cycle that its slot is written is undefined, and
       the 45 words of a slot read while the history runs can come from
       different columns. The host freezes the history before reading it.
   * - CONTROL write that clears counters while the history is frozen
     - The write also sets the freeze to its bit 1, so bit 1 must be set to
       keep the history frozen.
   * - reset of the core or SDRAM domain and an access to it
     - Answered ``01``. An access that was waiting may have been executed
       if it was a write. An access that arrives in the first cycles after
       the reset ends is answered ``01`` until the crossing is out of reset,
       at the fifth bridge clock edge after the reset ends, and is executed
       normally after that. A reset of the core domain alone leaves SDRAM
       accesses untouched, and the reverse.
   * - bridge reset and an access in flight
     - No answer. The access may or may not have been executed. The host
       recovers with SYNC and gets ``E5``.
   * - SDRAM reset and a block read
     - Every word is sent. Words taken from the readout FIFO before the
       reset are true, the rest are zero and the status is ``01``. A block
       read that starts while the SDRAM domain or the readout crossing is
       in reset sends only zeros and ``01``.
   * - bridge reset and a block read
     - No further answer, as for any access in flight. The readout FIFO is
       reset with the bridge and stays in reset on its write side for two
       SDRAM edges after the bridge reset ends. The SDRAM controller sees
       that, abandons the read and drops its words still in flight, so no
       word of the cut read reaches the FIFO after the reset, however short
       it was. The bridge also drops any word it finds in that FIFO outside
       a block read, and starts a block read only once the FIFO shows none.
       The next block read may be sent at once.
   * - CONTROL write with bit 8 set
     - The bridge is reset while it answers, so the ``00`` status may or may
       not come out. The host sends SYNC and waits for ``E5``. It may queue
       the SYNC in the USB chip right behind the write, since bytes that the
       bridge read ahead before the reset count towards ``SYNC``.
   * - bytes arriving in the first cycle after a bridge reset
     - Discarded until SYNC.
   * - SYNC and data bytes
     - SYNC is recognized only at a command boundary, and after a bridge
       reset wherever it falls. A write whose data bytes are
       ``53 59 4E 43``, cut by a bridge reset, therefore resynchronizes the
       bridge by itself. The host then sees ``E5`` without having sent SYNC,
       and its own SYNC is answered ``E0``.
   * - READ_DATA or a block read, and a capture write of the same SDRAM
       address
     - A read returns what the SDRAM holds when its burst runs, and words
       still in a trace FIFO are not seen. The order is free unless the host
       first waits for SDRAM_STATUS bit 3 (history) or bit 4 (live), after
       which every word of that stream is in the SDRAM or was dropped
       (bits 1, 7 and 8 tell).
   * - READ_DATA or a block read while capture writes are due
     - Writes go first, and a read burst is issued only when no write burst
       is due. During a history drain the read can wait until the drain
       ends, and then completes. At the 70% write efficiency of the receive
       aligner specification (Trace capture, Rates and sizes) that is up to
       about 0.28 ms with three lanes and 1.24 ms with four. Measured at the
       USB pins from the last command byte to the status byte
       (``make trace-read-wait`` at 719b14c), a READ_DATA released at the
       first word of a four-lane drain waited 0.284 ms, the whole drain, and
       no READ_DATA during a three-lane drain waited longer than 0.059 ms,
       because that drain leaves room between its bursts. The bridge
       waits for the answer. Writes held by WRITE_HOLD are not due, so the
       read does not wait for them.
   * - refresh, capture bursts and reads due at once
     - The controller chooses one job at a time, in the order refresh, live
       burst, history burst, READ_DATA, block read burst. The live stream
       therefore goes before the history, and a due refresh before both.
   * - READ_DATA before the power-up sequence has ended
     - The access waits until SDRAM_STATUS bit 0 is set and then completes.
       That is 200 µs after the first board reset since configuration, and
       about 70 SDRAM cycles after any later board reset or an SDRAM reset,
       which skip the 200 µs wait.
   * - block read while the host does not read (TXE# high)
     - The readout FIFO fills to within 9 words of full and the SDRAM
       controller waits for room. No word is lost, and the read goes on when
       the host reads again.
   * - WRITE_HOLD set while a burst runs
     - The burst completes, and no further capture write starts until the
       bit is cleared. Words stay in the trace FIFOs. When they are full,
       trace capture drops live words and counts them, and the history drain
       waits. A first word that waits in a FIFO leaves the previous stream's
       SDRAM_STATUS flags and counters in place until it is written. READ_DATA
       and block reads run while the bit is set.
   * - ARM and the SDRAM_STATUS flags of the previous capture
     - Bits 3 and 4 keep the previous capture's state until the new
       stream's first word is written, when they clear and the stream's
       capture number changes in the same cycle. A host that waits for the
       number to change is never misled by the old bits (Register map).
   * - SDRAM reset during capture
     - The trace FIFOs are emptied and their words are lost, and so are the
       words (at most 15 per stream) that trace capture had already started
       towards them. Trace capture sees no free space from the fourth core
       edge of the reset until the FIFOs have emptied after it. It goes on judging every live slot, counts the units or
       records it cannot take in TRACE_DROPPED and marks them with gap
       records, and the history drain waits. The SDRAM keeps its
       contents and its refresh interval. The words that follow carry no
       first word and are dropped, which sets SDRAM_STATUS bit 7 (live) or
       bit 8 (history), and nothing reaches the SDRAM until a stream's next
       first word. The host waits for SDRAM_STATUS bit 0 and arms the trace
       again.
   * - core reset during capture
     - The trace returns to IDLE with its registers cleared, settings
       included, and both trace FIFOs are emptied, so the words in them are
       lost. The SDRAM controller is not reset. A write burst that it is
       running ends within its group of 8 at the next word that the FIFO
       no longer shows, so every word in the SDRAM is whole,
       LIVE_POINTER and HISTORY_POINTER point behind the last word written,
       and nothing at or above them is written. A stream that the
       SDRAM has begun but not ended gets no last word, so its done bit
       (SDRAM_STATUS bit 3 or 4) stays clear until a later capture of that
       stream ends. Bits 7 and 8 stay clear, and the other bits and the
       capture numbers keep their values. The host writes the trace
       settings again and arms, and the next capture writes both streams
       from their region bases.
   * - bridge or SDRAM reset during a block read
     - The readout FIFO is reset as a whole, the controller abandons the
       readout and drops its words still in flight, so no stale word reaches
       a later block read.
   * - capture reset request and clock-monitor reset of one side
     - The order is free. Either puts the side in its held state, and a
       request while it is already held has no further effect. The side
       restarts once its clock has run for 256 core cycles in that state.
   * - core reset and a capture side
     - Both sides are reset with the core and restart as after a clock
       return, with the taps that training left.
   * - reset requests in both directions at once
     - Each target is reset. A domain that is reset does not cut short its
       own request to another domain.
   * - width change and a lane joining at the same alignment column
     - The change is taken and the joining lane waits for the next
       alignment column. No map mismatch is counted.
   * - two lanes joining with the same number inside the width
     - Both are turned away and try again at the next alignment column.
   * - a lane joining with a number that a mapped lane holds
     - The joining lane is turned away, counts a map mismatch and tries
       again at the next alignment column. When the mapped lane follows its
       markers at that column, it moves first, so the joining lane may take
       the number it gave up but not the number it moved to.
   * - a mapped lane following its markers onto a number that another mapped
       lane keeps
     - The follow is refused. The lane keeps its number, counts the map
       mismatch of its marker, and follows at its next valid marker with the
       same values once the number is free.
   * - two mapped lanes following their markers onto one number
     - Both follows are refused as above.
   * - a refused lane whose own number another following lane moves onto
     - The refused lane leaves the map in that column. It is reported
       missing without a missing block counted, and it rejoins at a later
       alignment column.
   * - trace trigger and a re-arm
     - A slot is judged only if it started after ARM acted. An ARM that acts
       while a slot is being judged, or in the cycle the trigger would fire,
       wins: nothing fires and judging starts with the next slot. A trigger
       that has fired is undone only by the next ARM.
   * - ARM while the history drain runs
     - ARM waits, TRACE_STATUS shows bit 17, and it acts in the cycle after
       the drain has pushed its last word. A STOP or a second ARM written
       meanwhile cancels or repeats the waiting ARM. An ARM that acts while
       CAPTURING or STOPPED ends the live stream where it is, without a last
       word, and the next live word is a new first word.
   * - trace register write without ARM in the cycle in which a waiting ARM
       acts
     - The ARM acts with the settings from before the write, and the
       written settings act from the next ARM. A STOP in that write has no
       effect, and a TRIGGER fires on the first slot after the ARM.
   * - trace STOP
     - STOP in ARMED returns to IDLE. STOP and a trigger in the same cycle
       give IDLE and no trigger. STOP while CAPTURING stops the live path at
       the next slot: in lane mode the units already taken go out, then a
       pending gap record and the last word. In event mode the event FIFOs are
       emptied, pending gap records are written, and the last word follows.
       The history drain runs on to its end either way.
   * - HISTORY_WORD read during the history drain
     - The read takes the history read port from HISTORY_INDEX until it is
       answered and the drain waits for those cycles. Both see the frozen
       slots, so both are correct and the drain output does not change. No
       HISTORY_WORD read during a drain waited longer than 0.4 µs at the USB
       pins in ``make trace-read-wait`` at 719b14c.
   * - host freeze and trace ARM
     - ARM clears CONTROL bit 1. A CONTROL write with bit 1 set after ARM
       stops the history again, and the trigger still fires, but the trigger
       slot is not in the history, so TRACE_HISTORY_SLOTS is 0 and the
       history stream is a single zero word. A freeze that the host sets
       and releases before the trigger breaks the run of written slots, and
       only the slots written after the release are drained. A CONTROL write
       with bit 1 clear does not release a history that the trace holds
       frozen. A CONTROL write in the cycle in which a waiting ARM clears
       the freeze wins, and the freeze takes its bit 1.
   * - live FIFO full from the trigger until after STOP
     - No live word goes in while the FIFO is full. Once it has room, the
       live stream starts with a first word as usual, holding a single gap
       record that stands for every live slot in lane mode (two words, taken
       once 17 words are free) or the lanes' gap records in event mode, and
       ends with its last word, so SDRAM_STATUS and the host see the new
       capture. An ARM before that ends the stream without a last word.
   * - live FIFO full and a live slot
     - The live path never waits. In lane mode a unit is taken only when
       the live FIFO shows room for the words that it and a pending gap
       record can complete and 15 more (19 or 20 free words with three
       lanes, 20 or 21 with four), otherwise it is dropped whole and a gap
       record goes in before the next unit taken. In event mode a lane whose
       event FIFO lacks room drops the record, and a gap record goes in with
       the lane's next record (or alone when the lane offers none).
       TRACE_DROPPED counts both.
   * - retrain or tap write while a lane of the side is inside the link
       width
     - Answered ``04``, no effect, and the link is not disturbed. The host
       first narrows the far end to the other side and waits until
       LINK_STATUS shows width 8. The lanes of the narrowed-off side stay
       joined as idle lanes outside the width and do not refuse the request.
   * - retrain or tap write while the side is SWEEPING or MOVING
     - Answered ``04``, no effect. The sweep or move goes on.
   * - retrain while the side's capture is down
     - Answered ``04``, no effect. A tap write is taken.
   * - retrain of both sides with one of them refused
     - Answered ``04``, and neither side retrains.
   * - the side's own clock stops during a sweep
     - The sweep is abandoned. If every lane has a run of at least 16 taps,
       the lanes move to the middle of their widest runs so far, the side is
       TRAINED with partial and abandoned set and relocks with those taps
       when the clock returns. Otherwise it is UNTRAINED with abandoned set,
       every lane reads width 0 and failed, and it sweeps again once its
       capture is up after the return.
   * - the other side's clock stops during a sweep
     - A retrain of a side with trained taps is abandoned. Each lane steps
       back to the tap it had before the retrain, the results stay, the side
       is TRAINED with abandoned set, and its lanes rejoin the link. A
       power-up sweep, or a sweep of a side without trained taps, goes on.
   * - core reset during a sweep
     - The training is not reset. The tap under test pauses and restarts
       with fresh windows once the core domain and the side's capture are up
       again, and the sweep then goes on. The reset of the clock monitors is
       not taken for a clock stop. Page accesses are answered ``01`` while
       the reset lasts, and the page keeps its values.
   * - capture reset of the side during a sweep, with its clock running
     - The tap under test pauses and restarts with fresh windows once the
       side is up again.
   * - register read during a sweep
     - Answered at once with the current values. TRAIN_STATUS shows SWEEPING
       and the tap under test, EYE_MAP the taps ended so far in this sweep
       (the rest read 0), and LANE_TRAINING the tap now and the results from
       before the sweep.
   * - TRAIN_CONFIG write during a sweep
     - Reads back at once. The sweep keeps the step and window it took at
       its start.
   * - tap write and its answer
     - The answer is held until the lane's DELAYF is at the tap, under 9 µs,
       and the bridge waits for it. A core reset meanwhile gives ``01`` and a
       bridge reset no answer, but the lane still reaches the tap and is
       flagged hand-written. The host reads LANE_TRAINING to know.
   * - access in the first cycle after training ends
     - The state, the sweep count and the results change in the same cycle,
       so a read shows either the old state and results or TRAINED with the
       new ones. A retrain or tap write in that cycle is taken, because a
       lane joins no sooner than the next alignment column after its link
       enable rises. One that arrives while the side is still MOVING is
       refused.
   * - board reset during a sweep or a move
     - Every DELAYF is loaded to tap 0, both sides are UNTRAINED, the page
       reads its reset values and the power-up hold is set again. Training
       starts as at power-up.
