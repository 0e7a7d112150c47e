// Layer inputs of the two quad slots: the G-buffer record register (layer 0) and
// the hidden register (layers 1 and 2), and the select of the broadcast input
// byte. The hidden register takes one requantizer result per step, and keeps the
// layer-2 results in bytes 0 to 3 until the pixel result is sent.
module nsu_cluster_inputs (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // G-buffer read data, the cycle after the read
  input  logic                  record_load,
  input  logic                  record_slot,
  input  logic                  record_bank,
  input  logic [127:0]          gbuf_rdata_0,
  input  logic [127:0]          gbuf_rdata_1,

  // requantizer result
  input  logic                  hidden_write,
  input  logic                  hidden_slot,
  input  logic [3:0]            hidden_neuron,
  input  logic [7:0]            hidden_byte,

  // broadcast input of a MAC step
  input  logic                  select_slot,
  input  logic                  select_hidden,
  input  logic [3:0]            select_index,
  output logic [7:0]            broadcast,

  // layer-2 results of each slot
  output logic [1:0][31:0]      results
);

  logic [127:0]           record_rdata;
  logic [1:0][127:0]      record;
  logic [1:0][15:0][7:0]  hidden;
  logic [127:0]           source;

  assign record_rdata = record_bank ? gbuf_rdata_1 : gbuf_rdata_0;

  for (genvar s = 0; s < 2; s++) begin : gen_slot
    logic              record_clk;
    logic              hidden_clk;
    logic [127:0]      record_q;
    logic [15:0][7:0]  hidden_q;

    // record register
    nsu_clock_gate u_record_gate (
      .clk     (clk),
      .enable  (record_load & (record_slot == 1'(s))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_q <= record_rdata;
    end

    assign record[s] = record_q;

    // hidden register, one byte per requantizer result
    nsu_clock_gate u_hidden_gate (
      .clk     (clk),
      .enable  (hidden_write & (hidden_slot == 1'(s))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (hidden_clk)
    );

    for (genvar n = 0; n < 16; n++) begin : gen_byte
      always_ff @(posedge hidden_clk) begin
        if (hidden_neuron == 4'(n)) begin
          hidden_q[n] <= hidden_byte;
        end
      end
    end

    assign hidden[s] = hidden_q;
    assign results[s] = hidden_q[3:0];
  end

  // broadcast byte
  assign source = select_hidden ? hidden[select_slot] : record[select_slot];
  assign broadcast = source[8 * select_index +: 8];

endmodule
