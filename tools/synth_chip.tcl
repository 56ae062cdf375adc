# words: output folder, constraints, then the sources; the partition stays a black box
lassign $argv out sdc
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set partition_views [expr {[info exists ::env(PART_VIEWS)] ? $::env(PART_VIEWS) : "build/cwd_part/views"}]

set_thread_count 4

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {[file exists $partition_views/cwd_part_slow.lib]} {
    read_liberty $partition_views/cwd_part_slow.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# pads are instantiated by hand; synthesis must never use one as a buffer
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

# registers stay one to one with the RTL, because the sign-off RTL check pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top cwd_chip -blackbox cwd_part -ignore_assertions {*}$sources
read_sdc $sdc

# instantiated clock gates, clock muxes and pads stay as written
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"]

file mkdir $out/stages
synthesize -stages $out/stages
write_netlist $out/cwd_chip.v

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
set counts [open $out/counts.txt w]
puts $counts "cells [llength [get_cells *]]"
puts $counts "flops [llength [all_registers -edge_triggered]]"
close $counts
