module cwd_reset_mux (
  input  logic func_rst_n,
  input  logic test_rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // one kit mux, so that synthesis adds no consensus term from the raw reset
  // around the functional synchronizer
  sg13g2_mux2_2 u_mux (
    .A0 (func_rst_n),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
