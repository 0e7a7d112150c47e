// Output sigmoid on all 16 channels of a quad and RGBA8 packing, one word per quad
module nsu_rgba_pack (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         scan_en,

  input  logic         quad_ready,
  input  logic [127:0] quad_y,

  output logic         quad_valid,
  output logic [127:0] quad_word
);

  logic [127:0] rgba;
  logic         word_clk;

  // byte 4k+j is channel j of position k, in y and in the packed word alike
  for (genvar n = 0; n < 16; n++) begin : g_channel
    nsu_sigmoid_table u_sigmoid (
      .y     (quad_y[8*n+:8]),
      .value (rgba[8*n+:8])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= quad_ready;
    end
  end

  nsu_clock_gate u_word_gate (
    .clk     (core_clk),
    .enable  (quad_ready),
    .rst_n   (rst_core_n),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    quad_word <= rgba;
  end

endmodule
