// Packet parser. Beats come from the ingress FIFO through a one-beat register and are
// checked against the packet formats. Tile packets feed the view unit and the G-buffer
// fill and leave a descriptor in the tile queue. Configuration packets write the target
// weight set and the view staging registers. We also keep the weight set state (current
// set, loaded bits, tiles in flight per set) and the busy bits of the two G-buffer banks.
module nsu_parser
  import nsu_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_core_n,

  // ingress FIFO, read side
  input  logic         fifo_valid,
  output logic         fifo_ready,
  input  logic [128:0] fifo_data,

  // beat under decode
  output logic [127:0] beat_data,

  // tile queue
  input  logic         queue_full,
  output logic         queue_write,
  output logic         header_set,
  output logic         header_bank,
  output logic         header_err_align,
  output logic         header_err_load,
  output logic         queue_push,
  output logic         push_err_length,

  // sequencer
  input  logic         weights_done,
  input  logic         weights_done_set,
  input  logic         bank_release,
  input  logic         bank_release_id,

  // view unit
  output logic         view_stage_low,
  output logic         view_stage_high,
  output logic         view_commit,
  output logic         view_init,
  output logic [2:0]   view_init_step,

  // pixel stream to the view unit and the G-buffer fill
  output logic         pixel_emit,
  output logic         pixel_write,
  output logic [1:0]   pixel_position,
  output logic [7:0]   pixel_quad,
  output logic         pixel_bank,

  // weight store
  output logic         weight_write,
  output logic         weight_write_set,
  output logic [7:0]   weight_write_addr
);

  typedef enum logic [2:0] {
    S_HEAD,
    S_INIT,
    S_TILE,
    S_VIEW1,
    S_VIEW2,
    S_NETS,
    S_SKIP
  } state_t;

  localparam logic [5:0] LAST_WORD = 6'(NET_WORDS - 1);

  state_t      state;
  logic        beat_valid;
  logic        beat_last;
  logic        take;

  logic [1:0]  phase;
  logic [7:0]  quad;
  logic [2:0]  init_step;
  logic        tile_bad;
  logic        fill_bank;
  logic [1:0]  bank_busy;

  logic        current_set;
  logic        pending;
  logic [7:0]  loaded;
  logic [2:0]  inflight [2];
  logic [3:0]  cfg_mask;
  logic [3:0]  cfg_left;
  logic [5:0]  cfg_word;
  logic [1:0]  cfg_net;

  logic [3:0]  beat_type;
  logic        is_tile;
  logic        is_config;
  logic [1:0]  header_net;
  logic        header_bad;
  logic        target_set;
  logic        tile_go;
  logic        config_go;
  logic        init_done;
  logic        header_take;
  logic        last_position;
  logic        tile_beat;
  logic        tile_ok;
  logic        tile_short;
  logic        tile_long;
  logic        tile_filled;
  logic        word_last;
  logic [3:0]  cfg_left_next;
  logic        cfg_final;
  logic        cfg_header;
  logic        cfg_good;
  logic [1:0]  inflight_up;
  logic [1:0]  inflight_down;
  logic [1:0]  weights_down;

  // beat register
  assign fifo_ready = ~beat_valid | take;

  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      beat_valid <= 1'b0;
    end else if (fifo_ready) begin
      beat_valid <= fifo_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fifo_ready && fifo_valid) begin
      beat_data <= fifo_data[127:0];
      beat_last <= fifo_data[128];
    end
  end

  // header decode
  assign beat_type = beat_data[3:0];
  assign is_tile = beat_type == PKT_TILE;
  assign is_config = beat_type == PKT_CONFIG;
  assign header_net = beat_data[5:4];
  assign target_set = ~current_set;
  assign header_set = pending ? target_set : current_set;
  assign header_err_align = |beat_data[35:24];
  assign header_err_load = ~loaded[{header_set, header_net}];
  assign header_bad = header_err_align | header_err_load;
  assign header_bank = fill_bank;

  // a header that fails its checks writes no records, so it needs no bank
  assign tile_go = is_tile & ~queue_full & (header_bad | ~bank_busy[fill_bank]);
  assign config_go = is_config & (inflight[target_set] == 3'd0);

  assign init_done = init_step == 3'd7;
  assign header_take = (state == S_INIT) & init_done;

  // beat consumed
  always_comb begin
    case (state)
      S_HEAD: take = beat_valid & ~is_tile & (~is_config | config_go);
      S_INIT: take = init_done;
      S_TILE: take = beat_valid & (phase != 2'd3);
      default: take = beat_valid;
    endcase
  end

  // tile length check
  assign last_position = (quad == 8'd255) & (phase == 2'd2);
  assign tile_beat = (state == S_TILE) & take;
  assign tile_ok = tile_beat & beat_last & last_position;
  assign tile_short = (tile_beat & beat_last & ~last_position) | (header_take & beat_last);
  assign tile_long = tile_beat & ~beat_last & last_position;

  // the bank is handed over after the last record, which phase 3 sends after tlast
  assign tile_filled = (state == S_TILE) & (phase == 2'd3) & (quad == 8'd255) & ~tile_bad;

  // configuration walk
  always_comb begin
    if (cfg_left[0]) begin
      cfg_net = 2'd0;
    end else if (cfg_left[1]) begin
      cfg_net = 2'd1;
    end else if (cfg_left[2]) begin
      cfg_net = 2'd2;
    end else begin
      cfg_net = 2'd3;
    end
  end

  assign word_last = cfg_word == LAST_WORD;
  assign cfg_left_next = cfg_left & ~(4'b0001 << cfg_net);
  assign cfg_final = word_last & (cfg_left_next == 4'd0);
  assign cfg_header = (state == S_HEAD) & take & is_config;
  assign cfg_good = take & beat_last & (((state == S_VIEW2) & (cfg_left == 4'd0)) | ((state == S_NETS) & cfg_final));

  // state
  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      state <= S_HEAD;
      phase <= 2'd0;
      quad <= 8'd0;
      init_step <= 3'd0;
      cfg_word <= 6'd0;
    end else begin
      case (state)
        S_HEAD: begin
          init_step <= 3'd0;
          if (beat_valid && tile_go) begin
            state <= S_INIT;
          end else if (take && is_config && !beat_last) begin
            state <= S_VIEW1;
          end else if (take && !beat_last) begin
            state <= S_SKIP;
          end
        end
        S_INIT: begin
          init_step <= init_step + 3'd1;
          phase <= 2'd0;
          quad <= 8'd0;
          if (init_done) begin
            state <= beat_last ? S_HEAD : S_TILE;
          end
        end
        S_TILE: begin
          if (phase == 2'd3) begin
            phase <= 2'd0;
            quad <= quad + 8'd1;
            if (quad == 8'd255) begin
              state <= S_HEAD;
            end
          end else if (take) begin
            phase <= phase + 2'd1;
            if (tile_short) begin
              state <= S_HEAD;
            end else if (tile_long) begin
              state <= S_SKIP;
            end
          end
        end
        S_VIEW1: begin
          if (take) begin
            state <= beat_last ? S_HEAD : S_VIEW2;
          end
        end
        S_VIEW2: begin
          cfg_word <= 6'd0;
          if (take) begin
            if (beat_last) begin
              state <= S_HEAD;
            end else if (cfg_left == 4'd0) begin
              state <= S_SKIP;
            end else begin
              state <= S_NETS;
            end
          end
        end
        S_NETS: begin
          if (take) begin
            cfg_word <= word_last ? 6'd0 : cfg_word + 6'd1;
            if (beat_last) begin
              state <= S_HEAD;
            end else if (cfg_final) begin
              state <= S_SKIP;
            end
          end
        end
        default: begin
          if (take && beat_last) begin
            state <= S_HEAD;
          end
        end
      endcase
    end
  end

  // tile state
  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      tile_bad <= 1'b0;
      fill_bank <= 1'b0;
    end else begin
      if (header_take) begin
        tile_bad <= header_bad;
      end
      if (tile_filled) begin
        fill_bank <= ~fill_bank;
      end
    end
  end

  // G-buffer banks: busy from a good tile's last record to its last read
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge core_clk) begin
      if (!rst_core_n) begin
        bank_busy[b] <= 1'b0;
      end else if (tile_filled && fill_bank == 1'(b)) begin
        bank_busy[b] <= 1'b1;
      end else if (bank_release && bank_release_id == 1'(b)) begin
        bank_busy[b] <= 1'b0;
      end
    end
  end

  // weight set state
  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      current_set <= 1'b0;
      pending <= 1'b0;
      cfg_mask <= 4'd0;
      cfg_left <= 4'd0;
    end else begin
      if (header_take) begin
        current_set <= header_set;
        pending <= 1'b0;
      end else if (cfg_header) begin
        pending <= 1'b1;
      end
      if (cfg_header) begin
        cfg_mask <= beat_data[11:8];
        cfg_left <= beat_data[11:8];
      end else if (state == S_NETS && take && word_last) begin
        cfg_left <= cfg_left_next;
      end
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_loaded
    always_ff @(posedge core_clk) begin
      if (!rst_core_n) begin
        loaded[n] <= 1'b0;
      end else if (n / 4 == int'(target_set)) begin
        if (cfg_header) begin
          loaded[n] <= 1'b0;
        end else if (cfg_good) begin
          loaded[n] <= cfg_mask[n % 4];
        end
      end
    end
  end

  // tiles in flight per set, from a good header to the last weight read
  for (genvar s = 0; s < 2; s++) begin : g_inflight
    assign inflight_up[s] = header_take & ~header_bad & ~beat_last & (header_set == 1'(s));
    assign inflight_down[s] = (tile_short | tile_long) & ~header_take & ~tile_bad & (current_set == 1'(s));
    assign weights_down[s] = weights_done & (weights_done_set == 1'(s));

    always_ff @(posedge core_clk) begin
      if (!rst_core_n) begin
        inflight[s] <= 3'd0;
      end else begin
        inflight[s] <= inflight[s] + 3'(inflight_up[s]) - 3'(inflight_down[s]) - 3'(weights_down[s]);
      end
    end
  end

  // tile queue
  assign queue_write = header_take;
  assign queue_push = tile_ok | tile_short | tile_long;
  assign push_err_length = ~tile_ok;

  // view unit
  assign view_stage_low = (state == S_VIEW1) & take;
  assign view_stage_high = (state == S_VIEW2) & take;
  assign view_commit = cfg_good;
  assign view_init = state == S_INIT;
  assign view_init_step = init_step;

  // pixels: phase 3 sends the quad's last pixel from the held bytes
  assign pixel_emit = (state == S_TILE) & ((phase == 2'd3) | beat_valid);
  assign pixel_write = pixel_emit & ~tile_bad;
  assign pixel_position = phase;
  assign pixel_quad = quad;
  assign pixel_bank = fill_bank;

  // weight writes
  assign weight_write = (state == S_NETS) & take;
  assign weight_write_set = target_set;
  assign weight_write_addr = {cfg_net, cfg_word};

endmodule
