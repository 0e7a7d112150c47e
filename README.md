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

**Status: release 1.0. Both steppings are signed off from one clean
checkout.** `make -j4 release` (`make signoff` with `--release` on every
sign-off run) from a clean checkout of `1a77a9d`, with an empty build folder
and HOME, rebuilt every level of both steppings from its sources and gave
SIGNOFF PASS with the release bars at all five configurations (nsu_cluster,
nsu_feed, conure_nsu, nsu_cluster_respin, conure_nsu_respin), each with
`record` passing against `runs/signoff.csv`; every own check and respin
check passed in the same run, and it built the hand-off views of both
steppings (`runs/2026-12-24-clean-release.rst`, run
2026-12-24-clean-release-3). The respin changes the requantizer's rounding
to half to even and adds the sticky saturation flag in bit 4 of the status
record, on spare cells only (cluster 1 + 3 spare gates, top 26), with
placement, clock tree, pins and every layer below M1 unchanged (frozen check,
GDS comparison of the cluster and the merged top). `signoff/pending` is
empty.

The figures below come from the RTL of `827ae54`, the partitions built with
the flow of `4c945ae` (fifth pass, `runs/2026-12-23-fifth-pass.rst`) and the
top built with the flow of `c63688e` up to routing and finished through the
repair stage of `ca2970e` (sixth pass, `runs/2026-12-24-sixth-pass.rst`).
The respin's top comes from the patches of `a830bcd` and the respin scripts of
`1a77a9d` (`runs/2026-12-24-respin-top-8.rst`). The flow of this commit builds the same
databases.

## Release 1.0

Release 1.0 is the commit that marks it in this README; its sources, flow and
sign-off configurations are those of `1a77a9d`, on which the release run
ran (`make -j4 release` from a clean checkout, 2026-12-24-clean-release-3,
`runs/2026-12-24-clean-release.rst`). The commits after `1a77a9d` change
records and documents, add `make scan-sim-respin` (run on the release run's
databases: 13 chains pass) and write the respin top's hand-off SDC in a
session with the respin cluster's views (the same SDC files, byte for byte).
After the release, the documents' reset and stream rules were corrected
without a design change (`runs/2026-12-25-reset-documents.rst`): the core_clk
period must be at most three fab_clk periods while a reset lasts.

Signed off, each by `signoff run --release` in the release run (SIGNOFF
PASS):

| Configuration | Checks | Setup | Hold |
|---|---|---|---|
| nsu_cluster | 29 | +11.6 ps | +2.6 ps |
| nsu_feed | 29 | +23.4 ps | +11.8 ps |
| conure_nsu | 30 | +6.5 ps | +3.6 ps |
| nsu_cluster_respin | 30 | +11.1 ps | +2.6 ps |
| conure_nsu_respin | 31 | +21.0 ps | +7.9 ps |

Passed in the same run: four-state reset simulation, layout checks of the
three levels, rounding reserve of both steppings, scan shift (2, 3 and 13
chains), flat timing of both steppings, pad feed points, the scripts'
self-tests, the respin's directed runs, the table of spares (byte-identical
to the committed one) and the GDS comparison below M1.

Not signed off, or resting on estimates:

- every figure on an SRAM path, and every power and IR figure, rests on the
  SRAM's typical-only timing view and is an estimate;
- hold margins are thin (+2.6 to +3.6 ps at FF at three configurations);
- during a reset the core_clk period must be at most three fab_clk periods
  (a rule of the integration; the design has no fix for it);
- the top's global route needs 12 extra iterations (cause read, not fixed);
- the testbench reports a false error on a long tile packet into an idle
  unit, and an RTL assertion stops shift-mode simulations from a random
  power-up state;
- mutants caught only by the unit benches count as survivors in sign-off.

## Targets and measured results

Timing is at SS (0.63 V, 100 C) with 5% derates on cells and nets and 10%
on the SRAMs, whose only timing view is typical, so every figure on an SRAM
path, and every power and IR figure, is an estimate.

| Item | Target | Measured | Run |
|---|---|---|---|
| Core clock, cluster | 909 ps, every mode and corner | +11.6 ps setup, +2.6 ps hold (FF), routed and extracted | `signoff run signoff/nsu_cluster.toml`, fifth pass |
| Core and fabric clocks, feed | 909 ps and 1250 ps | +23.4 ps setup, +11.8 ps hold | `signoff run signoff/nsu_feed.toml`, fifth pass |
| Top | as above | +6.5 ps setup (func), +161.8 ps (shift); hold +3.6 ps at FF | `signoff run signoff/conure_nsu.toml` (2026-12-24-top-signoff-6) |
| Flat timing, every level in place | as above | base: setup +6.5 ps (func), +161.8 ps (shift) at slow; hold +2.6 ps at fast (an SRAM path, estimate), +3.1 ps across the partition edges; respin: setup +17.5 ps (func), +164.9 ps (shift); hold +2.6 ps at fast (an SRAM path, estimate), +2.9 ps across the partition edges | `make flat-timing` (2026-12-24-flat-timing-6, same figures in the clean-checkout run of `d8ff620`); `make flat-timing-respin` (2026-12-24-flat-timing-respin-2) |
| Throughput | at most 50 cycles a quad at 16 lanes | 48.09 cycles a quad (91.5 Mpixel/s a unit) | `signoff` bench, +test=workload |
| MAC lanes | 16 planned, 8 accepted | 16 | 2026-12-22-cluster-synth |
| Cells, cluster / feed / top own | 22,000 / 19,000 / 10,000 (estimates) | 24,603 / 17,269 / 12,912 at synthesis; 28,425 / 20,236 / 17,783 routed with scan, repair and spares; 120,562 in all | `signoff` size; `make layout-check-LEVEL` (fifth pass; top sixth pass) |
| Outline | about 1.4:1 | 327.0 x 233.3 um (1.40:1), 76,288 um2; cluster 100.2 x 105.8 um, feed 58.3 x 158.8 um | `flow/floorplan.py --report`, `signoff` goals |
| Keep-out | about 4% of the die, between the northern clusters | 58.3 x 52.8 um, 4.0%, 12.0 um above the feed | `flow/floorplan.py --report` |
| Utilization, cluster / feed | 52% / 50% on the routed database, within 1 point | 52.4% / 49.3% | `make layout-check-cluster`, `-feed` (fifth pass) |
| SLVT share | at most 32% of cells | cluster 22.1%, feed 26.7%; top built from LVT and RVT alone | `make layout-check-LEVEL` (fifth pass) |
| Spare cells | about 2% of cell area, every cell within 25 um | cluster 1.76%, 20.6 um; feed 1.81%, 21.0 um; top 1.89%, 19.3 um | `make layout-check-LEVEL` (fifth pass; top sixth pass) |
| Delay cells | hold repair only: one load each, off clock and reset trees | 2,665 / 1,782 / 2,048 HB cells, each one load, none on a clock or reset tree; one at the top (hold2509) hangs on the core reset net and drives only the next scan flop's SI | `make layout-check-LEVEL` (fifth pass; top sixth pass) |
| Rounding reserve (respin change a) | 90 ps through the increment at SS | base: guard 404.0 ps, LSB 426.9 ps, sticky 424.5 ps; respin, through the spare OAI21: 367.1, 369.2, 364.1 ps (routed, extracted) | `make rq-reserve` (fifth pass), `make rq-reserve-respin` (respin-cluster-5) |
| Static IR drop | 0.6% a partition, 2.4% the top | cluster 0.18%, feed 0.32%; top 1.81% (VDD) and 1.79% (VSS) fed at the pads (estimates) | `signoff` ir (fifth pass; top 2026-12-24-top-signoff-6) |
| Power at SS | none set | cluster 17.1 mW, feed 12.7 mW, top 93.4 mW with the SRAMs' 87.3 mW of the fifth pass (estimates) | `signoff` power (fifth pass; top 2026-12-24-top-signoff-6) |
| Scan | full scan, chains in one domain and level | cluster 2 chains, feed 3, top 2 of its own plus 11 through the partitions; shift simulation passes through all 13 | `make scan-sim-LEVEL` (fifth pass; top sixth pass) |
| Coverage | 90% of lines and branches | 100% and 100% at every level | `signoff` coverage |
| Mutants | 26 of 30 and 14 of 20 | top 27 of 30, 18 of 20 (sixth pass); cluster 27 of 30, 17 of 20; feed 28 of 30, 18 of 20 | `signoff` mutants (fifth pass; top sixth pass) |
| Top global route | no extra iterations | 12 extra iterations to zero overflow (`runs/conure_nsu_congestion.png`) | 2026-12-24-top-route-7 |
| Respin spares | at most 30 a change and level | cluster: change (a) 1, change (b) 3; top: change (b) 26, one of them the scan link's hold buffer (`runs/respin_spares.rst`, from 2026-12-24-respin-top-8) | `make respin-cluster`, `respin-top`, `respin-spares` |
| Respin layers | only M1 and above change | cluster and top: frozen placement, clock tree, base layers, pins and outline unchanged; GDS equal to the base on all 17 layers below M1 (cluster) and on all 18 layers below M1 of the merged top | `signoff run signoff/nsu_cluster_respin.toml`, `conure_nsu_respin.toml` (frozen, respin-top-8); `make compare-gds` (respin-top-8) |
| Sign-off | SIGNOFF PASS at every level of both steppings | base: cluster, feed and top PASS; respin: cluster PASS, top PASS (setup +21.0 ps, hold +7.9 ps at FF); all five with `--release` in one clean-checkout run of `1a77a9d` | `make release`, 2026-12-24-clean-release-3 (`runs/2026-12-24-clean-release.rst`); `runs/signoff.csv`; `signoff/pending` is empty |

## RTL freeze

The RTL is frozen at commit `70291f7` (the files under `rtl/` as they stand
there). A later RTL change needs a reason from a report, a review finding or
a failing test, named in its commit and in `runs/`.

## What is closed and what is open

Closed:

- Specification, interface, review table and integration notes (`doc/`).
- Bit-exact reference model with its own checks, and generated bench cases.
- RTL of all three levels at full size, frozen at `70291f7` with one change
  since (`827ae54`, the core reset in test mode).
- Top-level testbench: every run passes on the RTL; coverage 100% of lines
  and branches at every level; mutants pass at every level, and the
  survivors that no port shows are argued in the review table.
- The base stepping from a clean checkout: `make -j3 signoff` from
  `d8ff620` gave SIGNOFF PASS at nsu_cluster, nsu_feed and conure_nsu and
  passed the base stepping's own checks, with the recorded figures.
- Both partitions: SIGNOFF PASS with `--record` on the fifth pass
  (`runs/signoff.csv`).
- The top: SIGNOFF PASS with `--record` on the sixth pass
  (2026-12-24-top-signoff-6, 29 checks): hold, the IR drop at the pads
  and the color buffer's data slew closed by the M8/M9 grid at a 10 um pitch,
  leaf splitting in the tree stage and the repair stage's driver upsizing.
- Flat timing: setup and hold in both modes at both corners
  (2026-12-24-flat-timing-6).
- The respin's cluster: SIGNOFF PASS (`signoff/nsu_cluster_respin.toml`,
  frozen placement, clock tree, base layers, pins and outline; equivalence
  with the patched RTL synthesized alone), 4 spare gates (change a: 1,
  change b: 3), GDS equal to the base below M1.
- The respin's top: SIGNOFF PASS with `--record`
  (2026-12-24-respin-top-8-signoff, 30 checks: frozen, equivalence with the
  patched RTL synthesized alone, DRC, LVS, gate simulation, mutants,
  levels), 26 spare gates for change b, GDS of the merged top equal to the
  base below M1.
- Flat timing of the respin stepping (`make flat-timing-respin`,
  2026-12-24-flat-timing-respin-2): setup +17.5 ps, hold +2.6 ps (an SRAM
  path, estimate), partition edges +2.9 ps. The scan link
  `u_distribution/gf_data[77]` to `wb_col[79]/SI`, -0.7 ps after
  respin-top-7, has a spare buffer (`runs/2026-12-24-respin-top-8.rst`).
- Scan shift of the respin stepping (`make scan-sim-respin`, part of
  `make respin-checks` from `4118f5b` on): all 13 chains shift
  through the respin cluster and top with the base feed, every length as in
  the base (run on the respin-top-8 databases).
- Own checks, each seen to fail on a bad input: four-state reset simulation
  (`make xprop`), layout checks (`make layout-check-LEVEL`; cluster and feed
  PASS on the fifth pass, the top on the sixth), rounding reserve
  (`make rq-reserve`, fifth pass; `make rq-reserve-respin`),
  scan shift simulation (`make scan-sim-LEVEL`, all three on the fifth
  pass), the GDS comparison below M1 (`scripts/compare_gds.py`), the respin
  design descriptions (`scripts/gen_respin_designs.py --check`). CI runs their
  self-tests.
- The respin's RTL patches with their directed runs (`make respin-bench`, 14
  runs pass; in the top's sign-off bench, which takes at most twelve runs,
  the halves and saturation cases run inside `+test=model`).
- `make handoff` builds the hand-off views (GDS, LEF, Liberty SS/TT/FF, each
  corner in a session of its own, netlist, SPEF SS/TT/FF, SDC func/shift):
  built for the base stepping's three levels (partitions of the fifth pass,
  top of the sixth) and the respin's three levels (the top from
  2026-12-24-respin-top-8). The respin top's SDC is written in a session
  with the respin cluster's views (up to `4118f5b` it loaded the base
  cluster's Liberty; both write the same SDC files, compared byte for byte on
  respin-top-8).
- Release 1.0: `make -j4 release` from a clean checkout of `1a77a9d`
  (2026-12-24-clean-release-3) gave SIGNOFF PASS with the release bars at
  all five configurations and passed every own and respin check; the respin
  top it built is byte-identical (netlist, DEF) to respin-top-8. Earlier
  clean runs: `a830bcd` stopped in both partitions' floorplan (ORFS's make
  ran its rules in parallel; now `-j1`); `d8ff620` passed the base stepping
  and was ended with its session before the respin's sign-off runs.

- Reset and stream rules of the documents, corrected after release 1.0 with
  the design unchanged: the core_clk limit during a reset, s_axis_tready
  within 5 fab_clk edges of core_rst_n falling, the drain's AW, bready and
  WLAST rules, lost tiles, the release time (at most 20 fab_clk plus 8
  core_clk cycles), the reset length at other clocks, the stream packet time
  (about 771 fab_clk cycles), the output order and leaving shift mode.
  Directed runs of a scratch copy of the testbench gave the figures
  (`runs/2026-12-25-reset-documents.rst`); that copy is not in the
  repository.
- The drain's AW and bready rules and the lost tiles, corrected again for a
  core reset that falls while s_axis_tready is low for flow control: AW
  requests raised within 4 fab_clk edges of core_rst_n falling complete,
  m_axi_bready is high from the 5th edge, and a fab reset loses every tile
  whose status record had not been written. 24 directed runs of a scratch
  copy of the testbench (`runs/2026-12-25-drain-documents.rst`) agree; the
  4th-edge case with a metastable synchronizer rests on reading the RTL.

Open:

- The core_clk period must be at most three fab_clk periods during a reset,
  because the drain waits a fixed four fab_clk cycles for the core's last
  write; with a slower core_clk a late word went out as the next beat of the
  burst (from 5.4 fab_clk periods on in `runs/2026-12-25-reset-documents.rst`).
  The documents state the limit; a drain that waits for an acknowledge from
  the core would lift it (not done: the design stays that of release 1.0).
- Hold margins are thin: the top +3.6 ps at FF alone, +2.6 ps in flat
  timing (an SRAM path, an estimate); the cluster +2.6 ps alone; the respin
  top +7.9 ps at FF alone, +2.6 ps in flat timing (the clusters' SRAM path).
  Setup at the
  top is +6.5 ps after the repair stage's upsizing (+21.2 ps before it).
- The top's global route still needs 12 extra iterations. The overflow lies
  in horizontal bands across the feed (`runs/conure_nsu_congestion.png`),
  where the top routes horizontally on M6 alone; the wires there cross
  between the two channels beside the feed: mostly the broadcast buses
  `gf_data` and `wb_col` and nets of `u_distribution` and
  `u_quad_collector` (`runs/2026-12-24-sixth-pass.rst`). The cause is not
  fixed (a copy of the broadcast registers on each side of the feed, or M8
  for signals over the partitions, not tried).
- The top-level testbench expects a tile's status record only after the
  packet's `tlast`, so a long tile packet into an idle unit, whose record may
  come first, is reported as a false error; no committed run sends one
  (`+test=packets` queues its long tile behind others).
- The immediate assertion in `nsu_cluster` that a G-buffer bank is never
  filled and read in one cycle is guarded by the core resets alone, so an RTL
  simulation of shift mode from a random power-up state stops on it (15 of
  30 scratch runs); it checks nothing in hardware
  (`runs/2026-12-25-reset-documents.rst`).
- Mutants caught only by the project's unit benches (cluster 22, 104, 106;
  top 90, 106; feed 102) still count as survivors in sign-off, whose bench
  is the top-level testbench.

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
| `make signoff` | every level of both steppings from its sources to GDS (stages whose inputs kept their content are kept), `signoff run` on each level of both, the project's own checks, the respin's checks and the hand-off views |
| `make release` | `make signoff` with `--release` on every sign-off run (the release bars: nothing may be open) |
| `make bench` | every run of the top-level testbench in Verilator |
| `make cluster-final`, `feed-final`, `top-final` | a level to GDS (`-synth`, `-floorplan`, `-place`, `-cts`, `-route` for earlier stages); `cluster-abstract`, `feed-abstract` write the partitions' views |
| `make respin-cluster`, `respin-top`, `respin-synth-cluster`, `respin-synth-top`, `respin-spares`, `compare-gds` | the metal-only respin on the routed base databases, the patched RTL synthesized alone for equivalence, the table of spares used, and the layers below M1 against the base |
| `make handoff` | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF per corner and SDC per mode of every level of both steppings, under `build/handoff/` |
| `make respin-bench` | the respin's patches in `eco/` applied to a copy of the sources, with the model, the cluster unit bench and the testbench on it (`respin-selftest` shows them failing on the base RTL) |
| `make xprop`, `layout-check-LEVEL`, `rq-reserve`, `scan-sim-LEVEL`, `flat-timing`; `rq-reserve-respin`, `scan-sim-respin`, `flat-timing-respin` on the respin stepping | the project's own checks (`scripts-selftest`, `scan-selftest` show them failing on bad inputs) |

`build/` holds every generated file and may be a link to a cache folder.
