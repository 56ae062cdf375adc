module cwd_regs
  import cwd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // requests from the ring
  input  logic                        req_valid,
  input  logic                        req_write,
  input  logic [15:0]                 req_addr,
  input  logic [31:0]                 req_wdata,
  output logic                        req_done,
  output logic [31:0]                 req_rdata,

  // status sources
  input  logic                        link_gap,
  input  logic                        fifo_full,
  input  logic [PARTS-1:0]            part_ready,
  input  logic                        dec8_ready,
  input  logic [15:0]                 pb_interval,
  output logic                        core_ready,

  // partition configuration
  output logic [PARTS-1:0]            cfg_valid,
  output logic                        cfg_write,
  output logic [2:0]                  cfg_addr,
  output logic [31:0]                 cfg_wdata,
  input  logic [PARTS*32-1:0]         cfg_rdata,

  // memory BIST
  output logic                        start_write,
  input  logic                        bist_done,
  input  logic [2:0]                  bist_fail,
  input  logic [PARTS-1:0]            part_bist_done,
  input  logic [PARTS*PART_SRAMS-1:0] part_bist_fail,

  // capture
  output logic                        capture_arm,
  output logic [3:0]                  capture_group,
  input  logic                        capture_armed,
  input  logic                        capture_done,
  output logic                        capture_rd_valid,
  output logic [8:0]                  capture_rd_addr,
  input  logic                        capture_rd_done,
  input  logic [31:0]                 capture_rd_data
);

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CTRL         = 16'h0001;
  localparam logic [15:0] ADDR_MU           = 16'h0002;
  localparam logic [15:0] ADDR_STATUS       = 16'h0003;
  localparam logic [15:0] ADDR_LINK_DROPS   = 16'h0004;
  localparam logic [15:0] ADDR_PB_INTERVAL  = 16'h0005;
  localparam logic [15:0] ADDR_BIST_CTRL    = 16'h0008;
  localparam logic [15:0] ADDR_BIST_FAIL    = 16'h0009;
  localparam logic [15:0] ADDR_CAPTURE_CTRL = 16'h000C;

  typedef enum logic [1:0] {
    REG_IDLE,
    REG_PART_READ,
    REG_CAPTURE_READ
  } reg_state_t;

  reg_state_t  reg_state;
  logic [1:0]  ctrl;
  logic [4:0]  mu;
  logic        link_gap_seen;
  logic        fifo_full_seen;
  logic [15:0] link_drops;
  logic [1:0]  part_select;
  logic [31:0] part_rdata;
  logic [1:0]  wait_count;

  logic        bist_running;
  logic        bist_ran;
  logic        top_started;
  logic        top_finished;
  logic [PARTS-1:0] part_started;
  logic [PARTS-1:0] part_finished;
  logic [CHIP_SRAMS-1:0] bist_fail_all;

  logic        is_weight;
  logic        is_capture;
  logic        status_clear;
  logic        drops_clear;
  logic [31:0] local_rdata;

  assign is_weight = (req_addr[15:4] == 12'h001);
  assign is_capture = (req_addr[15:9] == 7'b0000_001);
  assign start_write = !bist_running && (reg_state == REG_IDLE) && req_valid && req_write &&
                       (req_addr == ADDR_BIST_CTRL) && req_wdata[0];
  assign bist_fail_all = {part_bist_fail, bist_fail};
  // frames keep flowing after a BIST start until the partitions close their
  // inputs at their own schedule boundary, else they would wait for it forever
  assign core_ready = (&part_ready) && dec8_ready;

  // local registers
  always_comb begin
    local_rdata = '0;
    case (req_addr)
      ADDR_ID:           local_rdata = CHIP_ID;
      ADDR_CTRL:         local_rdata = {30'd0, ctrl};
      ADDR_MU:           local_rdata = {27'd0, mu};
      ADDR_STATUS:       local_rdata = {29'd0, fifo_full_seen, link_gap_seen, core_ready && !bist_running};
      ADDR_LINK_DROPS:   local_rdata = {16'd0, link_drops};
      ADDR_PB_INTERVAL:  local_rdata = {16'd0, pb_interval};
      ADDR_BIST_CTRL:    local_rdata = {29'd0, |bist_fail_all, bist_ran && !bist_running, bist_running};
      ADDR_BIST_FAIL:    local_rdata = 32'(bist_fail_all);
      ADDR_CAPTURE_CTRL: local_rdata = {22'd0, capture_done, capture_armed, 4'd0, capture_group};
      default:           local_rdata = '0;
    endcase
  end

  assign status_clear = (reg_state == REG_IDLE) && req_valid && req_write && (req_addr == ADDR_STATUS);
  assign drops_clear = (reg_state == REG_IDLE) && req_valid && req_write && (req_addr == ADDR_LINK_DROPS);

  // requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_state <= REG_IDLE;
      req_done <= 1'b0;
      req_rdata <= '0;
      ctrl <= 2'b01;
      mu <= 5'd6;
      cfg_valid <= '0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      part_select <= '0;
      wait_count <= '0;
      capture_arm <= 1'b0;
      capture_group <= '0;
      capture_rd_valid <= 1'b0;
      capture_rd_addr <= '0;
    end else begin
      req_done <= 1'b0;
      cfg_valid <= '0;
      capture_arm <= 1'b0;
      capture_rd_valid <= 1'b0;

      case (reg_state)
        REG_IDLE: begin
          if (req_valid && is_weight) begin
            cfg_valid <= PARTS'(1) << req_addr[3:2];
            cfg_write <= req_write;
            cfg_addr <= {1'b0, req_addr[1:0]};
            cfg_wdata <= req_wdata;
            if (req_write) begin
              req_done <= 1'b1;
            end else begin
              part_select <= req_addr[3:2];
              wait_count <= '0;
              reg_state <= REG_PART_READ;
            end
          end else if (req_valid && is_capture) begin
            if (req_write) begin
              req_rdata <= '0;
              req_done <= 1'b1;
            end else begin
              capture_rd_valid <= 1'b1;
              capture_rd_addr <= req_addr[8:0];
              reg_state <= REG_CAPTURE_READ;
            end
          end else if (req_valid) begin
            req_rdata <= local_rdata;
            req_done <= 1'b1;
            if (req_write) begin
              case (req_addr)
                ADDR_CTRL: begin
                  ctrl <= req_wdata[1:0];
                  cfg_valid <= '1;
                  cfg_write <= 1'b1;
                  cfg_addr <= 3'd4;
                  cfg_wdata <= {30'd0, req_wdata[1:0]};
                end
                ADDR_MU: begin
                  mu <= req_wdata[4:0];
                  cfg_valid <= '1;
                  cfg_write <= 1'b1;
                  cfg_addr <= 3'd5;
                  cfg_wdata <= {27'd0, req_wdata[4:0]};
                end
                ADDR_CAPTURE_CTRL: begin
                  capture_group <= req_wdata[3:0];
                  capture_arm <= req_wdata[8];
                end
                default: begin
                end
              endcase
            end
          end
        end

        // cfg_rdata is valid two cycles after cfg_valid and is registered once here
        REG_PART_READ: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            req_rdata <= part_rdata;
            req_done <= 1'b1;
            reg_state <= REG_IDLE;
          end
        end

        REG_CAPTURE_READ: begin
          if (capture_rd_done) begin
            req_rdata <= capture_rd_data;
            req_done <= 1'b1;
            reg_state <= REG_IDLE;
          end
        end

        default: begin
          reg_state <= REG_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_rdata <= '0;
    end else begin
      part_rdata <= cfg_rdata[32*part_select +: 32];
    end
  end

  // link status; an event in the cycle of a clearing write is kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_gap_seen <= 1'b0;
      fifo_full_seen <= 1'b0;
      link_drops <= '0;
    end else begin
      link_gap_seen <= (link_gap_seen && !(status_clear && req_wdata[1])) || link_gap;
      fifo_full_seen <= (fifo_full_seen && !(status_clear && req_wdata[2])) || fifo_full;
      if (drops_clear) begin
        link_drops <= 16'(link_gap);
      end else if (link_gap && link_drops != 16'hFFFF) begin
        link_drops <= link_drops + 16'd1;
      end
    end
  end

  // memory BIST; a controller counts as finished once its done has been low
  // after the start and is high again, because a stale done can stay high
  // until the controller reaches its schedule boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_running <= 1'b0;
      bist_ran <= 1'b0;
      top_started <= 1'b0;
      top_finished <= 1'b0;
      part_started <= '0;
      part_finished <= '0;
    end else begin
      if (start_write) begin
        bist_running <= 1'b1;
        bist_ran <= 1'b1;
        top_started <= 1'b0;
        top_finished <= 1'b0;
        part_started <= '0;
        part_finished <= '0;
      end else if (bist_running) begin
        top_started <= top_started || !bist_done;
        top_finished <= top_finished || (top_started && bist_done);
        part_started <= part_started | ~part_bist_done;
        part_finished <= part_finished | (part_started & part_bist_done);
        bist_running <= !(top_finished && (&part_finished));
      end
    end
  end

endmodule
