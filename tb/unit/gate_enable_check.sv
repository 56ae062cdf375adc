// Every gated operand bank of a canceller unit may load only in the pass
// stages that it serves. Stages are counted as in the control: b_ren marks
// filter stage 0, and the update operand (error_even or error_odd) update
// stage 2. Update stage 1 is known only from the operand of the next cycle,
// so every cycle is checked one cycle late.
module gate_enable_check (
  input logic clk,
  input logic rst_n,
  input logic flush,

  // unit controls
  input logic a_ren,
  input logic b_ren,
  input logic b_wen,
  input logic use_weight,
  input logic error_even,
  input logic error_odd,
  input logic acc_en,
  input logic weight_load,

  // gate enables
  input logic read_b_enable,
  input logic ref_enable,
  input logic even_enable,
  input logic odd_enable,
  input logic step_enable
);

  logic       operand;
  logic       quiet;
  logic [3:0] filter_mark;
  logic [3:0] update_mark;
  logic [1:0] flush_seen;
  logic       quiet_seen;
  logic       update_read_seen;
  logic       read_b_seen;
  logic       ref_seen;
  logic       even_seen;
  logic       odd_seen;
  logic       step_seen;
  int         warm = 0;

  assign operand = error_even | error_odd;
  assign quiet = ~(a_ren | b_ren | b_wen | use_weight | operand | acc_en | weight_load);

  // history, bit k set k+1 cycles before the current one
  always_ff @(posedge clk) begin
    filter_mark <= {filter_mark[2:0], b_ren};
    update_mark <= {update_mark[2:0], operand};
    flush_seen <= {flush_seen[0], flush};
    quiet_seen <= quiet;
    update_read_seen <= a_ren & ~b_ren;
    read_b_seen <= read_b_enable;
    ref_seen <= ref_enable;
    even_seen <= even_enable;
    odd_seen <= odd_enable;
    step_seen <= step_enable;
  end

  // stages of the cycle before the current one
  logic filter_early;
  logic filter_product;
  logic update_first;
  logic update_product;
  logic update_step;
  logic update_write;

  assign filter_early = |filter_mark[2:0];
  assign filter_product = filter_mark[2];
  assign update_product = update_mark[0];
  assign update_step = update_mark[1] & ~flush_seen[1];
  assign update_write = update_mark[3];

  // A hold clears the operand of the next cycle, so in a cycle of hold
  // update stage 1 is taken from the unit's read enables instead.
  assign update_first = operand | (flush_seen[0] & update_read_seen);

  // counts
  logic checking;
  int   cycles = 0;
  int   quiet_cycles = 0;
  int   read_b_loads = 0;
  int   ref_loads = 0;
  int   product_loads = 0;
  int   step_loads = 0;
  int   violations = 0;

  assign checking = rst_n && warm >= 5;

  always @(posedge clk) begin
    warm <= rst_n ? warm + 1 : 0;
    if (checking) begin
      cycles++;
      if (quiet_seen) quiet_cycles++;
      if (read_b_seen) read_b_loads++;
      if (ref_seen) ref_loads++;
      if (even_seen || odd_seen) product_loads++;
      if (step_seen) step_loads++;
    end
  end

  string path;

  initial path = $sformatf("%m");

  function automatic void violation(string what);
    violations++;
    $error("gate_enable_check: %s: %s", path, what);
  endfunction

  // no control, no load
  always @(posedge clk) begin
    if (checking) begin
      if (quiet_seen && (read_b_seen || ref_seen || even_seen || odd_seen || step_seen)) begin
        violation($sformatf("gate open without control (read_b %b, ref %b, even %b, odd %b, step %b)",
                            read_b_seen, ref_seen, even_seen, odd_seen, step_seen));
      end

      // banks against their stages
      if (read_b_seen && !filter_early) begin
        violation("read_b gate open outside filter stages 0 to 2");
      end
      if (ref_seen && !(filter_early || update_first)) begin
        violation("reference gate open outside filter stages 0 to 2 and update stage 1");
      end
      if ((even_seen || odd_seen) && !(filter_product || update_product)) begin
        violation($sformatf("multiplier gate open outside filter and update stage 2 (even %b, odd %b)",
                            even_seen, odd_seen));
      end
      if (even_seen != odd_seen) begin
        violation("multiplier gates disagree");
      end
      if (step_seen && !(update_first || update_write)) begin
        violation("step gate open outside update stages 1 and 5");
      end
      if (update_step && !step_seen) begin
        violation("step gate closed in update stage 3");
      end
    end
  end

  final begin
    $display("gate_enable_check: %m: %0d cycles checked, %0d without control; loads: read_b %0d, reference %0d, products %0d, step %0d; %0d violations",
             cycles, quiet_cycles, read_b_loads, ref_loads, product_loads, step_loads, violations);
  end

endmodule

bind cwd_cancel_unit gate_enable_check u_gate_enable_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .flush         (cwd_part.hold),
  .a_ren         (a_ren),
  .b_ren         (b_ren),
  .b_wen         (b_wen),
  .use_weight    (use_weight),
  .error_even    (error_even),
  .error_odd     (error_odd),
  .acc_en        (acc_en),
  .weight_load   (weight_load),
  .read_b_enable (u_read_b_gate.enable),
  .ref_enable    (u_ref_gate.enable),
  .even_enable   (u_even_gate.enable),
  .odd_enable    (u_odd_gate.enable),
  .step_enable   (u_step_gate.enable)
);
