module nsu_cluster
  import nsu_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_core_n,
  input  logic                 scan_en,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out,

  // weight column and control word
  input  logic [127:0]         wb_col,
  input  logic [CTL_WIDTH-1:0] wb_ctl,

  // G-buffer fill
  input  logic                 gf_valid,
  input  logic                 gf_bank,
  input  logic [7:0]           gf_addr,
  input  logic [127:0]         gf_data,

  // pixel result
  output logic                 px_valid,
  output logic [31:0]          px_data,

  input  logic [1:0]           eco_in,
  output logic [1:0]           eco_out
);

endmodule
