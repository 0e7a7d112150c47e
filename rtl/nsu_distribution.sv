// Distribution register where the weight bus and the G-buffer fill leave the feed
module nsu_distribution
  import nsu_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_core_n,
  input  logic                 scan_en,

  // from the feed
  input  logic [127:0]         feed_wb_col,
  input  logic [CTL_WIDTH-1:0] feed_wb_ctl,
  input  logic                 feed_gf_valid,
  input  logic [1:0]           feed_gf_cluster,
  input  logic                 feed_gf_bank,
  input  logic [7:0]           feed_gf_addr,
  input  logic [127:0]         feed_gf_data,

  // to the clusters
  output logic [127:0]         wb_col,
  output logic [CTL_WIDTH-1:0] wb_ctl,
  output logic [3:0]           gf_valid,
  output logic                 gf_bank,
  output logic [7:0]           gf_addr,
  output logic [127:0]         gf_data
);

  logic gf_clk;

  // weight column and control word
  always_ff @(posedge core_clk) begin
    wb_col <= feed_wb_col;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      wb_ctl <= '0;
    end else begin
      wb_ctl <= feed_wb_ctl;
    end
  end

  // G-buffer fill, cluster select decoded
  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      gf_valid <= 4'b0000;
    end else begin
      for (int k = 0; k < 4; k++) begin
        gf_valid[k] <= feed_gf_valid & (feed_gf_cluster == k[1:0]);
      end
    end
  end

  nsu_clock_gate u_gf_gate (
    .clk     (core_clk),
    .enable  (feed_gf_valid),
    .rst_n   (rst_core_n),
    .scan_en (scan_en),
    .gclk    (gf_clk)
  );

  always_ff @(posedge gf_clk) begin
    gf_bank <= feed_gf_bank;
    gf_addr <= feed_gf_addr;
    gf_data <= feed_gf_data;
  end

endmodule
