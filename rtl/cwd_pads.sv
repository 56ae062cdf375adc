module cwd_pads (
  // pins
  input  wire        clk_pad,
  input  wire        rst_n_pad,
  input  wire        scan_en_pad,
  input  wire        test_mode_pad,
  input  wire        link_clk_pad,
  input  wire        link_rst_n_pad,
  input  wire        link_frame_pad,
  input  wire [13:0] link_data_pad,
  output wire        out_clk_pad,
  output wire        out_frame_pad,
  output wire [7:0]  out_data_pad,
  input  wire        ring_clk_pad,
  input  wire        ring_rst_n_pad,
  input  wire        ring_frame_in_pad,
  input  wire        ring_data_in_pad,
  output wire        ring_frame_out_pad,
  output wire        ring_data_out_pad,

  // core side
  output logic        clk,
  output logic        rst_n,
  output logic        scan_en,
  output logic        test_mode,
  output logic        link_clk,
  output logic        link_rst_n,
  output logic        link_frame,
  output logic [13:0] link_data,
  input  logic        out_clk,
  input  logic        out_frame,
  input  logic [7:0]  out_data,
  output logic        ring_clk,
  output logic        ring_rst_n,
  output logic        ring_frame_in,
  output logic        ring_data_in,
  input  logic        ring_frame_out,
  input  logic        ring_data_out
);

  // the pad cells' pad pins are inout, so each is joined to its port through
  // a net of its own; the simulator refuses an input port on an inout pin
  wire        clk_pin;
  wire        rst_n_pin;
  wire        scan_en_pin;
  wire        test_mode_pin;
  wire        link_clk_pin;
  wire        link_rst_n_pin;
  wire        link_frame_pin;
  wire        ring_clk_pin;
  wire        ring_rst_n_pin;
  wire        ring_frame_in_pin;
  wire        ring_data_in_pin;
  wire [13:0] link_data_pin;
  wire        out_clk_pin;
  wire        out_frame_pin;
  wire        ring_frame_out_pin;
  wire        ring_data_out_pin;
  wire [7:0]  out_data_pin;

  assign clk_pin = clk_pad;
  assign rst_n_pin = rst_n_pad;
  assign scan_en_pin = scan_en_pad;
  assign test_mode_pin = test_mode_pad;
  assign link_clk_pin = link_clk_pad;
  assign link_rst_n_pin = link_rst_n_pad;
  assign link_frame_pin = link_frame_pad;
  assign link_data_pin = link_data_pad;
  assign ring_clk_pin = ring_clk_pad;
  assign ring_rst_n_pin = ring_rst_n_pad;
  assign ring_frame_in_pin = ring_frame_in_pad;
  assign ring_data_in_pin = ring_data_in_pad;
  assign out_clk_pad = out_clk_pin;
  assign out_frame_pad = out_frame_pin;
  assign out_data_pad = out_data_pin;
  assign ring_frame_out_pad = ring_frame_out_pin;
  assign ring_data_out_pad = ring_data_out_pin;

  // south
  sg13g2_IOPadIn u_pad_clk (
    .pad (clk_pin),
    .p2c (clk)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n_pin),
    .p2c (rst_n)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en_pin),
    .p2c (scan_en)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode_pin),
    .p2c (test_mode)
  );

  // west
  sg13g2_IOPadIn u_pad_link_clk (
    .pad (link_clk_pin),
    .p2c (link_clk)
  );

  sg13g2_IOPadIn u_pad_link_rst_n (
    .pad (link_rst_n_pin),
    .p2c (link_rst_n)
  );

  sg13g2_IOPadIn u_pad_link_frame (
    .pad (link_frame_pin),
    .p2c (link_frame)
  );

  for (genvar i = 0; i < 14; i++) begin : g_link_data
    sg13g2_IOPadIn u_pad (
      .pad (link_data_pin[i]),
      .p2c (link_data[i])
    );
  end

  // east; one I/O supply pair feeds ten outputs that switch together, so they take the 4 mA driver
  sg13g2_IOPadOut4mA u_pad_out_clk (
    .pad (out_clk_pin),
    .c2p (out_clk)
  );

  sg13g2_IOPadOut4mA u_pad_out_frame (
    .pad (out_frame_pin),
    .c2p (out_frame)
  );

  for (genvar i = 0; i < 8; i++) begin : g_out_data
    sg13g2_IOPadOut4mA u_pad (
      .pad (out_data_pin[i]),
      .c2p (out_data[i])
    );
  end

  // north
  sg13g2_IOPadIn u_pad_ring_clk (
    .pad (ring_clk_pin),
    .p2c (ring_clk)
  );

  sg13g2_IOPadIn u_pad_ring_rst_n (
    .pad (ring_rst_n_pin),
    .p2c (ring_rst_n)
  );

  sg13g2_IOPadIn u_pad_ring_frame_in (
    .pad (ring_frame_in_pin),
    .p2c (ring_frame_in)
  );

  sg13g2_IOPadIn u_pad_ring_data_in (
    .pad (ring_data_in_pin),
    .p2c (ring_data_in)
  );

  sg13g2_IOPadOut4mA u_pad_ring_frame_out (
    .pad (ring_frame_out_pin),
    .c2p (ring_frame_out)
  );

  sg13g2_IOPadOut4mA u_pad_ring_data_out (
    .pad (ring_data_out_pin),
    .c2p (ring_data_out)
  );

  // supply pads; their supply pins are joined by the flow's global connections
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

endmodule
