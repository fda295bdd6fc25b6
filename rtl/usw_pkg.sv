package usw_pkg;

  // switch sizes
  localparam int W = 64;
  localparam int BYTES_PER_BEAT = W / 8;
  localparam int PORTS = 8;
  localparam int PORT_W = 3;
  localparam int CLASSES = 2;
  localparam int QUEUES = PORTS * CLASSES;
  localparam int QUEUE_W = 4;

  // buffer units of 32 bytes
  localparam int UNIT_BYTES = 32;
  localparam int BEATS_PER_UNIT = UNIT_BYTES / BYTES_PER_BEAT;
  localparam int TC0_UNITS = 64;
  localparam int TC1_UNITS = 32;
  localparam int UNIT_W = 6;
  localparam int LINE_W = 8;

  // frames
  localparam int MAX_FRAME_BYTES = 288;
  localparam int MAX_FRAME_BEATS = MAX_FRAME_BYTES / BYTES_PER_BEAT;
  localparam int MAX_FRAME_UNITS = MAX_FRAME_BYTES / UNIT_BYTES;
  localparam int LEN_W = 9;
  localparam int STAGE_BEATS = 48;
  localparam int STAGE_UNITS = STAGE_BEATS / BEATS_PER_UNIT;

  // link layer
  localparam int SEQ_W = 5;
  localparam int WINDOW = 16;
  localparam int CREDIT_W = 8;
  localparam int DEVID_W = 7;
  localparam int DEVICES = 128;
  localparam int REPLAY_TIMEOUT = 1024;
  localparam int AFC_REFRESH = 256;
  localparam int REPLAY_LINES_PER_CLASS = 128;

  // RMMI
  localparam int LANES = 4;
  localparam int RMMI_W = 128;
  localparam int RMMI_FLAGS = 16;

  // control symbols
  localparam logic [7:0] SYM_IDLE = 8'hBC;
  localparam logic [7:0] SYM_SOF = 8'hFB;
  localparam logic [7:0] SYM_EOF = 8'hFD;
  localparam logic [7:0] SYM_AFC = 8'hF7;
  localparam logic [7:0] SYM_NAC = 8'hFE;
  localparam logic [7:0] SYM_INIT = 8'hF1;

  // counters
  localparam int COUNTERS = 5;
  localparam int COUNT_W = 32;

  // scan chains, set from the first synthesis
  localparam int PORT_SCAN_CHAINS = 11;
  localparam int TOP_SCAN_CHAINS = 12;
  localparam int SCAN_CHAINS = PORTS * PORT_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
