module cwd_cancel_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,
  input  logic       clear,
  input  logic [7:0] clear_addr,

  // decimated samples and their settings
  input  logic       sample_valid,
  input  logic       cancel_en,
  input  logic       freeze,
  output logic       done,

  // weight memories
  output logic       a_men,
  output logic       a_wen,
  output logic       a_ren,
  output logic [7:0] a_addr,
  output logic       b_men,
  output logic       b_wen,
  output logic       b_ren,
  output logic [7:0] b_addr,
  output logic       b_low,

  // canceller units
  output logic       slice_shift,
  output logic [3:0] tap_pair,
  output logic       use_weight,
  output logic       error_even,
  output logic       error_odd,
  output logic       acc_en,
  output logic       acc_first,
  output logic       weight_load,

  // error unit
  output logic       error_load,
  output logic [1:0] error_group,
  output logic       operand_load,
  output logic [1:0] operand_group,
  output logic       beam_load
);

  // Cycle 0 of a sample shifts the reference slices. Filter step f reads
  // taps 2f and 2f+1 in cycle 1+f. Update slot u issues in cycle 54+2u,
  // reads its high and low words one and two cycles later and writes them
  // five and six cycles later. Groups are updated from 3 down to 0, so the
  // first update operand is the error of the last filter product.
  localparam logic [7:0] FILTER_LAST = 8'd47;
  localparam logic [7:0] UPDATE_FIRST = 8'd53;
  localparam logic [7:0] UPDATE_LAST = 8'd147;
  localparam logic [7:0] END_FILTER = 8'd56;
  localparam logic [7:0] END_UPDATE = 8'd156;

  // sample sequencing
  logic       pending;
  logic       running;
  logic [7:0] cycle;
  logic       odd;
  logic       adapt;
  logic       start;
  logic       finish;

  assign adapt = cancel_en & ~freeze;
  assign start = pending & ~running & ~flush;
  assign finish = running & (cycle == (adapt ? END_UPDATE : END_FILTER));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      running <= 1'b0;
      cycle <= '0;
      odd <= 1'b0;
      done <= 1'b0;
    end else if (flush) begin
      pending <= 1'b0;
      running <= 1'b0;
      cycle <= '0;
      odd <= 1'b0;
      done <= 1'b0;
    end else begin
      if (sample_valid) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end
      if (start) begin
        running <= 1'b1;
      end else if (finish) begin
        running <= 1'b0;
      end
      cycle <= running ? cycle + 8'd1 : 8'd0;
      if (finish) begin
        odd <= ~odd;
      end
      done <= finish;
    end
  end

  // issue counters, shared by both passes
  logic       filter_issue;
  logic       update_issue;
  logic [3:0] pair;
  logic [1:0] group;
  logic       pair_last;

  assign filter_issue = running & (cycle <= FILTER_LAST);
  assign update_issue = running & adapt & (cycle >= UPDATE_FIRST) & (cycle <= UPDATE_LAST) & cycle[0];
  assign pair_last = (pair == 4'd11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= '0;
      group <= '0;
    end else if (flush || !running) begin
      pair <= '0;
      group <= '0;
    end else if (filter_issue || update_issue) begin
      pair <= pair_last ? 4'd0 : pair + 4'd1;
      if (pair_last) begin
        group <= group + 2'd1;
      end
    end
  end

  // update slots walk the groups downwards; word 24g + 2i + parity
  logic [1:0] update_group;
  logic [6:0] update_word;

  assign update_group = ~group;
  assign update_word = {update_group, 4'b0000} + {1'b0, update_group, 3'b000} + {2'b00, pair, odd};

  // Issue pipelines, bit s set in the s-th cycle after issue. use_weight
  // stands for filter stage 2 and weight_load for update stage 4, and b_ren
  // is filter stage 0, so that no flop has an equal twin.
  logic [1:0] filter_stage;
  logic [3:0] update_stage;
  logic       update_last;
  logic [2:0] first_stage;
  logic [4:0] last_stage;
  logic [3:0] pair_stage;
  logic [1:0] group_stage;
  logic [6:0] word_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_stage <= '0;
      update_stage <= '0;
      update_last <= 1'b0;
      first_stage <= '0;
      last_stage <= '0;
      pair_stage <= '0;
      group_stage <= '0;
      word_stage <= '0;
    end else if (flush) begin
      filter_stage <= '0;
      update_stage <= '0;
      update_last <= 1'b0;
      first_stage <= '0;
      last_stage <= '0;
    end else begin
      filter_stage <= {filter_stage[0], filter_issue};
      update_stage <= {update_stage[2:0], update_issue};
      update_last <= weight_load;
      first_stage <= {first_stage[1:0], filter_issue & (pair == 4'd0)};
      last_stage <= {last_stage[3:0], filter_issue & pair_last};
      if (filter_issue || update_issue) begin
        pair_stage <= pair;
        group_stage <= update_group;
        word_stage <= update_word;
      end
    end
  end

  // write addresses repeat the read addresses four cycles later
  logic [7:0] a_addr_delay [3];

  always_ff @(posedge clk) begin
    a_addr_delay[0] <= a_addr;
    a_addr_delay[1] <= a_addr_delay[0];
    a_addr_delay[2] <= a_addr_delay[1];
  end

  // memory port controls
  logic read_word;
  logic write_word;

  assign read_word = (filter_issue | update_stage[0] | update_stage[1]) & ~flush;
  assign write_word = (weight_load | update_last) & ~flush;
  assign b_ren = filter_stage[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men <= 1'b0;
      a_wen <= 1'b0;
      a_ren <= 1'b0;
      a_addr <= '0;
      b_men <= 1'b0;
      b_wen <= 1'b0;
      b_addr <= '0;
      b_low <= 1'b0;
    end else begin
      a_men <= clear | read_word;
      a_wen <= clear;
      a_ren <= read_word;
      if (clear) begin
        a_addr <= clear_addr;
      end else if (filter_issue) begin
        a_addr <= {cycle[6:0], 1'b0};
      end else if (update_stage[0]) begin
        a_addr <= {1'b0, word_stage};
      end else if (update_stage[1]) begin
        a_addr <= a_addr + 8'd96;
      end

      b_men <= (filter_issue & ~flush) | write_word;
      b_wen <= write_word;
      b_low <= update_last;
      if (filter_issue) begin
        b_addr <= {cycle[6:0], 1'b1};
      end else if (write_word) begin
        b_addr <= a_addr_delay[2];
      end
    end
  end

  // The partial beam waits two cycles after the last error, so that it leaves
  // the partition in the same cycle as with the longer multiplier pipeline.
  logic [1:0] beam_stage;

  // datapath controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_shift <= 1'b0;
      tap_pair <= '0;
      use_weight <= 1'b0;
      error_even <= 1'b0;
      error_odd <= 1'b0;
      acc_en <= 1'b0;
      acc_first <= 1'b0;
      weight_load <= 1'b0;
      error_load <= 1'b0;
      error_group <= '0;
      operand_load <= 1'b0;
      operand_group <= '0;
      beam_stage <= '0;
      beam_load <= 1'b0;
    end else if (flush) begin
      slice_shift <= clear;
      use_weight <= 1'b0;
      error_even <= 1'b0;
      error_odd <= 1'b0;
      acc_en <= 1'b0;
      weight_load <= 1'b0;
      error_load <= 1'b0;
      error_group <= '0;
      operand_load <= 1'b0;
      beam_stage <= '0;
      beam_load <= 1'b0;
    end else begin
      slice_shift <= start;
      if (filter_stage[0] || update_stage[0]) begin
        tap_pair <= pair_stage;
      end
      use_weight <= filter_stage[1];
      error_even <= update_stage[1] & ~odd;
      error_odd <= update_stage[1] & odd;
      acc_en <= use_weight;
      acc_first <= first_stage[2];
      weight_load <= update_stage[3];
      error_load <= last_stage[4];
      if (error_load) begin
        error_group <= error_group + 2'd1;
      end
      operand_load <= update_stage[0] & (pair_stage == 4'd0) & (group_stage != 2'd3);
      operand_group <= group_stage;
      beam_stage <= {beam_stage[0], error_load & (error_group == 2'd3)};
      beam_load <= beam_stage[1];
    end
  end

  // last filter product to first update operand, at most 7 cycles
  error_path: assert property (@(posedge clk) disable iff (!rst_n || flush)
    (error_even || error_odd) && !$past(error_even || error_odd, 2) |->
      $past(acc_en, 1) || $past(acc_en, 2) || $past(acc_en, 3) || $past(acc_en, 4)
      || $past(acc_en, 5) || $past(acc_en, 6) || $past(acc_en, 7))
    else $error("cwd_cancel_ctrl: update operand later than 7 cycles after the last filter product");

  // a sample must not arrive while the previous one still needs its inputs
  sample_spacing: assert property (@(posedge clk) disable iff (!rst_n || flush)
    sample_valid |-> !pending && !(running && cycle <= END_FILTER))
    else $error("cwd_cancel_ctrl: decimated sample arrived before the previous filter pass ended");

endmodule
