module cwd_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,

  // frames as the distributor sends them, with the armed group's word
  input  logic         frame_sent,
  input  logic [31:0]  capture_word,

  // control and reads from the registers
  input  logic         arm,
  output logic         armed,
  output logic         done,
  input  logic         rd_valid,
  input  logic [8:0]   rd_addr,
  output logic         rd_done,
  output logic [31:0]  rd_data,
  output logic         idle,

  // memory BIST
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic [31:0]  bist_din,
  output logic [31:0]  bist_dout
);

  logic [8:0]  word;
  logic        store;
  logic        read_request;
  logic        read_waiting;
  logic [8:0]  read_addr;
  logic        read_issued;
  logic        read_fetched;

  // capture pins, registered
  logic        mem_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [8:0]  mem_addr;
  logic [31:0] mem_din;
  logic [31:0] mem_dout;

  // the capture's write always wins the port, and a read that meets it waits a cycle
  assign store = frame_sent && armed && !arm && !hold;
  assign read_request = rd_valid || read_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      armed <= 1'b0;
      done <= 1'b0;
      read_waiting <= 1'b0;
      read_addr <= '0;
      read_issued <= 1'b0;
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
      mem_addr <= '0;
      mem_din <= '0;
    end else begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
      read_issued <= 1'b0;

      // arm and store
      if (arm) begin
        word <= '0;
        armed <= 1'b1;
        done <= 1'b0;
      end else if (store) begin
        mem_men <= 1'b1;
        mem_wen <= 1'b1;
        mem_addr <= word;
        mem_din <= capture_word;
        word <= word + 9'd1;
        if (word == 9'd511) begin
          armed <= 1'b0;
          done <= 1'b1;
        end
      end

      // reads, which return what the macro shows while BIST holds the port
      if (rd_valid) begin
        read_addr <= rd_addr;
      end
      if (read_request && store) begin
        read_waiting <= 1'b1;
      end else if (read_request) begin
        read_waiting <= 1'b0;
        read_issued <= 1'b1;
        mem_men <= !hold;
        mem_ren <= !hold;
        mem_addr <= rd_valid ? rd_addr : read_addr;
      end
    end
  end

  cwd_sram_sp512x32 u_mem (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (mem_men),
    .wen       (mem_wen),
    .ren       (mem_ren),
    .addr      (mem_addr),
    .din       (mem_din),
    .dout      (mem_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  assign bist_dout = mem_dout;

  // read data, registered straight from the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_fetched <= 1'b0;
      rd_done <= 1'b0;
      rd_data <= '0;
    end else begin
      read_fetched <= read_issued;
      rd_done <= read_fetched;
      if (read_fetched) begin
        rd_data <= mem_dout;
      end
    end
  end

  assign idle = !(mem_men && mem_wen);

endmodule
