Top level placed on the partitions' post-CTS views
==================================================

The partition views are now written from the databases after the clock tree
(``ABSTRACT_SOURCE = 4_cts``, the default in ``flow/flow.mk``) by
``flow/scripts/write_views.tcl``: one session at SS, the SDC read again with
``::clock_tree_built`` set and without the clock ports' driving cell. The
top was then synthesized again and placed::

    make -f flow/flow.mk cluster-abstract feed-abstract
    make -f flow/flow.mk top-place

Timing comes from ``flow/scripts/report_placed.tcl`` on ``3_place.odb``
(placement parasitics, SS, the SDC's derates, the top's clocks ideal). The
partitions enter only through their Liberty views, so these figures leave
out the paths inside them (see 2026-12-22 partition clock trees). Paths
through an SRAM rest on its typical-only model and are estimates.

Views
-----

The old views carried the unbuffered clock net of the placed partitions.
The new ones give the built trees::

    nsu_cluster core_clk   min_clock_tree_path 229.0   max_clock_tree_path 282.3
    nsu_feed    core_clk   min_clock_tree_path 237.2   max_clock_tree_path 297.1
    nsu_feed    fab_clk    min_clock_tree_path 169.1   max_clock_tree_path 195.9

Read on the old placement, the views of the first trees alone took the top
from -394.3 ps (hold -727.4 ps) to +239.4 ps (hold +15.7 ps).

Placement
---------

Global placement with the new views stopped in the routability phase::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN).

The run before it had also diverged there (GPL-0324, reverted to a
snapshot), and never reached its target congestion. A second try without
timing-driven mode showed the overflow climbing past 0.85 again. The top's
cells cover 10% of the die, so it is now placed by wirelength alone
(``GPL_TIMING_DRIVEN = 0``, ``GPL_ROUTABILITY_DRIVEN = 0`` in its
``config.mk``). That run placed in a few minutes, all spare checks passed
(farthest cell 19.9 um from a spare), and ``scripts/check_floorplan.py
--level conure_nsu`` passes. Congestion has not been measured yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Views
     - Worst setup (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Cells
     - SLVT
   * - top-place-2
     - placed partitions
     - -394.3
     - -16,061
     - -727.4
     - 13,404
     - 29.2%
   * - top-place-3
     - partitions after CTS
     - +93.6
     - 0
     - +40.3
     - 13,818
     - 35.9%

The worst setup path is now the top's own sigmoid, from
``u_quad_collector/g_position[0].result[11]`` into
``u_rgba_pack/quad_word[8]`` (+93.6 ps), with slews of 150 to 190 ps on
its inverters and OR gates. The worst partition pins are the
clusters' ``rst_core_n`` (+172.8 ps). The worst hold path is the top's core
reset synchronizer (+40.3 ps).

Clock latency at the top
------------------------

With ideal clocks, OpenSTA puts the top's registers and the partitions'
internal registers on the same edge and moves each partition's clock pin
ahead by the view's tree delay::

    Endpoint: u_cluster_nw (rising edge-triggered flip-flop clocked by core_clk)
      909.0  909.0   clock core_clk (rise edge)
        0.0  909.0   clock network delay (ideal)
     -229.0  653.0   macro clock tree delay
      111.4  764.4   library setup time

So the figures above assume that the top's own tree will reach the
partitions' clock pins one insertion delay before its own registers. No
extra latency setting is needed in the top's SDC. The top's tree has to
meet that:

.. list-table::
   :header-rows: 1

   * - Clock
     - Partition pin ahead of the top's registers (ps)
     - Partition flop latency in the partition (ps)
   * - core_clk, clusters
     - 229 to 282
     - 244 to 328, mean 288
   * - core_clk, feed
     - 237 to 297
     - 255 to 347, mean 300
   * - fab_clk, feed
     - 169 to 196
     - 193 to 241, mean 218

Our own 2,201 flops will have an insertion delay of their own. The top's
tree therefore has to take the partitions' clock pins from near its root and
delay its own registers' branches to about 260 ps (core) and 185 ps (fab)
past those pins. The feed's core pin has to be about 12 ps earlier than the
clusters'. The placed hold slack at the partition pins (+96 ps at the feed's
``gf_data`` outputs into ``u_distribution``, +185 ps at the clusters'
inputs) is what the top's tree can miss by before hold repair is needed
there.

Not checked: the fast corner, hold at FF, routing and congestion, and the
top's clock tree. The views come from placement parasitics of the
partitions.
