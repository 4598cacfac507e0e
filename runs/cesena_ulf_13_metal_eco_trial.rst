Top 13: dry run of the metal-only ECO on release 1.6
====================================================

The metal-only ECO (``make LEVEL-metal-eco``, described in the document "Metal-only ECO") is written for the
release after 1.6, whose spare and ID cells do not exist yet. This run tried it on a copy of release 1.6's final
top database (``eco/6_final.odb`` of commit ``9fb655f``) with the stand-in edit
``tests/cases/metal_eco_dry_run.txt``. The edit moves the ``RESET_B`` pin of ``u_bist_collar.g_sram[3].captured[29]`` from its own tie-high net (``net950``, tie
cell 5.5 um away) to the tie-high net ``net2198`` of the tie cell 1.7 um away. Both nets are tied high, so the
function is unchanged. The file is marked ``dry_run``, since the stage refuses a database without spare cells.

The run, at 4 threads::

   make cesena_ulf-metal-eco ECO_EDITS=tests/cases/metal_eco_dry_run.txt ECO_VARIANT=metal_eco_dry

The stage's own lines::

   metal_eco: DRY RUN (release 1.6 has no spare cells)
   metal_eco: 1 pins on 2 nets changed
   metal_eco: 0 violations left after the first route
   [INFO ANT-0002] Found 0 net violations.
   metal_eco: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 cells_rewired=0
   metal_eco: nets_changed=2 nets_rerouted=68 router_violations=0 antenna_violations=0 unrouted_nets=0
   metal_eco_check: 6_final.odb against the start: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 cells_rewired=0
   metal_eco_check: PASS

Detailed routing took 2 min 48 s of the stage's wall time, with its 0th pass over the whole die (up to 95
violations on the way, 0 at the end). The stage, the final report and the GDS took about 8 minutes in all.

Sign-off of the result, with the ECO's own configuration, which includes the top's and adds a ``[frozen]`` table
of base layers, pins and outline against the start::

   signoff run signoff/cesena_ulf_metal_eco.toml --only frozen,routing,antenna -D variant=metal_eco_dry -j 4 \
     --out build/signoff/cesena_ulf_metal_eco_dry

   PASS  antenna      1 of 1 items passed, 15 s
   PASS  frozen       3 of 3 items passed, 33 s
   PASS  routing      6 of 6 items passed, 88 s
   SIGNOFF PARTIAL cesena_ulf_metal_eco (not signed off): 3 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage
     - Sign-off
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Base layers, pins, outline
     - not measured
     - 0 changes each
   * - Nets rerouted
     - 68
     - 85
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Signal wire length
     - not measured
     - 1,909,500 um, 140,108 vias

Including ``signoff/cesena_ulf.toml`` from another configuration works, so the ``[frozen]`` table needs no
generated copy, and the top's own configuration stays as the release runs it.

What is left open:

* Two changed nets took 68 rerouted nets by the stage's count and 85 by sign-off's. A second run of the stage
  (variant ``metal_eco_dry2``, which also lists the nets in ``metal_eco_rerouted.txt``) gave the same 68. They lie
  across the die, not beside the edit: the centre of the median net's pins is 736 um from the edited flop, and the
  farthest 1,531 um. The detailed router's first pass covers the whole die and rips up nets wherever it works,
  and fixing every cell does not stop it. Holding the other wires as special nets, as the sign-off tool's closing notes
  describe in their section "ECOs", was not tried. Only metal and vias change, but the
  neighbours' timing does, so a real ECO needs the whole sign-off, not only these three checks. The stage counts
  nets whose wire encoding in ``6_1_fill.odb`` differs from the start. Why sign-off counts more was not looked
  into.
* No timing, DRC or LVS was run on the result, and neither were ``equiv`` and ``rtl``, which would compare the
  new netlist with the release's synthesis.
* The revision edits, spare cells and the partition's ECO were not routed, since no database has those cells yet.
  ``make metal-eco-selftest`` ran the edit checks and the revision edit generator on a copy of this top with tie
  cells renamed as revision bits.

Layout
------

The top after the dry run; no cell moved, so the cells stand as in release 1.6:

.. image:: images/cesena_ulf_13_metal_eco_trial.png
   :width: 640
