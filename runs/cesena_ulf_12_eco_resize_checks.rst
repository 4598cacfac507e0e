Top 12: checks on the ECO's resizing, and the typical corner at partition inputs
================================================================================

Two gaps were found in release 1.6's second round of the top ECO (``eco_round`` in the Makefile). The transition
repair (``flow/cesena_ulf/slew_drivers.tcl``) upsized a driver without checking the net that drives the larger
input, and it took the sizes from the digits at the end of the cell name. The partition-pin step
(``flow/cesena_ulf/partition_pins.tcl``) held each partition input to 60% of its limit at slow and at fast, but
not at typical, which sign-off also checks.

Fix
---

For each size that it tries, the repair now reads every pin on the nets into the cell before and after the change.
It checks transition and capacitance against their limits at the same 80% margin, and setup and hold slack. A size
that takes one of these over the margin, or a slack below zero, is rejected, and so is every larger size. A check
that was already failing may not get worse. The cell then keeps the largest size that passed, or its own size. The
candidate sizes are the cells that OpenSTA finds equivalent, with the same Liberty footprint, not excluded from use,
and larger in area. The footprint is needed because the delay cells are equivalent to the buffers. In this kit
``sg13g2_nand2b_1`` and ``sg13g2_nand2b_2`` have different footprints, so they are never swapped for each other.

The second round's pin session now loads the typical corner as well, with its libraries and sign-off's typical
extraction, and the step checks each corner that it is given. The first round keeps slow and fast.

Run
---

The second round ran alone on a copy of release 1.6's build. The first round's ``6_final.odb`` came from sign-off's
export of it in the round's parasitics folder, because the release's ``eco/6_final.odb`` holds the second round's
result. Every cell's master, place and nets matched the state that the release's second round saved from its input,
and the round's new extraction matched the release's SPEF at all three corners. The round ran with
``THREADS_eco=4``, so ``NUM_CORES=4`` and ``-j 4``, where the release used 8. ``do-gds`` ran again once the
partition's GDS had been copied in. Then ``signoff run --only electrical,slack -j 4`` was run.

The pin step::

   eco: u_group0/cfg_low_priority[5] buffered, 62.5% at slow, 62.1% at typ, 54.6% at fast of its limit
   eco: u_group0/rd_credit buffered, 98.2% at slow, 95.3% at typ, 80.4% at fast of its limit
   eco: u_group1/cfg_low_priority[13] buffered, 59.6% at slow, 60.4% at typ, 54.8% at fast of its limit
   eco: 3 partition inputs over 60% of their transition limit at slow, typ, fast given a buffer beside the pin
   eco: 64642 pins read, 12 drivers over 0.8 of a load's limit, 9 resized
   eco: 0 of the 12 drivers left or held smaller for the nets into them

Typical is not bounded by slow and fast at ``u_group1/cfg_low_priority[13]``, and that pin was sign-off's worst at
typical in release 1.6. The nine resizes, including the sizes chosen, are the same as in the release. None of them
pushed a net into the cell past the margin or a slack below zero. The reject path was run on the same input in
separate test sessions, each with one stricter setting. With the setup uncertainty raised to 2.55 ns,
``wire13338`` was held at ``sg13g2_buf_2`` because ``sg13g2_buf_4`` would take ``place11939/A`` to -0.003 ns. With
the margin at 26.5%, ``load_slew13349`` was left as it was because ``sg13g2_buf_2`` would take
``u_merge.row[48]$_SDFF_PP0_/SCD`` to 0.735 ns of its 1.0 ns limit.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.6
     - This run
   * - Setup, slow (ns)
     - +0.828
     - +0.828
   * - Hold, worst mode at fast (ns)
     - +0.053
     - +0.053
   * - Worst transition at typical
     - 0.1371 of 0.227 ns (60.4%), ``u_group1/cfg_low_priority[13]``
     - 0.1381 of 0.232 ns (59.5%), ``u_group3/cfg_enable[12]``
   * - Worst transition at fast
     - 0.0931 of 0.156 ns, ``u_group0/scan_in[3]``
     - unchanged
   * - Electrical, slack
     - 28 and 63 items passed
     - 28 and 63 items passed
   * - Partition-input buffers in the second round
     - 2
     - 3 (one ``sg13g2_buf_16`` more, +45 um2)

Not run: the first round, the views, the other sign-off checks and the flat sessions. This was not a release run.

Layout
------

The top after this run of the ECO's second round:

.. image:: images/cesena_ulf_12_eco_resize_checks.png
   :width: 640
