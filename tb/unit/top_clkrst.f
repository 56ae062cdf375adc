rtl/cwd_sync.sv
rtl/cwd_clock_mux.sv
rtl/cwd_reset_mux.sv
rtl/cwd_clkrst.sv
tb/unit/top_cells.sv
tb/unit/top_clkrst_tb.sv
