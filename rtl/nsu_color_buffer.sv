// Color buffers and retirement. Tiles take the two buffers in turn, in stream
// order, as their descriptors arrive. A good tile's 256 quads fill its buffer in
// quad order; a tile with a parser error has no quads and is full at once. Full
// buffers go to the flush in the same order and are freed when it ends.
module nsu_color_buffer (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         scan_en,

  // tile descriptor
  input  logic         td_valid,
  input  logic [39:0]  td_out_addr,
  input  logic [35:0]  td_stat_addr,
  input  logic [6:0]   td_tile_x,
  input  logic [6:0]   td_tile_y,
  input  logic [1:0]   td_net,
  input  logic [2:0]   td_error,

  // color buffer credit
  output logic         tc_release,

  // packed quads
  input  logic         quad_valid,
  input  logic [127:0] quad_word,

  // flush
  output logic         flush_ready,
  output logic [39:0]  flush_out_addr,
  output logic [35:0]  flush_stat_addr,
  output logic [6:0]   flush_tile_x,
  output logic [6:0]   flush_tile_y,
  output logic [1:0]   flush_net,
  output logic [2:0]   flush_error,
  output logic [15:0]  flush_sequence,
  input  logic         flush_read,
  input  logic [7:0]   flush_addr,
  output logic [127:0] flush_data,
  input  logic         flush_done,

  // color SRAMs
  output logic [1:0]   color_ce,
  output logic [1:0]   color_we,
  output logic [7:0]   color_addr_0,
  output logic [7:0]   color_addr_1,
  output logic [127:0] color_wdata,
  input  logic [127:0] color_rdata_0,
  input  logic [127:0] color_rdata_1
);

  logic [1:0]  busy;
  logic [1:0]  full;
  logic [1:0]  filling;
  logic [1:0]  filling_after;
  logic        descriptor_sel;
  logic        quad_sel;
  logic        flush_sel;
  logic        target;
  logic        quad_write;
  logic        tile_filled;
  logic        td_bad;
  logic [7:0]  quad_count;
  logic [15:0] tile_sequence;
  logic [1:0]  descriptor_clk;

  logic [110:0] flush_descriptor;

  assign td_bad = |td_error;
  assign filling = busy & ~full;

  // Quads go to the oldest filling buffer. quad_sel points at it while one is
  // filling, and a good descriptor that arrives with none filling sets it.
  assign target = filling[quad_sel] ? quad_sel : ~quad_sel;
  assign quad_write = quad_valid & filling[target];
  assign tile_filled = quad_write & (quad_count == 8'hff);
  assign filling_after = filling & ~({1'b0, tile_filled} << target);

  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      descriptor_sel <= 1'b0;
      quad_sel <= 1'b0;
      flush_sel <= 1'b0;
      quad_count <= 8'd0;
      tile_sequence <= 16'd0;
    end else begin
      if (td_valid) begin
        descriptor_sel <= ~descriptor_sel;
        tile_sequence <= tile_sequence + 16'd1;
      end
      if (td_valid && !td_bad && filling_after == 2'b00) begin
        quad_sel <= descriptor_sel;
      end else if (tile_filled) begin
        quad_sel <= ~target;
      end
      if (flush_done) begin
        flush_sel <= ~flush_sel;
      end
      if (quad_write) begin
        quad_count <= quad_count + 8'd1;
      end
    end
  end

  // buffer states; the descriptor, the fill and the flush never touch the same buffer
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    always_ff @(posedge core_clk) begin
      if (!rst_core_n) begin
        busy[b] <= 1'b0;
        full[b] <= 1'b0;
      end else if (flush_done && flush_sel == b) begin
        busy[b] <= 1'b0;
        full[b] <= 1'b0;
      end else if (td_valid && descriptor_sel == b) begin
        busy[b] <= 1'b1;
        full[b] <= td_bad;
      end else if (tile_filled && target == b) begin
        full[b] <= 1'b1;
      end
    end

    nsu_clock_gate u_descriptor_gate (
      .clk     (core_clk),
      .enable  (td_valid & (descriptor_sel == b)),
      .rst_n   (rst_core_n),
      .scan_en (scan_en),
      .gclk    (descriptor_clk[b])
    );

    logic [110:0] descriptor;

    always_ff @(posedge descriptor_clk[b]) begin
      descriptor <= {tile_sequence, td_error, td_net, td_tile_y, td_tile_x, td_stat_addr, td_out_addr};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      tc_release <= 1'b0;
    end else begin
      tc_release <= flush_done;
    end
  end

  // SRAM ports, written by the fill and read by the flush
  assign color_we[0] = quad_write & ~target;
  assign color_we[1] = quad_write & target;
  assign color_ce[0] = color_we[0] | (flush_read & ~flush_sel);
  assign color_ce[1] = color_we[1] | (flush_read & flush_sel);
  assign color_addr_0 = color_we[0] ? quad_count : flush_addr;
  assign color_addr_1 = color_we[1] ? quad_count : flush_addr;
  assign color_wdata = quad_word;

  // flush side
  assign flush_ready = full[flush_sel];
  assign flush_descriptor = flush_sel ? g_buffer[1].descriptor : g_buffer[0].descriptor;
  assign {flush_sequence, flush_error, flush_net, flush_tile_y, flush_tile_x, flush_stat_addr, flush_out_addr} = flush_descriptor;
  assign flush_data = flush_sel ? color_rdata_1 : color_rdata_0;

endmodule
