# Cesena-ULF

Cesena-ULF is the uplink framer of a tracker readout ASIC in IHP SG13G2. It takes 24-bit hits from 64
front-end channels, buffers and packs them in four hardened partitions (`ulf_group`), merges them into
frames at the top (`cesena_ulf`), interleaves the frames through SRAM and sends them on four 64b/66b lanes at
8.8 Gb/s, with a word clock of 133.33 MHz. Every lane block also carries an 8-bit trigger field of its
partition at a fixed latency of seven cycles. The design holds 15 two-port 256x32 SRAMs.

<img src="runs/images/cesena_ulf_6_final.png" width="480" alt="Routed top level with four partitions below the interleaver band">

**The design is not signed off.** Both levels are routed to GDS with no DRC marker and a clean LVS, and the
testbench, coverage, mutants and gate simulation pass. The partition's whole sign-off run says SIGNOFF OPEN
with one slew miss. Sign-off is open on slew and capacitance at a few pins
of both levels, on port skew and clock slew at the top, on one antenna net and one scan crossing at the top,
and on flat timing. `signoff/pending` lists every open item with its figure.

## Targets and results

Layout figures come from the sign-off runs recorded in `runs/` (`runs/ulf_group_06_eco.rst`,
`runs/cesena_ulf_03_route_signoff.rst`, `runs/cesena_ulf_04_timing_eco.rst`), made at commit `7d5eb94`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Word clock, partition | 133.33 MHz (7.5 ns), slow and fast, every mode | setup +0.074 ns, hold +0.023 ns | `ulf_group_06_eco` |
| Word clock, top | as above | base layout: setup -0.974 ns, hold -0.014 ns; ECO: met in every mode and corner | `cesena_ulf_03`, `cesena_ulf_04` |
| Flat timing, both levels | slack not negative | setup -1.102 ns (func, slow), hold -0.040 ns (fast), base top layout | `cesena_ulf_03_route_signoff` |
| Sustained readout | 224 bits a cycle | 224.00 (528,320 data slots, all full) | bench `+test=workload`, commit `81fbd13` |
| Trigger latency | at most 7 cycles, constant | 7 in every block of every kind | bench `+test=workload`, commit `81fbd13` |
| Starting utilization | 53% | partition 52.9%, top 52.8% | `flow/outline.json`, commit `8acf2f3` |
| Channels between partitions | at most 30 um | 30.00 um | `scripts/utilization.py`, commit `8acf2f3` |
| Static IR drop | 3% a rail (1.0% partition, 2.0% top) | partition 0.087%, top 0.51% | `ulf_group_06_eco`, `cesena_ulf_03` |
| SRAM clock lead | at least 1.2 ns at slow | partition 1.58 ns, top 2.15 ns | `ulf_group_02`, `cesena_ulf_02` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide, over 50 um | no violation (51 wide lines) | `cesena_ulf_03_route_signoff` |
| DRC and LVS | clean, no waiver | 0 markers, LVS pass, both levels | `ulf_group_06_eco`, `cesena_ulf_03` |
| Cells, partition | about 15,000 | 13,489 at synthesis (FIFO depth 4) | `ulf_group_01_placement` |
| Cells, top's own logic | about 14,000 | 8,851 at synthesis | `cesena_ulf_01_placement` |
| Coverage | 90% lines and branches | 99.4% lines, 99.2% branches | `signoff --only coverage`, commit `81fbd13` |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 17 of 20, partition 29 of 30 and 18 of 20 | `doc/verification.rst`, commit `ff884fd` |

Power on the sustained workload is 45.1 mW a partition and 279.9 mW for the whole top (typical corner).

## Status

Closed: the specification, interface and frame-format documents, the reference model, the RTL of both
levels, the testbench (eight runs, all passing, about 13 s), coverage, mutants, gate simulation, Murphi models of
the credit loop and the interleaver pipelines, constraints for the three modes at both levels, and both levels
routed to GDS with DRC and LVS clean.

**RTL freeze.** The RTL is frozen as of commit `2f7e576` (the last change to `rtl/`), and with it the outlines
that 53% starting utilization gives: a die of 3,080.72 um by 2,060.72 um and partitions of 727.68 um by
1,417.50 um.

Open, each in `signoff/pending`:

- Partition: one SRAM BIST input 5 ps over its slew limit after the ECO.
- Top: the base layout misses setup on one register-file path and hold on one shift path, which the timing ECO
  mends. On the ECO layout, 41 slew and 3 capacitance misses remain, because `repair_design` cannot buffer them
  (RSZ-0075), and one antenna net is at a ratio of 200.25 against 200.
- Top: port skew of 0.512 ns against 0.5 ns at one port register on the ECO layout (0.885 ns on the base
  layout, with clock slew of 196 ps against 150 ps at the typical corner, which the ECO mended).
- Top: scan chain 2 ends on slow-control registers, which the crossings check rejects. The fix
  (`flow/cesena_ulf/place_scan.tcl`) is written but the layout is not yet rebuilt from placement.
- The partition's clock lead path is longer than the single local branch that the plan assumes. Hold margins
  at the SRAM pins are still +0.857 ns at slow and +0.398 ns at fast.
- Flat timing across both levels fails by the figures above.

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
