Top 04: timing ECO on the routed top
====================================

The misses of run 03 in ``slack``, ``electrical`` and ``clocks`` are repaired by a script on the routed database,
``flow/cesena_ulf/eco.tcl``, which ``make cesena_ulf-eco`` runs into the flow variant ``eco`` and then reports and
streams like the final stage. The flow's own stages stay as they are. The script reads both corners with the
partition's views, the flow's ``6_final`` database and sign-off's extracted parasitics, and agrees with sign-off
before it changes anything::

   eco: before the ECO
   worst slack max -0.974
   worst slack min 0.007

With the fill taken out and every placed cell locked, it

* releases ``test_mode`` and ``mbist_en`` from case analysis for one ``repair_design`` (slew and capacitance with
  10% margin),
* groups the registers' clock pins by the leaf buffer that drives them and puts delay cells ahead of each leaf
  buffer whose registers are clocked well ahead of the mean (68 leaf buffers at a threshold of 0.3 ns, among them
  those of the lane-0 output registers),
* gives each register clock pin whose slew passes 0.2 ns at the slow corner a buffer of its own (5 pins),
* repairs setup with a margin of 0.2 ns and hold with 0.02 ns,
* delays the one hold path of scan test that the flow's constraints cannot time (``request_data[11]`` to
  ``access_data[11]``) by one ``sg13g2_dlygate4sd1_1``.

It then takes the wires off every net on a new, resized or moved cell (413 nets on 250 cells), routes them again,
repairs antennas and fills the rows again. The first attempt was stopped after 20 minutes of detailed routing, with
one marker left through 20 passes, each slower than the one before. The router now stops after 12 passes.

The first ECO that routed to the end (``make cesena_ulf-eco``, 17 minutes on 6 threads) met setup in every mode and
corner of a partial sign-off (``signoff run signoff/cesena_ulf.toml -D variant=eco --only
slack,electrical,clocks,routing,antenna,placement,equiv``), but broke more than it mended::

   FAIL  placement    2 of 3 items passed
         fail legal: check_placement: overlap (27): _05425_ (sg13g2_nor2b_2) overlaps _05422_ (sg13g2_nor2b_1), ...
   FAIL  routing      4 of 6 items passed
         fail rules/Metal_Spacing/Metal2: 1 ... net4801 and net4973 at 2664.480 1770.548 um
         fail shorts: 54 shorts: net10759 to net303 on Metal1 at 93.662 1582.578 um, ...
   FAIL  slack        59 of 63 items passed
         fail hold/shift/slow_1p08V_125C: -0.076979 ns (at least 0), u_reg_port_sc.request$_DFF_PN0_/Q to
              u_reg_port_word.u_request_sync.stage1$_DFF_PN0_/D
         fail removal/shift/fast_1p32V_m40C: -0.024232 ns (at least 0), rst_word_n to
              u_word_reset_sync.u_sync.stage1$_DFF_PN0_/RESET_B
   ERROR equiv        Cannot add cell `\eco_clock_delay12330' because a signal with the same name was already created

The causes, each fixed in the script for the next round:

* The script locked every placed cell before the repair, as the closing notes suggest, but the repair then resized
  locked cells in place, and legalizing could not move them apart. The 27 overlaps became the Metal1 shorts. The
  script now locks only the cells that the repair left as they were, just before legalizing.
* ``insert_buffer`` numbers the buffer and the net from the names given, and one base for both gave a cell and a
  wire of one name. The nets now have names of their own.
* The leaf delay also moved the leaves of the reset and request synchronizers by 0.5 ns, which cost hold and removal
  in scan test, where the flow's constraints cannot see them. The threshold is now 0.6 ns, which still covers the
  lane registers (0.8 to 0.93 ns early) and leaves the synchronizers' leaves alone.
* The slew misses stayed (43 pins at slow, worst 3.2 ns at ``u_reg_port_word.acknowledge_data[11]/D``), because the
  repair could not buffer the nets it found (``RSZ-0075 makeBufferedNet failed``).

=========================================  ===================  ===================
Figure (sign-off, slow unless stated)      Flow's ``6_final``   ECO, first round
=========================================  ===================  ===================
Worst setup slack (ns)                     -0.974               met
Worst hold slack (ns)                      -0.014 (shift, fast) -0.082 (shift, fast)
Slew misses at slow                        54                   43
Capacitance misses at slow                 9                    3
Router markers, shorts                     0, 0                 1, 54
Illegal placements                         0                    27
=========================================  ===================  ===================

The second round with these fixes delayed 32 leaf buffers, changed 179 cells and routed 298 nets again, with no
marker left. One antenna repair round left one net. A partial sign-off on its database (``-D variant=eco --only
slack,electrical,routing,placement,equiv,antenna``) passed setup and hold in every mode and corner::

   PASS  slack        63 of 63 items passed
   PASS  routing      6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net9301 on Metal3 at place9288/A (ratio 200.25, at most 200.00)
   FAIL  electrical   13 of 28 items passed
         fail slew/func/slow_1p08V_125C: 41 pins over; worst u_reg_port_word.acknowledge_data[11]$_DFFE_PP_/D 3.212 ns

=========================================  ===================  ===================  ===================
Figure (sign-off, slow unless stated)      Flow's ``6_final``   ECO, first round     ECO, second round
=========================================  ===================  ===================  ===================
Worst setup slack (ns)                     -0.974               met                  met
Worst hold slack (ns)                      -0.014 (shift, fast) -0.082 (shift, fast) met
Slew misses at slow                        54                   43                   41
Capacitance misses at slow                 9                    3                    3
Router markers, shorts                     0, 0                 1, 54                0, 0
Illegal placements                         0                    27                   0
Antenna nets                               0                    0                    1 (ratio 200.25)
=========================================  ===================  ===================  ===================

The slew misses stay because ``repair_design`` on the routed database finds them but cannot buffer them
(``RSZ-0075 makeBufferedNet failed``), and they want a driver resized by hand or a buffer placed by the script. The
antenna net wants a second repair round. Not run on the ECO's database: clocks (port skew), drc, lvs, power, ir,
gatesim and the flat sessions. The ECO keeps no ``[frozen]`` configuration of its own yet, and ``make signoff`` does not
run it.
