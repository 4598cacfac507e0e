# Cesena-ULF

Cesena-ULF is the uplink framer of a tracker readout ASIC in IHP SG13G2. It takes 24-bit hits from 64
front-end channels, buffers and packs them in four hardened partitions (`ulf_group`), merges them into
frames at the top (`cesena_ulf`), interleaves the frames through SRAM and sends them on four 64b/66b lanes at
8.8 Gb/s, with a word clock of 133.33 MHz. Every lane block also carries an 8-bit trigger field of its
partition at a fixed latency of seven cycles. The design holds 15 two-port 256x32 SRAMs.

<img src="runs/images/cesena_ulf_3_place.png" width="480" alt="Placed top level with four partitions">

**The design is not signed off.** Both levels are placed with setup met at the slow corner. Routing, the
clock trees with the SRAM clock lead, and the sign-off runs of the layout are open (see Status).

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Word clock | 133.33 MHz (7.5 ns) | setup met after placement at both levels (slow corner) | `runs/ulf_group_01_placement.rst`, `runs/cesena_ulf_01_placement.rst` | `8acf2f3` |
| Sustained readout | 224 bits a cycle | 224.00 (528,320 data slots, all full) | bench `+test=workload` | `81fbd13` |
| Trigger latency | at most 7 cycles, constant | 7 in every block of every kind | bench `+test=workload` | `81fbd13` |
| Starting utilization | 53% | partition 52.9%, top 52.8% | `flow/outline.json` | `8acf2f3` |
| Channels between partitions | at most 30 um | 30.00 um | `scripts/utilization.py` | `8acf2f3` |
| Cells, partition | about 15,000 | 13,489 at synthesis (FIFO depth 4) | `runs/ulf_group_01_placement.rst` | `8acf2f3` |
| Cells, top's own logic | about 14,000 | 8,851 at synthesis | `runs/cesena_ulf_01_placement.rst` | `8acf2f3` |
| Coverage | 90% lines and branches | 99.4% lines, 99.2% branches | `signoff --only coverage` | `81fbd13` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 (3 survivors no port shows, `doc/verification.rst`) | `signoff --only mutants` | `c111271` |
| Static IR drop | 3% a rail (1.0% partition, 2.0% top) | not measured yet | | |
| Flat timing, both levels | slack not negative | not run on a routed layout yet | | |

## Status

Closed: the specification, interface and frame-format documents, the reference model, the RTL of both
levels, the testbench (eight runs, all passing, 14 s), coverage, mutants, Murphi models of the credit loop and
the interleaver pipelines, constraints for the three modes at both levels, and placement of both levels.

Open: clock trees with the SRAM clock lead of 1.2 ns, routing, GDS, the sign-off runs of the layout, IR drop,
flat timing with extracted parasitics, and the hand-off views. The RTL is not frozen.

## Using the repository

You need the installed tools: `signoff` (the project's sign-off tool), OpenROAD-flow-scripts with OpenROAD
and Yosys, Verilator, Icarus Verilog, OpenSTA, KLayout with its Python module, and the IHP SG13G2 PDK. The
Murphi models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants through `signoff`, the partition's flow through placement with its checks, and `signoff --early` on both levels |
| `make bench` | The testbench's eight runs in Verilator |
| `make model` | The Murphi models (not in CI) |
| `make LEVEL-STAGE` | One flow stage of `ulf_group` or `cesena_ulf` (synth, floorplan, gp, place, cts, route, final, views) |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff` on each, and the own checks |
| `make checks` | The own checks: four-state reset simulation, scan shift, flat timing, clock report, TopMetal2 spacing, utilization |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC into `build/handoff` |

`build/` holds every result and is never committed. The documents are in `doc/`: the specification, the
interface, the frame format, the design review, the protocol models and the integration notes. Run records
are in `runs/`.
