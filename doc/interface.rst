Conure-NSU interface
====================

Conure-NSU takes 32x32-pixel tiles of G-buffer features from the rasterizer on a
128-bit AXI4-Stream, runs a small MLP on every pixel, and writes each tile as
RGBA8 with a status record to the L2 through a 128-bit AXI4 write master. This
document gives everything that is seen at the ports, fully enough to verify the
unit from. The plan document (Conure-NSU design specification) explains how the
unit is built.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     -
     - Core clock, 1.1 GHz (909 ps)
   * - fab_clk
     - in
     - 1
     -
     - Fabric clock, 800 MHz, asynchronous to core_clk
   * - core_rst_n
     - in
     - 1
     - async
     - Core reset, active low
   * - fab_rst_n
     - in
     - 1
     - async
     - Fabric reset, active low; resets the whole unit
   * - s_axis_tvalid, s_axis_tready, s_axis_tdata, s_axis_tlast
     - in, out, in, in
     - 1, 1, 128, 1
     - fab_clk
     - Rasterizer stream (AXI4-Stream, no TKEEP or TSTRB)
   * - m_axi_awvalid, m_axi_awready, m_axi_awaddr, m_axi_awlen
     - out, in, out, out
     - 1, 1, 40, 8
     - fab_clk
     - AXI4 write address channel
   * - m_axi_wvalid, m_axi_wready, m_axi_wdata, m_axi_wstrb, m_axi_wlast
     - out, in, out, out, out
     - 1, 1, 128, 16, 1
     - fab_clk
     - AXI4 write data channel
   * - m_axi_bvalid, m_axi_bready, m_axi_bresp
     - in, out, in
     - 1, 1, 2
     - fab_clk
     - AXI4 write response channel
   * - test_mode
     - in
     - 1
     - static
     - 1 in scan test: reset synchronizers are bypassed
   * - scan_en
     - in
     - 1
     - static in func
     - Scan shift enable
   * - scan_in, scan_out
     - in, out
     - 13, 13
     - shift clocks
     - Scan chains (see Scan chains)

The two clocks are asynchronous. Outside a reset the unit assumes no ratio
between them, and either clock may stop or change its frequency. The
throughput figures hold at the nominal frequencies.

The AXI4 attributes that are not ports take fixed values: AWSIZE is 16 bytes,
AWBURST is INCR, AWID is 0, AWCACHE, AWPROT, AWLOCK and AWQOS are 0. The
unit never reads. Write responses are taken in order.

Stream packets
--------------

Every packet starts with a header beat. Bits [3:0] of the header give its type.
Byte n of a beat is ``tdata[8n+7:8n]``.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Length in beats, header included
   * - 1
     - Tile
     - 769
   * - 2
     - Configuration
     - 3 + 58 x (networks in the mask)
   * - other
     - Unknown
     - any; discarded through tlast with no other effect

Tile packet
~~~~~~~~~~~

.. list-table:: Tile header
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [3:0]
     - type
     - 1
   * - [5:4]
     - network
     - Network index 0 to 3
   * - [7:6]
     - reserved
     - Ignored
   * - [14:8]
     - tile_x
     - Tile column (screen X = 32 x tile_x + x)
   * - [15]
     - reserved
     - Ignored
   * - [22:16]
     - tile_y
     - Tile row (screen Y = 32 x tile_y + y)
   * - [23]
     - reserved
     - Ignored
   * - [63:24]
     - out_addr
     - Byte address of the RGBA8 tile in the L2; must be 4 KB aligned
   * - [99:64]
     - stat_addr
     - Bits [39:4] of the status record's byte address
   * - [127:100]
     - reserved
     - Ignored

The 768 data beats carry 1024 pixels of 12 INT8 features each, packed without
gaps: stream byte s (byte s mod 16 of data beat s div 16) is feature s mod 12 of
pixel p = s div 12. So each group of three beats is one quad. Pixels come in
quad order: pixel p is position k = p mod 4 of quad q = p div 4. Quad q covers
the 2x2 block at tile coordinates (2 x (q mod 16), 2 x (q div 16)), and position
k adds (k mod 2, k div 2) to it. Position k is computed by lane cluster k.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Configuration header
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [3:0]
     - type
     - 2
   * - [7:4]
     - reserved
     - Ignored
   * - [11:8]
     - mask
     - Bit n set: network n is in the packet
   * - [127:12]
     - reserved
     - Ignored

Beats 1 and 2 hold the view registers: term 0 in beat 1 [63:0], term 1 in beat
1 [127:64], term 2 in beat 2 [63:0] and term 3 in beat 2 [127:64]. Each 64-bit
slot holds A (signed 16 bits, [15:0]), B (signed 16 bits, [31:16]) and C (signed
24 bits, [55:32]); [63:56] is ignored.

Then each network named in the mask follows in ascending index order, 58 words
each:

.. list-table:: Network words
   :header-rows: 1

   * - Word
     - Contents
   * - 16 l + c (0 to 47)
     - Weight column c of layer l: byte j is the weight from input c to neuron j,
       signed INT8. Layer 2 uses bytes 0 to 3; bytes 4 to 15 are ignored.
   * - 48 + m (48 to 56)
     - Biases 4m to 4m+3, one per 32-bit slot, signed 20 bits in [19:0] of the
       slot ([31:20] ignored). Bias i is neuron i of layer 0 for i < 16, neuron
       i - 16 of layer 1 for i < 32, and neuron i - 32 of layer 2 for i < 36.
       Slots past bias 35 are ignored.
   * - 57
     - Requantizer settings of layer l in the 32-bit slot l (l = 0 to 2): scale
       (unsigned 16 bits, [15:0]) and shift (5 bits, [20:16]). Other bits are
       ignored.

Function
--------

For each pixel the unit builds 16 INT8 inputs: the 12 features, then the four
view-direction terms. For view term i, with screen position X and Y of the
pixel (0 to 4095),

   t_i = clamp(floor((A_i X + B_i Y + C_i) / 256), -128, 127)

using the view registers in force when the tile packet is parsed.

Each layer l computes, for each neuron j, a 24-bit sum from the bias and the
products of the INT8 inputs and weights,

   acc_j = bias_j + sum over c of x_c w_jc

which never wraps because biases are limited to 20 bits. It is then requantized:

   P = acc_j x scale_l (40-bit signed), s = 8 + shift_l

   r = floor(P / 2^s) + bit (s-1) of P   (round half up)

Layers 0 and 1 give clamp(r, 0, 127) (ReLU and saturation), which are the next
layer's inputs 0 to 15. Layer 2 has four neurons and gives y_j = clamp(r, -128, 127).
Output channel j of the pixel (R, G, B, opacity for j = 0 to 3) is

   sigmoid(y) = floor(255 / (1 + exp(-y / 16)) + 0.5)

read from a fixed 256-entry table. The unit holds the table in its RTL; the
reference model builds it by the same formula. The layer-2 clamp is a
saturation: r outside [-128, 127].

Output tile
-----------

A good tile is written as 16 bursts of 16 beats (AWLEN 15) at out_addr +
256 b, b = 0 to 15, in order of b. Beat i of burst b is quad q = 16 b + i, and
bytes 4k to 4k+3 of the beat are R, G, B and opacity of position k. WSTRB is all
ones. The bursts' AW requests may run ahead of their data.

The status record is written as one beat (AWLEN 0, WSTRB all ones) at
stat_addr x 16. Its AWVALID and WVALID are raised only after all 16 write
responses of the tile have returned. A tile that failed a parser check is not
computed and writes no bursts, only its record. A long tile packet's record
may be written before its tlast. Tiles retire, and records are written, in
stream order. The unit writes one tile at a time: neither the AWVALID nor the
first WVALID of a tile's first burst (or of its record, for a bad tile) is
raised before the previous tile's record has had its write response. A
response other than OKAY (BRESP not 0) sets error bit 3; the record's own
response is not reported anywhere.

.. list-table:: Status record
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - Length error: the tile packet did not end at beat 769
   * - [1]
     - Network not loaded in the tile's weight set
   * - [2]
     - out_addr not 4 KB aligned
   * - [3]
     - A write response of the tile's bursts was not OKAY
   * - [4]
     - Saturation (reserved: 0 in the base stepping; the respin sets it when
       any layer-2 output channel of the tile saturated)
   * - [7:5]
     - 0
   * - [9:8]
     - Network index from the header
   * - [15:10]
     - 0
   * - [31:16]
     - Tile sequence number: tile packets since the core left reset, counted
       from 0, modulo 2^16
   * - [38:32]
     - tile_x
   * - [39]
     - 0
   * - [46:40]
     - tile_y
   * - [63:47]
     - 0
   * - [103:64]
     - out_addr from the header, as given
   * - [126:104]
     - 0
   * - [127]
     - 1

Weight sets
-----------

The feed keeps two weight sets, 0 and 1, each with a loaded bit per network. At
reset every loaded bit is clear and the current set is 0.

- A configuration packet writes the set that is not the current one (its
  target). If a tile that is parsed but not finished still reads the target
  set, the packet waits at its header (s_axis_tready falls once the ingress
  FIFO is full) until that tile has read its last weights.
- At the configuration header all loaded bits of the target set are cleared.
  At a tlast on exactly the right beat the bits of the networks in the mask
  are set and the view registers take the packet's values. A configuration
  packet of any other length sets no loaded bit and leaves the view registers
  as they were.
- The first tile packet after one or more configuration packets uses their
  target set, which becomes the current set. Every other tile uses the current
  set. Two configuration packets with no tile between them write the same set,
  and the second one wins.
- A tile whose network is not loaded in its set is not computed and retires
  with error bit 1.

Tiles are computed in stream order. A tile may use a different set or network
from the one before it, or its set may have been written since the clusters
last took biases and scales from it. The clusters then take the new biases and
scales after the previous tile's last layer has left the requantizer.

Lockstep schedule
-----------------

The feed runs a good tile as 128 pairs of quads. Pair p (0 to 127) computes
quad A, at G-buffer address 2p, and quad B, at address 2p + 1. The table gives
the control word's steps within a pair with 16 lanes, in cycles at the
cluster's input register, counted from the pair's first MAC step. Every MAC
pass steps inputs 0 to 15 in order, with mac_first on input 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - gb_rd of quad A (gb_slot 0, address 2p)
     - -2 (cycle 94 of the previous pair)
   * - MAC, layer 0 of quad A, inputs 0 to 15
     - 0 to 15
   * - gb_rd of quad B (gb_slot 1, address 2p + 1)
     - 14
   * - MAC, layer 0 of quad B
     - 16 to 31
   * - MAC, layer 1 of quad A
     - 32 to 47
   * - MAC, layer 1 of quad B
     - 48 to 63
   * - MAC, layer 2 of quad A
     - 64 to 79
   * - MAC, layer 2 of quad B
     - 80 to 95
   * - Requantizer, layer 0 of quad A, neurons 0 to 15
     - 18 to 33
   * - Requantizer, layer 0 of quad B
     - 34 to 49
   * - Requantizer, layer 1 of quad A
     - 50 to 65
   * - Requantizer, layer 1 of quad B
     - 66 to 81
   * - Requantizer, layer 2 of quad A, neurons 0 to 3
     - 82 to 85
   * - Requantizer, layer 2 of quad B, neurons 0 to 3
     - 98 to 101 (in the next pair)

A pair takes 96 cycles. When the next tile is ready by then and uses the same
set and network as the last one, its first pair starts in cycle 96 of the last
pair, with no gap.
When the set or the network changes, or when the set has been written since
the clusters last took biases and scales from it, the copy comes first. It
loads bias words 0 to 8 and then the scale word in cycles 109 to 118 after the
start of the last pair, 8 cycles after the last requantizer step. The new
tile's gb_rd of quad A follows in cycle 117 and its first MAC step in cycle
119, which is 23 cycles later than without a copy. The first tile after a
reset copies at once, since no earlier tile is in flight.

With 8 lanes, layers 0 and 1 take 32 steps a quad (pass 0, then pass 1) and
layer 2 takes 16, so a pair takes 2 x (32 + 32 + 16) = 160 cycles. This
follows from the sequencer and has not been simulated.

.. list-table::
   :header-rows: 1

   * - Measured in
     - Case
     - Cycles a tile
     - Cycles a quad
   * - Unit testbench of the feed (``tests/unit/run_feed.sh``)
     - No copy between tiles
     - 12,288
     - 48.00
   * - Unit testbench of the feed
     - Copy between tiles
     - 12,311
     - 48.09
   * - Top-level testbench, +test=workload
     - Network change on every tile
     -
     - 48.09

Order of events on shared resources
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Configuration packet while a tile computes
     - It loads the other set. If a waiting or running tile still reads that set,
       the packet waits at its header until the tile has read its last weights.
   * - Two configuration packets between two tiles
     - Both write the same set; the second one's contents stand.
   * - Set or network change at a tile boundary
     - The bias and scale copy runs after the previous tile's last requantization.
       A change of set with the same network index also copies.
   * - Both color buffers busy
     - The next tile waits; its G-buffer bank stays full, and once the other bank
       is full too the stream is held (s_axis_tready low).
   * - A bad tile (parser error)
     - It takes a color buffer in order, writes only its record, and frees the buffer
       on the record's response.
   * - Write response with an error
     - Error bit 3 in the record; the tile's other bursts are still written.
   * - Core reset during a burst
     - See Resets: the burst completes with WSTRB zero on beats with no data.
   * - Fab reset during a burst
     - The burst is abandoned; the L2 is reset with the unit.

Resets
------

Both resets are active low and asserted asynchronously. Both clocks must run
during a reset and until the unit has left it, with the core_clk period at
most three fab_clk periods, because the release sequence steps through both
clock domains and the drain waits a fixed four fab_clk cycles for the core's
last write. Their minimum length is 16 fab_clk cycles each, at any core_clk
period within that limit, alone or together; a shorter pulse may be missed.
All AXI valids, s_axis_tready and m_axi_bready are low from the first fab_clk
edge of a fab reset and stay low until the unit is out of reset.
s_axis_tready rises at most 20 fab_clk cycles plus 8 core_clk cycles after the
reset ends, or, for a core reset alone, after the later of core_rst_n rising
and the drain's last write response.

**Fab reset** (fab_rst_n low, with or without core_rst_n): the whole unit is
reset, weights and view registers included. Outstanding AXI transactions are
abandoned. After fab_rst_n rises, the unit resets its clock-crossing FIFOs on
both sides and then releases the core domain (if core_rst_n is high);
s_axis_tready may rise only after that. The first packet offered afterwards is
taken as a new packet.

**Core reset alone** (core_rst_n low, fab_rst_n high): the core domain is reset
at once, weights, loaded bits and view registers included. The fab side then
drains:

- s_axis_tready falls within 5 fab_clk edges of core_rst_n falling and is held
  low. Beats accepted in that window belong to the packet that the reset cuts.
- Every AXI burst whose AWVALID was raised completes: beats whose data had
  reached the fab side are sent as they were, the rest with WSTRB zero (data
  zero), WLAST on the burst's last beat. An AWVALID that is raised stays raised
  until AWREADY. AW requests not raised within 4 fab_clk edges of core_rst_n
  falling are dropped.
- From the 5th fab_clk edge after core_rst_n falls, m_axi_bready is high until
  every raised burst has had its response.

Then both halves of every clock crossing are reset together, and the core
domain is released once core_rst_n is high. Its release is therefore late by
any stall of awready, wready or bvalid. After release s_axis_tready rises. If a
stream packet was cut by the reset (a beat of it was accepted before the reset
and its tlast was not), its remaining beats are accepted and discarded up to and
including tlast; the next packet is taken normally.

A fab reset loses every tile whose status record had not been written. A core
reset alone loses every tile whose status record was not raised within 4
fab_clk edges of core_rst_n falling, or went out in the drain with WSTRB zero.
Lost tiles are not retired afterwards.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - scan_in, scan_out bit
     - Level and clock
   * - 1:0
     - Lane cluster 0, core_clk
   * - 3:2
     - Lane cluster 1, core_clk
   * - 5:4
     - Lane cluster 2, core_clk
   * - 7:6
     - Lane cluster 3, core_clk
   * - 9:8
     - Feed partition, core_clk
   * - 10
     - Feed partition, fab_clk
   * - 11
     - Top, core_clk
   * - 12
     - Top, fab_clk

In shift mode test_mode and scan_en are 1 and both clocks come from the tester
at 10 ns. Chains are stitched after synthesis; the RTL ties scan_out low.
Shift mode may start at power-up without a reset. Before functional use both
resets are applied, and test_mode and scan_en may fall before or during them.

Partition ports
---------------

Every partition input and output is registered inside its partition. All groups
below are on core_clk, except st_*, which is on fab_clk.

Lane cluster (``nsu_cluster``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - core_clk
     - in
     - 1
     - Core clock
   * - rst_core_n
     - in
     - 1
     - Core domain reset, synchronous, active low,
       and registered at the port: the partition enters and leaves reset
       one core_clk edge after the top's own logic
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 2, 2
     - Scan
   * - wb_col
     - in
     - 128
     - Weight column, or a bias or scale word
   * - wb_ctl
     - in
     - 35
     - Control word
   * - gf_valid, gf_bank, gf_addr, gf_data
     - in
     - 1, 1, 8, 128
     - G-buffer write: bank (SRAM 0 or 1), quad address, 16-byte input record
   * - px_valid, px_data
     - out
     - 1, 32
     - Layer-2 results y_0 to y_3 of one pixel (byte j is y_j, INT8)
   * - eco_in, eco_out
     - in, out
     - 2, 2
     - Reserved for metal-only changes; eco_out is 0

A G-buffer record holds input n of the pixel in byte n: the 12 features, then
the four view terms.

Control word (wb_ctl), as at the cluster's input register:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - mac_en
     - MAC step: every lane multiplies the broadcast input by its weight
   * - 1
     - mac_first
     - First step of a layer pass: the accumulator starts from the bias
   * - 2
     - mac_slot
     - Quad slot (A = 0, B = 1): accumulator bank and input registers used
   * - 4:3
     - mac_layer
     - Layer 0 to 2. Layer 0 takes inputs from the slot's G-buffer record,
       layers 1 and 2 from the slot's hidden register.
   * - 5
     - mac_pass
     - With 8 lanes, neurons 8 x pass + lane; 0 with 16 lanes
   * - 9:6
     - mac_index
     - Input index c, broadcast to all lanes
   * - 10
     - gb_rd
     - Read a G-buffer record into the slot's input register
   * - 11
     - gb_bank
     - G-buffer SRAM to read
   * - 19:12
     - gb_addr
     - Quad address
   * - 20
     - gb_slot
     - Slot whose input register takes the record
   * - 21
     - rq_en
     - Requantize one neuron
   * - 22
     - rq_slot
     - Accumulator bank to read
   * - 24:23
     - rq_layer
     - Layer, which selects the scale and shift and where the result goes
   * - 28:25
     - rq_neuron
     - Neuron
   * - 29
     - ld_bias
     - wb_col is bias word ld_index (0 to 8)
   * - 33:30
     - ld_index
     - Bias word index
   * - 34
     - ld_scale
     - wb_col is the scale word

With 16 lanes lane j takes weight byte j of wb_col; with 8 lanes it takes byte
8 x pass + j. Latencies, counted at the cluster's input register, which the
sequencer keeps to:

- A G-buffer read in cycle t fills the slot's input register for MAC steps in
  cycle t + 2 and later; steps up to t + 1 see the old record.
- A MAC step in cycle t updates its accumulator for requantizer steps in cycle
  t + 3 and later; a first step in cycle t leaves the old sum readable up to
  t + 2.
- A requantizer step in cycle t writes its hidden byte for MAC steps in cycle
  t + 8 and later, and not before cycle t + 3. For layer 2, the step of neuron 3
  raises px_valid at the cluster's output port in cycle t + 8, with all four
  results.
- A bias or scale load in cycle u is used by steps in cycle u + 1 and later. The
  sequencer issues it only when no MAC step is in flight for 3 cycles and no
  requantizer step for 8.

Feed partition (``nsu_feed``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - core_clk, fab_clk
     - in
     - 1, 1
     - Clocks
   * - rst_core_n
     - in
     - 1
     - Core domain reset (logic), synchronous, active low,
       and registered at the port: the partition enters and leaves reset
       one core_clk edge after the top's own logic
   * - rst_xcore_n, rst_xfab_n
     - in
     - 1, 1
     - Reset of the ingress FIFO's core half and fab half
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 3, 3
     - Scan
   * - st_valid, st_ready, st_data, st_last
     - in, out, in, in
     - 1, 1, 128, 1
     - Stream from the top's slice, fab_clk; st_ready is low while rst_xfab_n is low
   * - wb_col, wb_ctl
     - out
     - 128, 35
     - Weight column and control word, aligned; two registers (feed output,
       top distribution) ahead of the cluster's input register
   * - gf_valid, gf_cluster, gf_bank, gf_addr, gf_data
     - out
     - 1, 2, 1, 8, 128
     - G-buffer write to cluster gf_cluster
   * - td_valid
     - out
     - 1
     - Tile descriptor, one cycle, when a tile starts
   * - td_out_addr, td_stat_addr, td_tile_x, td_tile_y, td_net, td_error
     - out
     - 40, 36, 7, 7, 2, 3
     - Header fields and the parser's error bits 2:0
   * - tc_release
     - in
     - 1
     - One cycle for each color buffer freed
   * - eco_in, eco_out
     - in, out
     - 2, 2
     - Reserved for metal-only changes; eco_out is 0

The feed starts a tile only with a color buffer credit (two at reset, one back
per tc_release), and sends its descriptor before the tile's first pixel result.
A tile with parser errors has a descriptor and no pixel results. A good tile has
exactly 256 quads, which leave the clusters in quad order.

The top registers wb_* once (the distribution stage) and gf_* once, decoding
gf_cluster into each cluster's gf_valid.
