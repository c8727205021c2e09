Lane format
===========

Each of the sixteen lanes carries a stream of 67-bit blocks at 502.5 Mb/s,
which is exactly 7.5 M blocks/s. The structure follows the Serial RapidIO
64b/67b coding (sync bits, a disparity-inversion bit, an additive scrambler
restarted by seed ordered sets, status/control and skip ordered sets) and adds
alignment columns with a per-lane BIP-8, in the manner of the 100GBASE-R
alignment markers (IEEE 802.3, clause 82.2.7). Every code value below is our
own.

Bits are numbered in the order they are sent. Bit 0 of a block is sent
first. A multi-bit field is sent least significant bit first, and hex values
in this document are written with the most significant bit on the left.

Block
-----

.. list-table::
   :header-rows: 1

   * - Block bits
     - Field
     - Meaning
   * - 0, 1
     - sync
     - ``0, 1`` (data block) or ``1, 0`` (control block), in the order sent.
       ``0, 0`` and ``1, 1`` are invalid.
   * - 2
     - invert
     - 1 when bits 3 to 66 are sent complemented
   * - 3 to 66
     - payload
     - payload bit *k* is block bit *k* + 3

A data block carries 64 bits of scrambled payload. A control block carries an
ordered set, which is never scrambled. The payload bits of an ordered set are
listed below with bit 0 first, and bits 5 to 0 always hold its type.

Disparity inversion
-------------------

The transmitter keeps a running disparity *R* per lane, the number of ones
sent minus the number of zeros sent, starting from 0. For each block it
first forms the candidate with the invert bit at 0 and computes its disparity
*d* over all 67 bits. When *R* and *d* are both nonzero and have the same
sign, the block is sent inverted: the invert bit is 1 and the 64 payload bits
are complemented. Otherwise it is sent as formed. *R* then adds the
disparity of the block as sent. Because sync contributes 0 and the invert
bit moves by one, an inverted block has disparity exactly −\ *d*, so *R*
stays between −67 and +67.

For example, take a data block whose scrambled payload is
``FFFFFFFF00000001`` (33 ones, 31 zeros) with *R* = +5. The candidate has
34 ones and 33 zeros (sync ``0, 1``, invert 0), so *d* = +1 and the signs
agree. The block goes out with invert 1 and payload ``00000000FFFFFFFE``, its
disparity is −1 and *R* becomes +4. With *R* = −3 the same candidate goes out
unchanged and *R* becomes −2.

The receiver complements the payload of every block whose invert bit is 1 and
needs to know nothing else of the rule.

Scrambler
---------

Data payload is scrambled by an additive (side-stream) scrambler with the
polynomial x\ :sup:`58` + x\ :sup:`39` + 1. Its sequence obeys
s\ :sub:`t` = s\ :sub:`t−39` ⊕ s\ :sub:`t−58`. The scrambler state is the 58
most recent sequence bits, with state bit *i* equal to s\ :sub:`t−1−i`, so
state bit 0 is the newest. Each step computes state[38] ⊕ state[57], uses it
as the next sequence bit and shifts it into state bit 0.

Payload bit *k* of a data block is sent as data[*k*] ⊕ s\ :sub:`t+k`, where
s\ :sub:`t` is the first sequence bit not yet used. The scrambler steps 64
times for every data block and never for an ordered set. The all-zero state
is illegal. Each lane has its own scrambler, and lanes normally start from
different states.

Known answers, with payload bit *k* at weight 2\ :sup:`k`:

.. list-table::
   :header-rows: 1

   * - Start state
     - Sequence bits 0 to 63
     - Sequence bits 64 to 127
   * - ``000000000000001``
     - ``0200004000000000``
     - ``0018000000002000``
   * - ``3FFFFFFFFFFFFFF``
     - ``03FFFF8000000000``
     -

After the 64 steps from ``3FFFFFFFFFFFFFF`` the state is
``000000001FFFFC0``.

Ordered sets
------------

.. list-table::
   :header-rows: 1

   * - Ordered set
     - Type (bits 5 to 0)
   * - alignment marker
     - ``34``
   * - seed
     - ``2A``
   * - status/control
     - ``19``
   * - skip
     - ``07``

Any two type codes differ in four bits.

Lane numbers are 5-bit fields. The values 0 to 15 are logical lane numbers,
31 is the idle code of a lane outside the current width, and 16 to 30 are
invalid. Link widths are sent as a 3-bit code:

.. list-table::
   :header-rows: 1

   * - Width code
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 7
   * - Lanes
     - 1
     - 2
     - 4
     - 8
     - 16
     - invalid

A control block is a valid ordered set when its type is one of the four
above and its fields check:

* a marker needs its lane number, width code and sequence number to equal
  the complements sent with them, and the lane number and width code to be
  valid values;
* a status/control set needs the same, and a countdown that equals its
  complement (every countdown from 0 to 3 is valid);
* a seed needs a nonzero scrambler state;
* a skip is valid by its type alone.

The zero fields and the complement of the BIP-8 are not part of this check.
Any other control block is an invalid ordered set.

Alignment marker
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 5 to 0
     - type ``34``
   * - 10 to 6
     - lane number in force from this column on
   * - 15 to 11
     - complement of bits 10 to 6
   * - 18 to 16
     - width code in force from this column on
   * - 21 to 19
     - complement of bits 18 to 16
   * - 31 to 22
     - metaframe sequence number, modulo 1,024
   * - 39 to 32
     - BIP-8
   * - 47 to 40
     - complement of the BIP-8
   * - 57 to 48
     - complement of bits 31 to 22
   * - 63 to 58
     - zero

Bit *j* of the BIP-8 is the even parity of every block bit *k* with
*k* mod 8 = *j*, taken over every block the lane sent from and including the
previous marker up to but excluding this one. The parity covers the blocks
as sent: sync, invert bit and payload, after scrambling and inversion. Within
each 67-bit block, bits 0, 8, ..., 64 go to BIP bit 0, bits 1, 9, ..., 65 to
bit 1, bits 2, 10, ..., 66 to bit 2 and bits *j*, *j* + 8, ..., *j* + 56 to
bit *j* for *j* from 3 to 7. The transmitter fills in the BIP-8 before it
decides whether to invert the marker, so a marker sent inverted carries the
complement of these fields on the wire.

The complement of the BIP-8 is there to keep the marker balanced, as the
BIP\ :sub:`7` field of a 100GBASE-R marker does, and the receiver ignores it.
The first marker that a lane sends after the far end starts carries BIP-8
``00``, because there is no previous marker to count from.

The sequence number is sent with its complement as well. The receiver checks
it like the lane number and width, so one bit error in the sequence number
makes the marker invalid rather than a good marker that disagrees with the
metaframes counted since the previous one.

The marker for lane 5 at width 16, metaframe ``123`` and BIP-8 ``5A`` is
``02DCA55A48DCD174``. The marker of an idle lane at width 8, metaframe
``002`` and BIP-8 ``00`` is ``03FDFF0000A307F4``.

Seed
~~~~

Bits 5 to 0 hold ``2A`` and bits 63 to 6 hold the scrambler state that the
next data block starts from (state bit *i* in payload bit 6 + *i*). The seed
for state ``3FFFFFFFFFFFFFF`` is ``FFFFFFFFFFFFFFEA``.

Status/control
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 5 to 0
     - type ``19``
   * - 10 to 6
     - lane number of this lane after the announced change
   * - 15 to 11
     - complement of bits 10 to 6
   * - 18 to 16
     - width code after the announced change
   * - 21 to 19
     - complement of bits 18 to 16
   * - 23 to 22
     - countdown: 0 when no change is pending, otherwise the number of
       alignment columns up to and including the one where the change
       takes effect
   * - 25 to 24
     - complement of the countdown
   * - 63 to 26
     - zero

With no change pending the lane number and width fields repeat the values in
force. A change of lane 3 to width 8 two markers ahead is
``0000000001A3E0D9``, and lane 5 at width 16 with nothing pending is
``00000000031CD159``.

Skip
~~~~

Bits 5 to 0 hold ``07`` and bits 63 to 6 are zero, so the skip payload is
``0000000000000007``.

Metaframe
---------

Every lane sends the same column structure. A metaframe is 1,024 blocks per
lane. Its column 0 is the alignment marker, column 1 the seed, column 2 the
status/control ordered set, column 3 the skip ordered set, and columns 4 to
1,023 are data blocks. The blocks of one column index on all lanes form a
column. The sequence number in the marker counts metaframes and is the same
on every lane.

Lanes inside the current width carry the far end's payload. Logical lane *l*
of a data column at width *W* carries word *cW* + *l* of the payload stream,
where *c* counts data columns. Lanes outside the width send the full
metaframe with idle data (payload zero before scrambling), markers with lane
number 31 and status/control sets that announce their next number, so they
stay locked and can rejoin.

Transmitter rules
-----------------

Both launching devices take their bit clocks from the one far-end
reference, so both sides run at the same rate. That rate may differ from the
receiver's 25 MHz oscillator by up to 100 ppm. The transmitter sends exactly
one skip per metaframe and never deletes one. The receiver can delete or
repeat that skip, which covers a rate difference of up to 1/1,024, about
976 ppm.

A change of width or lane numbers is announced in the status/control sets of
three successive metaframes with countdowns 3, 2 and 1, and takes effect at
the alignment column that opens the next metaframe. Every lane announces its
own new number. A lane number or width never changes at a marker without
that announcement, and the first marker of the new setting carries the new
values. No new change is announced until the previous one has taken effect.

When one side's clock stops, the far end continues at width 8 on the other
side. It announces the change on the surviving lanes with the usual
countdown and numbers those lanes 0 to 7 from the next alignment column on.
Payload sent on the lost side's logical lanes until then is lost. When the
clock returns, that side sends idle lanes until the far end widens again.

The receiver sets the sampling point of every lane by training (receive
aligner specification, Lane input delay and eye training), and it cannot tell
the far end when it does. Before the receiver retrains a side, or has a
lane's tap written by hand, the host narrows the far end to the other side's
eight lanes, as after a clock loss, and waits until the receiver reports
width 8. The far end then sends idle lanes on the side being trained, the
full metaframe with idle data and markers with lane number 31. At power-up no
rule is needed, because the receiver starts the link only after training.

After a clock return and after a retrain, the far end widens only once its
host has seen the side trained (the side's training state in the receiver's
registers), and it announces the wider link no sooner than 4,096 columns
after that, so never sooner than 4,096 columns after a return. A side whose
clock stopped in the middle of its training may have to train again when the
clock returns, which takes far longer than 4,096 columns. After training its
lanes need up to 3,672 columns to rejoin, while a wider link takes effect
3,070 columns after its first announcement (three metaframes less the two
columns before the status/control set).

Receiver rules
--------------

The receiver locks to blocks by their sync bits, ignores no block it has
locked to, and checks each marker's BIP-8 against its own parity over the
blocks received since the previous marker. A marker is checked only when the
receiver has seen the whole metaframe before it, so the ``00`` of the first
marker is never compared. A marker with a wrong BIP-8 is still a good marker
for alignment when it is a valid ordered set. A marker whose sequence number
fails its complement is damaged like any other invalid marker, and the
receiver keeps counting metaframes past it. The error ratio of a lane is
the number of BIP-8 bits in error divided by the number of bits that the
checked markers cover (68,608 per marker).

Swapped polarity
~~~~~~~~~~~~~~~~

A lane whose P and N wires are swapped on the board delivers every bit
complemented. Its sync bits swap meaning, so data blocks arrive as control
blocks and ordered sets as data blocks. The invert bit is complemented too,
so the de-inverted payload of every block comes out right. The BIP-8 check
is not affected either. Complementing a block flips the nine bits that feed
each of BIP bits 0 to 2 and the eight that feed each of bits 3 to 7, so over
the 1,024 blocks between two markers every BIP bit sees an even number of
flips.

Each lane therefore keeps a polarity flag, which is cleared when the lane is
reset or disabled. While the lane has not confirmed its marker position by
two agreeing markers, a block with data sync whose de-inverted payload is a
valid marker with bits 63 to 58 at zero toggles the flag. That block is
taken as the marker it is, and from then on the lane reads its sync bits
swapped whenever the flag is set.

We also ask for the zero field because scrambled data passes the marker
check about once in 50 million blocks. A toggle rather than a set lets the
next real marker undo a false detection on a correctly wired lane. Until the
flag is right a swapped lane reads data blocks as ordered sets, and one of
them can look like a marker. Seeds are therefore taken only in the column
after a marker, and a change of the flag empties the descrambler so that it
loads again from the next seed.

The flag is kept through a loss of block lock, because the swap belongs to
the board. A lane that relocks after a slip then reads its blocks correctly
from the first one instead of misreading data until its next marker.
