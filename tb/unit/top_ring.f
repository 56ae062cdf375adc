rtl/cwd_pkg.sv
rtl/cwd_sync.sv
rtl/cwd_clock_mux.sv
rtl/cwd_reset_mux.sv
rtl/cwd_clkrst.sv
rtl/cwd_clock_gate.sv
rtl/cwd_ring.sv
rtl/cwd_regs.sv
tb/unit/top_cells.sv
tb/unit/top_ring_tb.sv
