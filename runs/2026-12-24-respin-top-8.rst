Respin top: a spare buffer on the one thin scan link
====================================================

Runs of 2026-12-24 on the base stepping's signed-off top (top-eco-7, sixth
pass) and the respin cluster of respin-cluster-5, with the respin script of
``1a77a9d``. The database is
``build/flow/conure_nsu/results/asap7/conure_nsu/respin``.

Before
------

After respin-top-7, ``make flat-timing-respin`` (2026-12-24-flat-timing-respin-1)
failed by 0.7 ps of hold at the fast corner on one scan link of the top::

    u_distribution/gf_data[77]$_DFF_P_/QN -> u_distribution/wb_col[79]$_DFF_P_/SI
    flat timing, fast/func and fast/shift    hold -0.7 ps
    sign-off (respin-top-7), func FF         hold +0.3 ps
    base stepping, fast (respin ECO timing)  hold +3.6 ps

Diagnosis: the top's respin routes every signal net but the clocks again from
its guides (the incremental route stopped on pins without an access point,
respin-top-1 to -3), so every wire may move a little; this link, the worst
hold endpoint of the base at the fast corner and the only one under 8 ps, lost
3.3 ps of wire delay. A scan link has no functional timing to lose, and its
setup in shift mode has more than 160 ps.

Fix
---

``flow/scripts/respin_conure_nsu.tcl`` lists, before its edit, every scan
input of the top with under ``NSU_RESPIN_SCAN_HOLD_PS`` (8) of hold at the
fast corner in the base stepping's timing, and at the end of the change puts
the nearest free spare BUFx2 between the link and that scan input. The list
held one pin (``FLW-0973``: ``u_distribution/wb_col[79]$_DFF_P_/SI has 3.6 ps
of hold at fast in the base``); the buffer is ``spare_g11_bufx2_0``, counted
with change b, whose route it repairs: 26 spare gates at the top (limit 30).
Change b's own spares are taken first, so they are the same cells as in
respin-top-7.

ECO and routing (respin-top-8)
------------------------------

``make respin-top`` at 4 threads: 26 spare gates, 52 nets to route again;
every signal net but the clocks routed again from its guides (first try, 0
violations after the router's passes; detailed route 81 minutes).
``respin_compare``: placement, masters and pins unchanged.
``make compare-gds``: the cluster (38.9 s) and the merged top (135.3 s) equal
the base on every layer below M1. ``make respin-spares`` rewrote
``runs/respin_spares.rst`` (conure_nsu b 26, nsu_cluster a 1, nsu_cluster b 3).

Checks
------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - 2026-12-24-flat-timing-respin-2 (``make flat-timing-respin``)
     - PASS: setup +17.5 ps (func) and +164.9 ps (shift) at slow; hold +2.6
       ps at fast on an SRAM path inside the clusters (an estimate), +9.6 ps
       at slow; partition edges +2.9 ps hold at fast
   * - respin-top-8-signoff (``signoff run signoff/conure_nsu_respin.toml
       --record``, 4 jobs)
     - SIGNOFF PASS, 30 checks: setup +21.0 ps (func SS,
       ``u_color_buffer/flush_sel`` to ``u_flush/w_data[98]``), hold +7.9 ps
       (func FF, ``u_feed/wb_col[91]`` to ``u_distribution/wb_col[91]``),
       worst slew 319 ps against 320 ps, IR 1.81% (VDD) and 1.79% (VSS),
       power 93.39 mW (estimates), mutants 27 of 30 and 18 of 20, frozen,
       equiv, DRC, LVS, gate simulation, levels; drc took 4253 s
   * - ``make handoff-respin-conure_nsu``
     - the respin top's hand-off views built again from this database

Tool lines of the sign-off run::

    PASS  frozen       5 of 5 items passed, 158 s
    PASS  slack        42 of 42 items passed, 675 s
    PASS  equiv        6 of 6 items passed, 679 s
    PASS  lvs          7 of 7 items passed, 1104 s
    PASS  drc          3 of 3 items passed, 4253 s
    SIGNOFF PASS conure_nsu_respin: 30 passed; not applicable: antenna, rebuilt, faults, record
