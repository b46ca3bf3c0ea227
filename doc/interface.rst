=================
Eigg-EQ Interface
=================

Eigg-EQ has three streams on the core clock ``clk`` (the sample stream in, the
descriptor link in and the LLR stream out) and a register port on the control
clock ``ctrl_clk``. Each stream moves one word in each cycle in which its
valid and ready are both high. The block makes no assumption about a sender's
valid in other cycles. No port accepts a transfer while the logic behind it is
in reset.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 11 9 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - Core clock
   * - ``rst_n``
     - in
     - 1
     -
     - west
     - Core reset, active low
   * - ``ctrl_clk``
     - in
     - 1
     -
     - west
     - Control clock
   * - ``ctrl_rst_n``
     - in
     - 1
     -
     - west
     - Control reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - north
     - Sample word valid
   * - ``smp_ready``
     - out
     - 1
     - ``clk``
     - north
     - Sample word accepted when valid and ready
   * - ``smp_last``
     - in
     - 1
     - ``clk``
     - north
     - Marks chip 511 of a block
   * - ``smp_tag``
     - in
     - 2
     - ``clk``
     - north
     - Block number modulo 4, taken with chip 0 and ignored on other words
   * - ``smp_data``
     - in
     - 64
     - ``clk``
     - north
     - One chip
   * - ``llr_valid``
     - out
     - 1
     - ``clk``
     - south
     - LLR beat valid
   * - ``llr_ready``
     - in
     - 1
     - ``clk``
     - south
     - Beat taken when valid and ready
   * - ``llr_data``
     - out
     - 32
     - ``clk``
     - south
     - Four LLRs
   * - ``llr_last``
     - out
     - 1
     - ``clk``
     - south
     - Last beat of a block
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - west
     - Descriptor word valid
   * - ``desc_ready``
     - out
     - 1
     - ``clk``
     - west
     - Descriptor word accepted when valid and ready
   * - ``desc_last``
     - in
     - 1
     - ``clk``
     - west
     - Marks word 3 of a descriptor
   * - ``desc_data``
     - in
     - 32
     - ``clk``
     - west
     - Descriptor word
   * - ``reg_req``
     - in
     - 1
     - ``ctrl_clk``
     - west
     - Register request
   * - ``reg_we``
     - in
     - 1
     - ``ctrl_clk``
     - west
     - Write (1) or read (0)
   * - ``reg_addr``
     - in
     - 4
     - ``ctrl_clk``
     - west
     - Register address
   * - ``reg_wdata``
     - in
     - 16
     - ``ctrl_clk``
     - west
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``ctrl_clk``
     - west
     - Acknowledge, one cycle
   * - ``reg_rdata``
     - out
     - 16
     - ``ctrl_clk``
     - west
     - Read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     - both
     - west
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - both
     - west
     - Test mode. Bypasses the reset synchronizers.
   * - ``scan_in``
     - in
     - 8
     - both
     - west
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - west
     - Scan chain outputs. Tied low in the RTL and driven by the chains after
       scan insertion.

Port timing
-----------

Input delays give the time after the clock edge by which an input has
settled. Output delays give the time that the receiver needs before the next
edge. Both count from the mean arrival of the clock at the registers of the
block, so the insertion delay of the clock tree is not part of the budget.
Inputs are driven by a ``sg13g2_buf_4`` and each output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - Sample stream
     - ``clk``
     - 0 to 2.9 ns
     - 0 to 2.9 ns
   * - LLR stream
     - ``clk``
     - 0 to 2.9 ns
     - 0 to 2.9 ns
   * - Descriptor link
     - ``clk``
     - 0 to 3.6 ns
     - 0 to 3.6 ns
   * - Register port
     - ``ctrl_clk``
     - 0 to 9 ns
     - 0 to 9 ns

Sample stream
=============

A sample word is one chip, with an 8-bit two's complement I and Q for each
branch b = 2 x antenna + phase. Phases 0 and 1 are the two samples of the chip,
half a chip apart.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Branch
   * - [7:0]
     - I
     - 0 (antenna 0, phase 0)
   * - [15:8]
     - Q
     - 0
   * - [23:16]
     - I
     - 1 (antenna 0, phase 1)
   * - [31:24]
     - Q
     - 1
   * - [39:32]
     - I
     - 2 (antenna 1, phase 0)
   * - [47:40]
     - Q
     - 2
   * - [55:48]
     - I
     - 3 (antenna 1, phase 1)
   * - [63:56]
     - Q
     - 3

A block is 512 words, chip 0 to chip 511, and ``smp_last`` is high on chip 511
only. ``smp_tag`` carries the block number modulo 4 and is taken with chip 0.
Blocks follow each other without a gap in the numbering. A sender can leave
``smp_valid`` low in any cycle.

``smp_ready`` is low while the core is in reset and while no chip buffer is
free. There are two buffers. A buffer is free again once the block in it has
been processed or dropped, so while one block is processed and the next one is
complete in the other buffer, ``smp_ready`` stays low until the first block is
done. It is then sampled high from the edge 3 cycles before the end of the
period of the processed block. The end of the period is the block's start
plus its period T, which is the edge at which the next block starts when it is
waiting (Eigg-EQ Specification, sections Cycle budget and Block timing at the
ports). After a block dropped by the pairing, ``smp_ready`` is sampled high
from the edge after the drop.

Framing errors
--------------

The input writer counts the chips and checks ``smp_last`` against the count.

* ``smp_last`` on a word whose count is not 511 sets SMP_FRAME. The partial
  block is dropped, with the word that carries ``smp_last``, and the next word
  is chip 0 of a new block.
* Chip 511 without ``smp_last`` sets SMP_FRAME. The partial block is dropped
  with that word, and the next word is chip 0 of a new block.

A block lost in this way keeps its number, so the next block carries the next
tag. The writer hands the tag that it took with chip 0 of the lost frame to
the pairing, which drops the descriptor with that tag (see `Pairing`_), when
that tag is the one due: the tag after that of the last block that the writer
took whole or handed as lost since the core reset. A lost frame with any other
tag is not handed, and the tag rule then settles its descriptor. A sender
that repeats a lost block must therefore send its descriptor again as well.

Until a block has been taken whole or handed since a core reset, no tag is
due. The writer then holds a lost frame, and with it each later frame that is
lost at its chip 0 (a word with ``smp_last`` taken as chip 0) and carries the
tag of the last held frame or the next. At chip 0 of the next frame that is
not lost at that word, it hands all held tags together when that chip 0
carries the tag of the last held frame or the next, and gives them up
otherwise.

A stray word, one word more than a block holds, is taken as chip 0 of a frame
of its own. Between two blocks without ``smp_last``, it starts a frame with
chips 0 to 510 of the next block, which is lost at that block's chip 510, and
chip 511 of that block is then lost as a frame of one word. With
``smp_last``, between two blocks or after a chip 511 from which the marker was
moved onto it, it is lost as a frame of one word. These frames carry the tag
of the stray word and the tag on chip 511 of the block that it breaks, which
the sender gives no block in that place. What a stray word costs, alone or
next to another framing error on either link, is given in `Pairing`_.

After every core reset, power-up included, the writer discards words up to
and including the next word with ``smp_last``. A sender that starts at a block
boundary therefore loses its first block. Discarded words are accepted, with
``smp_ready`` high, and dropped.

Contiguous blocks
-----------------

The equalizer of a block reaches 4 chips before its chip 0 and 3 chips after
its chip 511. A sender that sets NEXT in a block's descriptor lets the
equalizer read chips 0 to 2 of the next block as chips 512 to 514, and the
next block read chips 508 to 511 of this one as chips -4 to -1 (Eigg-EQ
Specification, section Block edges). The chips are taken from the sample
stream as it arrives, so the neighbouring chips count only where the next
block follows without a gap in the stream: its chip 0 must be the word after
chip 511, and its tag the tag of this block plus 1. Any other case reads zeros,
as release 1.0 always did. A sender that leaves NEXT clear sees exactly the
LLRs and the timing of release 1.0.

Setting NEXT is a promise to send the next block. Pass 1 of the block holds
before its last three outputs until the first three words after its chip 511
have been accepted, or until one of them shows that the next block does not
follow (a word with ``smp_last``, or a first word with another tag). At the
chip rate those words arrive long before they are needed. A sender that sets
NEXT and then stops holds the block, and the blocks after it, until it sends
again or the core is reset. The sender must therefore clear NEXT on the last
block of a stream.

In release 1.2, a block with NEXT whose next block does not follow sets
HEAD_MISS once, when its pass 1 reaches chip 512. The causes are an early
``smp_last`` on one of the three words after its chip 511 (a framing error
of the next block among its chips 0 to 2), a first word with a tag other than
the block's tag plus 1, or ``smp_last`` right after its chip 511. A framing
error of the next block after its chip 2, or a drop of the next block by the
pairing, leaves the chips in use and the bit clear. A block that is dropped
by the pairing or lost to a core reset before its pass 1 reaches chip 512
never sets it, and a block with NEXT clear never does.

Descriptor link
===============

Each block has a descriptor of four 32-bit words, and ``desc_last`` is high on
word 3. Bits not listed are reserved. They must be written 0 and are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Word
     - Bits
     - Field
   * - 0
     - [22:0]
     - Scrambling code number n. Bit 23 of the 3GPP number is taken as 0.
   * - 0
     - [29:23]
     - Start block s. The first chip of the block is chip 512 s of the
       scrambling code.
   * - 0
     - [31:30]
     - Tag, the block number modulo 4, equal to ``smp_tag`` of the sample
       block
   * - 1
     - [4:0]
     - DPCCH gain gc, unsigned
   * - 1
     - [8]
     - Value of DPCCH bit 0 (0 means +1, 1 means -1)
   * - 1
     - [9]
     - DPCCH bit 0 known
   * - 1
     - [10]
     - Value of DPCCH bit 1
   * - 1
     - [11]
     - DPCCH bit 1 known
   * - 1
     - [12]
     - NEXT. The next sample block follows this one without a gap.
   * - 2, 3
     - [0]
     - Code slot enabled (word 2 is slot 0, word 3 is slot 1)
   * - 2, 3
     - [1]
     - Spreading factor, 0 for SF2 and 1 for SF4
   * - 2, 3
     - [3:2]
     - OVSF code number c, 0 to 1 at SF2 and 0 to 3 at SF4
   * - 2, 3
     - [8:4]
     - Code gain g, unsigned

DPCCH bit 0 covers chips 0 to 255 of the block and bit 1 chips 256 to 511.
Code numbers 2 and 3 are not allowed at SF2, and the output of a block that
uses them is not specified. Code number 0 is legal at either spreading factor,
but it is not orthogonal to the DPCCH, whose code is all ones, and it spoils the
gain measurement. Descriptors should use codes 1 to SF - 1.

The descriptor store holds two complete descriptors in order. A third one is
received up to its word 2, and ``desc_ready`` stays low on its word 3 until a
block start or a drop by the pairing removes the oldest descriptor. The
waiting word 3 can be accepted from the edge after that start or drop.
``desc_ready`` is also low while the core is in reset.

The store checks ``desc_last`` in the same way as the writer checks the
samples.

* ``desc_last`` on a word other than word 3 sets DESC_FRAME. The partial
  descriptor is dropped with that word, and the next word is word 0.
* Word 3 without ``desc_last`` sets DESC_FRAME. The partial descriptor is
  dropped with that word, and the next word is word 0.

The store hands the tag of a lost descriptor, bits [31:30] of its word 0, to
the pairing, which drops the sample block with that tag, by the rule of the
writer: only the tag due is handed, the tag after that of the last descriptor
stored or handed since the core reset, and until one is due, lost frames are
held and handed at word 0 of the next frame in the same way. A stray word
starts a descriptor of its own. Between two descriptors without
``desc_last``, it starts a frame with words 0 to 2 of the next descriptor,
which is lost at its word 2, and word 3 of that descriptor is then lost as a
frame of one word. With ``desc_last``, between two descriptors or after a
word 3 from which the marker was moved onto it, it is lost as a frame of one
word. What a stray word costs, alone or next to another framing error on
either link, is given in `Pairing`_.

After every core reset, power-up included, the store discards words up to and
including the next word with ``desc_last``, so the first descriptor after the
reset is lost in the same way as the first block. Discarded words are accepted
and dropped.

Pairing
=======

When a block can start (Eigg-EQ Specification, section Block schedule), the
sequencer takes one decision on the oldest complete sample block and the
oldest stored descriptor. It first drops a descriptor that is older than the
block, then settles the blocks and descriptors whose partners were lost to
framing errors, and then compares the tags.

With diff = (block tag - descriptor tag) modulo 4, the descriptor is older
at diff 1 and the block at diff 3. At diff 2 the order of arrival decides: the
descriptor is older when the edge that accepted its word 3 came no later than
the edge that accepted the block's chip 511, and the block is older when it
came later. Under the timing of the Eigg-EQ Integration Notes, section
Neighbours, the descriptor two blocks before a block is complete before that
block is, and the descriptor two blocks after it starts after it, so the
order of arrival tells the two apart.

Each block or descriptor lost to a framing error and handed to the pairing
(see `Framing errors`_ and `Descriptor link`_) leaves a pending drop for the
item with its tag on the other link. There is one pending drop for each tag
and link. A loss with a tag whose item on the other link was lost before
clears that pending drop instead, because both items are then gone, and a
block and a descriptor lost with the same tag in the same cycle leave nothing
pending. A pending drop is given up once the oldest item on the other link
carries the tag after its own, because its partner was then lost as well or
has gone already. Only a sample block that waits for a decision counts, not
the block in processing, and neither counts an item that a decision is
removing. A core reset clears every pending drop.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Order
     - Condition
     - Outcome
   * - 1
     - A sample block and a descriptor, the descriptor older (diff 1, or
       diff 2 with the descriptor complete first)
     - The descriptor is dropped, PAIR is set and a pending drop for its
       tag is cleared.
   * - 2
     - A pending drop for the tag of the oldest sample block
     - The block is dropped, its buffer is freed, PAIR is set and the
       pending drop is cleared. No descriptor is needed.
   * - 3
     - A pending drop for the tag of the oldest descriptor
     - The descriptor is dropped, PAIR is set and the pending drop is
       cleared. No sample block is needed.
   * - 4
     - A sample block and a descriptor with diff 0
     - The block and the descriptor are paired and the block starts.
   * - 4
     - A sample block and a descriptor, the block older (diff 3, or diff 2
       with the block complete first)
     - The sample block is dropped, its buffer is freed and PAIR is set.

After a drop the decision is taken again. Each decision is made at the edge
that the start rule of the Eigg-EQ Specification, section Block timing at the
ports, gives, and the next one comes no earlier than 4 cycles later. For a
pending drop, the word that lost the partner counts as the partner's last
sample word or its word 3.

A pending drop that finds no partner stays until the oldest item on the
other link carries its tag, which it drops, or the next tag, which gives it
up. A sender that loses a block to a framing error and never sends its
descriptor, or the reverse, loses nothing more.

A dropped block gives no LLRs. The tags resolve the pairing only while the
descriptor link stays close to the sample stream. Let N be the block of the
next sample word to be offered and M the block of the next descriptor word,
both counted with the blocks and descriptors lost to framing errors. Pairing
recovers after a core reset when N - 2 <= M <= N + 1 at the reset. The
neighbours must hold it at all times, because a reset can come at any time.
With M = N + 2, the first blocks after the reset are paired with descriptors
four blocks later, and the offset stays.

As long as this holds and each descriptor is complete before chip 511 of its
block (Eigg-EQ Integration Notes, section Neighbours), the pending drops, the
order of arrival and the tag rule keep the pairing right across framing
errors:

* Missing markers, and blocks or descriptors cut short by an early marker
  with the rest left out, however many come in a row, lose only their own
  blocks and descriptors.
* A stray word (see `Framing errors`_ and `Descriptor link`_) costs the
  block or descriptor that it breaks, if any, and at most one good block
  besides: the block whose tag is due when one of its frames is lost with
  that tag. Two stray words, in a row or on consecutive blocks or
  descriptors, and a stray word next to a missing marker or a block or
  descriptor cut short, on the same link or the other and in either order,
  cost the items that they break and at most one good block for each stray
  word.
* No block goes with another block's descriptor, and neither link stops.

A marker moved to an earlier word of a block or descriptor whose remaining
words are still sent falls outside these costs when the first remaining word
carries the tag of the next item: its frame is then handed as that item's
loss, and the next good block is lost as well. On the descriptor link this
is the case when the marker sits on word 1 and the next descriptor has tag 0,
since word 2 carries 0 in bits [31:30]. The same frame next to a second
framing error can cost one more good block. A descriptor source that sends
descriptor k only after block k has been accepted keeps the bound on M but
not the full-rate timing, and two framing errors can then stop both links
until a core reset, with both sample buffers holding blocks whose
descriptors are gone. The Eigg-EQ Specification, section Open items, gives
the counts.

LLR stream
==========

A beat carries the four LLRs of one 16QAM symbol of pass 2. Each LLR is 8-bit
two's complement, and a positive LLR means that the bit is 0.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - LLR of
     - The bit is 0 when
   * - [7:0]
     - b0
     - a_I > 0
   * - [15:8]
     - b1
     - \|a_I\| = 3
   * - [23:16]
     - b2
     - a_Q > 0
   * - [31:24]
     - b3
     - \|a_Q\| = 3

Here a = a_I + j a_Q is the transmitted 16QAM symbol with components in
{-3, -1, 1, 3}. The values follow the LLR arithmetic of the Eigg-EQ
Specification, section LLRs.

The beats of a block give the symbols of slot 0 in order, if slot 0 is
enabled, and then those of slot 1, if it is enabled. A slot carries 256
symbols at SF2 and 128 at SF4. ``llr_last`` is high on the last beat of the
block. A block with no enabled slot sends no beat and so no ``llr_last``. It
is still processed, and its solve updates the taps for the next block.

The beats of block k are sent after its pass 2, while block k+1 is processed.
The formatter produces at most one beat every 4 cycles, so ``llr_valid`` is low
between beats even when ``llr_ready`` stays high. While ``llr_ready`` stays
high, the beats of a block come exactly 4 cycles apart. The cycle of the first
beat of each block is given in the Eigg-EQ Specification, section Block timing
at the ports. Once ``llr_valid`` is high, ``llr_valid``, ``llr_data`` and
``llr_last`` hold until the beat is taken, except at a core reset.

While ``llr_valid`` is low, ``llr_data`` and ``llr_last`` carry no beat and
must be ignored. The formatter assembles the next beat in ``llr_data`` one LLR
at a time, and ``llr_last`` keeps its value from the beat before until the
first LLR of the next beat enters.

Pass 2 of block k+1 starts only when the formatter has read every soft symbol
of block k and each of them has passed the stages that use the parameters of
block k. The last beats of block k can still be waiting on the stream at that
point. When ``llr_ready`` is held low, the formatter stops and pass 2 of block
k+1 waits (see `Concurrent requests`_).

Register port
=============

Handshake
---------

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds them until it sees ``reg_ack``.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Master
     - Port
   * - t
     - Raises ``reg_req`` with the request.
     - Samples the request at the end of the cycle.
   * - t+1
     - Holds the request.
     - Asserts ``reg_ack`` for this cycle only. For a read, ``reg_rdata``
       carries the data. For a write, ``reg_rdata`` is 0 and the register
       takes the value.
   * - t+2
     - Lowers ``reg_req``, or keeps it high with a new request.
     - Samples ``reg_req`` again at the end of the cycle.
   * - t+3
     - Holds a new request.
     - Acknowledges the new request.

The port does not sample ``reg_req`` in the cycle of ``reg_ack``, so requests
back to back are acknowledged every second cycle. ``reg_rdata`` is 0 in every
cycle without ``reg_ack``, during the control reset included. A read
acknowledged after the acknowledge of a write returns the written value.
``reg_ack`` stays low while the control domain is in reset and in the first
two rising edges of ``ctrl_clk`` after the release, while the reset
synchronizer still holds the port.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0
     - NOISE
     - RW
     - 0x0100
     - [15:0] noise floor NF, unsigned. Sets the scale of the LLRs (see
       `LLR scale`_).
   * - 0x1
     - SWEEPS
     - RW
     - 0x0002
     - [2:0] Gauss-Seidel sweep count S, 1 to 4. Bits [15:3] read as 0.
   * - 0x2
     - STATUS
     - R/W1C
     - 0x0000
     - Sticky status bits. [0] SAT, [1] SMP_FRAME, [2] DESC_FRAME, [3] PAIR,
       [4] HEAD_MISS. Bits [15:5] read as 0. Release 1.1 has no HEAD_MISS,
       and its bits [15:4] read as 0.
   * - 0x3 to 0xF
     -
     - R
     - 0x0000
     - Read as 0. Writes are acknowledged and ignored.

A write to SWEEPS uses bits [2:0] only. A value of 0 or 5 to 7 in those bits is
ignored, the register keeps its value, and the write is still acknowledged.

LLR scale
~~~~~~~~~

NF scales the LLRs of a block and has no other effect. With y the soft value of
an I or Q component in 16QAM level units (decisions at the levels -3, -1, 1
and 3), the LLR of its sign bit is close to 8 t y / NF. Here t is the
mantissa of the slot's threshold T_m, ``T_m >> max(0, bitlen(T_m) - 10)``,
which lies between 512 and 1023 for T_m >= 512 (Eigg-EQ Specification,
section LLRs). The
max-log LLR of the same bit is 2 y / sigma_y^2, where sigma_y^2 is the noise
variance of y per component, so the LLRs equal the max-log LLRs in nats
multiplied by 4 t sigma_y^2 / NF. For code slot m,

::

    sigma_y^2 = Ptot / (2 SF_m g_m^2 gamma)
    Ptot      = gc^2 + sum over enabled slots of 10 g^2

where SF_m and g_m are the spreading factor and gain of the slot and gamma is
the SINR of the equalized chips. The despreading over SF_m chips and the
descrambling give the factor 2 SF_m, and Ptot / g_m^2 is the share of the chip
power that the slot carries. NF = 4 t sigma_y^2 = 2 t Ptot / (SF_m g_m^2 gamma)
therefore gives LLRs of one LSB per nat.

gamma depends on the noise of the samples through the channel and the
equalizer. With white noise on the samples and a channel that the eight taps
per branch resolve, gamma is close to the sum of the SNRs of the four sample
branches. Residual interference lowers it, and the diagonal load of the solve
limits it to about 26 to 29 dB on multipath channels without noise. Over the
settled blocks of the model, gamma is 20.3 to 21.0 dB against a sum of
21.0 dB on a flat channel at 15 dB per branch, and 22 to 26 dB against 29 dB
on two four-path two-antenna channels at 23 dB per branch. The measured
sigma_y^2 is within 5% of the formula on average over the blocks, and within
-20% and +40% in single blocks.

The rule has three limits that software must allow for. t is not known
outside the block, so NF = 1448 Ptot / (SF_m g_m^2 gamma), which takes t as
724, is right within a factor of 1.42 either way. One NF serves both slots of
a block, so the LLRs of the two slots are in the same unit only when
SF_m g_m^2 / t is the same for both. The relation holds for Gaussian noise
and \|y\| <= 2, and the LLRs saturate at -128 and 127. At NF = 256 the model's
LLRs on the channels above are 0.07 to 0.55 times the max-log LLRs in nats.

STATUS bits are set in the core. SMP_FRAME and DESC_FRAME mark the framing
errors of the two input links, and PAIR marks a block or a descriptor dropped
by the pairing. SAT marks a saturation of an accumulator. Every sum in the core
has an exact range that fits its accumulator (Eigg-EQ Specification, section
Data formats), so no input that the ports can carry sets SAT, and a set SAT
marks a fault. HEAD_MISS marks a block whose descriptor has NEXT and whose
chips 512 to 514 read as zero, because the words after its chip 511 are not
chips 0 to 2 of a block with the next tag (see `Contiguous blocks`_). A write
of 1 to a bit clears it, and a write of 0 leaves it.

A write to STATUS counts when bits [4:0] are not all zero, and a counted write
sends a request to the core, which carries the clear (see `Core copy and
status timing`_). A write with bits [4:0] all zero has no effect. Release 1.1
looks at bits [3:0] only, so there a write of 0x10 has no effect, while in
release 1.2 it clears HEAD_MISS and sends its request like any counted write.

Core copy and status timing
---------------------------

The core uses a copy of NF and S that the register port refreshes after each
change. A block uses the values that are in the copy at its start and does not
wait for the control domain. The status bits live in the core, and the port
reads each of them through a synchronizer of its own. A clear is carried to
the core together with NF and S.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Bound, in control cycles
   * - A write to NOISE or SWEEPS reaches the core copy
     - At most 16 after its acknowledge
   * - A write of 1 to a STATUS bit clears the bit in the core
     - At most 16 after its acknowledge
   * - A read returns a STATUS bit cleared by a write as 0, unless the core
       has set it again
     - Request sampled 20 or more after the write's acknowledge
   * - A read returns a STATUS bit that the core has set
     - Request sampled 3 or more after the bit was set

The bounds of 16 cover a write that has to wait for a transfer in flight,
which finishes its four phases first. A block that starts later than the
bound uses the new value, and a block that starts sooner uses the old or the
new value. A read of STATUS between a clear and its bound can return the bit
as 1. The bounds hold for every STATUS bit, HEAD_MISS included.

In release 1.2 a STATUS write of bit 4 alone starts a transfer of its own, so
a NOISE or SWEEPS write acknowledged just after it can wait for that transfer
and reach the core copy later than in release 1.1, still within its bound of
16. A block that starts in that interval then uses the old value in release
1.2 and the new one in release 1.1. For every sequence of accesses whose
STATUS writes leave bit 4 at 0, every output of release 1.2 other than
HEAD_MISS is exactly that of release 1.1.

Resets
======

Each reset acts on its domain alone. Both are asserted asynchronously and
released through a two-stage synchronizer in their domain.

Core reset
----------

While ``rst_n`` is low, ``smp_ready``, ``desc_ready`` and ``llr_valid`` are
low. They fall as ``rst_n`` falls.

* Every core register returns to its reset value. The buffered blocks, the
  stored descriptors, the block in processing and the LLRs not yet sent are
  lost. The LLR stream can stop in the middle of a block without ``llr_last``,
  and the receiver must drop the beats after the last ``llr_last``.
* The taps return to the unit tap, the reference gain to its reset value, the
  core copy of NF and S to the defaults (the reset values of NOISE and
  SWEEPS), and the core status bits to 0, HEAD_MISS included. A STATUS read
  sampled 3 or more control cycles after ``rst_n`` falls returns them as 0,
  unless the core has set them again.
* The head and the tail of the neighbouring chips are lost. The first block
  after the reset reads its chips -4 to -1 as zero, and a block held in pass 1
  for its head is lost with the rest.
* The core asks the control side to send the register values again. The
  programmed NF and S reach the core copy before the first block after the
  reset can start, because that block needs at least 512 accepted words. This
  holds unless the control domain is in reset as well.
* ``smp_ready`` and ``desc_ready`` rise at the third or fourth rising edge of
  ``clk`` after ``rst_n`` rises. The writer and the store then discard words
  up to and including the next marker (see `Framing errors`_ and
  `Descriptor link`_). The first block whose chip 0 follows the discarded
  ``smp_last`` goes with the first descriptor whose word 0 follows the
  discarded ``desc_last``, subject to `Pairing`_.

The control side is not affected. It acknowledges requests during the core
reset, and a write made then reaches the core after the release.

Control reset
-------------

While ``ctrl_rst_n`` is low, ``reg_ack`` is low and no request is taken.

* NOISE and SWEEPS return to their reset values, which are sent to the core
  after the release as new values. A transfer to the core that was in flight
  is abandoned and started again with these values. While the core is out of
  reset, the defaults reach the core copy at most 19 control cycles after
  ``ctrl_rst_n`` rises. A STATUS clear that has not reached the core when the
  reset is asserted can be lost.
* The core keeps running on its copy. Blocks that start before the defaults
  arrive use the old values, and no stream stops.
* The core status bits are kept, HEAD_MISS included. Their synchronizers are
  not reset by ``ctrl_rst_n``, so a read after the release returns them at
  once.
* A request presented within 3 control cycles after ``ctrl_rst_n`` rises
  waits for the reset synchronizer of the port. Its acknowledge can come up to
  6 control cycles after the request was first presented, instead of in the
  next cycle. A request held high through the reset is acknowledged within
  6 control cycles after ``ctrl_rst_n`` rises.

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A register write during a block
     - The block keeps the values that it latched at its start. The new value
       is used from the next block start that follows its arrival in the core
       copy (see `Core copy and status timing`_).
   * - A write while a transfer to the core is in flight
     - The write is acknowledged normally. Its value is sent once the
       transfer in flight has finished, so the core copy can take the older
       value first.
   * - Two writes back to back
     - Both are acknowledged, two cycles apart, in order. The register holds
       the second value. The core receives the latest values, and an earlier
       value of the same register can be skipped.
   * - Two writes of 1 to STATUS before the first clear is sent
     - The clear masks are ORed and sent together.
   * - A status bit set in the core cycle in which its clear arrives
     - The set wins and the bit stays 1.
   * - A status event and a STATUS read close together
     - The order is free. A read sampled 3 or more control cycles after the
       event returns the bit.
   * - A register access during a core reset
     - It is acknowledged. A written value reaches the core after the release.
   * - A sample word or descriptor word offered during a core reset
     - It is not accepted. The sender holds it until ready is high.
   * - A descriptor for the next block while one is processed
     - It is accepted and stored. The block in processing keeps its copy
       of its descriptor from its start. Word 3 of a third stored descriptor
       waits for the next block start or drop by the pairing.
   * - Word 3 of a descriptor in the cycle in which a block start or a drop
       by the pairing frees a place in the store
     - The word can be accepted from the edge after that start or drop.
   * - Back-pressure on the LLR stream against pass 2 of the next block
     - Pass 2 waits until the formatter has read all symbols of the previous
       block and they have passed the stages that use that block's
       parameters, so no LLR is lost or overwritten. If the wait lasts, the
       next sample block fills the free buffer and ``smp_ready`` falls.
   * - A sample block and a descriptor whose tags disagree
     - The older one is dropped and PAIR is set, as `Pairing`_ specifies.
   * - A core reset while the control side sends values
     - The core copy returns to the defaults. A transfer in flight either
       lands after the release or is repeated, and the core asks again for
       the values in any case, so the first block after the reset uses the
       programmed values.
   * - A control reset while the core processes a block
     - The block finishes with its latched values. The defaults reach the
       core copy after the release and apply from the next block start that
       follows.
