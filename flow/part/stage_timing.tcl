set flow [file dirname [info script]]
read_db $::env(RESULTS)/$::env(STAGE).odb
source $flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

set stage $::env(STAGE)
set mode $::env(MODE)
set reports $::env(REPORTS)

# wires as the stage has them
switch $::env(WIRES) {
    placed { estimate_parasitics -placement }
    global { estimate_parasitics -global_routing }
    routed {
        source $flow/routed.tcl
        read_routed_parasitics $reports/$stage.$mode {slow fast}
        file delete $reports/$stage.${mode}_slow.spef $reports/$stage.${mode}_fast.spef
    }
}

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/$stage.$mode.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/$stage.$mode.hold.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 >> $reports/$stage.$mode.hold.rpt

# worst slack of a scene over its path groups
proc worst_slack {delay scene} {
    with_output_to_variable text { report_checks -path_delay $delay -scenes $scene -format slack_only -digits 3 }
    set slacks [lmap {line value} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] { set value }]
    if {![llength $slacks]} { return "none" }
    return [tcl::mathfunc::min {*}$slacks]
}
with_output_to_variable tns_text { report_tns -max -digits 3 }
with_output_to_variable hold_tns_text { report_tns -min -digits 3 }
regexp {(-?[0-9.]+)\s*$} $tns_text -> tns
regexp {(-?[0-9.]+)\s*$} $hold_tns_text -> hold_tns
puts "mode $mode: setup slow [worst_slack max slow] tns $tns, hold fast [worst_slack min fast] slow [worst_slack min slow] tns $hold_tns"
