Partition clock trees at the slow corner
========================================

Both partitions got their clock trees from the placed databases::

    make -f flow/flow.mk cluster-cts feed-cts

The target now also writes the func-mode figures to ``cts_metrics.json``.

ORFS prints its ``cts final`` report before ``POST_CTS_TCL`` runs, so its
figures (cluster -212 ps, feed -323 ps) still had the port budgets of the
ideal clock, and the feed's worst path was ``scan_en`` hold against a
330 ps tree with no input delay. They are not a measure of the tree. The
figures below come from ``flow/scripts/report_cts.tcl`` on ``4_cts.odb``
in a new session: placement parasitics, SS libraries, the SDC read again
with ``::clock_tree_built`` set, so that the clocks are propagated and every
port budget counts from the register nearest the mean clock arrival. The
flow mode (``scan_en`` free) and the func mode (``scan_en`` at 0) gave the
same figures in both runs, because ``post_cts.tcl`` had already repaired the
shift paths. Paths through an SRAM rest on its typical-only model and are
estimates.

First tree
----------

Every failing endpoint in both partitions was the enable of a clock gate,
reached from the ``rst_core_n`` port::

    Startpoint: rst_core_n (input port clocked by core_clk)
    Endpoint: u_tile_queue/g_entry[3].u_gate/u_icg (clock gating-check)
      333.2  333.2   clock network delay (propagated)
      545.4  878.6 v input external delay
     38.4 1020.1 v place2814/Y (BUFx10_ASAP7_75t_SL)      fanout 53
     28.7 1053.6 ^ u_tile_queue/g_entry[3].u_gate/_2_/Y (NAND2x2_ASAP7_75t_SL)
      191.4 1100.4   clock network delay (propagated)
      -68.3 1005.2   library setup time
                       -50.4   slack (VIOLATED)

``nsu_clock_gate`` raises the gate's enable while its domain is in reset
(``enable | ~rst_n``), so the reset port reaches all 17 gates of the
cluster and all 9 of the feed. The tree builder puts the gates near the
root, where they take the clock 120 to 150 ps ahead of the flops, and the
port's 545 ps budget counts from the flops' mean arrival. The inside path
then has about 100 ps, of which the RVT gate's setup takes 70. The reset
also shares its buffer tree with every synchronously reset flop. In the
cluster, setup repair ended at -16.6 ps on a gate's enable, and after hold
repair on that shared tree a new session read -29.1 ps.

Fix
---

``flow/scripts/pre_cts.tcl`` puts the clock gates on ``ICGx1_ASAP7_75t_L``,
the Vt of the tree's own buffers, whose enable setup at SS is about 15 ps
shorter. ``flow/scripts/post_cts.tcl`` gives the port leg of every gate's
enable a buffer of its own (``gate_port_leg_*``) at the centre of its gates,
fed from the port's input buffer, before the repair, so that hold buffers on
the reset tree no longer load it. The repair stops 15 ps past zero for hold
(``HOLD_SLACK_MARGIN``), because a new session picks its own reference
register for the port budgets, which moved the cluster's port hold by up to
9 ps (-8.6 ps with the margin at 0).

.. list-table::
   :header-rows: 1

   * - Level
     - Tree
     - Worst setup (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Flop latency (ps)
   * - nsu_cluster
     - first
     - -29.1
     - -298.1
     - +1.2
     - 253 to 338, mean 294
   * - nsu_cluster
     - LVT gates, own port legs, hold margin
     - +21.2
     - 0
     - +6.4
     - 244 to 328, mean 288
   * - nsu_feed
     - first
     - -50.4
     - -367.5
     - -4.2
     - core 272 to 358, mean 314; fab mean 218
   * - nsu_feed
     - LVT gates, own port legs, hold margin
     - -33.7
     - -527.1
     - +10.8
     - core 255 to 347, mean 300; fab 193 to 241, mean 218

The LVT gates alone gave the cluster +13.8 ps (hold -8.6 ps) and the feed
-44.6 ps.

What is left in the feed
------------------------

Every core_clk endpoint that fails in the feed still starts at
``rst_core_n``: the gate in ``u_weight_store/u_col_gate`` (-33.7 ps) and the
synchronous resets of ``u_sequencer`` (``copy`` -18.5 ps, ``ctl_q``,
``rq_slot``) and ``u_parser`` (``loaded``, ``inflight``, -14 ps)::

      341.4  341.4   clock network delay (propagated)
      545.4  886.8 v input external delay
     23.1  909.9 v rst_core_n (in)
     26.2  936.0 v input7/Y (BUFx12f_ASAP7_75t_SL)
     24.0  960.0 v gate_port_leg_02821/A                   wire
     33.2  993.2 v gate_port_leg_02821/Y (BUFx12f_ASAP7_75t_SL)
     27.1 1031.8 ^ u_weight_store/u_col_gate/_2_/Y (NAND2x2_ASAP7_75t_SL)
      169.2 1078.2   clock network delay (propagated)
      -50.2 1001.0   library setup time
                       -33.7   slack (VIOLATED)

The reset leaves the top's synchronizer as data and is budgeted like a data
port (60% outside), but inside the feed it has to reach about 3,000 flops
and 9 gates across 157 um. All fab_clk paths pass (+40 ps, stream into the
ingress FIFO). The cause is in the RTL: the partitions use ``rst_core_n``
straight from the port, in ``nsu_clock_gate`` and in every synchronous
reset, so the reset has 40% of a cycle inside. A reset register at the port
of each partition would give its distribution a full cycle.

Not checked: the fast corner (the flow loads SS only), hold at FF, and
routed parasitics.
