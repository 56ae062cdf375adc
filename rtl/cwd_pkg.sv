package cwd_pkg;

  // sizing
  parameter int CANCEL_UNITS = 2;
  parameter int UNIT_TAPS = 24;
  parameter int TAPS = UNIT_TAPS * CANCEL_UNITS;

  // groups and partitions
  parameter int GROUPS = 16;
  parameter int PART_GROUPS = 4;
  parameter int PARTS = 4;

  // widths
  parameter int SAMPLE_W = 16;
  parameter int PB_W = 18;
  parameter int BEAM_W = 20;
  parameter int EXP_W = 5;

  // schedule
  parameter int FRAME_CYCLES_MIN = 48;
  parameter int CLEAR_WORDS = 256;

  // memory BIST results
  parameter int PART_SRAMS = 1 + CANCEL_UNITS;
  parameter int CHIP_SRAMS = 3 + PARTS * PART_SRAMS;

  parameter logic [31:0] CHIP_ID = 32'h4357_4402;

endpackage
