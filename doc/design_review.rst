Design review
=============

The plan was reviewed against the requirements before any RTL was written, by working concrete cases through
it. Each row gives the failing case, its severity, the change made (or the reason for none) and the test or
run that covers it. Rows S1 to S3 come from a second reading of the plan, and rows C1 onward from the layout. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A registered ready handshake with a two-word buffer lost a word a partition at every header pause, and
       as credits it carried only half a word a cycle.
     - serious
     - Credit interface with a four-word receive FIFO a partition at the top and four starting credits.
     - ``credits`` (pauses in every frame position against the scoreboard), ``workload`` figure
       ``readout_bits_per_cycle``, and the partition bench's ``credits_start`` and ``credits_loop`` (exactly
       four starting credits, one word for each credit, a word every cycle in the loop)
   * - R2
     - Rows filled oldest tag first left the receiver unable to tell a word's group.
     - serious
     - Slot ``l`` belongs to partition ``l``. Empty and half words are codes in the 56 bits.
     - Every run's receiver checks the group of each slot against the scoreboard.
   * - R3
     - The writer ran ahead of the reader, which pauses at markers, until both ports met on one row.
     - serious
     - Blocks change hands only when written or read in full, and the writer pauses with the reader.
     - SRAM model assertion in every run, ``workload`` over more than 130 marker periods
   * - R4
     - Unwritten SRAM was read after reset, and a lone record could wait without limit.
     - serious
     - A row in every cycle, idle blocks until the first frame, scrambler reset, half word after a wait below
       128 cycles, counted from the hit's arrival in cycles of ``clk_word`` so that bunch resets neither hold
       nor hasten it.
     - Four-state reset simulation, ``resets`` (silence then one hit, exit bound), ``bunch_wait`` (a lone hit
       under bunch resets every 80 cycles, and a pair split by a bunch reset)
   * - R5
     - Test controls and the reset were registered at the partition boundary, so shifting reset the partition.
     - serious
     - Mode and scan ports are never registered at the boundary. Reset synchronizers are bypassed in test mode.
     - Scan shift simulation through all 20 chains
   * - R6
     - A reset of one domain during a register transfer gave a mixed write or changing read data.
     - serious
     - Holding registers without reset, only handshake state reset, no acknowledge while the word domain is in
       reset, read data held on the slow-control side.
     - ``registers`` and ``resets`` (each reset alone in each cycle of a read and a write, access right after
       each reset)
   * - R7
     - Two heads from different bunches were packed under one tag without a rule.
     - minor
     - The tag is record A's arrival bunch.
     - ``ordering`` checks header first tags after a bunch reset
   * - R8
     - With 1,023 rows between markers, a receiver that locks late cannot find row 0.
     - minor
     - The marker carries the lane number and the next frame position.
     - ``lock`` (receiver locks on a later marker)
   * - R9
     - A read followed by a separate clear lost losses, and two losses in one cycle counted once.
     - minor
     - Clear on read in the same cycle keeping that cycle's loss, increments of 0 to 2 with saturation.
     - ``registers`` (loss in the read cycle, two losses in one cycle)
   * - R10
     - A disabled channel kept its hits and sent them much later.
     - minor
     - A disabled channel's FIFO is flushed and its hits ignored.
     - ``priority`` (disable and enable a channel with a full FIFO)
   * - R11
     - The header's loss flags had no source once a counter saturated.
     - minor
     - Registered ``loss_flag`` from each partition.
     - ``priority`` checks header loss flags against the scoreboard
   * - R12
     - Scan capture was timed in no mode.
     - minor
     - ``shift`` holds only ``test_mode`` and ``mbist_en``, so shift and capture are timed at 25 MHz.
     - Sign-off timing in ``shift`` at both corners
   * - R13
     - Oldest-tag-first merging misordered words across tag wrap and bunch reset.
     - minor
     - Moot with fixed slots. The tag unwrap rule is in the frame-format specification.
     - Specification statement
   * - R14
     - Entering the memory test in mid-traffic corrupted the derandomizer and both ports could meet on one row.
     - minor
     - Readout idle during the test, word reset afterwards, port A then port B, enables released one cycle
       after ``BIST_EN`` falls.
     - ``mbist`` (entered in mid-traffic, a fault injected in one SRAM model)
   * - R15
     - A high threshold above the stop level stopped low-priority discards and high-priority FIFOs overflowed.
     - minor
     - Both thresholds clamped to 247, below the stop level of 248.
     - ``priority`` (high threshold at its maximum)
   * - R16
     - Zero minimum input delay with 2.7 ns of clock insertion would fail hold at every channel register.
     - none
     - Port budgets count from the mean clock arrival, so insertion cancels and port register skew remains.
     - Sign-off hold on ``ch_*`` and ``trg_*`` at slow and fast
   * - R17
     - The area estimates were low.
     - minor
     - Partition 0.965 mm2, die about 3,060 um by 2,040 um, recomputed from the first synthesis.
     - Floorplan script
   * - R18
     - Rotated partition SRAMs did not fit in the northern half.
     - minor
     - They reach down to about 620 um above the south edge and the outer FIFO columns stop short of them.
     - Partition floorplan picture
   * - R19
     - Four north-row SRAMs leave no room for the default macro halo.
     - minor
     - Flush with the core edges, gaps as placement blockages.
     - Top global route with no overflow
   * - R20
     - A 1 ns SRAM clock lead left 0.03 ns of hold margin.
     - minor
     - Lead of at least 1.2 ns at slow on one local branch.
     - Sign-off hold and setup at every SRAM pin, slow and fast
   * - S1
     - Fixed priority granted low-priority channels 0 and 1 every cycle below the threshold, and
       high-priority channel 15 lost most of its hits.
     - serious
     - Channels not marked low priority are picked before any low-priority channel. The pair is sorted by
       channel number before packing.
     - ``priority``
   * - S2
     - A held record whose channel alone was active could not pair with its successor, so the FIFO filled and
       hits were lost while the link was empty.
     - serious
     - A lone head waits in its own FIFO, not in the packer, and leaves at once as a half word when its FIFO
       holds another hit. Channel order is kept by the FIFO.
     - ``ordering`` (only channel 5 active, one hit a cycle, wait 100)
   * - S3
     - The trigger field's bits were undefined and a disabled noisy channel could keep firing the trigger.
     - minor
     - Bit ``k`` is the OR of the enabled valids of channels ``2k`` and ``2k+1``, masked in stage 2.
     - ``workload`` checks the field in every cycle, ``priority`` with a disabled noisy channel
   * - C1
     - The register file's read path ran from the register port on the west edge to each group's configuration
       registers beside its partition and back in one cycle. On the routed top it missed setup by 0.974 ns at the
       slow corner, through a decoder gate that drove 166 fF across the band.
     - serious
     - Each group's read data is selected beside its registers into a holding register, and the read data is
       held once more before the register port takes it, so no read path crosses the band twice in a cycle. A
       read is acknowledged one ``clk_word`` cycle later than before, which the register port's handshake absorbs.
     - ``registers``, ``resets``, coverage and mutants on the changed RTL; the top's setup in every mode
