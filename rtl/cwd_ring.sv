module cwd_ring (
  input  logic        ring_clk,
  input  logic        rst_ring_n,
  input  logic        ring_frame_in,
  input  logic        ring_data_in,
  output logic        ring_frame_out,
  output logic        ring_data_out,

  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        req_done,
  input  logic [31:0] req_rdata
);

  localparam int FRAME_BITS = 49;

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_RECEIVE,
    RING_DECIDE,
    RING_WAIT,
    RING_RESPOND
  } ring_state_t;

  typedef enum logic [1:0] {
    CORE_BLOCKED,
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  ring_state_t ring_state;
  logic        frame_in_q;
  logic        data_in_q;
  logic [5:0]  bit_count;
  logic [48:0] rx_shift;
  logic [48:0] tx_shift;
  logic        request;
  logic        ack_ring;
  logic        core_up;

  // held request, never reset: loads only while request and acknowledge are low
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_data;

  core_state_t core_state;
  logic        request_core;
  logic        ack;
  logic [31:0] read_hold;

  // ring pins
  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      frame_in_q <= 1'b0;
      data_in_q <= 1'b0;
    end else begin
      frame_in_q <= ring_frame_in;
      data_in_q <= ring_data_in;
    end
  end

  // The ring side sees the core's reset only through core_alive, a core
  // register that rst_n clears and that sets again once the core has seen
  // the ring side take it low (core_seen), so even a short rst_n reaches the
  // ring side, and core_up changes on ring_clk edges alone, both ways.
  logic core_alive;
  logic core_seen;

  cwd_sync u_sync_core_up (
    .clk   (ring_clk),
    .rst_n (rst_ring_n),
    .d     (core_alive),
    .q     (core_up)
  );

  cwd_sync #(.RESET_VALUE(1'b1)) u_sync_core_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_up),
    .q     (core_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else if (!core_seen) begin
      core_alive <= 1'b1;
    end
  end

  cwd_sync u_sync_ack (
    .clk   (ring_clk),
    .rst_n (rst_ring_n),
    .d     (ack),
    .q     (ack_ring)
  );

  // ring framing
  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_state <= RING_IDLE;
      bit_count <= '0;
      rx_shift <= '0;
      tx_shift <= '0;
      request <= 1'b0;
      ring_frame_out <= 1'b0;
      ring_data_out <= 1'b0;
    end else begin
      ring_frame_out <= 1'b0;
      ring_data_out <= 1'b0;

      case (ring_state)
        RING_IDLE: begin
          if (frame_in_q) begin
            rx_shift <= {rx_shift[47:0], data_in_q};
            bit_count <= 6'd1;
            ring_state <= RING_RECEIVE;
          end
        end

        RING_RECEIVE: begin
          rx_shift <= {rx_shift[47:0], data_in_q};
          bit_count <= bit_count + 6'd1;
          if (bit_count == 6'(FRAME_BITS - 1)) begin
            ring_state <= RING_DECIDE;
          end
        end

        RING_DECIDE: begin
          bit_count <= '0;
          if (!core_up) begin
            tx_shift <= {1'b0, rx_shift[47:32], rx_shift[48] ? rx_shift[31:0] : 32'd0};
            ring_state <= RING_RESPOND;
          end else if (!request && !ack_ring) begin
            request <= 1'b1;
            ring_state <= RING_WAIT;
          end
        end

        RING_WAIT: begin
          if (!core_up) begin
            request <= 1'b0;
            tx_shift <= {1'b0, held_addr, held_write ? held_data : 32'd0};
            ring_state <= RING_RESPOND;
          end else if (ack_ring) begin
            request <= 1'b0;
            tx_shift <= {1'b1, held_addr, held_write ? held_data : read_hold};
            ring_state <= RING_RESPOND;
          end
        end

        // two quiet cycles follow the last bit, so a request that began
        // while the response was still on the pins is ignored
        RING_RESPOND: begin
          bit_count <= bit_count + 6'd1;
          if (bit_count < 6'(FRAME_BITS)) begin
            ring_frame_out <= (bit_count == 6'd0);
            ring_data_out <= tx_shift[48];
            tx_shift <= {tx_shift[47:0], 1'b0};
          end
          if (bit_count == 6'(FRAME_BITS + 1)) begin
            ring_state <= RING_IDLE;
          end
        end

        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_DECIDE && core_up && !request && !ack_ring) begin
      held_write <= rx_shift[48];
      held_addr <= rx_shift[47:32];
      held_data <= rx_shift[31:0];
    end
  end

  // core side of the handshake
  // the request synchronizer resets to 1, so a request raised before rst_n is
  // taken only after it has been seen low
  cwd_sync #(.RESET_VALUE(1'b1)) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= CORE_BLOCKED;
      req_valid <= 1'b0;
      ack <= 1'b0;
    end else begin
      req_valid <= 1'b0;

      case (core_state)
        CORE_BLOCKED: begin
          if (!request_core) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (request_core) begin
            req_valid <= 1'b1;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (req_done) begin
            ack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!request_core) begin
            ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // the read word, never reset: rst_n clears the acknowledge, whose fall the
  // ring side sees two ring_clk edges later, so a word that it samples with
  // the acknowledge still high stays whole
  always_ff @(posedge clk) begin
    if (core_state == CORE_BUSY && req_done) begin
      read_hold <= req_rdata;
    end
  end

  assign req_write = held_write;
  assign req_addr = held_addr;
  assign req_wdata = held_data;

endmodule
