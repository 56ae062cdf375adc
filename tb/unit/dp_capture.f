-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
rtl/cwd_sram_sp512x32.sv
rtl/cwd_clock_gate.sv
tb/unit/sg13g2_slgcp_1.v
rtl/cwd_capture.sv
tb/unit/dp_capture_tb.sv
