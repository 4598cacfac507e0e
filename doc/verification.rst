Verification
============

The testbench ``cesena_ulf_tb`` drives the top level from its ports and checks it against the documents. A
receiver in the bench descrambles every lane, locks on a marker, puts the rows of each frame back in order and
compares every record with a scoreboard of the hits presented. The reference model in ``model/`` gives the
scrambler, slot, permutation and trigger vectors in ``tests/cases/``, which the bench reads. The partition is
tested where it stands, as ``dut.u_group0`` to ``dut.u_group3``, and its readout credit loop also alone, by the
partition bench ``ulf_group_tb``.

Runs
----

``make bench`` builds the bench in Verilator and runs it eleven times. All eleven runs together take about 30 s.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - Every partition loaded beyond two hits a cycle for more than 130 marker periods. Prints
       ``FIGURE readout_bits_per_cycle`` and ``FIGURE trigger_latency_cycles``, checks the trigger field in every
       block of every kind and every decoded word, and saturates one loss counter.
   * - ``credits``
     - Full-rate bursts and gaps, so that the receive FIFOs run dry in nearly every frame position.
   * - ``registers``
     - Every register, read-back after each group's writes, clamped thresholds, clear-on-read counters with a
       loss in the read cycle and two losses in one cycle.
   * - ``resets``
     - Each reset alone and both together at their minimum length, in each cycle of a register read and write,
       from a random configuration, in mid-traffic, and an access right after each reset. Reset, silence and
       one hit, with its exit bound. Hits in every cycle across a word reset, against the exact release.
   * - ``ordering``
     - Header first tags after a bunch reset, one channel alone at one hit a cycle with a wait of 100, lone hits
       on every channel and FIFO entry, and full FIFOs, refilled after every channel was disabled, served while
       their hits keep arriving.
   * - ``lock``
     - A receiver that locks on the third marker.
   * - ``priority``
     - Low-priority channels hitting every cycle against a sparse high-priority channel, a disabled noisy
       channel, disabling a full FIFO, thresholds at their maximum and one bit at a time.
   * - ``mbist``
     - The memory test entered in mid-traffic, stuck bits of both values and read faults of one port injected
       in every SRAM, the fail map, the exact test length, a stopped test, a full FIFO hit through the test
       without counting, and traffic again after a word reset.
   * - ``mbist_stop``
     - Memory tests stopped at offsets 5,099 to 5,146 cycles after the first edge that samples ``mbist_en``
       high, up to the edge at which ``mbist_done`` would rise (5,147). ``mbist_done`` must stay low and
       ``MBIST_STATUS`` bit 0 must read 0. A full test must still raise ``mbist_done`` at 5,147.
   * - ``mbist_pulse``
     - Pulses of ``mbist_en`` of 1 to 8 cycles, pairs whose second pulse comes while the stopped test is
       leaving, and random pairs, in traffic of about 0.3 hits a channel a cycle, so that the SRAM model's
       check of accesses next to a change of ``BIST_EN`` meets the derandomizers' reads and writes.
   * - ``bunch_wait``
     - Lone hits at bunch 0 under bunch resets every 80 cycles, which must leave after ``HALF_WAIT`` cycles.
       Pairs split by a bunch reset, which must form data words. Sparse random hits under bunch resets, where
       every half word must leave between ``HALF_WAIT`` and ``HALF_WAIT`` + 24 cycles after its arrival.

Partition bench
---------------

``make bench-group`` builds ``ulf_group_tb`` and runs it three times, in well under a second. The bench drives
``ulf_group`` at its own pins and models the top's side of the readout: a receive FIFO of four entries, a data row
that takes its head, and the credit for it on ``rd_credit`` in the next cycle. In every run it checks that
``rd_valid`` is low around reset, that the words sent never pass the four starting credits plus the credits
returned two or more cycles before, that no word reaches a full receive FIFO, that each record was presented,
leaves in order and carries the right tag, and that after a drain every channel's hits equal its records plus its
counted losses. It is an extra bench of the partition's sign-off, so its runs count for coverage and mutants
there, and CI runs it.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``credits_start``
     - No credit returned: exactly four words on the starting credits, then 200 cycles with ``rd_valid`` low.
       Then one word two cycles after each single credit, one for each credit of bursts of up to four, and
       ``rd_valid`` equal to ``rd_credit`` two cycles before under random credits.
   * - ``credits_loop``
     - The top takes a word in every cycle: ``rd_valid`` high in every cycle after the first word and no data row
       that finds the FIFO empty. After a pause of 400 cycles the first word comes three cycles after the first
       take, and data rows in 75% of cycles must each still find a word.
   * - ``credits_random``
     - Six phases of random hit rates (1% to 60%) against random data-row rates (20% to 100%), with the checks of
       every run.

A partition that started from reset with five credits fails all three runs, and one with three credits fails
``credits_start`` and ``credits_loop``.

The SRAM model in ``tb/models`` asserts in every run that ports A and B never address one row of a partition
SRAM, or one block of an interleaver SRAM, in a cycle, and that no access comes next to a change of
``BIST_EN``.

A second receiver, ``model/frame_receiver.py``, is written from the frame-format and interface specifications
alone, so that it also checks that those documents suffice. ``make receiver`` runs every bench run with
``+lane_dump``, which writes each lane's block of every cycle, decodes the dumps and compares the records a channel
and the slot counts with those that the bench prints. All eleven runs decode without error, with the same counts as
the bench (1,074,484 records and 528,320 data slots in ``workload``). The comparison covers counts only, not hit
values, tags or trigger fields, and the format carries no check sequence, so a flipped hit bit in a full data slot
goes unseen by either receiver.

Results
-------

These figures come from release 1.9's sign-off of the partition (``runs/release_1_9.rst``) and from
``signoff run signoff/cesena_ulf.toml --only lock,design,bench,coverage,mutants`` in the continuous integration run
of commit ``70411d5``, on the same RTL as release 1.8.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - ``bench_readout_bits_per_cycle``
     - 224 (528,320 data slots, all full data words)
   * - ``bench_trigger_latency_cycles``
     - 7 in every cycle
   * - Line and branch coverage, top draw
     - 100% (723 of 723) and 99.6% (249 of 250, the test-mode arm of ``ulf_reset_sync``)
   * - Line and branch coverage, partition draw
     - 100% and 98.5%
   * - Mutants, all modules
     - 30 of 30 caught
   * - Mutants, control logic
     - 18 of 20 caught, 1 more proved equivalent
   * - Mutants of the partition, all and control, with the partition bench
     - 28 of 30 (1 more proved equivalent) and 19 of 20 (3 set aside by the tool's rule) caught

Known survivors
---------------

The top's draw leaves two survivors and the partition's draw three. For four of them no port shows the change. The
fifth, ``request_seen`` of the partition's collar without reset, shows only in a case that no run makes, and it
stands as a gap of the bench. The loss counter read register stuck at 1, a survivor of release 1.8's partition
draw, is caught by the partition bench's ``credits_start``, which reads the counters at the partition's pins. Up to
release 1.7 the draws left three survivors each, and for the top's three a digest of every output over every cycle
of all eight runs at two seeds was the same with and without each of them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port can show it
   * - ``second_op`` of the memory-test controller stuck at 0 when the test is stopped
     - After a stop the controller leaves through states in which no SRAM is written or read, and the idle
       state clears ``second_op`` anyway.
   * - ``record_valid`` of the arbiter never reset
     - Its input is held at 0 during reset, and a reset of the specified length contains clock edges, so it
       loads 0 before the release.
   * - ``captured_valid`` of the derandomizer never reset
     - Its input is cleared at once by the reset, and at least two clock edges fall inside a reset of the
       specified length, so it holds 0 at the release. The one prefetch entry that it may load before that is
       rewritten before any send can read it.
   * - The clock gate of one loss counter held open
     - In the cycles that the mutant adds, the counter adds 0 and reloads its own value. Only the clock
       gate's activity changes.
   * - ``request_seen`` of the partition's memory test collar never reset
     - During a word reset it takes ``mbist_en`` at every edge. Only when ``mbist_en`` is high in the last five
       cycles of a reset and low after it does the mutant hold the picks for up to five cycles after the release,
       which delays the first words. No run raises ``mbist_en`` during a word reset, so this survivor is a gap of
       the bench: a run that does, with hits right after the release and a bound on their latency, would catch
       it. That run was not written for release 1.8.

Weaknesses
----------

- Verilator simulates two states, so unknown values are checked only by the four-state reset simulation in
  Icarus (``make check-reset``).
- Losses under random load are checked by totals a channel against the loss counters, because the reference
  model of the readout rules is not exact to the cycle.
- A partition that starts with five credits keeps one more word between its derandomizer and the receive FIFO.
  At the top's ports this shows only under overload, as loss counts lower by one word's hits and the lane data
  that follows from them, which the top's bench does not predict for the same reason. Only the partition bench
  catches it, so the top's own mutant draw cannot.
- A threshold bit that raises the threshold in force can only be seen through the derandomizer level, which no
  port shows, so only bits that lower it are caught.
- The loss-flag check allows 10 cycles of slack between a loss and its header.
- ``test_mode`` and scan shifting are not run in the bench. The scan shift simulation of the netlists covers
  them (``make check-scan``).
- Memory faults are injected by SRAM instance path, so the bench depends on those names.
