Partition, first placement
==========================

The first synthesis of ``ulf_group`` at 7.5 ns decided the FIFO depth and the outline. The partition was then
placed at 53% with the SRAM columns of the floorplan script.

Synthesis counts
----------------

The RTL was synthesized at each allowed FIFO depth before the flow existed (Yosys, ``abc -D 7500`` on the slow
Liberty, the two SRAMs included).

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - Cells
     - Flops
     - Clock gates
   * - 2
     - 7,768
     - 2,641
     - 75
   * - 3
     - 9,261
     - 3,201
     - 91
   * - 4
     - 10,188
     - 3,761
     - 107

Every depth lies below the estimate of 15,000 cells, so the depth was set to 4, the nearest. The flow's own
synthesis (``ABC_AREA = 1``) then gave 13,489 cells, of which 812 are synthesis buffers that the floorplan
removes, and 3,278 tie cells, one for each flop without a reset, since every IHP flop has a reset pin.

Placement
---------

``flow/floorplan.py plan`` sized the core to 1,012,450 um2 for 53% and gave an outline of 727.68 um by
1,417.5 um. Placement finished with setup met and these lines::

    cells: cells 18532 flops 3761 clock_gates 107 buffers 3953 macros 2
    Design area 556179 um^2 55% utilization.
    wns max 0.000
    worst slack max 0.758
    worst slack min -0.353

The worst setup path runs from SRAM 1's port B read data into its capture register. The SRAM takes about
5.5 ns and three wire buffers about 0.78 ns, because the capture registers are not yet at the SRAM pins. Two
SRAM input pins break the 0.6 ns slew limit (``B_ADDR[4]`` at 0.75 ns, ``A_DIN[1]`` at 0.61 ns), which repair
after the clock tree must clear.

.. image:: images/ulf_group_3_place.png

The logic gathers in the middle of the partition between the SRAM columns and fills the full width south of
them, as planned. Global routing after the clock tree ended with 31 overflows over the south ends of the SRAM
columns, and that is the next run's subject.
