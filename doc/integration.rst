Integration notes
=================

Cesena-ULF is delivered as one hardened macro, ``cesena_ulf``, with the four partitions inside it. You place it
with its south edge against the front-end array and its north edge toward the serializers. This document
gives what you need to place, connect, time and test it. The ports and registers are in the interface
specification.

Views
-----

``make handoff`` writes every view into ``build/handoff`` from the final database of each level, the one that
sign-off passed, and checks each against its database with ``scripts/check_views.py``: pin names, directions,
layers and rectangles and the outline for the LEF, pin names and directions, library name and corner for the
Liberty, and every instance by name and cell for the netlist.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``cesena_ulf.gds``, which holds the partition cells of ``ulf_group.gds``
   * - Abstract
     - ``cesena_ulf.lef`` and ``ulf_group.lef``. The top's supply pins are its 51 TopMetal2 straps, and TopMetal2
       is left open between them
   * - Timing
     - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``, each written in a session of its own from
       the ``func`` constraints without input drivers, on sign-off's extraction of that corner (from release 1.6;
       earlier views took the typical extraction at every corner). Their setup and hold arcs carry the 5% OCV
       derates of the constraints, and their delay arcs do not, so apply the same derates to the macro's cell
       delays
   * - Netlists
     - ``cesena_ulf.v``, ``ulf_group.v``, both from the sign-off run
   * - Parasitics
     - ``<level>_slow_1p08V_125C.spef`` and ``<level>_fast_1p32V_m40C.spef``, both from the sign-off run
   * - Constraints
     - ``<level>_func.sdc``, ``<level>_shift.sdc``, ``<level>_mbist.sdc`` and the files that they source

Placement and power
-------------------

The outline is a rectangle of 3,080.72 um by 2,060.72 um. The 1,600 channel pins lie on the south edge, with
group ``g`` under partition ``g``. The four lanes leave on the north edge, lane ``l`` above partition ``l``.
Trigger, bunch reset, both clocks, both resets and the register port sit on the west edge. Test, scan and
memory-test pins sit on the east edge.

Signals use Metal1 to TopMetal1. TopMetal2 carries only the macro's power straps, which you feed at their
ends on the east and west edges. Keep 5 um between your TopMetal2 and the macro's straps where they run side by
side for more than 50 um. The macro's own share of the static IR-drop budget is 2.0% at the top and 1.0% in a
partition, which leaves nothing for your grid within a 3% budget. The sign-off of release 1.2 measured 0.53% at the
top and 0.13% in a partition on the sustained workload, fed at the strap ends only.

Timing
------

The budgets at the die pins count from the mean clock arrival at the macro's registers, so you can time the
macro from its Liberty view without knowing its insertion delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the macro
   * - ``ch_data``, ``ch_valid``
     - ``clk_word``
     - input delay up to 3.0 ns
   * - ``lane_data``
     - ``clk_word``
     - output delay up to 3.4 ns, 20 fF load
   * - ``trg_accept``, ``trg_bunch_reset``
     - ``clk_word``
     - input delay up to 3.75 ns
   * - ``reg_*``
     - ``clk_sc``
     - 40% of the period on each side
   * - Every other port
     - its clock
     - 40% of the period, 10 fF load

To time the macro flat with its partitions in OpenSTA, read one SPEF of the whole design. Read with
``read_spef -path``, a partition's SPEF is joined to the top's only at the partition pins, and OpenSTA drops there
the capacitance that the partition's file puts on its port nodes: at fast, 0.011 of the 0.014 pF inside the
partition behind one output (``runs/cesena_ulf_11_view_extraction.rst``). ``scripts/merge_spef.py`` writes the
merged file from the hand-off SPEFs, as in ``python3 scripts/merge_spef.py --top cesena_ulf_fast_1p32V_m40C.spef
--partition ulf_group_fast_1p32V_m40C.spef --instances u_group0 u_group1 u_group2 u_group3 --out flat.spef``.
The partition's fast view gives hold at the top's endpoints behind the partition outputs within 10.7 ps below and
0.0 ps above the flat design in release 1.7, which ``make check-view-hold`` checks on every build. Its slow view
gives setup there within 0.1 ps below and 19 ps above the flat design in release 1.7, which ``make
check-view-setup`` checks with a tolerance of 20 ps. The 19 ps is at ``scan_out[7]``, where a weak partition driver
sees a long top net, and has 1.68 ns of slack. At the partition inputs the slow view reads setup 19 ps to 1.82 ns better
than flat in release 1.7 (median 30 ps, the most at ``rst_word_n``), so ``make check-view-setup-inputs`` fails
there, at 1,951 of 1,956 pins.

Clocks and resets
-----------------

``clk_word`` enters on the west edge and drives a spine along the band: one ``sg13g2_buf_16`` beside the pin
drives the band's centre, from where eight trunk buffers feed the taps to the west and east. The four partitions
are clocked from taps beside their clock pins, delayed so that their registers see the clock at the mean arrival
of the top's registers. The insertion from the die pin to the registers is given below, from the sign-off of
release 1.2 (commit ``d516b8d``). ``clk_sc`` has a small tree of its own.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk_word``, mean register arrival
     - 3.719 ns
     - 2.401 ns
     - 1.661 ns
   * - ``clk_sc``, mean register arrival
     - 0.534 ns
     - 0.336 ns
     - 0.223 ns

Start the block with both clocks running and both resets low. Hold each reset low for at least its minimum length
and release them in either order. The interface specification gives the minimum lengths, when the word domain
leaves reset and sends its first alignment marker, and what a reset of one domain does to a transfer in flight.

Drive the inputs with at least the strength of ``sg13g2_buf_4``. ``clk_sc`` is asynchronous to ``clk_word``,
and the macro synchronizes every signal between them. Hold ``test_mode``, ``scan_en`` and ``mbist_en`` low in
functional use.

What a partition assumes of its parent
--------------------------------------

``ulf_group`` is signed off alone, with constraints that stand for the top around it. The top must keep to them.
The partition's views carry each input's transition limit as ``max_transition`` on its pin, so the top's ECO and its
sign-off hold it to them, and ``scripts/partition_context.tcl`` measures the rest on the routed top.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition constraint
     - Measured on the routed top (release 1.6, commit ``9fb655f``)
   * - Clock transition at ``clk_word``
     - ``sg13g2_buf_4`` into 0.18 pF: 0.26, 0.16 and 0.11 ns falling at slow, typical and fast; the views' limit is
       95% of that (0.250, 0.153 and 0.105 ns)
     - an ``sg13g2_buf_8`` beside each pin, which drives only the partition's pin buffer: 0.039 to 0.041 ns at
       slow, 0.025 to 0.027 ns at typical, 0.017 to 0.018 ns at fast
   * - Clock arrival at the four ``clk_word`` pins
     - port budgets count from the partition's own mean register arrival
     - 1.730 to 1.953 ns at slow, 1.143 to 1.276 ns at typical, 0.796 to 0.888 ns at fast
   * - Transition at the other inputs
     - ``sg13g2_buf_4`` into 0.30 pF and the pin's own net for setup (at least 0.48 ns rising and 0.39 ns falling
       at slow, 0.20 and 0.16 ns at fast), the bare driver for hold. Each pin's limit in the views is 95% of the
       smaller of its two transitions at that corner: 0.374 to 0.916 ns at slow, 0.227 to 0.535 ns at typical and
       0.155 to 0.341 ns at fast in release 1.6, whose views read sign-off's extraction of each corner (0.880 and
       0.354 ns at the top of the range at slow and fast before)
     - median 0.062 ns at slow, 99% of the pins under 0.220 ns, worst 0.374 ns (``u_group0/mbist_en``, limit
       0.916 ns); median 0.023 ns at fast, worst against its limit 0.093 of 0.156 ns (``u_group0/scan_in[3]``).
       In release 1.3, ``u_group1/mbist_sram_en`` read 0.169 ns at fast, over the single limit of 0.16 ns that its
       views gave every input and 86% of the pin's own limit of 0.195 ns
   * - Minimum input delays
     - -0.03 ns at the channel inputs, 0.0 ns elsewhere
     - earliest launch at fast 0.112 ns after the partition's reference register at the channel inputs and 0.095 ns
       at the registered inputs (``make port-launch``, on the merged SPEF)
   * - Input and output budgets
     - from the partition's mean clock arrival
     - the top's registers on these paths are clocked within the port-skew limit of the mean

The budget of at least 0.37 ns at slow lies well above the median pin (0.06 ns) and below the 0.57 ns that 99% of
the pins saw in release 1.2, before the top was held to it. The 5% below the partition's own transitions was set
while the views were written from the flow's extraction, against which sign-off's fast extraction gave the inputs
up to 3.6% less transition; the views now read sign-off's extraction of each corner, and the 5% stays as a margin.
The top's ECO buffers every partition input whose transition passes 60% of its limit at slow or at fast, and in its
second round at typical too (``flow/cesena_ulf/partition_pins.tcl``). Slow and fast do not bound typical here, since
on release 1.6's first round one input read 60.4% of its limit at typical, 59.6% at slow and 54.8% at fast. The load
that gives it also delays the partition's first gate behind each input, which is where the partition's worst setup
paths now start (+0.625 ns in release 1.3, against +0.926 ns with the bare driver). The ``clk_word`` load gives 26%
to 43% more transition than the top delivered at its four clock pins in release 1.2, with the pin loaded by the whole
clock net.

The arrival window of ``clk_word`` at the four partitions is not a partition constraint, because a latency that is
common to a partition's registers cancels in every budget. The top holds it through its own port-skew check, which
counts the partitions' registers, and the flat sessions time the paths between partitions.

The minimum input delays follow the top's earliest launch into each pin at fast (``make port-launch``), less the
0.09 ns early-late spread of the clock that enters a partition, which the partition's own session does not see.
The registered inputs keep 0.0 ns, since their launch shares the top's clock trunk and gets that spread back as
common-path credit. The test inputs could take 0.05 ns, but no minimum input delay of the partition is above 0.0 ns.

A buffer beside the ``clk_word`` pin drives the partition's whole clock, so the views no longer lump the clock net
(0.19 pF in release 1.2) on the pin. Their check arcs carry the OCV derates, which ``write_timing_model`` leaves
out, and are written with the ``clk_word`` transition that the top delivers at its fastest partition pin in release
1.3 (0.039, 0.025 and 0.017 ns at slow, typical and fast), since a faster clock gives earlier outputs, the case of
hold at the top. Release 1.0's transitions (0.168, 0.114 and 0.078 ns; ``runs/cesena_ulf_08_view_arcs.rst``) put
the outputs 23 ps later at fast.

The abstract's pins carry antenna areas: the gate area of the cells behind each input, with any diode inside, and
the driver's diffusion at each output. The top's antenna check and repair see the partition's inputs through them.

Those areas leave out the partition's own wire, and the SRAMs' LEF pins leave out most of theirs, so the top puts
an ``sg13g2_antennanp`` just outside the macro's edge at every partition input and at every SRAM input that no tie
cell drives, and one beside every gate that a partition output drives. A diode protects only from the layer that
joins it, so the ECO gives every gate that its repair puts on such a net a diode of its own. ``make check-antenna``
runs the kit's antenna deck on each level's final GDS with a diode or driver counted only from that layer. If you
connect further gates to these nets, put a diode beside each of them.

Test
----

The macro has 20 scan chains. Chains 0 to 3 are the top's, and chains ``4+4g`` to ``7+4g`` are those of
partition ``g``. To shift, hold ``test_mode`` high and ``scan_en`` high, and run ``clk_word`` at up to 25 MHz.
For a capture, drop ``scan_en`` for one cycle. While ``test_mode`` is high, the slow-control registers are
clocked by ``clk_word`` and both reset synchronizers pass their resets straight through, so a shift never
resets the macro. Load patterns through ``scan_in`` and compare ``scan_out`` after the chain length of the
longest chain, which ``scripts/scan_shift`` simulates on both levels' final netlists.

The memory test runs at speed on ``clk_word``. Hold the lanes idle, raise ``mbist_en`` and keep it high until
``mbist_done`` rises, at the time that the interface specification gives. ``mbist_fail`` then tells whether any
SRAM failed, and the ``MBIST_STATUS`` and ``MBIST_FAIL_MAP`` registers name them. Lower ``mbist_en`` and reset the
word domain before functional use.

Spare cells and the revision
----------------------------

Both levels carry spare cells in their base layers, so that a logic fix after tape-out needs new metal masks only.
The spares stand in groups on a regular grid, placed and fixed before global placement and marked ``dont_touch``
(the flops and their scan buffers only after the ECO's last repair, since the resizer cannot buffer a net into a
held pin),
with more groups beside the control logic that a fix is most likely to touch: the register file, the frame
sequencer and the frame builder at the top, and the readout arbiter, the loss counters and the trigger summary in
the partition. Each group holds the cells below. Instances are named ``ulf_spare_NN_KIND_I``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - A group
     - Partition
     - Top
     - Use in a fix
   * - ``inv``
     - ``sg13g2_inv_2``
     - 2
     - 46
     - 52
     - Polarity, or a short repeater
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 3
     - 69
     - 78
     - Any small function, an added enable term
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 3
     - 69
     - 78
     - As ``nand2``, for active-low terms
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - 2
     - 46
     - 52
     - An AND-OR term added to a condition in one cell
   * - ``o21ai``
     - ``sg13g2_o21ai_1``
     - 2
     - 46
     - 52
     - An OR-AND term, the dual of ``a21oi``
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - 23
     - 26
     - A controlled inversion, a compare or parity bit
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - 23
     - 26
     - A bypass, or a hold path that gives a spare flop an enable
   * - ``buf``
     - ``sg13g2_buf_4``
     - 1
     - 23
     - 26
     - A repeater on a long ECO wire
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 2
     - 46
     - 56
     - A state bit or a pipeline stage

The partition has 23 groups and the top 26, with four more flops on ``clk_sc`` beside the register port's
slow-control side. Every input of a spare is on one of its group's own tie-low cells (at most eight pins each),
and every gate's output is open. A spare flop is a scan flop clocked from the ungated tree of its clock, reset by the
synchronized reset of its domain, with its data input tied low and its scan input on a scan chain, so that a fix
that takes one changes no clock tree, scan chain or reset tree. Its ``Q`` drives a buffer of its own beside it,
``ulf_spare_NN_scan_I`` (``sg13g2_buf_2`` as placed, which the flow may size), directly or through the hold buffers
that the flow adds there, and that buffer drives the chain's next link, so that the flow never sizes the flop for a
long scan wire. Taking a spare means cutting its inputs from the
tie net and joining them, and its output, to the fix's nets; a flop's ``Q`` keeps its scan buffer.

The grid pitch follows from the weakest spare's drive. At slow, ``sg13g2_o21ai_1`` reaches 0.8 ns of output
transition (80% of the 1.0 ns limit) at 0.051 pF, which is 279 um of wire at the flow's estimate of 0.173 fF/um
beyond one gate load (``scripts/spare_reach.tcl``). The partition's grid of 180 um by 280 um puts every row site
within 228 to 238 um of a spare of each type. The top's groups stand in 7 columns of about 430 um in the three free
bands above the partitions (below, between and above the rows of interleaver SRAMs), with one group more at each
free end of the middle band, beside SRAMs 1 and 5. Above the partitions every row site lies within 257 to 270 um of
a spare of each type (the run of release 1.8, ``make spare-table``; 325 to 340 um in release 1.7, without the two
end groups). The top's rows in the channels between the partitions and along the south edge hold only repeaters
and lie up to 1,716 um from a spare. A wire to a spare further away than 279 um needs the ``buf`` of a group on the
way.

The low four bits of ``ULF_ID`` are the revision, 0x1 in this release. Each bit comes from an ID cell beside the
register file, a tie-high and tie-low pair (``u_register_file.g_revision[i].u_id.u_high`` and ``u_low``) of which
only one output is joined to the bit's net. The flow keeps both cells and their nets from synthesis on. To change a
bit, move its net from one tie's output to the other's, which needs Metal1 and the vias above it only.
