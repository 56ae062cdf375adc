# words: top, output folder, constraints ("-" for a bare 8 ns clock), then the sources
lassign $argv top out sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count 4

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $sram_views/lib/${macro}_slow_1p08V_125C.lib
    read_lef $sram_views/lef/$macro.lef
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# scan flops come in after the floorplan, so synthesis maps to plain flops
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}

# registers stay one to one with the RTL, because the sign-off RTL check pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -ignore_assertions {*}$sources
if {$sdc eq "-"} {
    create_clock -name clk -period 8.0 [get_ports clk]
    set_clock_uncertainty -setup 0.24 [get_clocks clk]
} else {
    read_sdc -read_dir /opt/signoff $sdc
}

# instantiated clock gates stay, enabled or not
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# max effort: about 1.5% less cell area than the default effort, for some
# twelve times its time
file mkdir $out/stages
synthesize -effort max -stages $out/stages
write_netlist $out/$top.v

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
set flops [llength [all_registers -edge_triggered]]
set cells [llength [get_cells *]]
set area [report_design_area]
set counts [open $out/counts.txt w]
puts $counts "cells $cells"
puts $counts "flops $flops"
close $counts
