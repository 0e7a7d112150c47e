2026-12-25: reset limits and stream time in the documents
=========================================================

Release 1.0's interface, specification and integration notes said some things
about resets and the stream that the design does not do, and left out others
that a testbench or an integrator needs. We mended the documents alone: the
RTL, constraints, flow and layout are those of release 1.0, and no test was
added. The figures below come from directed simulations of the release RTL
with a scratch copy of the top-level testbench (extra tests, an L2-side burst
and data checker, and ``FAB_PERIOD_NS`` turned into a plusarg), built with
Verilator as ``tests/unit/run_bench.sh`` builds the bench. That copy is not
part of the repository, so these runs cannot be repeated from it. The same
copy still passed the committed ``core_reset``, ``axi`` and ``stalls`` runs
with its checker on.

The core_clk period during a reset
----------------------------------

The interface said that the unit assumes no ratio between the clocks. That
fails during a core reset. The flush's ``w_valid`` and AW request have a
synchronous reset, so the core still pushes one word into the W (or AW)
crossing FIFO on its first core_clk edge after core_rst_n falls. The fab side
waits a fixed four fab_clk cycles in ``SETTLE`` (``nsu_reset_ctrl``) for that
word. When the word arrives later, ``nsu_axi_master`` has begun filling the
open burst with zero-strobe beats, and the late word goes out as the next
beat with WSTRB all ones.

Runs: fab_clk 1.25 ns, L2 always ready, write responses after 0 to 2 fab_clk
cycles; a good tile computes, core_clk slows to P once its flush has started,
and core_rst_n falls for 16 fab_clk cycles at a random time while beat 3 of
burst 1 is still in the core (19 beats through):

.. list-table::
   :header-rows: 1

   * - P (ns)
     - P in fab_clk periods
     - Resets
     - Failures at the L2
   * - 3.75
     - 3.0
     - 40
     - 0
   * - 5.0
     - 4.0
     - 240
     - 0
   * - 6.5
     - 5.2
     - 240
     - 0
   * - 6.75
     - 5.4
     - 200
     - 8
   * - 7.0
     - 5.6
     - 240
     - 5
   * - 10
     - 8.0
     - 40
     - 15

The checker's lines for a failure::

   L2CHECK 12849.813 ns: data of quad 19 written at address e349e4a150 (quad 21)
   SLOWDRAIN seed 1 run 0 P 10.000: ... L2 len errors 0, data errors 1 -> FAIL

Quad 19's data landed on the address of quad 20, 21 or 22 after one to three
filler beats. With the reset while beat 15 of burst 1 was still in the core,
10 ns gave 11 failures in 30 resets, each with quad 31's data in burst 2 and
WLAST on its first, second or third beat, which breaks AXI4 burst length. At
fab_clk 0.3 ns the failures start between 5.0 and 6.25 fab_clk periods of
core_clk, so the limit scales with the fab_clk period. A metastable pointer
synchronizer can cost one more fab_clk edge, so the interface now limits the
core_clk period to three fab_clk periods while a reset lasts, and frees the
ratio outside a reset. The limit is a written rule of the integration, not a
design fix; a drain that waits for an acknowledge from the core would lift it.

Core reset drain and release
----------------------------

At the nominal clocks, 3,000 core resets with core_rst_n falling at a random
phase (idle unit, stream running, record in flight, flushes, response sweep):
s_axis_tready was sampled high on edges 1 to 4 and low from edge 5 in every
one. The committed testbench holds this to 4 edges (``CORE_RESET_GRACE``).
The path is an asynchronous first stage, a two-flop synchronizer, the state
register and the stream slice's registered ready, so a first stage that goes
metastable adds one edge: the interface now says 5 (by reading the RTL; a
simulation has no metastability). In the same runs m_axi_bready was high from
the edge on which s_axis_tready fell or earlier, and no AWVALID rose on or
after that edge; AW requests raised before it completed and the rest were
dropped.

Release time, fab_clk cycles from the end of the reset (for a core reset
alone, the later of core_rst_n rising and the drain's last write response) to
s_axis_tready high, 16-cycle resets of every kind, minimum to maximum:

.. list-table::
   :header-rows: 1

   * - core_clk \\ fab_clk (ns)
     - 0.3
     - 0.6
     - 1.25
     - 2.5
     - 6.0
   * - 0.909
     - 12 to 23
     - 10 to 17
     - 9 to 14
     - 9 to 12
     - 9 to 12
   * - 3.75
     - 58 to 79
     - 27 to 42
     - 12 to 22
     - 10 to 16
     - 9 to 13

The longest took 0.66 of the new bound, 20 fab_clk cycles plus 8 core_clk
cycles. By the RTL, the release passes three core_clk synchronizers and five
fab_clk ones plus four registered steps, which with one metastable stage each
stays within that bound wherever the core_clk period is at most three fab_clk
periods.

Stream packet time
------------------

Nominal clocks, s_axis_tvalid high in every cycle, a configuration packet and
then two tile packets into an idle unit, eight seeds (the seed sets the clock
phase): of 48 tile packets, 37 took 771 fab_clk cycles and 11 took 772.
s_axis_tready was low for two or three cycles after the 11th beat of every
tile packet, while the parser held the tile header for its start cycles and
the ingress FIFO and the slice filled. The 24 configuration packets went at
one beat a cycle. The specification's 769 cycles became about 771 (8.6% of a
tile's 8,950 fab_clk cycles, as before).

Documents changed
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Clock ratio
     - no ratio assumed
     - no ratio outside a reset, either clock may stop or change frequency;
       core_clk period at most three fab_clk periods during a reset
   * - s_axis_tready after core_rst_n falls
     - within 4 fab_clk edges
     - within 5
   * - AW requests in a core reset
     - those not yet raised are dropped
     - those not raised before s_axis_tready falls are dropped
   * - m_axi_bready in a core reset
     - high until every raised burst has had its response
     - high from the edge on which s_axis_tready falls until then
   * - WLAST in the drain
     - on the 16th beat
     - on the burst's last beat (a record has AWLEN 0)
   * - Lost tiles
     - record not written before the reset
     - record not raised before the reset, or sent in the drain with WSTRB
       zero
   * - Release time
     - none
     - at most 20 fab_clk plus 8 core_clk cycles
   * - Minimum reset length
     - 16 fab_clk cycles (20 ns, 22 core_clk cycles)
     - 16 fab_clk cycles at any core_clk period within the limit; 20 ns and
       22 core_clk cycles at the nominal clocks
   * - Stream packet time
     - 769 fab_clk cycles
     - about 771
   * - Output order
     - first burst issued after the previous record's response
     - neither its AWVALID nor its first WVALID raised before that; the
       record's AWVALID and WVALID only after the tile's 16 responses; a long
       tile packet's record may precede its tlast
   * - Leaving shift mode
     - not stated
     - shift may start at power-up without a reset; both resets before
       functional use, test_mode and scan_en may fall before or during them

Reset length, output order and shift mode
-----------------------------------------

The same scratch copy, with a second set of tests:

- Resets of exactly 16 fab_clk cycles (core alone, fab alone, both; idle or
  in a tile or configuration packet, not in a flush) at fab_clk 0.2, 0.6 and
  1.25 ns and core_clk 0.909, 3.75 and 20 ns: 120 resets a pair, 1,080 in
  all, each followed by a configuration packet and a good tile that matched
  the reference model. Six of these pairs are outside the new limit, which
  binds every reset because a flush may be under way.
- Long tile packets (770 to 1,000 beats): the record (length error alone)
  had its AWVALID 9 fab_clk cycles after beat 769 at the nominal clocks, and
  at 780 beats or more its address went out before the packet's tlast.
- Output order: 1,080 tiles back to back (656 good, 424 bad) under random
  AWREADY, WREADY and BVALID delays. No first AWVALID or first WVALID of a
  tile rose before the previous record's response, and no record's AWVALID
  or WVALID before its tile's 16th response. The closest were 6 and 7
  fab_clk cycles.
- Shift mode from a random power-up state (both clocks at 10 ns, 243 to 782
  cycles of random scan_in), then both resets with test_mode and scan_en
  falling before them, during them, or after their release: 20 runs each,
  and 30 more with the resets at the shift clocks; each then computed a
  configuration packet and two good tiles correctly.

What failed or went unchecked
-----------------------------

- The shift-mode runs needed the RTL's assertions off during shift. With
  them on, 15 of 30 runs stopped in shift on the immediate assertion in
  ``nsu_cluster`` that a G-buffer bank is never filled and read in one cycle.
  It is guarded by the core resets alone, which test_mode passes straight
  from the pins, so random scan state trips it. This is a simulation check,
  not a hardware fault, and is listed as open.
- The committed testbench expects a tile's record only after the packet's
  tlast. A long tile packet into an idle unit therefore gives a false "AW with
  no write expected" there; ``+test=packets`` passes because its long tile
  waits behind others. Listed as open.
- The fifth synchronizer edge after core_rst_n falls and the release bound
  with metastable stages rest on reading ``nsu_reset_ctrl``; a simulation has
  no metastability.
- None of these runs is in the repository or in CI.
