+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
tb/unit/sg13g2_slgcp_1.v
rtl/cwd_pkg.sv
rtl/cwd_clock_gate.sv
rtl/cwd_mult.sv
rtl/cwd_group_weight.sv
rtl/cwd_halfband.sv
rtl/cwd_sram_sp256x32.sv
tb/unit/hb_tb.sv
