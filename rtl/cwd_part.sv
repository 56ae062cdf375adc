module cwd_part
  import cwd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // samples from the distributor
  input  logic [127:0]          grp_data,
  input  logic                  grp_valid,
  output logic                  grp_ready,
  input  logic [31:0]           ref_data,
  input  logic                  ref_valid,

  // partial beam
  output logic [2*PB_W-1:0]     pb_data,
  output logic                  pb_valid,

  // configuration
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [2:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic [31:0]           cfg_rdata,

  // memory BIST
  input  logic                  bist_start,
  output logic                  bist_done,
  output logic [PART_SRAMS-1:0] bist_fail,

  // scan
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out
);

  // body: see the partition units

endmodule
