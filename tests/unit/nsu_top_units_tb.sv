// Unit testbench of the top's reset controller, AXI write master with its
// drain, and stream slice. A core-side generator writes tiles of 16 bursts and
// a one-beat record; an AXI slave model checks every beat and answers with
// random delays and errors. Core and fab resets of the minimum length are
// applied alone and together at random phases, some during a stalled wready.
`timescale 1ps / 100fs

module nsu_top_units_tb;

  localparam int CORE_PS = 909;
  localparam int FAB_PS = 1250;
  localparam int MIN_RESET_CYCLES = 16;
  localparam int EVENTS = 150;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  // 454 and 455 ps halves give the 909 ps period
  always begin
    #(CORE_PS / 2) core_clk = 1'b1;
    #(CORE_PS - CORE_PS / 2) core_clk = 1'b0;
  end
  always #(FAB_PS / 2) fab_clk = ~fab_clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // dut units
  logic rst_core_n;
  logic rst_fab_n;
  logic rst_xcore_n;
  logic rst_xfab_n;
  logic stream_open;
  logic axi_hold;
  logic axi_drain;
  logic axi_enable;
  logic drain_done;

  logic         aw_valid;
  logic         aw_ready;
  logic [35:0]  aw_addr;
  logic         aw_single;
  logic         w_valid;
  logic         w_ready;
  logic [127:0] w_data;
  logic         w_last;
  logic         b_valid;
  logic         b_error;

  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b0;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b0;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp = 2'b00;

  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;
  logic         st_valid;
  logic         st_ready;
  logic [127:0] st_data;
  logic         st_last;

  nsu_reset_ctrl u_reset_ctrl (
    .core_clk    (core_clk),
    .fab_clk     (fab_clk),
    .core_rst_n  (core_rst_n),
    .fab_rst_n   (fab_rst_n),
    .test_mode   (1'b0),
    .drain_done  (drain_done),
    .rst_core_n  (rst_core_n),
    .rst_fab_n   (rst_fab_n),
    .rst_xcore_n (rst_xcore_n),
    .rst_xfab_n  (rst_xfab_n),
    .stream_open (stream_open),
    .axi_hold    (axi_hold),
    .axi_drain   (axi_drain),
    .axi_enable  (axi_enable)
  );

  nsu_axi_master u_axi_master (
    .core_clk      (core_clk),
    .rst_xcore_n   (rst_xcore_n),
    .fab_clk       (fab_clk),
    .rst_xfab_n    (rst_xfab_n),
    .aw_valid      (aw_valid),
    .aw_ready      (aw_ready),
    .aw_addr       (aw_addr),
    .aw_single     (aw_single),
    .w_valid       (w_valid),
    .w_ready       (w_ready),
    .w_data        (w_data),
    .w_last        (w_last),
    .b_valid       (b_valid),
    .b_error       (b_error),
    .hold          (axi_hold),
    .drain         (axi_drain),
    .enable        (axi_enable),
    .drain_done    (drain_done),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bresp   (m_axi_bresp)
  );

  nsu_stream_slice u_stream_slice (
    .fab_clk       (fab_clk),
    .rst_fab_n     (rst_fab_n),
    .stream_open   (stream_open),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .st_valid      (st_valid),
    .st_ready      (st_ready),
    .st_data       (st_data),
    .st_last       (st_last)
  );

  // beat contents and response of a burst
  function automatic logic [127:0] pattern(input int unsigned id, input int unsigned beat);
    return {id, 24'h5a5a5a, beat[7:0], ~id, 32'h1234_5678 ^ id};
  endfunction

  function automatic logic response_error(input int unsigned id);
    return (id % 5) == 3;
  endfunction

  // core side: a tile is 16 bursts whose addresses may run ahead, then a
  // one-beat record sent once all 16 responses are back
  int unsigned next_base = 1;
  int unsigned base;
  logic        record_phase;
  int          aw_sent;
  int          w_sent;
  int          b_seen;
  logic        record_aw_sent;
  logic        record_w_sent;
  logic        aw_gap;
  logic        w_gap;
  int unsigned b_expect [$];
  int          bursts_written = 0;
  int          core_pushes_after_release = 0;
  logic        core_was_reset = 1'b0;

  assign aw_valid = ~aw_gap & rst_core_n & (record_phase ? ~record_aw_sent : (aw_sent < 16));
  assign aw_single = record_phase;
  assign aw_addr = record_phase ? 36'(base + 16) : 36'(base + aw_sent);
  assign w_valid = ~w_gap & rst_core_n & (record_phase ? ~record_w_sent : (w_sent < 256));
  assign w_data = record_phase ? pattern(base + 16, 0) : pattern(base + w_sent / 16, w_sent % 16);
  assign w_last = record_phase | (w_sent % 16 == 15);

  always @(posedge core_clk) begin
    aw_gap <= ($urandom % 4) == 0;
    w_gap <= ($urandom % 3) == 0;
    if (!rst_core_n) begin
      record_phase <= 1'b0;
      aw_sent <= 0;
      w_sent <= 0;
      b_seen <= 0;
      record_aw_sent <= 1'b0;
      record_w_sent <= 1'b0;
      base = next_base;
      next_base += 17;
      b_expect.delete();
      core_was_reset <= 1'b1;
    end else begin
      if (core_was_reset && (aw_valid || w_valid)) begin
        core_pushes_after_release++;
      end
      core_was_reset <= 1'b0;
      if (aw_valid && aw_ready) begin
        b_expect.push_back(32'(aw_addr));
        if (record_phase) begin
          record_aw_sent <= 1'b1;
        end else begin
          aw_sent <= aw_sent + 1;
        end
      end
      if (w_valid && w_ready) begin
        if (record_phase) begin
          record_w_sent <= 1'b1;
        end else begin
          w_sent <= w_sent + 1;
        end
      end
      if (b_valid) begin
        if (b_expect.size() == 0) begin
          fail("write response with no burst outstanding on the core side");
        end else begin
          if (b_error != response_error(b_expect[0])) begin
            fail($sformatf("response error %0d for burst %0d", b_error, b_expect[0]));
          end
          void'(b_expect.pop_front());
          bursts_written++;
        end
        if (record_phase) begin
          record_phase <= 1'b0;
          aw_sent <= 0;
          w_sent <= 0;
          b_seen <= 0;
          record_aw_sent <= 1'b0;
          record_w_sent <= 1'b0;
          base = next_base;
          next_base += 17;
        end else if (b_seen == 15) begin
          record_phase <= 1'b1;
        end else begin
          b_seen <= b_seen + 1;
        end
      end
    end
  end

  // AXI slave: bursts are numbered as their AWVALID rises; write data and
  // responses follow that order
  int unsigned burst_id [int];
  int          burst_len [int];
  logic        burst_aw_done [int];
  int          raised = 0;
  int          aw_done_count = 0;
  int          w_done_count = 0;
  int          b_done_count = 0;
  int          beat = 0;
  logic        filler_started = 1'b0;
  logic        aw_recorded = 1'b0;
  logic        aw_waiting = 1'b0;
  logic [39:0] aw_waiting_addr;
  logic [7:0]  aw_waiting_len;
  logic        w_waiting = 1'b0;
  logic [128:0] w_waiting_beat;
  int          b_delay = 0;
  int          stall_cycles = 0;
  int          aw_stall_cycles = 0;
  int          filler_beats = 0;
  int          fab_low_cycles = 0;

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_low_cycles <= fab_low_cycles + 1;
    end else begin
      fab_low_cycles <= 0;
    end
    if (fab_low_cycles > 0) begin
      if (m_axi_awvalid || m_axi_wvalid || m_axi_bready || s_axis_tready) begin
        fail("AXI valid, bready or tready high in a fab reset");
      end
    end
  end

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      burst_id.delete();
      burst_len.delete();
      burst_aw_done.delete();
      raised = 0;
      aw_done_count = 0;
      w_done_count = 0;
      b_done_count = 0;
      beat = 0;
      filler_started <= 1'b0;
      aw_recorded = 1'b0;
      aw_waiting <= 1'b0;
      w_waiting <= 1'b0;
      m_axi_bvalid <= 1'b0;
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
    end else begin
      // handshakes stay put once offered
      if (aw_waiting && (!m_axi_awvalid || m_axi_awaddr != aw_waiting_addr || m_axi_awlen != aw_waiting_len)) begin
        fail("AWVALID or its address dropped before AWREADY");
      end
      if (w_waiting && (!m_axi_wvalid || {m_axi_wdata, m_axi_wlast} != w_waiting_beat)) begin
        fail("WVALID or its beat dropped before WREADY");
      end
      aw_waiting <= m_axi_awvalid & ~m_axi_awready;
      aw_waiting_addr <= m_axi_awaddr;
      aw_waiting_len <= m_axi_awlen;
      w_waiting <= m_axi_wvalid & ~m_axi_wready;
      w_waiting_beat <= {m_axi_wdata, m_axi_wlast};

      // write address
      if (m_axi_awvalid && !aw_recorded) begin
        if (m_axi_awlen != 8'd15 && m_axi_awlen != 8'd0) begin
          fail($sformatf("AWLEN %0d", m_axi_awlen));
        end
        if (m_axi_awaddr[3:0] != 4'h0) begin
          fail("AWADDR not 16-byte aligned");
        end
        burst_id[raised] = 32'(m_axi_awaddr[39:4]);
        burst_len[raised] = int'(m_axi_awlen);
        burst_aw_done[raised] = 1'b0;
        raised++;
        aw_recorded = 1'b1;
      end
      if (m_axi_awvalid && m_axi_awready) begin
        burst_aw_done[aw_done_count] = 1'b1;
        aw_done_count++;
        aw_recorded = 1'b0;
      end

      // write data
      if (m_axi_wvalid && m_axi_wready) begin
        if (w_done_count >= raised) begin
          fail("write beat for a burst whose AWVALID was not raised");
        end else begin
          if (m_axi_wlast != (beat == burst_len[w_done_count])) begin
            fail($sformatf("WLAST %0d on beat %0d of burst %0d", m_axi_wlast, beat, burst_id[w_done_count]));
          end
          if (m_axi_wstrb == 16'hffff && !filler_started) begin
            if (m_axi_wdata != pattern(burst_id[w_done_count], beat)) begin
              fail($sformatf("data of beat %0d of burst %0d", beat, burst_id[w_done_count]));
            end
          end else if (m_axi_wstrb == 16'h0000 && m_axi_wdata == '0 && axi_drain) begin
            filler_started <= 1'b1;
            filler_beats++;
          end else begin
            fail($sformatf("bad strobe or filler on beat %0d of burst %0d", beat, burst_id[w_done_count]));
          end
          if (m_axi_wlast) begin
            beat = 0;
            filler_started <= 1'b0;
            w_done_count++;
          end else begin
            beat++;
          end
        end
      end

      // responses in order, after the address and the last beat
      if (m_axi_bvalid && m_axi_bready) begin
        m_axi_bvalid <= 1'b0;
        b_done_count++;
        b_delay = $urandom % 12;
      end else if (!m_axi_bvalid && b_done_count < w_done_count && burst_aw_done[b_done_count]) begin
        if (b_delay == 0) begin
          m_axi_bvalid <= 1'b1;
          m_axi_bresp <= response_error(burst_id[b_done_count]) ? 2'b10 : 2'b00;
        end else begin
          b_delay--;
        end
      end

      if (stall_cycles > 0) begin
        stall_cycles--;
        m_axi_wready <= 1'b0;
      end else begin
        m_axi_wready <= ($urandom % 4) != 0;
      end
      if (aw_stall_cycles > 0) begin
        aw_stall_cycles--;
        m_axi_awready <= 1'b0;
      end else begin
        m_axi_awready <= ($urandom % 3) != 0;
      end
    end
  end

  // the core leaves reset only when every raised burst has had its response
  logic core_running_seen = 1'b0;

  always @(posedge core_clk) begin
    core_running_seen <= rst_core_n;
    if (rst_core_n && !core_running_seen) begin
      if (b_done_count != raised) begin
        fail($sformatf("core released with %0d raised bursts unanswered", raised - b_done_count));
      end
    end
  end

  // sampled off the clock edges, since the pins move at any time
  always @(negedge core_clk) begin
    #1;
    if (rst_core_n && (!core_rst_n || !fab_rst_n)) begin
      fail("core domain out of reset while a reset pin is low");
    end
  end

  // stream: numbered packets of 1 to 8 beats; beat n of packet p is {p, n, length}
  int unsigned send_packet = 0;
  int          send_beat = 0;
  int          send_length = 1;
  int unsigned receive_packet = 0;
  int          receive_beat = 0;
  logic        receive_resync = 1'b1;
  int          packets_received = 0;
  int          packets_lost = 0;
  logic        st_gap;

  assign st_ready = rst_xfab_n & ~st_gap;

  always @(posedge fab_clk) begin
    st_gap <= ($urandom % 5) == 0;
    if (!fab_rst_n) begin
      s_axis_tvalid <= 1'b0;
      send_beat = 0;
      send_length = 1 + $urandom % 8;
      send_packet++;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        if (send_beat == send_length - 1) begin
          send_beat = 0;
          send_length = 1 + $urandom % 8;
          send_packet++;
        end else begin
          send_beat++;
        end
      end
      if (!s_axis_tvalid || s_axis_tready) begin
        s_axis_tvalid <= ($urandom % 6) != 0;
      end
    end
    s_axis_tdata <= {96'(send_packet), 16'(send_beat), 16'(send_length)};
    s_axis_tlast <= (send_beat == send_length - 1);
  end

  always @(posedge fab_clk) begin
    if (!rst_xfab_n) begin
      receive_resync = 1'b1;
    end else if (st_valid && st_ready) begin
      if (receive_resync || st_data[31:16] == 16'd0) begin
        if (st_data[31:16] != 16'd0) begin
          fail($sformatf("packet %0d starts at beat %0d", st_data[127:32], st_data[31:16]));
        end else if (!receive_resync && st_data[127:32] != 96'(receive_packet + 1)) begin
          fail($sformatf("packet %0d follows %0d with no reset between", st_data[127:32], receive_packet));
        end
        if (receive_resync && st_data[127:32] <= 96'(receive_packet) && packets_received > 0) begin
          fail("old packet after a reset");
        end
        receive_packet = 32'(st_data[127:32]);
        receive_beat = 0;
        receive_resync = 1'b0;
      end else if (st_data[127:32] != 96'(receive_packet) || st_data[31:16] != 16'(receive_beat + 1)) begin
        fail($sformatf("beat %0d of packet %0d out of order", st_data[31:16], st_data[127:32]));
      end else begin
        receive_beat++;
      end
      if (st_last != (st_data[31:16] == st_data[15:0] - 16'd1)) begin
        fail("st_last on the wrong beat");
      end
      if (st_last) begin
        packets_received++;
      end
    end
  end

  // crossing resets and the sequence state
  int crossing_resets = 0;
  logic xfab_seen = 1'b0;

  always @(posedge fab_clk) begin
    xfab_seen <= rst_xfab_n;
    if (xfab_seen && !rst_xfab_n) begin
      crossing_resets++;
    end
  end

  always @(posedge rst_xfab_n) begin
    if (rst_xcore_n) begin
      fail("fab half of the crossings released with the core half not in reset");
    end
  end

  // Once the fab side has had time to see a core reset, tready is low, no new
  // AWVALID rises and bready stays high until the core is released.
  int   core_low_cycles = 0;
  logic awvalid_seen = 1'b0;

  always @(posedge fab_clk) begin
    awvalid_seen <= m_axi_awvalid & ~m_axi_awready;
    if (rst_core_n) begin
      core_low_cycles <= 0;
    end else begin
      core_low_cycles <= core_low_cycles + 1;
    end
    if (core_low_cycles > 4 && s_axis_tready) begin
      fail("tready high with the core domain in reset");
    end
    if (core_low_cycles > 4 && fab_rst_n && rst_fab_n) begin
      if (m_axi_awvalid && !awvalid_seen) begin
        fail("AWVALID raised after a core reset was seen");
      end
      if (axi_drain && !m_axi_bready) begin
        fail("bready low in a drain");
      end
    end
  end

  // reset events at random phases
  task automatic wait_running(input int limit);
    int cycles = 0;
    while (!(stream_open && rst_core_n) && cycles < limit) begin
      @(posedge fab_clk);
      cycles++;
    end
    if (cycles >= limit) begin
      fail("unit did not leave reset");
    end
  endtask

  initial begin
    int kind;
    int length;
    int expected_resets;
    int long_stalls = 0;
    int pulses_core = 0;
    int pulses_fab = 0;
    int pulses_both = 0;

    repeat (MIN_RESET_CYCLES) @(posedge fab_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    wait_running(200);
    if (crossing_resets != 0) begin
      fail("crossing reset after the first release");
    end
    expected_resets = 0;

    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      repeat (100 + $urandom % 1500) @(posedge fab_clk);
      // pins move half a picosecond off every clock edge, so that the bench
      // itself has no race between a pin and an edge
      #($urandom % FAB_PS + 0.5);
      kind = $urandom % 4;
      // a core reset with write addresses queued behind a stalled AWREADY
      if (kind == 3) begin
        for (int wait_cycles = 0; wait_cycles < 5000; wait_cycles++) begin
          @(posedge fab_clk);
          if (u_axi_master.aw_fifo_valid && m_axi_awvalid) begin
            break;
          end
        end
        aw_stall_cycles = 100;
        #(FAB_PS * 3 + 0.5);
      end
      length = MIN_RESET_CYCLES * FAB_PS + (($urandom % 4 == 0) ? $urandom % (20 * FAB_PS) : 0);
      case ($urandom % 4)
        0: begin
          stall_cycles = 200;
          long_stalls++;
        end
        1: begin
          aw_stall_cycles = 200;
          long_stalls++;
        end
        default: begin
        end
      endcase
      case (kind)
        0, 3: begin
          core_rst_n = 1'b0;
          #(length);
          core_rst_n = 1'b1;
          pulses_core++;
        end
        1: begin
          fab_rst_n = 1'b0;
          #(length);
          fab_rst_n = 1'b1;
          pulses_fab++;
        end
        default: begin
          core_rst_n = 1'b0;
          #($urandom % (4 * FAB_PS));
          fab_rst_n = 1'b0;
          #(length);
          fab_rst_n = 1'b1;
          #($urandom % (4 * FAB_PS));
          core_rst_n = 1'b1;
          pulses_both++;
        end
      endcase
      expected_resets++;
      wait_running(2000);
      if (crossing_resets != expected_resets) begin
        fail($sformatf("%0d crossing resets after %0d reset pulses", crossing_resets, expected_resets));
        expected_resets = crossing_resets;
      end
    end

    repeat (2000) @(posedge fab_clk);
    $display("core pulses %0d, fab pulses %0d, both %0d, stalls %0d", pulses_core, pulses_fab, pulses_both, long_stalls);
    $display("bursts answered %0d, filler beats %0d, packets %0d, first-cycle pushes %0d",
             bursts_written, filler_beats, packets_received, core_pushes_after_release);
    if (bursts_written < 500 || filler_beats == 0 || packets_received < 1000) begin
      fail("too little traffic to judge");
    end
    if (core_pushes_after_release < EVENTS / 2) begin
      fail("too few pushes in the first cycle after a core release");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
