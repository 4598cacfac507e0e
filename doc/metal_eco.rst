Metal-only ECO
==============

From the release after 1.6, both levels carry spare cells in their base layers, and the top carries the four
revision bits of ``ULF_ID`` as tie cells. A fix that these cells can make is a metal-only ECO: you rewire pins,
and every cell, fill included, stays where it is, so that the base layers of the released layout stay as they
are. ``make LEVEL-metal-eco`` makes such a change from an edit file that you write, routes only the nets that it
changes and writes the result into a flow variant of its own. It is no stage of the flow, so ``make signoff`` and
the release never run it.

Spare and ID cells
------------------

Spare cells are named ``ulf_spare_<group>_<kind>_<index>``. Each of their inputs is on a tie net, from a tie-low
cell ``ulf_spare_<group>_tie_<index>``, except the flops' ``CLK``, ``RESET_B``, ``SCE`` and ``SCD``, which are on the
clock, reset and scan chain. Their outputs are open, apart from each flop's ``Q``, which drives the flop's scan
buffer ``ulf_spare_<group>_scan_<index>`` (directly or through hold buffers), which drives the chain's next link. The stage treats a scan buffer as an
ordinary cell, since the flow may have sized it.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
   * - ``inv``
     - ``sg13g2_inv_2``
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
   * - ``a21oi``, ``o21ai``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
   * - ``xor2``, ``mux2``
     - ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
   * - ``buf``
     - ``sg13g2_buf_4``
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
   * - ``tie``
     - ``sg13g2_tielo``

Each revision bit ``i`` is a pair of tie cells, ``u_register_file.g_revision[i].u_id.u_high``
(``sg13g2_tiehi``, pin ``L_HI``) and ``u_register_file.g_revision[i].u_id.u_low`` (``sg13g2_tielo``, pin
``L_LO``). The bit's net is on one of the two outputs, and the other output is open. The revision is 0x1 in the
first release with ID cells.

Edit file
---------

An edit file is plain text with one operation a line. A ``#`` starts a comment. Write instance names as the
database has them. Brackets may be written with or without the backslashes that the database keeps, and a pin is
``INSTANCE/PIN``. The operations are applied in order, each on the netlist that the lines before it left.

.. list-table::
   :header-rows: 1

   * - Operation
     - Effect
   * - ``create NET``
     - Creates a signal net.
   * - ``disconnect PIN``
     - Takes the pin off its net.
   * - ``connect PIN NET``
     - Puts an open pin on an existing or created net. Disconnect a connected pin first.
   * - ``move PIN OTHER_PIN``
     - Takes the net of ``PIN`` onto the open pin ``OTHER_PIN``, as a revision bit changes.
   * - ``dry_run REASON``
     - Marks a trial on a database that has no spare cells. Without it, such a database is refused.

For example, to drive an existing input from a spare NAND2 of two existing nets, you would write:

.. code-block:: text

   create eco_fix_1
   disconnect ulf_spare_07_nand2_1/A
   connect ulf_spare_07_nand2_1/A u_merge.some_net_a
   disconnect ulf_spare_07_nand2_1/B
   connect ulf_spare_07_nand2_1/B u_merge.some_net_b
   connect ulf_spare_07_nand2_1/Y eco_fix_1
   disconnect u_merge.some_cell/B
   connect u_merge.some_cell/B eco_fix_1

The stage refuses the whole file, and writes nothing, when any of these holds:

- An operation or a name is unknown, a net to be created exists, or a pin to be connected is not open.
- A pin is a supply pin, or a net is a supply net.
- A pin of a cell that is neither spare nor ID is left open. Such a cell may only have a pin moved to another net.
- An input of a spare cell is left open.
- A cell is named as a spare or ID cell but its cell type is not the one in the table above.
- A revision bit ends on both or neither of its two tie outputs.
- A changed net has two drivers, loads without a driver, or, if it was created, no pin.
- The database has no spare cells and the file has no ``dry_run`` line.

The file format leaves no way to create, remove, move or resize a cell.

Revision change
---------------

``make revision-edits`` reads the revision from the database and writes the moves for a new one. To go from 0x1
to 0x2 (bit 0 from high to low, bit 1 from low to high), run:

.. code-block:: shell

   make revision-edits REVISION=0x2 EDITS=build/revision_2.txt
   make cesena_ulf-metal-eco ECO_EDITS=build/revision_2.txt

It finds the four bits by their names, so a name that synthesis changed slightly still matches, and it stops if a
bit is on both or neither output. The test case ``tests/cases/metal_eco_revision_2.txt`` holds the edits that it
writes for this change.

Running the stage
-----------------

Run the stage on a level's final database:

.. code-block:: shell

   make cesena_ulf-metal-eco ECO_EDITS=fix.txt
   make ulf_group-metal-eco ECO_EDITS=fix.txt ECO_START=path/6_final.odb ECO_VARIANT=metal_eco_2

``ECO_START`` is the database to start from, which needs its ``.sdc`` beside it. By default it is the level's
final database, in the flow variant ``eco``. ``ECO_VARIANT`` is the flow variant that the result goes into,
``metal_eco`` by default. It is emptied first, and ``eco`` and ``base`` are refused.

The stage reads the start and applies the edits. It then sets every cell to fixed and takes the old wires off each
changed net. It routes those nets by incremental global routing and one detailed route, and once more at any
violation that is left. The fill stays in place throughout, and no antenna diode is added, so an antenna
violation can only be mended by another edit. A spare gate that an edit joins to a partition output gets no
diode either, and only ``scripts/strict_antenna.py`` on the variant's GDS would show the fault. The stage then sets every cell back to its start status and
compares each cell's type, place, orientation and nets with the start. It fails if any cell differs, if a pin that
the edits did not name changed its net, or if routing left a violation, an antenna or an unrouted net. The
database is ``6_1_fill.odb`` of the new variant, and ORFS's final report and GDS steps write ``6_final.odb``,
``6_final.def`` and ``6_final.gds`` from it. A last check compares ``6_final.odb`` with the start once more.

The results are in ``metal_eco.rpt`` of the variant's results folder:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - Cells that differ from the start, which must all be 0
   * - ``cells_rewired``
     - Pins that the edits did not name but whose net changed, which must be 0
   * - ``nets_changed``
     - Nets that gained or lost a pin
   * - ``nets_rerouted``
     - Signal nets whose wires differ from the start, which the router may make larger than ``nets_changed``
   * - ``router_violations``, ``antenna_violations``, ``unrouted_nets``
     - What routing left, which must all be 0

Signing off the change
----------------------

Sign the result off with the ECO's own configuration, which includes the level's and adds a ``[frozen]`` table
that keeps the base layers, pins and outline of the start:

.. code-block:: shell

   signoff run signoff/cesena_ulf_metal_eco.toml -D variant=metal_eco -j 4 --out build/signoff/cesena_ulf_metal_eco

Give ``-D start=PATH`` if the start is not the level's final database. A change in the logic also changes what
``equiv`` and ``rtl`` compare against: synthesize the changed RTL and give that netlist as ``files.synth`` in the
ECO's configuration.

Self-test
---------

``make metal-eco-selftest`` runs the stage on ``tests/cases/metal_eco_bad.txt`` twice. The first run is on a copy of
the top in which ``tests/cases/metal_eco_renamed.tcl`` renames tie cells as revision bits at 0x1 and two cells as
spares, one of them of the wrong size. The second run is on the top itself. It passes when every bad edit is
refused with its own message, and when the revision edits that ``make revision-edits`` writes for the copy equal
the test case. ``make checks-selftest`` runs it too.
