Partition, ECO on the routed layout
===================================

The misses of the first sign-off (run record 05) were mended by a scripted ECO on the routed database,
``make ulf_group-eco``. It runs ``flow/ulf_group/eco.tcl`` in the flow variant ``eco`` on ``base/6_final.odb``,
with the flow's extracted parasitics of that database, which equal sign-off's, for both corners. The script takes
the fill out, holds every placed cell, repairs slew and capacitance with 20% and 30% margins and hold with a
0.02 ns margin, legalizes the new cells, takes the wires off every net of a new, resized, moved or reconnected cell and routes them again. The flow
then writes ``eco/6_final`` and its GDS, which ``signoff/ulf_group.toml`` now reads.

The first repair, with 10% margins, added 20 buffers on 25 nets, most of them at the SRAM outputs whose routed wires
passed the 64 fF limit, and 27 hold buffers. Four attempts were needed to route it clean.

* The first also repaired setup to a 0.2 ns margin, and compared cells only by master and place. It missed the one
  cell whose pins were swapped, whose old wires stayed. The router held at 2 violations (a Metal2 short between
  ``_05048_`` and ``_05054_``) from its eleventh pass on. It was stopped after 17 passes.
* The second added a round that routes the nets at the violations left again from scratch. After 20 passes with
  the same 2 violations, that round went to between 5 and 12, and it was stopped.
* The third compared each cell's nets too, which took 814 nets up again, and held at 4 violations. It was stopped
  after 10 passes.
* The fourth leaves setup alone, since it is met, and limits routing to 8 passes with one more round for the nets
  at any violation left. It routed clean in 5 passes, and again after the antenna repair (2 diodes).

Sign-off then passed slack and slew, but three SRAM outputs were still over 64 fF at the slow corner (the worst
``u_derandomizer.g_sram[1].u_sram.u_macro/A_DOUT[8]`` at 71.06 fF). Those nets had been routed again because a
load moved, and came out longer than their estimate. The fifth attempt keeps 30% of capacitance and 20% of slew in
hand, and reads the flow's own extraction in place of sign-off's copy, so that the ECO needs nothing from an
earlier sign-off run. It added 50 buffers on 56 nets and 23 hold buffers.

Lines from the fourth attempt::

   eco: before the ECO
   worst slack max 0.063
   worst slack min -0.023
   [INFO RSZ-0036] Found 18 capacitance violations.
   [INFO RSZ-0038] Inserted 20 buffers in 25 nets.
   [INFO RSZ-0032] Inserted 27 hold buffers.
   eco: 118 cells new, resized or moved, 814 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Sign-off of the fifth attempt (``signoff run signoff/ulf_group.toml -j 6 --record``) passed every check but one,
electrical, where one SRAM input is 5 ps over its slew limit::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_derandomizer.g_sram[1].u_sram.u_macro/A_BIST_DIN[17] 0.6002 ns (at most 0.5952)
   SIGNOFF FAIL ulf_group (not signed off): 27 passed; failed: electrical

That miss stands in ``signoff/pending``. The row was written while the run was going, so this run still reports
FAIL. A run of the electrical check alone then read the row and reported the miss as open. The full run also
wrote the partition's figures into ``runs/signoff.csv``.

=======================================  ===========  =============  =============
Figure (sign-off)                        Before ECO   Fourth try     Fifth try
=======================================  ===========  =============  =============
Setup slack, worst of modes (ns)         +0.063       +0.054         +0.074
Hold slack, worst of modes (ns)          -0.002       +0.022         +0.023
SRAM pins over 64 fF, slow               9            3              0
SRAM input pins over slew limit, slow    8            0              1
Router violations, DRC markers           0, 0         0, 0           0, 0
IR drop (%)                              0.079        0.079          0.087
Cell area (um2)                          434,438      435,035        435,204
Power (mW)                               43.0         43.1           45.1
=======================================  ===========  =============  =============

The timing views in ``build/flow/ulf_group/views`` were written again from the ECO's database.
