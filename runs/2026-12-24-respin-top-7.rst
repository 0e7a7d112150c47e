Respin top: the saturation condition registered beside each cluster
==================================================================

Runs of 2026-12-24 on the base stepping's signed-off top (top-eco-7, sixth
pass) and the respin cluster of respin-cluster-5. The database is
``build/flow/conure_nsu/results/asap7/conure_nsu/respin``.

Before
------

Tool lines of the last run on the unregistered flag path (respin-top-6,
``signoff run signoff/conure_nsu_respin.toml``, func SS)::

    u_cluster_sw/eco_out[0] (nsu_cluster)             0.7423 v
    spare_g09_bufx2_0 .. spare_g19_bufx2_0 (4 BUFx2)  1.0766 v
    spare_g19_nor2x1_0, spare_g13_oa21x2_0, spare_g20_nor2x1_0, spare_g19_oai21x1_0
    spare_g19_sdfh_0_1/D                              1.3733 ^
    slack (VIOLATED)                                 -0.0849

Diagnosis: the cluster's clamp condition is combinational from the
requantizer's stage 6 and leaves the cluster 538 ps after the cluster's clock
pin (742 ps on the top's clock), so 167 ps of the 909 ps period are left for
about 250 um of the top and four gates. Three placements of the spare logic
(respin-top-4 to -6) took the miss from -145.2 and -197.7 to -84.9 ps; the
path has no room for a fourth.

Fix
---

The patched RTL (``eco/b_saturation_flag.patch``) registers each cluster's
condition once in the color buffer (``saturate_q``), and the respin script
(``flow/scripts/respin_conure_nsu.tcl``) builds that register in a spare scan
flop beside each cluster's ``eco_out[0]`` pin. The flop's QN is the inverted
condition, so the OR tree becomes NAND2, NAND2 and NOR2 (three gates, as
before). Change b now takes 25 spare gates at the top (4 flops for
saturate_q, 6 repeaters, 3 tree gates, 2 inverters for the clears, 2 flag
flops with a NOR2 and an OAI21 each, 4 gates at the record's beat register),
against the limit of 30.

The register delays the flag's set by one cycle. A layer-2 result reaches the
color buffer at least four cycles after its clamp (result, px_load_q,
px_valid, the collector's arrived), and quad_sel moves only when a tile's
last quad is written, so the flag still lands in the tile's own buffer. The
bench's saturation case (a clamp in the first quad, one in the last, none, a
parser error) shows it: ``make respin-bench`` passes all 14 runs. A scratch
probe on a copy of the patched RTL (not committed) delayed the condition
further: the saturation case still passes with 5 cycles of delay and fails
with 7 (the record of tile 1 loses bit 4, tile 2 gets it), so the case does
see a flag that comes too late.

ECO and routing (respin-top-7)
------------------------------

``make respin-synth-top respin-top`` at 4 threads: 25 spare gates, 49 nets
to route again; every signal net but the clocks routed again from its guides
(first try, 0 violations after the router's passes, 92 minutes in all).
``make compare-gds``: the cluster and the merged top equal the base on every
layer below M1. ``make respin-spares`` rewrote ``runs/respin_spares.rst``
(conure_nsu b 25, nsu_cluster a 1, nsu_cluster b 3).

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Diagnosis, and the next step
   * - respin-top-7, first run (stopped by hand after slack)
     - slack: 42 of 43 items; the one failing item is the pending row
       ``conure_nsu_respin:slack:setup/*``, under which nothing fails any
       more ("remove the row")
     - the row was removed and the run started again with ``--record``
   * - respin-top-7, second run (``--record``)
     - 29 checks pass: frozen, equiv, drc, lvs, gatesim, mutants (27 of 30,
       18 of 20), slack (setup +21.3 ps at SS, hold +0.3 ps at FF), electrical
       (worst slew 318.4 ps against 320), ir 1.81%, power 93.4 mW (estimates);
       ``levels`` fails: ``build/signoff/nsu_cluster_respin/report.json says
       PASS, but changed since: build/respin/src/rtl/nsu_color_buffer.sv``
     - the respin cluster's recorded run lists the whole patched RTL as its
       input, so it is run again on this patch, then the top. Its figures
       went to runs/signoff.csv and were taken out again, as the run failed
   * - respin-cluster-5, again (``signoff run signoff/nsu_cluster_respin.toml
       --record``)
     - SIGNOFF PASS, 29 checks; its recorded figures are unchanged (setup
       +11.1 ps, hold +2.6 ps)
     -
   * - respin-top-7, third run (``--record``)
     - SIGNOFF PASS, 30 checks (levels now passes); the same figures as the
       second run: setup +21.3 ps at SS, hold +0.3 ps at FF, worst slew
       318.4 ps, IR 1.81%, power 93.4 mW (estimates), 14,137 nets routed
       again, no cell added, moved or resized
     - signed off; recorded in runs/signoff.csv

Figures of the second run: worst setup +21.3 ps at SS on
``u_color_buffer/flush_sel`` to ``u_flush/w_data[98]``, a base path; the
flag's paths are not among the worst. A plain OpenSTA read of the same
database and SPEF without sign-off's derates (a diagnostic, not a check)
gives +505 to +529 ps at the four saturate_q flops and +178 and +202 ps at the
two flag flops. Hold at FF is +0.3 ps, on the scan link
``u_distribution/gf_data[77]`` QN to ``u_distribution/wb_col[79]/SI``, whose
wire changed when every signal net was routed again (the base top has +3.6 ps):
it passes, and it is the thinnest margin of the respin.

After
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - respin-top-6
     - respin-top-7
   * - Spare gates, change b, top
     - 23
     - 25 (limit 30)
   * - Setup at SS, worst
     - -84.9 ps (the flag path)
     - +21.3 ps (a base path; the flag path is no longer among the worst)
   * - Hold at FF, worst
     - +1.2 ps
     - +0.3 ps (a scan link)
   * - Sign-off
     - 29 checks pass, slack pending
     - SIGNOFF PASS, recorded

The hand-off views of the respin top (``make handoff-respin-conure_nsu``)
were built from this database; the SPEF files are those of sign-off's
parasitics folder of the second run, on the same database.

Flat timing of the respin stepping (flat-timing-respin-1)
---------------------------------------------------------

``scripts/flat_timing.py`` now takes ``--variant LEVEL=VARIANT``, and
``make flat-timing-respin`` times the respin cluster and top with the base
feed, every netlist with its SPEF (part of ``make respin-checks``). Tool
lines::

    corner mode     setup WNS          TNS   hold WNS          TNS  edge setup   edge hold
    slow   func          17.5          0.0        9.1          0.0        18.9         9.1
    slow   shift        165.5          0.0        9.1          0.0       165.5         9.1
    fast   func         190.0          0.0       -0.7         -0.7       190.0         2.4
    fast   shift        507.8          0.0       -0.7         -0.7       507.8         2.4
    FAIL
      fast/func: hold WNS -0.7 ps

Diagnosis: the one failing endpoint is the top's scan link
``u_distribution/gf_data[77]`` QN to ``u_distribution/wb_col[79]/SI`` (launch
clock 247.5 ps through the gf_data clock gate, capture 296.7 ps on the
register tree, 60.1 ps of data delay), the path that sign-off reads at
+0.3 ps with its own extraction. Its wire changed when every signal net of
the top was routed again from its guides. Not fixed in this session: a
metal-only fix is a spare buffer on that link (or on each scan link under a
few ps of hold) in the respin script, then the route and both sign-off runs
again (about 2.5 hours). The check stays in and fails until then.
