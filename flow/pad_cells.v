// the kit's pad cells as their Liberty pin functions give them, for the
// equivalence check, which reads no logic from the pad library

module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut4mA (
  input  wire c2p,
  output wire pad
);

  assign pad = c2p;

endmodule

// supply pads
module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

// The bond pad is metal alone (a cover cell in its LEF). It is written as a
// load on its net, because a module without logic would be compared as a box.
module bondpad_70x70 (
  input wire pad
);

  wire load;

  assign load = pad;

endmodule
