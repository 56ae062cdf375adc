module cwd_mbist #(
  parameter int MEMS = 3,
  parameter logic [MEMS-1:0] LARGE = '0,
  parameter logic [MEMS-1:0] TWO_PORT = '0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              boundary,
  output logic              busy,
  output logic              done,
  output logic [MEMS-1:0]   fail,
  output logic              bist_en,
  output logic [MEMS-1:0]   bist_a_men,
  output logic [MEMS-1:0]   bist_b_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [8:0]        bist_addr,
  output logic [31:0]       bist_din,
  input  logic [MEMS*32-1:0] a_dout,
  input  logic [MEMS*32-1:0] b_dout
);

  localparam int MEM_W = (MEMS > 1) ? $clog2(MEMS) : 1;
  localparam int SLOTS = 2 ** MEM_W;

  // padded to a power of two so that no index runs past the end
  localparam logic [SLOTS-1:0] LARGE_SLOT = SLOTS'(LARGE);
  localparam logic [SLOTS-1:0] TWO_PORT_SLOT = SLOTS'(TWO_PORT);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ENTER = 2'd1;
  localparam logic [1:0] MARCH = 2'd2;
  localparam logic [1:0] LEAVE = 2'd3;

  // march elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1,
  // 4 down r1 w0, 5 up r0, 6 up r0 on port B
  logic [1:0]       phase;
  logic [1:0]       wait_count;
  logic             pending;
  logic [MEM_W-1:0] mem;
  logic [2:0]       element;
  logic [8:0]       addr;
  logic             write_step;

  // element decode
  logic [8:0] last_addr;
  logic       read_write;
  logic       descending;
  logic       at_end;
  logic       word_done;
  logic [2:0] last_element;
  logic       last_mem;
  logic       next_descending;

  assign last_addr = LARGE_SLOT[mem] ? 9'd511 : 9'd255;
  assign read_write = (element >= 3'd1) && (element <= 3'd4);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign at_end = descending ? (addr == 9'd0) : (addr == last_addr);
  assign word_done = !read_write || write_step;
  assign last_element = TWO_PORT_SLOT[mem] ? 3'd6 : 3'd5;
  assign last_mem = (mem == MEM_W'(MEMS - 1));
  assign next_descending = (element == 3'd2) || (element == 3'd3);

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      wait_count <= '0;
      pending <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      mem <= '0;
      element <= '0;
      addr <= '0;
      write_step <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            pending <= 1'b1;
            done <= 1'b0;
          end else if (pending && boundary) begin
            pending <= 1'b0;
            busy <= 1'b1;
            phase <= ENTER;
            wait_count <= '0;
          end
        end

        ENTER: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            phase <= MARCH;
            mem <= '0;
            element <= '0;
            addr <= '0;
            write_step <= 1'b0;
          end
        end

        MARCH: begin
          if (!word_done) begin
            write_step <= 1'b1;
          end else begin
            write_step <= 1'b0;
            if (!at_end) begin
              addr <= descending ? addr - 9'd1 : addr + 9'd1;
            end else if (element != last_element) begin
              element <= element + 3'd1;
              addr <= next_descending ? last_addr : 9'd0;
            end else if (!last_mem) begin
              mem <= mem + MEM_W'(1);
              element <= '0;
              addr <= '0;
            end else begin
              phase <= LEAVE;
              wait_count <= '0;
            end
          end
        end

        LEAVE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            phase <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end

        default: phase <= IDLE;
      endcase
    end
  end

  // access decode
  logic            access;
  logic            port_b;
  logic            write_access;
  logic            enable_next;
  logic [SLOTS-1:0] select;

  assign access = (phase == MARCH);
  assign port_b = (element == 3'd6);
  assign write_access = (element == 3'd0) || (read_write && write_step);
  assign enable_next = (phase == MARCH) || ((phase == ENTER) && (wait_count == 2'd3)) || ((phase == LEAVE) && (wait_count == 2'd0));

  always_comb begin
    select = '0;
    select[mem] = 1'b1;
  end

  // registered macro pins, one cycle behind the sequencer. The data pins of
  // every macro take one register, since the march writes all ones or all zeros.
  logic             write_ones;
  logic             read_port_b;
  logic             read_expect;
  logic [MEM_W-1:0] read_mem;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_a_men <= '0;
      bist_b_men <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      write_ones <= 1'b0;
      read_port_b <= 1'b0;
      read_expect <= 1'b0;
      read_mem <= '0;
    end else begin
      bist_en <= enable_next;
      bist_a_men <= (access && !port_b) ? select[MEMS-1:0] : '0;
      bist_b_men <= (access && port_b) ? select[MEMS-1:0] : '0;
      bist_wen <= access && write_access;
      bist_ren <= access && !write_access;
      bist_addr <= addr;
      write_ones <= (element == 3'd1) || (element == 3'd3);
      read_port_b <= port_b;
      read_expect <= (element == 3'd2) || (element == 3'd4);
      read_mem <= mem;
    end
  end

  assign bist_din = {32{write_ones}};

  // read data arrives on the macro output one cycle after the read. Each
  // macro gets its own register, so that it can be placed beside the macro
  // and the long wire to the compare has a whole cycle.
  logic             data_valid;
  logic             data_port_b;
  logic             data_expect;
  logic [MEM_W-1:0] data_mem;
  logic             check;
  logic             check_expect;
  logic [MEM_W-1:0] check_mem;
  logic [31:0]      dout_q [SLOTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_port_b <= 1'b0;
      data_expect <= 1'b0;
      data_mem <= '0;
      check <= 1'b0;
      check_expect <= 1'b0;
      check_mem <= '0;
    end else begin
      data_valid <= bist_ren;
      data_port_b <= read_port_b;
      data_expect <= read_expect;
      data_mem <= read_mem;
      check <= data_valid;
      check_expect <= data_expect;
      check_mem <= data_mem;
    end
  end

  for (genvar m = 0; m < SLOTS; m++) begin : g_read
    if (m >= MEMS) begin : g_none
      assign dout_q[m] = '0;
    end else if (TWO_PORT[m]) begin : g_two_port
      always_ff @(posedge clk) begin
        if (data_valid) begin
          dout_q[m] <= data_port_b ? b_dout[m*32 +: 32] : a_dout[m*32 +: 32];
        end
      end
    end else begin : g_one_port
      always_ff @(posedge clk) begin
        if (data_valid) begin
          dout_q[m] <= a_dout[m*32 +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start && (phase == IDLE)) begin
      fail <= '0;
    end else if (check && (dout_q[check_mem] != {32{check_expect}})) begin
      fail[check_mem] <= 1'b1;
    end
  end

  no_access_around_enable_change: assert property (@(posedge clk) disable iff (!rst_n)
      (bist_en != enable_next) |-> ((bist_a_men == '0) && (bist_b_men == '0) && !access))
    else $error("cwd_mbist: macro access next to a BIST enable change");

endmodule
