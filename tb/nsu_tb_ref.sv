// Packet builders and the reference function of Conure-NSU, from its interface specification
`timescale 1ns/1ps
package nsu_tb_ref;

  typedef logic [127:0] beat_t;

  localparam int TILE_BEATS = 769;
  localparam int CONFIG_FIXED_BEATS = 3;
  localparam int NET_WORDS = 58;
  localparam int RECORD_BURST = 16;

  function automatic beat_t noise_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int clamp(longint value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return int'(value);
  endfunction

  function automatic int random_signed(int bits);
    int value;
    value = int'($urandom_range(0, (1 << bits) - 1));
    return value - (1 << (bits - 1));
  endfunction

  // within 16 of either end of the signed range
  function automatic int extreme_signed(int bits);
    int offset;
    offset = int'($urandom_range(0, 15));
    if ($urandom_range(0, 1) == 1) begin
      return (1 << (bits - 1)) - 1 - offset;
    end
    return offset - (1 << (bits - 1));
  endfunction

  // one network: weight[layer][input][neuron]
  class nsu_net;
    byte weight [3][16][16];
    int bias [3][16];
    int scale [3];
    int shift [3];
  endclass

  // view registers: t_i = clamp(floor((A X + B Y + C) / 256))
  class nsu_view;
    int a [4];
    int b [4];
    int c [4];
  endclass

  class nsu_packet;
    beat_t beats [$];
    string name;
    int number;
    int epoch;
    bit lost;
  endclass

  // function of one pixel

  function automatic int view_term(int a, int b, int c, int x, int y);
    longint sum;
    sum = longint'(a) * x + longint'(b) * y + c;
    return clamp(sum >>> 8, -128, 127);
  endfunction

  function automatic int requantize(int acc, int scale, int shift, bit hidden);
    longint product;
    longint rounded;
    int s;
    product = longint'(acc) * longint'(scale);
    s = 8 + shift;
    rounded = (product >>> s) + ((product >>> (s - 1)) & 64'sd1);
    if (hidden) begin
      return clamp(rounded, 0, 127);
    end
    return clamp(rounded, -128, 127);
  endfunction

  function automatic int sigmoid(int y);
    real value;
    value = 255.0 / (1.0 + $exp(-y / 16.0)) + 0.5;
    return int'($floor(value));
  endfunction

  function automatic int layer_neurons(int layer);
    return (layer == 2) ? 4 : 16;
  endfunction

  // layer outputs y_0..y_3 of one pixel
  function automatic void run_pixel(nsu_net net, input int inputs [16], output int outputs [4]);
    int x [16];
    int h [16];
    int acc;
    x = inputs;
    for (int layer = 0; layer < 3; layer++) begin
      for (int j = 0; j < 16; j++) begin
        h[j] = 0;
      end
      for (int j = 0; j < layer_neurons(layer); j++) begin
        acc = net.bias[layer][j];
        for (int c = 0; c < 16; c++) begin
          acc += x[c] * int'(net.weight[layer][c][j]);
        end
        h[j] = requantize(acc, net.scale[layer], net.shift[layer], layer < 2);
      end
      x = h;
    end
    for (int j = 0; j < 4; j++) begin
      outputs[j] = x[j];
    end
  endfunction

  // byte s of a tile packet's data (header excluded)
  function automatic int data_byte(nsu_packet p, int s);
    beat_t word;
    word = p.beats[1 + s / 16];
    return int'(signed'(word[8 * (s % 16) +: 8]));
  endfunction

  // RGBA8 quads of a tile, in quad order
  function automatic void tile_quads(nsu_net net, nsu_view view, int tile_x, int tile_y,
                                     nsu_packet p, ref beat_t quads [256]);
    int inputs [16];
    int outputs [4];
    int pixel;
    int x;
    int y;
    for (int q = 0; q < 256; q++) begin
      quads[q] = '0;
      for (int k = 0; k < 4; k++) begin
        pixel = 4 * q + k;
        x = 32 * tile_x + 2 * (q % 16) + k % 2;
        y = 32 * tile_y + 2 * (q / 16) + k / 2;
        for (int f = 0; f < 12; f++) begin
          inputs[f] = data_byte(p, 12 * pixel + f);
        end
        for (int i = 0; i < 4; i++) begin
          inputs[12 + i] = view_term(view.a[i], view.b[i], view.c[i], x, y);
        end
        run_pixel(net, inputs, outputs);
        for (int j = 0; j < 4; j++) begin
          quads[q][32 * k + 8 * j +: 8] = 8'(sigmoid(outputs[j]));
        end
      end
    end
  endfunction

  typedef class nsu_ref;

  // expected output of one tile packet
  class nsu_tile;
    int tile_number;
    int network;
    int weight_set;
    int tile_x;
    int tile_y;
    logic [39:0] out_addr;
    logic [35:0] stat_addr;
    logic [2:0] parse_error;
    beat_t quads [256];
    int responses;
    bit response_error;
    longint first_beat_cycle;
    nsu_packet packet;
    nsu_view view;
    nsu_net net;

    function bit good();
      return parse_error == 3'b000;
    endfunction

    function int first_burst();
      return good() ? 0 : RECORD_BURST;
    endfunction

    function logic [39:0] burst_address(int burst);
      if (burst == RECORD_BURST) begin
        return {stat_addr, 4'h0};
      end
      return out_addr + 40'(256 * burst);
    endfunction

    function beat_t record();
      beat_t word;
      word = '0;
      word[2:0] = parse_error;
      word[3] = response_error;
      word[9:8] = 2'(network);
      word[31:16] = 16'(tile_number);
      word[38:32] = 7'(tile_x);
      word[46:40] = 7'(tile_y);
      word[103:64] = out_addr;
      word[127] = 1'b1;
      return word;
    endfunction

    // Which networks, or mixes of the tile's network with another one layer by layer,
    // give the bytes that came for one pixel of a quad.
    function string diagnose(int q, beat_t got, nsu_ref model);
      string text;
      int inputs [16];
      int outputs [4];
      int pixel;
      int x;
      int y;
      int found;
      logic [31:0] value;
      nsu_net mix;
      text = "";
      if (net == null) begin
        return text;
      end
      for (int k = 0; k < 4; k++) begin
        if (got[32 * k +: 32] === quads[q][32 * k +: 32]) begin
          continue;
        end
        pixel = 4 * q + k;
        x = 32 * tile_x + 2 * (q % 16) + k % 2;
        y = 32 * tile_y + 2 * (q / 16) + k / 2;
        for (int f = 0; f < 12; f++) begin
          inputs[f] = data_byte(packet, 12 * pixel + f);
        end
        for (int i = 0; i < 4; i++) begin
          inputs[12 + i] = view_term(view.a[i], view.b[i], view.c[i], x, y);
        end
        found = 0;
        for (int h = 0; h < model.history.size() && found < 3; h++) begin
          for (int part = 0; part < 9 && found < 3; part++) begin
            mix = new;
            mix.weight = net.weight;
            mix.bias = net.bias;
            mix.scale = net.scale;
            mix.shift = net.shift;
            // part 0: whole network; 1-3: biases and scale of layer part-1; 4-6: weights of layer part-4
            for (int layer = 0; layer < 3; layer++) begin
              if (part == 0 || part == layer + 1 || part == 7) begin
                mix.bias[layer] = model.history[h].bias[layer];
                mix.scale[layer] = model.history[h].scale[layer];
                mix.shift[layer] = model.history[h].shift[layer];
              end
              if (part == 0 || part == layer + 4 || part == 8) begin
                mix.weight[layer] = model.history[h].weight[layer];
              end
            end
            if (model.history[h] == net && part == 0) begin
              continue;
            end
            run_pixel(mix, inputs, outputs);
            for (int j = 0; j < 4; j++) begin
              value[8 * j +: 8] = 8'(sigmoid(outputs[j]));
            end
            if (value === got[32 * k +: 32]) begin
              found++;
              text = {text, $sformatf(" position %0d matches %s of %s;", k,
                     (part == 0) ? "all layers" : (part < 4) ? $sformatf("layer %0d biases and scale", part - 1)
                     : (part < 7) ? $sformatf("layer %0d weights", part - 4) : (part == 7) ? "all biases and scales"
                     : "all weights",
                     model.history_name[h])};
            end
          end
        end
        for (int h = 0; h < model.view_history.size() && found < 3; h++) begin
          for (int i = 0; i < 4; i++) begin
            inputs[12 + i] = view_term(model.view_history[h].a[i], model.view_history[h].b[i],
                                       model.view_history[h].c[i], x, y);
          end
          run_pixel(net, inputs, outputs);
          for (int j = 0; j < 4; j++) begin
            value[8 * j +: 8] = 8'(sigmoid(outputs[j]));
          end
          if (value === got[32 * k +: 32] && model.view_history[h] != view) begin
            found++;
            text = {text, $sformatf(" position %0d matches the %s;", k, model.view_history_name[h])};
          end
        end
        if (found == 0) begin
          text = {text, $sformatf(" position %0d matches no loaded network;", k)};
        end
      end
      return text;
    endfunction
  endclass

  // stream parser and weight sets, as seen at the ports
  class nsu_ref;
    nsu_net nets [2][4];
    bit loaded [2][4];
    nsu_view view;
    int current_set;
    bit config_seen;
    int tile_sequence;
    int tiles_parsed;
    int configs_loaded;
    nsu_net history [$];
    string history_name [$];
    nsu_view view_history [$];
    string view_history_name [$];

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < 2; s++) begin
        for (int n = 0; n < 4; n++) begin
          loaded[s][n] = 1'b0;
          nets[s][n] = null;
        end
      end
      view = new;
      current_set = 0;
      config_seen = 1'b0;
      tile_sequence = 0;
    endfunction

    static function nsu_net decode_net(nsu_packet p, int first);
      nsu_net net;
      beat_t word;
      int index;
      net = new;
      for (int layer = 0; layer < 3; layer++) begin
        for (int c = 0; c < 16; c++) begin
          word = p.beats[first + 16 * layer + c];
          for (int j = 0; j < 16; j++) begin
            net.weight[layer][c][j] = (j < layer_neurons(layer)) ? byte'(word[8 * j +: 8]) : 8'sd0;
          end
        end
      end
      for (int layer = 0; layer < 3; layer++) begin
        for (int j = 0; j < 16; j++) begin
          net.bias[layer][j] = 0;
        end
      end
      for (int m = 0; m < 9; m++) begin
        word = p.beats[first + 48 + m];
        for (int k = 0; k < 4; k++) begin
          index = 4 * m + k;
          net.bias[index / 16][index % 16] = int'(signed'(word[32 * k +: 20]));
        end
      end
      word = p.beats[first + 57];
      for (int layer = 0; layer < 3; layer++) begin
        net.scale[layer] = int'(word[32 * layer +: 16]);
        net.shift[layer] = int'(word[32 * layer + 16 +: 5]);
      end
      return net;
    endfunction

    function void configuration(nsu_packet p);
      int mask;
      int target;
      int length;
      int first;
      mask = int'(p.beats[0][11:8]);
      target = 1 - current_set;
      config_seen = 1'b1;
      for (int n = 0; n < 4; n++) begin
        loaded[target][n] = 1'b0;
      end
      length = CONFIG_FIXED_BEATS + NET_WORDS * $countones(mask);
      if (p.beats.size() != length) begin
        return;
      end
      view = new;
      for (int i = 0; i < 4; i++) begin
        beat_t word;
        logic [63:0] slot;
        word = p.beats[1 + i / 2];
        slot = word[64 * (i % 2) +: 64];
        view.a[i] = int'(signed'(slot[15:0]));
        view.b[i] = int'(signed'(slot[31:16]));
        view.c[i] = int'(signed'(slot[55:32]));
      end
      view_history.push_back(view);
      view_history_name.push_back($sformatf("view of packet %0d", p.number));
      first = CONFIG_FIXED_BEATS;
      for (int n = 0; n < 4; n++) begin
        if (mask[n]) begin
          nets[target][n] = decode_net(p, first);
          history.push_back(nets[target][n]);
          history_name.push_back($sformatf("set %0d network %0d of packet %0d", target, n, p.number));
          loaded[target][n] = 1'b1;
          first += NET_WORDS;
        end
      end
      configs_loaded++;
    endfunction

    function nsu_tile tile(nsu_packet p);
      nsu_tile t;
      beat_t header;
      header = p.beats[0];
      t = new;
      if (config_seen) begin
        current_set = 1 - current_set;
        config_seen = 1'b0;
      end
      t.tile_number = tile_sequence;
      tile_sequence = (tile_sequence + 1) % 65536;
      t.weight_set = current_set;
      t.network = int'(header[5:4]);
      t.tile_x = int'(header[14:8]);
      t.tile_y = int'(header[22:16]);
      t.out_addr = header[63:24];
      t.stat_addr = header[99:64];
      t.parse_error[0] = p.beats.size() != TILE_BEATS;
      t.parse_error[1] = !loaded[current_set][t.network];
      t.parse_error[2] = t.out_addr[11:0] != 12'h000;
      t.responses = 0;
      t.response_error = 1'b0;
      t.first_beat_cycle = -1;
      t.packet = p;
      t.view = view;
      if (t.good()) begin
        t.net = nets[current_set][t.network];
        tile_quads(nets[current_set][t.network], view, t.tile_x, t.tile_y, p, t.quads);
      end
      tiles_parsed++;
      return t;
    endfunction

    // returns the tile's expectation, or null for a packet that writes nothing
    function nsu_tile packet(nsu_packet p);
      case (p.beats[0][3:0])
        4'h1: return tile(p);
        4'h2: configuration(p);
        default: ;
      endcase
      return null;
    endfunction
  endclass

  // stimulus

  class nsu_gen;
    nsu_net nets [4];
    nsu_view view;
    int packets;

    function new();
      view = new;
      for (int n = 0; n < 4; n++) begin
        nets[n] = random_net(0);
      end
    endfunction

    // Style 0 picks each layer's shift from sample inputs, so that most outputs are
    // neither zero nor clamped. Style 1 mixes in extreme scales, shifts and biases.
    // Style 2 has small weights and biases and shifts 0 to 3 with a fitted scale, so
    // that the low product bits decide the rounding.
    static function nsu_net random_net(int style);
      nsu_net net;
      int samples [16][16];
      int next [16][16];
      int acc;
      longint peak;
      int target;
      int choice;
      net = new;
      for (int s = 0; s < 16; s++) begin
        for (int c = 0; c < 16; c++) begin
          samples[s][c] = random_signed(8);
        end
      end
      for (int layer = 0; layer < 3; layer++) begin
        for (int c = 0; c < 16; c++) begin
          for (int j = 0; j < 16; j++) begin
            net.weight[layer][c][j] = (j < layer_neurons(layer)) ? byte'(random_signed((style == 2) ? 4 : 8)) : 8'sd0;
          end
        end
        for (int j = 0; j < 16; j++) begin
          net.bias[layer][j] = (j < layer_neurons(layer)) ? random_signed((style == 1) ? 20 : (style == 2) ? 10 : 15) : 0;
        end
        net.scale[layer] = int'($urandom_range(256, 65535));
        peak = 1;
        for (int s = 0; s < 16; s++) begin
          for (int j = 0; j < layer_neurons(layer); j++) begin
            acc = net.bias[layer][j];
            for (int c = 0; c < 16; c++) begin
              acc += samples[s][c] * int'(net.weight[layer][c][j]);
            end
            if (acc < 0) begin
              acc = -acc;
            end
            if (acc > peak) begin
              peak = acc;
            end
          end
        end
        target = (layer == 2) ? 110 : 150;
        net.shift[layer] = 0;
        while (net.shift[layer] < 31 && ((peak * net.scale[layer]) >>> (8 + net.shift[layer])) > target) begin
          net.shift[layer]++;
        end
        if (style == 2) begin
          net.shift[layer] = int'($urandom_range(0, 3));
          net.scale[layer] = clamp((longint'(target) << (8 + net.shift[layer])) / peak, 1, 65535);
        end
        if (style == 1) begin
          choice = int'($urandom_range(0, 5));
          case (choice)
            0: begin
              net.scale[layer] = 65535;
              net.shift[layer] = 0;
            end
            1: net.scale[layer] = 0;
            2: begin
              net.scale[layer] = 1;
              net.shift[layer] = 0;
            end
            3: begin
              net.scale[layer] = 65535;
              net.shift[layer] = 31;
            end
            default: ;
          endcase
        end
        for (int s = 0; s < 16; s++) begin
          for (int j = 0; j < 16; j++) begin
            next[s][j] = 0;
          end
          for (int j = 0; j < layer_neurons(layer); j++) begin
            acc = net.bias[layer][j];
            for (int c = 0; c < 16; c++) begin
              acc += samples[s][c] * int'(net.weight[layer][c][j]);
            end
            next[s][j] = requantize(acc, net.scale[layer], net.shift[layer], 1'b1);
          end
        end
        samples = next;
      end
      return net;
    endfunction

    // Small coefficients give view terms that vary across a tile, large ones clamp.
    // Extreme ones, near the ends of their ranges, reach the top bits of the sum.
    function void random_view();
      int style;
      for (int i = 0; i < 4; i++) begin
        style = int'($urandom_range(0, 3));
        if (style == 0) begin
          view.a[i] = random_signed(16);
          view.b[i] = random_signed(16);
          view.c[i] = random_signed(24);
        end else if (style == 1) begin
          view.a[i] = extreme_signed(16);
          view.b[i] = extreme_signed(16);
          view.c[i] = extreme_signed(24);
        end else begin
          view.a[i] = random_signed(7);
          view.b[i] = random_signed(7);
          view.c[i] = random_signed(17);
        end
      end
    endfunction

    function nsu_packet new_packet(string name);
      nsu_packet p;
      p = new;
      p.name = name;
      p.number = packets;
      p.lost = 1'b0;
      p.epoch = -1;
      packets++;
      return p;
    endfunction

    static function void net_words(nsu_net net, nsu_packet p);
      beat_t word;
      int index;
      for (int layer = 0; layer < 3; layer++) begin
        for (int c = 0; c < 16; c++) begin
          word = noise_beat();
          for (int j = 0; j < layer_neurons(layer); j++) begin
            word[8 * j +: 8] = net.weight[layer][c][j];
          end
          p.beats.push_back(word);
        end
      end
      for (int m = 0; m < 9; m++) begin
        word = noise_beat();
        for (int k = 0; k < 4; k++) begin
          index = 4 * m + k;
          word[32 * k +: 20] = 20'(net.bias[index / 16][index % 16]);
        end
        p.beats.push_back(word);
      end
      word = noise_beat();
      for (int layer = 0; layer < 3; layer++) begin
        word[32 * layer +: 16] = 16'(net.scale[layer]);
        word[32 * layer + 16 +: 5] = 5'(net.shift[layer]);
      end
      p.beats.push_back(word);
    endfunction

    // configuration packet with the current networks and a new view
    function nsu_packet config_packet(logic [3:0] mask);
      nsu_packet p;
      beat_t word;
      p = new_packet($sformatf("config mask %b", 4'(mask)));
      random_view();
      word = noise_beat();
      word[3:0] = 4'h2;
      word[11:8] = 4'(mask);
      p.beats.push_back(word);
      for (int half = 0; half < 2; half++) begin
        word = noise_beat();
        for (int k = 0; k < 2; k++) begin
          word[64 * k +: 16] = 16'(view.a[2 * half + k]);
          word[64 * k + 16 +: 16] = 16'(view.b[2 * half + k]);
          word[64 * k + 32 +: 24] = 24'(view.c[2 * half + k]);
        end
        p.beats.push_back(word);
      end
      for (int n = 0; n < 4; n++) begin
        if (mask[n]) begin
          net_words(nets[n], p);
        end
      end
      return p;
    endfunction

    static function logic [39:0] tile_address();
      logic [31:0] high;
      high = $urandom;
      return {high[27:0], 12'h000};
    endfunction

    static function logic [35:0] record_address();
      logic [31:0] high;
      logic [31:0] low;
      high = $urandom;
      low = $urandom;
      return {high[3:0], low};
    endfunction

    // tile packet with random features, position and addresses
    function nsu_packet tile_packet(int network);
      nsu_packet p;
      beat_t word;
      int tile_x;
      int tile_y;
      tile_x = int'($urandom_range(0, 127));
      tile_y = int'($urandom_range(0, 127));
      p = new_packet($sformatf("tile network %0d", network));
      word = noise_beat();
      word[3:0] = 4'h1;
      word[5:4] = 2'(network);
      word[14:8] = 7'(tile_x);
      word[22:16] = 7'(tile_y);
      word[63:24] = tile_address();
      word[99:64] = record_address();
      p.beats.push_back(word);
      for (int i = 1; i < TILE_BEATS; i++) begin
        p.beats.push_back(noise_beat());
      end
      return p;
    endfunction

    // every data beat starts with a tile type, so that a beat taken as a header starts a tile
    static function void set_tile_types(nsu_packet p);
      for (int i = 1; i < p.beats.size(); i++) begin
        p.beats[i][3:0] = 4'h1;
      end
    endfunction

    static function void set_position(nsu_packet p, int tile_x, int tile_y);
      p.beats[0][14:8] = 7'(tile_x);
      p.beats[0][22:16] = 7'(tile_y);
    endfunction

    static function void set_out_addr(nsu_packet p, logic [39:0] out_addr);
      p.beats[0][63:24] = out_addr;
      p.name = $sformatf("%s, out_addr %h", p.name, out_addr);
    endfunction

    static function logic [39:0] out_addr(nsu_packet p);
      return p.beats[0][63:24];
    endfunction

    function nsu_packet unknown_packet(int kind, int length);
      nsu_packet p;
      beat_t word;
      p = new_packet($sformatf("unknown type %0d, %0d beats", kind, length));
      word = noise_beat();
      word[3:0] = 4'(kind);
      p.beats.push_back(word);
      for (int i = 1; i < length; i++) begin
        p.beats.push_back(noise_beat());
      end
      return p;
    endfunction

    // cut a packet short, or extend it with noise beats
    static function void set_length(nsu_packet p, int length);
      while (p.beats.size() > length) begin
        void'(p.beats.pop_back());
      end
      while (p.beats.size() < length) begin
        p.beats.push_back(noise_beat());
      end
      p.name = $sformatf("%s, %0d beats", p.name, length);
    endfunction
  endclass

endpackage
