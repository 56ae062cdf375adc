module cwd_chip (
  // south
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // west: link
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        link_frame,
  input  logic [13:0] link_data,

  // east: output
  output logic        out_clk,
  output logic        out_frame,
  output logic [7:0]  out_data,

  // north: register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_frame_in,
  input  logic        ring_data_in,
  output logic        ring_frame_out,
  output logic        ring_data_out
);

  // body: pads, then the core units

endmodule
