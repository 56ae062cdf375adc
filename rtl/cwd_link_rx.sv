module cwd_link_rx (
  input  logic         link_clk,
  input  logic         rst_link_n,
  input  logic         clear_link_n,
  input  logic         link_frame,
  input  logic [13:0]  link_data,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear_n,
  output logic         frame_valid,
  output logic [543:0] frame_words,
  output logic [7:0]   frame_count,
  input  logic         frame_pop,
  output logic         gap_pulse,
  output logic         full_pulse
);

  localparam int PAIRS = 20;
  localparam int PAIR_BITS = 28;
  localparam int SLOT_BITS = 552;

  function automatic logic [1:0] gray_next(input logic [1:0] gray);
    return {gray[0], ~gray[1]};
  endfunction

  // bit 28k+t of the frame sits at position (4k+t) mod 8 of its byte
  function automatic logic [7:0] fold_pair(input logic [27:0] bits, input logic last, input logic odd);
    logic [7:0] folded;
    folded = '0;
    for (int t = 0; t < PAIR_BITS; t++) begin
      if (!last || t < 20) begin
        folded[t % 8] = folded[t % 8] ^ bits[t];
      end
    end
    return odd ? {folded[3:0], folded[7:4]} : folded;
  endfunction

  // ddr capture
  logic [13:0] rise_data;
  logic        rise_frame;
  logic [13:0] fall_data;
  logic        fall_frame;

  always_ff @(posedge link_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      rise_data <= '0;
      rise_frame <= 1'b0;
    end else begin
      rise_data <= link_data;
      rise_frame <= link_frame;
    end
  end

  always_ff @(negedge link_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      fall_data <= '0;
      fall_frame <= 1'b0;
    end else begin
      fall_data <= link_data;
      fall_frame <= link_frame;
    end
  end

  // frame assembly, one pair of beats a link_clk cycle
  logic [27:0] pair_bits;
  logic        in_frame;
  logic [4:0]  pair_index;
  logic [7:0]  check_acc;
  logic        slot_ok;
  logic        active_at_start;
  logic        continuity_ok;
  logic [7:0]  last_count;
  logic        gap_pending;
  logic        commit_q;
  logic        gap_q;
  logic        full_q;
  logic        checked_q;

  logic        frame_start;
  logic        frame_broken;
  logic        frame_last;
  logic        check_ok;
  logic        frame_checked;
  logic        frame_bad;
  logic        full_loss;
  logic        count_jump;
  logic [7:0]  pair_count;
  logic [7:0]  check_final;

  logic [1:0]  wptr;
  logic [1:0]  wptr_now;
  logic [1:0]  rptr_link;
  logic [1:0]  rptr;
  logic        core_active;
  logic        core_active_link;
  logic        frames_seen;
  logic        gap_toggle;
  logic        full_toggle;
  logic        slot_free;
  logic        write_en;
  logic        write_slot;
  logic [4:0]  write_index;

  assign pair_bits = {fall_data, rise_data};
  assign pair_count = pair_bits[19:12];

  assign frame_start = rise_frame & ~fall_frame;
  assign frame_broken = (in_frame & (rise_frame | fall_frame)) | (rise_frame & fall_frame);
  assign frame_last = in_frame & ~rise_frame & ~fall_frame & (pair_index == 5'(PAIRS - 1));

  assign check_final = check_acc ^ fold_pair(pair_bits, 1'b1, 1'b1);
  assign check_ok = (check_final == pair_bits[27:20]);
  assign frame_checked = frame_last & check_ok;
  assign frame_bad = frame_last & ~check_ok;
  assign full_loss = frame_checked & ~slot_ok & active_at_start;
  assign count_jump = frames_seen & (~continuity_ok | (pair_count != last_count + 8'd1));

  // the pointer that a frame starting now writes behind, with a pending commit
  assign wptr_now = commit_q ? gray_next(wptr) : wptr;
  assign slot_free = (wptr_now != ~rptr_link);
  assign write_slot = wptr_now[1] ^ wptr_now[0];
  assign write_index = rise_frame ? 5'd0 : pair_index;
  assign write_en = frame_start ? slot_free : (in_frame & slot_ok);

  always_ff @(posedge link_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      in_frame <= 1'b0;
      pair_index <= '0;
      check_acc <= '0;
      slot_ok <= 1'b0;
      active_at_start <= 1'b0;
    end else begin
      if (frame_start) begin
        in_frame <= 1'b1;
        pair_index <= 5'd1;
        check_acc <= fold_pair(pair_bits, 1'b0, 1'b0);
        slot_ok <= slot_free;
        active_at_start <= core_active_link;
      end else if (in_frame) begin
        in_frame <= ~fall_frame & ~frame_last;
        pair_index <= pair_index + 5'd1;
        check_acc <= check_acc ^ fold_pair(pair_bits, 1'b0, pair_index[0]);
      end
    end
  end

  // frame outcome, registered before it reaches the pointer and the event toggles
  always_ff @(posedge link_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      continuity_ok <= 1'b0;
      last_count <= '0;
      gap_pending <= 1'b0;
      commit_q <= 1'b0;
      gap_q <= 1'b0;
      full_q <= 1'b0;
      checked_q <= 1'b0;
    end else begin
      commit_q <= frame_checked & slot_ok;
      full_q <= full_loss;
      checked_q <= frame_checked;
      gap_q <= frame_broken | frame_bad | full_loss | (frame_checked & count_jump & ~gap_pending);

      if (frame_checked) begin
        continuity_ok <= 1'b1;
        last_count <= pair_count;
        gap_pending <= 1'b0;
      end else if (frame_broken || frame_bad) begin
        gap_pending <= 1'b1;
      end
    end
  end

  // write pointer and event toggles, cleared at power-up only
  always_ff @(posedge link_clk or negedge clear_link_n) begin
    if (!clear_link_n) begin
      wptr <= '0;
      frames_seen <= 1'b0;
      gap_toggle <= 1'b0;
      full_toggle <= 1'b0;
    end else begin
      if (commit_q) begin
        wptr <= gray_next(wptr);
      end
      if (checked_q) begin
        frames_seen <= 1'b1;
      end
      gap_toggle <= gap_toggle ^ gap_q;
      full_toggle <= full_toggle ^ full_q;
    end
  end

  cwd_sync #(.WIDTH(3)) u_sync_read (
    .clk   (link_clk),
    .rst_n (clear_link_n),
    .d     ({core_active, rptr}),
    .q     ({core_active_link, rptr_link})
  );

  // frame store, two slots written a pair at a time
  logic [SLOT_BITS-1:0] slot [2];
  logic [PAIRS*PAIR_BITS-1:0] pair_repeat;
  logic [SLOT_BITS-1:0] field_mask;

  assign pair_repeat = {PAIRS{pair_bits}};

  for (genvar k = 0; k < PAIRS; k++) begin : g_field
    localparam int WIDTH = (k == PAIRS - 1) ? SLOT_BITS - PAIR_BITS * k : PAIR_BITS;
    assign field_mask[PAIR_BITS*k +: WIDTH] = {WIDTH{write_index == 5'(k)}};
  end

  always_ff @(posedge link_clk) begin
    if (write_en) begin
      slot[write_slot] <= (slot[write_slot] & ~field_mask) | (pair_repeat[SLOT_BITS-1:0] & field_mask);
    end
  end

  // read side
  typedef enum logic [1:0] {
    READ_WAIT,
    READ_SKIP,
    READ_RUN
  } read_state_t;

  read_state_t read_state;
  logic [1:0]  wptr_sync;
  logic        gap_sync;
  logic        full_sync;
  logic [1:0]  rptr_target;
  logic [1:0]  wait_count;
  logic [3:0]  active_count;
  logic        gap_seen;
  logic        full_seen;
  logic        read_advance;
  logic [SLOT_BITS-1:0] head;

  cwd_sync #(.WIDTH(4)) u_sync_write (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({full_toggle, gap_toggle, wptr}),
    .q     ({full_sync, gap_sync, wptr_sync})
  );

  // after rst_n the synchronizer refills, then the read pointer steps up to
  // the write pointer one Gray step at a time so the write side never sees a jump
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_WAIT;
      wait_count <= '0;
      rptr_target <= '0;
      gap_seen <= 1'b0;
      full_seen <= 1'b0;
      gap_pulse <= 1'b0;
      full_pulse <= 1'b0;
      active_count <= '0;
      core_active <= 1'b0;
    end else begin
      gap_pulse <= 1'b0;
      full_pulse <= 1'b0;

      case (read_state)
        READ_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            rptr_target <= wptr_sync;
            gap_seen <= gap_sync;
            full_seen <= full_sync;
            read_state <= READ_SKIP;
          end
        end
        READ_SKIP: begin
          if (rptr == rptr_target) begin
            read_state <= READ_RUN;
          end
        end
        default: begin
        end
      endcase

      if (read_state != READ_WAIT) begin
        gap_seen <= gap_sync;
        full_seen <= full_sync;
        gap_pulse <= gap_sync ^ gap_seen;
        full_pulse <= full_sync ^ full_seen;
      end

      // full-FIFO losses count once the write side can see the new read pointer
      if (read_state == READ_RUN && !core_active) begin
        active_count <= active_count + 4'd1;
        core_active <= (active_count == 4'd7);
      end
    end
  end

  assign frame_valid = (read_state == READ_RUN) && (rptr != wptr_sync);
  assign read_advance = ((read_state == READ_SKIP) && (rptr != rptr_target)) || (frame_valid && frame_pop);

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      rptr <= '0;
    end else if (read_advance) begin
      rptr <= gray_next(rptr);
    end
  end

  // the pointers cross as Gray codes, so each moves by at most one step a cycle
  write_pointer_step: assert property (@(posedge link_clk) disable iff (!clear_link_n) (wptr == $past(wptr)) || (wptr == gray_next($past(wptr))))
    else $error("cwd_link_rx: write pointer jumped");
  read_pointer_step: assert property (@(posedge clk) disable iff (!clear_n) (rptr == $past(rptr)) || (rptr == gray_next($past(rptr))))
    else $error("cwd_link_rx: read pointer jumped");

  assign head = slot[rptr[1] ^ rptr[0]];
  assign frame_words = head[543:0];
  assign frame_count = head[551:544];

endmodule
