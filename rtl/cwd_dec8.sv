module cwd_dec8
  import cwd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,

  // beam from the sum
  input  logic                  beam_valid,
  input  logic [2*BEAM_W-1:0]   beam_data,
  input  logic [7:0]            beam_count,
  input  logic                  gap_pulse,

  // output beam, handed over in the last clk cycle of a clk_div5 period
  input  logic                  div5_phase,
  output logic                  ready,
  output logic                  idle,
  output logic                  out_valid,
  output logic [31:0]           out_beam,
  output logic [7:0]            out_count,
  output logic                  out_gap,

  // memory BIST
  input  logic                  bist_en,
  input  logic [1:0]            bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [7:0]            bist_addr,
  input  logic [31:0]           bist_din,
  output logic [63:0]           bist_dout
);

  // first half of the symmetric 256-tap lowpass, c8[k] = c8[255-k]
  localparam logic signed [14:0] C8_HALF [128] = '{
    0, -1, -1, -1, -2, -2, -1, -1, 1, 2, 4, 5, 6, 5, 4, 2,
    -2, -6, -9, -12, -13, -12, -9, -3, 4, 12, 19, 24, 26, 24, 17, 7,
    -7, -22, -35, -44, -48, -43, -31, -12, 12, 38, 60, 76, 80, 72, 51, 19,
    -20, -61, -97, -121, -128, -115, -81, -30, 32, 95, 150, 187, 196, 175, 123, 45,
    -48, -143, -224, -277, -291, -258, -181, -67, 70, 208, 326, 402, 421, 373, 261, 96,
    -100, -298, -466, -575, -601, -533, -372, -137, 143, 425, 665, 820, 858, 761, 532, 196,
    -205, -612, -960, -1188, -1248, -1112, -782, -289, 305, 916, 1450, 1811, 1922, 1732, 1234, 463,
    -497, -1523, -2464, -3158, -3451, -3221, -2390, -942, 1071, 3532, 6264, 9051, 11659, 13856, 15445, 16278
  };

  localparam logic [1:0] CLEAR = 2'd0;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] PASS = 2'd2;
  localparam logic [1:0] HOLD = 2'd3;

  // beam waiting for the history port
  logic                beam_held;
  logic [2*BEAM_W-1:0] beam_buffer;
  logic [7:0]          count_buffer;

  // sequencer
  logic [1:0]  state;
  logic [7:0]  step;
  logic [7:0]  write_addr;
  logic [7:0]  pass_count;

  // history pins, registered
  logic              hist_men;
  logic              hist_wen;
  logic              hist_ren;
  logic [7:0]        hist_addr;
  logic [BEAM_W-1:0] hist_din_i;
  logic [BEAM_W-1:0] hist_din_q;
  logic [31:0]       hist_dout_i;
  logic [31:0]       hist_dout_q;

  // read tags, one cycle behind the pins
  logic       read_valid;
  logic       read_first;
  logic       read_last;
  logic [7:0] read_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      step <= '0;
      write_addr <= '0;
      pass_count <= '0;
      ready <= 1'b0;
      beam_held <= 1'b0;
      hist_men <= 1'b0;
      hist_wen <= 1'b0;
      hist_ren <= 1'b0;
      hist_addr <= '0;
      hist_din_i <= '0;
      hist_din_q <= '0;
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_tap <= '0;
    end else if (flush) begin
      state <= HOLD;
      step <= '0;
      write_addr <= '0;
      ready <= 1'b0;
      beam_held <= 1'b0;
      hist_men <= 1'b0;
      hist_wen <= 1'b0;
      hist_ren <= 1'b0;
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
    end else begin
      hist_men <= 1'b0;
      hist_wen <= 1'b0;
      hist_ren <= 1'b0;
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      if (beam_valid && ready) begin
        beam_held <= 1'b1;
      end

      case (state)
        HOLD: begin
          state <= CLEAR;
          step <= '0;
        end

        // zero every history word
        CLEAR: begin
          hist_men <= 1'b1;
          hist_wen <= 1'b1;
          hist_addr <= step;
          hist_din_i <= '0;
          hist_din_q <= '0;
          step <= step + 8'd1;
          if (step == 8'd255) begin
            state <= RUN;
            ready <= 1'b1;
          end
        end

        // store the held beam, and start a pass after every eighth
        RUN: begin
          if (beam_held) begin
            hist_men <= 1'b1;
            hist_wen <= 1'b1;
            hist_addr <= write_addr;
            hist_din_i <= beam_buffer[2*BEAM_W-1:BEAM_W];
            hist_din_q <= beam_buffer[BEAM_W-1:0];
            write_addr <= write_addr + 8'd1;
            beam_held <= beam_valid;
            if (write_addr[2:0] == 3'd7) begin
              state <= PASS;
              step <= '0;
              pass_count <= count_buffer;
            end
          end
        end

        // read oldest first, so a beam written after the pass never
        // overwrites a word that the pass still needs
        PASS: begin
          hist_men <= 1'b1;
          hist_ren <= 1'b1;
          hist_addr <= write_addr + step;
          read_valid <= 1'b1;
          read_first <= (step == 8'd0);
          read_last <= (step == 8'd255);
          read_tap <= step;
          step <= step + 8'd1;
          if (step == 8'd255) begin
            state <= RUN;
          end
        end

        default: state <= CLEAR;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (beam_valid) begin
      beam_buffer <= beam_data;
      count_buffer <= beam_count;
    end
  end

  // histories
  cwd_sram_sp256x32 u_hist_i (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (hist_men),
    .wen       (hist_wen),
    .ren       (hist_ren),
    .addr      (hist_addr),
    .din       (32'(signed'(hist_din_i))),
    .dout      (hist_dout_i),
    .bist_en   (bist_en),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  cwd_sram_sp256x32 u_hist_q (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (hist_men),
    .wen       (hist_wen),
    .ren       (hist_ren),
    .addr      (hist_addr),
    .din       (32'(signed'(hist_din_q))),
    .dout      (hist_dout_q),
    .bist_en   (bist_en),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  assign bist_dout = {hist_dout_q, hist_dout_i};

  // read data appears on the macro outputs one cycle after the read
  logic       fetch_valid;
  logic       fetch_first;
  logic       fetch_last;
  logic [7:0] fetch_tap;

  always_ff @(posedge clk) begin
    fetch_tap <= read_tap;
  end

  // samples and coefficient, registered straight from the macros
  logic                     sample_valid;
  logic                     sample_first;
  logic                     sample_last;
  logic signed [BEAM_W-1:0] sample_i;
  logic signed [BEAM_W-1:0] sample_q;
  logic signed [14:0]       coefficient;
  logic [6:0]               half_tap;

  assign half_tap = fetch_tap[7] ? ~fetch_tap[6:0] : fetch_tap[6:0];

  always_ff @(posedge clk) begin
    sample_i <= hist_dout_i[BEAM_W-1:0];
    sample_q <= hist_dout_q[BEAM_W-1:0];
    coefficient <= C8_HALF[half_tap];
  end

  // products in two parts, coefficient = high * 256 + low, summed apart
  logic                     product_valid;
  logic                     product_first;
  logic                     product_last;
  logic signed [28:0]       low_i;
  logic signed [28:0]       low_q;
  logic signed [26:0]       high_i;
  logic signed [26:0]       high_q;
  logic signed [8:0]        coefficient_low;
  logic signed [6:0]        coefficient_high;

  assign coefficient_low = signed'({1'b0, coefficient[7:0]});
  assign coefficient_high = coefficient[14:8];

  always_ff @(posedge clk) begin
    low_i <= sample_i * coefficient_low;
    low_q <= sample_q * coefficient_low;
    high_i <= sample_i * coefficient_high;
    high_q <= sample_q * coefficient_high;
  end

  // accumulate
  logic                     sum_valid;
  logic signed [35:0]       sum_low_i;
  logic signed [35:0]       sum_low_q;
  logic signed [34:0]       sum_high_i;
  logic signed [34:0]       sum_high_q;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      if (product_first) begin
        sum_low_i <= 36'(low_i);
        sum_low_q <= 36'(low_q);
        sum_high_i <= 35'(high_i);
        sum_high_q <= 35'(high_q);
      end else begin
        sum_low_i <= sum_low_i + 36'(low_i);
        sum_low_q <= sum_low_q + 36'(low_q);
        sum_high_i <= sum_high_i + 35'(high_i);
        sum_high_q <= sum_high_q + 35'(high_q);
      end
    end
  end

  // join the parts, then round and saturate
  logic                     total_valid;
  logic signed [37:0]       total_i;
  logic signed [37:0]       total_q;
  logic                     result_valid;
  logic signed [15:0]       result_i;
  logic signed [15:0]       result_q;
  logic signed [16:0]       rounded_i;
  logic signed [16:0]       rounded_q;

  always_ff @(posedge clk) begin
    total_i <= (38'(sum_high_i) <<< 8) + 38'(sum_low_i);
    total_q <= (38'(sum_high_q) <<< 8) + 38'(sum_low_q);
  end

  assign rounded_i = 17'((total_i + 38'sd1048576) >>> 21);
  assign rounded_q = 17'((total_q + 38'sd1048576) >>> 21);

  always_ff @(posedge clk) begin
    if (total_valid) begin
      result_i <= saturate(rounded_i);
      result_q <= saturate(rounded_q);
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -17'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      fetch_last <= 1'b0;
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      sum_valid <= 1'b0;
      total_valid <= 1'b0;
      result_valid <= 1'b0;
    end else if (flush) begin
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      fetch_last <= 1'b0;
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      sum_valid <= 1'b0;
      total_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
      fetch_first <= read_first;
      fetch_last <= read_last;
      sample_valid <= fetch_valid;
      sample_first <= fetch_first;
      sample_last <= fetch_last;
      product_valid <= sample_valid;
      product_first <= sample_first;
      product_last <= sample_last;
      sum_valid <= product_valid && product_last;
      total_valid <= sum_valid;
      result_valid <= total_valid;
    end
  end

  assign idle = (state != PASS) && !read_valid && !fetch_valid && !sample_valid && !product_valid && !sum_valid && !total_valid;

  // result waits here for the next clk_div5 phase
  logic              pending;
  logic [31:0]       pending_beam;
  logic [7:0]        pending_count;
  logic              pending_gap;
  logic              gap_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_beam <= '0;
      pending_count <= '0;
      pending_gap <= 1'b0;
      gap_seen <= 1'b0;
    end else begin
      if (result_valid && !flush) begin
        pending <= 1'b1;
        pending_beam <= {result_i, result_q};
        pending_count <= pass_count;
        pending_gap <= gap_seen || gap_pulse;
        gap_seen <= 1'b0;
      end else begin
        gap_seen <= gap_seen || gap_pulse;
        if (flush || div5_phase) begin
          pending <= 1'b0;
        end
      end
    end
  end

  // output registers change only in the last clk cycle of a clk_div5 period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_beam <= '0;
      out_count <= '0;
      out_gap <= 1'b0;
    end else if (div5_phase) begin
      out_valid <= pending && !flush;
      if (pending) begin
        out_beam <= pending_beam;
        out_count <= pending_count;
        out_gap <= pending_gap;
      end
    end
  end

  held_one_period: assert property (@(posedge clk) disable iff (!rst_n) !$past(div5_phase) |-> $stable(out_valid) && $stable(out_beam) && $stable(out_count) && $stable(out_gap))
    else $error("cwd_dec8: output changed away from the clk_div5 phase");
  no_beam_overrun: assert property (@(posedge clk) disable iff (!rst_n || flush) beam_valid && ready |-> !beam_held || (state == RUN))
    else $error("cwd_dec8: beam arrived while the previous one still waits");

endmodule
