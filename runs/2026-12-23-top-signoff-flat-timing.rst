The routed top: full sign-off, flat timing and scan shift
=========================================================

The top routed in 2026-12-23-top-route-1 (partitions' final views, 6_final of
each level) went through ``signoff run signoff/conure_nsu.toml`` in full, the
flat timing script (``make flat-timing``, every level's 6_final netlist with
its SPEF, 4 threads), the top's scan shift simulation
(``make scan-sim-conure_nsu``) and the layout check
(``make layout-check-top``). Figures on SRAM paths and power rest on the
SRAM's typical-only model and are estimates.

Sign-off
--------

25 checks passed, DRC and LVS among them (DRC took 56 minutes on 159 of the
die's 792 windows)::

    PASS  drc          3 of 3 items passed, 3357 s
    PASS  lvs          7 of 7 items passed, 1352 s
    PASS  ir           2 of 2 items passed, 873 s
    PASS  mutants      2 of 2 items passed, 926 s
    FAIL  levels       0 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL conure_nsu (not signed off): 25 passed; failed: levels, record;
      open: slack, clocks, electrical

``levels`` fails because the partitions' own runs fail (slew), and ``record``
because ``runs/signoff.csv`` has no row yet. The open checks, each with its
row in ``signoff/pending``::

    setup/func/SS  -0.15855 ns, m_axi_awready to u_axi_master/awaddr[11]; 251 of 6046 endpoints
    setup/shift/SS -0.21674 ns, u_reset_ctrl/release_core to u_distribution/gf_valid[3] (max_delay 0.9 ns)
    hold/func/FF   -0.001052 ns, spare_g30_sdfh_0/QN to spare_g31_sdfh_0/SI
    port_skew/func/SS/core_clk 0.067075 ns (at most 0.04545), spare_g00_sdfh_0/CLK
    slew/func/TT   226.16 ps (at most 60), spare_g12_sdfh_0/CLK; 41 of 2228 pins
    slew/func/SS   163 pins over; worst u_distribution/_628_/Y 0.556 ns (at most 0.32)

Flat timing
-----------

``scripts/flat_timing.py`` read the top's netlist and SPEF with the four
cluster copies and the feed in place, one session for each corner and mode::

    corner mode     setup WNS          TNS   hold WNS          TNS  edge setup   edge hold
    slow   func        -156.6     -13381.7        8.7          0.0      -153.6         8.7
    slow   shift       -216.7       -627.5        8.7          0.0        25.6         8.7
    fast   func         170.5          0.0       -9.4        -14.6       170.5        -4.1
    fast   shift        250.9          0.0       -5.2        -10.4       383.5        -4.1

    slow/func setup: -153.6 through the inputs of u_cluster_se,
      u_distribution/wb_col[101]$_DFF_P_/QN to u_cluster_se/col_q[101]$_DFF_P_/D
    fast/func hold: -4.1 through the outputs of u_feed,
      u_feed/u_sequencer/td_stat_addr[16]$_DFF_P_/QN to u_color_buffer/g_buffer[1].descriptor[56]$_DFF_P_/D

    slow/func core_clk: top 513.2, u_cluster_ne 488.3, u_cluster_nw 463.9,
      u_cluster_se 486.9, u_cluster_sw 455.2, u_feed 447.6 (mean late arrival, ps)

The weight-bus path into ``u_cluster_se`` misses by 153.6 ps in flat timing
but not at the top alone, where the cluster's view gives its input a fixed
setup time: the bus's slew (556 ps) is what the flat run adds. The fast-corner
hold miss of 4.1 ps across the feed's edge is on a top endpoint.

Scan shift and layout
---------------------

``SCAN SHIFT PASS: 13 chains of conure_nsu`` (core_clk 3,488 and fab_clk
2,160 shift cycles). ``LAYOUT CHECK PASS``: no SLVT cell among 16,845, spares
1.54% of the top's 2,488.6 um2 of cells in 36 groups, every cell within
18.6 um of one, plain channels 9.8 to 12.0 um.

Diagnosis
---------

The 251 failing setup paths carry 467 hold buffers between them, almost two
a path (a count over the worst path to each failing endpoint of the routed
database, at SS with its SPEF)::

    m_axi_wready -> u_axi_master      n  102 worst  -109.0 hold-buffers on paths 160
    u_flush -> u_axi_master           n   58 worst   -54.2 hold-buffers on paths 119
    m_axi_awready -> u_axi_master     n   47 worst  -158.6 hold-buffers on paths 96
    u_color_buffer -> u_axi_master    n   35 worst   -63.8 hold-buffers on paths 70

An HB4 cell costs 110 to 180 ps at SS. The hold buffers were needed because
the top's registers were clocked far apart once extracted::

    core_clk u_axi_master      n  700 min  489.1 mean  515.7 max  630.6
    core_clk u_distribution    n  304 min  502.9 mean  529.8 max  638.7
    core_clk spare             n   36 min  492.4 mean  560.0 max  638.7
    fab_clk  u_axi_master      n  226 min  289.0 mean  341.6 max  352.6
    fab_clk  u_stream_slice    n  263 min  256.6 mean  269.0 max  280.4

The tree builder and its repair estimate clock wires on M5, but the router
took the trunks down to M2 and M3 (``clknet_2_0_1_core_clk_regs``: 515.6 um,
of which 189.9 um on M3). The broadcast net ``wb_col[18]`` (one INVx2 to the
four clusters) came out 319.8 um long against about 190 um of half-perimeter,
98 um of it on M2 and M3, with 65 fF and 7.9 kOhm in the SPEF; placement
estimated 37.5 fF and a slew of 295 ps, so no repair touched it.

Fixes for the next pass
-----------------------

- Clock nets routed on M4 to M7 (``flow/scripts/clock_layers.tcl`` before
  global routing).
- Global routing weighs resistance (``ENABLE_RESISTANCE_AWARE``), and the
  top's repair before routing aims 20% under the slew and load limits.

With these on the same partition views, the top's global route read +15.4
ps setup with no setup, hold, slew or capacitance violation in the flow's own
report, against -118.1 ps and 102 slew violations in top-route-1
(2026-12-23-top-grt-2, a scratch build). Detailed routing and sign-off of
that database had not run when this record was written.
