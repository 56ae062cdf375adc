module cwd_part_cfg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // register access
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [2:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  // schedule boundaries
  input  logic         flush,
  input  logic         sched_load,
  input  logic         sched_push,
  input  logic         sample_done,

  // active settings
  output logic [127:0] weights,
  output logic         cancel_en,
  output logic         freeze,
  output logic [4:0]   mu
);

  localparam logic [31:0] WEIGHT_RESET = 32'h7FFF_0000;
  localparam logic [4:0]  MU_RESET = 5'd6;

  // port registers
  logic        req_valid;
  logic        req_write;
  logic [2:0]  req_addr;
  logic [31:0] req_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
    end else begin
      req_valid <= cfg_valid;
      req_write <= cfg_write;
      req_addr <= cfg_addr;
    end
  end

  always_ff @(posedge clk) begin
    req_wdata <= cfg_wdata;
  end

  // written values
  logic [31:0] weight [4];
  logic        cancel_written;
  logic        freeze_written;
  logic [4:0]  mu_written;
  logic        write_valid;
  logic        read_valid;

  assign write_valid = req_valid && req_write;
  assign read_valid = req_valid && !req_write;

  // These gates also open while rst_n is low. A two-state simulator sees no
  // falling edge when the reset is already low at time zero, so the banks must
  // take the reset at a clock edge as the ungated flops do.
  for (genvar k = 0; k < 4; k++) begin : g_weight
    logic weight_clk;

    cwd_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || (write_valid && req_addr == 3'(k))),
      .scan_en   (scan_en),
      .gated_clk (weight_clk)
    );

    always_ff @(posedge weight_clk or negedge rst_n) begin
      if (!rst_n) begin
        weight[k] <= WEIGHT_RESET;
      end else begin
        weight[k] <= req_wdata;
      end
    end
  end

  // addresses 4 and 5 share one gate
  logic settings_clk;

  cwd_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (!rst_n || (write_valid && req_addr[2:1] == 2'b10)),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_written <= 1'b1;
      freeze_written <= 1'b0;
      mu_written <= MU_RESET;
    end else if (req_addr[0]) begin
      mu_written <= req_wdata[4:0];
    end else begin
      cancel_written <= req_wdata[0];
      freeze_written <= req_wdata[1];
    end
  end

  logic rdata_clk;

  cwd_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (!rst_n || read_valid),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      case (req_addr)
        3'd0, 3'd1, 3'd2, 3'd3: cfg_rdata <= weight[req_addr[1:0]];
        3'd4: cfg_rdata <= {30'd0, freeze_written, cancel_written};
        3'd5: cfg_rdata <= {27'd0, mu_written};
        default: cfg_rdata <= '0;
      endcase
    end
  end

  // copies used by the datapath, loaded between schedules
  logic       cancel_active;
  logic       freeze_active;
  logic [4:0] mu_active;

  logic active_clk;

  cwd_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (!rst_n || sched_load),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      weights <= {4{WEIGHT_RESET}};
      cancel_active <= 1'b1;
      freeze_active <= 1'b0;
      mu_active <= MU_RESET;
    end else begin
      weights <= {weight[3], weight[2], weight[1], weight[0]};
      cancel_active <= cancel_written;
      freeze_active <= freeze_written;
      mu_active <= mu_written;
    end
  end

  // The canceller runs a sample after the next schedule may have begun, so
  // each schedule's settings wait in a queue of two until its sample is done.
  logic [6:0] queue [2];
  logic       push_slot;
  logic       pop_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_slot <= 1'b0;
      pop_slot <= 1'b0;
    end else if (flush) begin
      push_slot <= 1'b0;
      pop_slot <= 1'b0;
    end else begin
      if (sched_push) begin
        push_slot <= ~push_slot;
      end
      if (sample_done) begin
        pop_slot <= ~pop_slot;
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_queue
    logic slot_clk;

    cwd_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || (!flush && sched_push && push_slot == 1'(k))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue[k] <= {1'b1, 1'b0, MU_RESET};
      end else begin
        queue[k] <= {cancel_active, freeze_active, mu_active};
      end
    end
  end

  assign {cancel_en, freeze, mu} = queue[pop_slot];

endmodule
