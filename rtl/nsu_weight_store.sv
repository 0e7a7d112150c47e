// Weight store: one SRAM per weight set, network n word w at address 64 n + w. The
// configuration writes its target set and the sequencer reads the serving set; the
// configuration hold keeps them on different sets. Every SRAM input is registered, and
// read data goes straight into the feed's output register in the cycle after the read.
module nsu_weight_store (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         scan_en,

  // configuration write
  input  logic         write,
  input  logic         write_set,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,

  // sequencer read
  input  logic         read,
  input  logic         read_set,
  input  logic [7:0]   read_addr,

  // weight column
  output logic [127:0] wb_col
);

  logic [1:0]   ce_q;
  logic [1:0]   we_q;
  logic [7:0]   addr_q [2];
  logic [127:0] wdata_q;
  logic [127:0] rdata [2];
  logic         read_q;
  logic         read_set_q;
  logic         col_clk;

  // SRAM input registers, one address register per set
  for (genvar s = 0; s < 2; s++) begin : g_set
    logic write_hit;
    logic read_hit;

    assign write_hit = write & (write_set == 1'(s));
    assign read_hit = read & (read_set == 1'(s));

    always_ff @(posedge core_clk) begin
      if (!rst_core_n) begin
        ce_q[s] <= 1'b0;
        we_q[s] <= 1'b0;
      end else begin
        ce_q[s] <= write_hit | read_hit;
        we_q[s] <= write_hit;
      end
    end

    always_ff @(posedge core_clk) begin
      addr_q[s] <= write_hit ? write_addr : read_addr;
    end
  end

  always_ff @(posedge core_clk) begin
    wdata_q <= write_data;
  end

  sram_256x128 u_wset_0 (
    .clk   (core_clk),
    .ce    (ce_q[0]),
    .we    (we_q[0]),
    .addr  (addr_q[0]),
    .wdata (wdata_q),
    .rdata (rdata[0])
  );

  sram_256x128 u_wset_1 (
    .clk   (core_clk),
    .ce    (ce_q[1]),
    .we    (we_q[1]),
    .addr  (addr_q[1]),
    .wdata (wdata_q),
    .rdata (rdata[1])
  );

  // read cycle: the SRAM drives the data of the reads that its input registers held
  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= |(ce_q & ~we_q);
    end
  end

  always_ff @(posedge core_clk) begin
    read_set_q <= ce_q[1] & ~we_q[1];
  end

  // feed output register, clocked only after a read
  nsu_clock_gate u_col_gate (
    .clk     (core_clk),
    .enable  (read_q),
    .rst_n   (rst_core_n),
    .scan_en (scan_en),
    .gclk    (col_clk)
  );

  always_ff @(posedge col_clk) begin
    wb_col <= rdata[read_set_q];
  end

endmodule
