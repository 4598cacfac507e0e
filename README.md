# Cesena-ULF

Cesena-ULF is the uplink framer of a tracker readout ASIC in IHP SG13G2. It takes 24-bit hits from 64
front-end channels, buffers and packs them in four hardened partitions (`ulf_group`), merges them into
frames at the top (`cesena_ulf`), interleaves the frames through SRAM and sends them on four 64b/66b lanes at
8.8 Gb/s, with a word clock of 133.33 MHz. Every lane block also carries an 8-bit trigger field of its
partition at a fixed latency of seven cycles. The design holds 15 two-port 256x32 SRAMs.

<img src="runs/images/release_1_9_cesena_ulf.png" width="480" alt="Routed top level with four partitions below the interleaver band">

**Release 1.9 is signed off at both levels.** `signoff` says SIGNOFF PASS for the partition `ulf_group` and for the
top `cesena_ulf`. `signoff/pending` holds one `tool:` row: sign-off's antenna check cannot see into the partitions
and SRAMs, and `make check-antenna` stands in for it (Known limits). The run's own checks passed: the four-state
reset simulation, the scan shift of all 20 chains, flat timing, the views against flat, the clock report, TopMetal2
spacing, the strict antenna count of both final GDS files, utilization, the cell account, the spare table and the
port launch, each run as its own command. The layout, cell and power figures below are release 1.9's
(`runs/release_1_9.rst`).

## Release 1.9

Release 1.9 has release 1.8's RTL and both levels laid out with antenna diodes at the hardened blocks' pins.
Ahead of global routing the flow puts an `sg13g2_antennanp` just outside the macro at every partition input and
at every SRAM input that no tie cell drives, and one beside every gate that a partition output drives; each ECO
route does the same for the gates that its repair added (`flow/common/macro_diodes.tcl`). With those of the
flow's antenna repair, the final layouts hold 369 antenna diodes in the partition and 4,218 at the top.
`make check-antenna` runs the kit's antenna deck on each final GDS with the partitions' and SRAMs' contents,
changed at run time so that a diode or a driver protects a net at a layer only where that layer or those below
join it. It finds no net over the rule's ratio of 200 in release 1.9's partition GDS or top GDS. The top's ECO keeps
its global routing off the SRAMs on Metal4, Metal5 and TopMetal1. The partition bench `ulf_group_tb` drives
`ulf_group` at its own pins with a model of the top's receive FIFO and checks the readout credit loop: no more
words than its four starting credits and the credits returned to it, a word for each credit returned, no word into
a full FIFO, every record in order with its tag, and every hit a record or a counted loss (`doc/verification.rst`,
section "Partition bench"). The run is recorded in `runs/release_1_9.rst`.

```
SIGNOFF PASS ulf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS cesena_ulf: 30 passed; not applicable: frozen, rebuilt, faults, record
```

## Release 1.8

Release 1.8 mends three RTL defects and lays both levels out again. A memory test stopped after its last March
operation no longer raises `mbist_done`, a test stopped within its first four cycles no longer lets the partitions'
derandomizer SRAMs work next to the rise of `BIST_EN`, and a lone head's wait counts cycles of `clk_word` from its
hit's arrival, whatever the bunch resets. The bench has three runs more, `mbist_stop`, `mbist_pulse` and
`bunch_wait`, which fail on the RTL before the mend. The partition holds one 8-bit register a channel more, and its
starting utilization at the frozen outline is 0.536 (0.529 before). The top's ECO now routes with 64 passes and
keeps Metal4 over the SRAMs out of its global routing, and it stops on any router violation that it leaves,
where release 1.7.1's only warned. Release 1.8 keeps the spare cells, their scan buffers and the ID cells of
release 1.7.1 (`doc/integration.rst`, section "Spare cells and the revision"), and `ULF_ID` still reads `0xCE51`.
The run is recorded in `runs/release_1_8.rst`: a clean checkout and build folder, laid out from commit `696eb16`
and handed after the partition's routing to `make -k -j2 signoff` at `df4d01e`, which adds the bench runs and
documents and no flow input, then the top's ECO and sign-off again at `ca325b3` after the first top ECO stopped on
router violations.

```
SIGNOFF PASS ulf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS cesena_ulf: 30 passed; not applicable: frozen, rebuilt, faults, record
```

Releases:

| Release | Run at commit | Tag, on commit | Record | Sign-off |
|---|---|---|---|---|
| 1.9 | partition `70411d5`, top's ECO `18c441c` | `v1.9`, the commit of its record | `runs/release_1_9.rst` | both levels PASS; the first top ECO was stopped with 3 shorts over SRAM 3 and ran again with the SRAMs kept out of its global routing |
| 1.8 | `df4d01e`, top's ECO at `ca325b3` | `v1.8`, the commit of its record | `runs/release_1_8.rst` | both levels PASS; the first top ECO stopped on 177 router violations over SRAM 3 and ran again with 64 passes |
| 1.7.1 | `50e518b` | none | `runs/release_1_7_1.rst` | partition PASS, top FAIL: `routing`, `drc`, `lvs` on one net over SRAM 3 after the ECO's routing; not released |
| 1.7 | `4cd1c8e` | `v1.7`, `bde20ff` | `runs/release_1_7.rst` | both levels PASS; the spare table fails on two top spare flops that the flow upsized |
| 1.6 | `9fb655f` | `v1.6`, `be08e53` | `runs/release_1_6.rst` | both levels PASS; a first run at `42f54e7` failed the top's transition limit at one SRAM pin |
| 1.5 | `c38ccb0` | `v1.5`, `091ba29` | `runs/release_1_5.rst` | both levels PASS |
| 1.4 | `4db2478` | none | `runs/release_1_4.rst` | both levels PASS; a second build of its commit failed the top's clock slew at one pin |
| 1.3 | `baa7b9a` to `f5b3268` | none | `runs/release_1_3.rst` | partition PASS, top FAIL on one partition input's transition at fast (0.1686 ns against 0.16) |
| 1.2 | `d516b8d` | `v1.2`, `410915f` | `runs/release_1_2.rst` | both levels PASS |
| 1.1 | `38b4032` | `v1.1`, `ecaa3c9` | `runs/release_1_1.rst` | both levels PASS, with views whose check arcs carry no OCV derates and 0.06 ns of extra hold uncertainty at the partitions' inputs in the top's ECO |
| 1.0 | `102723a` | `v1.0`, `730d294` | `runs/release_1_0.rst` | partition PASS, top FAIL on hold at two scan data inputs (-0.041 ns) |

A clone of the repository carries no tags. Each tag's commit adds the release record, the README and the run's
generated documents to the run's commit. Release 1.7's record, README and generated documents follow its run
commit on main, with later fixes of two own checks (the flat sessions and the cell account) and of the metal-only
ECO stage, which no flow step runs (`runs/release_1_7.rst`).

## Targets and results

Every layout figure below comes from the release 1.9 run (`runs/release_1_9.rst`) and its sign-off reports.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Word clock, partition | 133.33 MHz (7.5 ns), slow and fast, every mode | setup +0.628 ns, hold +0.047 ns | signoff `slack` |
| Word clock, top | as above | setup +0.294 ns, hold +0.050 ns | signoff `slack` |
| Flat timing, both levels | slack not negative in func, shift, mbist at slow and fast | setup +0.294 ns, hold +0.050 ns | `make checks`, `doc/flat_timing.rst` |
| Clock uncertainty | setup 0.25 ns, hold 50 ps | 0.25 ns and 0.05 ns on every clock in every mode | signoff `sdc` |
| Port budgets | channel inputs 3.0 ns, lane outputs 3.4 ns, west inputs 3.75 ns, register port 40% of its period | as specified in every mode; partition ports from `doc/partition_budgets.rst` | signoff `sdc`, `slack` |
| Scan shift | 25 MHz | shift mode at 40 ns: setup +14.1 ns partition, +16.9 ns top, at slow; every chain shifts and captures | signoff `slack`, `make checks` (scan shift) |
| Sustained readout | 224 bits a cycle | 224.00 | signoff `bench`, `+test=workload` |
| Trigger latency | at most 7 cycles, constant | 7 in every block | signoff `bench` |
| Starting utilization | 53% | partition 53.60%, top 53.65% at the frozen outlines | `make checks` (utilization) |
| Channels between partitions | at most 30 um | 30.00 um, all three | `make checks` (utilization) |
| Die outline | 3,080.72 um x 2,060.72 um within 0.1% | 3080.72 um x 2060.72 um | signoff `goals` |
| Partition outline | 727.68 um x 1,417.50 um within 0.1% | 727.68 um x 1417.50 um | signoff `goals` |
| Port skew at port registers | sign-off's rule with macros: within 3% of the period or 0.5 ns of the mean, the larger, at every corner: `clk_word` 0.5 ns in func and mbist, 1.2 ns in shift; `clk_sc` 1.5 ns | `clk_word` at slow, top: 0.415 ns in func (the same in mbist), 0.617 ns in shift; partition: 0.235 ns in func, 0.260 ns in shift; `clk_sc` at the top: 0.013 ns | signoff `clocks` |
| Clock slew at typical | at most 150 ps | partition 108.5 ps, top 104.3 ps | signoff `clocks` |
| Static IR drop | 3% a rail (1.0% partition, 2.0% top) | partition 0.055%, top 0.531% | signoff `ir` |
| DRC and LVS | clean, no waiver | 0 markers at both levels, LVS pass | signoff `drc`, `lvs` |
| Coverage | 90% lines and branches | top draw 100% lines, 99.6% branches; partition draw 100% and 98.5% | signoff `coverage` |
| Antennas | the kit's antenna rule (ratio 200), no waiver | no net over it in the routed databases at both levels; by the stricter count of each final GDS with the partitions' and SRAMs' contents, no net over it at either level (Known limits) | signoff `antenna`, `make check-antenna` |
| Power, sustained workload | reported | partition 41.8 mW, top 277.5 mW (typical) | signoff `power` |
| Spare cells | a metal-only fix | partition 391 (2.01% of placed cells), top 446 (2.38%) | `make spare-table` |
| Two builds of one commit | equal databases | not run on release 1.9; release 1.7's two builds: 72 of 72 stages equal at both levels | `make compare-builds` |

## Cells

Cells at synthesis and as placed in the final databases (`scripts/cell_counts.py`, and by source
`make cell-account`), releases 1.2 to 1.9. Buffers include port buffers, fanout and slew repair, SRAM pin
buffers, the clock tree and hold and delay cells. Spares and their tie cells are counted apart from the functional
cells, and the top's tie cells include the revision's eight ID cells from release 1.7. Antenna diodes, fill, decap
and taps are not counted. The whole design counts the partition four times, against the roughly 74,000 cells that
the requirements expect. The partition of releases 1.4 to 1.6 is release 1.3's layout.

| Level | Release | Stage | Logic | Flip-flops | Buffers and delay cells | Tie cells | Spares | Spare ties and scan buffers | Cells |
|---|---|---|---|---|---|---|---|---|---|
| `ulf_group` | 1.2 | synthesis | 7,544 | 3,761 | 2,180 | 2 | 0 | 0 | 13,487 |
| `ulf_group` | 1.2 | placed | 7,544 | 3,761 | 6,934 | 3,274 | 0 | 0 | 21,513 |
| `ulf_group` | 1.3 to 1.6 | synthesis | 7,544 | 3,761 | 2,180 | 2 | 0 | 0 | 13,487 |
| `ulf_group` | 1.3 to 1.6 | placed | 7,544 | 3,761 | 6,973 | 762 | 0 | 0 | 19,040 |
| `ulf_group` | 1.7 | synthesis | 7,544 | 3,761 | 2,180 | 2 | 0 | 0 | 13,487 |
| `ulf_group` | 1.7 | placed | 7,544 | 3,761 | 6,758 | 770 | 391 | 115 | 19,339 |
| `ulf_group` | 1.8 | synthesis | 7,356 | 3,902 | 2,160 | 2 | 0 | 0 | 13,420 |
| `ulf_group` | 1.8 | placed | 7,356 | 3,902 | 6,834 | 791 | 391 | 161 | 19,435 |
| `ulf_group` | 1.9 | synthesis | 7,356 | 3,902 | 2,160 | 2 | 0 | 0 | 13,420 |
| `ulf_group` | 1.9 | placed | 7,356 | 3,902 | 6,837 | 791 | 391 | 161 | 19,438 |
| `cesena_ulf` | 1.2 | synthesis | 4,479 | 3,282 | 1,331 | 2 | 0 | 0 | 9,094 |
| `cesena_ulf` | 1.2 | placed | 4,479 | 3,282 | 8,703 | 3,169 | 0 | 0 | 19,633 |
| `cesena_ulf` | 1.3 | synthesis | 4,479 | 3,282 | 1,331 | 2 | 0 | 0 | 9,094 |
| `cesena_ulf` | 1.3 | placed | 4,479 | 3,282 | 8,492 | 1,522 | 0 | 0 | 17,775 |
| `cesena_ulf` | 1.4 | synthesis | 4,479 | 3,282 | 1,331 | 2 | 0 | 0 | 9,094 |
| `cesena_ulf` | 1.4 | placed | 4,479 | 3,282 | 8,524 | 1,520 | 0 | 0 | 17,805 |
| `cesena_ulf` | 1.5 | synthesis | 4,479 | 3,282 | 1,331 | 2 | 0 | 0 | 9,094 |
| `cesena_ulf` | 1.5 | placed | 4,479 | 3,282 | 8,529 | 1,520 | 0 | 0 | 17,810 |
| `cesena_ulf` | 1.6 | synthesis | 4,479 | 3,282 | 1,331 | 2 | 0 | 0 | 9,094 |
| `cesena_ulf` | 1.6 | placed | 4,479 | 3,282 | 8,582 | 1,515 | 0 | 0 | 17,858 |
| `cesena_ulf` | 1.7 | synthesis | 4,515 | 3,282 | 1,307 | 10 | 0 | 0 | 9,114 |
| `cesena_ulf` | 1.7 | placed | 4,515 | 3,282 | 8,738 | 1,538 | 412 | 121 | 18,606 |
| `cesena_ulf` | 1.8 | synthesis | 4,487 | 3,282 | 1,340 | 10 | 0 | 0 | 9,119 |
| `cesena_ulf` | 1.8 | placed | 4,487 | 3,282 | 8,865 | 1,542 | 446 | 187 | 18,809 |
| `cesena_ulf` | 1.9 | synthesis | 4,487 | 3,282 | 1,340 | 10 | 0 | 0 | 9,119 |
| `cesena_ulf` | 1.9 | placed | 4,487 | 3,282 | 8,816 | 1,535 | 446 | 187 | 18,753 |
| whole design | 1.2 | synthesis | | | | | | | 63,042 |
| whole design | 1.2 | placed | | | | | | | 105,685 |
| whole design | 1.3 | synthesis | | | | | | | 63,042 |
| whole design | 1.3 | placed | | | | | | | 93,935 |
| whole design | 1.4 | synthesis | | | | | | | 63,042 |
| whole design | 1.4 | placed | | | | | | | 93,965 |
| whole design | 1.5 | synthesis | | | | | | | 63,042 |
| whole design | 1.5 | placed | | | | | | | 93,970 |
| whole design | 1.6 | synthesis | | | | | | | 63,042 |
| whole design | 1.6 | placed | | | | | | | 94,018 |
| whole design | 1.7 | synthesis | | | | | | | 63,062 |
| whole design | 1.7 | placed | | | | | | | 95,962 |
| whole design | 1.8 | synthesis | | | | | | | 62,799 |
| whole design | 1.8 | placed | | | | | | | 96,549 |
| whole design | 1.9 | synthesis | | | | | | | 62,799 |
| whole design | 1.9 | placed | | | | | | | 96,505 |

Release 1.3 placed 93,935 cells against 105,685 in release 1.2. Shared tie cells took 11,695 of the 16,265 tie
cells (the ties of SRAM pins stay beside their macros), and the top's hold buffers fell from 818 to 325 once the
scan chains follow the clock tree. The partition's hold buffers stayed at about 610: those on scan data fell from
157 to 7, but those at its channel inputs rose with the measured launch (-0.03 ns), and 110 register-to-register
hold buffers appeared at global route (a clock net that the global router detoured, found in release 1.7). The top added about 250 buffers to meet the
partitions' input transition limits. Release 1.4 places 30 more cells at the top: 61 more hold buffers, since
the views now give the partitions' outputs as early as the top's clock makes them, and fewer fanout, slew and wire
buffers on another clock tree. Release 1.5 gives 4 more clock pins a buffer of their own and has 1 more hold
buffer. Release 1.6, laid out again at the top, places 48 more cells there: 59 more long-wire and 17 more slew
buffers, 12 fewer clock tree buffers, 13 fewer SRAM pin buffers, 12 fewer hold buffers and no clock pin with a
buffer of its own. Flip-flops behind a clock gate: 86.8% in a partition, 38.0% at the top. Release 1.7 adds 391 spares
with 115 tie cells to each partition and 412 with 121 to the top. Without them the partition places 18,833 cells,
207 fewer than release 1.6, since its clock nets now keep off Metal2 at global route and the repair there added 25
hold buffers where it had added 161. The top places 18,073, 215 more, of them 156 buffers on its new placement and
36 logic cells at synthesis, where the revision bits are no longer constants. The whole design places 95,962 cells
with the spares and 93,405 without. Release 1.8's partition synthesizes 141 flip-flops more (a wait
register of 8 bits a channel, the cycle counter and the collar's five samples of `mbist_en`) and 188 logic cells
fewer, since no FIFO selects its head's bunch any more. Release 1.7.1's scan buffers (one a spare flop) count with
the spare ties from release 1.8's rows on. The whole design places 96,549 cells with the spares and 93,708 without.
Release 1.9, with release 1.8's netlists, places 3 buffers more in the partition and, at the top, 49 buffers and 7
tie cells fewer. The whole design places 96,505 cells with the spares and 93,664 without.

Release 1.9's antenna diodes, those that the flow puts at the hardened blocks' pins and those of its antenna
repair, counted apart (`make cell-account`); sign-off's `placed_cells` counts them in:

| Level | Release | Cells placed | Antenna diodes | Cells placed with the diodes |
|---|---|---|---|---|
| `ulf_group` | 1.9 | 19,438 | 369 | 19,807 |
| `cesena_ulf` | 1.9 | 18,753 | 4,218 | 22,971 |
| whole design | 1.9 | 96,505 | 5,694 | 102,199 |

## Power

Sign-off's power on the sustained workload at typical, split as sign-off reports it. The top's figures include
its seven SRAMs, and its macro power also holds the four partitions, each at its own run's figure.

| Level | Release | Clock tree | Registers | Combinational | SRAMs | Partitions | Leakage | Total |
|---|---|---|---|---|---|---|---|---|
| `ulf_group` | 1.2 | 13.0 | 13.4 | 4.3 | 14.8 | 0.0 | 0.007 | 45.5 |
| `ulf_group` | 1.3 to 1.6 | 7.9 | 13.4 | 4.6 | 14.8 | 0.0 | 0.006 | 40.6 |
| `ulf_group` | 1.7 | 8.4 | 13.8 | 4.4 | 14.8 | 0.0 | 0.006 | 41.3 |
| `ulf_group` | 1.8 | 8.8 | 14.1 | 4.1 | 14.8 | 0.0 | 0.006 | 41.8 |
| `ulf_group` | 1.9 | 8.8 | 14.1 | 4.1 | 14.8 | 0.0 | 0.006 | 41.8 |
| `cesena_ulf` | 1.2 | 25.1 | 19.9 | 8.0 | 56.5 | 182.1 | 0.008 | 291.7 |
| `cesena_ulf` | 1.3 | 24.6 | 20.0 | 7.4 | 56.5 | 162.5 | 0.007 | 271.0 |
| `cesena_ulf` | 1.4 | 24.8 | 20.1 | 7.3 | 56.5 | 162.5 | 0.007 | 271.2 |
| `cesena_ulf` | 1.5 | 24.8 | 20.2 | 7.3 | 56.5 | 162.5 | 0.007 | 271.3 |
| `cesena_ulf` | 1.6 | 24.4 | 20.1 | 7.5 | 56.5 | 162.5 | 0.007 | 270.9 |
| `cesena_ulf` | 1.7 | 25.6 | 20.2 | 7.8 | 56.5 | 165.2 | 0.008 | 275.2 |
| `cesena_ulf` | 1.8 | 26.2 | 20.5 | 7.7 | 56.5 | 167.3 | 0.008 | 278.1 |
| `cesena_ulf` | 1.9 | 25.4 | 20.5 | 7.8 | 56.5 | 167.3 | 0.008 | 277.5 |

## Known limits

- The views hold the top to each partition input's own transition limit, 95% of what the partition's constraints
  give at that pin, and the top's ECO buffers an input that passes 60% of it at slow or at fast, and in its second
  round at typical too. The worst input at fast reads 0.093 of its 0.156 ns in release 1.6.
- Up to release 1.5 the views were written from the flow's typical extraction at every corner, and the flat
  sessions lost the capacitance on the partition's port nodes where OpenSTA joined the two levels' SPEF files
  (`runs/cesena_ulf_11_view_extraction.rst`). Release 1.6's views read sign-off's extraction of their corner, and the
  flat sessions one merged SPEF. In release 1.9 the top reads setup +0.294 ns and hold +0.050 ns through the
  views, and the flat sessions the same on the same paths: setup from `u_bist_collar.expected[0]` to
  `B_BIST_DIN[30]` of interleaver SRAM 5 at slow, hold from `u_merge.row[44]` to
  `u_interleaver.g_sram[1].write_data_pin[12]` at fast. Through the fast
  view, hold behind the partition outputs reads at most 0.2 ps better than flat in release 1.6 and 0.0 ps in
  releases 1.7 to 1.9 (`make check-view-hold`); at the channel
  inputs the fast view reads worse than flat. Through the slow view, setup behind the partition outputs reads at
  most 13 ps better than flat on release 1.6's layouts, 19 ps on release 1.7's, at `scan_out[7]` with 1.68 ns of
  slack, where a weak partition driver sees a long top net, 11.7 ps on release 1.8's and 8.5 ps on release 1.9's
  (`make check-view-setup`, which allows 20 ps). At the 1,956 checked partition inputs the slow view reads setup 19 ps to 1.82 ns better than flat on release 1.7's build (median 30 ps), more where
  the top delivers a slower transition at the pin, and the most at `rst_word_n`, whose max-delay path ends at a
  check that takes the partition's clock latency. That comparison (`make check-view-setup-inputs`) fails on the
  builds of releases 1.6 and 1.7 and is kept out of `make checks` as a known miss: the views' check arcs do not
  follow the transition at the pin.
- The ECO's first round repairs transitions with `repair_design` on sign-off's parasitics of the routed layout, in
  which the nets that it makes have none; its second round resizes, on sign-off's extraction of the first round's
  routing, the drivers of pins over 80% of their limit (release 1.6's first run failed at one SRAM pin without it),
  and keeps a smaller size where a larger one would take a net into the cell over that margin or a slack below zero.
  The buffers that the second round adds at partition pins and register clock pins, and its hold buffers, have no
  parasitics until sign-off extracts them, and sign-off is the only check on them.
- The top's clock tree step orders some choices by memory address, so up to release 1.6 the top's tree changed with
  the environment's size and the checkout's path (`runs/cesena_ulf_09_repeatable_tree.rst`; release 1.6's two top
  builds gave clock slews of 113.6 and 83.5 ps). Each flow step now runs in a mount namespace at a fixed path with a
  fixed environment (`scripts/fixed_run.sh`), and two clean builds of release 1.7's commit from two checkout paths
  with environments of 1.4 and 41 kB gave equal databases at every stage of both levels (`runs/release_1_7.rst`).
  Another machine can still differ where its tools or their paths differ, which was not tried. Release 1.5's ECO
  bounds register clock pins at 0.15 ns at slow, a figure that restates sign-off's 150 ps limit at typical by hand,
  since that limit is the tool's own rule and in no file that the flow reads.
- The whole design holds 93,664 functional cells as placed in release 1.9 (96,505 with the spares, 102,199 with
  the antenna diodes too) against the 74,000 that the requirements expect. What holds it
  above: the fanout limit of 8, which sign-off keeps on every net, so the mode and scan enables and the wide
  decoded nets need buffer trees (about 11,400 buffers from placement); one buffer at each switching port, which
  sign-off wants (4,300 with the 1,600 channel pins); the SRAM pin buffers (2,560); and the hold buffers at the
  partitions' input ports, which the top's measured launch still needs (about 490 a partition).
- The partition's setup margin is +0.628 ns in release 1.9, against +0.606 ns in release 1.8, +0.458 ns in
  release 1.7 and +0.926 ns in release 1.2. Its worst path runs from the input `mbist_read` into
  `u_bist_collar.bist_a_men[0]`, and its worst paths start at inputs, which carry 0.30 pF of top wire behind their
  drivers. Its clock slew at typical is 108.5 ps of 150, against 70.3 ps with the `sg13g2_buf_16` tree.
- The top's worst setup path in release 1.9 is the memory-test data broadcast from `u_bist_collar.expected[0]` to
  `B_BIST_DIN[30]` of interleaver SRAM 5 in func at slow (+0.294 ns), through a chain of 12 buffers. In release 1.8
  the worst ran from the input `scan_in[7]` to `u_group0`'s `scan_in[3]` (+0.328 ns), in release 1.7 from
  `u_bist_collar.expected[0]` to `A_BIST_DIN[31]` of interleaver SRAM 6 (+0.504 ns), and in release 1.6 from
  `u_sequencer.kind_valid[2]` to `g_lane[1].u_lane.payload[16]` (+0.828 ns).
- The top's clock tree keeps `sg13g2_buf_16`; smaller buffers were not tried there, since its clock slew was 125 of
  150 ps when that was decided (104.3 ps in release 1.9).
- The spare flops and their scan buffers can be marked `dont_touch` only after the ECO's last repair: held from
  the tree on, a flop stopped the top's repair after the tree with RSZ-3006, and a held scan buffer stopped the
  partition's hold repair with RSZ-3009, since the resizer fails rather than skip a net whose load pin or only load
  is held. Until then they are only fixed in place. Release 1.7's resizer upsized 2 of the top's spare flops on long
  scan links; since release 1.7.1 each spare flop drives its link through a buffer of its own beside it, which the
  flow may size and put hold buffers in front of, with free room to its right for a larger size. On release 1.7.1's
  run, whose top failed sign-off, `make spare-table` passed at both levels with every spare flop at its cell.
- Sign-off's extraction, and the flow's own, read one spare tie net of release 1.7.1's routed top as partly
  extracted, although its wires join every pin: the wire ordering left the tie's branch unjoined where it meets the
  others, and routing the net again from the same place gave the same wires. The ECO now takes the nets that
  sign-off's parasitics check of the routed layout names and moves the tie of each spare tie net to the nearest free
  place, so that its net is routed again (`scripts/partial_nets.py`, `ulf_move_partial_ties`). Release 1.8's routed
  partition had one such net, `ulf_spare_16_low_0`, and the ECO moved its tie by (0.96, -3.78) um. A functional net
  read so would not be mended: the ECO's second extraction would stop the flow on it.
- The timing ECO's routing stops the flow with FLW-0977 on any router violation that it leaves (since release 1.8;
  release 1.7.1's top ECO only warned, and sign-off then failed `routing`, `drc` and `lvs` on one net). Nets that
  the ECO splits or rebuilds across the interleaver SRAMs are the hard case: release 1.8's first top ECO stopped on
  177 violations over SRAM 3 with 12 passes, and the top's ECO now routes with 64. Metal4 over the SRAMs is taken
  out of the ECO's global routing, which alone did not keep the detailed router out of the gaps between the SRAMs'
  Metal4 supply pins (`runs/release_1_8.rst`). Release 1.9's first top ECO still kept three shorts on Metal5 over
  SRAM 3, so the top's ECO now also keeps Metal5 and TopMetal1 over the SRAMs out of its global routing
  (`ULF_ECO_SRAM_KEEPOUT`, `runs/release_1_9.rst`); the partition's keeps Metal4 alone. The top's metal-only ECO
  reads the same setting, and was not tried with it.
- Sign-off's `antenna` check runs check_antennas on the routed database, which sees a partition or an SRAM only
  through its abstract, so a net that crosses a macro's edge can break the kit's antenna rule in the GDS while the
  check passes. `signoff/pending` lists this as a `tool:` row, and `make check-antenna` stands in: the stricter
  count of each level's final GDS that the section "Release 1.9" describes, with the diodes that the flow puts at
  the macros' pins and what the count found. Ratios up to 220 may stand there against the limit of 200. The
  metal-only ECO adds no diode, so a spare gate that it joins to a partition output is seen only by the check.
- Antenna repair sets every cell on a net that it repairs to PLACED, so the flow fixes the spare and ID cells again
  after global and detailed routing and after each ECO routing step (2 cells in release 1.7's top). A spare moved by
  the repair's legalization in between would not be noticed; the spare table checks status and cell, not place.
- The metal-only ECO stage, its edit files in `tests/cases/` and its self-test (`make metal-eco-selftest`) are
  outside the build and CI, and release 1.8's layout was not tried with them. The revision trial last ran on
  release 1.7's top at commit `4cd1c8e` and on release 1.7.1's at `50e518b`, and the dry run on release 1.6's at
  `9fb655f` (`runs/cesena_ulf_13_metal_eco_trial.rst`).
- The metal-only ECO routes the changed nets incrementally, but the detailed router rips up other nets near its
  work: the revision trial changed 4 nets and rerouted 49 (`runs/release_1_7.rst`). Its result needs sign-off's
  timing as well as the layout checks, and the trial ran only `frozen`, `routing`, `antenna`, `drc` and `lvs`.
- Sign-off, the flow, the views and the flat sessions read the platform's standard cells (Liberty 0.1.3). The
  kit's own copy (0.1.4) reads hold about 0.035 ns worse at fast on the paths into the partitions.

The RTL changed after the first freeze (commit `2f7e576`) in four commits. `1b33108` gave the register file a
two-stage read path (review row C1). `295a743` changed the register file to take the revision of `ULF_ID` from
four ID cells, which it added. `07a4477` and `696eb16` mended three defects: a memory test stopped after its last
March operation still raised `mbist_done`, a test stopped within its first four cycles let the partitions' SRAMs
work next to the rise of `BIST_EN`, and a bunch reset held or hastened a lone head's wait, which now counts cycles
from the hit's arrival (review row R4). The outlines stayed as frozen.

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
| `make ci` | The test command: the partition bench, bench, coverage and mutants through `signoff`, the SPEF merge on its small case, the partition's flow through placement with its checks, and `signoff --early` on both levels |
| `make bench` | The testbench's eleven runs in Verilator |
| `make bench-group` | The partition bench's three runs of the readout credit loop at the partition's pins |
| `make receiver` | Every bench run's lane output decoded by a receiver written from the frame-format specification |
| `make model` | The Murphi models (not in CI) |
| `make LEVEL-STAGE` | One flow stage of `ulf_group` or `cesena_ulf` (synth, floorplan, gp, place, cts, route, final, eco, views) |
| `make signoff` | Both levels from a clean checkout to their final databases, `signoff` on each in order (recording `runs/signoff.csv`), the own checks, the generated timing documents and the cell account |
| `make checks` | The own checks: four-state reset simulation, scan shift, flat timing on one merged SPEF, views against flat, clock report, TopMetal2 spacing, antenna ratios of each final GDS with the macros' contents (`make check-antenna`, about 40 minutes), utilization |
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
