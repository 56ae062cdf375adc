// bench stand-in: every fourth frame becomes a decimated sample after a
// fixed delay; each frame writes its first group into the history and reads
// it back, so that the history port and its clearing are exercised
module cwd_halfband
  import cwd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         wt_valid,
  input  logic [159:0] wt_mant,
  input  logic [24:0]  wt_exp,
  output logic         mem_men,
  output logic         mem_wen,
  output logic         mem_ren,
  output logic [7:0]   mem_addr,
  output logic [31:0]  mem_din,
  input  logic [31:0]  mem_dout,
  output logic         hb_valid,
  output logic [127:0] hb_x,
  output logic [31:0]  hb_ref
);

  localparam int DELAY = 120;

  logic [1:0]   count;
  logic [7:0]   frame;
  logic [DELAY-1:0] line;
  logic [159:0] held;
  logic [2:0]   access;
  logic [31:0]  history_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      frame <= '0;
      line <= '0;
      access <= '0;
    end else if (flush) begin
      count <= '0;
      frame <= '0;
      line <= '0;
      access <= '0;
    end else begin
      access <= {access[1:0], wt_valid};
      if (wt_valid) begin
        count <= count + 2'd1;
        frame <= frame + 8'd1;
      end
      line <= {line[DELAY-2:0], wt_valid && count == 2'd3};
    end
  end

  always_ff @(posedge clk) begin
    if (wt_valid && count == 2'd3) begin
      held <= wt_mant;
    end
    if (access[2]) begin
      history_read <= mem_dout;
    end
  end

  // write at access[0], read at access[1], data back at access[2]
  assign mem_men = access[0] | access[1];
  assign mem_wen = access[0];
  assign mem_ren = access[1];
  assign mem_addr = frame;
  assign mem_din = {frame, 24'h00_0000};

  assign hb_valid = line[DELAY-1];
  assign hb_x = held[127:0];
  assign hb_ref = held[159:128];

endmodule
