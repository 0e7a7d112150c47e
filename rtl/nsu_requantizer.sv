// Shared requantizer: one neuron per step, six register stages. It selects the
// accumulator, multiplies it by the layer's 16-bit scale in two halves, adds them,
// shifts right by 8 + shift, rounds half up and clamps (0 to 127 for layers 0 and 1,
// -128 to 127 for layer 2). The result leaves in the same order as the steps.
module nsu_requantizer
  import nsu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // settings word from the input register
  input  logic                load,
  input  logic [95:0]         word,

  // step from the input register
  input  logic                step,
  input  logic                slot,
  input  logic [1:0]          layer,
  input  logic [3:0]          neuron,

  // accumulators of both slots, neuron n of slot s at 16 s + n
  input  logic [31:0][23:0]   acc,

  output logic                result_valid,
  output logic                result_slot,
  output logic                result_layer2,
  output logic [3:0]          result_neuron,
  output logic [7:0]          result
);

  logic                 settings_clk;
  logic [2:0][15:0]     scale;
  logic [2:0][4:0]      shift;

  logic                 valid_q1;
  logic                 valid_q2;
  logic                 valid_q3;
  logic                 valid_q4;
  logic                 valid_q5;
  logic [6:0]           tag_q1;
  logic [6:0]           tag_q2;
  logic [5:0]           tag_q3;
  logic [5:0]           tag_q4;
  logic [5:0]           tag_q5;
  logic [5:0]           tag_q6;

  logic signed [23:0]   acc_q1;
  logic [15:0]          scale_q1;
  logic signed [31:0]   product_low_q2;
  logic signed [31:0]   product_high_q2;
  logic signed [39:0]   product_q3;
  logic [4:0]           shift_q3;
  logic signed [31:0]   kept_q4;
  logic signed [31:0]   rounded;
  logic                 over_q5;
  logic                 under_q5;
  logic                 negative_q5;
  logic [7:0]           low_q5;
  logic                 layer2_q5;

  // rounding inputs, kept for the round-half-to-even respin
  logic                 guard_next;
  logic                 lsb_next;
  logic                 sticky_next;
  logic [30:0]          sticky_mask;
  (* keep *) logic      rq_guard;
  (* keep *) logic      rq_lsb;
  (* keep *) logic      rq_sticky;
  (* keep *) logic      rq_saturate;

  // settings: scale [15:0] and shift [20:16] of layer l in slot l
  nsu_clock_gate u_settings_gate (
    .clk     (clk),
    .enable  (load),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (settings_clk)
  );

  for (genvar l = 0; l < 3; l++) begin : gen_layer
    always_ff @(posedge settings_clk) begin
      scale[l] <= word[32 * l +: 16];
      shift[l] <= word[32 * l + 16 +: 5];
    end
  end

  // step valid, with slot, layer and neuron alongside (layer 3 counts as 2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q1 <= 1'b0;
      valid_q2 <= 1'b0;
      valid_q3 <= 1'b0;
      valid_q4 <= 1'b0;
      valid_q5 <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      valid_q1 <= step;
      valid_q2 <= valid_q1;
      valid_q3 <= valid_q2;
      valid_q4 <= valid_q3;
      valid_q5 <= valid_q4;
      result_valid <= valid_q5;
    end
  end

  always_ff @(posedge clk) begin
    tag_q1 <= {slot, layer, neuron};
    tag_q2 <= tag_q1;
    tag_q3 <= {tag_q2[6:5], tag_q2[3:0]};
    tag_q4 <= tag_q3;
    tag_q5 <= tag_q4;
    tag_q6 <= tag_q5;
  end

  assign result_slot = tag_q6[5];
  assign result_layer2 = tag_q6[4];
  assign result_neuron = tag_q6[3:0];

  // stage 1: accumulator and scale select
  always_ff @(posedge clk) begin
    acc_q1 <= acc[{slot, neuron}];
    scale_q1 <= layer[1] ? scale[2] : (layer[0] ? scale[1] : scale[0]);
  end

  // stage 2: 24x16 multiply, low and high scale byte
  always_ff @(posedge clk) begin
    product_low_q2 <= acc_q1 * $signed({1'b0, scale_q1[7:0]});
    product_high_q2 <= acc_q1 * $signed({1'b0, scale_q1[15:8]});
  end

  // stage 3: product and shift
  always_ff @(posedge clk) begin
    product_q3 <= $signed({product_high_q2, 8'h00}) + 40'(product_low_q2);
    shift_q3 <= tag_q2[5] ? shift[2] : (tag_q2[4] ? shift[1] : shift[0]);
  end

  // stage 4: shift by s = 8 + shift, with guard (bit s - 1), LSB (bit s) and
  // sticky (bits below s - 1) taken from the unshifted product
  assign guard_next = product_q3[32'(shift_q3) + SHIFT_BASE - 1];
  assign lsb_next = product_q3[32'(shift_q3) + SHIFT_BASE];
  assign sticky_mask = ~(31'h7fffffff << shift_q3);
  assign sticky_next = (|product_q3[SHIFT_BASE-2:0]) | (|(product_q3[SHIFT_BASE+29:SHIFT_BASE-1] & sticky_mask));

  always_ff @(posedge clk) begin
    kept_q4 <= $signed(product_q3[39:SHIFT_BASE]) >>> shift_q3;
    rq_guard <= guard_next;
    rq_lsb <= lsb_next;
    rq_sticky <= sticky_next;
  end

  // stage 5: round half up and range flags
  assign rounded = kept_q4 + 32'(rq_guard);

  always_ff @(posedge clk) begin
    over_q5 <= rounded > 32'sd127;
    under_q5 <= rounded < -32'sd128;
    negative_q5 <= rounded[31];
    low_q5 <= rounded[7:0];
  end

  // stage 6: clamp
  assign layer2_q5 = tag_q5[4];
  assign rq_saturate = valid_q5 & layer2_q5 & (over_q5 | under_q5);

  always_ff @(posedge clk) begin
    if (over_q5) begin
      result <= 8'h7f;
    end else if (layer2_q5 & under_q5) begin
      result <= 8'h80;
    end else if (!layer2_q5 & negative_q5) begin
      result <= 8'h00;
    end else begin
      result <= low_q5;
    end
  end

endmodule
