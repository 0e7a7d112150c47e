// AXI4 write master with its clock crossing. Write addresses and data cross
// from core_clk to fab_clk, write responses back, each through an async FIFO.
// The fab side sends write data only for bursts whose AWVALID it has raised.
// During a core reset it raises no new address, completes every raised burst
// (with zero strobes for beats that never reached it) and absorbs the responses.
module nsu_axi_master (
  input  logic         core_clk,
  input  logic         rst_xcore_n,
  input  logic         fab_clk,
  input  logic         rst_xfab_n,

  // core side
  input  logic         aw_valid,
  output logic         aw_ready,
  input  logic [35:0]  aw_addr,
  input  logic         aw_single,
  input  logic         w_valid,
  output logic         w_ready,
  input  logic [127:0] w_data,
  input  logic         w_last,
  output logic         b_valid,
  output logic         b_error,

  // reset controller
  input  logic         hold,
  input  logic         drain,
  input  logic         enable,
  output logic         drain_done,

  // AXI4 write master
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp
);

  logic         aw_fifo_valid;
  logic         aw_fifo_ready;
  logic [35:0]  aw_fifo_addr;
  logic         aw_fifo_single;
  logic         w_fifo_valid;
  logic         w_fifo_ready;
  logic [127:0] w_fifo_data;
  logic         w_fifo_last;
  logic         b_fifo_ready;

  logic         aw_take;
  logic         w_credit;
  logic         w_free;
  logic         w_real;
  logic         w_fill;
  logic         w_load;
  logic         w_load_last;
  logic         b_take;
  logic         b_push;
  logic         b_held_next;

  logic         awvalid;
  logic [35:0]  awaddr;
  logic         awlong;
  logic         wvalid;
  logic [127:0] wdata;
  logic         wstrobe;
  logic         wlast;
  logic         bready;
  logic         b_held;
  logic         b_held_error;
  logic [4:0]   w_pending;
  logic [4:0]   b_pending;
  logic [3:0]   beat_count;

  // crossings
  nsu_async_fifo #(.WIDTH(37), .DEPTH_LOG2(2)) u_aw_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (rst_xcore_n),
    .wr_valid (aw_valid),
    .wr_ready (aw_ready),
    .wr_data  ({aw_addr, aw_single}),
    .rd_clk   (fab_clk),
    .rd_rst_n (rst_xfab_n),
    .rd_valid (aw_fifo_valid),
    .rd_ready (aw_fifo_ready),
    .rd_data  ({aw_fifo_addr, aw_fifo_single})
  );

  nsu_async_fifo #(.WIDTH(129), .DEPTH_LOG2(2)) u_w_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (rst_xcore_n),
    .wr_valid (w_valid),
    .wr_ready (w_ready),
    .wr_data  ({w_data, w_last}),
    .rd_clk   (fab_clk),
    .rd_rst_n (rst_xfab_n),
    .rd_valid (w_fifo_valid),
    .rd_ready (w_fifo_ready),
    .rd_data  ({w_fifo_data, w_fifo_last})
  );

  // The core side takes every response at once, so the FIFO never fills
  // beyond the few that are in flight.
  nsu_async_fifo #(.WIDTH(1), .DEPTH_LOG2(2)) u_b_fifo (
    .wr_clk   (fab_clk),
    .wr_rst_n (rst_xfab_n),
    .wr_valid (b_push),
    .wr_ready (b_fifo_ready),
    .wr_data  (b_held_error),
    .rd_clk   (core_clk),
    .rd_rst_n (rst_xcore_n),
    .rd_valid (b_valid),
    .rd_ready (1'b1),
    .rd_data  (b_error)
  );

  // write address; a raised AWVALID stays up until AWREADY, even in a drain
  assign aw_fifo_ready = ~hold & (~awvalid | m_axi_awready);
  assign aw_take = aw_fifo_valid & aw_fifo_ready;

  always_ff @(posedge fab_clk) begin
    if (!rst_xfab_n) begin
      awvalid <= 1'b0;
      awlong <= 1'b0;
    end else if (aw_take) begin
      awvalid <= 1'b1;
      awlong <= ~aw_fifo_single;
    end else if (m_axi_awready) begin
      awvalid <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (aw_take) begin
      awaddr <= aw_fifo_addr;
    end
  end

  // Write data. Bursts raised and not yet written all have one length, because
  // the record goes out only after every response of its tile. A filler beat
  // therefore takes its WLAST from the length of the last burst raised.
  assign w_credit = (w_pending != 5'd0);
  assign w_free = ~wvalid | m_axi_wready;
  assign w_fifo_ready = w_credit & w_free;
  assign w_real = w_fifo_valid & w_fifo_ready;
  assign w_fill = drain & ~w_fifo_valid & w_fifo_ready;
  assign w_load = w_real | w_fill;
  assign w_load_last = w_real ? w_fifo_last : ((beat_count == 4'hf) | ~awlong);

  always_ff @(posedge fab_clk) begin
    if (!rst_xfab_n) begin
      wvalid <= 1'b0;
      wstrobe <= 1'b0;
      wlast <= 1'b0;
      beat_count <= 4'h0;
    end else if (w_load) begin
      wvalid <= 1'b1;
      wstrobe <= w_real;
      wlast <= w_load_last;
      beat_count <= w_load_last ? 4'h0 : beat_count + 4'h1;
    end else if (m_axi_wready) begin
      wvalid <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (w_load) begin
      wdata <= w_fifo_data & {128{w_real}};
    end
  end

  // raised bursts still owed write data, and still owed a response
  always_ff @(posedge fab_clk) begin
    if (!rst_xfab_n) begin
      w_pending <= 5'd0;
      b_pending <= 5'd0;
    end else begin
      w_pending <= w_pending + {4'd0, aw_take} - {4'd0, w_load & w_load_last};
      b_pending <= b_pending + {4'd0, aw_take} - {4'd0, b_take};
    end
  end

  // Write responses pass through one register into the FIFO. While the core
  // is in reset they are taken and dropped, with bready held high.
  assign b_take = m_axi_bvalid & bready;
  assign b_push = b_held & ~hold;
  assign b_held_next = b_take | (b_held & ~hold & ~b_fifo_ready);

  always_ff @(posedge fab_clk) begin
    if (!rst_xfab_n) begin
      b_held <= 1'b0;
      bready <= 1'b0;
    end else begin
      b_held <= b_held_next;
      bready <= enable & (hold | ~b_held_next);
    end
  end

  always_ff @(posedge fab_clk) begin
    if (b_take) begin
      b_held_error <= (m_axi_bresp != 2'b00);
    end
  end

  assign drain_done = (w_pending == 5'd0) & (b_pending == 5'd0) & ~wvalid & ~awvalid;

  // ports
  assign m_axi_awvalid = awvalid;
  assign m_axi_awaddr = {awaddr, 4'h0};
  assign m_axi_awlen = {4'h0, {4{awlong}}};
  assign m_axi_wvalid = wvalid;
  assign m_axi_wdata = wdata;
  assign m_axi_wstrb = {16{wstrobe}};
  assign m_axi_wlast = wlast;
  assign m_axi_bready = bready;

endmodule
