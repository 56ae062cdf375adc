+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
tb/unit/sg13g2_slgcp_1.v
rtl/cwd_pkg.sv
rtl/cwd_sram_sp256x32.sv
rtl/cwd_sram_dp256x32.sv
rtl/cwd_clock_gate.sv
rtl/cwd_mult.sv
rtl/cwd_group_weight.sv
rtl/cwd_halfband.sv
rtl/cwd_mbist.sv
rtl/cwd_part_in.sv
rtl/cwd_part_cfg.sv
rtl/cwd_part_ctrl.sv
rtl/cwd_cancel_mul.sv
rtl/cwd_cancel_unit.sv
rtl/cwd_cancel_ctrl.sv
rtl/cwd_cancel_err.sv
rtl/cwd_part.sv
tb/unit/held_check.sv
tb/unit/part_model_tb.sv
