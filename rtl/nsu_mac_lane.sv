// One MAC lane. The weight byte is registered beside the cluster's broadcast input
// register, the 8x8 signed multiply has its own stage, and the 24-bit accumulate
// closes in one cycle into one of the lane's banks. A bank is a slot (and a pass with
// 8 lanes), and only its clock runs on a MAC step, so the banks need no load enable.
module nsu_mac_lane
  import nsu_pkg::*;
(
  input  logic                        clk,
  input  logic [2*PASSES-1:0]         acc_clk,

  // weight byte into the operand register, broadcast input already registered
  input  logic signed [7:0]           weight,
  input  logic signed [7:0]           mac_input,

  // accumulate stage
  input  logic                        first,
  input  logic [$clog2(2*PASSES)-1:0] bank,
  input  logic signed [19:0]          bias,

  output logic [2*PASSES-1:0][23:0]  acc
);

  localparam int BANKS = 2 * PASSES;

  logic signed [7:0]  weight_q;
  logic signed [15:0] product_q;
  logic signed [23:0] acc_base;
  logic signed [23:0] acc_next;

  // operand and product
  always_ff @(posedge clk) begin
    weight_q <= weight;
  end

  always_ff @(posedge clk) begin
    product_q <= weight_q * mac_input;
  end

  // accumulate
  assign acc_base = first ? 24'(bias) : acc[bank];
  assign acc_next = acc_base + 24'(product_q);

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic [23:0] sum;

    always_ff @(posedge acc_clk[b]) begin
      sum <= acc_next;
    end

    assign acc[b] = sum;
  end

endmodule
