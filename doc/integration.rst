Conure-NSU integration notes
============================

Conure-NSU is the neural deferred-shading unit of the GPU. It takes tiles from
the rasterizer on a 128-bit AXI4-Stream and writes RGBA8 tiles and their status
records to the L2 through a 128-bit AXI4 write master. The GPU places eight
units. Each is delivered as one hard block, ``conure_nsu``, of
324.0 x 231.12 um in ASAP7, signed off at SS (0.63 V, 100 C) with 5% OCV and
hold also at FF.

These notes give what the chip needs to place, connect and test the unit. The
port behaviour is specified in the Conure-NSU interface, and the design in the
Conure-NSU design specification, which derives every size quoted here.

Every level has been synthesized and placed once, and the outline, pins and
keep-out below are those of the placed top. What exists so far:

- A placed database of each level (cluster, feed and top), with ideal clocks.
- A first clock tree of each partition, not yet analyzed.
- No routed database at any level.
- No hand-off view (see Hand-off views).

The placed top does not yet give a measure of its timing, because it was
placed on partition views written before the partitions had clock trees
(run record "Top level placed on the partitions' abstracts").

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
     - 13,264 of its own, 129,311 in all
   * - nsu_feed
     - Once, inside conure_nsu
     - Placed once, two weight SRAMs
     - 19,000
     - 17,267
   * - nsu_cluster
     - Once, inside conure_nsu
     - Placed four times, two G-buffer SRAMs each
     - 22,000
     - 24,695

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

The unit needs no phase or frequency relation between the two clocks. Every
crossing inside it is an asynchronous FIFO or a synchronized handshake.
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

- Each reset must stay low for at least 16 fab_clk cycles (20 ns), alone or
  together. A shorter pulse may be missed.
- Both clocks must run during a reset and until the unit has left it, because
  every flop has a synchronous reset and the release is a handshake between
  the two clock domains.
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
- Tiles whose status record had not been written before a reset are lost.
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
     - 324.0 x 231.12 um (74,883 um2, 1.40:1), origin at the south-west
       corner
   * - Stream pins
     - West edge, M4, y = 105.6 to 125.5 um
   * - AXI4 pins
     - East edge, M4, y = 103.5 to 127.6 um, between the color buffer SRAMs
       (88.90 to 142.27 um)
   * - Clock, reset and test pins
     - South edge, M5, within x = 123.12 to 180.14 um
   * - Keep-out for the thermal sensor and process monitor
     - x = 123.12 to 180.14 um, y = 173.73 to 226.26 um (57.02 x 52.53 um,
       4.0% of the die)
   * - Layers
     - Signals on M1 to M7, power on M8 and M9
   * - Power pads
     - 16 um pads at a pitch of 50 um on each rail, over the M9 straps
   * - Static IR drop
     - 3% of the supply on each rail at SS, 2.4% in the top and 0.6% in each
       partition

These figures replace the plan's first estimate of a 300 x 210 um outline
with a 52 x 48 um keep-out. The pin positions are those of the placed top. The
outline can still change if a later synthesis changes the partitions' areas.

The keep-out is a placement blockage and a routing blockage on M1 to M7 inside
the unit. The unit uses every metal layer, so the chip routes no signals over
it. The keep-out lies 4.86 um inside the north edge, and how the chip wires
the sensor and the monitor across that strip is still to be agreed.

The unit's sign-off takes each pad as feed points on the M9 straps under it.
The IR limit counts from those points, so the chip's own network up to the
pads comes on top. The positions of the pads are to be agreed with the chip
team. The twelve SRAMs take about 3.1 mW each when clocked, from the SRAM's
typical-only Liberty, which is an estimate. The unit's total power comes from
the workload run on the final netlist, which has not run yet.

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
``scan_en`` at 0.
The chain lengths and order come from the scan netlist, which is planned.

Hand-off views
--------------

The Makefile will build these views for each stepping. None is built yet,
because no level has been routed. The partition views that the top's own
placement uses are internal to the flow and are not hand-off views.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Status
   * - GDS
     - Full layout of conure_nsu with both partitions
     - Planned
   * - LEF
     - Outline, pins, obstructions on M1 to M7, supply pins on M9
     - Planned
   * - Liberty
     - SS, TT and FF, each written with one corner loaded
     - Planned
   * - Netlist
     - Final Verilog with scan, partitions included
     - Planned
   * - SPEF
     - Parasitics extracted from the final layout
     - Planned
   * - SDC
     - Modes func and shift
     - Planned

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

Both changes wait for the content team's model re-export, so the base
stepping ships without them. The respin uses spare cells that are already
placed, and keeps the placement, the clock tree and every layer below M1 as
they are. Its outline, pins and LEF are the same as the base stepping's. Its
GDS differs from the base only on M1 and above. Both steppings are planned.
