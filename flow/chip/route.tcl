set flow [file dirname [info script]]
read_db $::env(RESULTS)/7_groute.odb
source $flow/kit.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use

detailed_route -output_drc $::env(REPORTS)/8_route.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal2 \
    -verbose 1
set violations [detailed_route_num_drvs]

# antennas left by the router get diodes and a second route of their nets
set antennas [check_antennas -report_file $::env(REPORTS)/8_route.antenna.rpt]
if {$antennas > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_placement
    detailed_route -output_drc $::env(REPORTS)/8_route.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal2 \
        -verbose 1
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $::env(REPORTS)/8_route.antenna.rpt]
}
source $flow/bands.tcl
open_supply_bands
puts "route: $violations router violations, $antennas antenna violations"

source $flow/report.tcl
report_stage 8_route routed
set summary [open $::env(REPORTS)/8_route.summary a]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
