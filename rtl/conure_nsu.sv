module conure_nsu (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,

  // rasterizer stream
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,

  // AXI4 write master to the L2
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
  input  logic [1:0]   m_axi_bresp,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out
);

  import nsu_pkg::*;

  logic                 rst_core_n;
  logic                 rst_fab_n;
  logic                 rst_xcore_n;
  logic                 rst_xfab_n;
  logic                 stream_open;
  logic                 axi_hold;
  logic                 axi_drain;
  logic                 axi_enable;
  logic                 drain_done;

  logic                 st_valid;
  logic                 st_ready;
  logic [127:0]         st_data;
  logic                 st_last;

  logic [127:0]         feed_wb_col;
  logic [CTL_WIDTH-1:0] feed_wb_ctl;
  logic                 feed_gf_valid;
  logic [1:0]           feed_gf_cluster;
  logic                 feed_gf_bank;
  logic [7:0]           feed_gf_addr;
  logic [127:0]         feed_gf_data;
  logic [127:0]         wb_col;
  logic [CTL_WIDTH-1:0] wb_ctl;
  logic [3:0]           gf_valid;
  logic                 gf_bank;
  logic [7:0]           gf_addr;
  logic [127:0]         gf_data;

  logic                 td_valid;
  logic [39:0]          td_out_addr;
  logic [35:0]          td_stat_addr;
  logic [6:0]           td_tile_x;
  logic [6:0]           td_tile_y;
  logic [1:0]           td_net;
  logic [2:0]           td_error;
  logic                 tc_release;

  logic [3:0]           px_valid;
  logic [127:0]         px_data;
  logic                 quad_ready;
  logic [127:0]         quad_y;
  logic                 quad_valid;
  logic [127:0]         quad_word;

  logic [1:0]           color_ce;
  logic [1:0]           color_we;
  logic [7:0]           color_addr_0;
  logic [7:0]           color_addr_1;
  logic [127:0]         color_wdata;
  logic [127:0]         color_rdata_0;
  logic [127:0]         color_rdata_1;

  logic                 flush_ready;
  logic [39:0]          flush_out_addr;
  logic [35:0]          flush_stat_addr;
  logic [6:0]           flush_tile_x;
  logic [6:0]           flush_tile_y;
  logic [1:0]           flush_net;
  logic [2:0]           flush_error;
  logic [15:0]          flush_sequence;
  logic                 flush_read;
  logic [7:0]           flush_addr;
  logic [127:0]         flush_data;
  logic                 flush_done;

  logic                 aw_valid;
  logic                 aw_ready;
  logic [35:0]          aw_addr;
  logic                 aw_single;
  logic                 w_valid;
  logic                 w_ready;
  logic [127:0]         w_data;
  logic                 w_last;
  logic                 b_valid;
  logic                 b_error;

  // resets
  nsu_reset_ctrl u_reset_ctrl (
    .core_clk    (core_clk),
    .fab_clk     (fab_clk),
    .core_rst_n  (core_rst_n),
    .fab_rst_n   (fab_rst_n),
    .test_mode   (test_mode),
    .drain_done  (drain_done),
    .rst_core_n  (rst_core_n),
    .rst_fab_n   (rst_fab_n),
    .rst_xcore_n (rst_xcore_n),
    .rst_xfab_n  (rst_xfab_n),
    .stream_open (stream_open),
    .axi_hold    (axi_hold),
    .axi_drain   (axi_drain),
    .axi_enable  (axi_enable)
  );

  // west edge
  nsu_stream_slice u_stream_slice (
    .fab_clk       (fab_clk),
    .rst_fab_n     (rst_fab_n),
    .stream_open   (stream_open),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .st_valid      (st_valid),
    .st_ready      (st_ready),
    .st_data       (st_data),
    .st_last       (st_last)
  );

  // feed partition
  nsu_feed u_feed (
    .core_clk     (core_clk),
    .fab_clk      (fab_clk),
    .rst_core_n   (rst_core_n),
    .rst_xcore_n  (rst_xcore_n),
    .rst_xfab_n   (rst_xfab_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[10:8]),
    .scan_out     (scan_out[10:8]),
    .st_valid     (st_valid),
    .st_ready     (st_ready),
    .st_data      (st_data),
    .st_last      (st_last),
    .wb_col       (feed_wb_col),
    .wb_ctl       (feed_wb_ctl),
    .gf_valid     (feed_gf_valid),
    .gf_cluster   (feed_gf_cluster),
    .gf_bank      (feed_gf_bank),
    .gf_addr      (feed_gf_addr),
    .gf_data      (feed_gf_data),
    .td_valid     (td_valid),
    .td_out_addr  (td_out_addr),
    .td_stat_addr (td_stat_addr),
    .td_tile_x    (td_tile_x),
    .td_tile_y    (td_tile_y),
    .td_net       (td_net),
    .td_error     (td_error),
    .tc_release   (tc_release),
    .eco_in       (2'b00),
    .eco_out      ()
  );

  nsu_distribution u_distribution (
    .core_clk        (core_clk),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .feed_wb_col     (feed_wb_col),
    .feed_wb_ctl     (feed_wb_ctl),
    .feed_gf_valid   (feed_gf_valid),
    .feed_gf_cluster (feed_gf_cluster),
    .feed_gf_bank    (feed_gf_bank),
    .feed_gf_addr    (feed_gf_addr),
    .feed_gf_data    (feed_gf_data),
    .wb_col          (wb_col),
    .wb_ctl          (wb_ctl),
    .gf_valid        (gf_valid),
    .gf_bank         (gf_bank),
    .gf_addr         (gf_addr),
    .gf_data         (gf_data)
  );

  // lane clusters, one per quad position
  nsu_cluster u_cluster_nw (
    .core_clk   (core_clk),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .wb_col     (wb_col),
    .wb_ctl     (wb_ctl),
    .gf_valid   (gf_valid[0]),
    .gf_bank    (gf_bank),
    .gf_addr    (gf_addr),
    .gf_data    (gf_data),
    .px_valid   (px_valid[0]),
    .px_data    (px_data[31:0]),
    .eco_in     (2'b00),
    .eco_out    ()
  );

  nsu_cluster u_cluster_ne (
    .core_clk   (core_clk),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .wb_col     (wb_col),
    .wb_ctl     (wb_ctl),
    .gf_valid   (gf_valid[1]),
    .gf_bank    (gf_bank),
    .gf_addr    (gf_addr),
    .gf_data    (gf_data),
    .px_valid   (px_valid[1]),
    .px_data    (px_data[63:32]),
    .eco_in     (2'b00),
    .eco_out    ()
  );

  nsu_cluster u_cluster_sw (
    .core_clk   (core_clk),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .wb_col     (wb_col),
    .wb_ctl     (wb_ctl),
    .gf_valid   (gf_valid[2]),
    .gf_bank    (gf_bank),
    .gf_addr    (gf_addr),
    .gf_data    (gf_data),
    .px_valid   (px_valid[2]),
    .px_data    (px_data[95:64]),
    .eco_in     (2'b00),
    .eco_out    ()
  );

  nsu_cluster u_cluster_se (
    .core_clk   (core_clk),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .wb_col     (wb_col),
    .wb_ctl     (wb_ctl),
    .gf_valid   (gf_valid[3]),
    .gf_bank    (gf_bank),
    .gf_addr    (gf_addr),
    .gf_data    (gf_data),
    .px_valid   (px_valid[3]),
    .px_data    (px_data[127:96]),
    .eco_in     (2'b00),
    .eco_out    ()
  );

  // east region: results to color buffer
  nsu_quad_collector u_quad_collector (
    .core_clk   (core_clk),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .px_valid   (px_valid),
    .px_data    (px_data),
    .quad_ready (quad_ready),
    .quad_y     (quad_y)
  );

  nsu_rgba_pack u_rgba_pack (
    .core_clk   (core_clk),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .quad_ready (quad_ready),
    .quad_y     (quad_y),
    .quad_valid (quad_valid),
    .quad_word  (quad_word)
  );

  nsu_color_buffer u_color_buffer (
    .core_clk        (core_clk),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .td_valid        (td_valid),
    .td_out_addr     (td_out_addr),
    .td_stat_addr    (td_stat_addr),
    .td_tile_x       (td_tile_x),
    .td_tile_y       (td_tile_y),
    .td_net          (td_net),
    .td_error        (td_error),
    .tc_release      (tc_release),
    .quad_valid      (quad_valid),
    .quad_word       (quad_word),
    .flush_ready     (flush_ready),
    .flush_out_addr  (flush_out_addr),
    .flush_stat_addr (flush_stat_addr),
    .flush_tile_x    (flush_tile_x),
    .flush_tile_y    (flush_tile_y),
    .flush_net       (flush_net),
    .flush_error     (flush_error),
    .flush_sequence  (flush_sequence),
    .flush_read      (flush_read),
    .flush_addr      (flush_addr),
    .flush_data      (flush_data),
    .flush_done      (flush_done),
    .color_ce        (color_ce),
    .color_we        (color_we),
    .color_addr_0    (color_addr_0),
    .color_addr_1    (color_addr_1),
    .color_wdata     (color_wdata),
    .color_rdata_0   (color_rdata_0),
    .color_rdata_1   (color_rdata_1)
  );

  sram_256x128 u_color_0 (
    .clk   (core_clk),
    .ce    (color_ce[0]),
    .we    (color_we[0]),
    .addr  (color_addr_0),
    .wdata (color_wdata),
    .rdata (color_rdata_0)
  );

  sram_256x128 u_color_1 (
    .clk   (core_clk),
    .ce    (color_ce[1]),
    .we    (color_we[1]),
    .addr  (color_addr_1),
    .wdata (color_wdata),
    .rdata (color_rdata_1)
  );

  nsu_flush u_flush (
    .core_clk        (core_clk),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .flush_ready     (flush_ready),
    .flush_out_addr  (flush_out_addr),
    .flush_stat_addr (flush_stat_addr),
    .flush_tile_x    (flush_tile_x),
    .flush_tile_y    (flush_tile_y),
    .flush_net       (flush_net),
    .flush_error     (flush_error),
    .flush_sequence  (flush_sequence),
    .flush_read      (flush_read),
    .flush_addr      (flush_addr),
    .flush_data      (flush_data),
    .flush_done      (flush_done),
    .aw_valid        (aw_valid),
    .aw_ready        (aw_ready),
    .aw_addr         (aw_addr),
    .aw_single       (aw_single),
    .w_valid         (w_valid),
    .w_ready         (w_ready),
    .w_data          (w_data),
    .w_last          (w_last),
    .b_valid         (b_valid),
    .b_error         (b_error)
  );

  // east edge
  nsu_axi_master u_axi_master (
    .core_clk      (core_clk),
    .rst_xcore_n   (rst_xcore_n),
    .fab_clk       (fab_clk),
    .rst_xfab_n    (rst_xfab_n),
    .aw_valid      (aw_valid),
    .aw_ready      (aw_ready),
    .aw_addr       (aw_addr),
    .aw_single     (aw_single),
    .w_valid       (w_valid),
    .w_ready       (w_ready),
    .w_data        (w_data),
    .w_last        (w_last),
    .b_valid       (b_valid),
    .b_error       (b_error),
    .hold          (axi_hold),
    .drain         (axi_drain),
    .enable        (axi_enable),
    .drain_done    (drain_done),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bresp   (m_axi_bresp)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[12:11] = 2'b00;

endmodule
