run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
2026-12-22-cluster-synth,nsu_cluster,synth,,,,,,3083.6,24695,16 lanes; 3070 flops; SLVT 28.3%; SRAMs not counted
2026-12-22-feed-synth-1,nsu_feed,synth,,,,,,2334.2,18223,3268 flops; SLVT 33.5%; SRAMs not counted
2026-12-22-cluster-place-1,nsu_cluster,place,20.5,0,5.9,,,3099.6,24727,ideal clocks; worst path scan_en to clock gate SE
2026-12-22-feed-place-1,nsu_feed,place,-444.4,-444.4,26.7,,,2370.9,18490,ideal clocks; only st_ready fails (combinational from rst_xfab_n); SLVT 26.6%
2026-12-22-ci-flow,nsu_cluster,global place,,,,,,,,CI checks pass; each detector seen failing once (2026-12-22-ci-flow-checks.rst)
2026-12-22-cluster-place-2,nsu_cluster,place,67.6,0,5.9,,,3108.5,24798,ideal clocks; scan_en budget 30%; rq_lsb and rq_sticky kept; SLVT 23.8%
2026-12-22-feed-synth-2,nsu_feed,synth,,,,,,2279.3,17267,new FIFO and view unit RTL; SLVT 36.4%
2026-12-22-feed-place-2,nsu_feed,place,-20.6,-222.1,14.3,,,2306.4,17596,ideal clocks; view unit terms and sequencer rq_layer; SLVT 29.5%
2026-12-22-top-synth,conure_nsu,synth,,,,,,1635.4,13264,own cells; 2195 flops; SLVT 39.6%; partitions and SRAMs not counted
2026-12-22-top-place-1,conure_nsu,place,-331.6,-56284.4,15.9,,,1651.7,12953,test_mode and reset bypass timed at the functional period
2026-12-22-top-place-2,conure_nsu,place,-394.3,-16060.8,-727.4,,,1742.8,13404,failures only at partition pins: views from pre-CTS partitions (680 ps model clock delay); own paths pass; SLVT 29.2%
2026-12-22-cluster-cts,nsu_cluster,cts,-212.1,-6714.6,,,,,,first tree; ORFS report before the POST_CTS SDC re-read; read again: -29.1 / -298.1 / hold +1.2 (rst_core_n to clock gate enables)
2026-12-22-feed-cts,nsu_feed,cts,-322.8,-60969.1,,,,,,first tree; ORFS report before the POST_CTS SDC re-read; read again: -50.4 / -367.5 / hold -4.2 (rst_core_n to clock gate enables)
2026-12-22-cluster-cts-2,nsu_cluster,cts,21.2,0,6.4,,,,,LVT clock gates; own buffer for their reset legs; hold margin 15 ps; propagated clocks; mean flop latency 288 ps
2026-12-22-feed-cts-2,nsu_feed,cts,-33.7,-527.1,10.8,,,,,as cluster-cts-2; all failures from rst_core_n (u_col_gate enable; sequencer and parser resets); core latency 300 ps; fab 218 ps
2026-12-22-top-place-3,conure_nsu,place,93.6,0,40.3,,,1750.1,13818,views from the partitions after CTS; wirelength-only global placement (GPL-0305 with timing and routability modes); worst own sigmoid path; SLVT 35.9%
2026-12-23-feed-route-1,nsu_feed,final,-1.1,-1.1,11.8,0,0,2925,,"scan; first routed pass; signoff: gatesim, ir (VSS 0.70%), electrical (scan_out buffers), slack failed"
2026-12-23-cluster-place-3,nsu_cluster,place,5.8,0,,,,3362.2,25020,scan flops; ideal clocks; worst path from the broadcast input register
2026-12-23-cluster-cts-3,nsu_cluster,cts,22.5,0,3.7,,,,,HB delay cells free: 876 hold buffers (about 4100 without); setup margin 15 ps; mean latency 273 ps
2026-12-23-feed-cts-3,nsu_feed,cts,14.1,0,2.0,,,,,HB delay cells free: 1426 hold buffers (2784 without); core latency 289 ps; fab 220 ps
2026-12-23-cluster-route-2,nsu_cluster,final,12.7,0,1.3,0,0,3790.4,28034,signoff run in full: electrical (18 slew pins at SS) and mutants (workload only) failed; IR 0.27%; 16.9 mW (SRAMs estimated)
2026-12-23-feed-route-2,nsu_feed,final,5.3,0,12.4,0,0,2923.8,20490,signoff run in full: electrical (1 slew pin) failed; IR 0.24%; 12.6 mW (SRAMs estimated)
2026-12-23-top-cts-1,conure_nsu,cts,-151.6,-1383.9,-71.2,,,,,views of the routed partitions; LVT and RVT only; clock-tree clusters within 40 um; mean latency core 552 ps fab 448 ps; worst setup on scan paths into the partitions
2026-12-23-top-route-1,conure_nsu,final,-158.6,-12040,-1.1,0,0,,,signoff slack/clocks/electrical fail (setup from m_axi_awready and the distribution stage; 163 slew pins; spare-flop clock slew); structure crossings sdc constrained exceptions pass
2026-12-23-top-signoff-1,conure_nsu,final,-158.6,-12040,-1.1,0,0,2294.7,,signoff run in full on top-route-1: 25 checks pass (drc lvs ir gatesim mutants among them); slack clocks electrical open; levels record fail
2026-12-23-flat-timing-1,conure_nsu,final,-156.6,-13381.7,-9.4,,,,,make flat-timing on every level's 6_final netlist and SPEF; slow/shift -216.7; weight bus into u_cluster_se -153.6 (its 556 ps slew)
2026-12-23-top-grt-2,conure_nsu,grt,15.4,0,0,0,,,,scratch build on the same partition views: clock nets on M4-M7; resistance-aware global route; slew and load margins 20%; no slew or cap violation in the flow report
2026-12-23-cluster-route-3,nsu_cluster,final,29.4,0,4.7,0,0,3789.4,27996,10% slew and load margin; frozen outline; SIGNOFF PASS (28 checks) on the second full run once the pending rows were removed; figures recorded in runs/signoff.csv
2026-12-23-feed-route-3,nsu_feed,final,-0.8,-0.8,12.3,0,0,2934.3,20589,10% slew and load margin; signoff: 25 pass; slack (one output 0.8 ps) and electrical (14 slew pins at FF up to 326.5 ps) fail; feed-eco run on it
2026-12-23-feed-eco-1,nsu_feed,eco,-102.0,-141.2,,0,0,,,repair on the routed feed with resizing and buffers: every net rerouted (33 min); a delay cell put in as a wire repeater; -102.0 ps in the flow's report; discarded (6_1_fill remade from 5_route)
2026-12-23-feed-eco-2,nsu_feed,eco,12.2,0,12.3,0,0,2934.3,20589,Vt swaps only (8 cells) on feed-route-3; signoff: 26 checks pass; electrical open (9 pins at FF up to 324.5 ps on one BUFx10 SLVT net of 60 loads)
2026-12-23-top-route-3,conure_nsu,final,-10.6,-10.6,6.4,0,0,,,"views of feed-route-3 and cluster-route-3; clock nets on M4-M7; resistance-aware global route (30 min, 0 overflow); slew and load margins 20%; flow report: 1 setup endpoint, 3 slew pins"
2026-12-23-top-eco-1,conure_nsu,eco,6.0,0,6.8,0,0,,,Vt swaps only (168 cells RVT to LVT) on top-route-3; flow report with no violation
2026-12-23-flat-timing-2,conure_nsu,final,6.0,0,3.9,,,,,make flat-timing on top-eco-1 with the third-pass partitions; slow/shift -88.1 on the core reset bound
2026-12-23-top-signoff-3,conure_nsu,final,-88.1,,6.8,0,0,2249.5,16419,signoff run in full on top-eco-1 (third pass): drc lvs ir (1.87%) power (91.9 mW; SRAMs estimated) and 22 more pass; slack (shift core reset bound -88.1 on 18 endpoints) and clocks (5 spare flop clock pins up to 156.3 ps at TT) open; electrical and record failed only on obsolete pending rows; levels open (feed)
2026-12-23-cluster-route-4,nsu_cluster,final,11.6,0,2.6,0,0,3859.4,28425,outline 100.224 x 105.84 um from measured growth; fanout limit 32; HB cells for hold repair alone and one load each; SIGNOFF PASS (28 checks); IR 0.18%; 17.1 mW (SRAMs estimated); utilization 52.4%
2026-12-23-feed-route-4,nsu_feed,final,23.4,0,11.8,0,0,2948.0,20236,outline 58.32 x 158.76 um; side pins at four tracks a pin; fanout limit 32 (the 60-load select split); HB cells for hold alone; Vt-swap stage found nothing to swap; SIGNOFF PASS (28 checks); IR 0.32%; 12.7 mW (SRAMs estimated); utilization 49.3%
2026-12-23-top-route-4,conure_nsu,final,11.5,0,6.2,0,0,2514.1,16712,views of cluster-route-4 and feed-route-4; core reset from the pins alone in test mode; HB cells for hold alone (one load each); two spare flops a group (2.05%); M6 and M7 derated 10%; global route still needed 11 extra iterations (13 before); 218 Vt swaps in the repair stage
2026-12-23-top-signoff-4,conure_nsu,final,11.0,0,6.2,0,0,2318.3,16712,signoff run in full with --record on top-route-4: 28 checks pass (drc lvs ir 1.85% power 92.7 mW estimated mutants levels slack with shift mode); clocks fail on port skew (spare_g03_sdfh_0_1 ends scan chain 11 on a leaf 53.1 ps off the mean; limit 45.5)
2026-12-23-flat-timing-3,conure_nsu,final,-83.5,-528.0,1.9,,,,,make flat-timing on top-route-4 and the fourth-pass partitions: slow/func setup -83.5 on 7 paths (wb_col bits from u_distribution into u_cluster_se and u_cluster_ne: 770 ps slew at the partition input and two HB4 hold cells there); slow/shift +101.8; hold +2.6 slow and +1.9 fast
2026-12-23-top-route-5,conure_nsu,final,3.7,0,-13.2,0,0,,,scratch build (build/flow_top5) on the fourth-pass partitions with a 320 ps input slew limit on their views; global route 12 extra iterations; 89 Vt swaps; port-register repair found nothing to move; flow report hold -13.2 ps at FF into the color SRAM u_color_0 (typical-only view); no sign-off run
2026-12-23-flat-timing-4,conure_nsu,final,14.2,0,-13.2,,,,,"make flat-timing on top-route-5: slow/func setup +14.2 (was -83.5), shift +141.0; partition-edge hold +4.0 at fast; hold -13.2 on top paths into the color SRAMs (estimate)"
2026-12-23-cluster-route-5,nsu_cluster,final,11.6,0,2.6,0,0,3859.4,28425,rebuilt from an empty build folder at 8 threads; every figure equals cluster-route-4; SIGNOFF PASS (28 checks) with --record
2026-12-23-feed-route-5,nsu_feed,final,23.4,0,11.8,0,0,2948.0,20236,rebuilt from an empty build folder at 8 threads; every figure equals feed-route-4; views with the 320 ps input limit; SIGNOFF PASS (28 checks) with --record
2026-12-23-top-route-6,conure_nsu,final,-12.8,-12.8,6.4,0,0,,,spare flops off the scan chains' ends; 38 ps hold uncertainty at the SRAM clock pins during hold repair; global route 14 extra iterations; 139 Vt swaps; no port register to move; flow report -12.8 ps on scan_in[0] into u_cluster_nw
2026-12-23-top-signoff-5-only,conure_nsu,final,-7.5,,6.4,,,,,signoff run --only parasitics slack electrical clocks on top-route-6: setup -7.5 ps scan_in[0] to u_cluster_nw/scan_in[0]; clock slew 90.6 ps at TT on 22 pins of one fab_clk leaf reaching 117 um; port skew passes
2026-12-23-top-eco-6,conure_nsu,eco,13.1,0,,0,0,,,eco_top_repair.tcl on top-route-6: three leaf buffers and two port buffers at their pins; the first two tries stopped in detailed routing on DRT-1231 (37 neighbours legalised; then only the edited cells); the third routed clean after rerouting the whole top (about 40 minutes)
2026-12-23-top-signoff-5,conure_nsu,final,13.1,,-20.1,0,0,2534.9,17811,signoff run in full with --record on top-eco-6: 27 pass (drc lvs clocks equiv gatesim mutants levels among them); slack fails on hold -20.1 ps at FF into u_axi_master/awaddr[29]/SI behind a split leaf; ir fails at 3.91% VDD and 3.59% VSS fed at the pads (limit 2.4); 93.4 mW (estimate)
2026-12-23-flat-timing-5,conure_nsu,final,13.1,0,-20.1,,,,,make flat-timing on top-eco-6: slow func +13.1 and shift +164.3; partition-edge hold +5.5 ps at fast and +12.0 at slow; hold -20.1 ps on the top's scan path only
2026-12-23-respin-cluster-1,nsu_cluster,respin,,,,,,,,untouched nets held as special wiring; 4 spares; signoff run: frozen and equiv pass; routing and drc fail on 3 M3 corner spacings between new and held wires
2026-12-23-respin-cluster-2,nsu_cluster,respin,,,,,,,,a second detailed route with the held nets restored stopped on DRT-0218 (guides not connected); change withdrawn
2026-12-23-respin-cluster-3,nsu_cluster,respin,,,,,,,,every net regular (RESPIN_HOLD=0): 0 routing violations; 97 nets rerouted; signoff run: output setup -0.8 ps to eco_out[0] through the spare BUFx2 beside the pin; stopped there
2026-12-23-respin-cluster-4,nsu_cluster,respin,,,,,,,,the OA21 drives eco_out[0]: signoff run fails electrical (port_buffers: a port meets logic with no buffer); stopped there
2026-12-23-respin-cluster-5,nsu_cluster,respin,,,,,,,,"a spare BUFx2 beside the OA21 drives eco_out[0]; 4 spare gates (a 1, b 3); SIGNOFF PASS (29 checks: frozen, equiv against the patched RTL synthesized alone); GDS equal to the base on 17 layers below M1"
2026-12-24-top-route-7,conure_nsu,final,21.2,0,4.4,0,0,,,scratch top on the flow of c63688e (M8 and M9 straps every 10 um; far leaves split in the tree stage: 3 buffers) over the fifth-pass partitions; global route 12 extra iterations; repair stage found nothing; signoff run --only parasitics slack electrical clocks power ir: slack (42 of 42) clocks ir (1.81% VDD 1.79% VSS at the pads) and power pass; electrical fails on 5 pins in u_color_buffer at SS (341.9 ps against 320); no full run
2026-12-23-respin-top-1,conure_nsu,respin,,,,,,,,respin ECO on top-eco-6 with the fifth-pass respin cluster: 16 spare gates for change b; every net regular; detailed routing stopped on DRT-1231 (no access point on u_axi_master/u_aw_fifo/store[1][29]/SI)
2026-12-24-respin-top-2,conure_nsu,respin,,,,,,,,"the same with the pin access step ahead of the router: stopped again on DRT-1231 at the same pin, in the router's first optimization pass (about 25 minutes in)"
2026-12-24-top-eco-7,conure_nsu,eco,15.3,0,4.4,0,0,,,top-route-7 finished again and through the repair stage of ca2970e: 211 Vt swaps; no port register moved; no leaf or port buffer; 3 slew drivers upsized (u_color_buffer/_1001_ BUFx2 to BUFx3: worst load 341.9 to 276.5 ps at SS); 6 nets rerouted; flow figures before the final report
2026-12-24-top-signoff-6,conure_nsu,final,6.5,0,3.6,0,0,2530.2,17783,signoff run in full with --record on top-eco-7: SIGNOFF PASS (29 checks); setup +6.5 ps func SS; hold +3.6 ps FF; slew 317.3 ps worst (hold2039/Y) against 320; IR 1.81% VDD 1.79% VSS at the pads; power 93.4 mW (estimate); drc lvs equiv gatesim mutants 27/30 18/20 levels pass
2026-12-24-flat-timing-6,conure_nsu,flat,6.5,0,2.6,,,,,make flat-timing on top-eco-7 and the fifth-pass partitions: setup +6.5 ps func +161.8 ps shift at slow; hold +2.6 ps at fast (SRAM path; estimate); partition edges +3.1 ps hold +21.6 ps setup; PASS
2026-12-24-respin-top-3,conure_nsu,respin,,,,,,,,respin route on the fifth-pass top's respin edit with the net of store[1][29]/SI routed again: got past that pin and stopped on DRT-1231 at u_quad_collector/g_position[2].result[7]/SI; stopped by hand; the top's respin now routes every signal net but the clocks from its guides
2026-12-24-rq-reserve-respin-1,nsu_cluster,respin,,,,,,,,make rq-reserve-respin on respin-cluster-5: guard path through spare_rq_oai21x1_2 has 391.6 ps of setup slack at SS; reserves guard 367.1 LSB 369.2 sticky 364.1 ps (at least 90); PASS
2026-12-24-respin-top-4,conure_nsu,respin,-145.2,,,,0,,,respin ECO on top-eco-7: 16 spare gates (change b); every signal net but the clocks routed again from its guides: 0 violations; placement masters and pins unchanged; signoff run stopped after ir: frozen equiv gatesim clocks ir pass; slack -145.2 ps (u_cluster_nw/eco_out[0] to the flag flop) and -130.1 ps (u_color_0 address after a 24 fF stub on quad_sel); electrical 17 spare input pins over 320 ps; design: bench 14 runs (at most 12)
2026-12-24-respin-top-5,conure_nsu,respin,-197.7,,,,0,,,cluster flags repeated to the quad_sel register through 8 spare BUFx2 (4 from NW and from SW); 24 spare gates; routed from guides with 0 violations; signoff run stopped after macros: frozen equiv design bench coverage clocks power routing pass; slack -197.7 ps from u_cluster_sw/eco_out[0] (538 ps out of the cluster; 310 ps in the repeaters; 158 ps in an INVx1 driving 28.6 fF and 148 ps in the NOR2 after it) with 2 endpoints missing; electrical 3 spare NOR2 inputs up to 366 ps; the SRAM address paths met
2026-12-24-respin-top-6,conure_nsu,respin,-84.9,,1.2,,0,,,flag tree with one OA21 (A1 = A2 = north_n) for the NAND2 and INVx1; each flag's NOR2 taken beside its flop; 23 spare gates; routed from guides with 0 violations; placement masters and pins unchanged; compare-gds of the merged top PASS; signoff run --only parasitics slack electrical: electrical passes; setup -84.9 ps on 2 endpoints (u_cluster_sw/eco_out[0] at 742 ps; 334 ps in 4 repeaters; 297 ps in NOR2 OA21 NOR2 OAI21); full signoff run (no --record): 29 checks pass (frozen equiv drc lvs gatesim mutants levels ir 1.81% power 93.4 mW electrical); slack open on the pending row; hold +1.2 ps at FF; record fails for want of a recorded row (a failing run was not recorded)
2026-12-24-respin-top-7,conure_nsu,respin,21.3,,0.3,,0,,,"patched RTL registers each cluster's clamp condition (saturate_q) in a spare flop beside the cluster; 25 spare gates (4 flops, 6 repeaters, NAND2 NAND2 NOR2 tree); routed from guides with 0 violations in 92 min at 4 threads; compare-gds PASS (cluster and merged top); signoff run --record: 29 checks pass (slack: setup +21.3 ps SS, hold +0.3 ps FF; drc lvs frozen equiv gatesim mutants ir 1.81%); levels failed on the respin cluster's report (patched RTL changed since); figures taken out of signoff.csv"
2026-12-24-respin-top-7-signoff,conure_nsu,respin,21.3,,0.3,,0,2530.2,,"signoff run signoff/conure_nsu_respin.toml --record after the respin cluster's run again with --record (PASS, figures unchanged): SIGNOFF PASS, 30 checks; slew 318.4 ps; IR 1.81%; power 93.4 mW (estimates); 14137 nets rerouted, no cell added, moved or resized; handoff-respin-conure_nsu built"
2026-12-24-flat-timing-respin-1,conure_nsu,flat,17.5,,-0.7,,,,,"make flat-timing-respin (respin cluster and top, base feed): setup +17.5 ps func +165.5 ps shift at slow; hold -0.7 ps at fast on the top's scan link u_distribution/gf_data[77] QN to wb_col[79]/SI (sign-off +0.3 ps on the same path); partition edges hold +2.4 ps; FAIL, not fixed"
2026-12-24-clean-signoff-1,all,signoff,,,,,,,,make -j3 signoff from a clean checkout of a830bcd: stopped in both partitions' floorplan (No rule to make target 2_1_floorplan.sdc: ORFS's make ran in parallel under make -j3); fix: ORFS's make with -j1
2026-12-24-clean-signoff-2,all,signoff,6.5,,2.6,,,,,"make -j3 signoff from a clean checkout of d8ff620 (empty build and HOME): SIGNOFF PASS nsu_cluster (setup +11.6 hold +2.6 ps), nsu_feed (+23.4, +11.8), conure_nsu (30 checks, +6.5, +3.6; record passes at each); own checks pass (xprop, layout checks, rq-reserve, scan-sim 2/3/13 chains, flat timing +6.5/+161.8 setup, +2.6 hold, edges +3.1, pad feed points, self-tests); respin stepping built (spares 1+3 cluster; 25 top; respin top routed again with 0 violations); rq-reserve-respin PASS; compare-gds PASS on cluster and merged top; ended with the session before the respin sign-off runs"
2026-12-24-respin-top-8,conure_nsu,respin,,,,,0,,,"respin script of 1a77a9d: a spare BUFx2 (spare_g11_bufx2_0) between the link and each top scan input with under 8 ps of hold at fast in the base (one: u_distribution/wb_col[79]/SI, +3.6 ps in the base); 26 spare gates for change b; 52 nets touched; routed from guides with 0 violations (detailed route 81 min at 4 threads); respin_compare: placement, masters and pins unchanged; compare-gds PASS (cluster and merged top)"
2026-12-24-flat-timing-respin-2,conure_nsu,flat,17.5,,2.6,,,,,"make flat-timing-respin on respin-top-8: PASS; setup +17.5 ps func +164.9 ps shift at slow; hold +2.6 ps at fast (SRAM path inside the clusters, estimate), +9.6 ps at slow; partition edges hold +2.9 ps"
2026-12-24-respin-top-8-signoff,conure_nsu,respin,21.0,,7.9,,0,2530.2,,"signoff run signoff/conure_nsu_respin.toml --record: SIGNOFF PASS, 30 checks; setup +21.0 ps SS, hold +7.9 ps FF (u_feed/wb_col[91] to u_distribution/wb_col[91]); slew 319 ps; IR 1.81%; power 93.39 mW (estimates); handoff-respin-conure_nsu built"
2026-12-24-scan-sim-respin-1,conure_nsu,respin,,,,,,,,"make scan-sim-respin (new target) on respin-top-8 with the respin cluster and base feed: SCAN SHIFT PASS, 13 chains, every length as in the base (1557/1558 x8, 1166 x2, 1048, 1748, 508)"
2026-12-24-clean-release-3,all,signoff,6.5,,2.6,,,,,"make -j4 release from a clean checkout of 1a77a9d (empty build and HOME), 14:11 to 20:29 UTC: SIGNOFF PASS with --release at nsu_cluster (+11.6/+2.6 ps), nsu_feed (+23.4/+11.8), conure_nsu (30 checks, +6.5/+3.6), nsu_cluster_respin (30 checks, +11.1/+2.6), conure_nsu_respin (31 checks, +21.0/+7.9), record passing at each; own and respin checks pass (flat timing base +6.5/+2.6s/edges +3.1, respin +17.5/+2.6s/edges +2.9; compare-gds PASS; spares table identical to the committed one); respin top netlist and DEF byte-identical to respin-top-8; hand-off views of both steppings built"
2026-12-25-reset-documents,conure_nsu,rtl-sim,,,,,,,,"directed runs of a scratch copy of the top-level testbench on the release RTL (not in the repository): core reset in a flush at fab_clk 1.25 ns fails from core_clk 6.75 ns (5.4 fab periods; 0 of 240 at 6.5, 0 at 5.0, 15 of 40 at 10); s_axis_tready low from edge 5 in 3000 core resets; release at most 0.66 of 20 fab + 8 core cycles; tile packet 771 or 772 fab cycles (48 packets); 1080 16-cycle resets at 9 clock pairs pass; output order 1080 tiles, 0 violations; shift exit 90 runs pass with assertions off in shift"
2026-12-25-drain-documents,conure_nsu,rtl-sim,,,,,,,,"directed runs of a scratch copy of the top-level testbench on the release RTL (not in the repository): core reset falling while s_axis_tready is low for flow control, at 8 points of a 61-beat configuration packet and 3 phases (24 runs, all pass); a status record raised on edge 1, 2 or 3 after the fall is written with WSTRB all ones and WLAST and has its response; none raised from edge 4; m_axi_bready high from edge 1, or edge 2 with a response outstanding"
