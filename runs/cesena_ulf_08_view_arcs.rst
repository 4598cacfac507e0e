Top 08: check arcs of the partition's views against flat timing
================================================================

On the release 1.0 layout the top's sign-off, which times the partitions through their Liberty views, read hold at
the 1,600 channel inputs of the partitions 0.089 to 0.142 ns better than the flat sessions did (median 0.104 ns,
func at fast). The top's ECO had covered the gap with 0.06 ns of extra hold uncertainty at the partitions' clock
pins, without a known cause. This run took the gap apart, one change at a time, on the release 1.0 build. Sessions
of the top with the view reproduced sign-off's own figures at every channel pin within 0.1 ps, and the flat
session reproduced ``doc/flat_timing.rst``.

Causes
------

.. list-table:: Change of the gap (view minus flat hold slack, ns), median and range over the 1,600 pins
   :header-rows: 1

   * - Cause
     - Size
     - Side
   * - ``write_timing_model`` leaves the OCV derates out of the check arcs (a model written with and without
       ``set_timing_derate`` is the same file)
     - +0.051 (0.030 to 0.055)
     - view
   * - The flat sessions read the kit's cell library, revision 0.1.4, where sign-off, the flow and the views read
       the platform's copy, revision 0.1.3
     - +0.037 (0.033 to 0.041)
     - flat
   * - The flat sessions counted the die's port budgets from a partition register, the mean of the flat design,
       where sign-off takes a top register
     - +0.037
     - flat
   * - The views were written with an ideal edge at ``clk_word``, where the top delivers 0.075 to 0.082 ns
     - +0.024 (0.024 to 0.032)
     - view
   * - The view lumps the 780 um ``clk_word`` net inside the partition on its pin (0.18 pF), where the top's
       driver sees about 0.07 pF through the wire's resistance, so the top's tap reads about 0.02 ns late
     - -0.037 (-0.039 to -0.032)
     - view, pessimistic
   * - The views of every corner were written from the typical extraction
     - -0.016 (-0.020 to +0.019)
     - view

With every change the two agree within -0.016 to +0.012 ns. The terms of the worst pin, ``u_group1/ch_valid[15]``::

   view   data at pin 1.5934  clock at clk_word 0.9555 (slew 0.0758)  arc 0.4520 (scalar)  slack 0.1359
   flat   data at D 1.7373  clock at CK 1.7881  insertion inside 0.8354  library hold -0.1098  slack 0.0090
   model arc stock 0.4520, derated 0.5021, derated with slew 0.078 0.5338

Fix
---

* ``flow/common/view_checks.tcl`` takes every setup and hold margin of a model again with the derates in force and
  writes it into the arc. It first takes them without derates and stops (``FLW-0993``) unless they equal the
  model's own values, which they do within 5e-6 ns for all 1,957 arcs of the partition at every corner and all
  6,602 of the top's hand-off model at fast. Fed the slow model in a fast session, it stops with a difference of
  1.578 ns (``make checks-selftest``).
* ``flow/common/write_view.tcl`` writes each corner's view in a session of its own, with the ``clk_word``
  transition measured at the top's partition pins (0.168, 0.114 and 0.078 ns at slow, typical and fast) and
  without port delays, then derates its check arcs. ``scripts/top_timing_model.tcl`` derates the hand-off model's
  arcs as well and reads the platform's cells, as sign-off does.
* The flat sessions read the platform's cells and take each clock's reference register from the top's sign-off
  record of the same mode and corner.
* The top ECO's extra 0.06 ns of hold uncertainty is removed.

The lumped clock pin and the typical extraction stay. Both make the views pessimistic or nearly neutral, and the
first would need a clock buffer at the partition's ``clk_word`` pin, which means a new partition layout.

.. list-table:: Partition views, hold arc of ``ch_valid[15]`` at fast (fall), and flat sessions on the release 1.0 build
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - View's hold arc
     - 0.452 ns
     - 0.534 ns
   * - Flat hold, worst at fast in every mode
     - -0.064 ns, 5 endpoints
     - -0.041 ns, 2 endpoints (those of sign-off's ``slack`` miss)
   * - Flat hold, worst at slow
     - +0.004 ns
     - +0.043 ns
   * - Flat setup, worst
     - +0.614 ns
     - +0.678 ns
   * - Hold inside a partition, flat against the partition's own run
     - 0.011 to 0.033 ns worse
     - within -0.001 to +0.015 ns

The reference register moves no worst figure, because the worst endpoints are inside the top. It moves the die's
port budgets by about 0.03 ns at fast (channel-input hold +0.028, lane-output hold -0.028 ns).

Result and what was not run
---------------------------

The top was not laid out again with the new views in this run. Release 1.2 (``runs/release_1_2.rst``) built it
from them without the extra uncertainty: both levels passed sign-off, and the flat sessions, now on sign-off's
library and references, passed in every mode and corner with the same worst hold endpoint as the top's sign-off
(+0.008 ns at fast in ``shift``). The views of slow and typical were written and checked against their own models
but not compared with flat timing, and neither were the setup arcs.
