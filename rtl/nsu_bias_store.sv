// Bias registers of the three layers, loaded one bias word (four biases) at a
// time, and the per-lane bias select for the accumulate stage.
module nsu_bias_store
  import nsu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // load from the input register
  input  logic                   load,
  input  logic [3:0]             load_index,
  input  logic [127:0]           word,

  // accumulate stage
  input  logic [1:0]             layer,
  input  logic                   pass,

  output logic [LANES-1:0][19:0] lane_bias
);

  localparam int WORDS = 9;

  logic [WORDS-1:0]      word_clk;
  logic [4*WORDS-1:0][19:0] bias;

  // one clock gate per bias word
  for (genvar m = 0; m < WORDS; m++) begin : gen_word
    logic word_load;

    assign word_load = load & (load_index == 4'(m));

    nsu_clock_gate u_gate (
      .clk     (clk),
      .enable  (word_load),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (word_clk[m])
    );

    for (genvar k = 0; k < 4; k++) begin : gen_slot
      logic [19:0] bias_q;

      always_ff @(posedge word_clk[m]) begin
        bias_q <= word[32 * k +: 20];
      end

      assign bias[4 * m + k] = bias_q;
    end
  end

  // bias of neuron LANES * pass + j in the current layer
  for (genvar j = 0; j < LANES; j++) begin : gen_lane
    logic [PASSES-1:0][19:0] pass_bias;

    for (genvar p = 0; p < PASSES; p++) begin : gen_pass
      localparam int NEURON = LANES * p + j;

      // layer 2 has four neurons, the other lanes compute a sum nobody reads
      if (NEURON < 4) begin : gen_three
        assign pass_bias[p] = layer[1] ? bias[32 + NEURON] : (layer[0] ? bias[16 + NEURON] : bias[NEURON]);
      end else begin : gen_two
        assign pass_bias[p] = layer[0] ? bias[16 + NEURON] : bias[NEURON];
      end
    end

    if (PASSES > 1) begin : gen_pass_select
      assign lane_bias[j] = pass_bias[pass];
    end else begin : gen_single_pass
      assign lane_bias[j] = pass_bias[0];
    end
  end

endmodule
