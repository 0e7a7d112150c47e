// Flush of one full color buffer: 16 bursts of 16 beats read from the SRAM,
// then, once all 16 write responses are back, the status record as a single
// beat. The buffer is freed on the record's own response. A tile with a parser
// error writes its record only.
module nsu_flush (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         scan_en,

  // full buffer and its descriptor
  input  logic         flush_ready,
  input  logic [39:0]  flush_out_addr,
  input  logic [35:0]  flush_stat_addr,
  input  logic [6:0]   flush_tile_x,
  input  logic [6:0]   flush_tile_y,
  input  logic [1:0]   flush_net,
  input  logic [2:0]   flush_error,
  input  logic [15:0]  flush_sequence,
  output logic         flush_read,
  output logic [7:0]   flush_addr,
  input  logic [127:0] flush_data,
  output logic         flush_done,

  // AXI master, core side
  output logic         aw_valid,
  input  logic         aw_ready,
  output logic [35:0]  aw_addr,
  output logic         aw_single,
  output logic         w_valid,
  input  logic         w_ready,
  output logic [127:0] w_data,
  output logic         w_last,
  input  logic         b_valid,
  input  logic         b_error
);

  // RECORD is the case default
  typedef enum logic [1:0] {
    IDLE,
    DATA,
    RECORD
  } state_t;

  state_t       state;
  logic [4:0]   aw_count;
  logic [8:0]   read_count;
  logic [4:0]   b_count;
  logic         response_error;
  logic         read_pending;
  logic         record_aw_sent;
  logic         record_load;
  logic         aw_push;
  logic         w_push;
  logic [127:0] record;
  logic         beat_clk;

  // status record
  always_comb begin
    record = '0;
    record[2:0] = flush_error;
    record[3] = response_error;
    record[9:8] = flush_net;
    record[31:16] = flush_sequence;
    record[38:32] = flush_tile_x;
    record[46:40] = flush_tile_y;
    record[103:64] = flush_out_addr;
    record[127] = 1'b1;
  end

  // The record enters the beat register on the same edge as the last response
  // count, so it carries that response's error.
  assign record_load = ((state == IDLE) & flush_ready & (flush_error != 3'b000))
                     | ((state == DATA) & (b_count == 5'd16));

  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (flush_ready) begin
            state <= (flush_error == 3'b000) ? DATA : RECORD;
          end
        end
        DATA: begin
          if (b_count == 5'd16) begin
            state <= RECORD;
          end
        end
        default: begin
          if (b_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign flush_done = (state == RECORD) & b_valid;

  // write addresses: 16 bursts at out_addr + 256 b, then the record
  assign aw_valid = ((state == DATA) & ~aw_count[4]) | ((state == RECORD) & ~record_aw_sent);
  assign aw_single = (state == RECORD);
  assign aw_addr = (state == RECORD) ? flush_stat_addr : {flush_out_addr[39:12], aw_count[3:0], 4'h0};
  assign aw_push = aw_valid & aw_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      aw_count <= 5'd0;
      record_aw_sent <= 1'b0;
    end else if (state == IDLE) begin
      aw_count <= 5'd0;
      record_aw_sent <= 1'b0;
    end else if (aw_push) begin
      aw_count <= aw_count + 5'd1;
      record_aw_sent <= (state == RECORD);
    end
  end

  // SRAM reads, one beat per two cycles: the read data is registered in the
  // cycle after the read, and a read starts only when that register will be free
  assign w_push = w_valid & w_ready;
  assign flush_read = (state == DATA) & ~read_count[8] & ~read_pending & (~w_valid | w_push);
  assign flush_addr = read_count[7:0];

  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      read_count <= 9'd0;
      read_pending <= 1'b0;
      w_valid <= 1'b0;
      w_last <= 1'b0;
    end else begin
      if (state == IDLE) begin
        read_count <= 9'd0;
      end else if (flush_read) begin
        read_count <= read_count + 9'd1;
      end
      read_pending <= flush_read;
      // read_count is already one past the beat being captured
      if (read_pending) begin
        w_valid <= 1'b1;
        w_last <= (read_count[3:0] == 4'h0);
      end else if (record_load) begin
        w_valid <= 1'b1;
        w_last <= 1'b1;
      end else if (w_push) begin
        w_valid <= 1'b0;
      end
    end
  end

  nsu_clock_gate u_beat_gate (
    .clk     (core_clk),
    .enable  (read_pending | record_load),
    .rst_n   (rst_core_n),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (read_pending) begin
      w_data <= flush_data;
    end else begin
      w_data <= record;
    end
  end

  // write responses
  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      b_count <= 5'd0;
      response_error <= 1'b0;
    end else if ((state == IDLE) | flush_done) begin
      b_count <= 5'd0;
      response_error <= 1'b0;
    end else if (state == DATA && b_valid) begin
      b_count <= b_count + 5'd1;
      response_error <= response_error | b_error;
    end
  end

endmodule
