Cesena-ULF specification
========================

Cesena-ULF is the uplink framer of a tracker readout ASIC in IHP SG13G2. It takes 24-bit hit words from 64
front-end channels, buffers and packs them in four hardened partitions (``ulf_group``), merges the four
streams into frames at the top (``cesena_ulf``), interleaves the frames through SRAM and sends them on four
64b/66b lanes at 8.8 Gb/s. Every lane block also carries an 8-bit trigger field of its partition at a fixed
latency of seven cycles. The ports, registers and resets are in the interface specification, and the lane
format is in the frame-format specification.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk_word``
     - 7.5 ns (133.33 MHz), 40 ns in scan shift
     - Everything but the slow-control side of the register port. One sixty-sixth of the 8.8 Gb/s lane rate.
   * - ``clk_sc``
     - 50 ns (20 MHz)
     - Slow-control side of the register port, asynchronous to ``clk_word``

Uncertainty is 0.25 ns for setup and 0.05 ns for hold on every clock in every mode. Each level releases
each reset through its own synchronizer (``ulf_reset_sync``). While ``test_mode`` is high the synchronizer
passes the primary reset, so that shifting never resets a level, and a test clock mux (``ulf_clock_mux``)
clocks the slow-control registers from ``clk_word``, so that every scan chain has one clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - Timed
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk_word`` 7.5 ns, ``clk_sc`` 50 ns
   * - ``shift``
     - 1
     - free
     - 0
     - ``clk_word`` 40 ns, shift and capture
   * - ``mbist``
     - 0
     - 0
     - 1
     - ``clk_word`` 7.5 ns, ``clk_sc`` 50 ns

Partition ``ulf_group``
-----------------------

A partition serves 16 channels. Its data path is a pipeline of registers, and every functional port is
registered inside the partition, except ``ch_data`` and ``ch_valid``, which go straight into the input
register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Registered
     - Function
   * - ``clk_word``, ``rst_word_n``
     - in
     - no
     - Clock and primary reset
   * - ``ch_data[383:0]``, ``ch_valid[15:0]``
     - in
     - input register
     - Hits of the group's 16 channels
   * - ``rd_data[55:0]``, ``rd_tag[7:0]``, ``rd_valid``
     - out
     - yes
     - Readout word, its tag and its valid
   * - ``rd_credit``
     - in
     - yes
     - One credit returned in each cycle that it is high
   * - ``trig_prim[7:0]``
     - out
     - yes
     - Trigger field, stage 4
   * - ``loss_flag``
     - out
     - yes
     - A hit of the group was lost in the cycle before
   * - ``bunch_count[7:0]``, ``thr_select``
     - in
     - yes
     - Bunch number and high-threshold select from the top
   * - ``cfg_enable[15:0]``, ``cfg_low_priority[15:0]``
     - in
     - yes
     - Channel enables and low-priority mask
   * - ``cfg_thr_low[7:0]``, ``cfg_thr_high[7:0]``, ``cfg_half_wait[6:0]``
     - in
     - yes
     - Thresholds and half-word wait
   * - ``cnt_sel[3:0]``, ``cnt_read``
     - in
     - yes
     - Loss counter read request
   * - ``cnt_value[15:0]``
     - out
     - yes
     - Loss counter value
   * - ``mbist_sram_en``, ``mbist_port_b``, ``mbist_write``, ``mbist_read``, ``mbist_addr[7:0]``,
       ``mbist_data``, ``mbist_clear``
     - in
     - yes
     - Memory test command
   * - ``mbist_fail``
     - out
     - yes
     - Sticky memory test failure
   * - ``mbist_en``, ``test_mode``, ``scan_en``
     - in
     - no
     - Mode controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - no
     - Scan chains

Ingest
~~~~~~

The input register takes the 16 hits and valids. Each channel has a FIFO of ``FIFO_DEPTH`` entries, each entry
holding the hit and its 8-bit arrival bunch. The depth was planned at 3 and may lie between 2 and 4. The first
synthesis gave about 7,800, 9,300 and 10,200 cells a partition for depths 2, 3 and 4, all below the estimate
of 15,000, so the depth is 4, the nearest to the estimate. With depth 2 a lone channel could not take one hit
a cycle, because its head waits for the hit behind it. A hit is written when its channel
is enabled and its FIFO was not full at the start of the cycle. A hit that finds its FIFO full is dropped
and counted. A disabled channel's FIFO is emptied and its hits are ignored without counting. Each entry is
clocked through its own clock gate, which opens only for the write into that entry.

The arrival bunch is the bunch number of the cycle in which the hit was on the pins. The top drives
``bunch_count`` with the bunch number of the current cycle, and the partition stores its registered copy
when it writes the hit into the FIFO, one cycle after the pins. Each FIFO also keeps the value of an 8-bit
cycle counter of the partition at its last write. The counter counts every cycle from the word reset, and no
bunch reset touches it.

Readout arbiter
~~~~~~~~~~~~~~~

The arbiter runs the readout rules of the interface specification. It works in three registered steps:
the pick, which pops up to two FIFO heads and records their channels and entry numbers; the read, which
takes the picked entries' hits and bunches; and the packer. A popped entry is not overwritten in the
cycle after its pop, because a FIFO that was full at the start of a cycle takes no hit in that cycle.

A head's wait is the cycle counter of the pick cycle less the value kept at its FIFO's last write, modulo
256. A head alone in its FIFO is the hit of that write, so its wait counts from its own arrival in cycles of
``clk_word`` whatever the bunch resets, and it has wait 1 in the first cycle in which it can be picked. A head
with another hit behind it can leave at once, so its wait is never needed. A lone head leaves once its wait
reaches ``HALF_WAIT``. A FIFO pops at
most one head a cycle, so a low-priority channel that discards picks nothing in that cycle.

A picked word enters the SRAM write register in the third cycle after its pick, and from that cycle the
derandomizer level that the arbiter compares counts it. The level counts it through the cycle in which its
read is issued on port B, and the word can be in the output register (``rd_data``) from the fifth cycle after
that issue. The prefetched words and the word in the output register are not counted. The threshold and stop
comparisons use the level of the cycle before. ``thr_select`` and ``cfg_low_priority`` act on discards one
cycle after their port registers, while the pick order follows ``cfg_low_priority`` from its port register,
one cycle earlier. A channel whose registered enable is low is neither picked nor discarded in that cycle.
At most three words are in flight between the pick and the write, so stopping at 248 keeps the 256 words from
overflowing. The comparisons are registered, which adds one more cycle and one more word.

Packer
~~~~~~

The packer forms the slot of the frame-format specification from the records of one pick, record A being
the lower channel. A single record becomes a half word. The tag is record A's arrival bunch. Because a lone
head waits in its FIFO and not in the packer, a channel's hits cannot overtake one another.

Derandomizer
~~~~~~~~~~~~

Two 256x32 two-port SRAMs hold 256 words of 64 bits: SRAM 0 holds slot bits 31:0 and SRAM 1 holds slot bits
55:32 and the tag. Words are written on port A and read on port B, in order. Reads fill a prefetch buffer
of four words, so that a word can leave in the cycle after a credit arrives. A read is issued while the
prefetch buffer and the reads in flight, less the word that leaves in this cycle, hold fewer than four
words. The buffer therefore holds one word more than the three-cycle read latency. The partition starts from reset
with four credits, one for each entry of the top's receive FIFO, and sends a word only while it holds one.

The readout loop is four cycles. The top takes a word and registers a credit (cycle 1). The partition
registers the credit (cycle 2) and spends it in the same cycle, sending its next word from the prefetch
buffer into its output register (cycle 3). The top's receive FIFO entry, which is the top's boundary register, takes the word (cycle 4), and
the word can be taken in the next cycle. Four credits sustain one word a cycle.

Trigger primitive
~~~~~~~~~~~~~~~~~

Stage 2 computes the trigger field of the interface specification from the input register's valids and
the registered channel enables. Stage 3 is a pipeline register in the middle of the partition and stage 4
the output register ``trig_prim``. None has an enable.

Loss counters
~~~~~~~~~~~~~

Each channel has a 16-bit saturating counter that adds its drop and its discard of the cycle. ``cnt_read``
with ``cnt_sel`` (both registered) loads the selected counter into ``cnt_value`` and clears it, keeping the
loss of that cycle. Each cycle in which ``cnt_read`` is high is one read, so the top raises it for one cycle. ``cnt_value`` is valid two cycles after the top's request leaves its register.
``loss_flag`` is registered and high in the cycle after any loss of the group.

Memory test collar
~~~~~~~~~~~~~~~~~~

The collar registers the controller's command beside the SRAMs and drives their BIST ports, on port A or port B
as ``mbist_port_b`` says. Each read is compared with ``mbist_data`` replicated over the word, and any mismatch
sets the sticky ``mbist_fail``. ``mbist_clear``, sampled at one edge, clears ``mbist_fail`` at the next and wins
over a mismatch at that edge. The controller clears only before a test's first read. While ``mbist_en`` is high,
the functional enables of the SRAMs are held off, no head is picked, no word is sent and no hit is taken. The
functional enables and the picks stay held for five cycles after ``mbist_en`` falls, the controller's latency
from the pin to ``BIST_EN`` at the partition, so that a test stopped before its ``BIST_EN`` rises still finds
them off. The FIFOs keep their hits, nothing is discarded or counted, and a word in the packer when ``mbist_en``
rises is dropped at the SRAM write. ``mbist_fail`` includes the result of a read whose command was on the
partition's ports four cycles earlier. The datasheet allows no read or write in the cycle before or after a BIST
enable changes. The functional enables are therefore released one cycle after ``BIST_EN`` falls, from the same
register stage that drives it, and the controller leaves two quiet cycles on each side. The release waits for
whichever comes later, this cycle or the end of the five cycles after ``mbist_en`` falls.

Top ``cesena_ulf``
------------------

Bunch and trigger
~~~~~~~~~~~~~~~~~

``trg_accept`` and ``trg_bunch_reset`` are registered at the west edge. The bunch counter counts every
cycle and restarts at 0 in the cycle after the registered pulse, which is two cycles after the pulse was
on the pin. The trigger window counter loads
``TRIGGER_WINDOW`` at each accept and counts down. ``thr_select`` is high while it is not zero.

Merge arbiter and receive FIFOs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition has a receive FIFO of four 64-bit words. Its entries are the boundary registers, written
directly from the partition's ports. In every cycle that writes a data row, the arbiter takes the head of
each FIFO into its slot, returns a credit for it and fills the slot of an empty FIFO with the empty code. It
also records each partition's first tag of the frame and the OR of its ``loss_flag`` over the frame.

Frame builder and sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One sequencer runs the frame position (0 to 127), the block count for markers (0 to 1,023), the block
that is being written and the first-frame flag. In a marker cycle it holds the position, so writing and
reading pause together. Each frame position writes row ``j+1`` for ``j`` below 127 and the header row 0 at
position 127. The frame count and the header contents are latched as the frame closes.

Interleaver
~~~~~~~~~~~

Seven 256x32 two-port SRAMs side by side hold a 224-bit row at each address. SRAM ``k`` holds row bits
``32k+31`` to ``32k``. Addresses 0 to 127 are block 0 and 128 to 255 block 1. The writer fills one block on
port A while the lanes read the other on port B, and the blocks change when the position wraps. The write
and read pipelines have the same number of registers from the sequencer to the SRAM pins. The header written
at position 127 is then in the SRAM one cycle before it is read at position 0 of the next period, and the
two ports never address one block in a cycle. With one stage more on either side, the ports meet on one row
(see the protocol models). Each 224-bit bus that spans the band has a register at each end.

Lane transmitters
~~~~~~~~~~~~~~~~~

Each lane forms the payload from its slot of the row read (or a header, marker or idle block) and its
partition's trigger field, scrambles it, adds the sync header and registers the 66 bits on the lane pins.
Stage 5 of the trigger field is a pipeline register between the interleaver rows, stage 6 the payload
register and stage 7 the lane output register.

Register port and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slow-control side takes a request into holding registers (address, write flag, write data) that no
reset clears and raises an internal request, which crosses to the word domain through ``ulf_sync``. The word
side performs the access once while the request is high and its done flag is low, loads the read data into
a holding register, and raises its acknowledge. The slow-control side takes the read data into its own
holding register when the synchronized acknowledge rises, drops its internal request and raises
``reg_ack``. ``reg_ack`` falls once ``reg_req`` has fallen and the word side's acknowledge is low again. A
loss counter read sends ``cnt_read`` to its partition and waits for ``cnt_value``.

Memory test controller
~~~~~~~~~~~~~~~~~~~~~~

The controller starts on the rising edge of ``mbist_en``. It clears the collars' fail flags, raises
``BIST_EN`` on all SRAMs, waits two cycles and runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down
r1 w0, up r0) with all-zero and all-one words, on port A of all 15 SRAMs in parallel and then on port B. It
then waits two cycles, lowers ``BIST_EN``, waits 16 cycles for the collars' last comparisons and the fail
flags to settle, and raises ``mbist_done``. A low ``mbist_en`` in any state before ``mbist_done`` rises stops
the test: the controller lowers ``BIST_EN`` after two quiet cycles, returns to idle and leaves ``mbist_done``
low. At the edge that would raise ``mbist_done`` it also reads the pin itself, so that a stop sampled at
that edge keeps ``mbist_done`` low. The top's seven SRAMs are compared in
the top's own collar. A bit of the fail map is set by any mismatch of its SRAM. While ``mbist_en`` is high,
the receive FIFOs take no word and the lanes send idle blocks. A sticky flag keeps the lanes idle after the
test until the next word-domain reset.

Trigger field latency
---------------------

The trigger field has exactly seven register stages from channel pin to lane pin and no enable on its path.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Place
   * - 1
     - Partition input register (shared with ingest)
     - Partition south edge
   * - 2
     - Trigger primitive
     - Partition south third
   * - 3
     - Pipeline
     - Partition middle
   * - 4
     - Partition output
     - Partition north edge
   * - 5
     - Top pipeline
     - Channel between the interleaver rows
   * - 6
     - Lane payload
     - Lane transmitter
   * - 7
     - Lane output, after the scrambler
     - North edge

Throughput
----------

A row has four lane slots of 56 bits. At full load every partition offers a word in every cycle, and the
receive FIFOs never run dry, because the loop of four credits carries one word a cycle and the top takes
words in only 127 of every 128 writing cycles. Every data slot then carries a full data word, which is 224
readout bits a cycle apart from header and marker slots. The header row takes one writing cycle in 128 and
the marker one block in 1,024.

Memories
--------

All 15 SRAMs are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 um by 136.97 um, 96,267 um2), behind
``ulf_sram_2p``, which ties ``A_DLY`` and ``B_DLY`` to 1, holds the bit masks open and clocks the BIST ports
from the functional clock. At the slow corner the clock-to-output time is 5.32 ns of the 7.5 ns period and
the hold requirement on data and mask pins about 1.06 ns. Every SRAM output therefore goes straight into a
register placed at the pin, and every input comes from a register at the pin. The clock tree drives each
SRAM's clock pins at least 1.2 ns ahead of its pin registers at the slow corner, so that this clock lead covers the
1.06 ns hold and 0.05 ns uncertainty less the flop's 0.34 ns clock-to-output.

In the partition the clock lead does not come from one local branch. Each SRAM's clock pins hang on one ``sg13g2_buf_8`` fed from
the clock port, and the pin registers sit at the leaves of the partition's own tree, so the whole tree, about
2.1 ns at slow, is unshared with the SRAM branch. The 5% derates charge 5% of both unshared paths on each side.
``scripts/sram_lead.tcl`` measures it on the final layout with sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Corner
     - SRAM clock pins
     - Input registers
     - Lead
     - OCV cost
     - Least lead under OCV
   * - slow
     - 0.667 to 0.759 ns
     - 1.955 to 2.436 ns
     - 1.517 ns
     - 0.148 ns
     - 1.196 ns
   * - fast
     - 0.285 to 0.332 ns
     - 0.814 to 1.031 ns
     - 0.624 ns
     - 0.063 ns
     - 0.482 ns

A branch taken from inside the tree would share that part with the registers and cut the OCV cost by a tenth of
its length, but the clock lead would shrink by the whole shared length. The longer path therefore stands. Its OCV
cost is paid out of the clock lead, which under the derates comes to 1.196 ns at slow, 4 ps under the 1.2 ns aim
and 0.43 ns over the 0.77 ns that hold at the SRAM pins needs. Figures are from the release 1.3 layout, the worse
of the two SRAMs at each corner, on the platform's cell library (``scripts/sram_lead.tcl``).

Floorplan
---------

The data flows from south to north, so the four partitions stand in a row along the south edge of the die and
the top's own logic forms a band along the north. ``flow/floorplan.py`` computes every figure below from the
first synthesis of each level and writes them into ``flow/outline.json``.

Utilization is the standard-cell area, scan flops included, plus the SRAM area, over the core area, counted at
the floorplan. It is 53% for each partition and for the top, whose core here leaves out the partition outlines
and the channels between them.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition ``ulf_group``
     - Top ``cesena_ulf``
   * - Cell area (scan flops, no synthesis buffers)
     - 343,080 um2
     - 274,161 um2
   * - SRAM area
     - 2 x 96,267 um2
     - 7 x 96,267 um2
   * - Core area
     - 1,012,450 um2
     - 1,795,091 um2 outside the partitions
   * - Utilization at the floorplan
     - 52.9%
     - 52.8%
   * - Outline
     - 727.68 um x 1,417.50 um
     - 3,080.72 um x 2,060.72 um (1.495 : 1)

The partition's width follows from the die. Four partitions and three channels of 30 um, the widest that the
specification allows, fill the die's width less its 40 um margins, and the partition's height then gives 53%.
The partitions stand 40 um above the die's south edge. A strip of rows below them, from 5 um up, holds the
input buffers of the channel pins. The top band runs from 1,457.5 um to 2,020.7 um.

Each partition's two SRAMs are rotated to stand as columns 703 um tall along its west and east edges, from
its north edge down to 711 um above its south edge, with their pins facing inward. The middle of the partition
is free of macros, so the readout bus and the trigger field run north without crossing an SRAM. The ingest
FIFOs are placed in the southern half, near their channel pins. The 400 channel pins of a partition sit on its south
edge in channel order, right above the die pins of its group. Every other partition pin is on the north edge.

In the top band, the interleaver SRAMs sit unrotated in two rows. SRAMs 0, 2, 4 and 6 form the north row
with their pins facing south, flush with the core's edges, and the gaps between them are placement
blockages. SRAMs 1, 3 and 5 form the south row, flipped so that their pins face north. SRAM ``k`` holds row
bits ``32k+31`` to ``32k`` and stands under the lane that reads them. The channel between the rows holds the
interleaver's pin registers, the frame builder and trigger stage 5. The merge arbiter sits along the band's
south edge above the partitions' north pins, and the lane transmitters along its north edge.

Partitions route signals on Metal1 to Metal5 and carry their grid on Metal5 and TopMetal1, with their supply
pins on TopMetal1. The top routes signals up to TopMetal1 and its grid reaches TopMetal2, whose straps cross
the partitions' TopMetal1 straps. The TopMetal2 straps are 10 um wide, in pairs 5 um apart, so that lines wider
than 5 um keep 5 um of spacing. The top is fed only at the ends of its TopMetal2 straps on the east and west
die edges. The static IR-drop budget of 3% a rail is shared as 1.0% inside a partition and 2.0% at the top.

Clocking
--------

``clk_word`` enters on the west edge at the band's height. The top's tree runs a trunk east along the band, with
taps to the band's register groups, the seven SRAMs and the four partition clock pins at the middle of each
partition's north edge. Each partition builds its own tree from that pin, and the top's tap to a partition
allows for the partition's insertion delay as its timing view reports it, so that registers at both levels
see one mean arrival. Port budgets at both levels count from that mean arrival, so insertion delay does not
enter them, and what remains is the skew among port registers.

Every functional partition port is registered on both sides, except the channel inputs. The partition keeps
3.0 ns of each such path and the top 4.5 ns for the wire. The channel inputs get an input delay of 3.5 ns at
the partition (3.0 ns at the die pin and 0.5 ns of top wire). The mode and scan ports get 4.5 ns in
functional timing and 20 ns in scan shift. ``rst_word_n`` is bounded at 3.0 ns from the partition pin to the
synchronizer.

Test
----

Every flip-flop is a scan flop. Each partition has four chains and the top has four, so the top has 20 scan
inputs and outputs. The scan ports stand in the RTL, with outputs tied low, and the flow stitches the
chains by location. No chain ends on a synchronizer's first stage. Clock gates are ``ulf_clock_gate``
around ``sg13g2_slgcp_1``, with the test enable on ``scan_en``.
