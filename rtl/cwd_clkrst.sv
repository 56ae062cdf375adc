module cwd_clkrst (
  input  logic clk,
  input  logic link_clk_in,
  input  logic ring_clk_in,
  input  logic test_mode,

  input  logic rst_n,
  input  logic link_rst_n,
  input  logic ring_rst_n,

  output logic link_clk,
  output logic ring_clk,
  output logic clk_div5,
  output logic out_clk,
  output logic div5_phase,

  output logic rst_clk_n,
  output logic rst_div5_n,
  output logic rst_link_n,
  output logic rst_ring_n,
  output logic clear_link_n,
  output logic clear_clk_n
);

  logic clk_sync_n;
  logic div5_sync_n;
  logic link_sync_n;
  logic ring_sync_n;
  logic clear_link_sync_n;
  logic clear_clk_sync_n;
  logic clear_pins_n;
  logic [2:0] div5_count;
  logic clk_div5_q;

  // test clock muxes
  cwd_clock_mux u_mux_link (
    .func_clk  (link_clk_in),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (link_clk)
  );

  cwd_clock_mux u_mux_ring (
    .func_clk  (ring_clk_in),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (ring_clk)
  );

  cwd_clock_mux u_mux_div5 (
    .func_clk  (clk_div5_q),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (clk_div5)
  );

  assign out_clk = clk_div5;

  // core reset
  cwd_sync u_sync_clk (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (clk_sync_n)
  );

  cwd_reset_mux u_bypass_clk (
    .func_rst_n (clk_sync_n),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_clk_n)
  );

  // divide by 5, high for two clk cycles of five
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      div5_count <= 3'd4;
      clk_div5_q <= 1'b0;
      div5_phase <= 1'b0;
    end else begin
      div5_count <= (div5_count == 3'd4) ? 3'd0 : div5_count + 3'd1;
      clk_div5_q <= (div5_count == 3'd4) || (div5_count == 3'd0);
      div5_phase <= (div5_count == 3'd3);
    end
  end

  // the divided clock is stopped while the core reset is asserted, so this
  // synchronizer releases two clk_div5 edges after the divider starts. It is
  // cleared by the pin itself, which asserts exactly when the core reset does,
  // so that its stages are known in simulation even when they start at zero.
  cwd_sync u_sync_div5 (
    .clk   (clk_div5),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (div5_sync_n)
  );

  cwd_reset_mux u_bypass_div5 (
    .func_rst_n (div5_sync_n),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_div5_n)
  );

  // link and ring resets
  cwd_sync u_sync_link (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .d     (1'b1),
    .q     (link_sync_n)
  );

  cwd_reset_mux u_bypass_link (
    .func_rst_n (link_sync_n),
    .test_rst_n (link_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_link_n)
  );

  cwd_sync u_sync_ring (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (1'b1),
    .q     (ring_sync_n)
  );

  cwd_reset_mux u_bypass_ring (
    .func_rst_n (ring_sync_n),
    .test_rst_n (ring_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_ring_n)
  );

  // fifo pointer clear, only while rst_n and link_rst_n are both asserted
  assign clear_pins_n = rst_n | link_rst_n;

  cwd_sync u_sync_clear_link (
    .clk   (link_clk),
    .rst_n (clear_pins_n),
    .d     (1'b1),
    .q     (clear_link_sync_n)
  );

  cwd_sync u_sync_clear_clk (
    .clk   (clk),
    .rst_n (clear_pins_n),
    .d     (1'b1),
    .q     (clear_clk_sync_n)
  );

  cwd_reset_mux u_bypass_clear_link (
    .func_rst_n (clear_link_sync_n),
    .test_rst_n (clear_pins_n),
    .test_mode  (test_mode),
    .rst_out_n  (clear_link_n)
  );
  cwd_reset_mux u_bypass_clear_clk (
    .func_rst_n (clear_clk_sync_n),
    .test_rst_n (clear_pins_n),
    .test_mode  (test_mode),
    .rst_out_n  (clear_clk_n)
  );

endmodule
