rtl/cwd_pkg.sv
rtl/cwd_sync.sv
rtl/cwd_clock_mux.sv
rtl/cwd_reset_mux.sv
rtl/cwd_clkrst.sv
rtl/cwd_clock_gate.sv
rtl/cwd_link_rx.sv
rtl/cwd_distrib.sv
tb/unit/top_cells.sv
tb/unit/top_link_tb.sv
