// Lockstep sequencer. It takes tiles from the queue in order, sends each descriptor once a
// color buffer credit is free, and runs a good tile as 128 pairs of quads with the schedule
// L1(A) L1(B) L2(A) L2(B) L3(A) L3(B). A pair counter issues the G-buffer reads two cycles
// ahead of the MAC steps, which pass a two-stage delay to the weight address register, and
// the requantizer steps follow each finished layer. When the set or network changes, the
// bias and scale copy waits until the previous tile has left the requantizer.
module nsu_sequencer
  import nsu_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_core_n,
  input  logic                 scan_en,

  // tile queue head
  input  logic                 head_valid,
  input  logic [39:0]          head_out_addr,
  input  logic [35:0]          head_stat_addr,
  input  logic [6:0]           head_tile_x,
  input  logic [6:0]           head_tile_y,
  input  logic [1:0]           head_net,
  input  logic                 head_set,
  input  logic                 head_bank,
  input  logic [2:0]           head_error,
  output logic                 head_pop,

  // color buffer credit, registered
  input  logic                 color_release,

  // tile descriptor
  output logic                 td_valid,
  output logic [39:0]          td_out_addr,
  output logic [35:0]          td_stat_addr,
  output logic [6:0]           td_tile_x,
  output logic [6:0]           td_tile_y,
  output logic [1:0]           td_net,
  output logic [2:0]           td_error,

  // to the parser
  output logic                 bank_release,
  output logic                 bank_release_id,
  output logic                 weights_done,
  output logic                 weights_done_set,

  // weight read, into the weight address register
  output logic                 weight_read,
  output logic                 weight_read_set,
  output logic [7:0]           weight_read_addr,

  // control word, aligned with wb_col
  output logic [CTL_WIDTH-1:0] wb_ctl,

  // configuration writes, which make the clusters' copy of that set stale
  input  logic                 set_write,
  input  logic                 set_write_id
);

  // pair: L1 and L2 take PASSES segments of 16 steps per quad, L3 one
  localparam int SEGMENTS = 4 * PASSES + 2;
  localparam int PAIR_CYCLES = 16 * SEGMENTS;
  localparam int GB_B_CYCLE = 16 * PASSES;
  localparam int LAST_PAIR = 127;
  localparam int LOAD_WORDS = 10;
  localparam int L3_RQ_STEPS = 4;

  // lead cycles from the last MAC step to the first load: the layer-3 drain, then RQ_LATENCY
  localparam int DRAIN_CYCLES = MAC_LATENCY + L3_RQ_STEPS - 1 + RQ_LATENCY;

  typedef struct packed {
    logic       mac_en;
    logic       first;
    logic       slot;
    logic [1:0] layer;
    logic       pass;
    logic [3:0] index;
    logic       ld_en;
    logic [3:0] ld_word;
    logic       set;
    logic [1:0] net;
    logic       last;
  } step_t;

  // engine
  logic                 run;
  logic [7:0]           cycle;
  logic [6:0]           pair;
  logic                 copy;
  logic [3:0]           copy_word;
  logic                 bias_ok;
  logic                 engine_set;
  logic [1:0]           engine_net;
  logic                 engine_bank;
  logic [3:0]           quiet;
  logic [1:0]           credit;

  logic                 tile_end;
  logic                 engine_free;
  logic                 head_bad;
  logic                 head_match;
  logic                 take_good;
  logic                 copy_step;
  logic                 copy_done;
  logic [3:0]           segment;

  // stages
  step_t                lead;
  step_t                delay_1;
  step_t                delay_2;
  step_t                step_q;
  logic                 gb_rd;
  logic                 gb_rd_q;
  logic                 gb_bank_q;
  logic [7:0]           gb_addr_q;
  logic                 gb_slot_q;
  logic                 layer_done;
  logic [MAC_LATENCY-2:0] rq_start;
  logic                 rq_slot_start [MAC_LATENCY-1];
  logic [1:0]           rq_layer_start [MAC_LATENCY-1];
  logic                 rq_en;
  logic                 rq_slot;
  logic [1:0]           rq_layer;
  logic [3:0]           rq_neuron;
  logic                 rq_last;
  logic [CTL_WIDTH-1:0] ctl;
  logic [CTL_WIDTH-1:0] ctl_q;
  logic                 td_clk;

  // tile start
  assign head_bad = head_error != 3'd0;
  assign tile_end = run & (cycle == 8'(PAIR_CYCLES - 1)) & (pair == 7'(LAST_PAIR));
  assign engine_free = (~run & ~copy) | tile_end;
  assign head_pop = head_valid & (credit != 2'd0) & (head_bad | engine_free);
  assign take_good = head_pop & ~head_bad;
  assign head_match = bias_ok & (head_set == engine_set) & (head_net == engine_net);
  assign copy_step = copy & (quiet == 4'(DRAIN_CYCLES));
  assign copy_done = copy_step & (copy_word == 4'(LOAD_WORDS - 1));

  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      run <= 1'b0;
      cycle <= 8'd0;
      pair <= 7'd0;
      copy <= 1'b0;
      copy_word <= 4'd0;
      bias_ok <= 1'b0;
      engine_set <= 1'b0;
      engine_net <= 2'd0;
      engine_bank <= 1'b0;
    end else begin
      if (take_good) begin
        engine_set <= head_set;
        engine_net <= head_net;
        engine_bank <= head_bank;
        run <= head_match;
        copy <= ~head_match;
        copy_word <= 4'd0;
        cycle <= 8'd0;
        pair <= 7'd0;
      end else if (tile_end) begin
        run <= 1'b0;
      end else if (run) begin
        if (cycle == 8'(PAIR_CYCLES - 1)) begin
          cycle <= 8'd0;
          pair <= pair + 7'd1;
        end else begin
          cycle <= cycle + 8'd1;
        end
      end else if (copy_step) begin
        copy_word <= copy_word + 4'd1;
        if (copy_done) begin
          copy <= 1'b0;
          run <= 1'b1;
          bias_ok <= 1'b1;
        end
      end

      // A reloaded set needs a new copy even for the same network index.
      // The hold rule keeps such writes away from a set that a started tile still reads.
      if (set_write && (set_write_id == engine_set)) begin
        bias_ok <= 1'b0;
      end
    end
  end

  // cycles since the last MAC step, held at the drain length
  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      quiet <= 4'(DRAIN_CYCLES);
    end else if (run) begin
      quiet <= 4'd1;
    end else if (quiet != 4'(DRAIN_CYCLES)) begin
      quiet <= quiet + 4'd1;
    end
  end

  // color buffer credits
  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      credit <= 2'd2;
    end else begin
      credit <= credit + 2'(color_release) - 2'(head_pop);
    end
  end

  // descriptor
  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      td_valid <= 1'b0;
    end else begin
      td_valid <= head_pop;
    end
  end

  nsu_clock_gate u_td_gate (
    .clk     (core_clk),
    .enable  (head_pop),
    .rst_n   (rst_core_n),
    .scan_en (scan_en),
    .gclk    (td_clk)
  );

  always_ff @(posedge td_clk) begin
    td_out_addr <= head_out_addr;
    td_stat_addr <= head_stat_addr;
    td_tile_x <= head_tile_x;
    td_tile_y <= head_tile_y;
    td_net <= head_net;
    td_error <= head_error;
  end

  // lead step: MAC step of the pair cycle, or a bias and scale load
  assign segment = cycle[7:4];

  always_comb begin
    lead = '0;
    lead.mac_en = run;
    lead.index = cycle[3:0];
    lead.first = cycle[3:0] == 4'd0;
    if (segment < 4'(4 * PASSES)) begin
      lead.layer = 2'(segment / (2 * PASSES));
      lead.slot = segment[PASSES - 1];
      lead.pass = (PASSES == 2) & segment[0];
    end else begin
      lead.layer = 2'd2;
      lead.slot = segment[0];
    end
    lead.ld_en = copy_step;
    lead.ld_word = copy_word;
    lead.set = engine_set;
    lead.net = engine_net;
    lead.last = tile_end;
  end

  // G-buffer reads of quads A and B, two cycles ahead of their first MAC step
  assign gb_rd = run & ((cycle == 8'd0) | (cycle == 8'(GB_B_CYCLE)));

  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      gb_rd_q <= 1'b0;
    end else begin
      gb_rd_q <= gb_rd;
    end
  end

  always_ff @(posedge core_clk) begin
    gb_bank_q <= engine_bank;
    gb_addr_q <= {pair, cycle != 8'd0};
    gb_slot_q <= cycle != 8'd0;
  end

  // the bank is free once the last pair has read quad B
  assign bank_release = gb_rd & (cycle != 8'd0) & (pair == 7'(LAST_PAIR));
  assign bank_release_id = engine_bank;

  // delay to the weight address register
  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      delay_1 <= '0;
      delay_2 <= '0;
      step_q <= '0;
    end else begin
      delay_1 <= lead;
      delay_2 <= delay_1;
      step_q <= delay_2;
    end
  end

  assign weight_read = delay_2.mac_en | delay_2.ld_en;
  assign weight_read_set = delay_2.set;
  assign weight_read_addr = delay_2.mac_en ? {delay_2.net, delay_2.layer, delay_2.index}
                                           : {delay_2.net, 6'(BIAS_WORD) + 6'(delay_2.ld_word)};

  // the tile's last weight read has left the address register
  assign weights_done = step_q.mac_en & step_q.last;
  assign weights_done_set = step_q.set;

  // requantizer: starts MAC_LATENCY cycles after a layer's last MAC step
  assign layer_done = step_q.mac_en & (step_q.index == 4'd15) & ((step_q.pass == 1'(PASSES - 1)) | (step_q.layer == 2'd2));

  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      rq_start <= '0;
    end else begin
      rq_start <= {rq_start[MAC_LATENCY-3:0], layer_done};
    end
  end

  always_ff @(posedge core_clk) begin
    rq_slot_start[0] <= step_q.slot;
    rq_layer_start[0] <= step_q.layer;
    for (int i = 1; i < MAC_LATENCY - 1; i++) begin
      rq_slot_start[i] <= rq_slot_start[i - 1];
      rq_layer_start[i] <= rq_layer_start[i - 1];
    end
  end

  assign rq_last = rq_neuron == ((rq_layer == 2'd2) ? 4'd3 : 4'd15);

  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      rq_en <= 1'b0;
      rq_slot <= 1'b0;
      rq_layer <= 2'd0;
      rq_neuron <= 4'd0;
    end else if (rq_start[MAC_LATENCY - 2]) begin
      rq_en <= 1'b1;
      rq_slot <= rq_slot_start[MAC_LATENCY - 2];
      rq_layer <= rq_layer_start[MAC_LATENCY - 2];
      rq_neuron <= 4'd0;
    end else if (rq_en) begin
      rq_en <= ~rq_last;
      rq_neuron <= rq_neuron + 4'd1;
    end
  end

  // control word at the weight address register
  always_comb begin
    ctl = '0;
    ctl[CTL_MAC_EN] = step_q.mac_en;
    ctl[CTL_MAC_FIRST] = step_q.mac_en & step_q.first;
    ctl[CTL_MAC_SLOT] = step_q.slot;
    ctl[CTL_MAC_LAYER +: 2] = step_q.layer;
    ctl[CTL_MAC_PASS] = step_q.pass;
    ctl[CTL_MAC_INDEX +: 4] = step_q.index;
    ctl[CTL_GB_RD] = gb_rd_q;
    ctl[CTL_GB_BANK] = gb_bank_q;
    ctl[CTL_GB_ADDR +: 8] = gb_addr_q;
    ctl[CTL_GB_SLOT] = gb_slot_q;
    ctl[CTL_RQ_EN] = rq_en;
    ctl[CTL_RQ_SLOT] = rq_slot;
    ctl[CTL_RQ_LAYER +: 2] = rq_layer;
    ctl[CTL_RQ_NEURON +: 4] = rq_neuron;
    ctl[CTL_LD_BIAS] = step_q.ld_en & (step_q.ld_word != 4'(LOAD_WORDS - 1));
    ctl[CTL_LD_INDEX +: 4] = step_q.ld_word;
    ctl[CTL_LD_SCALE] = step_q.ld_en & (step_q.ld_word == 4'(LOAD_WORDS - 1));
  end

  // SRAM read cycle, then the feed output register
  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      ctl_q <= '0;
      wb_ctl <= '0;
    end else begin
      ctl_q <= ctl;
      wb_ctl <= ctl_q;
    end
  end

endmodule
