rtl/cwd_pkg.sv
rtl/cwd_beam_sum.sv
tb/unit/dp_beam_sum_tb.sv
