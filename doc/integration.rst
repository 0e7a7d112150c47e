Conure-NSU integration notes
============================

Conure-NSU is the neural deferred-shading unit of the GPU. It takes tiles from
the rasterizer on a 128-bit AXI4-Stream and writes RGBA8 tiles and their status
records to the L2 through a 128-bit AXI4 write master. The GPU places eight
units. Each is delivered as one hard block, ``conure_nsu``, of
327.024 x 233.28 um in ASAP7, timed at SS (0.63 V, 100 C) with 5% OCV and
hold also at FF.

These notes give what the chip needs to place, connect and test the unit. The
port behaviour is specified in the Conure-NSU interface, and the design in the
Conure-NSU design specification, which derives every size quoted here.

Every level is routed, and the outline, pins and keep-out below are read from
the routed top (``flow/floorplan.py --report`` and the placed database). Which
level is signed off, and by which run, is in the README's status; these notes
do not repeat it.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Hardened
     - Inside the unit
     - Cells (estimate)
     - Cells (synthesized)
   * - conure_nsu
     - The block that the chip places
     - Top logic, channels, two color buffer SRAMs
     - 10,000 of its own, 117,000 in all
     - 12,912 of its own
   * - nsu_feed
     - Once, inside conure_nsu
     - Placed once, two weight SRAMs
     - 19,000
     - 17,269
   * - nsu_cluster
     - Once, inside conure_nsu
     - Placed four times, two G-buffer SRAMs each
     - 22,000
     - 24,603

The chip sees only ``conure_nsu``. Its views include the partitions.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Setup uncertainty
     - Hold uncertainty
     - Relation
   * - core_clk
     - 1.1 GHz (909 ps)
     - 27 ps
     - 8 ps
     - Asynchronous to fab_clk
   * - fab_clk
     - 800 MHz (1.25 ns)
     - 38 ps
     - 8 ps
     - The clock of the rasterizer stream and the L2 port
   * - Both, in shift
     - 100 MHz (10 ns) from the tester
     - 38 ps
     - 8 ps
     - Through the same two ports

Outside a reset the unit needs no phase or frequency relation between the two
clocks, and either clock may stop or change its frequency. Every crossing
inside it is an asynchronous FIFO or a synchronized handshake. During a reset
the core_clk period must be at most three fab_clk periods (see Resets).
The stream and AXI ports are timed on fab_clk, with 450 ps for the stream and
560 ps for AXI4, in and out, counted from the mean clock arrival at the unit's
port registers. The SDC of the hand-off gives these budgets.

The throughput of 88 Mpixel/s a unit assumes core_clk at 1.1 GHz, and scales
with it. With 16 MAC lanes a cluster, eight units give 704 Mpixel/s against
the 664 Mpixel/s of two 1920x1920 eyes at 90 Hz. The first synthesis fixed
the lane count at 16. The workload run of the testbench measures 48.09
core_clk cycles a quad with a network change on every tile, which is
4 x 1100 / 48.09 = 91.5 Mpixel/s a unit at 1.1 GHz.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are active low and may be asserted
asynchronously. The unit releases them through its own synchronizers.

- Each reset must stay low for at least 16 fab_clk cycles, alone or together.
  A shorter pulse may be missed.
- Both clocks must run during a reset and until the unit has left it, with the
  core_clk period at most three fab_clk periods (3.75 ns at the nominal
  fab_clk). Every flop has a synchronous reset, the release is a handshake
  between the two clock domains, and the drain waits a fixed four fab_clk
  cycles for the core's last write.
- The resets may come in any order. A fab reset resets the whole unit, weights
  included, and abandons any outstanding AXI transaction, since the L2 port is
  reset with it.
- A core reset alone lets the fab side finish every AXI burst that it has
  started, with ``WSTRB`` zero on beats that have no data, and take all their
  responses. The L2 must keep serving the port during a core reset, and the
  unit's release is late by any stall of ``awready``, ``wready`` or
  ``bvalid``.
- After a core reset the unit discards the rest of a stream packet that the
  reset cut, up to its ``tlast``. The rasterizer therefore finishes such a
  packet, or the beats of the next packet are discarded with it.
- A fab reset loses every tile whose status record had not been written. A
  core reset alone loses every tile whose status record was not raised within
  4 fab_clk edges of ``core_rst_n`` falling, or went out in the drain with
  ``WSTRB`` zero.
  Configuration packets must be sent again after either reset, because the
  weights are reset too.

The exact port behaviour is in the Conure-NSU interface, Resets.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge
     - Clock
   * - Rasterizer stream
     - s_axis_tvalid, s_axis_tready, s_axis_tdata[127:0], s_axis_tlast
     - 131
     - West, middle
     - fab_clk
   * - AXI4 write master
     - m_axi_aw*, m_axi_w*, m_axi_b*
     - 201
     - East, middle
     - fab_clk
   * - Clocks and resets
     - core_clk, fab_clk, core_rst_n, fab_rst_n
     - 4
     - South, middle
     -
   * - Test
     - test_mode, scan_en, scan_in[12:0], scan_out[12:0]
     - 28
     - South, middle
     - Shift clocks

The unit only writes. AWSIZE is 16 bytes, AWBURST is INCR and the ID is 0, and
these attributes are not ports. A tile is written as 16 bursts of 16 beats,
then its status record as one beat, and records come in stream order. The
widths, packet formats and status record are in the Conure-NSU interface.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 327.024 x 233.28 um (76,288 um2, 1.40:1), origin at the south-west
       corner
   * - Stream pins
     - West edge, M4, y = 111.95 to 126.64 um
   * - AXI4 pins
     - East edge, M4, y = 104.65 to 126.92 um, between the color buffer SRAMs
       (88.90 to 144.43 um)
   * - Clock, reset and test pins
     - South edge, M5, within x = 124.04 to 182.22 um, below the feed
   * - Keep-out for the thermal sensor and process monitor
     - x = 123.984 to 182.304 um, y = 175.62 to 228.42 um (58.32 x 52.8 um,
       4.0% of the die)
   * - Partitions
     - Lane clusters at (12.0, 4.86), (193.99, 4.86), (12.0, 122.58) and
       (193.99, 122.58) um, each 100.224 x 105.84 um; the feed at
       (123.98, 4.90), 58.32 x 158.76 um
   * - Layers
     - Signals on M1 to M7 (only M6 and M7 over the partitions), power on M8
       and M9
   * - Power pads
     - 16 um pads at a pitch of 50 um on each rail, over the M9 straps
   * - Static IR drop
     - 3% of the supply on each rail at SS, 2.4% in the top and 0.6% in each
       partition

The pin positions come from the routed top; they follow from the outline and
the pin plan in ``flow/scripts/pins.tcl``, and change only with them.

The keep-out is a placement blockage and a routing blockage on M1 to M7 inside
the unit. The unit uses every metal layer, so the chip routes no signals over
it. The keep-out lies 4.86 um inside the north edge and 12 um above the feed, and how the chip wires
the sensor and the monitor across that strip is still to be agreed.

The unit's sign-off takes each pad as three feed points on
each M9 strap of its rail under it (``signoff/conure_nsu.pads.toml``,
written by ``scripts/gen_pad_sources.py``): VDD pads centred at
x = 24.56 um and every 50 um after, VSS pads at x = 52.16 um and every 50 um
after, in rows at y = 25, 75, 125, 175 and 225 um, each over two straps of
its rail (M8 and M9 straps every 10 um).
The IR limit counts from those points, so the chip's own network up to the
pads comes on top. Fed so, the unit's drop at SS was 1.81% on VDD and 1.79%
on VSS (sign-off run 2026-12-24-top-signoff-6; an estimate, since the SRAMs'
power comes from their typical-only model). The positions of the pads are to be agreed with the chip
team. The twelve SRAMs take about 3.1 mW each when clocked, from the SRAM's
typical-only Liberty, which is an estimate. The unit's total power comes from
the sign-off workload run on the final netlist; the README gives the figure
and its run.

Scan
----

.. list-table::
   :header-rows: 1

   * - scan_in, scan_out bit
     - Level and clock
   * - 7:0
     - Lane clusters 0 to 3, core_clk, two chains each
   * - 9:8
     - Feed partition, core_clk
   * - 10
     - Feed partition, fab_clk
   * - 11
     - Top, core_clk
   * - 12
     - Top, fab_clk

In shift mode ``test_mode`` and ``scan_en`` are 1, and both clock ports are
driven by the tester at 10 ns. Scan ports have 2.0 ns of input and output delay
in shift. Each chain stays in one clock domain and one level, so it has no
lockup latch. In functional mode the chip must hold ``test_mode`` and
``scan_en`` at 0. Shift mode may start at power-up without a reset. Before
functional use both resets are applied, and ``test_mode`` and ``scan_en`` may
fall before or during them.
The chains are stitched by location after placement; their order is written
with each level's build (``scan_chains.json``) and flushed end to end by
``make scan-sim-LEVEL``. The cluster's chains hold 1,557 and 1,558 flops, the
feed's 1,166, 1,166 and 1,048, and the top's own 1,748 (core_clk) and 508
(fab_clk); spare flops stay off every chain's ends.

Hand-off views
--------------

``make handoff`` builds these views for both steppings and every level
under ``build/handoff/STEPPING/LEVEL`` from the routed databases; nothing
built is committed. The respin stepping keeps the base feed and its views.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Source
   * - GDS
     - Full layout; the top's includes both partitions and the SRAMs' GDS
     - The flow's final stage (``6_final.gds``)
   * - LEF
     - Outline, pins, obstructions on the routing layers, supply pins
     - ``write_abstract_lef``; the respin cluster keeps the base LEF
   * - Liberty
     - SS, TT and FF, each written in a session with only that corner's
       libraries loaded, from an SDC without a clock driver, with a 320 ps
       transition limit on every data input
     - ``flow/scripts/write_views.tcl``
   * - Netlist
     - Final Verilog with scan, spares and the partitions as instances
     - The flow's final stage (``6_final.v``)
   * - SPEF
     - Parasitics of each sign-off corner
     - The sign-off run's extraction of that level
   * - SDC
     - Modes func and shift, resolved as sign-off reads them
     - ``flow/scripts/handoff_sdc.tcl``

Timing through the SRAMs rests on their typical-only model, derated by 10%,
so those paths in the Liberty views are estimates.

Steppings
---------

.. list-table::
   :header-rows: 1

   * - Stepping
     - Requantizer rounding
     - Status record bit 4
     - Layers changed
   * - Base
     - Half up
     - 0
     -
   * - Respin
     - Half to even
     - Set when a layer-2 output channel of the tile saturated
     - M1 and above, with their vias

The respin uses spare cells that are already placed, and keeps the
placement, the clock tree and every layer below M1 as they are. Its outline,
pins and LEF are the same as the base stepping's, and its GDS differs from the
base only on M1 and above (``scripts/compare_gds.py``, run by
``make compare-gds`` on the cluster and the merged top). For the chip, the
steppings differ in the rounding of every output channel, in bit 4 of the
status record, and in the Liberty arcs of the cluster's ``eco_out[0]``, which
the respin drives; the top's ports and their timing budgets are the same. The
top's scan chains keep their order and length; one top scan link
(``u_distribution/wb_col[79]`` scan input) runs through a spare buffer in the
respin, for hold. The spare cells that the respin uses are listed in
``runs/respin_spares.rst``.
