Interface
=========

This document gives what you see at the ports and registers of ``cesena_ulf``. The lane format is in the
frame-format specification. Times are in cycles of the clock named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_word``
     - in
     -
     - Word clock, 133.33 MHz (25 MHz in scan shift)
   * - ``rst_word_n``
     - in
     -
     - Word-domain reset, active low, asserted asynchronously
   * - ``ch_data[1535:0]``
     - in
     - ``clk_word``
     - Hit words, channel ``c`` on bits ``24c+23`` to ``24c``
   * - ``ch_valid[63:0]``
     - in
     - ``clk_word``
     - Hit valid, one a channel. A hit is taken in every cycle in which its valid is high.
   * - ``lane_data[263:0]``
     - out
     - ``clk_word``
     - Four 66-bit lanes, lane ``l`` on bits ``66l+65`` to ``66l``
   * - ``trg_accept``
     - in
     - ``clk_word``
     - Trigger accept, one cycle a trigger
   * - ``trg_bunch_reset``
     - in
     - ``clk_word``
     - Bunch reset, one cycle
   * - ``clk_sc``
     - in
     -
     - Slow-control clock, 20 MHz, asynchronous to ``clk_word``
   * - ``rst_sc_n``
     - in
     -
     - Slow-control reset, active low, asserted asynchronously
   * - ``reg_req``
     - in
     - ``clk_sc``
     - Register request
   * - ``reg_we``
     - in
     - ``clk_sc``
     - Write (1) or read (0), held with ``reg_req``
   * - ``reg_addr[7:0]``
     - in
     - ``clk_sc``
     - Register address, held with ``reg_req``
   * - ``reg_wdata[15:0]``
     - in
     - ``clk_sc``
     - Write data, held with ``reg_req``
   * - ``reg_ack``
     - out
     - ``clk_sc``
     - Register acknowledge
   * - ``reg_rdata[15:0]``
     - out
     - ``clk_sc``
     - Read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     -
     - Scan test mode. Holds 0 in functional use.
   * - ``scan_en``
     - in
     -
     - Scan shift enable
   * - ``scan_in[19:0]``
     - in
     - ``clk_word``
     - Scan chain inputs. Chains 0 to 3 are the top's, chains ``4+4g`` to ``7+4g`` those of partition ``g``.
   * - ``scan_out[19:0]``
     - out
     - ``clk_word``
     - Scan chain outputs, numbered as the inputs
   * - ``mbist_en``
     - in
     -
     - Memory BIST mode. A rising edge starts the test.
   * - ``mbist_done``
     - out
     - ``clk_word``
     - Memory test finished, high until ``mbist_en`` falls
   * - ``mbist_fail``
     - out
     - ``clk_word``
     - Memory test found a fault, valid while ``mbist_done`` is high

Channel inputs
--------------

Group ``g`` holds channels ``16g`` to ``16g+15``. Channel ``16g+k`` is channel ``k`` of its group, and this is
the channel number that its records carry. Outside the memory test, a hit presented on an enabled channel
is either sent on lane ``g``, counted in that channel's loss counter, or flushed when its channel is disabled.
A hit on a disabled channel is ignored and not counted.

Each channel has a FIFO of 4 hits. A hit that finds its FIFO full is dropped and counted. A FIFO that was
full at the start of a cycle stays full for the hit of that cycle, even if its oldest hit leaves in the same
cycle.

Readout rules
-------------

In each cycle a group sends at most one word into its derandomizer. The arbiter picks heads of channel
FIFOs in a fixed order: first the channels not marked low priority, from channel 0 upwards, then the
low-priority channels, from channel 0 upwards.

- Two heads picked in one cycle form a data word. The lower channel number becomes record A, and the word's
  tag is record A's tag.
- A head picked alone is sent as a half word only when its own FIFO holds another hit behind it, or when it
  has waited ``HALF_WAIT`` cycles of ``clk_word`` since its arrival (its wait is taken modulo 256, and a bunch
  reset neither lengthens nor shortens it). Otherwise it stays at
  the head of its FIFO and can pair with a head that arrives later.
- A channel's hits leave in the order of their arrival.
- While the derandomizer holds at least the threshold in force, every low-priority channel discards its
  FIFO head in every cycle and counts it as a loss. Discarded heads are never picked.
- While the derandomizer holds 248 words or more, no head is picked.

The threshold in force is the high one while the trigger window is open, else the low one. A threshold
written above 247 is stored as 247 and reads back as 247, so discards always start before picking stops. The trigger window opens within
four cycles of a ``trg_accept`` and stays open for ``TRIGGER_WINDOW`` bunches after the last accept. A value
of 0 keeps it closed.

The trigger field
-----------------

Bit ``k`` of partition ``g``'s trigger field is high when channel ``2k`` or channel ``2k+1`` of group ``g`` is
enabled and has its valid high. The field of the hits presented in cycle ``n`` leaves on lane ``g`` in the
block that appears on the pins at the end of cycle ``n+6``, and the lane pins change at the clock edge that
ends cycle ``n+6``. The latency is seven cycles in every cycle and every block kind. The field is computed
every cycle, with no enable. ``mbist_en`` and the readout state do not affect it. A word-domain reset clears
the pipeline, so the field is zero for the first seven cycles after reset.

Registers
---------

The register port has an 8-bit address and 16-bit data. Unmapped addresses read 0 and ignore writes.
Writes to read-only registers are ignored. Every access is acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x00``
     - ``ULF_ID``
     - RO
     - ``0xCE51``
     - 15:4 identification ``0xCE5``, 3:0 revision ``0x1`` from four ID cells, which a metal-only change can set
   * - ``0x01``
     - ``HALF_WAIT``
     - RW
     - ``0x0020``
     - 6:0 cycles that a lone record waits for a partner
   * - ``0x02``
     - ``TRIGGER_WINDOW``
     - RW
     - ``0x0010``
     - 7:0 bunches that the trigger window stays open
   * - ``0x03``
     - ``MBIST_STATUS``
     - RO
     - ``0x0000``
     - 0 done, 1 fail (as the pins)
   * - ``0x04``
     - ``MBIST_FAIL_MAP``
     - RO
     - ``0x0000``
     - 6:0 interleaver SRAM ``k`` failed, 10:7 partition ``g`` failed (bit ``7+g``)
   * - ``0x10 + 4g``
     - ``CH_ENABLE_g``
     - RW
     - ``0xFFFF``
     - Bit ``k`` enables channel ``k`` of group ``g``
   * - ``0x11 + 4g``
     - ``LOW_PRIORITY_g``
     - RW
     - ``0x0000``
     - Bit ``k`` marks channel ``k`` of group ``g`` low priority
   * - ``0x12 + 4g``
     - ``THRESHOLD_g``
     - RW
     - ``0xC080``
     - 7:0 low threshold, 15:8 high threshold, in words
   * - ``0x80 + 16g + k``
     - ``LOSS_COUNT_g_k``
     - RO, clear on read
     - ``0x0000``
     - Hits lost on channel ``k`` of group ``g``, saturating at ``0xFFFF``

A loss counter adds 0, 1 or 2 in a cycle, because a drop at ingest and a discard can meet in one cycle.
Disabling a channel flushes its FIFO without counting the flushed hits and leaves its counter as it is.

An access acts at a fixed number of rising edges of ``clk_word`` after the ``clk_sc`` edge that samples
``reg_req`` high, and one edge later when the request synchronizer resolves late:

- A write to ``CH_ENABLE_g``, ``LOW_PRIORITY_g``, ``THRESHOLD_g`` or ``HALF_WAIT`` acts on the hits sampled at
  the fifth edge and on every later hit.
- A write to ``TRIGGER_WINDOW`` is loaded by a ``trg_accept`` sampled at the fourth edge or later.
- A read of ``LOSS_COUNT_g_k`` returns the losses up to the cycle that ends at the fifth edge and clears the
  count. The losses of later cycles count into the cleared value, so no loss is missed between two reads.

Register transfers
------------------

Transfers are four-phase handshakes in the ``clk_sc`` domain. Inputs are sampled on the rising edge of
``clk_sc`` and outputs change on it.

1. Raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. Hold them all until
   ``reg_ack`` rises.
2. ``reg_ack`` rises once the access is done. For a read, ``reg_rdata`` is valid from the same edge and
   stays unchanged while ``reg_ack`` is high. After a write, ``reg_rdata`` shows the register's value from
   before the write, except that a write to ``LOSS_COUNT_g_k`` returns 0 and leaves the count as it is.
3. Drop ``reg_req``.
4. ``reg_ack`` falls. A new request can be raised in the cycle after ``reg_ack`` is seen low.

``reg_ack`` rises at the fourth rising edge of ``clk_sc`` after the edge that samples ``reg_req`` high, or at
the fifth when the acknowledge synchronizer resolves late, so a transfer takes about 5 ``clk_sc`` cycles from
``reg_req`` to ``reg_ack``. The address, the write data and the read data are held in registers that no reset
clears. Only the request and acknowledge state is reset. A request taken by the slow-control side is
performed once by the word side, at the time that it arrives there, unless a word-domain reset ends while
the slow-control side still holds the request (see Resets).

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in each level.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_word_n``
     - 4 cycles of ``clk_word``, with ``clk_word`` running
     - Every register of the word domain in both levels: FIFOs, derandomizers, frames, lanes and scramblers,
       configuration, loss counters, the word side of the register port and the memory test
   * - ``rst_sc_n``
     - 4 cycles of ``clk_sc`` (200 ns), with ``clk_word`` running
     - The slow-control side of the register port

While ``rst_word_n`` is low, hits are ignored and not counted, no register request is acknowledged, and the
lanes show 0. The word domain of both levels leaves reset at the second rising edge of ``clk_word``
that samples ``rst_word_n`` high. The third such edge is the first that takes hits, and the trigger field of
the hits that it samples is the first that can be nonzero. After the release the first block is an
alignment marker. It appears on the lane pins within 8 cycles of the first rising edge of ``clk_word`` that
samples ``rst_word_n`` high, at the seventh such edge in this design, counting that edge as the first.
While ``rst_sc_n`` is low, ``reg_ack`` is low and requests are ignored. A request that is high when
``rst_sc_n`` ends is taken as a new request.

A reset of one domain alone meets a transfer in one of these phases:

.. list-table::
   :header-rows: 1

   * - Phase
     - ``rst_word_n`` alone
     - ``rst_sc_n`` alone
   * - Idle
     - Configuration returns to reset values.
     - No effect on the word domain.
   * - Request raised, not yet performed
     - The access waits for the end of the reset and is then performed on the reset registers. ``reg_ack``
       rises after it.
     - The request is dropped. A write may or may not be performed. ``reg_ack`` stays low.
   * - Performed, acknowledge crossing
     - The access was performed before the reset. The slow-control side holds its request until the
       ``clk_sc`` edge at which ``reg_ack`` rises. If the third rising edge of ``clk_word`` that samples
       ``rst_word_n`` high comes before that edge, the access is performed once more after the reset, so a
       write stays in force and a read of ``LOSS_COUNT_g_k`` clears the losses of the first cycles after the
       reset. ``reg_ack`` then returns the data of either performance. If it comes later, the reset clears
       the access's effect.
     - The acknowledge is lost. ``reg_ack`` stays low. The access took place.
   * - ``reg_ack`` high
     - ``reg_ack`` and ``reg_rdata`` stay as they are until ``reg_req`` falls.
     - ``reg_ack`` falls at once.
   * - Request dropped, ``reg_ack`` high
     - ``reg_ack`` falls as usual.
     - ``reg_ack`` falls at once.

Memory test
-----------

Raise ``mbist_en`` to test all 15 SRAMs. The test runs March C- on port A of every SRAM and then on port B.
``mbist_done`` rises at the rising edge of ``clk_word`` that comes exactly 5,147 cycles after the edge that first
samples ``mbist_en`` high. That is 5,120 March operations (10 for each of 256 addresses on each port) and 27
cycles to start, to keep ``BIST_EN`` quiet for two cycles on each side and to let the fail flags settle. If
``mbist_en`` is already high when a word-domain reset ends, a test starts, timed from the third edge that
samples ``rst_word_n`` high as if ``mbist_en`` had risen there.

While ``mbist_en`` is high the readout is held idle. Hits are not taken, and the lanes send idle blocks in
place of headers and data within 5 cycles of the first edge that samples ``mbist_en`` high. The trigger field
goes on. Words that were in flight when ``mbist_en`` rose are lost. The lanes still send an alignment marker
once in 1,024 blocks. ``mbist_done`` rises at the end and ``mbist_fail`` tells whether any SRAM failed.
``mbist_fail`` is the OR of the fail map, which names the SRAMs and is cleared when a test starts. If
``mbist_en`` falls before ``mbist_done`` rises, the test stops, ``BIST_EN`` falls after two quiet cycles and
``mbist_done`` stays low. After the test, keep the lanes idle and reset the word domain before functional use.
The lanes go on sending idle blocks until that reset.
