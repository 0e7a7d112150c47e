# Conure-NSU

Conure-NSU is the neural deferred-shading unit of a mobile XR GPU. It takes
32x32-pixel tiles of G-buffer features from the rasterizer on a 128-bit
AXI4-Stream, runs a small MLP (16 INT8 inputs, two hidden layers of 16 with
ReLU, RGB and opacity outputs) on every pixel, and writes RGBA8 tiles with a
status record per tile to the L2 through a 128-bit AXI4 write master. It is
built in ASAP7 at 1.1 GHz in three levels: the feed partition `nsu_feed`, the
lane cluster `nsu_cluster` (hardened once, placed four times, one per pixel of
a 2x2 quad) and the top `conure_nsu`, with twelve 256x128 SRAMs.

![conure_nsu routed: four lane clusters, the feed (middle, south), the keep-out (pink), the color SRAMs (east) and the top's own cells in the channels](runs/conure_nsu_routed.png)

**Status: not signed off.** `nsu_cluster` gives SIGNOFF PASS (third routed
pass, 2026-12-23-cluster-route-3). `nsu_feed` passes 26 checks after a Vt-swap
repair on its routed database; 9 pins at FF are up to 4.5 ps over the slew
limit on one net. The top's third pass (2026-12-23-top-route-3 and top-eco-1)
passes functional setup and hold, port skew and every slew and load limit; a
shift-mode bound on the core reset misses by 88.1 ps and 5 spare flops' clock
pins have too much slew. Every miss stands in `signoff/pending`. The run
record "Third pass: slew margins, clock layers and Vt-swap repairs"
(`runs/2026-12-23-third-pass.rst`) has the figures; the earlier records have
the first two passes. The third-pass databases were built from the RTL of
`70291f7` and the flow of this commit, except that the top's tree was built
before `flow/scripts/branch_sinks.tcl` was added after it. The tables below
still give second-pass figures where no third-pass figure is named.

## Targets and measured results

Timing is at SS (0.63 V, 100 C) with 5% derates on cells and nets and 10%
on the SRAMs, whose only timing view is typical, so every figure on an SRAM
path, and every power and IR figure, is an estimate.

| Item | Target | Measured | Run |
|---|---|---|---|
| Core clock, cluster | 909 ps, every mode and corner | +12.7 ps setup, +1.3 ps hold, routed and extracted | `signoff run signoff/nsu_cluster.toml` (2026-12-23-cluster-route-2) |
| Core and fabric clocks, feed | 909 ps and 1250 ps | +5.3 ps setup, +12.4 ps hold | `signoff run signoff/nsu_feed.toml` (2026-12-23-feed-route-2) |
| Top | as above | -158.6 ps setup (251 endpoints; worst `m_axi_awready` to `u_axi_master/awaddr[11]`), hold -1.1 ps (one spare scan link), shift mode -216.7 ps setup | `signoff run signoff/conure_nsu.toml` (2026-12-23-top-signoff-1) |
| Flat timing, every level in place | as above | setup -156.6 ps (func), -216.7 ps (shift) at slow; hold -9.4 ps at fast | `make flat-timing` (2026-12-23-flat-timing-1) |
| Throughput | at most 50 cycles a quad at 16 lanes | 48.09 cycles a quad (91.5 Mpixel/s a unit) | `signoff` bench, +test=workload |
| MAC lanes | 16 planned, 8 accepted | 16 | 2026-12-22-cluster-synth |
| Cells, cluster / feed / top own | 22,000 / 19,000 / 10,000 (estimates) | 24,586 / 17,265 / about 12,900 at synthesis; 28,034 / 20,490 placed with scan, repair and spares | `signoff` size and placement |
| Outline | about 1.4:1 | 324.0 x 231.1 um (1.40:1) | top floorplan |
| Keep-out | about 4% of the die, between the northern clusters | 57.0 x 52.8 um, 4.0%, 12.0 um above the feed | `flow/floorplan.py --report` |
| Utilization, cluster / feed | 52% / 50% on the routed database | 53.7% / 52.3% | `make layout-check-cluster`, `-feed` |
| SLVT share | at most 32% of cells | cluster 23.1%, feed 26.3% routed; top built from LVT and RVT alone | `make layout-check-cluster`, `-feed` |
| Spare cells | about 2% of cell area, every cell within 25 um | cluster 1.81%, 19.9 um; feed 1.80%, 20.9 um | `make layout-check-cluster`, `-feed` |
| Rounding reserve (respin change a) | 90 ps through the increment at SS | guard 400.0 ps, LSB 419.3 ps, sticky 419.7 ps (routed, extracted) | `make rq-reserve` |
| Static IR drop | 0.6% a partition, 2.4% the top | cluster 0.27%, feed 0.24%; top passes its 2.4% | `signoff` ir |
| Scan | full scan, chains in one domain and level | cluster 2 chains (1,555, 1,556), feed 3, top 2 of its own plus 11 through the partitions; shift simulation passes on every routed level, the top's 13 chains through the partitions included | `make scan-sim-LEVEL` |
| Coverage | 90% of lines and branches | 100% and 100% at every level | `signoff` coverage |
| Mutants | 26 of 30 and 14 of 20 | top 28 of 30, 18 of 20; cluster 27 of 30 (with its three runs); feed 28 of 30 | `signoff` mutants |
| Sign-off | SIGNOFF PASS at every level | partitions: all checks pass but electrical (slew) and record; top: 25 checks pass (DRC, LVS, IR, gate simulation and mutants among them); slack, clocks, electrical, levels and record fail | `signoff/pending` |

## RTL freeze

The RTL is frozen at commit `70291f7` (the files under `rtl/` as they stand
there). A later RTL change needs a reason from a report, a review finding or
a failing test, named in its commit and in `runs/`.

## What is closed and what is open

Closed:

- Specification, interface, review table and integration notes (`doc/`).
- Bit-exact reference model with its own checks, and generated bench cases.
- RTL of all three levels at full size, frozen; the partitions register their
  core reset at the port.
- Top-level testbench: twelve runs pass on the RTL; coverage 100% of lines
  and branches at every level; mutants pass at every level.
- Scan: flops swapped to the kit's scan flop and chains stitched by location
  by the flow's own scripts, one clock domain and one level a chain, spare
  flops included; the project's shift simulation passes through every chain
  of the routed partitions and fails on a cut or swapped chain.
- Clock trees at every level, the SRAMs' clock pins on the register tree;
  the top's tree balanced to the partitions' insertion delays.
- Partitions routed to GDS with no DRC error; their LEF and Liberty written
  for the slow, typical and fast corners, each in a session of its own.
- `signoff run` in full on both partitions: everything passes but the slew
  limit (cluster 18 pins, feed 1 pin, by up to 9 ps) and the record of figures.
- `signoff run` in full on the top: 25 checks pass, DRC and LVS among them.
- Flat timing across the hierarchy on every level's routed netlist and SPEF,
  and the top's scan shift simulation through its 13 chains, have run.
- Own checks, each seen to fail on a bad input: four-state reset simulation
  (`make xprop`), layout checks (`make layout-check-LEVEL`), rounding reserve
  (`make rq-reserve`), scan shift simulation (`make scan-sim-LEVEL`), flat
  timing (`make flat-timing`, needs the routed top).
- CI runs coverage at every level and mutants at the top.

Open:

- The top's timing: slack fails (-158.6 ps setup from the AXI ready inputs
  and the distribution stage, 251 endpoints carrying 467 hold buffers; shift
  mode -216.7 ps), clocks fail (port-register skew 67 ps against 45, clock
  slew 226 ps on 41 spare-flop clock pins at TT against 60), and electrical
  fails (163 pins over the slew limit at SS, worst 556 ps on the weight bus,
  2 over capacitance). Flat timing adds -153.6 ps on the weight bus into a
  cluster and -9.4 ps of hold at fast. The cause is the top's spread of
  clock arrivals and long nets on M2 and M3; the fixes (clock nets on M4 to
  M7, resistance-aware global routing, 20% slew margin) have been judged
  only at global route so far.
- Slew: the repair on the routed database (`make cluster-eco feed-eco`,
  `flow/scripts/eco_repair.tcl`) rerouted far more than it changed on its
  first runs and was stopped; the misses stand in `signoff/pending`.
- `runs/signoff.csv` is not recorded yet.
- Mutants that no port can show: bit 7 of a hidden byte after ReLU (always
  0), clock gates' reset enable stuck, requantizer valid stuck at 1 in reset,
  the bias clock gate with an inverted clock.
- The top's scan paths into the partitions are the longest at global route
  (-15.5 ps in functional mode): the partitions' scan ports now sit on their
  north edges while their chains start in the south.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `nsu_sigmoid_table.sv` is generated by `scripts/gen_sigmoid.py` |
| `tb/` | top-level self-checking testbench; `tb/models/` holds behavioural models of the SRAM and clock gate for the project's own simulations |
| `model/` | bit-exact reference model in Python, its checks and the generator of `tests/cases/` |
| `tests/` | bench cases, unit benches of the three levels, the four-state simulation (`tests/xprop`) and the scan shift simulation (`tests/scan`) |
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
| `make ci` | the test command: generated files, model checks, `signoff run --only lock,design,bench,coverage` on every level with mutants at the top, the cluster through global placement with the flow's checks, the floorplan and scan-chain check, and `signoff run --early` on every level |
| `make signoff` | every level from its sources to GDS (stages whose inputs kept their content are kept), `signoff run` on each level, and the project's own checks |
| `make bench` | every run of the top-level testbench in Verilator |
| `make cluster-final`, `feed-final`, `top-final` | a level to GDS (`-synth`, `-floorplan`, `-place`, `-cts`, `-route` for earlier stages); `cluster-abstract`, `feed-abstract` write the partitions' views |
| `make xprop`, `layout-check-LEVEL`, `rq-reserve`, `scan-sim-LEVEL`, `flat-timing` | the project's own checks (`scripts-selftest`, `scan-selftest` show them failing on bad inputs) |

`build/` holds every generated file and may be a link to a cache folder.
