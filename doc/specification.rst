Receive aligner specification
=============================

The receiver takes sixteen 502.5 Mb/s LVDS lanes in our 64b/67b lane format,
locks and descrambles every lane, deskews the lanes into columns and maps them
onto the current link width. Physical lanes 0 to 7 come in on the left side of
the device and lanes 8 to 15 on the right, each side with its own forwarded
251.25 MHz DDR clock. The aligner subsystem runs wholly on the 60 MHz core
clock and emits one column slot every 8 core cycles. Every slot is also written
into a 1,024-slot history store. Registers, counters and the history are read
over an 8-bit USB FIFO bridge on its own 60 MHz clock.

The lane capture and gearing, the SDRAM side and the USB bridge are the FPGA's
speed bridges around the subsystem. Trace capture, the SDRAM controller and
the FIFOs between them are built and connected.

The block, ordered-set and metaframe formats are those of the lane format
document. Ports, registers and the USB protocol are in the receive aligner
interface document.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Job
   * - Lane capture and gearing
     - ``capture_side``
     - 2 sides of 8 lanes
     - ECLKSYNCB, CLKDIVF, a DELAYF and an IDDRX2F per lane, 4-to-16
       gearing, crossing FIFO into the core, clock-activity monitor and side
       reset sequence
   * - Eye training
     - ``eye_training``
     - 2, one per side
     - tap sweep of the side's 8 lanes, eye search from the lane receivers'
       lock and sync headers, tap choice, DELAYF controls, results and eye
       map
   * - Training registers
     - ``training_registers``
     - 1
     - training register page of both sides, refusals, power-up hold of the
       link start, per-lane link enable
   * - Lane receiver
     - ``lane_rx``
     - 16
     - 16-to-67 gearbox with bit slip, block lock, BIP-8 over the raw blocks,
       de-inversion, ordered-set decode, marker tracking, descrambler and seed
       check, lane state, error events
   * - Deskew and skip
     - ``deskew``
     - 1 (16 lane FIFOs)
     - one 512 x 72 FIFO per lane, one read controller for all lanes, skip
       delete and repeat
   * - Width control and mapping
     - ``lane_map``
     - 1
     - announcements, link width and lane map, physical-to-logical mapping,
       column output, history write data
   * - History store
     - ``history``, ``slot_events``
     - 1
     - last 1,024 column slots with their lane events in 80 EBR
   * - Registers and counters
     - ``aligner_regs``
     - 1
     - core register slave, link counters, 128 lane counters
   * - USB register bridge
     - ``usb_register_bridge``
     - 1
     - FT245-style synchronous FIFO with every pin in an I/O-cell register,
       command parser, register crossings into the core and SDRAM domains,
       block readout request into the SDRAM domain, bridge registers
   * - SDRAM controller
     - ``sdram_controller``
     - 1
     - power-up sequence, refresh, burst writes of the live and history
       streams, register reads and block readout, SDRAM-domain registers
   * - Trace and readout FIFOs
     - ``async_fifo``
     - 3
     - live and history trace words from the core into the SDRAM domain
       (512 x 72), readout words from the SDRAM domain to the bridge
       (512 x 36)
   * - Clocks and resets
     - ``clock_reset``
     - 1
     - PLL, domain reset synchronizers, reset requests between domains
   * - Trace capture
     - ``trace_capture``
     - 1
     - trigger, extraction, per-lane event FIFOs, packing, history drain,
       trace registers

Clocks
------

.. list-table::
   :header-rows: 1

   * - Domain
     - Source
     - Frequency
     - Unit timing target
     - Used by
   * - Left and right edge clocks
     - forwarded clock on the PCLKT pin of the bank, through ECLKSYNCB
     - 251.25 MHz
     - (I/O logic only)
     - IDDRX2F of that side
   * - Left and right capture clocks
     - CLKDIVF divide by 2 of that side's edge clock
     - 125.625 MHz
     - 167 MHz
     - gearing, FIFO write side
   * - Core
     - EHXPLLL CLKOP from the 25 MHz oscillator
     - 60 MHz
     - 80 MHz
     - aligner subsystem, clock monitors, eye training and its registers
   * - SDRAM
     - EHXPLLL CLKOS
     - 100 MHz
     - 133 MHz
     - SDRAM controller, SDRAM side of the trace and readout FIFOs
   * - SDRAM pin clock
     - EHXPLLL CLKOS2, 180 degrees after CLKOS
     - 100 MHz
     - (pin only)
     - ``sdram_clock`` pin
   * - Bridge
     - ``usb_clock``, the USB chip's CLKOUT
     - 60 MHz
     - 80 MHz
     - bridge

The PLL divides the oscillator by 5 and multiplies by 12 through the CLKOP
feedback at divide 10, so the VCO runs at 25 / 5 x 12 x 10 = 600 MHz. CLKOP
divides by 10 (60 MHz) and CLKOS and CLKOS2 by 6 (100 MHz). CLKOS2 is delayed
by three VCO cycles, which is 5 ns or 180 degrees. Each edge clock runs at
half the bit rate, and the IDDRX2F delivers 4 bits per capture cycle, so the
capture clock is 502.5 / 4 = 125.625 MHz.

The domains are asynchronous to each other, and the core and SDRAM clocks are
treated as asynchronous although they share the PLL. No clock is gated or
divided in the fabric. CLKDIVF is the edge clock's own divider inside the
capture speed bridge. The forwarded clock must sit on a PCLKT pin, because
nextpnr routes an edge clock only from those pins. The capture clock is
checked at 125.625 MHz only because the constraint file gives the forwarded
clock port its frequency, from which nextpnr derives the CLKDIVF output.
Without that port frequency nextpnr would time the capture logic at its
12 MHz default and say nothing.

Clock crossings
---------------

Every signal that crosses between domains is listed here. The "bound" column
says what keeps the crossing correct. Nextpnr cannot put a maximum delay on a
path between unrelated clocks, so the routed delays are checked after routing
instead. ``make crossing-check`` matches every crossing of the routed design
against the committed crossing table and its delay bounds, which the timing
budgets and clock crossings document derives (Clock crossings). A crossing
is matched by the RTL register that receives it, whose name synthesis keeps
on the flop, and each row names exactly the registers it covers. An unlisted
crossing or receiving register, an endpoint without an RTL name, a delay
over its bound or a missing report section fails the check.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Synchronizer
     - Bound
   * - capture, core
     - lane words of a side (128 bits)
     - crossing FIFO of 16 entries in LUT RAM, Gray pointers through two-flop
       synchronizers in both directions
     - Gray pointers change one bit per entry. The core reads an entry only
       after the new write pointer has passed two core flops, so the RAM
       word has been stable for at least one core cycle. Pointer bit skew
       must stay below one capture period (7.96 ns).
   * - capture, core
     - activity counter bit 3
     - two flops
     - The bit toggles every 8 capture cycles (64 ns, about 3.8 core
       cycles). The monitor calls the clock stopped after 16 core cycles
       without a toggle.
   * - capture, core
     - capture-domain release flag
     - two flops, reset by the side reset
     - level, read only while the side is being released
   * - core, capture
     - side reset, core reset
     - reset synchronizers in the capture domain (asynchronous assert,
       release on the second capture edge)
     - level
   * - core, edge clock tree
     - CLKDIVF RST, ECLKSYNCB STOP, IDDRX2F RST
     - core flops straight to the primitives
     - every step of the restart sequence holds for 8 core cycles (133 ns)
   * - core, DELAYF of every lane
     - LOADN, MOVE, DIRECTION
     - core flops of the training unit straight to the primitives
     - The DELAYF has no clock and steps on the rising edge of MOVE. Every
       control holds for at least 2 core cycles a step (Lane input delay and
       eye training, Delay line).
   * - bridge, core and bridge, SDRAM
     - register request (toggle), write, address, write data
     - request toggle through two target flops
     - address, data and direction are held from the request until the
       acknowledge or a reset, so they are stable for at least two target
       cycles before they are used
   * - core, bridge and SDRAM, bridge
     - acknowledge (toggle), read data, error, and from the core a refused
       flag
     - acknowledge toggle through two bridge flops
     - read data, error and refused are caught in a target flop at the
       acknowledge and held until the next access
   * - either, bridge
     - crossing alive (ready)
     - two bridge flops
     - level
   * - bridge, core and bridge, SDRAM
     - core and SDRAM reset requests
     - request level asserts the target reset at once, two target flops
       count the hold, done returns through two bridge flops
     - the target reset lasts at least 16 target cycles
   * - core, bridge
     - bridge reset request
     - the same circuit in the other direction, with the bridge reset
       delayed three bridge flops after the hold, which stops the bridge
       reading meanwhile
     - as above
   * - board, every domain
     - ``reset_n`` pin and PLL lock
     - reset synchronizer per domain
     - level
   * - core, SDRAM
     - live and history trace words (72 bits each)
     - ``async_fifo`` of 512 entries in 2 EBR each, Gray pointers through
       two-flop synchronizers in both directions
     - Gray pointers change one bit per entry. An entry is read from the
       RAM only after its write pointer has passed two SDRAM flops, and
       its place is written again only after the pop pointer has passed two
       core flops. Pointer bit skew must stay below one SDRAM period
       (10 ns).
   * - core, SDRAM and SDRAM, core
     - trace FIFO write side released, read side active
     - two SDRAM flops, three core flops
     - level. The write side trusts the read pointer only after the active
       flag, which takes one flop more than the pointer.
   * - SDRAM, bridge
     - readout words (36 bits)
     - ``async_fifo`` of 512 entries in 1 EBR
     - as for the trace FIFOs
   * - bridge, SDRAM
     - block readout request (toggle), word address, count
     - request toggle through two SDRAM flops
     - address and count are held from the request until the next block
       read, and caught in SDRAM flops two SDRAM edges after the toggle

Every crossing is reset as a whole when either of its domains is reset. The
capture FIFO takes the side reset directly on the core side and through a
reset synchronizer on the capture side. The readout FIFO clears both sides
on the AND of the two domain resets, like the register crossings and the
readout request crossing, and accepts no write and shows no word until both
sides are out of reset.

The two trace FIFOs are never cleared by the other domain's reset, because
their read side drives the SDRAM controller's burst, DQM, pointer and WRITE
decisions and their write side the drops of trace capture, and a clear from
the other domain would change those outputs between two edges of their own
clock. Each side instead hears of the other's reset through a synchronizer
and acts on its own edge. The read side takes the write side's release
through two SDRAM flops and becomes inactive on the next edge, so it shows no
word from the fourth SDRAM edge after a core reset. While inactive it steps
its pointer up to the write pointer one entry per cycle, so the FIFO empties
and the Gray code that the write side samples still changes one bit at a
time. It becomes active again once both sides are out of reset and it is
empty. The write side takes that active flag through three core flops, one
more than the read pointer, and shows no room until it sees it, which is
from the fourth core edge of an SDRAM reset. The pointers are cleared only by
the board reset. Each register crossing clears both of its
halves on the AND of the two resets, and each half leaves that reset through
two flops of its own clock. A toggle or an acknowledge therefore
never survives a reset on either side.

Every USB FIFO pin sits in a register of its I/O cell, including the bus
output enable, whose routed delay to the pads depended on where the placer
put it while it was a fabric flop. No logic sits in front of an input register or
behind an output register, so the pin timing does not depend on the command
parser. The bridge sees RXF#, TXE# and the bus one cycle late as a result.
It reads up to four bytes ahead of the parser into a receive buffer. It
offers answer bytes at every edge while TXE# is low and offers a refused
byte again once it sees the refusal, which keeps the bytes in order only
because the USB chip holds TXE# high for at least two edges (an assumed
rule, see the receive aligner interface, USB FIFO timing). Answers thus
move at up to 60 MB/s. Every USB register is packed into the I/O cell of
its pad, and the ten inputs pass a fixed input delay of 127 taps before it
(timing budgets and clock crossings document, USB FIFO bridge).

Resets
------

Each domain has its own reset, asserted asynchronously and released through
two flops of its own clock. The ``reset_n`` pin and the PLL lock reset every
domain. This board reset is also the only reset of the eye training units and
their register page, which sit on the core domain's base reset. It holds
every DELAYF's LOADN low, so each lane is at tap 0 when the reset ends, sets
both sides UNTRAINED with their results and eye maps cleared, returns
TRAIN_CONFIG to its reset values and sets the power-up hold of the link
start. A reset by the pin does not configure the device again, so without
LOADN a DELAYF would keep the tap it had. The table gives what a reset of one
domain alone does.

.. list-table::
   :header-rows: 1

   * - Domain
     - Sources
     - What the reset does
   * - Left capture
     - clock monitor, CONTROL bit 9, core reset
     - The side is held in reset with its whole crossing FIFO, and
       ``side_up`` falls. Lanes 0 to 7 are held DOWN with all their state
       cleared and leave the link at the next column, each counted once as
       a missing block if it was joined. The right lanes keep running and
       registers stay readable. Once the forwarded clock has run for 256 core
       cycles the side resets CLKDIVF, stops ECLKSYNCB, releases CLKDIVF and
       restarts ECLKSYNCB, 8 core cycles a step. It then waits for capture
       activity, releases the capture domain and raises ``side_up`` when the
       capture domain reports its release. The lanes relock and rejoin at an
       alignment column. The side's eye training is not reset. Between sweeps
       it keeps its taps and results, and a sweep in progress pauses and
       restarts its tap once the side is up again, unless the reset came
       from a clock stop, which abandons the sweep (Lane input delay and eye
       training).
   * - Right capture
     - clock monitor, CONTROL bit 10, core reset
     - the same for lanes 8 to 15
   * - Core
     - RESET_CONTROL bit 0, pin
     - The whole aligner restarts. Lanes go DOWN, the read controller goes
       idle and slots carry no link, the map returns to width 16 with no
       lane mapped, and every counter reads zero. The history write index
       returns to slot 0 and the freeze is released, while the slot contents
       are kept. Both side sequencers are core logic, so both capture sides
       are reset and restarted too. Trace capture returns to IDLE with every
       trace register at zero, its settings included. Both trace FIFOs are
       emptied and their words are lost, while the SDRAM controller runs on
       and ends a write burst it is running at the next word that the FIFO
       no longer shows (SDRAM controller, Write bursts). The bridge answers 0x01 to every core
       access while the reset lasts and until the core crossing is out of
       reset, at the fifth bridge clock edge after the reset ends. The eye
       training units and their register page are not reset. They keep every
       tap, result and setting, and a sweep in progress pauses and restarts
       its tap once the core and the side are up again. The reset clears the
       clock monitors, which then read stopped until they see the clock, and
       the training units do not take that for a clock stop.
   * - SDRAM
     - RESET_CONTROL bit 1, pin
     - The controller, the SDRAM register crossing and the readout FIFO are
       reset, the two trace FIFOs are emptied (Clock crossings), and SDRAM
       accesses are answered 0x01. The
       command pins carry INHIBIT while the reset lasts and CKE stays high,
       so a burst that the reset cuts runs out masked. After the reset the
       controller closes the rows left open, refreshes at once and reloads
       the mode register without the 200 µs wait, so the SDRAM keeps its
       contents (SDRAM controller, Power-up and refresh). Both stream
       pointers return to their region bases and every SDRAM_STATUS flag
       and counter reads zero. Trace words that were in the FIFOs are lost,
       and the words that follow them are dropped until a new first word
       (SDRAM_STATUS bits 7 and 8). A block read in progress sends zeros for
       its remaining words and status 0x01.
   * - Bridge
     - CONTROL bit 8, pin
     - The parser, the FIFO pins, both register crossings and the readout
       crossing are reset. RD#, WR# and OE# are high and the bus is released
       while the reset lasts. The core and SDRAM domains run on, and an
       access already accepted there completes without an answer. The
       readout FIFO is reset with the bridge, and the SDRAM controller
       abandons a block read in progress when it sees the FIFO in reset and
       drops its words still in flight. After the reset the bridge discards
       input bytes until the last four bytes it received are ``SYNC`` and
       then answers 0xE5. The interrupted access may or may not have been
       executed. For a requested reset the bridge first stops reading the
       USB chip and is reset three bridge clock edges later, once every byte
       the chip has handed over is in its receive buffer. The receive buffer
       and the last four bytes received are cleared only by the board reset,
       so the bytes read ahead before the reset count towards ``SYNC`` and
       are parsed after it.

No port accepts a transfer while the logic behind it is in reset. The core
reads a capture FIFO only while its side is up, and a lane whose side is down
is held DOWN. The bridge starts a register access only while the crossing to
the target domain reports itself alive, and answers 0x01 otherwise. The USB
pins are idle during a bridge reset, and the SDRAM pins carry no command.

A reset request from one domain to another is generated by a circuit that
only the board reset clears, so a domain that is itself reset while its
request is in flight does not cut that request short. A second request that
arrives while the first is being acknowledged waits for it and gets its full
hold.

Lane receiver
-------------

Block lock
~~~~~~~~~~

The gearbox takes the 16-bit words of its lane, bit 0 earliest, and cuts
67-bit candidate blocks at the current offset. A slip drops one bit, which
moves the block boundary one bit later.

In HUNT, every candidate whose sync bits are ``0, 1`` or ``1, 0`` counts as
good, and 64 good candidates in a row give block lock. An invalid sync header
slips one bit and restarts the count. Once locked, the lane counts invalid
sync headers in windows of 64 blocks. Each one is a sync error, and the 16th
in one window is a lock loss, which slips one bit and returns to HUNT. Blocks
are delivered only while locked. The block that causes the lock loss is
delivered with its error flag, and the 64th good header that completes lock is
not delivered.

Every stage takes one block per cycle. After a FIFO stall two blocks can
arrive in fewer than 8 core cycles, so no stage assumes a fixed spacing.

Lane state
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Condition
   * - DOWN
     - 0
     - no block lock, or the lane's side is down
   * - LOCKED
     - 1
     - block lock, but markers or descrambler not confirmed
   * - ALIGNED
     - 2
     - block lock, markers confirmed and descrambler confirmed

A lane goes from DOWN to LOCKED at block lock. From there, marker tracking,
the BIP-8 check and descrambler sync run side by side, because markers and
seeds are sent unscrambled. The lane becomes ALIGNED as soon as both
confirmations hold. It falls back to LOCKED when two consecutive expected
markers are damaged, when a good marker turns up at an unexpected position,
or when two mismatching seeds reload the descrambler. It goes to DOWN on
lock loss or when its side goes down, and then every part of its state is
cleared.

Markers
~~~~~~~

A good marker is a control block of type ``34`` whose lane, width and
sequence complements check, with a width code of at most 4 and a lane number
of 0 to 15 or 31. The BIP-8 copy is not checked.

The first good marker fixes the column position, and blocks are then counted
0 to 1,023 from it. A block at column 0 that is not a good marker is a
damaged marker. It is counted as a marker error, the count runs on and the
expected sequence number advances by one. A good marker at any other column
restarts tracking from it, with markers unconfirmed and the descrambler kept.

Markers are confirmed by two good markers at the expected distance with at
most one damaged marker between them. That is 1,024 blocks apart with none
damaged, or 2,048 with one. Both must carry the same lane number and width,
and their sequence numbers must differ by the metaframes elapsed (1 or 2,
modulo 1,024). For example, a lane that locks in metaframe 7 and sees good
markers in metaframes 8 and 10 with a damaged one in 9 is confirmed at the
marker of metaframe 10.

The sequence complement makes one bit error in the sequence a damaged
marker. Without it such a marker would count as good, and because its
sequence would not match the metaframes elapsed, neither the pair it closes
nor the pair it opens would confirm. A side whose clock returns at the worst
phase and whose second marker takes that error would then wait two more
markers, about 2,648 + 2,048 = 4,696 columns, which is beyond the 4,096
allowed. At start-up the link could also start on a wrong metaframe, when
the wrong marker is the latest one of the lowest-numbered lane as that lane
becomes ALIGNED.

Once confirmed, a good marker at the expected position with other lane,
width or sequence fields does not unconfirm the lane, because an announced
width change renumbers lanes at a marker. The lane keeps its confirmed lane
number and width until two markers agree on new ones, and LANE_STATUS reports
that width code. Before confirmation both show the last good marker. The
logical number in LANE_STATUS comes from the lane map, not from the markers.

BIP-8
~~~~~

The BIP-8 is accumulated over the raw 67-bit blocks as received, before
de-inversion and descrambling, because the transmitter computes it over the
bits it sent. The accumulator restarts at every column-0 block and every good
marker. A good marker at the expected position is checked when the
accumulator has covered the 1,024 blocks since the previous column-0 block
with the lane locked throughout. The check counts a checked marker and adds
the number of BIP bits in error (0 to 8) to the lane's BIP counter. A wrong
BIP-8 does not make a marker bad for alignment. The error ratio of a lane is
its BIP bits in error divided by 68,608 bits (1,024 x 67) per checked marker.

Descrambler
~~~~~~~~~~~

The descrambler steps 64 times per data block. Once the column position is
known, it steps on columns 4 to 1,023 whatever the sync bits say. Before that
it steps on every block whose sync is not ``1, 0``. A good seed is a control
block of type ``2A`` with a nonzero state.

* The first good seed loads the descrambler.
* A later seed that equals the running state confirms it.
* A mismatching seed is counted as a seed error. The state and the
  confirmation are kept, and a matching seed clears the mismatch.
* A second mismatching seed in a row reloads the descrambler from that seed,
  unconfirmed until a later seed matches.

Seeds are taken only in column 1, the column after a marker, because until
the polarity is known a data block can read as a seed. Data blocks that pass
while the descrambler is unconfirmed carry the error flag.

Polarity
~~~~~~~~

A lane swapped on the board arrives with its sync bits exchanged and its
invert bit flipped. De-inversion still yields the right payload, so only the
data and control sense is wrong, and without detection such a lane locks but
never aligns.

A block with data sync whose de-inverted payload is a good marker with bits
63 to 58 zero, seen while the lane is locked and its markers are
unconfirmed, changes the lane's polarity flag. The block is taken as the
marker it is, and from then on the lane's sync bits are read swapped. The
descrambler is unloaded at the same time and waits for the next seed. We ask
for the zero field as well because scrambled data passes the marker check
alone about once in 50 million blocks. The flag toggles rather than sets, so
a false find is undone by the next real marker. It survives lock loss, since
the swap is on the board, and is cleared only when the side goes down or the
core is reset.

The BIP-8 needs no correction, because each swapped bit flips once per
block, an even number of times over the 1,024 blocks that one BIP-8 covers.

Lane input delay and eye training
---------------------------------

Every lane passes a DELAYF between its input buffer and its IDDRX2F, and one
eye training unit per side (``eye_training``) sets the taps of the side's
eight lanes. It sweeps the taps, finds each lane's eye from the lane
receiver's own block lock and sync headers, and leaves every lane in the
middle of its widest eye. The far end may therefore launch its data at any
phase of its forwarded clock, and the board need not match a lane's length to
its clock's. The forwarded clocks take no delay, because their route from the
PCLK pin into ECLKSYNCB must stay dedicated.

The two training units and their register page (``training_registers``) sit
in the capture speed bridge, outside the aligner subsystem. They run on the
core clock and are reset only by the board reset (Resets), so a clock loss, a
capture reset and a core reset leave the trained taps in place. Together they
are estimated at about 1,000 LUT4, at the two edges of the die.

Delay line
~~~~~~~~~~

Each DELAYF is built with ``DEL_MODE("USER_DEFINED")`` and ``DEL_VALUE(0)``,
so its build value is tap 0. It has 128 taps, 0 to 127, of about 25 ps (an
assumed figure, see the lane budget of the timing budgets and clock crossings
document). A lane's DELAYF and IDDRX2F share the lane's own I/O logic cell, so
the lanes still take 16 IOLOGIC sites.

.. list-table::
   :header-rows: 1

   * - DELAYF pin
     - Use
   * - LOADN
     - low loads the build value, tap 0
   * - MOVE
     - each rising edge steps one tap
   * - DIRECTION
     - 0 steps up and 1 steps down (our reading of the device)
   * - CFLAG
     - set when a move would pass tap 0 or 127, where the delay then stays.
       Not used.

The device does not report its tap. The training unit keeps each lane's tap
as a count and never asks for a step past 0 or 127, so CFLAG is left open.
The three controls come from core flops and keep one timing rule. DIRECTION
is set at least 2 core cycles before MOVE rises and held at least 2 after it
falls, MOVE is high for at least 2 core cycles and low for at least 2 between
pulses, and LOADN is low for at least 2. A step therefore takes at least 4
core cycles. A lane's sampled bits are disturbed while its tap moves, so a
sweep waits after every move, and a tap is moved only while its lane is
outside the link width.

Sweep
~~~~~

A sweep starts

* at power-up, when the side's capture first comes up (``side_up``) after
  the board reset,
* when the side's clock returns while the side is UNTRAINED, as soon as its
  capture is up again,
* on a retrain request from the host.

It runs in these steps.

1. Every lane of the side is loaded to tap 0, the side's eye map is cleared
   and the state becomes SWEEPING. The step *S* and the window *W* are taken
   from TRAIN_CONFIG.
2. The tested taps are 0, *S*, 2\ *S* and so on up to the largest multiple of
   *S* that is at most 127. At each one the unit waits 64 core cycles, so
   that the new sampling point has passed the IDDRX2F, the gearing, the
   capture FIFO and the lane receiver's input, and then gives every lane a
   window.
3. When every lane has passed or failed the tap, each lane's eye map bit for
   it is written, all eight lanes step up *S* taps and the next tested tap
   begins.
4. After the last tested tap each lane's tap is chosen, the state becomes
   MOVING and every lane steps down to its chosen tap.
5. The state becomes TRAINED and the sweep count goes up by one. Each lane's
   run start, run width, truncated and failed flags are written, its partial
   and hand-written flags are cleared, and the lanes that did not fail are
   ready for the link.

A window is one or two attempts. An attempt first waits for the lane to
settle on the tap. The lane must deliver 64 locked blocks in a row with no
invalid sync header within the lock limit of 768 block times from the
attempt's start, a block time being 8 core cycles. An invalid header or a
lock loss during the wait only starts the run of 64 again. From the end of
the run the lane must deliver *W* blocks with no invalid sync header and no
lock loss. *W* clean blocks pass the attempt, and an error or a lock loss
after the run, or no run within the limit, fails it.

A tap move that crosses a transition slips the lane's bits by one while its
receiver is still locked on the old block boundary, and the receiver sees
bad headers until its lock loss rule trips, within 64 blocks. The run keeps
such a slip from counting as an attempt, because on a slipped boundary each
header of scrambled data is valid with a probability of one half, so a run
of 64 is as likely as 64 coin tosses alike. The lock loss, the worst slip
search of block lock (512 block times, Sizes and margins, Relock after a
clock returns) and the run take 640 block times in all, inside the limit.
This holds for every move that training makes: a step of the sweep, the load
to tap 0 from a trained tap, and a step from one eye into the next at a
large step.

A failed first attempt is followed by a second after a guard of 128 block
times in which nothing is counted, and the lane fails the tap only if both
fail. The second attempt settles again with a run of its own, so a single
line error, a burst shorter than the guard or a far-end bit slip does not
split an eye.

While the core domain or the side's capture is in reset, which is a core
reset or a capture reset of the side with its clock still running, the tap is
paused. When both are up again the tap restarts from the 64-cycle wait, with
fresh windows for every lane.

Each lane's chosen run is its widest run of consecutive passing tested taps,
the lowest one on a tie. The run start is its first tested tap, the run width
is last − first + 1 taps, so a single passing tap has width 1, and the chosen
tap is first + (width − 1) / 2, rounded down. A run that contains tap 0 or the
last tested tap is flagged truncated, because the eye may go on beyond the
range. A lane whose widest run is under 8 taps, or that has no passing tap
(width 0), is marked failed and stays out of the link. It is still moved to
its chosen tap if it has a run, and left at tap 0 otherwise.

For example, at step 1 a lane that passes taps 12 to 57 and 92 to 103 gets
the run from 12, width 46, and the chosen tap 12 + 22 = 34. At step 8, passing
tested taps 16, 24, 32 and 40 give width 25 and the chosen tap 28, which was
not tested itself. A lane that passes only taps 120 to 127 at step 1 gets
width 8 and tap 123, flagged truncated but not failed.

.. list-table::
   :header-rows: 1

   * - Setting
     - Range
     - Reset value
   * - step *S* (TRAIN_CONFIG)
     - 1 to 127 taps, 0 taken as 1
     - 1, top-level parameter ``TRAIN_STEP_RESET``
   * - window *W* (TRAIN_CONFIG)
     - 1 to 65,535 blocks, 0 taken as 1
     - 1,024, top-level parameter ``TRAIN_WINDOW_RESET``
   * - wait after a move
     - 64 core cycles
     - fixed
   * - lock limit of an attempt
     - 768 block times
     - fixed
   * - run that settles an attempt
     - 64 blocks
     - fixed

Abandoned sweeps
~~~~~~~~~~~~~~~~

A sweep is abandoned when a clock stops under it. The unit takes a fall of a
clock monitor's running flag as a clock stop only while the core domain is
out of reset, because a core reset clears the monitors (Resets).

When the side's own clock stops, the side keeps what the sweep has found if
it is usable. If every lane has a passing run of at least 16 taps so far,
each lane takes the middle of its widest run so far by the rule above, with
the last tap whose window ended taken as the end of the range for the
truncated flag. The lanes move there, their results are written with every lane
flagged partial, and the side becomes TRAINED with partial and abandoned set.
It relocks on the clock's return with those taps and does not train again.
Otherwise the side keeps no taps. It becomes UNTRAINED with abandoned set,
every lane's results are cleared to width 0 and failed, those of an earlier
sweep included, and the side sweeps again once its capture is up after the
clock returns.

When the other side's clock stops during a retrain of a side that has trained
taps from an earlier sweep, the retrain is abandoned, because the link must
go on at eight lanes on this side. Each lane steps back to the tap it had
before the retrain, the results stay as they were, and the side becomes
TRAINED with abandoned set and its lanes ready for the link as before. They
rejoin as the far end narrows onto them. During the power-up sweep, or on a
side without trained taps, a stop of the other side's clock does not abandon
the sweep, since there is nothing to step back to.

Every sweep that ends, complete or abandoned, adds one to the sweep count. A
clock stop while the side is MOVING does not interrupt the moves, since the
DELAYF needs no clock. Between sweeps a clock stop, a capture reset and a core
reset change nothing in the training unit. The taps and results are kept, and
relock after a clock return needs no training (Sizes and margins, Relock after
a clock returns).

Link enable and link start
~~~~~~~~~~~~~~~~~~~~~~~~~~

The aligner takes a link enable per lane (``lane_link_enable``) apart from the
receiver enable. The lane receiver runs whenever its side is up (``side_up``),
while deskew and width control use the lane only while its link enable is
high. A lane is enabled when its side is TRAINED, the lane has not failed,
the power-up hold is clear and the lane has delivered 64 blocks in a row
without a sync error on its new tap. The last tap move of a sweep, or a tap
write, can slip the lane's bits by one, and the relock that follows belongs to
training rather than to the traffic the lane counters measure. Once enabled,
the lane stays enabled through clock stops and resets until the training unit
next moves its tap. A lane whose link enable is low is seen by deskew
and width control as a lane that is down, so it neither starts the link nor
joins, and a joined lane leaves at the next column. Its lane counters and lane
events (the history's event word, the trace trigger and event-mode records)
are held meanwhile, so the error ratios count traffic only, and a lane that
leaves because training starts counts no missing block. LANE_STATUS still
shows the receiver's state. The training unit takes each receiver's lock state
(any state but DOWN), block strobe and sync error events before this gating.
The sync errors include the block that causes a lock loss.

The board reset sets the power-up hold. It is cleared once, when one side has
ended its power-up sweep and the other has ended its own too, or has not
started one and its clock does not run. Only the next board reset sets it
again. A sweep ends TRAINED, or UNTRAINED when it is abandoned without usable
taps. The link therefore never starts at width 16 while a side is still
sweeping, and at power-up it waits for a whole sweep (Sizes and margins, Eye
training). A side whose clock starts after the hold has cleared trains once
its capture is up and joins when the far end widens.

Retrain and tap write
~~~~~~~~~~~~~~~~~~~~~

The receiver cannot narrow the far end, so the host retrains a side, or writes
a lane's tap by hand, only while none of the side's lanes is inside the link
width. It first has the far end narrow to the other side's eight lanes, as
after a clock loss (lane format document, Transmitter rules), and waits until
LINK_STATUS shows width 8. A lane is inside the width when it is joined and
mapped to a logical lane below the width. The lanes of a side that the far end
has narrowed off stay joined as idle lanes (lane number 31), and they do not
count. The register page refuses a request that would disturb the link or a
sweep, and the request then has no effect (receive aligner interface,
Training registers).

A tap write moves one lane to the written tap, with the side MOVING
meanwhile, and the side then returns to the state it had. The lane's tap is
set and flagged hand-written and its failed flag is cleared, so the lane
joins the link whenever its side is TRAINED. Its run start and width keep the
values of the last sweep. A tap written on an UNTRAINED side is swept over
when the side's capture comes up.

Deskew and skip
---------------

Every delivered block is written into its lane's FIFO at once, and the lane
records the FIFO address and sequence number of its latest good marker. A
write never waits. One read controller reads a column from every joined lane
every 8 core cycles on a fixed cadence and never waits for a lane.

The marker fill of a lane is the number of blocks it has written from its
recorded marker, the marker included. The write counter is 10 bits wide, so
this fill wraps at 1,024, which is also the metaframe length. A recorded
marker is therefore dropped once its fill passes 500, and the lane has none
until its next good marker. Without that, a lane whose next marker is damaged
would show its old marker as fresh again a metaframe later, and an idle
controller would start at the old metaframe, read the damaged marker, lose the
lane and try again every other slot. The drop is decided on the fill
snapshot of the slot, and a marker written between the snapshot and the
decision is kept. After a FIFO stall the block before a marker can be
written at the snapshot edge and the marker one cycle later, and the
snapshot then still shows the previous marker past the limit. The directed
case of ``make unit-deskew`` for this stall fails on a copy of ``deskew``
that drops the newer marker, as ``make unit-deskew-negative`` shows.

Start
    With no link, the controller waits until an ALIGNED lane has written 24
    blocks from its latest marker, the marker included, and no more than
    500. It then starts at column 0 of that marker's metaframe (taking the
    lowest-numbered such lane), and every ALIGNED lane whose recorded marker
    has the same sequence number and a fill of at most 500 joins with its
    read pointer on that marker.

Joining
    At column 0 of every later metaframe, an ALIGNED lane that is not joined
    joins when its latest marker carries that metaframe's sequence number.

Leaving
    A joined lane leaves when its side goes down, it leaves ALIGNED, its link
    enable falls (Lane input delay and eye training), the mapping turns it
    away, its block for the column has not arrived (underflow), or more than
    500 blocks wait in its FIFO (overflow). It is reported missing from that
    column on and can join again only at an alignment column. Each departure
    that the mapping did not ask for counts once as a missing block, apart
    from one caused by the link enable, since the lane's counters are then
    held.

Skip
    At column 2 the controller looks at the fill of the most advanced joined
    lane, which is the number of its blocks written but not yet read. Above 25
    the skip column is deleted and the slot after column 2 carries column 4.
    Below 23 column 3 is emitted twice. The target is 24.

When no joined lane is left the controller returns to idle and counts a link
down.

Width control and mapping
-------------------------

The transmitter announces every change of width or lane numbers in the
status/control sets of three successive metaframes with countdowns 3, 2 and
1, and every lane announces its own new number. The change takes effect at
the alignment column that opens the next metaframe, and the first marker of
the new setting carries the new values. Because the change is announced three
times and confirmed by the markers, it survives one damaged announcement or
one damaged marker.

For example, a change from width 16 to width 8 announced in metaframes 40,
41 and 42 (countdowns 3, 2 and 1) takes effect at the marker of metaframe 43.
If lane 4's set in metaframe 41 is damaged, lane 4 still holds the
announcement from metaframe 40 or 42. If its marker in metaframe 43 is
damaged, it takes its announced number anyway.

The mapping decodes the column in phase 1 of the slot, checks it in phase 2
and updates the map and width in phase 3, so a change takes effect exactly at
its alignment column. The rules are these.

1. At the status/control column of metaframe *m*, a joined lane with a valid
   set (type, all three complements, countdown 1 to 3, width code at most 4)
   records a pending change with target *m* + countdown, the new width and
   its new number. The lowest-numbered such lane also sets the link's pending
   change (target and width). A later valid announcement replaces an earlier
   one. The link's copy survives every announcing lane leaving, and it is
   cleared when it takes effect or the link goes down.
2. A change takes effect at the alignment column of its target metaframe
   when the link's pending change or any joined lane's own announcement
   names that metaframe. The width becomes the announced width of the
   lowest-numbered joined lane that holds its own announcement, or the
   link's when none does, and WIDTH_CHANGES counts the change. Every joined
   lane that holds its own announcement takes its announced number. A joined
   lane without one takes the number in its marker when the marker is valid,
   and otherwise leaves and rejoins later.
3. At any other alignment column, a joined lane whose marker is damaged or
   disagrees with the map (lane number or width) counts a map mismatch, and
   the map is kept. The lane remembers the values of a valid disagreeing
   marker. When its next valid marker carries the same values again, the
   lane's entry follows that marker, and so does the width when the marker's
   width differs. That marker counts a map mismatch too, but it is not a
   width change and WIDTH_CHANGES does not count it, because that counter
   reports announced changes. A marker that agrees with the map, a change
   taking effect and the lane leaving all clear the remembered values. A
   damaged marker leaves them alone, since it carries nothing. That includes
   a marker whose lane and width fields check but whose sequence complement
   does not, which is never followed. When several lanes follow at once, the
   lowest-numbered one sets the width.

   A lane follows only onto a free number. The follow is refused when a
   mapped lane that does not follow in the same column keeps the new
   number, or when another following lane claims it too, because two equal
   valid wrong markers in a row could otherwise put two lanes on one
   logical lane. Every following lane counts as giving up its own number
   for this check, so lanes that swap numbers follow together. A refused
   lane keeps its entry and its remembered values, and it follows at its
   next valid marker with the same values once the number is free. Its
   marker counts a map mismatch like any other disagreeing marker. When
   another lane moves onto the refused lane's own number in the same
   column, the refused lane leaves the map instead. It is reported missing
   from that column on, no missing block is counted, and it rejoins by
   rule 4. A refused lane does not set the width.
4. A lane joining at an alignment column takes the number and width in the
   marker of that column, which must equal the number and width that its
   lane receiver has confirmed (Markers). A double bit error in a field and
   its complement can make the join marker valid and wrong, but the confirmed
   fields move only when two markers agree, so the check keeps such a lane
   out of another lane's slot.
   The lane is turned away, with a map mismatch counted, when its marker is
   damaged or disagrees with the confirmed fields, or when its number is
   inside the width and already held by a mapped lane or claimed by another
   joining lane. It tries again at the next alignment column and is reported
   missing in the column that turned it away. The held numbers are
   those after rule 3, so a lane that follows its markers moves first. A
   joining lane may then take the number that lane gave up in the same
   column, and cannot take the number it moved to. A lane whose follow was
   refused still holds its own number. A lane that would join at
   the column where a change takes effect is turned away without a count and
   waits for the next alignment column, because the numbers it would be
   checked against are changing. When the far end renumbers a lane that is
   outside the map, the lane can join from its second marker with the new
   values.
5. When the link starts, each starting lane is checked as in rule 4 and
   turned away when its marker disagrees with its confirmed fields. The
   width comes from the lowest-numbered starting lane that is not turned
   away for that reason, and each lane's number from its own marker.

Rule 3 is the fallback for a change that the link never heard, which takes
several faults once rule 1 keeps the announcement at link level. For
example, if every joined lane lost all three announcements of a change from
width 16 to width 8, the markers of metaframe 43 disagree with the map and
are counted. At metaframe 44 the markers repeat the same values, so the
lanes take their new numbers and the width becomes 8. The lanes carry the
wrong logical lanes for that one metaframe. A single bit error damages a
marker, and a double bit error can make one valid wrong marker, but neither
repeats in the next marker, so neither remaps a lane nor places a joining
lane. Two equal double bit errors in a row are needed to remap a lane, and
even then not onto a number that another lane keeps. If lane 3's markers
in metaframes 5 and 6 both say lane 5, lane 3 remembers the values at
metaframe 5 and is refused the follow at metaframe 6, because lane 5 keeps
its number. Lane 3 stays lane 3 and counts two map mismatches.

A returned lane can take up to four alignment columns to rejoin when one of
its markers is damaged, and one more when its join marker is valid and
wrong. The far end does not cancel a pending change when a side is lost, and
the narrowing to width 8 follows once that change has taken effect.

Logical lane *l* of the output holds the block of the physical lane mapped to
*l*, for *l* below the width. The mapping is spread over the 8-cycle slot,
two logical lanes per cycle, so each output needs only a 16-way choice per
cycle and no multicycle constraint.

Column output
-------------

The subsystem puts out one column slot every 8 core cycles, with a one-cycle
``column_strobe`` at its start, also while there is no link. The outputs hold
from one strobe to the next and there is no ready input. A column appears on
the output one slot after the read controller read it. Its signals are listed
in the receive aligner interface document (Column output). These properties
hold on every column:

* No column mixes blocks of two alignment columns, because every lane joins
  on its own marker and a read step takes the same column from every lane.
* The map and width change only at an alignment column.
* Column numbers follow each other, except that column 3 may be missing
  (skip deleted) or doubled (skip repeated), so no payload is dropped or
  repeated.
* After a reported width change no block of a lane inside the width is lost.

History store
-------------

The history keeps the last 1,024 column slots in full, one slot written per
column slot, including slots with no link. A slot holds the 16 lane entries
of the deskewed column in physical lane order, 72 bits each, 144 bits of
column status and a 144-bit event word. That is 1,440 bits, stored in 80 EBR
of 1,024 x 18. Keeping the physical order and the map preserves the ordered
sets of lanes outside the width.

.. list-table::
   :header-rows: 1

   * - Lane entry bits
     - Field
   * - 63 to 0
     - payload, descrambled for data blocks, de-inverted for control blocks
   * - 64
     - control block
   * - 65
     - error (invalid sync, invalid ordered set, or data while the
       descrambler is unconfirmed). A block with an invalid sync header is
       delivered as a data block with its error bit set (sync bits ``10`` in
       a lane record, control bit clear in a history entry).
   * - 67 to 66
     - ordered-set kind (0 marker, 1 seed, 2 status/control, 3 skip)
   * - 68
     - valid ordered set
   * - 69
     - lane ALIGNED when the block was written
   * - 70
     - in width (mapped to a logical lane below the width)
   * - 71
     - missing (lane not joined in this column)

.. list-table::
   :header-rows: 1

   * - Status bits
     - Field
   * - 63 to 0
     - logical map, 4 bits per physical lane (``F`` when not mapped, and for
       logical lane 15)
   * - 66 to 64
     - width code
   * - 76 to 67
     - column sequence
   * - 86 to 77
     - metaframe
   * - 88 to 87
     - column kind
   * - 89
     - column valid
   * - 105 to 90
     - joined lanes
   * - 143 to 106
     - zero

The status word sits above the lane entries, at slot bits 1,152 to 1,295.
Its top 38 bits are zero, which makes two 18-bit slices constant, so
synthesis keeps 78 of the 80 history EBR.

The event word sits at slot bits 1,296 to 1,439, 9 bits per physical lane
*p* at 1,296 + 9\ *p*. Module ``slot_events`` gathers each lane's receiver
events and its map mismatch between two copies of a slot into the history
and puts the sum out with the slot copied at the end of that window. The
window closes in the copy phase of the slot, so a map mismatch lands in the
slot of the marker that caused it.

The receivers see blocks before the deskew, so a receiver event is stamped
in an earlier slot than the column that carries its block, by about the
number of blocks that the lane holds ahead of the read position. The most
advanced joined lane holds 23 to 25 blocks. The other lanes hold up to 17
fewer, 16 columns of skew between the sides and one inside a side, and an
early side that joins a link running on the late side holds up to 17 more
until the skips bring the read position back. With the slot phase of the
stamp, a receiver event is stamped 6 to 43 slots before the column that
carries its block. ``make unit-trace_stamp`` runs the top-level testbench
with a sync error on every lane in two cases (the sides 16 columns apart
from the start, and the early side joining a link already up on the late
side, both with the rate drifting over ±100 ppm) and pairs every stamp with
its block. It measured 7 to 25 slots in the first case and 15 to 39 in the
second, and it fails on an offset outside 6 to 43.

.. list-table::
   :header-rows: 1

   * - Event bits
     - Field
   * - 3 to 0
     - BIP bits in error of the markers checked in the window, saturating at
       15
   * - 4
     - sync error
   * - 5
     - lock loss
   * - 6
     - marker error
   * - 7
     - seed error
   * - 8
     - map mismatch

The history stops being written while frozen and resumes at the slot it
would have written next. It is frozen by CONTROL bit 1 or by the trace
after its trigger. Its read port serves HISTORY_WORD reads and the trace's
history drain. A HISTORY_WORD read takes the port from the moment the
request arrives until it is answered, and the register block sees the
request two cycles late, so that the slot at HISTORY_INDEX is on the read
data when it looks. The drain waits during those cycles.

Trace capture
-------------

Trace capture (``trace_capture``) sees every slot that the history stores.
It loads the slot into a register of its own in the cycle the history
takes it, judges the trigger on it, and once the trigger has fired it
freezes the history and sends two streams of 64-bit words towards the
SDRAM domain. The history drain reads the frozen slots up to the trigger
slot oldest first into the history FIFO, and every later slot takes the
live path into the live FIFO. Both paths build the same records with one
module (``trace_record``), in one of two modes.

Lane mode
    keeps three or four chosen logical lanes, found through each slot's own
    map. A slot gives one unit of three or four 67-bit records (sync bits,
    payload, error-or-missing flag), 201 or 268 bits.

Event mode
    keeps the ordered sets and lane events of all sixteen physical lanes as
    144-bit records with the lane, kind, content and the slot's column
    stamp.

The record and word formats, the registers and the trigger sources are
given in the receive aligner interface document (Trace registers, Trace
words).

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``trace_registers``
     - register slave at 0x0040 to 0x005F, capture state, counters
   * - ``trace_trigger``
     - trigger sources on the live slot
   * - ``trace_extract``
     - slot register, lane search and one-hot lane choice (the lowest
       physical lane when two carry the number, with the record flagged),
       records of the chosen lane (one for the live path, one in the drain)
   * - ``trace_record``
     - lane-mode record and the four 36-bit entries of an event record
   * - ``trace_event_fifos``
     - sixteen 512 x 36 event FIFOs, their writer, drops and gap records,
       round-robin drain
   * - ``trace_packer``
     - pieces to 64-bit FIFO words with first, last and wrap tags (one per
       stream)
   * - ``trace_history_drain``
     - history reads, records of the frozen slots, end of the history
       stream

Slot timing
~~~~~~~~~~~

The history write strobe of a slot loads the live slot register, and the
slot then stays there for 8 cycles. We count these cycles as trace phases
0 to 7. The live path has one lane search, which it shares out over the
phases. The search registers its one-hot choice at the end of the phase
that asks for a lane and picks the lane's fields from the slot register in
the next phase. A lane asked for in phase 7 would therefore be chosen by
this slot's map but read from the next slot, because the slot register
reloads at the end of phase 7. The records are asked for in phases 1 to 4
(1 to 3 with three lanes), and each is written into the unit register at
the end of the phase after its request.

.. list-table::
   :header-rows: 1

   * - Phase
     - Live path
   * - 0
     - lane events, ordered sets and width judged for the trigger, pattern
       lane asked for, piece 3 of the previous slot's unit
   * - 1
     - pattern compared, record 0 asked for, piece 4 of the previous slot's
       unit (four lanes)
   * - 2
     - trigger decision, lane-mode unit taken or dropped, record 1 asked
       for, record 0 into the unit register
   * - 3
     - history frozen from here if the trigger fired, record 2 asked for,
       record 1 into the unit register, gap record piece 0
   * - 4
     - record 3 asked for (four lanes), record 2 into the unit register,
       gap record piece 1
   * - 5
     - record 3 into the unit register, unit piece 0
   * - 6
     - unit piece 1
   * - 7
     - unit piece 2. Event mode: the next slot's records decided per lane

The live packer takes one piece of at most 64 bits per cycle. The table
below follows each piece to the records it carries. Every piece leaves at
least two cycles after its last record reached the unit register, and the
next slot overwrites record 0 at the end of its phase 2, one cycle after
the last piece of the previous unit has left.

.. list-table::
   :header-rows: 1

   * - Piece
     - Bits
     - Records
     - Last record in the unit register from phase
     - Leaves in phase
   * - gap record 0 and 1
     - 63 to 0 and 66 to 64 of the gap record
     - built from the gap counters
     - (set in phase 2)
     - 3 and 4
   * - unit 0
     - 63 to 0
     - 0
     - 3
     - 5
   * - unit 1
     - 127 to 64
     - 0, 1
     - 4
     - 6
   * - unit 2
     - 191 to 128
     - 1, 2
     - 5
     - 7
   * - unit 3
     - 255 to 192 (200 to 192 with three lanes)
     - 2, 3
     - 6
     - 0 of the next slot
   * - unit 4, four lanes only
     - 267 to 256
     - 3
     - 6
     - 1 of the next slot

Phase 2 carries no piece, so any 8 cycles carry at most 7 pieces: 2 of a
gap record and 5 of a four-lane unit, or 2 and 4 with three lanes (phases 1
and 2 free). Record 3 could be asked for as late as phase 6 and still reach
the unit register before piece 3 leaves, so the request in phase 4 leaves
two phases to spare.

The history writes a slot in phase 0, so a trigger decided in phase 2 leaves
five cycles before the next slot would be written. The trigger slot is
therefore the newest slot kept, and the history holds slots −1,023 to 0.

Lane mode
~~~~~~~~~

TRACE_LANES bit 20 selects three or four lanes at ARM. Three lanes remain
selectable because a three-lane capture fills the live region in about
0.35 s, the third of a second that the requirements ask the SDRAM to hold,
while four lanes fill it in about 0.26 s (Rates and sizes). The records go
into a 268-bit unit register. Three lanes use its bits 200 to 0 and ignore
the lane field of record 3.

In phase 2 the live path takes the slot's unit when the live FIFO shows
room for the words that the unit can complete, with a pending gap record
ahead of it, plus a margin of 15 words. The margin covers the words still
inside the packer (seven rotation steps, the held word, the word register,
the skid register, a sync word and the output register) and the FIFO's view
of the last writes. Otherwise the unit is dropped whole, counted in
TRACE_DROPPED and remembered for a gap record. The gap record is one 67-bit
record with sync bits 11 and flag 1, which carries the slot number of the
first dropped unit and the number of dropped units, the same for both lane
counts (receive aligner interface, Trace words). It goes out in phases 3 and 4 of the slot in which the next unit is
taken, ahead of that unit. So the live path never waits, and every live
slot either adds a unit or is counted in a gap record.

For example, if the SDRAM side holds the live FIFO full from slot 40 to slot
52, units 40 to 52 are dropped and the unit of slot 53 is preceded by a gap
record saying 40 and 13. The next decision that finds room sends 335 bits
with four lanes: the gap record in phases 3 and 4 of slot 53 and unit 53 in
phases 5, 6, 7, 0 and 1.

The room test covers the largest commitment. A commitment of *b* bits
completes at most floor((63 + *b*) / 64) words, the most being when the
stream stands at bit 63 of a word, and the words of the previous slot that
may still be in the packer fall under the margin.

.. list-table::
   :header-rows: 1

   * - Commitment
     - Three lanes
     - Four lanes
   * - unit
     - 201 bits: 4 + 15 = 19 free words
     - 268 bits: 5 + 15 = 20 free words
   * - gap record and unit
     - 268 bits: 5 + 15 = 20 free words
     - 335 bits: 6 + 15 = 21 free words
   * - gap record alone, after STOP
     - 67 bits: 2 + 15 = 17 free words
     - 67 bits: 2 + 15 = 17 free words

Event records and event-mode gap records are 144 bits and complete at most
3 words. ``make unit-trace`` empties the live FIFO only while fewer than 0
to 31 words are free, a limit that changes every three slots, so that units,
records and gap records are taken at the edge of their room and the SDRAM
side often stops right after. At c004bfa, a three-lane build that marked
dropped units with a 201-bit gap block and reserved 7 words for it with a
unit, the highest fill was 500 of 512 words in lane mode and 503 in event
mode, and the same case overflowed the FIFO with a margin of 4. The case has
not been run on the gap record or on four-lane units.

Event mode
~~~~~~~~~~

Every physical lane has its own 512 x 36 event FIFO, one EBR, holding 128
records of four entries each (record bits 35:0, 71:36, 107:72 and 143:108).
In phase 7, while the next slot is still on its way, each lane looks at it
and decides which of its records go in: a pending gap record first, then
the ordered-set record, then the lane event record, two at most. The
records are then written over phases 0 to 7, one entry per cycle, so the
16 lanes together can take 32 records in a slot. A record that does not fit
is dropped and counted, and the lane's gap record counts the drops until it
is written. It goes in together with the lane's next record, or alone when
the lane offers none, so that a lane that gets room back one record at a
time does not fill its FIFO with gap records. A lane takes one record while
its FIFO holds fewer than 504 entries and two below 496. Those limits keep
the fill below 512, so the difference of the 9-bit pointers always shows it.

The drain takes whole records from the lanes in round-robin order, four
reads each, back to back, so two records leave per slot when several lanes
hold records. It starts a record only while the live FIFO shows room for its
three words plus the margin, and otherwise waits. Drops happen only at the
event FIFOs. A metaframe head of 96 records drains in 48 slots.

History drain
~~~~~~~~~~~~~

After the trigger the drain reads the frozen slots oldest first through the
history read port, waiting for each grant, and loads each slot into the
slot register of its own ``trace_extract``. For the first slot the previous
slot is taken as equal to it. In lane mode it asks for the three or four
records one per cycle into a 268-bit unit register of its own and sends the
unit in the pieces of the live path, once the history FIFO shows room for 4
words (three lanes) or 5 (four lanes) plus the margin. In event mode it
visits the lanes in order and sends their records entry by entry. It waits
whenever the history FIFO lacks room and never drops, so the history stream
holds no gap record, and it ends with the last word, which sets
TRACE_STATUS bit 16. Its packer takes one piece of at most 64 bits per
cycle like the live one. A full lane-mode history stream is 3,216 words
with three lanes and 4,288 with four (Rates and sizes).

The drain sends only the slots that the history wrote one after another up
to the trigger slot. Trace capture counts them: every slot strobe that the
history takes adds one up to 1,024, and a strobe that comes while the
history is frozen (by CONTROL bit 1 or by an earlier trigger) clears the
count, as does a core reset. The count at the trigger goes to
TRACE_HISTORY_SLOTS and the drain starts that many slots before the write
index. Without it, a capture armed again soon after another would send the
slots from before the last freeze as if they led up to the new trigger, and
after a core reset it would send slots from before the reset or the RAM's
power-up contents.

Packing and streams
~~~~~~~~~~~~~~~~~~~

A packer takes pieces of 1 to 64 bits: the pieces of a unit (64, 64, 64 and
9 bits with three lanes, 64, 64, 64, 64 and 12 with four), of a lane-mode gap
record (64 and 3) or the 36-bit entries of an event record. Each piece gets
its stream position on arrival and is rotated to it in six registered steps,
one bit of the position per step, then ORed into an accumulator of fewer
than 64 bits. A piece completes at most one word, so a word can leave every
cycle. The newest complete word is held back until the next one completes,
so that the end of the stream can tag its true last word and a lane-mode
history needs no padding word. The first word after ARM carries the first
tag, and the first live word also carries the wrap setting.

In wrap mode the live packer puts a sync word after every 255 data words,
the rule of the receive aligner interface (Trace words). The packer notes,
as the pieces come in, the bit offset and the caller's slot number of the
first piece that starts a unit, a gap record or an event record in each
frame, and copies them for the sync word when the piece that completes the
frame's last data word comes in. The slot number of a gap record's first
piece is that of the slot whose unit follows it. The sync word leaves in
the cycle after that data word, and a data word that completes in the same
cycle waits one cycle in a skid register. Any 8 cycles bring at most 335
bits in lane mode and 288 in event mode, so words complete at most six
times in eight cycles and the skid is empty again within a slot, long
before the next frame ends. The sync words add 1/255 to the live rate.
``make unit-trace`` at 906d427 ran a wrapping three-lane capture against a
live FIFO emptied at 2.24 Gb/s (7 words in 12 core cycles) without a drop.

At STOP the live path stops taking slots at the next slot. In lane mode the
units already taken go out, then a pending gap record, then the last word.
In event mode the slots still decide gap records but take no new records,
the event FIFOs are emptied, and the last word follows once every pending
gap record has gone out. The history drain runs on to its end.

Rates and sizes
~~~~~~~~~~~~~~~

A slot comes every 8 core cycles, 7.5 M slots/s. Lane mode puts one unit per
slot into the live FIFO, at most 4 words with three lanes and 5 with four,
and at most 5 and 6 when a gap record goes with it. Event mode drains two
records (288 bits) per slot. The SDRAM side writes 2.24 Gb/s at 70%, the
efficiency that the requirements assume (Sizes and margins, Rates), so the
live FIFO fills only when the SDRAM side stops.

The trace words go to the SDRAM in two regions. The history region is
sized for the worst case of event mode, 1,024 slots x 16 lanes x 2 records x
144 bits, 589,824 bytes or 288 pages of 2 KiB. The live region is the rest
of the 64 MiB, 67,108,864 − 589,824 = 66,519,040 bytes or 532,152,320 bits.
The lane-mode figures follow from these and the unit size.

.. list-table::
   :header-rows: 1

   * - Figure
     - Three lanes
     - Four lanes
     - Derivation
   * - live stream, stop mode
     - 1.5075 Gb/s
     - 2.01 Gb/s
     - 201 or 268 bits x 7.5 M
   * - live stream, wrap mode
     - 1.5134 Gb/s
     - 2.018 Gb/s
     - x 256 / 255 for the sync words
   * - share of the SDRAM's 3.2 Gb/s
     - 47.3%
     - 63.1%
     - wrap mode
   * - left at 70% for the history drain, then reads
     - 0.727 Gb/s
     - 0.222 Gb/s
     - 2.24 Gb/s less the wrap-mode stream
   * - history stream of 1,024 slots
     - 205,824 bits, 3,216 words
     - 274,432 bits, 4,288 words
     - 1,024 x 201 or 268 bits, / 64
   * - history drain at 70%
     - 0.28 ms
     - 1.24 ms
     - history stream / what is left
   * - history region used
     - 25,728 bytes
     - 34,304 bytes
     - of 589,824
   * - capture that the live region holds, wrap mode
     - 0.352 s
     - 0.264 s
     - 532,152,320 bits / wrap-mode rate

In stop mode, without sync words, the live region lasts 0.353 s with three
lanes and 0.265 s with four.

Refresh takes 12 of every 660 SDRAM cycles (1.8%) and a single stream with
refresh writes at 98.2% (Sizes and margins, Rates). Live bursts go before
history bursts and both go before reads (SDRAM controller, Jobs). With four
lanes the live stream takes 63.1% of the cycles, so 35.1% (1.12 Gb/s) is
left when switching between the streams costs nothing and 6.9% (0.222 Gb/s)
at 70%. A READ_DATA access or a block readout during a history drain may
wait until the drain has ended, up to 0.28 ms with three lanes and 1.24 ms
with four at 70%. After the drain a block readout during a four-lane
capture gets 0.222 Gb/s (about 28 MB/s) at 70%, less the bus turnaround
behind each read burst (SDRAM controller, Reads), against the 60 MB/s that
the USB link takes. The readout slows and the capture does not. With three
lanes 0.727 Gb/s (about 91 MB/s) is left at 70%.

SDRAM controller
----------------

The SDRAM controller (``sdram_controller``) writes the live and history trace
streams into a 16M x 32 SDR SDRAM and reads it back for the host. It runs on
the 100 MHz SDRAM clock with CAS latency 3 and bursts of 8 words, and takes
its stream words from the two trace FIFOs. Word *k* of a stream (64 bits) is
stored at SDRAM word addresses base + 2\ *k* (bits 31 to 0) and
base + 2\ *k* + 1 (bits 63 to 32).

A 24-bit word address is split so that one 2 KiB page is one row of one bank
and consecutive pages rotate through the four banks.

.. list-table::
   :header-rows: 1

   * - Word address bits
     - SDRAM address
   * - 8 to 0
     - column
   * - 10 to 9
     - bank
   * - 23 to 11
     - row

.. list-table::
   :header-rows: 1

   * - Region
     - Word addresses
     - Base in row and bank
   * - history
     - 0 to 147,455
     - row 0, bank 0
   * - live
     - 147,456 to 16,777,215
     - row 72, bank 0

Jobs
~~~~

The controller works on one job at a time. A job is a refresh, one burst of
the live stream, one burst of the history stream, the read behind READ_DATA,
or one burst of a block readout, and it is chosen in that order of priority.
A stream is due for a burst when its FIFO holds the words for the rest of the
current group of 8, and for a partial burst when it holds fewer but no burst
of that stream has started for 64 cycles or the stream's last word is at the
head. A stream is never due while WRITE_HOLD is set. Reads are chosen only
while no write burst is due, so a held write never keeps a read waiting. A
job once chosen runs to its end, except that a write job is dropped when a
cut of its own stream or WRITE_HOLD makes it stale.

As soon as a job's WRITE, READ or REFRESH has gone out, the next job is
chosen, and its PRECHARGE and ACTIVE are issued while the running burst still
moves its data. A WRITE can therefore follow the previous one 8 cycles later,
also when the stream moves to a new page, because the next page sits in the
next bank. For example, a live burst to the last group of a page in bank 1
runs while the controller precharges bank 2 (4 cycles after the WRITE) and
opens the next row there (6 cycles after), and the next WRITE goes to bank 2
on cycle 8. Banks stay open after a burst. A bank is closed only when its
job needs another row of it, and all banks before a refresh.

The choice works from flags that are registered a cycle ahead, and a job
waits one cycle after it is chosen and after each of its ACTIVE and
PRECHARGE commands, to keep the logic short enough for 133 MHz. These waits
fall inside tRP and tRCD and cost nothing in a running stream. Every command
then passes a register in the controller and the I/O-cell register of its
pin, so the SDRAM sees it two cycles after it was decided, with its write
data and DQM on the same edge.

Write bursts
~~~~~~~~~~~~

A write burst always starts at the first column of its group of 8 words. DQM
masks the words in front of the stream pointer and behind the stream's
words, so a partial burst and the burst after it cover their group without
the sequential burst wrapping onto written words. Each stream word takes two
beats, bits 31 to 0 first, and leaves the FIFO on the second. A burst stops
after the stream's last word, and in front of a word flagged first that is
not the burst's own first word, and masks the rest. The stream pointer then
points behind the last word written.

A word flagged first starts its stream at the region base and clears that
stream's flags in SDRAM_STATUS and both efficiency counters. A first live word
also sets the live mode from its wrap bit. In wrap mode the live stream goes
on at 147,456 after the top of the region and sets SDRAM_STATUS bit 2. In
stop mode it stops at the top and sets bit 1, and LIVE_POINTER then reads
0x1000000. Live words that arrive for a full region are taken from the FIFO
and dropped until the next first word, so that the next capture is not held
up behind them. A last word dropped this way still sets SDRAM_STATUS bit 4, so
a host waiting for it is not stuck, and bit 1 tells it what happened. The
history region holds the worst case of either mode, so no history stream
should reach its end. Words beyond it would be dropped in the same way and
never reach the live region.

After any reset of the SDRAM domain both streams are taken as cut. Their
words are taken from the FIFOs and dropped until a word flagged first
arrives, and a dropped word sets SDRAM_STATUS bit 7 (live) or bit 8
(history). Without this rule the rest of a stream cut by an SDRAM reset
would be written from the region base as if it were a new capture, and the
host could not tell the splice from a real trace. Trace capture sees no free
space in either FIFO from the fourth core edge of the reset until the FIFO
has emptied after it, so it drops live units and counts them, and the
history drain waits.

A reset of the core domain alone empties both trace FIFOs but does not reset
the controller. The FIFO's read side drops its head at the fourth SDRAM edge
after the reset (Clock crossings), so the controller sees the head go empty
at a clock edge like any other, and a running burst stops at the next beat
that would take a new word, with that beat and the rest of the burst masked.
A beat that writes bits 63 to 32 still writes them, because its word stays
in the FIFO's output register. Every word in the SDRAM is therefore whole,
the stream pointer points behind the last word written, and nothing at or
above it is written. The burst that the reset meets can run up to 4 more
beats, so the cut lands between the beat of the reset and the end of its
group of 8. The words still in the FIFO are lost, and a job chosen for the
stream is dropped, since its WRITE waits for a head. For example, a core
reset in beat 2 of a live burst to words 157,080 to 157,087 shows the head
empty from the fourth SDRAM edge and leaves LIVE_POINTER at 157,086, and one
in beat 1 of a history burst to words 928 to 935 leaves HISTORY_POINTER at
934 (``trace_reset_core_live`` and ``trace_reset_core_drain`` of
``make sim``).

A stream cut by a core reset never receives its last word, so its done bit
stays clear until a later capture of that stream ends. SDRAM_STATUS
otherwise keeps its flags and capture numbers, both pointers, WRITE_WORDS
and WRITE_CYCLES keep their values, and bits 7 and 8 stay clear, because the
stream's remaining words are lost in the FIFO rather than dropped at its
head. Below its pointer a cut stream holds its first words, which the host
can read as usual, and above it the region keeps what it held before. A
stream that had ended before the reset, such as the history once
SDRAM_STATUS bit 3 is set, stays complete. The host writes the trace
settings again and arms, and the next capture writes both streams from their
region bases.

Each stream also has a capture number in SDRAM_STATUS (bits 19 to 16 live,
bits 23 to 20 history), which counts its first words written, modulo 16. It
changes in the same cycle as that stream's flags are cleared, so a host that
notes the number before ARM and waits until the number has changed and the
stream's done bit is set never takes the previous capture's done bit for the
new one.

Reads
~~~~~

Every READ starts at the first column of its group of 8, so the sequential
burst never wraps, whatever the start address and count of the read, also
at a page end (column 511), a bank or row boundary and the end of the part.
A READ_DATA access reads the group of 8 that holds READ_ADDRESS and keeps the
one word. The register access is answered when the word arrives, and
READ_ADDRESS then increments. A block readout reads the groups from the
start address onwards, keeps the words from the start address to the end of
the count, and pushes them into the readout FIFO. The address wraps at 2^24
like READ_ADDRESS. A readout burst is issued only when the FIFO, as its write
side sees it, has room for every word already in flight plus 8, plus one more.
The controller therefore never fills the FIFO, and a write_free of zero means
that the FIFO is in reset (a bridge or SDRAM reset). A readout that sees it is
abandoned, and words of it that are still in flight are dropped, so nothing
stale reaches a later block read. A bridge reset holds the FIFO in reset for
at least two SDRAM edges after it ends, so even the shortest one is seen.
When the host stops reading (TXE# high), the FIFO fills to within 9 words of
full and the readout waits, and no word is lost.

The first word of a READ reaches the input register of its pin 5 cycles after
the READ left the controller's command register: one cycle to the pin
register, CAS latency 3, and one more because the SDRAM's clock reaches it
about 9 ns after the controller's edge, so each word is caught one SDRAM
domain edge later than the CAS latency alone gives (timing budgets and clock
crossings document, SDRAM). A write burst after a read
waits 13 cycles from the READ, by when the SDRAM has released the bus.

Power-up and refresh
~~~~~~~~~~~~~~~~~~~~

After the SDRAM domain reset the controller raises CKE and sends NOP for
20,016 cycles, so that CKE is high at the pin for at least 200 µs, then
PRECHARGE ALL, eight AUTO REFRESH commands 7 cycles apart, and LOAD MODE
REGISTER with 0x033 (burst of 8, sequential, CAS latency 3). Two cycles later
SDRAM_STATUS bit 0 is set and the first job can start.

The controller takes the SDRAM domain reset through two flops of its own,
so it enters and leaves the reset two cycles after the domain, just after a
clock edge. A reset that is asserted inside a write burst therefore never
moves the command, DQM or data pins within the SDRAM's setup and hold time.
In those two cycles the FIFOs are already in reset, which the controller sees
as an empty head, a cut burst and a full readout FIFO. The register crossing
presents no request in them either, since its own half leaves the reset
through two flops and the request toggle through two more.

CKE is low from configuration until the first power-up sequence starts and
high from then on. A reset of the SDRAM domain alone leaves the SDRAM
powered, configured and holding the trace that the host wants to read, and
it can come in the middle of a burst with rows open. The command pins carry
INHIBIT during the reset, so a cut burst runs out with every word masked.
Once a power-up sequence has completed since the device was configured, the
sequence after a reset skips the 200 µs wait. It sends PRECHARGE ALL 8
cycles after the reset ends, by when tRAS, tWR and tRFC of any command cut
by the reset have passed, then the eight AUTO REFRESH commands and LOAD MODE
REGISTER, and the controller is ready about 70 cycles after the reset. The
flags that remember the first sequence have no reset and are cleared only by
configuration, which a power-on reset would do in silicon.

An AUTO REFRESH is requested every 660 cycles and issued after the running
job, after a PRECHARGE ALL if a bank is open. The longest wait is a write
burst chosen just before the request, 2 cycles after a READ to another row
of the same bank. It needs the PRECHARGE 8 cycles after the READ, the ACTIVE
2 cycles later and the WRITE at the 13 cycles of bus turnaround. The refresh
then waits for tWR behind the burst (10 cycles from the WRITE), PRECHARGE
ALL and tRP, and comes about 25 cycles after its request. The benches have
seen 29. Two refreshes are thus about 690 cycles apart at most in running,
against the 781 cycles (7.8125 µs) of 8,192 refreshes in 64 ms.

The interval also holds across a reset of the SDRAM domain alone. A reset
requested through RESET_CONTROL lasts about 28 SDRAM cycles (16 counted
cycles and the handshakes of the reset request), and the first AUTO REFRESH
reaches the pins about 13 cycles after it ends. A refresh that was 690 cycles
old when the reset began is therefore followed by the next about 731 cycles
after it. A second RESET_CONTROL write that waits for the first one's hold
adds about 34 cycles, 765 in all. A longer reset from the pin is a board
reset and gets no such bound. The measured gaps are below.

.. list-table::
   :header-rows: 1

   * - Run at 7885b16
     - Load
     - Longest refresh gap
   * - ``make unit-sdram_cases``
     - a readout burst in bank 0 row 0 chosen 0 to 31 cycles before the
       request, a live burst to bank 0 row 72 behind it
     - 674 cycles
   * - ``make unit-sdram``
     - two captures with block readouts and READ_DATA beside them
     - 685 cycles
   * - ``make unit-sdram_reset``
     - a 30-cycle SDRAM reset in a write burst when a refresh is requested,
       then two 30-cycle resets 6 cycles apart
     - 736 cycles
   * - ``make unit-sdram_controller``
     - streams, readouts and resets of every case
     - 675 cycles

SDRAM timing
~~~~~~~~~~~~

The part's figures are assumed, for a typical 16M x 32 part of a 143 MHz
grade, and must be checked against the data sheet of the part fitted. The
controller waits the cycles below at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - Assumed value
     - Cycles
   * - tRCD, ACTIVE to READ or WRITE
     - 15 ns
     - 2
   * - tRP, PRECHARGE to ACTIVE or REFRESH
     - 15 ns
     - 2
   * - tRAS, ACTIVE to PRECHARGE
     - 42 ns to 100 µs
     - 5 (the upper bound is kept by refresh)
   * - tRC, ACTIVE to ACTIVE in one bank
     - 60 ns
     - 6
   * - tRRD, ACTIVE to ACTIVE in another bank
     - 14 ns
     - 2
   * - tWR, last write word to PRECHARGE
     - 2 cycles
     - 2
   * - tMRD, LOAD MODE REGISTER to ACTIVE
     - 2 cycles
     - 2
   * - tRFC, REFRESH to ACTIVE or REFRESH
     - 66 ns
     - 7
   * - refresh interval
     - 8,192 per 64 ms
     - 660 requested, 781 at most

Sizes and margins
-----------------

Every figure in this section is derived arithmetic unless it names a run.

Rates
~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Rate
     - Derivation and margin
   * - lane
     - 502.5 Mb/s, 7.5 M blocks/s
     - 67 bits per block
   * - column output
     - 7.5 M columns/s
     - 60 MHz / 8, equal to 502.5 / 67
   * - per lane into the core
     - 8.375 bits per core cycle
     - 502.5 / 60
   * - capture FIFO read
     - about 52% of core cycles
     - one 128-bit entry per 4 capture cycles, 31.4 M entries/s against
       60 MHz (52.35% at +100 ppm)
   * - packing path
     - 3.84 Gb/s
     - 64 bits per core cycle. A 32-bit path (1.92 Gb/s) would not carry four
       lanes.
   * - SDRAM writes
     - 3.2 Gb/s raw, 2.24 Gb/s at 70%
     - 32 bits x 100 MHz
   * - capture, three lanes
     - 1.5075 Gb/s, 1.5134 Gb/s in wrap mode
     - 3 x 67 x 7.5 M, x 256 / 255 with the sync words. The SDRAM shares
       are worked out in Trace capture (Rates and sizes).
   * - capture, four lanes
     - 2.01 Gb/s, 2.018 Gb/s in wrap mode
     - 4 x 67 x 7.5 M, x 256 / 255 with the sync words
   * - event records
     - 0.10 Gb/s
     - 96 records x 144 bits per metaframe of 1,024 columns
   * - event FIFO drain
     - 2.16 Gb/s
     - 36 bits per core cycle

The SDRAM controller's write efficiency is the share of SDRAM cycles that
move a stream word while writes are due. A running stream writes a burst of
8 words every 8 cycles, also across pages, because the next page's bank is
precharged and opened during the current burst. Refresh is the only fixed
cost. A refresh waits for tWR after the last burst, then takes PRECHARGE ALL,
tRP, AUTO REFRESH, tRFC and the ACTIVE of the next row with tRCD, and the next
WRITE comes 20 cycles after the last instead of 8.

.. list-table::
   :header-rows: 1

   * - Case
     - Cost
     - Efficiency
   * - one stream, page changes
     - none, the next bank is opened during the burst
     - 100%
   * - refresh
     - 12 cycles every 660
     - 1.8% of all cycles
   * - one stream with refresh
     - 
     - 98.2%
   * - two streams in different banks, a change of stream
     - none
     - 98.2%
   * - two streams in one bank with different rows, a change of stream
     - 5 cycles (tWR, PRECHARGE, tRP, ACTIVE, tRCD after the burst)
     - 61.5% when every burst changes stream, 60.4% with refresh

The live stream has priority and needs 1.5134 / 3.2 = 47% of the cycles
with three lanes and 2.018 / 3.2 = 63% with four, in wrap mode. In the worst
case, when the history drain runs in the live stream's bank and every burst
changes stream, 60.4% of 3.2 Gb/s is 1.93 Gb/s, so three lanes keep up with
0.42 Gb/s to spare for the history. A due live burst waits at most for a
history burst already chosen, a refresh and two stream changes, a few tens
of cycles, while the 512 words of the live FIFO last 22 µs at 1.5134 Gb/s
and 16 µs at 2.018 Gb/s. Four lanes would not fit in that worst case, and
the live stream would then take bursts back to back and leave the history
drain the rest. At 70%, the efficiency the requirement assumes, 2.24 Gb/s
covers either.

WRITE_WORDS over WRITE_CYCLES measures the efficiency. WRITE_CYCLES counts
every cycle in which a write burst is due, chosen or running, including the
ACTIVE, PRECHARGE and refresh taken meanwhile and the wait for a read job
that was chosen before the write became due. Cycles under WRITE_HOLD, read
and refresh jobs while no write waits, and idle cycles are not counted, so a
stream that arrives slower than the SDRAM can write does not lower the
figure. The ratio is thus the share of SDRAM cycles that move write data
while writes wait, which is the efficiency of the 2.24 Gb/s figure. Reads
that the host interleaves with a capture do lower it, as they take the bus
from the writes.

.. list-table::
   :header-rows: 1

   * - Run at 7885b16
     - Load
     - WRITE_WORDS / WRITE_CYCLES
   * - ``make unit-sdram_controller``, saturated live
     - one live stream kept above a burst for 61,000 words
     - 61,000 / 62,222 = 98.04%
   * - ``make unit-sdram_controller``, live and history
     - three-lane live stream at 1.5075 Gb/s, 40,000 words, and a history
       drain of 12,000 words beside it
     - 103,998 / 122,475 = 84.91%
   * - ``make unit-sdram``, capture 1
     - lane-mode history of 3,216 words and 12,000 live words, both starting
       in bank 0, with block readouts beside them
     - 30,428 / 42,572 = 71.5%

In the two runs with the live stream at the three-lane rate, no live word
was dropped or held up.

The capture FIFO never fills in normal running. A write becomes visible to
the core after two core cycles and the core reads whenever the FIFO is not
empty, so at most three or four of the 16 entries are in use. A full FIFO
drops the new entry rather than stall the line.

Deskew depth and skip range
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read position is held 24 columns behind the most advanced joined lane.
That covers the 16 columns of skew between sides: a side that comes back
late joins with 24 − 16 = 8 blocks in hand and does not move the read
position of the running side. When the link runs on the late side and the
early side joins, the early lanes hold 24 + 16 = 40 blocks. The skip window
of ±1 column and the column that a delete moves add 2, so the deepest fill is
about 42 blocks. The 512 entries come from the EBR shape (two 512 x 36 per
lane). The limit of 500 keeps 12 entries free for the blocks that arrive
between the fill snapshot and the read of the same slot, so the FIFO could
absorb about 458 more columns of skew.

One skip per 1,024 columns can be deleted or repeated, which covers
1 / 1,024 = 976 ppm against the required 100 ppm. At 100 ppm the fill moves
by one column every 10,000 columns, so about one skip in ten is deleted or
repeated.

Relock after a clock returns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirement is 4,096 columns from the clock's return to the side being
aligned and joined.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget (columns)
   * - monitor and reset sequence
     - under 64
   * - block lock, worst slip search
     - under 512
   * - first marker
     - within 1,024
   * - second marker
     - 1,024 later
   * - read controller reaches that alignment column
     - about 24
   * - total
     - 2,648
   * - one damaged marker anywhere in the pair
     - adds 1,024, giving 3,672

The worst case with one damaged marker leaves 424 columns below 4,096. The
monitor and reset sequence is 256 core cycles of settling, three steps of 8
and a few cycles of synchronizers, about 37 columns. The capture unit test
(``make unit-capture``) measured the side back 4.9 µs after the clock
returned, about 37 columns.

A side keeps its trained taps through a clock loss, so this budget holds
with no training. A side whose clock stopped during a sweep before it had
usable taps trains again first, which no budget of 4,096 columns can hold
(Eye training below).

The top-level testbench measures the relock of the RTL in far-end column
times, from the clock's return until every lane of that side is joined again.
The figures below come from ``make sim`` and ``make sim-long`` at 3363e54,
where every scenario passed. They are the same as in the earlier runs at
a106e25, f12c0c8 and 21d4d7b.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Side
     - Run
     - Relock (columns)
   * - ``left_clock_loss``, ``right_clock_loss``
     - left, right
     - short
     - 1,891
   * - the same, second return of the long versions
     - left, right
     - long
     - 2,128
   * - ``clock_return_worst_phase``
     - right
     - short
     - 3,326
   * - ``clock_return_worst_phase_long``
     - right, left
     - long
     - 3,326 and 3,325
   * - ``relock_second_marker_damaged``
     - left
     - short
     - 3,323
   * - ``relock_second_marker_damaged_long``
     - left, right
     - long
     - 3,323 and 3,348
   * - ``relock_second_marker_sequence``
     - left
     - short
     - 3,323
   * - ``relock_second_marker_sequence_long``
     - left, right
     - long
     - 3,323 and 3,348
   * - ``marker_field_errors_side_loss_long``
     - left
     - long
     - 2,078
   * - ``trace_side_loss``
     - left
     - short and long
     - 3,567, and 2,126 for the second return of the long version

The testbench takes a side as joined at the LINK_STATUS read that shows it,
and it reads LINK_STATUS every 16 slots while the USB bus is free. In
``trace_side_loss`` the trace readout holds the bus, so its figure is an
upper bound: the same case file without trace capture (``left_clock_loss``)
reads 1,891 columns.

In ``clock_return_worst_phase`` the clock returns so that the last right lane
finishes block lock just after a marker, and the next marker is damaged on
every right lane. The same case one column earlier lets that lane lock
before the marker, and the testbench then measured 2,307 columns (at
49f7e18). The worst figure of the cases that read LINK_STATUS on a free bus,
3,348 columns, stays 324 columns inside the 3,672 of the budget and 748
inside the requirement. The 3,567 of ``trace_side_loss`` is an upper bound
and still 529 inside the requirement.

The ``relock_second_marker_sequence`` cases repeat the damaged second marker
with one bit error in the sequence field instead of the lane or width field,
and in the long version also in the sequence complement on four right lanes.
They relock exactly as the ``relock_second_marker_damaged`` cases do. With
the complement check taken out of the lane receiver and the mapping
(``make sim-marker-negative`` at 49f7e18), the short case fails. The
testbench found the left side not joined 4,160 columns after the return, and
the scoreboard saw its last lane back after 4,333 columns.

Eye training
~~~~~~~~~~~~

The lane budget of the timing budgets and clock crossings document (LVDS
lanes and forwarded clocks) closes 0.84 ns of every 1,990 ps bit, 0.42 UI,
for the IDDRX2F's setup and hold and for jitter, and leaves an eye of
1.15 ns, 0.58 UI. A lane's eyes repeat every bit, so wherever its data sit
against its clock, a tap range shows at least one whole eye when it spans one
bit and one eye, 1.58 UI.

.. list-table::
   :header-rows: 1

   * - Tap
     - Range of 127 taps
     - Widest run, at least
     - Chosen tap to the nearest failing tap, at least
   * - 20 ps
     - 2,540 ps, 1.28 UI
     - 0.43 UI, 42 taps
     - 0.21 UI, 21 taps
   * - 25 ps (assumed)
     - 3,175 ps, 1.60 UI
     - a whole eye, 46 taps
     - 0.29 UI, 575 ps or 23 taps
   * - 30 ps
     - 3,810 ps, 1.91 UI
     - a whole eye, 38 taps
     - 0.29 UI, 19 taps

With 25 ps taps the range is 35 ps longer than 1.58 UI, so the widest run is
always a whole eye and the chosen tap sits half an eye from the failing taps
at both ends. With 20 ps taps the range is too short for that. The widest
run is then shortest when the range starts 0.15 UI into an eye. The range
shows the last 0.43 UI of that eye, the 0.42 UI that are closed, and the
first 0.43 UI of the next eye, where it ends at 0.15 + 1.28 = 1.43 UI. Each
piece is cut off by the range at one end, so the chosen tap is 0.21 UI from
the failing tap at the other end and further from the true edge at the cut
end. Any other start shows a longer piece or a whole eye. With 30 ps taps a
whole eye is always in range, as with 25 ps.

A lane whose widest run is under 8 taps (200 ps, 0.1 UI at 25 ps) has no
usable eye and is marked failed. Partial taps kept after a clock stop come
from a run of at least 16 taps, so they lie at least 8 taps from a failing
tap. The lane budget of the timing document takes the drift after training
from these margins.

The time a tap takes follows from the block rate, one block time being 8
core cycles (133 ns).

.. list-table::
   :header-rows: 1

   * - Tap
     - Block times
   * - passing, wait after the move, block lock in the worst slip search,
       the run of 64, then *W* = 1,024 clean blocks
     - 8 + 512 + 64 + 1,024 = 1,608
   * - failing, the lane never settles in either attempt
     - 8 + 768 + 128 + 768 = 1,672
   * - a lane settles late and fails near the end of both attempts
     - 8 + 2 x (768 + 1,024) + 128 = 3,720

A tap also spends 10 to 13 core cycles leaving its windows and starting the
next move, which the table leaves out, and the move takes 4 core cycles a
tap. At step 1 most tested taps have some lane of the side on a transition,
which fails the tap in both attempts. Unless a lane settles late, a tap
therefore takes about 1,674 block times, and a sweep of 128 taps at the
reset values at most about 214,300 block times, 28.6 ms. It takes longer
where lanes settle late and fail near the end of their attempts, and at most
about 476,000 block times, 63.5 ms, when no reset pauses it. With the rejoin
after training (below), the link starts at most about 29 ms after the clocks
at power-up when no lane settles late.

A window of 1,024 blocks checks 2,048 sync bits, so a tap whose bit error
ratio is above about 1 / 2,048, about 5 x 10\ :sup:`−4`, is likely to show
an error in both windows and fail. For example, a tap at 10\ :sup:`−3` fails
with a probability of about 0.76 and one at 10\ :sup:`−4` with about 0.03.
The eye edges that training finds therefore lie outside the edges at a low
error ratio (timing budgets and clock crossings document, LVDS lanes and
forwarded clocks).

When a sweep ends, the side's lanes may have lost lock while their taps
moved. They relock and rejoin as a side does after its clock returns, within
the 3,672 columns of Relock after a clock returns (64 + 512 + 2,048 + 24 +
1,024), to which the 64 clean blocks of the link enable add 64 columns at
most, giving 3,736. The far end must not widen onto them sooner (lane format
document, Transmitter rules).

A stop of the side's own clock during its power-up sweep shows why the far
end has to wait for training. Before every lane has a run of 16 taps, the
side keeps no taps. At the build value the lanes that sample on a transition
never lock, so on the clock's return the side must sweep again, a whole
sweep as above, against the 4,096 columns within which a returning side must
be back. A far end that widened 4,096 columns after the return would take
the wider link three metaframes later, long before the side has trained, and
the link would report width 16 with eight lanes still sweeping, so every
block sent on them after the reported width change would be lost. The far
end therefore widens after a clock return only once its host has seen the
side trained. With partial taps the side relocks within the usual budget. At
step 1, with 25 ps taps and the eye of the lane budget (46 passing taps in
every 79.6), every lane has a run of 16 taps once tap 64 has been tested. At
worst a lane first sees 15 passing taps, then 34 closed ones, then the next
eye from tap 49. A clock that stops after the first 65 taps, at most about
14.5 ms into the power-up sweep when no lane settles late, therefore leaves
the side partial taps.

Block RAM
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - EBR
     - Shape
   * - deskew FIFOs
     - 32
     - 16 lanes x two 512 x 36
   * - history
     - 80
     - 1,440 bits / 18, each 1,024 x 18, of which synthesis keeps 78
   * - event FIFOs
     - 16
     - one 512 x 36 per lane
   * - trace and readout FIFOs
     - 5
     - live and history FIFOs of 512 x 72 in 2 EBR each, readout FIFO of
       512 x 36 in 1 EBR
   * - bridge
     - 6 planned
     - the counters went into LUT RAM (16 x 256 bits), so the built bridge
       and register block use none
   * - total
     - 131 of 208
     - 109 in the built units. Synthesis keeps 102 at c70ced8 (``make
       synth``), because the tied-off trace FIFOs lose their RAMs and two
       history slices are constant.

Pins
~~~~

Each side takes nine LVDS pairs (the forwarded clock and eight lanes), 36
package pins in all. The SDRAM needs 57 pins (clock, 5 control, 2 bank, 13
address, 4 byte masks, 32 data) and the bridge 15 (clock, 8 data, RXF#, TXE#,
RD#, WR#, OE#, SIWU#). With the oscillator and the reset that is 92 ports on
110 package pins. The 74 pins at 3.3 V fill 31 of 32 pins of bank 0, 31 of 40
of bank 1 and 12 of 14 of bank 4. The placement is given in the pin and bank
plan.

Protocol model check
--------------------

The deskew, skip and width protocol is checked by two Murphi models, which
``make model`` runs with rumur outside CI. The target fails on a missing
rumur, on a verifier that does not report "No error found" and after 300 s.

The protocol model (``formal/deskew_protocol.m``) was written before the RTL.
It sends whole columns from a far end over two lanes with their own delay
into the receive FIFOs, and runs the read controller, the skip decision and
the width control at the message level. It checks that no column mixes
alignment columns, that no joined FIFO overflows or underflows while its side
runs, that every data block comes from the lane that carries its logical
number, that no block is lost after a reported width change once the lane has
had its rejoin time, that joined lanes have distinct numbers inside the
width, and that the link comes up. It has two lanes (one per side) at widths
1 and 2, a metaframe of five columns (marker, status/control, skip and two
data columns), sequence numbers modulo 4, one column of skew, FIFOs of 8 with
a target of 4, one far-end rate step per metaframe either way, one damaged
marker or status/control set in the whole run, and two side losses. It leaves
out the lane receiver (a lane counts as aligned at its first good marker),
the seed column, data errors, more than one bit error, lanes beyond two and
the cycle timing of the RTL.

The pipeline model (``formal/deskew_pipeline.m``) follows ``deskew`` and
``lane_map`` one core clock edge at a time, with the 8-cycle slot, the lane
RAMs and every table the two modules keep. It checks that a joined lane reads
its own block of the column and that the entry was written before the read,
that columns follow in order apart from the skip, that a running lane that
stayed ALIGNED is never reported missing, that mapped lanes hold distinct
numbers inside the width, that no block is lost after a reported width
change, and that the link comes up. It has two lanes with no skew between
sides, a metaframe of eight columns, RAMs of 8 entries with a fill target of
3, and in a run one damaged marker or status/control set, one side loss and
return and one widening by the far end. A five-column metaframe, as in the
protocol model, did not work here, because a lane more than a metaframe ahead
of the read position never joins. A side may return only once its lane has
left the link, which holds at full size because relock takes hundreds of
columns.

The pipeline model leaves out the skew between sides, which the protocol
model covers, and it reduces the lane receiver to ALIGNED at the first good
marker after a return. The output multiplexer, the history write and the
core reset are not modelled. It follows the link-level announcement, the
following of two agreeing markers and the dropping of a recorded marker past
the fill limit (6 for its 8-entry RAMs, with a write counter of 12 so that a
stale marker can look fresh as in the RTL). To finish in five minutes a wrong
marker carries only the other lane's number, hits only a joined lane and
comes in a run without a side loss. At that size a change taken from the
link's copy alone, a follow on two agreeing markers and a start on an expired
marker are not reached, so two planted faults are not caught by it: a skip
decided on the least advanced lane, and no drop past the fill limit. A
planted follow on a single disagreeing marker is caught. In the RTL all three
rules are covered by the directed cases of ``make unit-deskew``, and the
link-level announcement also by the top-level scenario
``model_lost_announcer``.

Both models refuse a follow onto a number that the other lane keeps or
claims, as rule 3 does, and a refused lane leaves when the other lane moves
onto its number. Neither model reaches the refusal. With two lanes every
refused follow would have given both lanes one number under the earlier
rule, and both models had passed their distinct-number invariant under that
rule. The refusal and the leave of a refused lane are covered by the
directed cases of ``make unit-deskew``, and a refused lane that keeps its
number also by the top-level scenario ``marker_follow_held``.

The run record of the model check (Results, Follow refusal) gives the last run of both
models, ``make model FORMAL_THREADS=8`` on a loaded machine.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Wall time
     - Result
   * - protocol
     - 29,619,366
     - 154 s
     - no error, liveness holds
   * - pipeline
     - 31,487,071
     - 236 s
     - no error, every cover hit, liveness holds

The protocol model changed the rules in five places.

* The read controller starts at the latest marker of the lane, not an older
  one.
* An announced change is kept at link level.
* A lane whose markers twice carry the same disagreeing values takes them.
* A joining lane whose number is held is turned away and tries again.
* A returned lane may need four alignment columns to rejoin when one of its
  markers is damaged.

The pipeline model found no counterexample. While writing it we found, by
reading the RTL, that a recorded marker could look fresh again a metaframe
later after a damaged marker, which is why the deskew now drops a recorded
marker past the fill limit (Deskew and skip). The model cannot show this
case, because its write counter covers two metaframes where the RTL's covers
one. The counterexamples and this finding are listed in the design review
document with the tests that cover them.

Departures from the architecture
--------------------------------

The design departs from its original architecture in these points, each
for the reason given.

* Lane state LOCKED is the architecture's BLOCK_LOCK. The lane is ALIGNED at
  two good markers with at most one damaged marker between them, not at two
  consecutive good markers, because a damaged second marker otherwise pushed
  relock to about 4,700 columns.
* A width change is announced in three metaframes with countdowns 3, 2 and
  1 instead of once in the previous metaframe, so that one bit error cannot
  leave the old map in place.
* The width control rules 1 to 4 above and the start at the latest marker
  come from the protocol model check, and the dropping of a recorded marker
  past the fill limit from writing the pipeline model.
* Polarity detection is added, because a lane swapped on the board would
  otherwise lock and never align.
* Each lane has its own event FIFO of one EBR instead of one shared FIFO of
  2 EBR, because a shared FIFO written at 72 bits per cycle cannot take 16
  records in one slot.
* The history slot carries a 144-bit lane event word, so that the history
  drain can rebuild the lane event records of event mode. The history takes
  80 EBR instead of 72.
* After a bridge reset the bridge discards input until ``SYNC`` and answers
  0xE5, because otherwise the rest of an interrupted command was run as a
  new one.
* The lane counters sit in LUT RAM, so the bridge and register block use no
  EBR.
* The column output adds ``column_strobe`` and ``column_metaframe`` to the
  architecture's table, and the width is sent as a code (0 for 1 lane to 4
  for 16 lanes).
