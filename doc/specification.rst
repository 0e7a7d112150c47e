Conure-NSU design specification
===============================

Conure-NSU is the neural deferred-shading unit of a mobile XR GPU. It reads
32x32-pixel tiles of G-buffer features from the rasterizer, runs a small MLP on
every pixel, and writes each tile as RGBA8 with a status record to the L2. The
GPU has eight units, which together shade two 1920x1920 eyes at 90 Hz. The unit
is built in ASAP7 for a 1.1 GHz core clock and is signed off at SS (0.63 V,
100 C) with 5% OCV, with hold also checked at FF.

What is seen at the ports is specified in the Conure-NSU interface. This
document explains how the unit is built and derives its main sizes and
margins. The plan began from estimated cell counts. Every level has since
been synthesized and placed once, and the outlines are now derived from the
synthesized areas. Where this document quotes a result, it names the run
record that it comes from. The partitions have been routed to GDS and signed
off in full once, and the top is routed on their views (run record "Scan,
routing and the first full sign-off of the partitions"). SRAM timing and power
rest on a typical-only model, so every figure that depends on them is an
estimate.

RTL freeze
----------

The RTL is frozen at commit ``70291f7``. A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, named in its commit
and its run record. Scan, clock trees and repairs are made by the flow on the
netlist and the layout. The respin's RTL change stands as a patch applied to a
copy, so that the frozen RTL still builds the base stepping.

Levels
------

The unit is built as three levels. Each name is the module name, the design
name and the name of the level's sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Hardened
     - Placements
     - Cells (estimate)
     - Cells (synthesized)
   * - nsu_feed
     - Ingress, view unit, G-buffer fill, weight store and sequencer
     - Once
     - 1
     - 19,000
     - 17,267
   * - nsu_cluster
     - G-buffer bank, MAC lanes, bias, ReLU and requantizer
     - Once
     - 4, one per pixel of a 2x2 quad
     - 22,000
     - 24,695
   * - conure_nsu
     - Stream slice, distribution stage, quad collector, sigmoid and packing,
       color buffer, retirement, AXI4 write master
     - Top
     - 1
     - 10,000 of its own
     - 13,264 of its own

The estimates give 22,000 + 19,000 + 10,000 = 51,000 unique cells and
4 x 22,000 + 19,000 + 10,000 = 117,000 placed cells. The synthesized counts
give 24,695 + 17,267 + 13,264 = 55,226 unique cells and
4 x 24,695 + 17,267 + 13,264 = 129,311 cells in all placements. Sizes
explains where the counts come from and how far each is off its estimate. The locked cell limits
of the sign-off configurations are twice the estimates (see the Conure-NSU
design review, R12), and every synthesized count is well below them.

The four clusters run in lockstep. The feed's sequencer sends one control word
with every weight column, and all four clusters act on it in the same cycle.
Nothing stalls inside a tile, so the lockstep needs no backpressure.

Function and schedule
---------------------

Each pixel has 16 INT8 inputs: the 12 features of the stream and four
view-direction terms that the feed computes from the pixel position. Two
hidden layers of 16 neurons use ReLU, and an output layer of four neurons gives
R, G, B and opacity through a sigmoid. The exact arithmetic is in the
Conure-NSU interface, Function. The interface numbers the layers 0 to 2, and
the schedule below calls them L1 to L3.

In every cycle the feed broadcasts one 128-bit weight column, which holds one
INT8 weight for each lane, and each cluster broadcasts one INT8 input to all
its lanes. With 16 lanes, lane j holds neuron j, so a layer of 16 inputs takes
16 MAC cycles and a pixel takes 3 x 16 = 48. The output layer uses only four
lanes but still takes 16 cycles, one for each input.

The lane count ``LANES`` may be 16 or 8, because a layer of 16 neurons splits
evenly only over those. The plan set it after the first synthesis to the
count that comes nearest 22,000 cells a cluster. With 8 lanes each lane holds
two neurons of a hidden layer, so a pixel takes 2 x 16 + 2 x 16 + 16 = 80 MAC
cycles. A count from 9 to 15 would also need two passes, so it would cost
more lanes and still take 80 cycles.

The first synthesis kept ``LANES = 16`` (run record "First synthesis of the
cluster and the feed"). The cluster has 24,695 cells, of which each MAC lane
takes 882. With 8 lanes it would have about 24,695 - 8 x 882 = 17,600 cells,
which is 4,400 below 22,000, while 16 lanes are 2,695 above it.

Pair interleave
~~~~~~~~~~~~~~~

Each cluster has one requantizer. It reads one neuron's sum per cycle, and its
result comes back as an input of the next layer. We hide that latency by
running two quads (A and B) together and interleaving their layers as L1(A),
L1(B), L2(A), L2(B), L3(A), L3(B), each 16 cycles, with no idle cycle inside
the pair. While the lanes compute L1(B), the requantizer drains L1(A) from the
second accumulator bank.

The table gives one pair with the cluster latencies of the Conure-NSU
interface, Lane cluster. Cycles count from the pair's first MAC step at the
cluster's input register.

.. list-table::
   :header-rows: 1

   * - Pass
     - MAC steps
     - Requantizer steps
     - Results usable by MAC steps from
   * - L1(A)
     - 0 to 15
     - 18 to 33
     - 26 to 41
   * - L1(B)
     - 16 to 31
     - 34 to 49
     - 42 to 57
   * - L2(A)
     - 32 to 47
     - 50 to 65
     - 58 to 73
   * - L2(B)
     - 48 to 63
     - 66 to 81
     - 74 to 89
   * - L3(A)
     - 64 to 79
     - 82 to 85
     - px_valid in cycle 93
   * - L3(B)
     - 80 to 95
     - 98 to 101
     - px_valid in cycle 109

The last MAC step of L1(A) is in cycle 15, so its sums are readable from cycle
18, and L2(A) needs its first input in cycle 32. That leaves 32 - 18 = 14
cycles for the requantizer and the input broadcast. A requantizer step needs 8
of them before its result can be used, so input c of L2(A) is ready in cycle
26 + c and used in cycle 32 + c, which is 6 cycles early. The drain cannot
start much later either. The first step of L2(A) in cycle 32 replaces the
sums of bank A from cycle 35, so neuron 15 of L1(A) must be read by cycle 34,
which the drain reaches in cycle 33. The other passes repeat this pattern 16
cycles later.

The requantizer is busy in 72 of the 96 cycles of a pair. Without the
interleave, the lanes would wait for each layer's results and a quad would
take about 70 cycles in place of 48.

Tile timing and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile of 1024 pixels is 256 quads, or 128 pairs, which take
128 x 96 = 12,288 cycles. When a tile uses another set or network than the one
before it, the clusters load nine bias words and one scale word (10 cycles).
The interface lets the first load follow the last requantizer step by 8
cycles. The last MAC step of a tile is in cycle 12,287, its last requantizer
step in 12,293, the loads run from 12,301 to 12,310, and the next tile's first
MAC step is in cycle 12,311. The overhead is therefore 23 cycles, and a tile
takes 12,311 cycles, or 12,311 / 256 = 48.1 cycles a quad. The simulations
agree with this count. Their figures, and the schedule cycle by cycle, are in
the Conure-NSU interface, Lockstep schedule.

.. list-table::
   :header-rows: 1

   * - Figure
     - 16 lanes
     - 8 lanes
   * - MAC cycles a quad
     - 48
     - 80
   * - Cycles a quad with a change on every tile
     - 48.1
     - 80.1
   * - Pixel rate of one unit at 1.1 GHz
     - 4 x 1100 / 48.1 = 91.5 Mpixel/s
     - 4 x 1100 / 80.1 = 54.9 Mpixel/s
   * - Units for 664 Mpixel/s
     - 8
     - 13

The target is one quad in 50 cycles, which is 4 x 1100 MHz / 50 = 88 Mpixel/s
a unit. Eight units then give 704 Mpixel/s against the
2 x 1920 x 1920 x 90 Hz = 663.6 Mpixel/s of two eyes, so the target has a
margin of 6% and the schedule reaches it with 48.1 cycles. With 8 lanes the
GPU needs 664 / 54.9 = 12.1, or 13 units. The workload run of the testbench
prints the figures ``quad_cycles`` and ``lanes``, and the top's sign-off goal
holds ``quad_cycles`` x ``lanes`` / 16 to at most 50.

The links are far from full. A tile takes 12,311 / 1.1 GHz = 11.2 us to
compute, which is 8,950 fab_clk cycles. Its stream packet takes about 771 of
them (8.6%), because the ingress holds the stream for two or three cycles while
the parser starts the tile. Its output takes 16 x 16 + 1 = 257 beats (2.9%).
The feed writes 1024 G-buffer records a tile, one a cycle, in 8.3% of the core
cycles.

A tile starts only when its G-buffer bank is full, its network is loaded and a
color buffer is free. Once started, it runs to the end at this rate.

Weight sets and packets
-----------------------

The feed keeps two weight sets, one in each of its SRAMs, with a loaded bit for
each network of each set. The rules seen at the ports are in the Conure-NSU
interface, Weight sets. In short, a configuration packet carries a complete
set of up to four networks and writes the set that is not current. The first
tile after it makes that set current. The bias and scale copy into the
clusters runs at every tile whose set or network differs from the previous
tile's, and only after the previous tile's last layer has left the
requantizer, because the requantizer still uses the old scales until then.

Two rules keep the weights of a running tile safe:

- A configuration packet waits at its header while any parsed tile that has
  not finished still reads the set that the packet targets. For example, tile
  T1 runs from SRAM 0 for about 12,300 cycles while configuration C1 loads
  SRAM 1. Tile T2 needs C1, so it makes set 1 current and waits for T1. When
  C2 arrives, it targets set 0, which T1 still reads, so C2 waits at its
  header until T1 has read its last weights. The wait cannot deadlock,
  because every tile ahead of C2 in the stream already has all of its beats
  in a G-buffer bank and waits only for the lanes or for a color buffer,
  neither of which needs the stream.
- At the configuration header every loaded bit of the target set is cleared.
  The bits of the networks in the mask are set only at a ``tlast`` on exactly
  the right beat. A cut or long configuration packet therefore leaves no
  half-written network marked as loaded.

The parser checks every packet. A tile packet with the wrong beat count at
``tlast``, a tile whose network is not loaded, and a tile whose output address
is not 4 KB aligned are not computed. Such a tile still takes a color buffer in
order and retires with its error bits in the status record, so a bad packet
never hangs the unit or shifts the tiles after it.

Memories
--------

All twelve memories are the kit's ``fakeram_256x128``, instantiated through the
wrapper ``sram_256x128``.

.. list-table::
   :header-rows: 1

   * - Level
     - SRAMs
     - Contents
     - Use of the 256 words of 128 bits
   * - nsu_feed
     - 2
     - Weight sets 0 and 1, one serving while the other loads
     - Four networks of 64 words (48 weight columns, 9 bias words, 1 scale
       word, 6 unused)
   * - nsu_cluster
     - 2 a copy, 8 in all
     - G-buffer bank, one filling while the other serves
     - 256 pixels of the cluster's position, 16 input bytes each
   * - conure_nsu
     - 2
     - Tile color buffer, one filling while the other flushes
     - 256 quads, 4 pixels of RGBA8 each

The macro measures 16.72 x 84.0 um, or 1,404.5 um2, so the twelve take
16,854 um2, 22.5% of the die. It is single port with a one-cycle read. All 267
signal pins are on its left edge on M4, its supply pins are M4 stripes across
its full width, and it blocks M1 to M4. Its Liberty has only a typical corner,
with a read access time of 218 ps and 50 ps of setup and hold, so every SRAM
path is derated by 10% at SS and FF and its slack is an estimate.

The kit's model drives unknown read data in every cycle with ``ce_in`` low.
Read data is therefore captured into a register in the cycle after the read,
and ``rd_out`` is never used later.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Job
   * - conure_nsu
     - Stream slice
     - AXI4-Stream register slice in the west strip, on fab_clk
   * - nsu_feed
     - Ingress
     - Asynchronous FIFO from fab_clk to core_clk, packet parser and checks
   * - nsu_feed
     - View unit
     - Four INT8 view-direction terms a pixel from its position and the view
       registers
   * - nsu_feed
     - G-buffer fill
     - Packs 16-byte pixel records and writes the four clusters' banks
   * - nsu_feed
     - Weight store and sequencer
     - Weight SRAMs, loaded bits, network select per tile, the lockstep
       control word and the weight column broadcast
   * - conure_nsu
     - Distribution stage
     - One register for the weight column and control word, and one for the
       G-buffer fill, where the buses leave the feed
   * - nsu_cluster
     - G-buffer bank
     - Two SRAMs, an input register for each quad slot, input byte select
   * - nsu_cluster
     - MAC lanes
     - Operand register, 8x8 multiply in its own stage, 24-bit accumulate in
       one cycle, two accumulator banks
   * - nsu_cluster
     - Bias, ReLU, requantizer
     - Bias preload, ReLU, multiply by the 16-bit scale, arithmetic shift,
       round half up, clamp
   * - conure_nsu
     - Quad collector
     - Waits for all four pixel results of a quad
   * - conure_nsu
     - Sigmoid and packing
     - Fixed 256-entry sigmoid for each channel, RGBA8 packing, one 128-bit
       word a quad
   * - conure_nsu
     - Color buffer and retirement
     - Writes quads in quad order and hands a full buffer to the flush
   * - conure_nsu
     - AXI4 write master
     - Asynchronous FIFO from core_clk to fab_clk, 16 bursts of 16 beats a
       tile, then the status record

The flush writes the status record only after all 16 write responses of its
tile have returned, so a reader that sees the record also sees the tile. The
buffer goes back to the collector on the record's own response.

Weight path
-----------

Each weight column fans out from one SRAM to 64 lanes in four partitions, and
it must reach all of them in the same cycle. We give it five cycles from the
weight address register to the lane operand register, with every partition
port registered inside its partition. The accumulator loop stays within one
cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - From
     - To
     - Placement and distance
     - Budget at SS (estimate)
   * - 1
     - Weight address register
     - SRAM address pins (read)
     - Inside the feed
     - 909 - 27 - 55 = 827 ps, with the SRAM setup derated
   * - 2
     - SRAM read data
     - Feed output register
     - From the read data pins, in the lower 37 um of the SRAMs, to the
       feed's west pins, 55 to 127 um north and up to 39 um west
     - 909 - 27 - 240 = 642 ps for the set select and the wire, with the
       access time derated
   * - 3
     - Feed output register
     - Distribution stage
     - Feed's west edge to the bus channel beside it, about 10 um
     - One cycle
   * - 4
     - Distribution stage
     - Cluster input register
     - Along the bus channel, up to about 160 um to the far pins of the
       eastern clusters, over the feed on M6
     - One cycle
   * - 5
     - Cluster input register
     - Lane operand register
     - Inside the cluster, to 16 lanes
     - One cycle

The budgets leave out clock skew, which the tree sets. The control word goes
through the same registers as the weight column, so both stay aligned. The
multiply follows in its own stage, and the accumulate in the next.

The other top-level paths also cross the die in one registered cycle each:

.. list-table::
   :header-rows: 1

   * - Path
     - Clock
     - Longest distance
   * - Stream slice to the feed (st_*)
     - fab_clk
     - About 111 um along the bus channel
   * - Feed to the distribution stage to the clusters (gf_*)
     - core_clk
     - As the weight column, up to about 160 um
   * - Clusters to the quad collector (px_*)
     - core_clk
     - About 260 um from the far pins of the western clusters, over the feed
       on M6
   * - Feed to retirement (td_*), retirement to the feed (tc_release)
     - core_clk
     - About 111 um from the feed's east edge

Clocks, modes and constraints
-----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Used in
   * - core_clk
     - 0.909 ns (1.1 GHz)
     - 27 ps
     - 8 ps
     - Every level
   * - fab_clk
     - 1.25 ns (800 MHz)
     - 38 ps
     - 8 ps
     - Stream slice, write half of the ingress FIFO, fab half of the AXI
       master
   * - Both, in shift
     - 10 ns (100 MHz) from the tester
     - 38 ps
     - 8 ps
     - Scan shift

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - core_clk and fab_clk at their own periods
   * - shift
     - 1
     - 1
     - Both clock ports driven by the tester at 10 ns

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input and output delay
   * - s_axis_* (rasterizer, adjacent)
     - func
     - 450 ps on fab_clk
   * - m_axi_* (L2, farther away)
     - func
     - 560 ps on fab_clk
   * - scan_in, scan_out, scan_en, test_mode
     - shift
     - 2.0 ns

Port delays count from the mean clock arrival at the port registers. The
stream registers sit in the west strip and the AXI registers in the east
region, about 300 um apart, so the fab_clk tree must give both ends the same
latency to keep every port register close to that mean.

The two clocks are asynchronous. Every crossing is an asynchronous FIFO with
Gray pointers or a synchronized handshake. Crossing paths get
``set_max_delay -ignore_clock_latency`` of at most 0.9 ns and
``set_false_path -hold``, never a clock group, so that each keeps a bound.

Scan is full scan. Each chain stays within one clock domain and one level, so
no lockup latch is needed. ASAP7 has no scan flop with an asynchronous reset,
so every flop has a synchronous reset, except the two stages of each reset
synchronizer. Those are not scanned and are bypassed by ``test_mode``. In
test mode the core reset follows the two reset pins alone, without the hold
that the fab-side sequencer keeps on the core domain, so that no fab_clk
register reaches the core registers' resets through the bypass. Clock
gates are the kit's ICG cell behind the wrapper ``nsu_clock_gate``, whose
test enable is ``scan_en``. The wrapper also enables the clock while its
domain is in reset, so that the synchronous reset reaches every gated flop.

Clock distribution
~~~~~~~~~~~~~~~~~~

Both clocks enter on the south edge below the feed. The core_clk tree of the
top reaches the clock pins of the four clusters, the feed and the top's own
registers. The cluster clock pins face the horizontal channel between the
cluster rows, and the copies are mirror images about x = 151.6 um and
y = 115.56 um, so the four pins sit symmetrically about the feed. The top's
tree is balanced against the insertion delay that each partition's Liberty
view gives for its own tree.

The tree builder and the repairs after it estimate clock wires with M5's
resistance, so the top routes its clock nets on M4 to M7 only. Routed on M2
and M3, the trunks had spread the top's register clock arrivals over 163 ps
at SS. A register that the tree builder left on a branch net, as it does with
a spare flop alone in a channel, is moved to the nearest leaf of the same
clock after the tree is built, and the SRAMs' clock pins join the leaf of
the nearest register in the same way.

Resets
------

The unit has two resets, ``core_rst_n`` and ``fab_rst_n``. Both are active low,
asserted asynchronously and released through the synchronizers
``nsu_reset_sync`` in the top. Their exact behaviour at the ports, and the
minimum length of 16 fab_clk cycles, are in the Conure-NSU interface, Resets.
The top drives three resets into the feed: ``rst_core_n`` for the core logic,
and ``rst_xcore_n`` and ``rst_xfab_n`` for the core half and the fab half of the
ingress FIFO. The crossing FIFOs of the AXI master in the top have the same
two resets.

No port accepts a transfer while the logic behind it is in reset, and the
interface states from which edge each handshake signal is low.

Fab reset
~~~~~~~~~

A fab reset resets the whole unit at once, because the rasterizer and the L2
port are reset with it. The core domain goes into reset as well, and both
halves of every crossing FIFO are reset. After ``fab_rst_n`` rises, both halves
of each FIFO leave reset together, with both clocks running, and only then is
the core domain released. ``s_axis_tready`` rises after that.

Core reset alone and the drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone resets the core logic at once, weights and loaded bits
included. The core halves of the crossing FIFOs are not reset at that point.
They are frozen with their pointers as they were, because the logic around
them is in reset and neither pushes nor pops. Resetting them at once would be
wrong, because the fab side would then compare its pointer against a reset
one. For example, with the AXI FIFO's core write pointer at 0 and the fab read
pointer still at 5, the fab side would see the FIFO as not empty and send stale
words to the L2 with their strobes set.

The fab side learns of the reset through a synchronizer. The core can still
push one word into the AW or the W crossing FIFO on its first core_clk edge in
reset, because the flush's valids have a synchronous reset. The fab side
therefore waits four fab_clk cycles for that word before it fills the open
burst, and the core_clk period must be at most three fab_clk periods during a
reset (see the Conure-NSU interface, Resets). A later word would go out as the
next beat of the burst. The fab side then drains:

- It holds ``s_axis_tready`` low.
- It completes every AXI burst whose ``AWVALID`` it has raised. Beats whose data
  had reached the FIFO are sent as they were, and the rest with ``WSTRB`` zero,
  ending with ``WLAST`` on the burst's last beat.
- It keeps ``m_axi_bready`` high until every raised burst has had its response.

When the drain is done, both halves of every crossing FIFO are reset together.
The fab side then sends a synchronized acknowledge, and the core domain leaves
reset on it once ``core_rst_n`` is high. Under a stalled ``wready`` the release
is late by the stall.

The drain and its acknowledge cover only the AXI side, not the stream. A core
reset can cut a stream packet, and the rest of that packet can only arrive
while ``s_axis_tready`` is high. If the drain waited for it, ``s_axis_tready``
would stay low for ever. A flag in the fab domain records that a packet is
open, meaning that a beat of it was accepted and its ``tlast`` was not. The
flag clears at that ``tlast`` or at a fab reset, and a core reset leaves it as
it is. After the core is released and ``s_axis_tready`` rises, the beats of
the cut packet are accepted and discarded up to and including its ``tlast``,
and the next packet is parsed normally.

A fab reset loses every tile whose status record had not been written. A core
reset alone loses every tile whose status record was not raised within 4
fab_clk edges of ``core_rst_n`` falling, or went out in the drain with
``WSTRB`` zero. The tile sequence number in the status record counts again
from 0.

Minimum length
~~~~~~~~~~~~~~

The minimum of 16 fab_clk cycles (20 ns, or 22 core_clk cycles at the nominal
clocks) is a first estimate. Within the pulse these steps must complete:

- The reset reaches every flop of its domain through the synchronizer and the
  registered reset tree.
- Each clock gate opens on one edge, and the flops behind it reset on the
  next.
- For a core reset, the request crosses to the fab side through a two-flop
  synchronizer, which takes up to three fab_clk edges.

That leaves room for a reset tree of several stages. The testbench and the
four-state simulation apply every reset at exactly 16 cycles, so a design that
needs more fails there.

Sizes
-----

The plan sized every level from an estimated cell count at 0.12 um2 a cell.
The first synthesis replaced the counts, and the floorplan script
``flow/floorplan.py`` derives every outline from the synthesized area. Since
the RTL freeze the outlines use the frozen RTL's synthesis figures, which are
kept in ``flow/floorplan_sizing.json`` (written by ``floorplan.py --freeze``),
so that a clean build gets the same outlines whichever level it synthesizes
first.
The tables below give the plan's figure as the starting point and the derived
figure that the design uses. The SRAM areas are exact, and nothing in this
section depends on the SRAMs' timing or power.

Cell counts
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
     - Off the estimate
     - Run record
   * - nsu_cluster, 16 lanes
     - 22,000
     - 24,695
     - +12%
     - First synthesis of the cluster and the feed
   * - nsu_feed, first RTL
     - 19,000
     - 18,223
     - -4%
     - First synthesis of the cluster and the feed
   * - nsu_feed, current RTL
     - 19,000
     - 17,267
     - -9%
     - Partitions placed at the slow corner
   * - conure_nsu, own logic
     - 10,000
     - 13,264
     - +33%
     - Top level placed on the partitions' abstracts

The counts leave out the SRAMs and, at the top, the partitions. The
cluster's 16 MAC lanes take 16 x 882 = 14,112 cells, and the rest of the
cluster 10,583. It has 3,070 flops where the plan assumed 2,256, which
accounts for 814 of its 2,695 extra cells. The records do not break down the
rest. The feed lost 956 cells with two RTL changes after its first
synthesis: the ingress FIFO now opens each half one cycle after its reset,
and the view unit registers A and B so that the pixel term is a sum of two
operands. The top's own logic is 33% over its estimate, and the records do
not explain that yet.

Area per cell
~~~~~~~~~~~~~

The plan took 0.12 um2 for each placed cell, with scan, repair and hold
buffers included. The kit's scan flop SDFHx1 takes 1.35 x 0.27 = 0.36 um2,
and multiplier cells take 0.17 to 0.20 um2. The synthesized cells are larger
than that before any scan or repair cell is added: 3,083.6 / 24,695 =
0.125 um2 in the cluster, 2,279.3 / 17,267 = 0.132 um2 in the feed and
1,635.4 / 13,264 = 0.123 um2 in the top.

The floorplan script therefore starts from the synthesized cell area. To
every flop it adds the difference between SDFHx1 and the plain flop
DFFHQNx1, (1.35 - 1.08) x 0.27 = 0.0729 um2, because the synthesized netlist
has plain flops and every one of them becomes a scan flop. On top of that it adds 10% for the clock tree, repair and
hold buffers and 2% for the spares:

- Cluster: (3,083.6 + 3,070 x 0.0729) x 1.12 = 3,704.3 um2
- Feed: (2,279.3 + 3,338 x 0.0729) x 1.12 = 2,825.4 um2, with the 3,338 flops
  of its second synthesis
- Top: (1,635.4 + 2,195 x 0.0729) x 1.12 = 2,010.9 um2

Partition outlines
~~~~~~~~~~~~~~~~~~

Utilization is standard-cell area (every placed cell except fill and decap)
over core area less macro area, measured on the routed database. The core is
the outline less an inset of 1.08 um on every side.

.. list-table::
   :header-rows: 1

   * - Figure
     - nsu_cluster, plan
     - nsu_cluster, derived
     - nsu_feed, plan
     - nsu_feed, derived
   * - Cells
     - 22,000 (estimate)
     - 24,695
     - 19,000 (estimate)
     - 17,267
   * - Placed cell area
     - 22,000 x 0.12 = 2,640 um2
     - 3,704.3 um2
     - 19,000 x 0.12 = 2,280 um2
     - 2,825.4 um2
   * - Target utilization
     - 52%
     - 52%
     - 50%
     - 50%
   * - Free area needed
     - 2,640 / 0.52 = 5,077 um2
     - 3,704.3 / 0.52 = 7,123.7 um2
     - 2,280 / 0.50 = 4,560 um2
     - 2,825.4 / 0.50 = 5,650.8 um2
   * - SRAM area
     - 2 x 1,404.5 = 2,809 um2
     - 2,809 um2
     - 2,809 um2
     - 2,809 um2
   * - Core area needed
     - 7,886 um2
     - 9,932.7 um2
     - 7,369 um2
     - 8,459.8 um2
   * - Outline
     - 90 x 94 um
     - 99.36 x 104.76 um
     - 52 x 145 um
     - 57.02 x 156.60 um
   * - Core
     - 87.84 x 91.84 = 8,067 um2
     - 97.20 x 102.60 = 9,972.7 um2
     - 49.84 x 142.84 = 7,119 um2
     - 54.86 x 154.44 = 8,473.2 um2
   * - Utilization at the placed cell area
     - 2,640 / 5,258 = 50.2%
     - 3,704.3 / 7,163.8 = 51.7%
     - 2,280 / 4,310 = 52.9%
     - 2,825.4 / 5,664.2 = 49.9%

Widths are rounded up to 0.432 um (9 tracks of M4 and M5) and heights to
0.54 um (two rows). The cluster's height is not fixed by its area. The script
tries every height from 84 + 2 x 1.08 + 4 = 90.16 um upwards in steps of
0.54 um and keeps the one that brings the die nearest 1.4:1, which is
104.76 um. The feed's height is what the middle column leaves (see Die), and
its width follows from its area. The feed's first synthesis gave
57.89 x 157.14 um, and the current RTL gives 57.02 x 156.60 um.

Placement comes out below the targets, at 43.4% in the cluster
(3,108.5 um2) and 40.7% in the feed (2,306.4 um2), because the placed
databases do not yet have the scan flops, the clock tree or hold repair that
the outlines leave room for (run record "Partitions placed at the slow
corner"). The targets are judged on the routed databases.

Die
~~~

The columns from west to east are the west strip, the western clusters, a
channel, the middle column, a channel, the eastern clusters and the east
region. The east region needs an SRAM and a strip of logic of about 15 um,
16.72 + 15 = 31.72 um, rounded up to 31.97 um. The width is therefore
12 + 99.36 + 12 + 57.02 + 12 + 99.36 + 31.97 = 323.71 um, rounded up to
324.0 um. The script then rounds the positions of the feed and the eastern
clusters down to the 0.432 um grid, so that no channel is wider than 12 um.
The two channels come out at 11.76 and 11.69 um as placed, and the east
region at 324.0 - 291.19 = 32.81 um.

The height is a strip at the south edge, two clusters with the bus channel
between them and a strip at the north edge. The strips and the channel are
rounded down to whole rows (0.27 um), so the height is
4.86 + 104.76 + 11.88 + 104.76 + 4.86 = 231.12 um. The die is
324.0 x 231.12 um = 74,883 um2, with an aspect ratio of 324.0 / 231.12 = 1.40
(run record "Top level placed on the partitions' abstracts"). The plan had
300 x 210 um = 63,000 um2 at 1.43.

The middle column holds, from south to north, the south strip, the feed, a
gap, the keep-out and the north strip. The keep-out spans the feed's width, so
its height is 0.04 x 324.0 x 231.12 / 57.02 = 52.53 um for 4% of the die. The
script gives the feed 231.12 - 2 x 4.86 - 12 - 52.53 - 0.54 = 156.33 um,
which rounds up to 156.60 um, and the column adds up to
4.86 + 156.60 + 12.27 + 52.53 + 4.86 = 231.12 um. The gap between the feed
and the keep-out is thus 12.27 um, or 12.24 um as placed. It holds rows of
the top, and the first placement put 8 of the top's cells there. If it is
counted as a plain channel, it is 0.24 um over the 12 um limit. The floorplan
check does not measure this gap yet.

.. list-table::
   :header-rows: 1

   * - Area
     - Plan (um2)
     - Share
     - Derived (um2)
     - Share
   * - Four clusters
     - 4 x 8,460 = 33,840
     - 53.7%
     - 4 x 10,409 = 41,636
     - 55.6%
   * - Feed
     - 7,540
     - 12.0%
     - 8,930
     - 11.9%
   * - Keep-out
     - 52 x 48 = 2,496
     - 4.0%
     - 57.02 x 52.53 = 2,995
     - 4.0%
   * - Top (strips, channels, gap, east region)
     - 19,124
     - 30.4%
     - 21,322
     - 28.5%
   * - Die
     - 63,000
     -
     - 74,883
     -

The top's own logic takes about 2,011 um2 by the script's estimate, where the
plan had 1,200 um2 for 10,000 cells. Most of it belongs in the east region,
which has 32.81 x 231.12 - 2 x 1,404.5 = 4,774 um2 beside its two SRAMs, or
42% if all of it were placed there. The top has no utilization target.

Floorplan
---------

Data flows from west to east. The stream enters in the middle of the west
edge, passes the stream slice in the west strip and runs along the bus channel
to the feed. The feed sits in the middle column, south. Its weight bus leaves
its west side and its fill bus its east side into the bus channel, which
reaches all four clusters south of the keep-out. The pixel results run east along the bus
channel to the east region, which holds the quad collector, sigmoid, color
buffer SRAMs, retirement and the AXI master, whose pins sit in the middle of
the east edge.

::

   y=231.12 +----+-------------+----+-----------+----+-------------+-------+
   y=226.26 |    +-------------+    +-----------+    +-------------+-------+
            |    |  cluster NW |    |  keep-out |    |  cluster NE | color |
            |    |     (MX)    |    | 57.0x52.5 |    |    (R180)   |  SRAM |
   y=173.73 |    |             |    +-----------+    |             |       |
   y=161.50 |    |             |    +-----------+    |             |       |
   y=142.27 |    |  pins below |    |           |    |  pins below +-------+
   y=121.50 |    +-------------+    |           |    +-------------+  AXI  |
   st =>      W    bus channel      |    feed   |      bus channel   master => L2
   y=109.62 |    +-------------+    |           |    +-------------+       |
    y=88.90 |    |  pins above |    |           |    |  pins above +-------+
            |    |  cluster SW |    |           |    |  cluster SE | color |
            |    |     (R0)    |    |           |    |     (MY)    |  SRAM |
     y=4.86 |    +-------------+    +-----------+    +-------------+-------+
        y=0 +----+-------------+----+    pins   +----+-------------+-------+
            0    12       111.36    123.12 180.14    191.83   291.19     324  (x in um)

The coordinates below are those of the placed top (run record "Top level
placed on the partitions' abstracts").

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Orientation
   * - West strip (stream slice)
     - 0 to 12
     - 0 to 231.12
     -
   * - Cluster SW
     - 12 to 111.36
     - 4.86 to 109.62
     - R0
   * - Cluster NW
     - 12 to 111.36
     - 121.50 to 226.26
     - MX
   * - West channel
     - 111.36 to 123.12
     - 0 to 231.12
     -
   * - Feed
     - 123.12 to 180.14
     - 4.90 to 161.50
     - R0
   * - Gap
     - 123.12 to 180.14
     - 161.50 to 173.73
     -
   * - Keep-out
     - 123.12 to 180.14
     - 173.73 to 226.26
     -
   * - East channel
     - 180.14 to 191.83
     - 0 to 231.12
     -
   * - Cluster SE
     - 191.83 to 291.19
     - 4.86 to 109.62
     - MY
   * - Cluster NE
     - 191.83 to 291.19
     - 121.50 to 226.26
     - R180
   * - Bus channel
     - 12 to 123.12 and 180.14 to 291.19
     - 109.62 to 121.50
     -
   * - South and north strips
     - 12 to 291.19
     - 0 to 4.86 and 226.26 to 231.12
     -
   * - East region
     - 291.19 to 324.0
     - 0 to 231.12
     -
   * - Color buffer SRAMs
     - 305.12 to 321.84
     - 4.90 to 88.90 and 142.27 to 226.27
     - R0, pins facing west

The top's core is the die less 2.16 um on the west and east and 4.86 um on
the south and north, so the top has no rows in the strips. The color buffer
SRAMs stand in the eastern corners of the core. The floorplan script computes
the coordinates from the outlines, and the flow's scripts find the blocks and
SRAMs by query. The placed top has the eastern clusters 0.024 um east and the
feed 0.036 um north of the script's origins, and every pin of the
partitions sits on the top's M4 and M5 tracks.

Channels
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Channel
     - Width
     - Holds
   * - West strip
     - 12 um
     - Stream slice and the stream pins
   * - West and east channels
     - 11.76 and 11.69 um
     - Wires and repeaters only (plain)
   * - Bus channel
     - 11.88 um
     - Distribution stage, stream, weight and fill buses, pixel results
   * - Gap between the feed and the keep-out
     - 12.24 um
     - Rows of the top
   * - South and north strips
     - 4.86 um each
     - South pins, wires to the clusters' outer edges
   * - East region
     - 32.81 um
     - Quad collector to AXI master, and the two color buffer SRAMs

On the placed top, the floorplan check measures the six channels beside the
clusters, the feed and the keep-out at 11.69 to 11.88 um (run record "Top
level placed on the partitions' abstracts"). The gap is covered under Die.

The bus channel also holds the top's distribution registers. A cut through
its western half, just west of the feed, crosses the stream (131 wires), the
weight column and control word (163), the fill bus on its way from the feed's
east side to the western clusters (128 data, 1 bank, 8 address and 2 valids)
and the results of the western clusters (2 x 33), about 500 wires in all. The
channel offers 11.88 / 0.048 = 247 tracks on M4 and 11.88 / 0.064 = 185 on
M6, or 432, which is less than the cut. The top therefore also routes these
buses on M6 over the clusters' pin edges, where each 10 um adds 156 tracks.
With 10 um over each of the two clusters beside the cut, the cut uses
499 / (432 + 2 x 156) = 67% of the tracks. The eastern half carries about
530 wires, including the buses that cross over the feed on M6. Nothing has
been routed yet, so these figures are not yet checked.

The east region is what remains of the width, 32.81 um. In its northern and
southern parts it holds an SRAM (16.72 um) and, between the SRAM and the
eastern clusters, a strip of logic 305.12 - 291.19 = 13.93 um wide. The AXI
master has the region's full width in the 142.27 - 88.90 = 53.37 um between
the SRAMs.

Keep-out
~~~~~~~~

The keep-out for the GPU's thermal sensor and process monitor, which DVFS
reads, is 57.02 x 52.53 um = 2,995 um2, or 4.0% of the die. The plan had
52 x 48 um. It spans the full width of the middle column, between the
northern clusters and north of the die center, which puts its center at
(151.6, 200.0) against the die center at (162.0, 115.6). It is a hard
placement blockage and a routing blockage on M1 to M7. On the placed top the
floorplan check finds the blockage on every one of those layers, its size and
position as planned and no cell inside it.

Cluster arrangement
~~~~~~~~~~~~~~~~~~~

In the cluster's own frame (R0), the two SRAMs stand at its west and east edges
against its south edge, with their pins facing inward. The kit's pins are on
the macro's left edge, so the east SRAM is placed R0 and the west SRAM is
mirrored (MY). The logic has the 81.56 - 17.80 = 63.76 um between the SRAMs
and the 103.68 - 85.10 = 18.58 um of rows above them along the north edge.
Every port is on M5 on the north edge, between x = 19.80 and 79.56 um, 2 um
clear of the SRAMs: the bus ports (wb_*, gf_* and px_*) and the clock, reset,
scan and eco ports. A port on the south edge would face the die's edge in
every orientation, where the top has no rows for its clock and port buffers.

The four copies are placed R0 (SW), MY (SE), MX (NW) and R180 (NE), so that
every copy's bus pins face the bus channel. SRAMs are mirrored and never rotated,
because their M4 pins must stay horizontal, and inside a partition nothing
crosses an SRAM horizontally. The width of 99.36 um is exactly 2,070 M5
tracks, and in the placed top the M5 pins of every copy, mirrored or not, land
on the top's M5 tracks.

Feed arrangement
~~~~~~~~~~~~~~~~

The feed uses the same arrangement. Its two SRAMs stand at its west and east
edges against its south edge (MY in the west, R0 in the east), with their pins
facing the 57.02 - 2 x 1.08 - 2 x 16.72 = 21.42 um between them. The logic
fills that gap and the 155.52 - 85.10 = 70.42 um of core above the SRAMs. Its
west and east sides above the SRAMs face the two halves of the bus channel.
The weight column leaves on the west side and the fill bus on the east side,
which balances the wires that cross over the feed. Placing the SRAMs in the
north would put them where the bus channel meets the feed.

Pins
~~~~

Pin counts come from the port lists of the RTL. On an edge that runs north to
south the pins are on M4, and on an edge that runs east to west on M5. Both
layers have a pitch of 48 nm in the kit's technology LEF (M6 and M7 have
64 nm). The flow gives each group of side pins 0.12 um a pin, and at least
20 um, centred on the bus channel for the feed and on the middle of the die
for the top. The spans below are those of the placed databases.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
     - Count
     - Span
     - Tracks
     - Use
   * - nsu_cluster
     - North (R0), M5
     - wb_* (163), gf_* (138), px_* (33)
     - 334
     - 59.76 um between the SRAMs
     - 1,245
     - 27%
   * - nsu_cluster
     - South (R0), M5
     - Clock, reset and scan (7), eco (4)
     - 11
     - 99.36 um
     - 2,070
     - 0.5%
   * - nsu_feed
     - West, M4
     - st_* (131), wb_* (163)
     - 294
     - 35.28 um, y = 93.1 to 128.3 um
     - 735
     - 40%
   * - nsu_feed
     - East, M4
     - gf_* (140), td_* (96), tc_release
     - 237
     - 28.44 um, y = 96.5 to 124.9 um
     - 592
     - 40%
   * - nsu_feed
     - South, M5
     - Clocks (2), resets (3), scan (7), eco (4)
     - 16
     - 57.02 um
     - 1,188
     - 1.3%
   * - conure_nsu
     - West, M4
     - s_axis_*, centred at y = 115.56 um
     - 131
     - 20 um
     - 416
     - 31%
   * - conure_nsu
     - East, M4
     - m_axi_*, centred at y = 115.56 um
     - 201
     - 24.12 um
     - 502
     - 40%
   * - conure_nsu
     - South, M5
     - Clocks (2), resets (2), test_mode, scan_en, scan_in (13), scan_out
       (13)
     - 32
     - 57.02 um below the feed
     - 1,188
     - 3%

The totals are 345 for the cluster, 547 for the feed and 364 for the top,
which match the port lists. The floorplan check finds every pin of the three
placed levels placed and on its side.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply layers
   * - nsu_cluster, nsu_feed
     - M1 to M5
     - M1 and M2 rails, M5 straps (the supply pins)
   * - conure_nsu
     - M1 to M7, and only M6 and M7 over the partitions
     - M1 and M2 rails and M5 straps in its own regions, M6 and M7 straps,
       M8 and M9 main straps

The SRAMs' supply stripes on M4 run across the macro, so the M5 straps above
an SRAM reach them with V4 vias.

Power grid and IR drop
----------------------

The GPU feeds each rail through 16 um pads at a pitch of 50 um. The top's
sign-off configuration gives each pad as feed points along the M9 straps under
it. The current flows from the pads through M9 and M8 to the top's M7 and M6
straps, into the partitions' M5 straps and down to the rails.

The static IR drop limit is 3% of the 0.63 V supply at SS, or 18.9 mV, on each
rail. The drops of the two levels add along that path, so the limit is split
between them as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Drop at 0.63 V
   * - conure_nsu, from the pads to the partitions' M5 pins
     - 2.4%
     - 15.1 mV
   * - Each partition, from its M5 pins to its rails
     - 0.6%
     - 3.8 mV
   * - Total
     - 3.0%
     - 18.9 mV

The top gets most of the share because its current comes from discrete pads
across thin M9, while a partition is fed along its whole M5 grid from
above.

SRAM power comes from its Liberty, which charges 2.69 pJ a clock cycle and
128.9 uW of leakage. An SRAM clocked at 1.1 GHz therefore takes
2.69 pJ x 1.1 GHz + 0.13 mW = 3.1 mW, which stands for the requirement's 3 mW
per active SRAM. With all twelve clocked in every cycle that is about 37 mW.
Sign-off takes the SRAMs' power from the Liberty at the workload's activity,
and no extra macro power is added, to avoid counting it twice. These figures
are estimates, because the SRAM has only a typical model.

Spares and the metal-only respin
--------------------------------

Spare groups hold NAND2, NOR2, AOI22, OAI21, OA21, INV, BUF and scan flops.
They are placed after global placement in every level, on a grid of at most
35 um pitch. The farthest point from a group on such a grid is half the
diagonal of a grid cell, 35 x 0.707 = 24.7 um, so every instance is within
25 um of a group. The cluster's 99.36 x 104.76 um takes 3 x 3 groups on the
grid and one more beside the requantizer's rounding logic. The feed's
57.02 x 156.60 um takes 2 x 5. A corner beside an SRAM can still lie farther
than 25 um from the grid's groups, so the spare script adds a group at the
nearest free point to the farthest cell until every cell is in reach. Cells
are not legal after global placement, so the reach is judged again after
detailed placement, from every cell to the nearest spare cell. The top places
its groups on the same pitch in its own regions. Spare flops are clocked by
the tree and stitched into the scan chains, with their D inputs tied off.

The placed partitions have these groups (run record "Partitions placed at the
slow corner"):

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Share of cell area
     - Farthest cell from a spare cell
   * - nsu_cluster
     - 14: 9 on the grid, 1 at the requantizer, 4 added near the SRAMs
     - 448
     - 1.93%
     - 21.5 um
   * - nsu_feed
     - 10 to 12: 10 on the grid, up to 2 added beside the SRAMs
     - 320 to 384
     - 1.85 to 2.16%
     - 22.1 um

The next stepping changes only M1 and above, with their vias. Placement, the
clock tree and the layers below M1 stay as they are. Each change may use at
most 30 spare gates.

Change (a), round half to even
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This change is on the cluster's tightest path. The requantizer keeps three
named nets ahead of its rounding increment: ``rq_guard`` (the guard bit, bit
s - 1 of the product), ``rq_lsb`` (the lowest bit kept, bit s) and
``rq_sticky`` (the OR of every bit below the guard). The sticky bit is
computed from the product before the shift, in parallel with the shifter, and
the three nets are kept through synthesis, although ``rq_sticky`` has no load in
the base stepping. The base increments by ``rq_guard``. The respin increments
by ``rq_guard`` AND (``rq_sticky`` OR ``rq_lsb``), which is one OA21 from the
spare group beside the rounding logic.

The base keeps at least 90 ps of setup slack at SS through the increment, so
that the OA21 and its short wires fit. A timing script reports the arrival of
the three nets on the base routed database against that reserve.

Change (b), saturation flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requantizer's clamp condition on a layer-2 result goes to ``eco_out[0]`` of
each cluster. In the top, each of the four signals is registered once in a
spare flop beside its cluster, and together they set one spare flop per
color buffer, which is cleared when a tile takes the buffer, and the flop
drives bit 4 of the status record. The change uses a few gates in the cluster and in
the top, well within 30 at each level. The record of the spares used counts
them.

Scan
----

.. list-table::
   :header-rows: 1

   * - scan_in, scan_out bit
     - Level and clock
   * - 1:0, 3:2, 5:4, 7:6
     - Lane clusters 0 to 3, core_clk, two chains each
   * - 9:8
     - Feed partition, core_clk
   * - 10
     - Feed partition, fab_clk
   * - 11
     - Top, core_clk
   * - 12
     - Top, fab_clk

Chains are stitched by location after synthesis, and the RTL ties
``scan_out`` low. The first synthesis gives the cluster 3,070 flops (run
record "First synthesis of the cluster and the feed"), where the plan
assumed 2,256. Each of its two chains then holds about 1,535 flops before the
spare flops are added, and takes about 15.4 us to load at 100 MHz. No chain
ends on the first stage of a synchronizer, because that stage must drive
nothing but the second stage.

Sign-off
--------

Each level has its own sign-off configuration, which includes the level's
locked limits. The partitions run first. The top then runs with their LEF,
GDS and Liberty views, each timing view written in a session with one corner.
The respin has its own configuration for each level that it changes, with the
same limits, a frozen table against the base database and its own targets.

.. list-table::
   :header-rows: 1

   * - Level
     - Routing layers
     - IR drop limit
     - Locked cell limit
   * - nsu_cluster
     - M1 to M5
     - 0.6%
     - 44,000
   * - nsu_feed
     - M1 to M5
     - 0.6%
     - 38,000
   * - conure_nsu
     - M1 to M7, supply to M9
     - 2.4%
     - 20,000

The project's own scripts cover what the sign-off command does not measure.
Only the floorplan check and the spare reach in the flow exist so far.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Status
   * - Flat timing
     - Setup and hold across the hierarchy, with each level's netlist and
       parasitics
     - Planned
   * - Floorplan check
     - Utilization, keep-out, pin sides, macro orientation, scan chains and
       routing layers on the placed design and the flow's settings
     - In CI on the cluster. Passes on the three placed levels, with the
       scan chains not yet checked because they are not stitched
   * - Utilization check
     - 52% and 50% on the routed partitions, each within 1 point
     - Planned
   * - Delay cells
     - An HB delay cell drives at most one load and sits on neither the
       clock network nor a reset tree, which is the fan-out of a reset
       synchronizer or reset register through buffers and inverters
     - In the layout check of every level
   * - SLVT share
     - At most 32% of the cells of each level
     - Planned
   * - Spare coverage check
     - Every instance within 25 um of a spare group, about 2% of cell area
     - Reach judged in the flow after detailed placement of each partition
   * - Requantizer reserve timing
     - Arrival of ``rq_guard``, ``rq_lsb`` and ``rq_sticky`` against 90 ps at SS
     - Planned
   * - Scan shift simulation
     - A pattern through every chain
     - Planned
   * - Four-state reset simulation
     - No control output unknown after reset, AXI valids low from the first
       fab_clk edge of a fab reset
     - Planned
   * - Layer comparison of the respin
     - Zero differences below M1 between the two GDS
     - Planned

CI runs the lock, design and testbench checks, the self-tests of the own
scripts, the flow of the cluster through global placement, the floorplan check,
and the early sign-off of every level.

Verification
------------

The testbench is self-checking and compares the unit with the reference model.
It has the runs below, and each of them passes on the current RTL
(``make bench``). The workload run gives ``quad_cycles`` 48.09 with
``lanes`` 16.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - +test=workload
     - Sustained tiles with a network change on every tile, the figures
       ``quad_cycles`` and ``lanes``, and the activity for power
   * - +test=weights
     - Set swaps between tiles of the same network index, unloaded networks,
       a configuration that waits for a running tile
   * - +test=packets
     - Short, long and misaligned packets, cut configuration packets, unknown
       types, then good tiles
   * - +test=stalls
     - Stream gaps and stalls of awready, wready and bvalid
   * - +test=axi
     - Delayed write responses and an injected SLVERR
   * - +test=core_reset
     - A core reset from a random start state, in mid-traffic, in each cycle
       of a transfer between the clocks, in each beat of a packet, during a
       stalled AW handshake and mid-burst, and an access in the first cycle
       after it
   * - +test=fab_reset
     - The same for a fab reset
   * - +test=both_resets
     - Both resets, together and overlapping, from a random start state
   * - +test=model
     - The reference model's generated cases (workload, rounding, errors),
       compared write by write at the AXI port
   * - +test=random
     - Random traffic, networks, errors and resets, checked against the
       reference model

Every reset run uses the minimum length of 16 fab_clk cycles.
