# Cesena-ULF

Cesena-ULF is the uplink framer of a tracker readout ASIC in IHP SG13G2. It takes 24-bit hits from 64
front-end channels, buffers and packs them in four hardened partitions (`ulf_group`), merges them into
frames at the top (`cesena_ulf`), interleaves the frames through SRAM and sends them on four 64b/66b lanes at
8.8 Gb/s, with a word clock of 133.33 MHz. Every lane block also carries an 8-bit trigger field of its
partition at a fixed latency of seven cycles. The design holds 15 two-port 256x32 SRAMs.

<img src="runs/images/release_1_2_cesena_ulf.png" width="480" alt="Routed top level with four partitions below the interleaver band">

**Release 1.2 is signed off at both levels.** `signoff` says SIGNOFF PASS for the partition `ulf_group` and for the
top `cesena_ulf`, the flat sessions across both levels pass in every mode and corner, and `signoff/pending` is
empty.

## Release 1.2

Release 1.2 is the annotated tag `v1.2`. Its figures come from one run of `make -k -j2 signoff` and `make handoff`
from a clean checkout of commit `d516b8d` with an empty build folder, recorded in `runs/release_1_2.rst`. The tag
marks that commit with this README, the run's record, its generated documents, its layout pictures and its figures
in the integration notes added, and nothing else changed:

```
SIGNOFF PASS ulf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS cesena_ulf: 30 passed; not applicable: frozen, rebuilt, faults, record
```

Earlier releases:

| Tag | Record | Sign-off |
|---|---|---|
| `v1.1` | `runs/release_1_1.rst` | both levels PASS, with views whose check arcs carry no OCV derates and 0.06 ns of extra hold uncertainty at the partitions' inputs in the top's ECO |
| `v1.0` | `runs/release_1_0.rst` | partition PASS, top FAIL on hold at two scan data inputs (-0.041 ns) |

## Targets and results

Every layout figure below comes from the release 1.2 run, at commit `d516b8d`.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Word clock, partition | 133.33 MHz (7.5 ns), slow and fast, every mode | setup +0.926 ns, hold +0.023 ns | signoff `slack` |
| Word clock, top | as above | setup +0.900 ns, hold +0.008 ns | signoff `slack` |
| Flat timing, both levels | slack not negative in func, shift, mbist at slow and fast | setup +0.699 ns, hold +0.008 ns | `make checks`, `doc/flat_timing.rst` |
| Sustained readout | 224 bits a cycle | 224.00 | signoff `bench`, `+test=workload` |
| Trigger latency | at most 7 cycles, constant | 7 in every block | signoff `bench` |
| Die outline | 3,080.72 um x 2,060.72 um within 0.1% | 3080.72 um x 2060.72 um | signoff `goals` |
| Partition outline | 727.68 um x 1,417.50 um within 0.1% | 727.68 um x 1417.50 um | signoff `goals` |
| Port skew of `clk_word` at the top | at most 0.5 ns (with macros) | 0.434 ns at slow, 0.179 ns at fast | signoff `clocks` |
| Clock slew at typical | at most 150 ps | partition 70.3 ps, top 125.3 ps | signoff `clocks` |
| Static IR drop | 3% a rail (1.0% partition, 2.0% top) | partition 0.125%, top 0.534% | signoff `ir` |
| DRC and LVS | clean, no waiver | 0 and 0 markers, LVS pass | signoff `drc`, `lvs` |
| Coverage | 90% lines and branches | 99.4% lines, 99.2% branches | signoff `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | top 100% and 85% in control, partition 97% and 90% | signoff `mutants` |
| Power, sustained workload | reported | partition 45.5 mW, top 291.7 mW (typical) | signoff `power` |

## Cells

Cells at synthesis and as placed in the final databases of the release run (`scripts/cell_counts.py`). Buffers
include the clock tree, hold and delay cells, and tie cells are the `RESET_B` ties of flops without a reset.
The whole design counts the partition four times.

| Level | Stage | Logic | Flip-flops | Buffers and delay cells | Tie cells | Cells | Fill, decap, diodes | Macros |
|---|---|---|---|---|---|---|---|---|
| `ulf_group` | synthesis | 7,544 | 3,761 | 2,180 | 2 | 13,487 | 0 | 2 |
| `ulf_group` | placed | 7,544 | 3,761 | 6,934 | 3,274 | 21,513 | 34,860 | 2 |
| `cesena_ulf` | synthesis | 4,479 | 3,282 | 1,331 | 2 | 9,094 | 0 | 11 |
| `cesena_ulf` | placed | 4,479 | 3,282 | 8,703 | 3,169 | 19,633 | 43,808 | 11 |
| whole design | synthesis | | | | | 63,042 | | |
| whole design | placed | | | | | 105,685 | | |

## Known limits

- The whole design holds 63,042 cells at synthesis, against the 74,000 that the requirements expect, and 105,685
  as placed, of which 3,274 a partition and 3,169 at the top are the tie cells of flops without a reset.
- The top's thinnest margin is +0.008 ns, the removal check from `rst_sc_n` at the slow-control reset
  synchronizer in `shift` at fast. The ECO's hold repair does not treat removal checks.
- The partition's views lump its `clk_word` net on the pin, so the top reads hold at the partitions' inputs up to
  about 0.06 ns worse than flat timing does (`runs/cesena_ulf_08_view_arcs.rst`).
- Sign-off, the flow, the views and the flat sessions read the standard cells of the flow's platform (Liberty
  revision 0.1.3). The kit's own copy (revision 0.1.4) reads hold about 0.035 ns worse at fast on the paths into
  the partitions, and the flat sessions read it until release 1.1; no session of release 1.2 reads it.
- The partition's data inputs are timed with `sg13g2_buf_4` drivers, which give faster transitions than the
  slowest pins receive from the top (up to 0.75 ns at slow), so only the flat sessions time those pins with their
  real transitions.

The RTL changed after the first freeze (commit `2f7e576`) once, in commit `1b33108`: the register file's read path
(review row C1). The outlines stayed as frozen.

## Using the repository

You need the installed tools: `signoff` (the project's sign-off tool), OpenROAD-flow-scripts with OpenROAD
and Yosys, Verilator, Icarus Verilog, OpenSTA, KLayout with its Python module, and the IHP SG13G2 PDK. The
Murphi models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants through `signoff`, the partition's flow through placement with its checks, and `signoff --early` on both levels |
| `make bench` | The testbench's eight runs in Verilator |
| `make receiver` | Every bench run's lane output decoded by a receiver written from the frame-format specification |
| `make model` | The Murphi models (not in CI) |
| `make LEVEL-STAGE` | One flow stage of `ulf_group` or `cesena_ulf` (synth, floorplan, gp, place, cts, route, final, eco, views) |
| `make signoff` | Both levels from a clean checkout to their final databases, `signoff` on each in order (recording `runs/signoff.csv`), the own checks and the generated timing documents |
| `make checks` | The own checks: four-state reset simulation, scan shift, flat timing, clock report, TopMetal2 spacing, utilization |
| `make checks-selftest` | Each own check run on a bad input, to see it fail |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels into `build/handoff`, each checked against its database |

The flow's last stage, `eco`, is a scripted timing ECO on the routed database: it extracts the layout with
`signoff`, repairs it in each mode's constraints in turn and routes every changed net. Its database is each
level's final one.

`build/` holds every result and is never committed. The documents are in `doc/`: the specification, the
interface, the frame format, the design review, the protocol models, the verification plan, the integration
notes, the partition budgets and the flat timing results. Run records are in `runs/`.
