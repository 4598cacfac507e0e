Top, first placement
====================

The top was placed with the four partitions as macros, from an abstract of the placed partition.

The first detailed placement failed. The input buffers of the 1,600 channel pins had no rows to go to,
because the partitions covered the core from 40 um above the south edge::

    [ERROR DPL-0036] Detailed placement failed.

289 buffers could not be legalized. The core now starts 5 um above the south edge, and the partitions still
stand at 40 um, so a strip of rows under them holds the buffers. A second failure was in the flow itself. The
buffers that placement adds were left without supply connections (5,012 pins), which the check of the placed
design found. A ``global_connect`` hook after placement fixed it.

With both changes, placement finished with setup met::

    cells: cells 15441 flops 3201 clock_gates 17 buffers 4700 macros 11
    wns max 0.000
    worst slack max 0.007
    worst slack min -1.391

The worst path runs from ``scan_in[0]`` on the east edge about 1.5 mm into partition 2, because the partition's
scan input pins sit east on its north edge while its chain 0 starts in the west. The chains are not yet ordered
toward their pins. Hold before the clock tree is not meaningful.

.. image:: images/cesena_ulf_3_place.png

The partition timing views in this run come from the placed, untreed partition, so the boundary paths are
not yet trustworthy.
