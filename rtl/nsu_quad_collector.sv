// Quad collector: holds each cluster's pixel result until all four of a quad are in
module nsu_quad_collector (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         scan_en,

  // pixel results, cluster k in bits [32k+31:32k]
  input  logic [3:0]   px_valid,
  input  logic [127:0] px_data,

  // complete quad
  output logic         quad_ready,
  output logic [127:0] quad_y
);

  logic [3:0] arrived;
  logic [3:0] px_clk;

  assign quad_ready = &arrived;

  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      arrived <= 4'b0000;
    end else begin
      arrived <= px_valid | (arrived & {4{~quad_ready}});
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_position
    nsu_clock_gate u_px_gate (
      .clk     (core_clk),
      .enable  (px_valid[k]),
      .rst_n   (rst_core_n),
      .scan_en (scan_en),
      .gclk    (px_clk[k])
    );

    logic [31:0] result;

    always_ff @(posedge px_clk[k]) begin
      result <= px_data[32*k+:32];
    end

    assign quad_y[32*k+:32] = result;
  end

endmodule
