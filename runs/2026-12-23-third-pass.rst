Third pass: slew margins, clock layers and Vt-swap repairs
==========================================================

All three levels went through the flow again from synthesis, the partitions
with ``make cluster-abstract feed-abstract`` (8 threads each), the top with
``make top-final NSU_VIEWS_READY=1`` (8 threads) on their new views. The
outlines are the frozen ones (``flow/floorplan_sizing.json``). Figures on SRAM
paths, power and IR rest on the SRAM's typical-only model and are estimates.

Changes
-------

- Repair before routing aims 10% under the slew and load limits in the
  partitions and 20% under them in the top (``SLEW_MARGIN``,
  ``CAP_MARGIN``). The second pass had 18 cluster pins and one feed pin up
  to 9 ps over 320 ps once extracted.
- The top routes clock nets on M4 to M7 (``flow/scripts/clock_layers.tcl``)
  and global routing weighs resistance (``ENABLE_RESISTANCE_AWARE``). In the
  second pass the router had taken clock trunks down to M2 and M3, which
  spread the top's register clock arrivals over 163 ps, and the hold buffers
  that this called for sat on 251 failing setup paths.
- A repair stage on the routed database, by Vt swaps alone
  (``flow/scripts/eco_vt_swap.tcl``, ``make LEVEL-eco`` for a level that
  sets ``NSU_ECO``).

Partitions
----------

nsu_cluster needed no repair stage. Its first ``signoff run`` failed only on
pending rows that matched nothing any more (slew, mutants, record); with the
rows removed the second run gave::

    SIGNOFF PASS nsu_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +29.4 ps, hold +4.7 ps (FF), IR 0.30%, 17.0 mW, clock skew 36 ps
and 34 ps of clock slew.

nsu_feed missed by 0.8 ps on one output (``u_weight_store/wb_col[2]`` to
``wb_col[2]``) and had 14 pins over the slew limit at FF. A first repair on
the routed database resized and buffered, and then routed again. The router
took up every net, not only the ten that had changed (track assignment of
86,945 wires, 395 violations after its first pass, 33 minutes), and the
stage had never set the flow's dont-use list, so repair_design used an HB1
delay cell as a wire repeater::

    u_weight_store/wire5742/Y (HB1xp67_ASAP7_75t_R)   slew 389.56   delay 180.48
    -102.03   slack (VIOLATED)

That database was discarded (6_1_fill remade from 5_route). The stage now
only swaps cells to a faster Vt of the same size, which keeps every outline,
pin and wire::

    eco_vt_swap: before: setup -8.8 ps, hold 9.0 ps
    eco_vt_swap: round 1: 8 cells one Vt faster, setup 12.2 ps
    eco_vt_swap: 8 swaps kept, 0 taken back for hold; setup 12.2 ps, hold 9.0 ps

Its ``signoff run`` passes 26 checks with setup +12.2 ps and hold +12.3 ps.
Electrical stays open: 9 pins at FF up to 324.5 ps (304.4 ps at SS), all
loads of ``u_view_unit/net3159``, 60 pins on one BUFx10 that is SLVT
already. Splitting that net moves cells and wires, so it waits for the next
routed pass of the feed. ``record`` fails on the pending row that the run
itself made obsolete.

Top
---

Global routing needed all 30 of its extra iterations (30 minutes) and ended
with no overflow. The flow's reports against the second pass::

    stage           second pass            third pass
    global route    -118.1 ps, 102 slew    -0.1 ps, 1 endpoint, 0 slew
    final           -140.5 ps, 163 slew    -10.6 ps, 1 endpoint, 3 slew
    after Vt swap   -                      +6.0 ps, no violation

The Vt swap moved 168 cells from RVT to LVT (the top uses no SLVT)::

    eco_vt_swap: before: setup -10.6 ps, hold 6.4 ps
    eco_vt_swap: 168 swaps kept, 0 taken back for hold; setup 6.0 ps, hold 6.8 ps

Sign-off of the top (first checks of a full run still in progress at the time
of writing)::

    FAIL  electrical   13 of 14 items passed   (only the pending row that now matches nothing)
    OPEN  slack        setup/shift/SS: -0.088111 ns, u_reset_ctrl/release_core to u_color_buffer/tc_release; 18 endpoints
    OPEN  clocks       slew/func/TT: 156.3 ps (at most 60), spare_g31_sdfh_0/CLK; 5 of 2228 pins
    PASS  crossings, routing, equiv, coverage, macros, sdc, gatesim, power, ir, rtl, lvs, mutants

Functional setup and hold, port skew and every slew and load limit pass.
The five clock pins are spare flops on branch nets: ``branch_sinks.tcl``
(now run after the tree) moves them, but this database was built before that
step existed. The shift-mode miss is the 0.9 ns crossing bound on the core
reset, whose tree carries an HB1 delay cell as a buffer.

Flat timing on the third pass (``make flat-timing``, 4 threads)::

    corner mode     setup WNS          TNS   hold WNS          TNS  edge setup   edge hold
    slow   func           6.0          0.0       16.2          0.0        27.9        16.2
    slow   shift        -88.1       -367.8       16.2          0.0        96.9        16.2
    fast   func         200.8          0.0        3.9          0.0       200.8         3.9
    fast   shift        406.8          0.0        3.9          0.0       480.2         3.9

Layout check of the top: PASS (no SLVT, spares 1.57% within 19.5 um). Scan
shift simulation: PASS on the feed's 3 chains; the top's run had not ended.
