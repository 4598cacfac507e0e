Frame format
============

Cesena-ULF sends four lanes of 64b/66b blocks at 8.8 Gb/s, one block a lane in every cycle of ``clk_word``.
Lane ``l`` carries the readout of partition ``l`` and that partition's trigger field. This document gives
everything that you need to build a receiver.

Blocks
------

A lane block is 66 bits wide and appears on ``lane_data[66*l+65:66*l]``. Bit 0 is sent first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 1:0
     - Sync header: ``2'b10`` for a data block (bit 0 is 0, bit 1 is 1), ``2'b01`` for a control block
   * - 65:2
     - Scrambled payload, payload bit ``i`` on lane bit ``i+2``

The payload is 64 bits before scrambling.

.. list-table::
   :header-rows: 1

   * - Payload bits
     - Content
   * - 55:0
     - Lane slot (readout bits)
   * - 63:56
     - Trigger field of the lane's partition

Data blocks carry data words, half words and empty slots. Control blocks carry the frame header, the
alignment marker and idle. Every block kind carries the trigger field.

Scrambler
---------

The payload is scrambled by the self-synchronous polynomial x^58 + x^39 + 1, as in IEEE 802.3 clause 49.
Payload bit 0 is scrambled first. With ``s`` the stream of scrambled bits,
``s[n] = p[n] ^ s[n-39] ^ s[n-58]``. The sync header is not scrambled. A word-domain reset clears the
58-bit scrambler state to zero, so the first block after reset is scrambled from an all-zero state. The
descrambler is ``p[n] = s[n] ^ s[n-39] ^ s[n-58]`` and needs no state from the transmitter after its first
58 received bits.

Lane slots
----------

A readout record is 28 bits: a 4-bit channel number in the group and the 24-bit hit word.

.. list-table::
   :header-rows: 1

   * - Slot bits
     - Content
   * - 23:0
     - Hit of record A
   * - 27:24
     - Channel of record A
   * - 51:28
     - Hit of record B
   * - 55:52
     - Channel of record B

The two channel numbers decide the kind of a data block's slot.

.. list-table::
   :header-rows: 1

   * - Channels
     - Kind
     - Meaning
   * - A < B
     - Data word
     - Two records. Record A is the first record of the word.
   * - A = B
     - Half word
     - Record A alone. Record B's hit bits are zero.
   * - A > B
     - Empty
     - No record. The transmitter sends channel A = 1, channel B = 0 and zero hits.

Control blocks hold a block type in slot bits 7:0.

.. list-table::
   :header-rows: 1

   * - Type
     - Block
     - Slot bits
   * - ``8'h2D``
     - Frame header
     - 23:8 frame count, 31:24 first tag, 32 first tag valid, 36:33 loss flags of partitions 3 to 0,
       38:37 lane number, 46:39 closing bunch, 55:47 zero
   * - ``8'h4B``
     - Alignment marker
     - 9:8 lane number, 16:10 frame position of the next block, 55:17 zero
   * - ``8'h1E``
     - Idle
     - 55:8 zero

Frames
------

A frame has 128 rows of 224 bits, one 56-bit slot a lane in each row. Row 0 is the header and rows 1 to 127
carry data. The rows of a frame are written into one block of the interleaver in the order 1, 2, ..., 127
and then 0. A row is written in every writing cycle whether or not words are waiting, so a frame closes
every 128 writing cycles. Slot ``l`` of a data row holds the head of partition ``l``'s receive FIFO, or the
empty code when that FIFO is empty.

The header of lane ``l`` gives:

- the frame count, 16 bits, starting at 0 after a word-domain reset;
- the tag of the first data word or half word of partition ``l`` in the frame (in the lowest row that holds
  one) with its valid bit, both 0 when the frame holds no word of the partition;
- the loss flags of all four partitions;
- the lane number;
- the closing bunch, the bunch number of the cycle in which row 0 was written.

For a header that appears on the lane pins at the end of cycle ``n``, row 0 was written in cycle ``n - 4``, or
in cycle ``n - 5`` when the block before the header is a marker. Rows are written one in each writing cycle, so
row ``r`` was written ``128 - r`` writing cycles before row 0. A loss sets its partition's flag in the first
header whose row 0 is written four or more cycles after the loss, so no loss falls between two frames. A drop
is a loss of the cycle after its hit was on the pins.

The four lanes read the same frame position in every cycle. The four headers of a frame leave together and
carry the same frame count, loss flags and closing bunch. Markers, idle blocks and data blocks also appear
on all four lanes in the same cycles.

Interleaving
------------

The lanes read a finished block in a permuted order. At frame position ``j`` (0 to 127) they read row
``(29 * j) mod 128``. Position 0 is row 0, so every frame starts with its header. Because 29 is odd, every
row is read once. Neighbouring rows leave a lane 53 positions apart (29 * 53 = 1 mod 128), so a burst of
errors shorter than 53 blocks damages no two neighbouring rows.

A block is read only after it has been written in full and written only after it has been read in full.
Until the first frame is complete, the lanes send idle blocks. The frame positions of idle blocks count
like those of data, so the first header leaves at position 0 of the second frame period.

Alignment marker
----------------

Every lane sends an alignment marker in place of one block in every 1,024. All four lanes send it in the
same cycle. The first block after a word-domain reset is a marker. A marker is not a frame position: the
frame reading pauses for that cycle, and the writing of rows pauses in the same cycle, so the position that
the marker announces is the position of the block that follows it. Markers are 1,024 blocks apart and the
frame is 128 positions long, so the frame start moves by one position in each marker period. A receiver
therefore takes the frame position from the marker and never from a count of blocks.

Resets and the memory test
--------------------------

While ``rst_word_n`` is low, all 66 bits of every lane are 0. The sync header ``2'b00`` is never valid, so
a receiver can take this pattern as a lost link. The frame that was being sent is lost, and the rows of it
that were already received must be discarded. The descrambler takes in only zeros meanwhile, so it already
holds the all-zero state from which the scrambler starts after the reset. The first block after the reset
is a marker that announces position 0. The first frame period is sent as idle blocks, and the first header
carries frame count 0.

When ``mbist_en`` rises, the lanes send idle blocks in place of headers and data from the frame position
that they have reached, so a frame can end part-way. That frame is lost. Markers go on every 1,024 blocks,
and the lanes stay idle until the next word-domain reset.

Receiving
---------

To decode a lane:

1. Take the 66-bit words as they come. Check the sync header of each block (``2'b10`` or ``2'b01``).
   A word of 66 zeros means that the word domain is in reset.
2. Descramble the payload. The first 58 bits after the start may be wrong if you did not start from reset.
3. Wait for a marker. It gives the lane number and the frame position of the next block.
4. Count positions from there, modulo 128, on every block that is not a marker. Every later marker must
   come 1,024 blocks after the previous one and announce the position that you have counted.
5. At position 0 expect a header. At position ``j`` the block holds row ``(29 * j) mod 128``. If you
   locked part-way through a frame, discard its data blocks and start at the next header.
6. Put the 127 data rows of a frame back into row order. Within a lane, rows in row order hold the
   partition's words in the order that it sent them, and a channel's hits in the order of their arrival.

The format has no check sequence. A receiver finds an error only where it breaks one of the rules above
(sync header, block type, zero fields, empty code, marker spacing and position, frame count, lane
agreement), so an error that changes only hit bits is not detected.

Tags
----

A tag is the 8-bit bunch number of the cycle in which a record's hit was on the channel pins. The tag of a
word is the tag of its record A. Tags reach the link only through the header's first tag. To unwrap it,
take the closing bunch ``b`` of the same header and compute the word's age as ``(b - tag) mod 256``.
The arrival bunch is the closing bunch less that age. The result is exact while a word spends fewer than
256 cycles between its arrival and the close of its frame. At full load that holds while the derandomizer
holds fewer than about 120 words, so keep the high threshold at or below 112 where tags matter.

The bunch counter counts every cycle, modulo 256. A ``trg_bunch_reset`` pulse presented in cycle ``n`` makes
cycle ``n+2`` bunch 0, because the pulse is registered at the west edge before it reaches the counter. Before
the first bunch reset after a word-domain reset the bunch numbers run from an unspecified start. The cycle of a
header's closing bunch is given under Frames.
