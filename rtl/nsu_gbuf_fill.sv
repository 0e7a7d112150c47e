// G-buffer fill. Three beats carry the 48 feature bytes of one quad, so we keep the bytes
// that run past a pixel in a 12-byte register and send one 16-byte record per cycle, with
// the view terms in bytes 12 to 15. Position k of the quad goes to lane cluster k.
module nsu_gbuf_fill (
  input  logic         core_clk,
  input  logic         rst_core_n,

  // pixel stream
  input  logic [127:0] beat_data,
  input  logic         pixel_emit,
  input  logic         pixel_write,
  input  logic [1:0]   pixel_position,
  input  logic [7:0]   pixel_quad,
  input  logic         pixel_bank,

  // view terms of the previous cycle's pixel
  input  logic [31:0]  terms,

  // G-buffer write
  output logic         gf_valid,
  output logic [1:0]   gf_cluster,
  output logic         gf_bank,
  output logic [7:0]   gf_addr,
  output logic [127:0] gf_data
);

  logic [95:0] held;
  logic [95:0] features;
  logic [95:0] features_q;
  logic        write_q;
  logic [1:0]  position_q;
  logic [7:0]  quad_q;
  logic        bank_q;

  // feature bytes of the pixel
  always_comb begin
    case (pixel_position)
      2'd0: features = beat_data[95:0];
      2'd1: features = {beat_data[63:0], held[31:0]};
      2'd2: features = {beat_data[31:0], held[63:0]};
      default: features = held;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (pixel_emit && pixel_position != 2'd3) begin
      case (pixel_position)
        2'd0: held <= {64'd0, beat_data[127:96]};
        2'd1: held <= {32'd0, beat_data[127:64]};
        default: held <= beat_data[127:32];
      endcase
    end
  end

  // view term stage
  always_ff @(posedge core_clk) begin
    features_q <= features;
    position_q <= pixel_position;
    quad_q <= pixel_quad;
    bank_q <= pixel_bank;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= pixel_write;
    end
  end

  // output register
  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      gf_valid <= 1'b0;
      gf_cluster <= 2'd0;
      gf_bank <= 1'b0;
      gf_addr <= 8'd0;
    end else begin
      gf_valid <= write_q;
      gf_cluster <= position_q;
      gf_bank <= bank_q;
      gf_addr <= quad_q;
    end
  end

  always_ff @(posedge core_clk) begin
    gf_data <= {terms, features_q};
  end

endmodule
