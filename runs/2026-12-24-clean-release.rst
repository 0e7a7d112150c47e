Clean-checkout release run of 1a77a9d
=====================================

``make -j4 release`` (``make signoff`` with ``--release`` on every sign-off
run) from a clean clone of ``1a77a9d``: build folder an empty link under the
cache, HOME an empty folder, started at 14:11 UTC on cores 0-10, from 16:53 on
cores 0-14. Run name in ``runs/runs.csv``: 2026-12-24-clean-release-3.

Timeline
--------

- base flows (``flow-all``): partitions 14:11 to 15:04, top 15:04 to 17:10
  (detailed route 15:22 to 16:11, repair stage 16:13 to about 17:05)
- respin cluster 17:10 to 17:44 (same router violation counts as the working
  build's respin-cluster-5), respin top 17:44 to 19:15 (routed from guides,
  0 violations; its netlist and DEF byte-identical to respin-top-8)
- sign-off runs with ``--release``, 4 jobs each, beside the respin stepping;
  conure_nsu_respin 19:16 to 20:29 wall clock with the others done
- hand-off views of both steppings, to 20:29; the make ended with no error

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ``signoff run --release signoff/nsu_cluster.toml``
     - SIGNOFF PASS, 29 checks; setup +11.6 ps, hold +2.6 ps; record passes
   * - ``signoff run --release signoff/nsu_feed.toml``
     - SIGNOFF PASS, 29 checks; setup +23.4 ps, hold +11.8 ps; record passes
   * - ``signoff run --release signoff/conure_nsu.toml``
     - SIGNOFF PASS, 30 checks; setup +6.5 ps, hold +3.6 ps; record passes
   * - ``signoff run --release signoff/nsu_cluster_respin.toml``
     - SIGNOFF PASS, 30 checks; setup +11.1 ps, hold +2.6 ps; record passes
   * - ``signoff run --release signoff/conure_nsu_respin.toml``
     - SIGNOFF PASS, 31 checks (record included); setup +21.0 ps, hold +7.9 ps;
       power 93.39 mW (estimate); record passes
   * - ``make handoff``
     - 11 views for each level of both steppings (GDS, LEF, netlist, Liberty
       and SPEF at SS, TT and FF, SDC func and shift); the respin top's SDC
       files are byte-identical to those of the working checkout's newer rule
   * - own checks of the base stepping
     - pad feed points equal the committed file; scripts' self-tests (37
       cases), scan self-test; four-state reset simulation PASS; layout
       checks of the three levels PASS; rounding reserve PASS; scan shift 2,
       3 and 13 chains PASS; flat timing PASS (setup +6.5 ps func, +161.8 ps
       shift; hold +2.6 ps at fast on an SRAM path, estimate; edges +3.1 ps)
   * - respin checks
     - respin bench: model checks, cluster unit bench (15 layer-2 clamps seen),
       14 testbench runs pass; rounding reserve of the respin PASS (367.1 ps
       on the guard); spares table written, byte-identical to the committed
       ``runs/respin_spares.rst`` of ``e034a94`` (conure_nsu b 26,
       nsu_cluster a 1, b 3); GDS comparison below M1 PASS on the cluster
       (30.9 s) and the merged top (118.9 s); flat timing of the respin
       stepping PASS (setup +17.5 ps, hold +2.6 ps, an SRAM path, estimate;
       edges +2.9 ps)
   * - ``make scan-sim-respin`` (added after ``1a77a9d``), run from the
       working checkout on this run's databases
       (``FLOW_BUILD`` set to the clean clone's flow folder)
     - SCAN SHIFT PASS, 13 chains, every length as in the base
