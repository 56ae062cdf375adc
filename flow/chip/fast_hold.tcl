set flow [file dirname [info script]]
set stage $::env(STAGE)
read_db $::env(RESULTS)/$stage.odb
source $flow/kit.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# hold at the fast corner, in a session of its own because a generated
# clock's latency mixes corners within one session. Setup at this corner
# has room to spare, and the next stage repairs setup at the slow corner.
if {[info exists ::env(WIRES)] && $::env(WIRES) eq "global"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

report_checks -path_delay min -group_path_count 10 -digits 3 > $::env(REPORTS)/$stage.fast.hold.rpt
with_output_to_variable hold_text { report_worst_slack -min -digits 3 }
regexp {([-0-9.]+)} $hold_text -> hold
set summary [open $::env(REPORTS)/$stage.fast.summary w]
puts $summary "hold_worst_ns $hold"
close $summary
write_db $::env(RESULTS)/$stage.odb
write_def $::env(RESULTS)/$stage.def
