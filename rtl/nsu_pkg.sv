package nsu_pkg;

  // MAC lanes per cluster: 16 or 8
  localparam int LANES = 16;
  localparam int PASSES = 16 / LANES;

  // packet types
  localparam logic [3:0] PKT_TILE = 4'h1;
  localparam logic [3:0] PKT_CONFIG = 4'h2;

  // packet lengths in beats, header included
  localparam int TILE_BEATS = 769;
  localparam int CONFIG_FIXED_BEATS = 3;
  localparam int NET_WORDS = 58;

  // weight SRAM layout of one network
  localparam int NET_STRIDE = 64;
  localparam int BIAS_WORD = 48;
  localparam int SCALE_WORD = 57;

  // fixed part of the requantizer shift
  localparam int SHIFT_BASE = 8;

  // status record error bits
  localparam int ERR_LENGTH = 0;
  localparam int ERR_NOT_LOADED = 1;
  localparam int ERR_ALIGN = 2;
  localparam int ERR_RESPONSE = 3;
  localparam int ERR_SATURATION = 4;

  // control word fields, wb_ctl
  localparam int CTL_MAC_EN = 0;
  localparam int CTL_MAC_FIRST = 1;
  localparam int CTL_MAC_SLOT = 2;
  localparam int CTL_MAC_LAYER = 3;
  localparam int CTL_MAC_PASS = 5;
  localparam int CTL_MAC_INDEX = 6;
  localparam int CTL_GB_RD = 10;
  localparam int CTL_GB_BANK = 11;
  localparam int CTL_GB_ADDR = 12;
  localparam int CTL_GB_SLOT = 20;
  localparam int CTL_RQ_EN = 21;
  localparam int CTL_RQ_SLOT = 22;
  localparam int CTL_RQ_LAYER = 23;
  localparam int CTL_RQ_NEURON = 25;
  localparam int CTL_LD_BIAS = 29;
  localparam int CTL_LD_INDEX = 30;
  localparam int CTL_LD_SCALE = 34;
  localparam int CTL_WIDTH = 35;

  // cluster latencies seen by the sequencer, in cycles at the cluster's input register
  localparam int GB_LATENCY = 2;
  localparam int MAC_LATENCY = 3;
  localparam int RQ_LATENCY = 8;

endpackage
