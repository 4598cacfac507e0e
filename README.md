# Cesena-ULF

Cesena-ULF is the uplink framer of a tracker readout ASIC in IHP SG13G2. It takes 24-bit hits from 64
front-end channels, buffers and packs them in four hardened partitions (`ulf_group`), merges them into
frames at the top (`cesena_ulf`), interleaves the frames through SRAM and sends them on four 64b/66b lanes at
8.8 Gb/s, with a word clock of 133.33 MHz. Every lane block also carries an 8-bit trigger field of its
partition at a fixed latency of seven cycles. The design holds 15 two-port 256x32 SRAMs.

<img src="runs/images/release_1_6_cesena_ulf.png" width="480" alt="Routed top level with four partitions below the interleaver band">

**Release 1.6 is signed off at both levels.** `signoff` says SIGNOFF PASS for the partition `ulf_group` and for
the top `cesena_ulf`, and `signoff/pending` is empty.

## Release 1.6

Release 1.6 writes the partition's timing views from sign-off's extraction of each corner, where release 1.5 took
the flow's typical extraction for all three, and so lays the top out again on views that give the partition
outputs as the flat design does. Its top ECO also resizes, in the second round, the drivers of transitions that the
first round's buffering left over their limit, after the first run of this release failed the top's electrical
check at one SRAM pin. The flat sessions now read one SPEF merged from both levels', and a new check compares hold
through the views with flat (`runs/cesena_ulf_11_view_extraction.rst`). Release 1.5 bounded the top's register
clock pins, release 1.4 gave the views a transition limit for each input, and release 1.3 recovered cells and
power and set each level in its real context. No release after 1.2 changes function, outline or target. Release
1.6's figures come from one uninterrupted run of `make -k -j2 signoff` and then `make handoff` at commit
`9fb655f`, from a clean checkout with an empty build folder, recorded in `runs/release_1_6.rst`.

```
SIGNOFF PASS ulf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS cesena_ulf: 30 passed; not applicable: frozen, rebuilt, faults, record
```

Releases:

| Release | Run at commit | Tag, on commit | Record | Sign-off |
|---|---|---|---|---|
| 1.6 | `9fb655f` | `v1.6`, `be08e53` | `runs/release_1_6.rst` | both levels PASS; a first run at `42f54e7` failed the top's transition limit at one SRAM pin |
| 1.5 | `c38ccb0` | `v1.5`, `091ba29` | `runs/release_1_5.rst` | both levels PASS |
| 1.4 | `4db2478` | none | `runs/release_1_4.rst` | both levels PASS; a second build of its commit failed the top's clock slew at one pin |
| 1.3 | `baa7b9a` to `f5b3268` | none | `runs/release_1_3.rst` | partition PASS, top FAIL on one partition input's transition at fast (0.1686 ns against 0.16) |
| 1.2 | `d516b8d` | `v1.2`, `410915f` | `runs/release_1_2.rst` | both levels PASS |
| 1.1 | `38b4032` | `v1.1`, `ecaa3c9` | `runs/release_1_1.rst` | both levels PASS, with views whose check arcs carry no OCV derates and 0.06 ns of extra hold uncertainty at the partitions' inputs in the top's ECO |
| 1.0 | `102723a` | `v1.0`, `730d294` | `runs/release_1_0.rst` | partition PASS, top FAIL on hold at two scan data inputs (-0.041 ns) |

A clone of the repository carries no tags. Each tag's commit adds the release record, the README and the run's
generated documents to the run's commit. Release 1.6's record, README and generated documents follow its run
commit on main.

## Targets and results

Every layout figure below comes from the release 1.6 run.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Word clock, partition | 133.33 MHz (7.5 ns), slow and fast, every mode | setup +0.625 ns, hold +0.041 ns | signoff `slack` |
| Word clock, top | as above | setup +0.828 ns, hold +0.053 ns | signoff `slack` |
| Flat timing, both levels | slack not negative in func, shift, mbist at slow and fast | setup +0.828 ns, hold +0.053 ns | `make checks`, `doc/flat_timing.rst` |
| Sustained readout | 224 bits a cycle | 224.00 | signoff `bench`, `+test=workload` |
| Trigger latency | at most 7 cycles, constant | 7 in every block | signoff `bench` |
| Die outline | 3,080.72 um x 2,060.72 um within 0.1% | 3080.72 um x 2060.72 um | signoff `goals` |
| Partition outline | 727.68 um x 1,417.50 um within 0.1% | 727.68 um x 1417.50 um | signoff `goals` |
| Port skew of `clk_word` at the top | at most 0.5 ns (with macros) | 0.379 ns in func at slow (the same in mbist) | signoff `clocks` |
| Clock slew at typical | at most 150 ps | partition 135.0 ps, top 113.6 ps | signoff `clocks` |
| Static IR drop | 3% a rail (1.0% partition, 2.0% top) | partition 0.064%, top 0.547% | signoff `ir` |
| DRC and LVS | clean, no waiver | 0 and 0 markers, LVS pass | signoff `drc`, `lvs` |
| Coverage | 90% lines and branches | 99.4% lines, 99.2% branches | signoff `coverage` |
| Power, sustained workload | reported | partition 40.6 mW, top 270.9 mW (typical) | signoff `power` |

## Cells

Cells at synthesis and as placed in the final databases (`scripts/cell_counts.py`, and by source
`make cell-account`), releases 1.2 to 1.6. Buffers include port buffers, fanout and slew repair, SRAM pin
buffers, the clock tree and hold and delay cells. Antenna diodes, fill, decap and taps are not counted. The whole
design counts the partition four times, against the roughly 74,000 cells that the requirements expect. The
partition of releases 1.4 to 1.6 is release 1.3's layout.

| Level | Release | Stage | Logic | Flip-flops | Buffers and delay cells | Tie cells | Cells |
|---|---|---|---|---|---|---|---|
| `ulf_group` | 1.2 | synthesis | 7,544 | 3,761 | 2,180 | 2 | 13,487 |
| `ulf_group` | 1.2 | placed | 7,544 | 3,761 | 6,934 | 3,274 | 21,513 |
| `ulf_group` | 1.3 to 1.6 | synthesis | 7,544 | 3,761 | 2,180 | 2 | 13,487 |
| `ulf_group` | 1.3 to 1.6 | placed | 7,544 | 3,761 | 6,973 | 762 | 19,040 |
| `cesena_ulf` | 1.2 | synthesis | 4,479 | 3,282 | 1,331 | 2 | 9,094 |
| `cesena_ulf` | 1.2 | placed | 4,479 | 3,282 | 8,703 | 3,169 | 19,633 |
| `cesena_ulf` | 1.3 | synthesis | 4,479 | 3,282 | 1,331 | 2 | 9,094 |
| `cesena_ulf` | 1.3 | placed | 4,479 | 3,282 | 8,492 | 1,522 | 17,775 |
| `cesena_ulf` | 1.4 | synthesis | 4,479 | 3,282 | 1,331 | 2 | 9,094 |
| `cesena_ulf` | 1.4 | placed | 4,479 | 3,282 | 8,524 | 1,520 | 17,805 |
| `cesena_ulf` | 1.5 | synthesis | 4,479 | 3,282 | 1,331 | 2 | 9,094 |
| `cesena_ulf` | 1.5 | placed | 4,479 | 3,282 | 8,529 | 1,520 | 17,810 |
| `cesena_ulf` | 1.6 | synthesis | 4,479 | 3,282 | 1,331 | 2 | 9,094 |
| `cesena_ulf` | 1.6 | placed | 4,479 | 3,282 | 8,582 | 1,515 | 17,858 |
| whole design | 1.2 | synthesis | | | | | 63,042 |
| whole design | 1.2 | placed | | | | | 105,685 |
| whole design | 1.3 | synthesis | | | | | 63,042 |
| whole design | 1.3 | placed | | | | | 93,935 |
| whole design | 1.4 | synthesis | | | | | 63,042 |
| whole design | 1.4 | placed | | | | | 93,965 |
| whole design | 1.5 | synthesis | | | | | 63,042 |
| whole design | 1.5 | placed | | | | | 93,970 |
| whole design | 1.6 | synthesis | | | | | 63,042 |
| whole design | 1.6 | placed | | | | | 94,018 |

Release 1.3 placed 93,935 cells against 105,685 in release 1.2. Shared tie cells took 11,695 of the 16,265 tie
cells (the ties of SRAM pins stay beside their macros), and the top's hold buffers fell from 818 to 325 once the
scan chains follow the clock tree. The partition's hold buffers stayed at about 610: those on scan data fell from
157 to 7, but those at its channel inputs rose with the measured launch (-0.03 ns), and 110 register-to-register
hold buffers appeared at global route, whose cause was not found. The top added about 250 buffers to meet the
partitions' input transition limits. Release 1.4 places 30 more cells at the top: 61 more hold buffers, since
the views now give the partitions' outputs as early as the top's clock makes them, and fewer fanout, slew and wire
buffers on another clock tree. Release 1.5 gives 4 more clock pins a buffer of their own and has 1 more hold
buffer. Release 1.6, laid out again at the top, places 48 more cells there: 59 more long-wire and 17 more slew
buffers, 12 fewer clock tree buffers, 13 fewer SRAM pin buffers, 12 fewer hold buffers and no clock pin with a
buffer of its own. Flip-flops behind a clock gate: 86.8% in a partition, 38.0% at the top.

## Power

Sign-off's power on the sustained workload at typical, split as sign-off reports it. The top's figures include
its seven SRAMs, and its macro power also holds the four partitions, each at its own run's figure.

| Level | Release | Clock tree | Registers | Combinational | SRAMs | Partitions | Leakage | Total |
|---|---|---|---|---|---|---|---|---|
| `ulf_group` | 1.2 | 13.0 | 13.4 | 4.3 | 14.8 | 0.0 | 0.007 | 45.5 |
| `ulf_group` | 1.3 to 1.6 | 7.9 | 13.4 | 4.6 | 14.8 | 0.0 | 0.006 | 40.6 |
| `cesena_ulf` | 1.2 | 25.1 | 19.9 | 8.0 | 56.5 | 182.1 | 0.008 | 291.7 |
| `cesena_ulf` | 1.3 | 24.6 | 20.0 | 7.4 | 56.5 | 162.5 | 0.007 | 271.0 |
| `cesena_ulf` | 1.4 | 24.8 | 20.1 | 7.3 | 56.5 | 162.5 | 0.007 | 271.2 |
| `cesena_ulf` | 1.5 | 24.8 | 20.2 | 7.3 | 56.5 | 162.5 | 0.007 | 271.3 |
| `cesena_ulf` | 1.6 | 24.4 | 20.1 | 7.5 | 56.5 | 162.5 | 0.007 | 270.9 |

## Known limits

- The views hold the top to each partition input's own transition limit, 95% of what the partition's constraints
  give at that pin, and the top's ECO buffers an input that passes 60% of it at slow or at fast, and in its second
  round at typical too. The worst input at fast reads 0.093 of its 0.156 ns in release 1.6.
- Up to release 1.5 the views were written from the flow's typical extraction at every corner, and the flat
  sessions lost the capacitance on the partition's port nodes where OpenSTA joined the two levels' SPEF files
  (`runs/cesena_ulf_11_view_extraction.rst`). Release 1.6's views read sign-off's extraction of their corner, and the
  flat sessions one merged SPEF: both give the top worst setup +0.828 ns and hold +0.053 ns. Through the fast view,
  hold behind the partition outputs reads at most 0.2 ps better than flat (`make check-view-hold`); at the channel
  inputs the fast view reads worse than flat. Through the slow view, setup behind the partition outputs reads on
  release 1.6's layouts at most 13 ps better than flat, at `scan_out[7]` with 1.69 ns of slack, and more than 5 ps
  better at 6 of 1,172 ends (`make check-view-setup`, which allows 20 ps). At the 1,956 checked partition inputs
  the slow view reads setup 22 to 116 ps better than flat, more where the top delivers a slower transition at the
  pin, and 1.85 ns better at `rst_word_n`, whose max-delay path ends at a check that takes the partition's clock
  latency. That comparison (`make check-view-setup-inputs`) fails on release 1.6's build and is kept out of
  `make checks` as a known miss: the views' check arcs do not follow the transition at the pin.
- The ECO's first round repairs transitions with `repair_design` on sign-off's parasitics of the routed layout, in
  which the nets that it makes have none; its second round resizes, on sign-off's extraction of the first round's
  routing, the drivers of pins over 80% of their limit (release 1.6's first run failed at one SRAM pin without it),
  and keeps a smaller size where a larger one would take a net into the cell over that margin or a slack below zero.
  The buffers that the second round adds at partition pins and register clock pins, and its hold buffers, have no
  parasitics until sign-off extracts them, and sign-off is the only check on them.
- A second build of release 1.4's commit, with a larger environment, gave the top another clock tree, and its
  sign-off failed the clock slew limit at one pin (188 ps at typical, `runs/release_1_4.rst`). Release 1.5's ECO
  bounds register clock pins at 0.15 ns at slow, a figure that restates sign-off's 150 ps limit at typical by hand,
  since that limit is the tool's own rule and in no file that the flow reads. Release 1.6's top was built twice,
  on two clock trees (the second with a 40 kB larger environment, its sign-off limited to the layout and timing
  groups): setup +0.828 and +0.914 ns, hold +0.053 and +0.050 ns, port skew 0.379 and 0.371 ns, clock slew 113.6
  and 83.5 ps (`runs/release_1_6.rst`). No second clean build of the whole release was made.
- The top's clock tree step orders some choices by memory address. The flow runs with address randomization off, so
  a rebuild from the same path repeats, but another checkout path or environment can give another top
  (`runs/cesena_ulf_09_repeatable_tree.rst`).
- The whole design holds 94,018 cells as placed against the 74,000 that the requirements expect. What holds it
  above: the fanout limit of 8, which sign-off keeps on every net, so the mode and scan enables and the wide
  decoded nets need buffer trees (about 11,400 buffers from placement); one buffer at each switching port, which
  sign-off wants (4,300 with the 1,600 channel pins); the SRAM pin buffers (2,560); and the hold buffers at the
  partitions' input ports, which the top's measured launch still needs (about 490 a partition).
- The partition's setup margin is +0.625 ns, against +0.926 ns in release 1.2, because each input now carries
  0.30 pF of top wire behind its driver; its worst paths start at inputs. Its clock slew at typical is 135.0 ps of
  150, against 70.3 ps with the `sg13g2_buf_16` tree.
- The top's worst setup path in release 1.6 runs between its own registers, from `u_sequencer.kind_valid[2]` to
  `g_lane[1].u_lane.payload[16]` in func at slow (+0.828 ns). In release 1.5 it was the test input `scan_in[6]`
  into `u_group0/scan_in[2]` (+0.551 ns), and in release 1.3 the memory-test data broadcast from
  `u_bist_collar.expected[0]` to the SRAMs' BIST data pins (+0.340 ns, 2.2 ns in release 1.2); why that tree came
  out slower there was not found.
- The top's clock tree keeps `sg13g2_buf_16`; smaller buffers were not tried there, since its clock slew was 125 of
  150 ps when that was decided (113.6 ps in release 1.6).
- Sign-off, the flow, the views and the flat sessions read the platform's standard cells (Liberty 0.1.3). The
  kit's own copy (0.1.4) reads hold about 0.035 ns worse at fast on the paths into the partitions.

The RTL changed after the first freeze (commit `2f7e576`) once, in commit `1b33108`: the register file's read path
(review row C1). The outlines stayed as frozen.

## Using the repository

You need the installed tools: `signoff` (the project's sign-off tool), OpenROAD-flow-scripts with OpenROAD
and Yosys, Verilator, Icarus Verilog, OpenSTA, KLayout with its Python module, and the IHP SG13G2 PDK. The
Murphi models need the Debian package `rumur`. Each flow step runs through `scripts/fixed_run.sh`, which needs
`unshare`, `mount` and `setarch` (util-linux) and the right to make a mount namespace (root): the step sees the
checkout and the build folder at `/tmp/cesena_ulf_flow`, with a fixed environment and address randomization off,
since the top's clock tree step otherwise changes with the environment's size and the checkout's path
(`runs/cesena_ulf_09_repeatable_tree.rst`).

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants through `signoff`, the SPEF merge on its small case, the partition's flow through placement with its checks, and `signoff --early` on both levels |
| `make bench` | The testbench's eight runs in Verilator |
| `make receiver` | Every bench run's lane output decoded by a receiver written from the frame-format specification |
| `make model` | The Murphi models (not in CI) |
| `make LEVEL-STAGE` | One flow stage of `ulf_group` or `cesena_ulf` (synth, floorplan, gp, place, cts, route, final, eco, views) |
| `make signoff` | Both levels from a clean checkout to their final databases, `signoff` on each in order (recording `runs/signoff.csv`), the own checks, the generated timing documents and the cell account |
| `make checks` | The own checks: four-state reset simulation, scan shift, flat timing on one merged SPEF, views against flat, clock report, TopMetal2 spacing, utilization |
| `make checks-selftest` | Each own check run on a bad input, to see it fail |
| `make LEVEL-metal-eco ECO_EDITS=FILE` | A metal-only ECO of a level's final database from an edit file, into the flow variant `metal_eco`, described in the document "Metal-only ECO"; no stage of the flow |
| `make cell-account` | The cells that each stage adds at both levels, by source (also run by `make signoff`) |
| `make spare-table` | The spare cells of both levels by type, with their reach, each spare flop's clock leaf, chain and reset, the revision's ID cells and a picture with the spares marked, in `build/checks/spare_table` (also run by `make signoff`) |
| `make base-digest` | A digest of each level's base layers (every layer ahead of Metal1 in the kit's layer properties) in its final GDS, against which a metal-only change is held |
| `make compare-builds OTHER=FOLDER` | Two builds of one commit compared stage by stage at both levels (DEF of every database, GDS, netlists and views), with a table in `build/checks/compare_builds` |
| `make port-launch` | The top's earliest launch into the partition's input pins at fast, after sign-off (also run by `make signoff`) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels into `build/handoff`, each checked against its database |

The flow's last stage, `eco`, is a scripted timing ECO on the routed database: it extracts the layout with
`signoff`, repairs it in each mode's constraints in turn and routes every changed net. Its database is each
level's final one.

`build/` holds every result and is never committed. The documents are in `doc/`: the specification, the
interface, the frame format, the design review, the protocol models, the verification plan, the integration
notes, the metal-only ECO, the partition budgets and the flat timing results. Run records are in `runs/`.
