// Register slice between the rasterizer stream and the feed, with a skid
// register so that tready comes from a flop. While the reset controller keeps
// the stream closed, tready is low and the slice empties. A packet that a core
// reset cut is dropped through its tlast once the stream opens again.
module nsu_stream_slice (
  input  logic         fab_clk,
  input  logic         rst_fab_n,
  input  logic         stream_open,

  // rasterizer stream
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,

  // to the feed
  output logic         st_valid,
  input  logic         st_ready,
  output logic [127:0] st_data,
  output logic         st_last
);

  logic         ready;
  logic         accept;
  logic         keep;
  logic         out_free;
  logic         out_valid;
  logic         out_valid_next;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [127:0] out_data;
  logic         out_last;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         in_packet;
  logic         in_packet_next;
  logic         discard;

  assign accept = s_axis_tvalid & ready;
  assign keep = accept & stream_open & ~discard;
  assign out_free = ~out_valid | st_ready;

  // ready is high only with the skid register empty, so keep never meets a full skid
  always_comb begin
    if (!stream_open) begin
      out_valid_next = 1'b0;
      skid_valid_next = 1'b0;
    end else if (out_free) begin
      out_valid_next = skid_valid | keep;
      skid_valid_next = 1'b0;
    end else begin
      out_valid_next = 1'b1;
      skid_valid_next = skid_valid | keep;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!rst_fab_n) begin
      ready <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready <= stream_open & ~skid_valid_next;
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // beats
  always_ff @(posedge fab_clk) begin
    if (out_free && skid_valid) begin
      out_data <= skid_data;
      out_last <= skid_last;
    end else if (out_free && keep) begin
      out_data <= s_axis_tdata;
      out_last <= s_axis_tlast;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!out_free && keep) begin
      skid_data <= s_axis_tdata;
      skid_last <= s_axis_tlast;
    end
  end

  // packet tracking, cleared by the fab reset only
  assign in_packet_next = accept ? ~s_axis_tlast : in_packet;

  always_ff @(posedge fab_clk) begin
    if (!rst_fab_n) begin
      in_packet <= 1'b0;
      discard <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      if (!stream_open) begin
        discard <= in_packet_next;
      end else if (accept && s_axis_tlast) begin
        discard <= 1'b0;
      end
    end
  end

  assign s_axis_tready = ready;
  assign st_valid = out_valid;
  assign st_data = out_data;
  assign st_last = out_last;

endmodule
