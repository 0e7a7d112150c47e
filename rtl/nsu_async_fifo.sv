// Asynchronous FIFO with Gray-coded pointers. Each half has its own reset; the
// unit's reset sequence resets both halves together, with both clocks running,
// so neither half ever compares against a stale pointer of the other.
module nsu_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    store [DEPTH];
  logic [DEPTH_LOG2:0] wr_bin;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] wr_bin_next;
  logic [DEPTH_LOG2:0] rd_bin;
  logic [DEPTH_LOG2:0] rd_gray;
  logic [DEPTH_LOG2:0] rd_bin_next;
  logic [DEPTH_LOG2:0] rd_gray_at_wr;
  logic [DEPTH_LOG2:0] wr_gray_at_rd;
  logic                wr_push;
  logic                rd_pop;
  logic                wr_open;
  logic                rd_open;

  // write half
  assign wr_push = wr_valid & wr_ready;
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      store[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  nsu_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  // Each half opens one cycle after its reset ends, so that no port path runs
  // from a reset input to ready or valid.
  always_ff @(posedge wr_clk) begin
    wr_open <= wr_rst_n;
  end

  // full when the pointers differ in the two top bits only
  assign wr_ready = wr_open & (wr_gray != {~rd_gray_at_wr[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_at_wr[DEPTH_LOG2-2:0]});

  // read half
  assign rd_pop = rd_valid & rd_ready;
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  nsu_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  always_ff @(posedge rd_clk) begin
    rd_open <= rd_rst_n;
  end

  assign rd_valid = rd_open & (rd_gray != wr_gray_at_rd);
  assign rd_data = store[rd_bin[DEPTH_LOG2-1:0]];

endmodule
