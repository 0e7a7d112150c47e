# Conure-NSU

Conure-NSU is the neural deferred-shading unit of a mobile XR GPU. It takes
32x32-pixel tiles of G-buffer features from the rasterizer on a 128-bit
AXI4-Stream, runs a small MLP (16 INT8 inputs, two hidden layers of 16 with
ReLU, RGB and opacity outputs) on every pixel, and writes RGBA8 tiles with a
status record per tile to the L2 through a 128-bit AXI4 write master. It is
built in ASAP7 at 1.1 GHz in three levels: the feed partition `nsu_feed`, the
lane cluster `nsu_cluster` (hardened once, placed four times, one per pixel of
a 2x2 quad) and the top `conure_nsu`, with twelve 256x128 SRAMs.

![conure_nsu placed: four lane clusters, the feed (middle, south), the keep-out (pink) and the color SRAMs (east)](runs/conure_nsu_placed.png)

**Status: not signed off.** The design is at the trial-netlist stage: the
RTL, testbench, constraints and floorplans are in place, every level is placed
at full size on its designed floorplan, and the partitions have a first clock
tree. Nothing is routed, and `signoff` has run only its function checks and
its early checks. The figures below come from the RTL, bench and flow of commit
`290f029`; this README was added after it without changing them.

## Targets and measured results

Timing is at SS (0.63 V, 100 C) with 5% derates on cells and nets and 10%
on the SRAMs, whose only timing view is typical, so every figure on an SRAM
path is an estimate. Run names are those of `runs/runs.csv`.

| Item | Target | Measured | Run |
|---|---|---|---|
| Core clock, cluster | 909 ps, placed WNS no worse than about -45 ps | +67.6 ps placed (ideal clocks); +21.2 ps after the tree | 2026-12-22-cluster-place-2, 2026-12-22-cluster-cts-2 |
| Core clock, feed | as above | -20.6 ps placed (ideal clocks); -33.7 ps after the tree | 2026-12-22-feed-place-2, 2026-12-22-feed-cts-2 |
| Core and fabric clocks, top | as above | +93.6 ps placed, TNS 0, hold +40.3 ps, against the partitions' post-tree views | 2026-12-22-top-place-3 |
| Throughput | at most 50 cycles a quad at 16 lanes | 48.09 cycles a quad (91.5 Mpixel/s a unit) | `signoff` bench, run +test=workload |
| MAC lanes | 16 planned, 8 accepted | 16 | 2026-12-22-cluster-synth |
| Cells, cluster / feed / top own | 22,000 / 19,000 / 10,000 (estimates) | 24,695 / 17,267 / 13,264 at synthesis | 2026-12-22-cluster-synth, -feed-synth-2, -top-synth |
| Outline | about 1.4:1 | 324.0 x 231.1 um (1.40:1) | 2026-12-22-top-place-3 |
| Keep-out | about 4% of the die, between the northern clusters | 57.0 x 52.5 um, 4.0% | 2026-12-22-top-place-3 |
| Plain top channels | at most 12 um | 11.7 to 11.9 um; the gap between feed and keep-out is 12.2 um (open) | 2026-12-22-top-place-3 |
| Utilization, cluster / feed | 52% / 50% on the routed database | 43.4% / 40.7% placed, before tree and repair | 2026-12-22-cluster-place-2, -feed-place-2 |
| SLVT share | at most 32% of cells | cluster 23.8%, feed 29.5%, top 35.9% placed (top open) | 2026-12-22-cluster-place-2, -feed-place-2, -top-place-3 |
| Spare cells | about 2% of cell area, every cell within 25 um | cluster 2.08%, 22.4 um; feed 2.16%, 21.0 um; top 19.9 um | 2026-12-22-cluster-place-2, -feed-place-2, -top-place-3 |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30, 18 of 20 | `signoff run signoff/conure_nsu.toml --only mutants` |
| Bench | every run passes | 12 of 12 runs, 15.6 s together | `signoff` bench on all three levels |
| Static IR drop | 2.4% top, 0.6% partition | not measured (nothing routed) | |
| Sign-off | SIGNOFF PASS at every level | not run beyond lock, design, bench, mutants and `--early` | |

## What is closed and what is open

Closed:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`),
  review table (`doc/design_review.rst`, R1 to R19) and integration notes.
- Bit-exact reference model with its own checks, and generated bench cases.
- RTL of all three levels at full size, 16 lanes, twelve SRAMs, with the
  requantizer's guard, LSB and sticky nets kept for the respin.
- Top-level testbench: twelve runs pass on the RTL, mutants pass.
- Constraints by mode, ORFS flow with hooks, Python floorplan generator,
  macro and pin placement by query, power grid, taps, spare groups; all three
  levels placed within 45 ps of the period at SS.
- `signoff run --only lock,design,bench` passes on every level, and
  `signoff run --early` gives SIGNOFF PARTIAL (its best verdict) on every level.
- CI (`.ci/run`, which runs `make ci`): passed in a clean clone with an empty
  HOME in 22 minutes on 8 threads.

Open:

- Nothing is routed; no level has GDS, and `signoff` has not run in full.
- Scan chains are not stitched (scan_out is tied low in the RTL); the shift
  mode is constrained but has no scan flops yet, and the floorplan check
  reports its chain item as not run.
- The feed misses by 33.7 ps after its clock tree. Every failing path starts
  at `rst_core_n`, which reaches about 3,000 flops and the clock gates' enables
  straight from the port; a reset register at the partition's port is the
  planned fix.
- The top's SLVT share is 35.9% at placement, over 32%.
- The gap between the feed and the keep-out is 12.2 um, over the 12 um
  channel limit, and the floorplan check does not measure it yet.
- The top's global placement runs without timing and routability modes,
  after GPL-0305 in those modes.
- Hold at the fast corner, the top's clock tree, coverage, gate-level
  simulation, the four-state reset simulation, the requantizer reserve
  timing script, the SLVT and spare scripts and the IR drop are not run.
- Mutants that survive (the bench cannot see them at the ports): a view-unit
  bit proven irrelevant by arithmetic but not by the tool, a bias clock gate
  with an inverted clock, the reset synchronizer's test_mode bypass inverted,
  the reset controller releasing the core early, and a requantizer valid
  stuck at 1.
- The cell counts are off their estimates: the cluster is 12% over (814 more
  flops than planned account for part of it) and the top's own logic is 33%
  over, which is not explained yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `nsu_sigmoid_table.sv` is generated by `scripts/gen_sigmoid.py` |
| `tb/` | top-level self-checking testbench; `tb/models/` holds behavioural models of the SRAM and clock gate for the project's own simulations |
| `model/` | bit-exact reference model in Python, its checks and the generator of `tests/cases/` |
| `tests/` | generated bench cases, unit benches of the three levels |
| `doc/` | specification, interface, review table, integration notes |
| `flow/` | constraints by mode, ORFS configuration per level, Tcl hooks, floorplan generator |
| `signoff/` | sign-off configuration per level and the locked limits |
| `designs/`, `design.json` | design descriptions of the partitions and the top |
| `runs/` | table of runs, run records and layout pictures |

## Tools

The project needs the machine's EDA set: `signoff` (the project's sign-off
command, version 1.6), OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, OpenROAD, Yosys (with its built-in `read_slang`), Verilator 5,
Icarus Verilog and Python 3. Only `signoff`'s verdict counts as sign-off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: generated files, model checks, `signoff run --only lock,design,bench` on every level with mutants at the top, the cluster through global placement with the flow's checks, the floorplan check, and `signoff run --early` on every level |
| `make bench` | every run of the top-level testbench in Verilator |
| `make model-test` | the reference model's own checks |
| `make cluster-place`, `make feed-place`, `make top-place` | a level through detailed placement (`-synth`, `-floorplan` for earlier stages) |

`build/` holds every generated file and may be a link to a cache folder.
