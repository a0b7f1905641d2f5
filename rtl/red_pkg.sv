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

endpackage
