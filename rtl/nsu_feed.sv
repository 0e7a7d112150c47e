module nsu_feed
  import nsu_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 fab_clk,
  input  logic                 rst_core_n,
  input  logic                 rst_xcore_n,
  input  logic                 rst_xfab_n,
  input  logic                 scan_en,
  input  logic [2:0]           scan_in,
  output logic [2:0]           scan_out,

  // stream from the top's slice, fab_clk
  input  logic                 st_valid,
  output logic                 st_ready,
  input  logic [127:0]         st_data,
  input  logic                 st_last,

  // weight column and control word
  output logic [127:0]         wb_col,
  output logic [CTL_WIDTH-1:0] wb_ctl,

  // G-buffer fill
  output logic                 gf_valid,
  output logic [1:0]           gf_cluster,
  output logic                 gf_bank,
  output logic [7:0]           gf_addr,
  output logic [127:0]         gf_data,

  // tile descriptor
  output logic                 td_valid,
  output logic [39:0]          td_out_addr,
  output logic [35:0]          td_stat_addr,
  output logic [6:0]           td_tile_x,
  output logic [6:0]           td_tile_y,
  output logic [1:0]           td_net,
  output logic [2:0]           td_error,

  // color buffer credit
  input  logic                 tc_release,

  input  logic [1:0]           eco_in,
  output logic [1:0]           eco_out
);

endmodule
