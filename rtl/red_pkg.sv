package red_pkg;

  // sizes
  localparam int LANES = 8;
  localparam int BINS = 32;
  localparam int TAPS = 64;
  localparam int FILE_DEPTH = 64;
  localparam int SAMPLES = 4096;
  localparam int PULSES = 2048;

  // first-path index range
  localparam logic [7:0] FIRST_PATH_MIN = 8'd32;
  localparam logic [7:0] FIRST_PATH_MAX = 8'd192;

  // tap stream header commands
  localparam logic [7:0] CMD_WINDOW = 8'hA5;
  localparam logic [7:0] CMD_RESTART = 8'h3C;

  // result status bits
  localparam int ST_STATE = 0;
  localparam int ST_FIRST_PATH = 1;
  localparam int ST_PACKET = 2;
  localparam int ST_SAMPLE_FRAME = 3;
  localparam int ST_STS_FRAME = 4;
  localparam int ST_ABORT = 5;

  // engine sizes
  localparam int GROUP_TERMS = 32;
  localparam int BLOCKS = 256;
  localparam int WINDOW_RING = GROUP_TERMS + LANES;
  localparam int RECORR_ROWS = BINS / LANES;
  localparam int REPLICA_BITS = 22;
  localparam int RESIDUAL_BITS = 10;
  localparam int CORRELATION_BITS = 22;
  localparam int ENERGY_BITS = 44;

  // bin ring: 4-bit groups, each with the carry out of the group below kept until the bin reaches the head
  localparam int GROUP_BITS = 4;
  localparam int BIN_GROUPS = (CORRELATION_BITS + GROUP_BITS - 1) / GROUP_BITS;

  // residual file read selects, one copy for each slice of the read word
  localparam int READ_SLICES = 4;
  localparam int SLICE_BITS = 20 / READ_SLICES;

  // polarity window ring operations
  localparam logic [1:0] RING_HOLD = 2'd0;
  localparam logic [1:0] RING_DOWN = 2'd1;
  localparam logic [1:0] RING_UP = 2'd2;
  localparam logic [1:0] RING_LOAD = 2'd3;

  // state codes, words of a shortened Hamming code (distance 3), all-zero left out
  localparam logic [5:0] MODE_RUN = 6'b100110;
  localparam logic [5:0] MODE_FLUSH = 6'b010101;
  localparam logic [5:0] MODE_RESYNC = 6'b001011;

  localparam logic [5:0] PASS_EMPTY = 6'b100110;
  localparam logic [5:0] PASS_RUN = 6'b010101;
  localparam logic [5:0] PASS_SHARED = 6'b001011;
  localparam logic [5:0] PASS_WAIT = 6'b110011;

  localparam logic [5:0] CORR_EMPTY = 6'b100110;
  localparam logic [5:0] CORR_RUN = 6'b010101;
  localparam logic [5:0] CORR_DONE = 6'b001011;
  localparam logic [5:0] CORR_READ = 6'b110011;

  localparam logic [5:0] ENERGY_IDLE = 6'b100110;
  localparam logic [5:0] ENERGY_POWER = 6'b010101;
  localparam logic [5:0] ENERGY_PRODUCT = 6'b001011;
  localparam logic [5:0] ENERGY_READ = 6'b110011;
  localparam logic [5:0] ENERGY_DRAIN = 6'b101101;
  localparam logic [5:0] ENERGY_HOLD = 6'b011110;

endpackage
