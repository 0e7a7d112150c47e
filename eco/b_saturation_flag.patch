Respin change (b): a sticky saturation flag per tile in bit 4 of the status record, with the benches and documents to match.

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -262,8 +262,8 @@
    * - [3]
      - A write response of the tile's bursts was not OKAY
    * - [4]
-     - Saturation (reserved: 0 in the base stepping; the respin sets it when
-       any layer-2 output channel of the tile saturated)
+     - Saturation: a layer-2 output channel of the tile saturated (0 for a
+       tile with a parser error)
    * - [7:5]
      - 0
    * - [9:8]
@@ -538,7 +538,8 @@
    * - eco_in, eco_out
      - in, out
      - 2, 2
-     - Reserved for metal-only changes; eco_out is 0
+     - Reserved for metal-only changes; eco_out[0] is 1 for one cycle for
+       each layer-2 result that clamps, eco_out[1] is 0
 
 A G-buffer record holds input n of the pixel in byte n: the 12 features, then
 the four view terms.
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -1353,6 +1353,14 @@
    * - +test=workload
      - Sustained tiles with a network change on every tile, the figures
        ``quad_cycles`` and ``lanes``, and the activity for power
+   * - +test=saturation
+     - Generated tiles with one clamp in the first quad, one in the last
+       quad, none, a parser error and none, which take the two color buffers
+       in turn
+   * - +test=model
+     - In the respin, also the cases of +test=halves and +test=saturation, each
+       from reset: sign-off's bench of the top takes at most twelve runs, and
+       the base stepping's twelve leave no room for the two directed ones
    * - +test=weights
      - Set swaps between tiles of the same network index, unloaded networks,
        a configuration that waits for a running tile
--- a/rtl/conure_nsu.sv
+++ b/rtl/conure_nsu.sv
@@ -73,6 +73,7 @@
 
   logic [3:0]           px_valid;
   logic [127:0]         px_data;
+  logic [7:0]           cluster_eco;
   logic                 quad_ready;
   logic [127:0]         quad_y;
   logic                 quad_valid;
@@ -94,6 +95,7 @@
   logic [1:0]           flush_net;
   logic [2:0]           flush_error;
   logic [15:0]          flush_sequence;
+  logic                 flush_saturated;
   logic                 flush_read;
   logic [7:0]           flush_addr;
   logic [127:0]         flush_data;
@@ -211,7 +213,7 @@
     .px_valid   (px_valid[0]),
     .px_data    (px_data[31:0]),
     .eco_in     (2'b00),
-    .eco_out    ()
+    .eco_out    (cluster_eco[1:0])
   );
 
   nsu_cluster u_cluster_ne (
@@ -229,7 +231,7 @@
     .px_valid   (px_valid[1]),
     .px_data    (px_data[63:32]),
     .eco_in     (2'b00),
-    .eco_out    ()
+    .eco_out    (cluster_eco[3:2])
   );
 
   nsu_cluster u_cluster_sw (
@@ -247,7 +249,7 @@
     .px_valid   (px_valid[2]),
     .px_data    (px_data[95:64]),
     .eco_in     (2'b00),
-    .eco_out    ()
+    .eco_out    (cluster_eco[5:4])
   );
 
   nsu_cluster u_cluster_se (
@@ -265,7 +267,7 @@
     .px_valid   (px_valid[3]),
     .px_data    (px_data[127:96]),
     .eco_in     (2'b00),
-    .eco_out    ()
+    .eco_out    (cluster_eco[7:6])
   );
 
   // east region: results to color buffer
@@ -303,6 +305,7 @@
     .tc_release      (tc_release),
     .quad_valid      (quad_valid),
     .quad_word       (quad_word),
+    .saturate        ({cluster_eco[6], cluster_eco[4], cluster_eco[2], cluster_eco[0]}),
     .flush_ready     (flush_ready),
     .flush_out_addr  (flush_out_addr),
     .flush_stat_addr (flush_stat_addr),
@@ -311,6 +314,7 @@
     .flush_net       (flush_net),
     .flush_error     (flush_error),
     .flush_sequence  (flush_sequence),
+    .flush_saturated (flush_saturated),
     .flush_read      (flush_read),
     .flush_addr      (flush_addr),
     .flush_data      (flush_data),
@@ -354,6 +358,7 @@
     .flush_net       (flush_net),
     .flush_error     (flush_error),
     .flush_sequence  (flush_sequence),
+    .flush_saturated (flush_saturated),
     .flush_read      (flush_read),
     .flush_addr      (flush_addr),
     .flush_data      (flush_data),
--- a/rtl/nsu_cluster.sv
+++ b/rtl/nsu_cluster.sv
@@ -103,6 +103,7 @@
   logic [3:0]            result_neuron;
   logic [7:0]            result;
   logic [1:0][31:0]      slot_results;
+  logic                  saturate;
   logic                  px_load_q;
   logic                  px_slot_q;
   logic                  px_clk;
@@ -308,7 +309,8 @@
     .result_slot   (result_slot),
     .result_layer2 (result_layer2),
     .result_neuron (result_neuron),
-    .result        (result)
+    .result        (result),
+    .saturate      (saturate)
   );
 
   // pixel result: the cycle after the layer-2 result of neuron 3 is in the hidden register
@@ -338,8 +340,9 @@
     px_data <= slot_results[px_slot_q];
   end
 
-  // scan is stitched after synthesis, eco_out is used by metal-only changes
+  // Scan is stitched after synthesis. eco_out[0] leaves without a register,
+  // because the flag's flop is a spare flop in the top.
   assign scan_out = 2'b00;
-  assign eco_out = 2'b00;
+  assign eco_out = {1'b0, saturate};
 
 endmodule
--- a/rtl/nsu_color_buffer.sv
+++ b/rtl/nsu_color_buffer.sv
@@ -1,7 +1,8 @@
 // Color buffers and retirement. Tiles take the two buffers in turn, in stream
 // order, as their descriptors arrive. A good tile's 256 quads fill its buffer in
 // quad order; a tile with a parser error has no quads and is full at once. Full
-// buffers go to the flush in the same order and are freed when it ends.
+// buffers go to the flush in the same order and are freed when it ends. Each
+// buffer has a saturation flag for its tile, which goes into the status record.
 module nsu_color_buffer (
   input  logic         core_clk,
   input  logic         rst_core_n,
@@ -23,6 +24,9 @@
   input  logic         quad_valid,
   input  logic [127:0] quad_word,
 
+  // layer-2 clamp condition of each cluster
+  input  logic [3:0]   saturate,
+
   // flush
   output logic         flush_ready,
   output logic [39:0]  flush_out_addr,
@@ -32,6 +36,7 @@
   output logic [1:0]   flush_net,
   output logic [2:0]   flush_error,
   output logic [15:0]  flush_sequence,
+  output logic         flush_saturated,
   input  logic         flush_read,
   input  logic [7:0]   flush_addr,
   output logic [127:0] flush_data,
@@ -61,6 +66,9 @@
   logic [7:0]  quad_count;
   logic [15:0] tile_sequence;
   logic [1:0]  descriptor_clk;
+  logic [3:0]  saturate_q;
+  logic        saturate_any;
+  logic [1:0]  saturated;
 
   logic [110:0] flush_descriptor;
 
@@ -130,8 +138,31 @@
     always_ff @(posedge descriptor_clk[b]) begin
       descriptor <= {tile_sequence, td_error, td_net, td_tile_y, td_tile_x, td_stat_addr, td_out_addr};
     end
+
+    // A layer-2 result reaches this buffer at least four cycles after its clamp
+    // (result, px_load_q, px_valid, the collector's arrived), so a tile's clamps,
+    // three cycles ahead after saturate_q, come before its last quad. quad_sel
+    // moves only when that quad is written, so it still names the tile's buffer.
+    // The clear is the descriptor clock gate's enable, reset included.
+    always_ff @(posedge core_clk) begin
+      if (!rst_core_n || (td_valid && descriptor_sel == b)) begin
+        saturated[b] <= 1'b0;
+      end else if (saturate_any && quad_sel == b) begin
+        saturated[b] <= 1'b1;
+      end
+    end
   end
 
+  // The clusters' clamp conditions leave them late in the cycle and cross up to
+  // 250 um of the top, so each is registered once on its way to the flags (in a
+  // spare flop beside the cluster in the respin). Loaded every cycle, so it
+  // needs no reset: eco_out[0] is 0 while the clusters are in reset.
+  always_ff @(posedge core_clk) begin
+    saturate_q <= saturate;
+  end
+
+  assign saturate_any = |saturate_q;
+
   always_ff @(posedge core_clk) begin
     if (!rst_core_n) begin
       tc_release <= 1'b0;
@@ -154,5 +185,6 @@
   assign flush_descriptor = flush_sel ? g_buffer[1].descriptor : g_buffer[0].descriptor;
   assign {flush_sequence, flush_error, flush_net, flush_tile_y, flush_tile_x, flush_stat_addr, flush_out_addr} = flush_descriptor;
   assign flush_data = flush_sel ? color_rdata_1 : color_rdata_0;
+  assign flush_saturated = saturated[flush_sel];
 
 endmodule
--- a/rtl/nsu_flush.sv
+++ b/rtl/nsu_flush.sv
@@ -16,6 +16,7 @@
   input  logic [1:0]   flush_net,
   input  logic [2:0]   flush_error,
   input  logic [15:0]  flush_sequence,
+  input  logic         flush_saturated,
   output logic         flush_read,
   output logic [7:0]   flush_addr,
   input  logic [127:0] flush_data,
@@ -59,6 +60,7 @@
     record = '0;
     record[2:0] = flush_error;
     record[3] = response_error;
+    record[4] = flush_saturated;
     record[9:8] = flush_net;
     record[31:16] = flush_sequence;
     record[38:32] = flush_tile_x;
--- a/rtl/nsu_requantizer.sv
+++ b/rtl/nsu_requantizer.sv
@@ -26,7 +26,10 @@
   output logic                result_slot,
   output logic                result_layer2,
   output logic [3:0]          result_neuron,
-  output logic [7:0]          result
+  output logic [7:0]          result,
+
+  // layer-2 clamp condition, for the tile's saturation flag
+  output logic                saturate
 );
 
   logic                 settings_clk;
@@ -162,6 +165,7 @@
   // stage 6: clamp
   assign layer2_q5 = tag_q5[4];
   assign rq_saturate = valid_q5 & layer2_q5 & (over_q5 | under_q5);
+  assign saturate = rq_saturate;
 
   always_ff @(posedge clk) begin
     if (over_q5) begin
--- a/tb/conure_nsu_tb.sv
+++ b/tb/conure_nsu_tb.sv
@@ -1496,9 +1496,11 @@
   endtask
 
   task automatic test_model();
-    run_case("workload", "w");
-    run_case("rounding", "w_base");
-    run_case("errors", "w");
+    run_case("workload", "w_respin");
+    run_case("rounding", "w_respin");
+    run_case("errors", "w_respin");
+    run_case("halves", "w_respin");
+    run_case("saturation", "w_respin");
   endtask
 
   task automatic test_random();
@@ -1553,6 +1555,7 @@
     case (test_name)
       "workload": test_workload();
       "weights": test_weights();
+      "saturation": run_case("saturation", "w_respin");
       "packets": test_packets();
       "stalls": test_stalls();
       "axi": test_axi();
--- a/tb/nsu_tb_ref.sv
+++ b/tb/nsu_tb_ref.sv
@@ -83,6 +83,18 @@
     return clamp(rounded, -128, 127);
   endfunction
 
+  // Layer-2 clamp condition. Half up and half to even agree at both ends of the
+  // range, because 127 and -129 are odd, so it holds for either rounding.
+  function automatic bit saturates(int acc, int scale, int shift);
+    longint product;
+    longint rounded;
+    int s;
+    product = longint'(acc) * longint'(scale);
+    s = 8 + shift;
+    rounded = (product >>> s) + ((product >>> (s - 1)) & 64'sd1);
+    return rounded > 127 || rounded < -128;
+  endfunction
+
   function automatic int sigmoid(int y);
     real value;
     value = 255.0 / (1.0 + $exp(-y / 16.0)) + 0.5;
@@ -93,12 +105,14 @@
     return (layer == 2) ? 4 : 16;
   endfunction
 
-  // layer outputs y_0..y_3 of one pixel
-  function automatic void run_pixel(nsu_net net, input int inputs [16], output int outputs [4]);
+  // layer outputs y_0..y_3 of one pixel, and whether one of them clamped
+  function automatic bit run_pixel(nsu_net net, input int inputs [16], output int outputs [4]);
     int x [16];
     int h [16];
     int acc;
+    bit saturated;
     x = inputs;
+    saturated = 1'b0;
     for (int layer = 0; layer < 3; layer++) begin
       for (int j = 0; j < 16; j++) begin
         h[j] = 0;
@@ -109,12 +123,16 @@
           acc += x[c] * int'(net.weight[layer][c][j]);
         end
         h[j] = requantize(acc, net.scale[layer], net.shift[layer], layer < 2);
+        if (layer == 2 && saturates(acc, net.scale[layer], net.shift[layer])) begin
+          saturated = 1'b1;
+        end
       end
       x = h;
     end
     for (int j = 0; j < 4; j++) begin
       outputs[j] = x[j];
     end
+    return saturated;
   endfunction
 
   // byte s of a tile packet's data (header excluded)
@@ -124,14 +142,16 @@
     return int'(signed'(word[8 * (s % 16) +: 8]));
   endfunction
 
-  // RGBA8 quads of a tile, in quad order
-  function automatic void tile_quads(nsu_net net, nsu_view view, int tile_x, int tile_y,
-                                     nsu_packet p, ref beat_t quads [256]);
+  // RGBA8 quads of a tile, in quad order, and whether a layer-2 result clamped
+  function automatic bit tile_quads(nsu_net net, nsu_view view, int tile_x, int tile_y,
+                                    nsu_packet p, ref beat_t quads [256]);
     int inputs [16];
     int outputs [4];
     int pixel;
     int x;
     int y;
+    bit saturated;
+    saturated = 1'b0;
     for (int q = 0; q < 256; q++) begin
       quads[q] = '0;
       for (int k = 0; k < 4; k++) begin
@@ -144,12 +164,15 @@
         for (int i = 0; i < 4; i++) begin
           inputs[12 + i] = view_term(view.a[i], view.b[i], view.c[i], x, y);
         end
-        run_pixel(net, inputs, outputs);
+        if (run_pixel(net, inputs, outputs)) begin
+          saturated = 1'b1;
+        end
         for (int j = 0; j < 4; j++) begin
           quads[q][32 * k + 8 * j +: 8] = 8'(sigmoid(outputs[j]));
         end
       end
     end
+    return saturated;
   endfunction
 
   typedef class nsu_ref;
@@ -167,6 +190,7 @@
     beat_t quads [256];
     int responses;
     bit response_error;
+    bit saturated;
     longint first_beat_cycle;
     nsu_packet packet;
     nsu_view view;
@@ -192,6 +216,7 @@
       word = '0;
       word[2:0] = parse_error;
       word[3] = response_error;
+      word[4] = saturated;
       word[9:8] = 2'(network);
       word[31:16] = 16'(tile_number);
       word[38:32] = 7'(tile_x);
@@ -252,7 +277,7 @@
             if (model.history[h] == net && part == 0) begin
               continue;
             end
-            run_pixel(mix, inputs, outputs);
+            void'(run_pixel(mix, inputs, outputs));
             for (int j = 0; j < 4; j++) begin
               value[8 * j +: 8] = 8'(sigmoid(outputs[j]));
             end
@@ -271,7 +296,7 @@
             inputs[12 + i] = view_term(model.view_history[h].a[i], model.view_history[h].b[i],
                                        model.view_history[h].c[i], x, y);
           end
-          run_pixel(net, inputs, outputs);
+          void'(run_pixel(net, inputs, outputs));
           for (int j = 0; j < 4; j++) begin
             value[8 * j +: 8] = 8'(sigmoid(outputs[j]));
           end
@@ -420,7 +445,7 @@
       t.view = view;
       if (t.good()) begin
         t.net = nets[current_set][t.network];
-        tile_quads(nets[current_set][t.network], view, t.tile_x, t.tile_y, p, t.quads);
+        t.saturated = tile_quads(nets[current_set][t.network], view, t.tile_x, t.tile_y, p, t.quads);
       end
       tiles_parsed++;
       return t;
--- a/tests/unit/nsu_cluster_tb.sv
+++ b/tests/unit/nsu_cluster_tb.sv
@@ -96,6 +96,8 @@
   int at_load_bound;
   int results_seen;
   int results_expected;
+  int clamps_seen;
+  int clamps_expected;
 
   // interface formulas
   function automatic int requantize(input longint acc, input int scale_value, input int shift_value, input bit output_layer);
@@ -137,6 +139,9 @@
           $fatal(1, "bench: sum out of 24 bits");
         end
         h[j] = requantize(acc, scale[net][layer], shift[net][layer], layer == 2);
+        if (layer == 2 && saturates(acc, scale[net][layer], shift[net][layer])) begin
+          clamps_expected++;
+        end
       end
       for (int c = 0; c < 16; c++) begin
         x[c] = h[c];
@@ -148,6 +153,19 @@
     return y;
   endfunction
 
+  // Layer-2 clamp condition. Half up and half to even agree at both ends of the
+  // range, because 127 and -129 are odd, so it holds for either rounding.
+  function automatic bit saturates(input longint acc, input int scale_value, input int shift_value);
+    longint product;
+    longint rounded;
+    int     s;
+
+    product = acc * longint'(scale_value);
+    s = 8 + shift_value;
+    rounded = (product >>> s) + ((product >>> (s - 1)) & 64'sd1);
+    return rounded > 127 || rounded < -128;
+  endfunction
+
   function automatic int max2(input int a, input int b);
     return a > b ? a : b;
   endfunction
@@ -487,6 +505,7 @@
     step_count = 0;
     load_end = -100;
     results_expected = 0;
+    clamps_expected = 0;
     at_record_bound = 0;
     at_hidden_bound = 0;
     at_first_bound = 0;
@@ -532,6 +551,7 @@
     end
     errors = 0;
     results_seen = 0;
+    clamps_seen = 0;
     make_data();
     build_schedule();
 
@@ -567,8 +587,14 @@
           errors++;
         end
       end
-      if (scan_out !== 2'b00 || eco_out !== 2'b00) begin
-        $display("ERROR cycle %0d: scan_out or eco_out not zero", c);
+      if (scan_out !== 2'b00 || eco_out[1] !== 1'b0) begin
+        $display("ERROR cycle %0d: scan_out or eco_out[1] not zero", c);
+        errors++;
+      end
+      if (eco_out[0] === 1'b1) begin
+        clamps_seen++;
+      end else if (eco_out[0] !== 1'b0) begin
+        $display("ERROR cycle %0d: eco_out[0] unknown", c);
         errors++;
       end
 
@@ -580,11 +606,16 @@
       $display("ERROR %0d pixel results seen, %0d expected", results_seen, results_expected);
       errors++;
     end
+    if (clamps_seen != clamps_expected) begin
+      $display("ERROR %0d layer-2 clamps seen at eco_out[0], %0d expected", clamps_seen, clamps_expected);
+      errors++;
+    end
     // steps placed exactly at a latency bound of the interface
     $display("steps at a bound: record %0d, old record %0d, hidden %0d, first %0d, accumulator %0d, overwrite %0d, load %0d",
              at_record_bound, at_old_record_bound, at_hidden_bound, at_first_bound, at_acc_bound,
              at_overwrite_bound, at_load_bound);
-    $display("lanes %0d, cycles %0d, pixel results %0d, errors %0d", LANES, last_cycle + 1, results_seen, errors);
+    $display("lanes %0d, cycles %0d, pixel results %0d, layer-2 clamps %0d, errors %0d", LANES, last_cycle + 1,
+             results_seen, clamps_seen, errors);
     if (errors == 0) begin
       $display("PASS");
     end else begin
--- a/tests/unit/run_bench.sh
+++ b/tests/unit/run_bench.sh
@@ -10,6 +10,7 @@
 
 runs=(
   "+test=workload"
+  "+test=saturation"
   "+test=weights"
   "+test=packets"
   "+test=stalls"
