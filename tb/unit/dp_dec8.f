-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
rtl/cwd_pkg.sv
rtl/cwd_sram_sp256x32.sv
rtl/cwd_clock_gate.sv
tb/unit/sg13g2_slgcp_1.v
rtl/cwd_dec8.sv
rtl/cwd_out_tx.sv
tb/unit/dp_dec8_tb.sv
