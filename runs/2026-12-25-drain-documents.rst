2026-12-25: the drain's AW and bready rules and the lost tiles
==============================================================

The interface said that AW requests not raised before s_axis_tready falls are
dropped, that m_axi_bready is high from the edge on which s_axis_tready falls,
and (with the specification and the integration notes) that tiles whose status
record was not raised before a reset are lost. None of this holds when
s_axis_tready is already low for ordinary flow control as core_rst_n falls.
The fab side stops raising AW requests only when its reset state machine
leaves ``RUN`` (``axi_hold`` in ``nsu_reset_ctrl`` is ``state != RUN``). That
is on the 3rd fab_clk edge after the fall, after the two edges of
``u_core_up_sync``, or on the 4th when that synchronizer goes metastable, and
it does not depend on s_axis_tready. ``nsu_axi_master`` registers bready high
on the edge after that (``bready <= enable & (hold | ~b_held_next)``), the 4th
or the 5th. A fab reset abandons outstanding transactions, so a tile whose
record was raised but not written before it is lost too. The design is
correct in this case (no data is lost and AXI4 is kept); only the documents
changed.

Runs
----

A scratch copy of the top-level testbench outside the repository, built with
Verilator 5.046 as ``tests/unit/run_bench.sh`` builds the bench, with one extra
test and a per-edge trace of the ports for 40 fab_clk edges after the fall.
Nominal clocks (core_clk 0.909 ns, fab_clk 1.25 ns), L2 always ready, write
responses one cycle after the beat. After a reset of both domains the stream
carries, back to back: a configuration packet of all four networks, a tile
packet of 8 beats, an unknown packet of 1 beat, a configuration packet with
no network, tile packets of 5 and 1 beats (all three with length errors), and
a configuration packet of one network (61 beats). core_rst_n falls for 16
fab_clk cycles after 4 to 11 beats of the last packet have been accepted, at
0.05, 0.6 and 1.2 ns after a fab_clk edge: 24 runs, each ``BENCH PASS``.

With the fall after 9 beats, the trace (values just after each edge; edge 1 is
the first after the fall) shows the second bad tile's record (tile 1, error
011) raised on edge 2 while s_axis_tready is already low::

  TRACE edge 1: tready 0 tvalid 1 | awvalid 0 awready 1 awlen 0 | wvalid 0 ... | bvalid 0 bready 1
  TRACE edge 2: tready 0 tvalid 1 | awvalid 1 awready 1 awlen 0 | wvalid 0 ... | bvalid 0 bready 1
  TRACE edge 3: tready 0 tvalid 1 | awvalid 0 awready 1 awlen 0 | wvalid 1 wready 1 wstrb ffff wlast 1 wdata[31:0] 00010003 | bvalid 0 bready 1
  TRACE edge 4: tready 0 tvalid 1 | awvalid 0 awready 1 awlen 0 | wvalid 0 ... | bvalid 1 bready 1

.. list-table::
   :header-rows: 1

   * - Beats accepted before the fall
     - AWVALID of tile 1's record
     - Its beat
     - m_axi_bready low after edge
   * - 4
     - not raised (lost)
     - none
     - 1 (a response outstanding)
   * - 5 to 7
     - not raised (lost)
     - none
     - never
   * - 8, 9, 10
     - edge 3, 2, 1
     - WSTRB all ones, WLAST, record correct, response taken
     - never
   * - 11
     - raised before the fall
     - written before the fall
     - never

The 1-beat tile's record was never raised in any run, so that tile is lost.
No AW request was raised from edge 4 on. Verilator has no metastability, so
the 4th-edge AW and the 5th-edge bready rest on the reading of the two modules
above, not on a run. The scratch copy is not in the repository.

Documents changed
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - AW requests in a core reset
     - those not raised before s_axis_tready falls are dropped
     - those not raised within 4 fab_clk edges of core_rst_n falling
   * - m_axi_bready in a core reset
     - high from the edge on which s_axis_tready falls
     - high from the 5th fab_clk edge after core_rst_n falls
   * - Lost tiles
     - record not raised before the reset, or sent in the drain with WSTRB
       zero
     - fab reset: record not written; core reset alone: record not raised
       within 4 fab_clk edges of core_rst_n falling, or sent in the drain
       with WSTRB zero

No RTL, constraint, flow or layout file changed, and no test was added.
