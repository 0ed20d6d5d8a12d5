package tbims_pkg;

  // corrector multipliers in each lane, 1 or 2
  localparam int CORR_MULTS = 2;

  localparam int BINS = 511;
  localparam int BIN_BITS = 9;
  localparam int TIME_BITS = 24;
  localparam int COUNT_BITS = 32;
  localparam int CORR_BITS = 40;
  localparam int SUM_BITS = 42;
  localparam int WORD_BITS = 64;
  localparam int K_MANT_BITS = 24;
  localparam int K_SHIFT_BITS = 5;
  localparam int MIN_CHIP_LEN = 8;

  // gate sequence start state, also the output permutation start, and the input permutation start
  localparam logic [8:0] LFSR_SEED = 9'h1FF;
  localparam logic [8:0] INPUT_PERM_SEED = 9'h100;

  localparam logic [15:0] FRAME_SYNC = 16'hB1D5;
  localparam logic [31:0] BLOCK_ID = 32'h7B1D0100;
  localparam logic [31:0] TAP_IDCODE = 32'h1B1D5001;

endpackage
