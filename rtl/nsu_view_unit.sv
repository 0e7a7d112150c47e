// View-direction terms. Each term is A X + B Y + C of the pixel's screen position, divided
// by 256 with floor and clamped to INT8. We avoid multipliers: while the parser holds a tile
// header, eight steps build A 32 tile_x + B 32 tile_y + C by shift and add, and after that
// every pixel is an add of A or B to the value at its quad's origin, which steps by 2 A
// along a row and by 2 B from row to row.
module nsu_view_unit
  import nsu_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         scan_en,

  // configuration beats
  input  logic [127:0] beat_data,
  input  logic         stage_low,
  input  logic         stage_high,
  input  logic         commit,

  // tile origin, while the header is held
  input  logic         init,
  input  logic [2:0]   init_step,

  // pixel stream
  input  logic         pixel_emit,
  input  logic [1:0]   pixel_position,
  input  logic         pixel_row_end,

  // terms 0 to 3, one byte each, a cycle after the pixel
  output logic [31:0]  terms
);

  localparam int VALUE_WIDTH = 30;

  typedef struct packed {
    logic signed [23:0] c;
    logic signed [15:0] b;
    logic signed [15:0] a;
  } view_t;

  view_t       stage_low_term [2];
  view_t       stage_high_term [2];
  view_t       active_term [4];
  logic        commit_q;
  logic        stage_low_clk;
  logic        stage_high_clk;
  logic        active_clk;
  logic [6:0]  tile_x;
  logic [6:0]  tile_y;
  logic [2:0]  bit_index;
  logic        quad_end;
  logic        row_end;

  // view registers: staging, then active at a correct tlast
  nsu_clock_gate u_stage_low_gate (
    .clk     (core_clk),
    .enable  (stage_low),
    .rst_n   (rst_core_n),
    .scan_en (scan_en),
    .gclk    (stage_low_clk)
  );

  nsu_clock_gate u_stage_high_gate (
    .clk     (core_clk),
    .enable  (stage_high),
    .rst_n   (rst_core_n),
    .scan_en (scan_en),
    .gclk    (stage_high_clk)
  );

  always_ff @(posedge stage_low_clk) begin
    stage_low_term[0] <= beat_data[55:0];
    stage_low_term[1] <= beat_data[119:64];
  end

  always_ff @(posedge stage_high_clk) begin
    stage_high_term[0] <= beat_data[55:0];
    stage_high_term[1] <= beat_data[119:64];
  end

  // the commit waits a cycle, because term 2 and 3 may be staged in the tlast cycle
  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      commit_q <= 1'b0;
    end else begin
      commit_q <= commit;
    end
  end

  nsu_clock_gate u_active_gate (
    .clk     (core_clk),
    .enable  (commit_q),
    .rst_n   (rst_core_n),
    .scan_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_core_n) begin
      for (int i = 0; i < 4; i++) begin
        active_term[i] <= '0;
      end
    end else begin
      active_term[0] <= stage_low_term[0];
      active_term[1] <= stage_low_term[1];
      active_term[2] <= stage_high_term[0];
      active_term[3] <= stage_high_term[1];
    end
  end

  // pixel walk
  assign tile_x = beat_data[14:8];
  assign tile_y = beat_data[22:16];
  assign bit_index = 3'd6 - init_step;
  assign quad_end = pixel_emit & (pixel_position == 2'd3);
  assign row_end = quad_end & pixel_row_end;

  for (genvar i = 0; i < 4; i++) begin : g_term
    logic signed [VALUE_WIDTH-1:0] a;
    logic signed [VALUE_WIDTH-1:0] b;
    logic signed [VALUE_WIDTH-1:0] c;
    logic signed [VALUE_WIDTH-1:0] row_value;
    logic signed [VALUE_WIDTH-1:0] quad_value;
    logic signed [VALUE_WIDTH-1:0] row_base;
    logic signed [VALUE_WIDTH-1:0] row_add_a;
    logic signed [VALUE_WIDTH-1:0] row_add_b;
    logic signed [VALUE_WIDTH-1:0] row_next;
    logic signed [VALUE_WIDTH-1:0] corner_offset;
    logic signed [VALUE_WIDTH-1:0] pixel_offset;
    logic signed [VALUE_WIDTH-1:0] pixel_value;
    logic signed [VALUE_WIDTH-9:0] pixel_scaled;
    logic [7:0]                    term;

    assign a = VALUE_WIDTH'(active_term[i].a);
    assign b = VALUE_WIDTH'(active_term[i].b);
    assign c = VALUE_WIDTH'(active_term[i].c);

    // Horner steps over tile_x and tile_y bits 6 to 0, then times 32 plus C; a row end adds 2 B
    always_comb begin
      row_base = row_value;
      row_add_a = '0;
      row_add_b = b <<< 1;
      if (init) begin
        if (init_step == 3'd7) begin
          row_base = row_value <<< 5;
          row_add_a = c;
          row_add_b = '0;
        end else begin
          row_base = (init_step == 3'd0) ? '0 : row_value <<< 1;
          row_add_a = tile_x[bit_index] ? a : '0;
          row_add_b = tile_y[bit_index] ? b : '0;
        end
      end
    end

    assign row_next = row_base + row_add_a + row_add_b;

    always_ff @(posedge core_clk) begin
      if (init || row_end) begin
        row_value <= row_next;
      end
    end

    always_ff @(posedge core_clk) begin
      if ((init && init_step == 3'd7) || row_end) begin
        quad_value <= row_next;
      end else if (quad_end) begin
        quad_value <= quad_value + (a <<< 1);
      end
    end

    // pixel: position k adds k mod 2 to X and k div 2 to Y
    // A + B is registered, so that the pixel sum has two operands. A and B only
    // change at a configuration's end, long before the next tile's first pixel.
    always_ff @(posedge core_clk) begin
      corner_offset <= a + b;
    end

    always_comb begin
      case (pixel_position)
        2'd0: pixel_offset = '0;
        2'd1: pixel_offset = a;
        2'd2: pixel_offset = b;
        default: pixel_offset = corner_offset;
      endcase
    end

    assign pixel_value = quad_value + pixel_offset;
    assign pixel_scaled = pixel_value[VALUE_WIDTH-1:8];

    always_comb begin
      if (pixel_scaled > 22'sd127) begin
        term = 8'h7f;
      end else if (pixel_scaled < -22'sd128) begin
        term = 8'h80;
      end else begin
        term = pixel_scaled[7:0];
      end
    end

    always_ff @(posedge core_clk) begin
      terms[8*i +: 8] <= term;
    end
  end

endmodule
