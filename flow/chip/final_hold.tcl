# Hold of the finished chip layout in one mode at one corner, in the
# layout's own timing: the routed database after every ECO round, our own
# extraction of its wires, the mode's SDC with clocks propagated. It gives
# the worst hold slack, the ten worst endpoints, and the hold of the link's
# DDR port registers from the link pins. A mode or pin set that names
# nothing stops the session with an error.
#   MODE, CORNER, RESULTS, REPORTS, FLOW_SDC, PART_LEF as for the flow's
#   stages
set flow [file dirname [info script]]
set mode $::env(MODE)
read_db $::env(RESULTS)/10_eco.odb
source $flow/kit.tcl
set ::clock_tree_built 1
read_sdc [file dirname $::env(FLOW_SDC)]/cwd_chip.$mode.sdc
set_propagated_clock [all_clocks]
read_routed_parasitics $::env(REPORTS)/final_hold.$mode.$corner.spef

set ports [get_ports -quiet {link_data[*] link_frame}]
set registers [get_pins -quiet {u_link.rise_data*/D u_link.fall_data*/D u_link.rise_frame*/D u_link.fall_frame*/D}]
if {[llength $ports] != 15 || [llength $registers] != 30} {
    error "final_hold: [llength $ports] link pins and [llength $registers] port register inputs, against 15 and 30"
}
set worst [sta::worst_slack_cmd min]
puts [format "final_hold: mode %s, corner %s, worst hold %.3f ns" $mode $corner [expr {$worst * 1e9}]]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 -format end
puts "final_hold: link pins to the port registers"
report_checks -path_delay min -from $ports -to $registers -group_path_count 30 -endpoint_path_count 1 \
    -digits 3 -format end
report_checks -path_delay min -from $ports -to $registers -digits 3 -fields {input_pin}
