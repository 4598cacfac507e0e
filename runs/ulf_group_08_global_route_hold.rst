Partition, hold buffers at global route
=======================================

Timing repair at global route in release 1.6 found 327 hold endpoints and inserted 161 hold buffers, 112 of them on
register paths inside the partition, each from a channel's ``held`` register to the entries of its FIFO::

   [INFO RSZ-0046] Found 327 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.049 |  -2.009 | u_ingest.g_channel[8].u_fifo.g_entry[3].stored[16]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 161 hold buffers.

The other 49 sat on ``rd_data`` outputs, where the estimate read 0.025 to 0.046 ns, inside the 0.05 ns margin.

Cause
-----

The global router detoured one trunk net of the tree, ``clknet_2_3_0_clk_word``, which drives seven branches of
the FIFO side. Rip-up and reroute took it west on Metal3 and back east on Metal5, 1,606 um in all, where the
detailed router later laid 769 um. The estimate from that route put about 0.12 ns of wire delay at fast on each
branch, against 0.035 ns once extracted. The 792 registers behind the net read 0.17 ns later at fast than on the
routed layout, and the rest of the tree 0.03 to 0.09 ns later. The skew from each ``held`` register to its FIFO
entries therefore read on average 0.13 ns worse than once routed. The ``stored[16]`` path above reads -0.051 ns at
global route and +0.328 ns on the routed layout with its 0.256 ns buffer, so it needed none.

Other causes were ruled out. A session of the fast corner alone gave the same 327 endpoints and the same slacks as
the flow's session of slow and fast. The constraints that global route reads (``4_cts.sdc``) set no clock latency,
and they differ from the ``func`` mode's in ``scan_en`` and in the reference register of the port budgets, which
moves no path between two registers. The 0.05 ns hold margin accounts for the 49 outputs but not for the register
paths, 111 of whose endpoints read below zero.

These figures come from the flow's own steps up to the repair, rerun on release 1.6's ``4_cts.odb``, and from
release 1.6's base ``6_final.odb``, timed at fast alone in the ``func`` constraints with sign-off's extraction of
that layout. There, the slack of each of the 327 endpoints less the delay of its buffer is at least +0.062 ns, so
none of them needed a buffer.

Fix
---

``flow/ulf_group/pre_global_route.tcl`` keeps the clock nets on Metal3 to Metal5. The trunk net then takes
1,037 um in global routing and 861 um once routed. Why Metal2 led the router into the detour was not traced. The
global-route arrivals at the registers now run 0.004 to 0.042 ns late against the extraction, where they ran 0.029
to 0.185 ns late.
A trial that gave the clock nets Metal4 and Metal5 alone, run only up to the repair, read 19 endpoints. It was not
kept, because it also takes Metal3 from every leaf net.

Results
-------

Both columns start from release 1.6's ``4_cts.odb``, with the same margins (``do-5_1_grt``). The column without
the hook reproduced release 1.6's ``5_1_grt.odb`` exactly. Sign-off figures come from
``signoff run signoff/ulf_group.toml --only slack -D variant=base`` on each base ``6_final.odb``, before the ECO.

=============================================  ==================  ==================
Figure                                         Release 1.6         Clock nets on
                                                                   Metal3 to Metal5
=============================================  ==================  ==================
Hold endpoints at global route                 327                 18
Hold buffers at global route                   161                 18
Hold buffers on register paths                 112                 0
Setup buffers at global route                  2                   0
Router violations after routing                0                   0
Design area, with SRAMs (um2)                  593,038             590,897
Setup slack, sign-off (ns)                     +0.634              +0.572
Hold slack, sign-off (ns)                      +0.010              +0.019
Hold at fast, ``held`` to FIFO entries (ns)    +0.076              +0.066
=============================================  ==================  ==================

The 18 buffers left are all on configuration inputs from ports, which read 0.031 to 0.050 ns at global route. The
worst hold in both layouts is at such inputs in the ``mbist`` mode at fast (``cfg_low_priority[15]`` before,
``cfg_low_priority[6]`` now). In release 1.6 the ECO's hold repair raised them to its 0.04 ns margin. The worst setup
path moved to ``cnt_read`` into ``u_loss_counters.clear[6]``. In release 1.6, global-route repair read +0.444 ns
there and added two buffers on it. In the new run, repair found no endpoint under the 0.5 ns setup margin, so
nothing was added, and the path came out at +0.572 ns once routed.

On the new layout, ``signoff run --only timing -D variant=base`` passed all eight of its checks, among them
clocks and electrical. The ECO, the views, the top and the full sign-off were not run on it.

Layout
------

The routed partition of this run, with the clock nets kept on Metal3 to Metal5 (base variant, before the ECO):

.. image:: images/ulf_group_08_global_route_hold.png
   :width: 320
