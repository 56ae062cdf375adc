rtl/cwd_pkg.sv
rtl/cwd_clock_gate.sv
tb/unit/sg13g2_slgcp_1.v
rtl/cwd_beam_sum.sv
tb/unit/dp_beam_sum_tb.sv
