set flow [file dirname [info script]]
read_db $::env(RESULTS)/7_groute.odb
source $flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $::env(REPORTS)/8_route.drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS)/8_route.antenna.rpt

source $flow/routed.tcl
save_routed_stage 8_route
report_routed_stage 8_route
