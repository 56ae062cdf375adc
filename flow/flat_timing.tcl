set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set mode $::env(MODE)
set chip_run $::env(CHIP_RUN)
set part_run $::env(PART_RUN)
set out $::env(OUT)

set_thread_count 4

# cells, pads and SRAMs of one corner
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set pad_corner [dict get {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# both levels as routed
read_verilog $part_run/layout/final.v
read_verilog $chip_run/layout/final.v
link_design cwd_chip

read_sdc $::env(SDC)

# real wires at both levels
read_spef $chip_run/parasitics/$cell_corner.spef
foreach part {u_part0 u_part1 u_part2 u_part3} {
    read_spef -path $part $part_run/parasitics/$cell_corner.spef
}
set_propagated_clock [all_clocks]
report_parasitic_annotation -report_unannotated > $out/$corner.$mode.annotation.rpt

# worst paths, the worst through a partition pin, every endpoint that misses
foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -group_path_count 5 -sort_by_slack -digits 3 -fields {slew cap} > $out/$corner.$mode.$check.rpt
    report_checks -path_delay $delay -through [get_pins {u_part*/*}] -digits 3 -fields {slew cap} > $out/$corner.$mode.$check.boundary.rpt
    report_checks -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 > $out/$corner.$mode.$check.misses
}

with_output_to_variable setup_wns { report_worst_slack -max -digits 3 }
with_output_to_variable setup_tns { report_tns -max -digits 3 }
with_output_to_variable hold_wns { report_worst_slack -min -digits 3 }
with_output_to_variable hold_tns { report_tns -min -digits 3 }
set summary [open $out/$corner.$mode.summary w]
foreach {name text} [list setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns] {
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
        error "no $name in: $text"
    }
    puts $summary "$name $value"
    puts "$corner $mode $name $value"
}
close $summary
