Protocol models
===============

Two Murphi models check the readout credit loop and the interleaver's writer and reader pipelines, cycle by
cycle, ahead of their RTL. The models are in ``model/murphi`` and are checked with Rumur (Debian package
``rumur``, version 2025.02.02), which turns a model into a C verifier. They follow the sections Derandomizer,
Merge arbiter and receive FIFOs, Frame builder and sequencer, and Interleaver of the specification, and the
section Alignment marker of the frame-format specification. What they found is collected at the end of this
document, together with the tests that the testbench takes from them.

Running the models
------------------

Run ``model/murphi/run.sh``. For each model and each variant it generates the verifier, compiles it with
``cc -std=gnu11 -O2 -mcx16`` and runs it with four threads and a limit of 300 s. The verifiers and their
logs go to ``build/model``. The script prints one line for each check as it goes, exits with 1 if a check
fails and with 2 if a tool is missing. A run that reaches its time limit counts as a failure.

Each model runs as written and must pass. It also runs in broken variants, made by changing one or two
constants in a copy, and each of these must fail with the message given below. The broken variants run on
one thread, so that their traces are the shortest ones. Every unreached cover is an error in Rumur, so a
model that stops reaching the collisions it was sized for also fails.

.. list-table:: Results
   :header-rows: 1

   * - Model
     - Constants changed
     - Expected result
     - States
     - Time
   * - ``readout_credit``
     - none
     - pass
     - 4,452
     - 0.02 s
   * - ``readout_credit``
     - ``RX_DEPTH=3``
     - receive FIFO overflow
     - 776
     - below 0.1 s
   * - ``readout_credit``
     - ``RX_DEPTH=3``, ``CREDIT_INIT=3``
     - receive FIFO empty in a data row
     - 1,288
     - below 0.1 s
   * - ``readout_credit``
     - ``PREFETCH_DEPTH=3``
     - receive FIFO empty in a data row
     - 1,222
     - below 0.1 s
   * - ``interleaver_pipeline``
     - none
     - pass
     - 137
     - below 0.1 s
   * - ``interleaver_pipeline``
     - ``ROWS=128``, ``MARKER_PERIOD=1024``, ``PERMUTE=29``
     - pass
     - 524,421
     - 1.7 s, 80 MB
   * - ``interleaver_pipeline``
     - ``WRITE_STAGES=4`` (R + 1)
     - ports A and B address one row in a cycle
     - 9
     - below 0.1 s
   * - ``interleaver_pipeline``
     - ``WRITE_STAGES=2`` (R - 1)
     - ports A and B address one row in a cycle
     - 13
     - below 0.1 s
   * - ``interleaver_pipeline``
     - full size and ``WRITE_STAGES=2``
     - ports A and B address one block in a cycle
     - 260
     - below 0.1 s
   * - ``interleaver_pipeline``
     - ``MARKER_PERIOD=5``
     - cover "marker before the last frame position" not hit
     - 30
     - below 0.1 s

The whole script takes about 12 s, most of it in the C compiler. Nothing had to be cut to stay within
five minutes.

Readout credit model
--------------------

``readout_credit.m`` models the link between one partition and the top, one clock cycle per rule. On the
partition side it holds the derandomizer's read pipeline, the prefetch buffer and the credit counter. The
word channel is the partition's output register (``rd_valid``, ``rd_data``), and the top's receive FIFO
entry is the register at its far end. The credit channel is the top's ``rd_credit`` register and the
partition's input register. In each cycle the model makes two free choices: whether the top writes a data
row, and so takes the head of its FIFO, and whether the derandomizer holds a word. Header rows, markers and
the memory test therefore appear as pauses in any pattern, which covers every schedule that the sequencer
can produce. Words carry sequence numbers modulo 6.

.. list-table:: Sizes
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``RX_DEPTH``
     - 4
     - Receive FIFO entries
   * - ``CREDIT_INIT``
     - 4
     - Credits after reset
   * - ``PREFETCH_DEPTH``
     - 4
     - Prefetch buffer entries
   * - ``READ_STAGES``
     - 3
     - Derandomizer read: address register, SRAM, output register
   * - ``WORD_STAGES``
     - 1
     - Partition output register
   * - ``CREDIT_STAGES``
     - 2
     - Top ``rd_credit`` register, partition input register
   * - ``SEQ_COUNT``
     - 6
     - Sequence numbers, two more than the FIFO depth
   * - ``FILL_CYCLES``
     - 6
     - Cycles of a held derandomizer word after which every data row finds a word
   * - ``LOOP_CYCLES``
     - 4
     - Readout loop, the bound for progress

The FIFO, prefetch and credit sizes are the design's own, because four words in flight are needed before
the takes, arrivals, credits and reads meet in one cycle. Only the sequence numbers are cut.

The model checks these properties:

- A word never arrives at a receive FIFO that was full at the start of the cycle, even if the head leaves
  in that cycle. A read never lands in a prefetch buffer that was full at the start of the cycle.
- A credit never arrives while the partition holds all four credits.
- Every arriving and every taken word carries the next sequence number. In every state, the words from the
  FIFO head back to the derandomizer carry consecutive numbers, so no word is lost, duplicated or
  reordered.
- The credits in the counter and in the credit channel, plus the words in the output register and in the
  FIFO, add up to four in every state.
- The FIFO never stays empty for four cycles while the partition holds a word in its prefetch buffer or
  output register. In fact it stays empty for at most two cycles.
- A data row never finds the FIFO empty once the derandomizer has held a word in each of the six cycles
  before. Five cycles is too few.
- Every state has a successor that differs from it (Rumur's deadlock check).
- These events are reached: a full FIFO, a word arriving while the FIFO holds a word, a credit spent in the
  cycle in which it arrives, the prefetch buffer and the reads in flight at the depth, and sequence numbers
  wrapping inside the FIFO.

The model leaves out the derandomizer's write side, its level and thresholds, since a word is simply held
or not in each cycle. It also leaves out the word contents and tags, the SRAM apart from its latency, the
memory test and any reset after the first. One partition is enough, because the four partitions share
nothing in this loop.

The writer had to decide these points, and the RTL must follow them:

- A credit in the partition's input register can be spent in the same cycle. If it is counted first and
  spent a cycle later, the loop takes five cycles and the model fails the full-rate check.
- A derandomizer read is issued while the prefetch buffer plus the reads in flight, less the word that
  leaves in the same cycle, hold fewer than four words. Without the word that leaves, the model fails the
  full-rate check. The prefetch buffer must hold one word more than the read latency of three cycles.
- The read latency of three cycles is taken from the section Memories of the specification, which places a
  register at every SRAM pin. If the RTL uses another latency, change ``READ_STAGES`` and rerun.
- The receive FIFO and the prefetch buffer need no path for a write into a full buffer in the cycle in
  which their head leaves, because the model shows that the case never occurs.
- The top returns a credit only for a word that it takes. A data row that finds the FIFO empty writes the
  empty code and returns nothing.

Interleaver pipeline model
--------------------------

``interleaver_pipeline.m`` models the sequencer, the writer pipeline into SRAM port A and the reader
pipeline into port B, one clock cycle per rule. The sequencer holds the frame position, the block count for
markers, the block being written, the first-frame flag and the frame count modulo 4. Each sequencer step
puts one entry into each pipeline. A stage count is the number of registers from the sequencer to the SRAM
pins, so an entry formed in cycle ``s`` addresses its port in cycle ``s + W`` (or ``s + R``). A marker puts
a bubble into both pipelines, and the pipelines themselves never stall. The SRAM is a table that holds, for
each row, the frame number of a row that has been written and not yet read, and for each block the number of
rows written and read in the current pass.

.. list-table:: Sizes
   :header-rows: 1

   * - Constant
     - Small
     - Full size
     - Meaning
   * - ``ROWS``
     - 4
     - 128
     - Rows in a block, frame positions
   * - ``MARKER_PERIOD``
     - 8
     - 1,024
     - Blocks from one marker to the next
   * - ``PERMUTE``
     - 3
     - 29
     - Row read at position ``j`` is ``(PERMUTE * j) mod ROWS``
   * - ``WRITE_STAGES``
     - 3
     - 3
     - Writer pipeline, W
   * - ``READ_STAGES``
     - 3
     - 3
     - Reader pipeline, R
   * - ``FRAME_TAGS``
     - 4
     - 4
     - Frame numbers kept with a row

The model has no free input. From reset its state follows one path, and the checker follows it until the
state repeats. The small model repeats after 128 cycles, 16 marker periods. The full-size model repeats
after 524,288 cycles, 512 marker periods, which is every phase of the marker against the frame.

The marker period of the small model is chosen so that the marker drifts across the frame. With 4 rows and
a marker every 8 blocks, 7 positions lie between markers, which is -1 modulo 4 in the same way that 1,023
is -1 modulo 128, so the marker moves back one position in each period and falls before every frame
position in turn. A period of 5 blocks would put 4 positions between markers and every marker between a
header write and its read. Both pipeline failures below then pass unseen, which the ``MARKER_PERIOD=5``
variant shows. The permutation multiplier is 3 in the small model, because 29 is 1 modulo 4 and would read
the rows in order.

The model checks these properties:

- Ports A and B never address one row in a cycle, and never one block.
- A block is read only when all its rows have been written, and written only when all its rows of the
  previous frame have been read. Both are judged on the state at the start of the cycle, so a write in
  the same cycle as the last read of its block counts as too early.
- The header row is written before it is read. Every row read holds the frame that the reader expects and
  is read once.
- The lanes send idle slots until the first block is complete, the first row read is the header, and the
  lanes never send an idle slot after that.
- Once writing has started, port A is never without a write for two cycles in a row, and the same holds for
  port B once reading has started. Writing and reading always start (Rumur liveness), and every state has a
  successor that differs from it.
- These events are reached: a marker between a header write and its read, and a marker before the last
  frame position.

The model leaves out the row data, the merge arbiter and the header contents, the lane transmitters after
the read, the SRAM read data timing, the memory test and any reset after the first.

The writer had to decide these points:

- The reset state is position 0, block count 0, block 0 being written and the first-frame flag set. The
  first cycle is a marker, as the frame-format specification requires.
- The block rules are judged at the start of a cycle, as stated above.
- The stage counts are W = R = 3. The specification bounds W by R from above only, and the model shows that
  W must equal R, as described below.

Findings
--------

The models found four points that the specification must state.

- W = R. The specification says that a write reaches the SRAM no later than the read of the same sequencer
  step. That bound protects the header, which is written at position 127 and read at position 0 of the next
  period. The first write of a new frame into a block meets the opposite bound against the last read of the
  same block at position 127 of the previous period. Only equal stage counts from the sequencer to the SRAM
  pins meet both. With W = R the two ports always address different blocks.
- A credit in the partition's input register is spent in the cycle in which it is registered.
- A derandomizer read is issued while the prefetch buffer plus the reads in flight, less the word leaving
  in the same cycle, hold fewer than four words, and the prefetch buffer holds one word more than the read
  latency.
- Once the derandomizer has held a word in each of six cycles, every data row finds a word in the receive
  FIFO.

Counterexamples and tests
-------------------------

Each counterexample below is a test for the testbench. Cycle 0 is the first cycle after reset, which in the
interleaver model is the reset marker.

**Receive FIFO of three entries.** From reset the derandomizer holds words from cycle 0 and the top takes
nothing. Reads are issued in cycles 0 to 3, and the first word lands in the prefetch buffer at the end of
cycle 3. The partition sends words 0 to 3 on its four credits, with ``rd_valid`` high in cycles 5 to 8. Word
3 arrives in cycle 8 at a FIFO that already holds words 0 to 2. Test at the partition: after reset, keep the
derandomizer non-empty and return no credit. Expect ``rd_valid`` high in exactly four cycles and then low.
Then raise ``rd_credit`` for one cycle and expect exactly one more word, with ``rd_valid`` high two cycles
after ``rd_credit``. At the top, assert that no receive FIFO entry is written while the FIFO is full.

**Three credits and three entries.** From reset the derandomizer holds words from cycle 0. The top pauses
in cycles 0 to 5 and writes a data row in every cycle from cycle 6. Words 0, 1 and 2 leave on the three
credits, with ``rd_valid`` high in cycles 5, 6 and 7. Word 3 waits for the credit of the take in cycle 6, so
``rd_valid`` is low in cycle 8 and high in cycle 9, and the data row of cycle 9 finds the FIFO empty. With
four credits ``rd_valid`` is high for word 3 in cycle 8 and every row is filled. Test at the partition: keep the derandomizer
non-empty, take a word and return a credit in every cycle from the sixth cycle after the first read, and
expect ``rd_valid`` high in every cycle after the first word. At the top, the sustained workload must find
no empty slot in a data row after warm-up.

**Prefetch buffer of three words.** The same schedule fails in the same cycle. Three reads fill the
buffer, the fourth is issued a cycle late, the prefetch buffer is empty in cycle 7 and word 3 leaves a cycle
late. The test of the previous case also catches a prefetch buffer that is one word short, and a read issue
that does not count the word leaving in the same cycle.

**W = R + 1.** At full size the header of frame 0 is formed at sequencer step 128 (position 127) and the
first read of row 0 at step 129 (position 0 of the second period), with no marker between them. With W = 4
and R = 3 both reach the SRAM in cycle 132, on row 0 of block 0, so the first header on the lanes is read
while it is being written. In the small model the same happens in cycle 8. Test: assert in every cycle that
ports A and B, when both are enabled, address different blocks, which is address bit 7. Check that the
first header on every lane, block 129 when the reset marker is block 0, carries frame count 0, its lane number
and the bunch of the cycle in which row 0 was written.

**W = R - 1.** At full size the last read of frame 0 from block 0 (row 99, position 127 of the second period,
step 256) and the first write of frame 2 into block 0 (row 1, position 0 of the third period, step 257) reach
the SRAM in the same cycle 259. With the multiplier 29 the rows differ, so the lanes show no error, but
block 0 is written before it has been read in full. In the small model the last row read is row 1, and both
ports address row 1 of block 0 in cycle 12. Test: the block assertion of the previous case is the only
check that catches this at full size, so the testbench must carry it.

**Marker period without drift.** This is a fault of a model's sizing, not of the design. It is the reason
that a testbench run must cover a marker between a header write and its read. At full size that first
happens at block 131,072 after the reset marker, in marker period 128, and then every 128 marker periods.
Test: run the top for more than 130 marker periods with the assertions above and check every
header.
