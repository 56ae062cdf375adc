set flow [file dirname [info script]]
read_db $::env(RESULTS)/8_route.odb
source $flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# antennas, should later edits have brought any back
if {[check_antennas] > 0} {
    repair_antennas sg13g2_antennanp
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -output_drc $::env(REPORTS)/9_final.drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS)/9_final.antenna.rpt

# plain fill cells only, since the decap cells break the kit's rule M1.b
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

source $flow/routed.tcl
save_routed_stage 9_final
report_routed_stage 9_final
