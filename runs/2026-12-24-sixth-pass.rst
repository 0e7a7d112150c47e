Sixth pass: the top signed off
==============================

Runs of 2026-12-24. The partitions are the fifth pass's (``cluster-route-5``,
``feed-route-5``, both SIGNOFF PASS and recorded), unchanged. The top was
built with the flow of ``c63688e`` (M8 and M9 straps every 10 um, pads over
two straps, far clock leaves split in the tree stage) up to routing
(``top-route-7``, the scratch top of the last pass, deterministic at 8
threads), then finished again and taken through the repair stage of
``ca2970e``. The database is ``build/flow/conure_nsu``.

Slew in the color buffer
------------------------

Tool lines (``signoff run --only`` on top-route-7, electrical)::

    slew/func/SS  fail  5 pins over; worst u_color_buffer/_1114_/A 0.3419 ns (at most 0.32)

Diagnosis: the five pins load ``u_color_buffer/_0364_``, driven by a
synthesis ``BUFx2_ASAP7_75t_L`` at (305, 117) um with ten loads reaching west to
x = 189 um. The wire was estimated at 23.4 fF at placement and came out
36.1 fF routed (40 fF in all); repair before and after global routing saw it
under its limit less the 20% margin, and the Vt swaps of the repair stage
could not help a driver that is already LVT, the fastest that the top allows.

Fix: ``flow/scripts/eco_top_repair.tcl`` upsizes, with the routed parasitics,
the driver of every pin over 288 ps (90% of the limit) to the smallest larger
cell of its family and Vt that brings its loads under that target, and
legalises and reroutes only what changed. On this top it took three drivers::

    eco_top_repair: u_color_buffer/_1001_ BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L, worst load slew 341.9 -> 276.5 ps (target 288.0)
    eco_top_repair: u_color_buffer/_1024_ BUFx3_ASAP7_75t_L -> BUFx4_ASAP7_75t_L, worst load slew 304.4 -> 281.3 ps (target 288.0)
    eco_top_repair: u_distribution/_463_ INVx4_ASAP7_75t_R -> INVx5_ASAP7_75t_R, worst load slew 304.3 -> 276.0 ps (target 288.0)

One delay cell, ``u_color_buffer/hold2168``, was over the target and under
the limit; delay cells are not upsized (a larger HB has less delay). The
repair stage now also starts from a saved copy of the finished database
(``pre_eco/`` in the results folder), so that a changed step runs again from
the same input; its marker holds the steps' scripts.

The delay cell on the reset net
-------------------------------

The layout check of the fifth pass failed on ``hold2502``, and on this top on
``hold2509``, as an HB cell on the core reset tree. Read in the routed
database (min path at FF), the cell sits between
``u_reset_ctrl/u_xcore_sync/q$_SDFF_PN0_/QN`` and
``spare_g12_sdfh_0_1/SI``: the synchronizer's last stage is a scan flop, and
hold repair delayed the scan link to the next flop of its chain (51.8 ps of
hold slack with the cell). It drives no reset load. The dump now records for
each HB cell whether its output reaches only scan data inputs, and the check
takes such a cell as off the reset tree and lists it as information; a new
case (``layout_hold_reset_scan``) passes and ``layout_hold_reset`` still fails.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass (top-signoff-5)
     - Sixth pass (top-signoff-6)
   * - sign-off verdict
     - FAIL (slack, ir)
     - SIGNOFF PASS, 29 checks
   * - setup, func SS
     - +13.1 ps
     - +6.5 ps (``u_color_buffer/flush_sel`` to ``u_flush/w_data[101]``)
   * - hold, FF
     - -20.1 ps
     - +3.6 ps (``u_distribution/gf_data[77]`` to ``wb_col[79]/SI``)
   * - worst data slew, SS
     - (passed; 5 pins at 341.9 ps on top-route-7)
     - 317.3 ps at ``hold2039/Y`` (limit 320)
   * - clock slew, TT
     - passed
     - 48.1 ps (limit 60)
   * - IR drop at the pads, VDD / VSS
     - 3.91% / 3.59%
     - 1.81% / 1.79% (limit 2.4%; estimate)
   * - power, SS, workload
     - 93.4 mW
     - 93.4 mW (estimate, SRAMs typical only)
   * - flat timing
     - hold -20.1 ps
     - PASS: setup +6.5 ps func, +161.8 ps shift; hold +2.6 ps (an SRAM path, estimate), partition edges +3.1 ps
   * - layout check, top
     - FAIL (HB on a reset net)
     - PASS; spares 1.89%, reach 19.3 um
   * - scan shift, top
     - 13 chains pass
     - 13 chains pass
   * - global route
     - 14 extra iterations
     - 12 extra iterations (route of c63688e)

Setup fell from +21.2 ps before the repair stage (top-route-7) to +6.5 ps:
the larger drivers load the cells ahead of them more. Hold at FF is +3.6 ps
alone and +2.6 ps in flat timing: thin, and listed as open.

Congestion
----------

Still open. ``runs/conure_nsu_congestion.png`` is redrawn from this top's
``congestion-5.rpt``: 1,953 overflowing gcells, all horizontal, in bands
across the feed at about y = 64 to 76 and 133 to 158 um. Each gcell is
0.57 um tall, which holds 4.45 M6 tracks; after the M6 straps and the 10%
adjustment its capacity is 3, and the overflowing ones carry 4. The report
names the nets in each: the most frequent (about 100 gcells each, the feed's
width) are the broadcast buses ``gf_data[*]`` and ``wb_col[*]``, nets of
``u_distribution`` and ``u_quad_collector``, and their repeaters. The
clusters' pins all face the central channel and the feed's pins lie on its
east and west edges, so these are wires between the top's own logic on one
side of the feed and clusters or logic on the other, which over the feed have
only M6 for horizontal routing. Fixes at the cause, none tried yet: keep the
broadcast registers on both sides of the feed (one copy a side), or let the
top route signals on M8 over the partitions.

Respin top
----------

The respin route on the fifth-pass top's edit, with the net of
``u_axi_master/u_aw_fifo/store[1][29]/SI`` routed again, got past that pin
and stopped on DRT-1231 at ``u_quad_collector/g_position[2].result[7]/SI``
(respin-top-3). The respin's routing now retries pins that stop a try (up
to three tries), and on the top routes every signal net but the clock nets
again from its guides (``RESPIN_REROUTE_ALL_conure_nsu``); on the sixth-pass
top that routed with no violation, placement, masters and pins unchanged.

Its sign-off runs, each stopped once the timing checks had answered:

.. list-table::
   :header-rows: 1

   * - Run
     - ECO
     - Sign-off
     - Diagnosis, and the fix in the next run
   * - respin-top-4
     - 16 spare gates; the OR of the clusters' flags built between the
       clusters
     - setup -145.2 ps, u_cluster_nw/eco_out[0] to the flag flop; -130.1 ps on
       u_color_0's address; 17 spare inputs over the slew limit; bench 14 runs
       (at most 12)
     - eco_out[0] drove 44.7 fF over 245 um; the tree's gate beside the
       buffer select drew a 24 fF stub from quad_sel's register. Each cluster's
       signal runs to the quad_sel register through spare buffers every 60 um,
       and the tree is built there; the halves and saturation cases run inside
       +test=model
   * - respin-top-5
     - 24 spare gates (8 repeaters)
     - setup -197.7 ps on 2 endpoints (u_cluster_sw/eco_out[0] to the flag
       flop); SRAM address paths met; 3 spare NOR2 inputs up to 366 ps
     - 538 ps out of the cluster, 310 ps in the repeaters, then an INVx1 on
       28.6 fF (158 ps) and a NOR2 30 to 35 um from its flop (148 ps). The
       NAND2 and INVx1 become one OA21 (A1 = A2 = north_n, B = south_n), and
       each flag's NOR2 is taken beside its flop, which is taken first
   * - respin-top-6
     - 23 spare gates
     - setup -84.9 ps on 2 endpoints (u_cluster_sw/eco_out[0] to the flag
       flop); electrical passes
     - the path: 742 ps at the cluster's pin, 334 ps in four repeaters over
       252 um, 297 ps in NOR2, OA21 (23.6 fF to both flags' NOR2s), NOR2 and
       OAI21. Not fixed here: the path has no room for a fourth placement's
       gain; the next step is a pipeline register on the combined flag in the
       patched RTL (one spare flop beside the OR tree), whose effect on the
       record (the flag is read when the buffer is flushed) the bench's
       saturation case with a clamp in the last quad must show. The full
       run without --record passes 29 checks (DRC, LVS, frozen, equiv,
       gatesim, mutants, IR 1.81%, levels); hold at FF +1.2 ps; record
       fails, as no run of this configuration is recorded

Rounding reserve of the respin
------------------------------

``make rq-reserve-respin`` runs the reserve script on the respin cluster
(respin-cluster-5): the worst path through the guard now runs through
``spare_rq_oai21x1_2`` with 391.6 ps of setup slack at SS; guard, LSB and
sticky arrive 367.1, 369.2 and 364.1 ps ahead of the increment (at least 90).
SRAM paths are not involved.
