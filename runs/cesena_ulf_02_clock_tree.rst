Top 02: scan pins and the word clock trunk
==========================================

The first placement was limited by the scan ports that feed the partitions. Their die pins sat spread over the
east edge of the band, up to 500 um above the partitions' north edges, and the clock was ideal, so the
partition's insertion delay from its timing view (2.09 ns) counted against the top's wire. The partitions' 16
chain inputs and outputs now sit packed at the south end of the east edge, level with the partitions' own scan
pins, and each top chain's pair sits beside the strip of flops it is stitched through, chain 0 northmost.
Chain 2 still ends on the 47 slow-control flops at the register port on the west edge, because the stitcher
puts a second clock root's flops at a chain's end.

The clock now follows the plan. ``flow/cesena_ulf/pre_cts.tcl`` takes every load off ``clk_word`` and builds a
trunk of eight ``sg13g2_buf_16`` cells east along the channel between the SRAM rows, one in the middle of each
375 um section of the band. Each trunk cell drives the next one and its section's taps:

* a north and a south register tap for the section's registers and clock gates,
* a local branch for each SRAM whose clock pin lies in the section, which drives the SRAM's four clock pins and
  a tap for the registers on that SRAM's pins,
* a tap for each partition clock pin in the section, placed 6 um above the pin,
* the tap of the test clock mux, which clocks the slow-control registers from ``clk_word`` in test mode.

The tree builder then runs with ``-clk_nets`` on the 23 register taps, the 17 gated clock nets and the mux
output, so the trunk and the branches stay as placed and every cell keeps a fanout of 8 or less. Afterwards
``flow/cesena_ulf/post_cts.tcl`` measures, at the slow corner, the mean arrival at each register tap's registers,
the arrival at each partition pin plus the partition's insertion from its timing view, and the arrival that the
slow-control registers get through the mux. It aims them all at the latest of these and puts a chain of delay
cells ahead of each early tap, in six rounds. The easternmost partition sets the target, because its pin is
reached at the end of the trunk and its own tree then adds 1.785 ns. Lines from the clock tree step::

   clock: partition insertion 1.785 ns (clock paths 0.135 to 1.785) from ulf_group_slow.lib
   clock: round 1, mean arrival target 4.042 ns
   clock:   clock_register_tap_0_north         off target by  -3.165 ns
   clock:   clock_test_mux_tap                 off target by  -2.864 ns
   ...
   clock: round 6, mean arrival target 4.042 ns
   clock:   clock_register_tap_0_south         off target by  -0.074 ns
   clock:   clock_register_tap_4_south         off target by   0.247 ns

The partition's view gives 0.135 ns for its shortest clock path, which ends at an SRAM that the partition clocks
early on purpose, and 1.785 ns for its longest. The balance uses the longest. Measured on the partition's routed
database its registers' mean arrival is 1.612 ns at the slow corner (1.411 to 1.785), so its registers stand
about 0.17 ns ahead of the top's.

The mode ports ``test_mode`` and ``mbist_en`` are held constant by the flow's constraints, so repair never
buffered them, and their nets reached a slew of 14.8 ns. The balance step now releases them for one
``repair_design``. The table compares the first placement with the same design after the tree, its repair and
global routing (flow constraints, slow corner, parasitics from global routing). Before the tree, hold is not
meaningful.

=======================================  ===================  ==========================
Figure                                   First placement      Tree, repair, global route
=======================================  ===================  ==========================
Worst setup slack (ns)                   +0.007               +0.070
Worst setup path                         ``scan_in[12]`` to   ``u_group3/scan_en``
                                         ``u_group2``
Worst hold slack (ns)                    -1.391 (ideal)       +0.100 (margin 0.1)
Hold buffers                             none                 839
Worst slew on a mode port net (ns)       14.8                 within limits
Global route overflow                    not routed           0
Register tap means, spread (ns)          not built            0.32 (-0.074 to +0.247)
=======================================  ===================  ==========================

The ``u_group*/scan_en`` paths are timed only by the flow's constraints, which leave ``scan_en`` free at 7.5 ns.
Sign-off holds it at 0 in ``func`` and times it at 40 ns in ``shift``.

What went wrong on the way: the first attempts stopped on a list of clock nets that the tree builder could not
find (``CTS-0056``), because a Tcl list of names with escaped brackets reaches it in braces, and the first
balance raised its target after every round because each overshoot became the new latest tap. The target is now
fixed in the first round and the assumed delay of the cells is scaled by what they gave. The buffers first carried
the names of the nets they drive, which the netlist readers of sign-off refuse (run 03).

The project's clock report (``scripts/flat_sessions.py clock``) measured the routed result of run 03 flat, on both
levels' sign-off parasitics, with the 5% derates. Every session passed.

=================================================  ==============  ==============
Figure (ns)                                        Slow            Fast
=================================================  ==============  ==============
Mean arrival, top registers                        4.271           1.857
Mean arrival, partition registers (four copies)    4.146 to 4.241  1.850 to 1.881
Arrival at the partition clock pins                2.333 to 2.431  1.024 to 1.054
Partition registers from their pin, mean           1.810 to 1.813  not listed
Spread of the top registers                        1.367           0.642
Least lead of a top SRAM over its pin registers    2.153           0.925
Least lead of a partition SRAM                     1.578           0.711
Worst clock slew (at a delay cell's input)         0.319           0.219
=================================================  ==============  ==============

Registers at both levels see one mean arrival within 0.13 ns at the slow corner and 0.03 ns at the fast one. The
top's spread is wide because the balance works on tap means, so ungated registers on a tap with gated ones come
early (the lane-0 registers by 0.9 ns), which sign-off's port skew check fails in run 03. Every top SRAM leads its
pin registers by more than the 1.2 ns that the plan asks for, by 2.2 to 3.9 ns, since the SRAM branches leave the
trunk before the taps' delay chains.
