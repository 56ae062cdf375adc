set flow [file dirname [info script]]
read_db $::env(RESULTS)/8_route.odb
source $flow/kit.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# plain fill cells in every gap of the rows; the kit's decap cells break
# its Metal1 spacing rule
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

# the router's own check of the filled layout
drt::check_drc -output_file $::env(REPORTS)/9_final.drc.rpt
set report [open $::env(REPORTS)/9_final.drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $::env(REPORTS)/9_final.antenna.rpt]

# netlist without the fill cells
write_verilog -remove_cells $fillers $::env(RESULTS)/9_final.v

source $flow/report.tcl
report_stage 9_final routed
set summary [open $::env(REPORTS)/9_final.summary a]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
