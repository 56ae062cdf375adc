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

  // port registers and settings
  logic         in_valid;
  logic [127:0] in_grp;
  logic [31:0]  in_ref;

  cwd_part_in u_in (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .grp_data  (grp_data),
    .grp_valid (grp_valid),
    .grp_ready (grp_ready),
    .ref_data  (ref_data),
    .ref_valid (ref_valid),
    .in_valid  (in_valid),
    .in_grp    (in_grp),
    .in_ref    (in_ref)
  );

  logic         hold;
  logic         clear;
  logic [7:0]   clear_addr;
  logic         sched_load;
  logic         sched_push;
  logic         sample_done;
  logic [127:0] weights;
  logic         cancel_en;
  logic         freeze;
  logic [4:0]   mu;

  cwd_part_cfg u_cfg (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .flush       (hold),
    .sched_load  (sched_load),
    .sched_push  (sched_push),
    .sample_done (sample_done),
    .weights     (weights),
    .cancel_en   (cancel_en),
    .freeze      (freeze),
    .mu          (mu)
  );

  // clearing pass and BIST sequencing
  logic                  bist_request;
  logic                  boundary;
  logic                  test_busy;
  logic                  test_done;
  logic [PART_SRAMS-1:0] test_fail;
  logic                  wt_valid;

  cwd_part_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bist_start   (bist_start),
    .bist_request (bist_request),
    .boundary     (boundary),
    .test_busy    (test_busy),
    .test_done    (test_done),
    .test_fail    (test_fail),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .grp_ready    (grp_ready),
    .in_valid     (in_valid),
    .wt_valid     (wt_valid),
    .sample_done  (sample_done),
    .hold         (hold),
    .clear        (clear),
    .clear_addr   (clear_addr),
    .sched_load   (sched_load),
    .sched_push   (sched_push)
  );

  // group weights and halfbands
  logic [159:0] wt_mant;
  logic [24:0]  wt_exp;

  cwd_group_weight u_weight (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .flush    (hold),
    .in_valid (in_valid),
    .in_grp   (in_grp),
    .in_ref   (in_ref),
    .weights  (weights),
    .wt_valid (wt_valid),
    .wt_mant  (wt_mant),
    .wt_exp   (wt_exp)
  );

  logic         hb_men;
  logic         hb_wen;
  logic         hb_ren;
  logic [7:0]   hb_addr;
  logic [31:0]  hb_din;
  logic [31:0]  hist_dout;
  logic         hb_valid;
  logic [127:0] hb_x;
  logic [31:0]  hb_ref;

  cwd_halfband u_hb (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .flush    (hold),
    .wt_valid (wt_valid),
    .wt_mant  (wt_mant),
    .wt_exp   (wt_exp),
    .mem_men  (hb_men),
    .mem_wen  (hb_wen),
    .mem_ren  (hb_ren),
    .mem_addr (hb_addr),
    .mem_din  (hb_din),
    .mem_dout (hist_dout),
    .hb_valid (hb_valid),
    .hb_x     (hb_x),
    .hb_ref   (hb_ref)
  );

  // memory BIST
  logic                  bist_en;
  logic [PART_SRAMS-1:0] bist_a_men;
  logic [PART_SRAMS-1:0] bist_b_men;
  logic                  bist_wen;
  logic                  bist_ren;
  logic [8:0]            bist_addr;
  logic [31:0]           bist_din;
  logic [31:0]           wgt_a_dout [CANCEL_UNITS];
  logic [31:0]           wgt_b_dout [CANCEL_UNITS];
  logic [PART_SRAMS*32-1:0] test_a_dout;
  logic [PART_SRAMS*32-1:0] test_b_dout;

  always_comb begin
    test_a_dout[31:0] = hist_dout;
    test_b_dout[31:0] = '0;
    for (int k = 0; k < CANCEL_UNITS; k++) begin
      test_a_dout[32*(k+1) +: 32] = wgt_a_dout[k];
      test_b_dout[32*(k+1) +: 32] = wgt_b_dout[k];
    end
  end

  cwd_mbist #(
    .MEMS     (PART_SRAMS),
    .LARGE    ('0),
    .TWO_PORT ({{CANCEL_UNITS{1'b1}}, 1'b0})
  ) u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_request),
    .boundary   (boundary),
    .busy       (test_busy),
    .done       (test_done),
    .fail       (test_fail),
    .bist_en    (bist_en),
    .bist_a_men (bist_a_men),
    .bist_b_men (bist_b_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .a_dout     (test_a_dout),
    .b_dout     (test_b_dout)
  );

  // halfband history, zeroed by the clearing pass
  cwd_sram_sp256x32 u_hist (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (clear | hb_men),
    .wen       (clear | hb_wen),
    .ren       (hb_ren),
    .addr      (clear ? clear_addr : hb_addr),
    .din       (hb_din & {32{~clear}}),
    .dout      (hist_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_a_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_din)
  );

  // canceller sequencing
  logic       a_men;
  logic       a_wen;
  logic       a_ren;
  logic [7:0] a_addr;
  logic       b_men;
  logic       b_wen;
  logic       b_ren;
  logic [7:0] b_addr;
  logic       b_low;
  logic       slice_shift;
  logic [3:0] tap_pair;
  logic       use_weight;
  logic       error_even;
  logic       error_odd;
  logic       acc_en;
  logic       acc_first;
  logic       weight_load;
  logic       error_load;
  logic [1:0] error_group;
  logic       operand_load;
  logic [1:0] operand_group;
  logic       beam_load;

  cwd_cancel_ctrl u_cancel_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (hold),
    .clear         (clear),
    .clear_addr    (clear_addr),
    .sample_valid  (hb_valid),
    .cancel_en     (cancel_en),
    .freeze        (freeze),
    .done          (sample_done),
    .a_men         (a_men),
    .a_wen         (a_wen),
    .a_ren         (a_ren),
    .a_addr        (a_addr),
    .b_men         (b_men),
    .b_wen         (b_wen),
    .b_ren         (b_ren),
    .b_addr        (b_addr),
    .b_low         (b_low),
    .slice_shift   (slice_shift),
    .tap_pair      (tap_pair),
    .use_weight    (use_weight),
    .error_even    (error_even),
    .error_odd     (error_odd),
    .acc_en        (acc_en),
    .acc_first     (acc_first),
    .weight_load   (weight_load),
    .error_load    (error_load),
    .error_group   (error_group),
    .operand_load  (operand_load),
    .operand_group (operand_group),
    .beam_load     (beam_load)
  );

  // canceller units, the reference slices cascaded from unit to unit
  logic [31:0]                slice_head;
  logic [CANCEL_UNITS*32+31:0] slice_chain;
  logic [CANCEL_UNITS*32-1:0] slice_in;
  logic [CANCEL_UNITS*32-1:0] slice_out;
  logic [CANCEL_UNITS*38-1:0] sum_i;
  logic [CANCEL_UNITS*38-1:0] sum_q;
  logic [CANCEL_UNITS*32-1:0] unit_a_dout;
  logic [CANCEL_UNITS*32-1:0] unit_b_dout;
  logic [31:0]                error;

  assign slice_chain = {slice_out, slice_head};
  assign slice_in = slice_chain[CANCEL_UNITS*32-1:0];

  always_comb begin
    for (int k = 0; k < CANCEL_UNITS; k++) begin
      wgt_a_dout[k] = unit_a_dout[32*k +: 32];
      wgt_b_dout[k] = unit_b_dout[32*k +: 32];
    end
  end

  cwd_cancel_unit u_cancel [CANCEL_UNITS-1:0] (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .a_men       (a_men),
    .a_wen       (a_wen),
    .a_ren       (a_ren),
    .a_addr      (a_addr),
    .b_men       (b_men),
    .b_wen       (b_wen),
    .b_ren       (b_ren),
    .b_addr      (b_addr),
    .b_low       (b_low),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men[CANCEL_UNITS:1]),
    .bist_b_men  (bist_b_men[CANCEL_UNITS:1]),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[7:0]),
    .bist_din    (bist_din),
    .a_dout      (unit_a_dout),
    .b_dout      (unit_b_dout),
    .slice_shift (slice_shift),
    .slice_in    (slice_in),
    .slice_out   (slice_out),
    .tap_pair    (tap_pair),
    .use_weight  (use_weight),
    .error_even  (error_even),
    .error_odd   (error_odd),
    .error       (error),
    .acc_en      (acc_en),
    .acc_first   (acc_first),
    .mu          (mu),
    .weight_load (weight_load),
    .sum_i       (sum_i),
    .sum_q       (sum_q)
  );

  // errors and partial beam
  cwd_cancel_err u_err (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (hold),
    .sample_valid  (hb_valid),
    .sample_x      (hb_x),
    .sample_ref    (hb_ref),
    .slice_in      (slice_head),
    .sum_i         (sum_i),
    .sum_q         (sum_q),
    .cancel_en     (cancel_en),
    .error_load    (error_load),
    .error_group   (error_group),
    .operand_load  (operand_load),
    .operand_group (operand_group),
    .beam_load     (beam_load),
    .error         (error),
    .pb_data       (pb_data),
    .pb_valid      (pb_valid)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
