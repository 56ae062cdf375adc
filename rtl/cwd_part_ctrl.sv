module cwd_part_ctrl
  import cwd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // memory BIST
  input  logic                  bist_start,
  output logic                  bist_request,
  output logic                  boundary,
  input  logic                  test_busy,
  input  logic                  test_done,
  input  logic [PART_SRAMS-1:0] test_fail,
  output logic                  bist_done,
  output logic [PART_SRAMS-1:0] bist_fail,

  // frames and samples
  output logic                  grp_ready,
  input  logic                  in_valid,
  input  logic                  wt_valid,
  input  logic                  sample_done,

  // partition state
  output logic                  hold,
  output logic                  clear,
  output logic [7:0]            clear_addr,
  output logic                  sched_load,
  output logic                  sched_push
);

  // clearing pass, run, memory test
  logic run;
  logic test;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      test <= 1'b0;
    end else if (test_busy) begin
      run <= 1'b0;
      test <= 1'b1;
    end else if (test) begin
      test <= 1'b0;
    end else if (!run && clear_addr == 8'(CLEAR_WORDS - 1)) begin
      run <= 1'b1;
    end
  end

  logic clear_clk;

  cwd_clock_gate u_clear_gate (
    .clk       (clk),
    .enable    (!rst_n || (test_busy || (!test && !run))),
    .scan_en   (scan_en),
    .gated_clk (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_addr <= '0;
    end else if (test_busy) begin
      clear_addr <= '0;
    end else begin
      clear_addr <= clear_addr + 8'd1;
    end
  end

  // test_busy enters directly so that no memory enable follows its rise
  assign hold = ~run | test_busy;
  assign clear = ~run & ~test & ~test_busy;

  // frames of the current schedule and samples not yet cancelled
  logic [1:0] phase;
  logic       weighting;
  logic [1:0] outstanding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      weighting <= 1'b0;
      outstanding <= '0;
    end else if (hold) begin
      phase <= '0;
      weighting <= 1'b0;
      outstanding <= '0;
    end else begin
      if (in_valid) begin
        phase <= phase + 2'd1;
      end
      if (in_valid) begin
        weighting <= 1'b1;
      end else if (wt_valid) begin
        weighting <= 1'b0;
      end
      if (sched_push && !sample_done) begin
        outstanding <= outstanding + 2'd1;
      end else if (sample_done && !sched_push) begin
        outstanding <= outstanding - 2'd1;
      end
    end
  end

  assign sched_push = in_valid & (phase == 2'd3);
  assign sched_load = (phase == 2'd0) & ~weighting & ~in_valid;

  // A BIST request closes the input at the end of a schedule. A beat that
  // was accepted as the ready fell reopens it until its schedule is whole.
  // A second request while waiting comes when no frame has been decided for
  // a while (cwd_bist_start), and closes the input at once, inside the
  // schedule; its frames are then lost with the march.
  logic waiting;
  logic close_now;
  logic stop;
  logic idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
      waiting <= 1'b0;
      close_now <= 1'b0;
    end else begin
      bist_request <= bist_start;
      if (test_busy) begin
        waiting <= 1'b0;
        close_now <= 1'b0;
      end else if (bist_request) begin
        waiting <= 1'b1;
        close_now <= waiting;
      end
    end
  end

  assign stop = waiting & ((phase == 2'd0) | close_now) & ~in_valid;
  assign idle = ~grp_ready & (outstanding == 2'd0) & ~weighting;
  assign boundary = clear | (run & stop & idle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grp_ready <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      grp_ready <= run & ~test_busy & ~stop;
      bist_done <= test_done;
      bist_fail <= test_fail;
    end
  end

endmodule
