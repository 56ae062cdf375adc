set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set mode $::env(MODE)
set name $::env(NAME)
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

read_verilog $::env(PART_NETLIST)
read_verilog $::env(CHIP_NETLIST)
link_design cwd_chip
read_sdc $::env(SDC_DIR)/cwd_chip.$mode.sdc

# each partition instance takes the wires extracted with its own fill
read_spef $::env(CHIP_SPEF)
if {[llength $::env(PART_SPEFS)] != 4} {
    error "four partition SPEFs wanted, not: $::env(PART_SPEFS)"
}
foreach part {u_part0 u_part1 u_part2 u_part3} spef $::env(PART_SPEFS) {
    read_spef -path $part $spef
}
set_propagated_clock [all_clocks]
report_parasitic_annotation -report_unannotated > $out/$name.$mode.$corner.annotation.rpt

set line "flat $name $mode $corner"
foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -group_path_count 5 -sort_by_slack -fields {slew cap} -digits 3 > $out/$name.$mode.$corner.$check.rpt
    with_output_to_variable text { report_worst_slack -$delay -digits 3 }
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack]} {
        error "no $check slack in: $text"
    }
    append line " $check $slack"
}
puts "slack: $line"
