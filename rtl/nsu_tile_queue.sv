// Tile queue: descriptors of parsed tiles, good and bad, in stream order. The parser writes
// an entry's header fields when it takes the header and pushes the entry, with its length
// check, at the packet's end.
module nsu_tile_queue (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         scan_en,

  // parser
  input  logic         header_write,
  input  logic [127:0] header_beat,
  input  logic         header_set,
  input  logic         header_bank,
  input  logic         header_err_align,
  input  logic         header_err_load,
  input  logic         push,
  input  logic         push_err_length,
  output logic         full,

  // sequencer
  input  logic         pop,
  output logic         head_valid,
  output logic [39:0]  head_out_addr,
  output logic [35:0]  head_stat_addr,
  output logic [6:0]   head_tile_x,
  output logic [6:0]   head_tile_y,
  output logic [1:0]   head_net,
  output logic         head_set,
  output logic         head_bank,
  output logic [2:0]   head_error
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [39:0] out_addr;
    logic [35:0] stat_addr;
    logic [6:0]  tile_x;
    logic [6:0]  tile_y;
    logic [1:0]  net;
    logic        set;
    logic        bank;
    logic        err_align;
    logic        err_load;
  } entry_t;

  entry_t      entry [DEPTH];
  logic        err_length [DEPTH];
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  count;
  entry_t      head;

  // pointers
  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  assign full = count == 3'(DEPTH);
  assign head_valid = count != 3'd0;

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic   entry_clk;
    entry_t stored;

    nsu_clock_gate u_gate (
      .clk     (core_clk),
      .enable  (header_write && write_ptr == 2'(e)),
      .rst_n   (rst_core_n),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored.out_addr <= header_beat[63:24];
      stored.stat_addr <= header_beat[99:64];
      stored.tile_x <= header_beat[14:8];
      stored.tile_y <= header_beat[22:16];
      stored.net <= header_beat[5:4];
      stored.set <= header_set;
      stored.bank <= header_bank;
      stored.err_align <= header_err_align;
      stored.err_load <= header_err_load;
    end

    assign entry[e] = stored;

    always_ff @(posedge core_clk) begin
      if (push && write_ptr == 2'(e)) begin
        err_length[e] <= push_err_length;
      end
    end
  end

  // head
  assign head = entry[read_ptr];
  assign head_out_addr = head.out_addr;
  assign head_stat_addr = head.stat_addr;
  assign head_tile_x = head.tile_x;
  assign head_tile_y = head.tile_y;
  assign head_net = head.net;
  assign head_set = head.set;
  assign head_bank = head.bank;
  assign head_error = {head.err_align, head.err_load, err_length[read_ptr]};

endmodule
