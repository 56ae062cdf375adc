set flow [file dirname [info script]]
read_db $::env(RESULTS)/4_place.odb
source $flow/kit.tcl
set mode $::env(MODE)
read_sdc [file dirname $::env(FLOW_SDC)]/cwd_chip.$mode.sdc
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -digits 3 > $::env(REPORTS)/4_place.$mode.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(REPORTS)/4_place.$mode.hold.rpt
with_output_to_variable setup_text { report_worst_slack -max -digits 3 }
with_output_to_variable hold_text { report_worst_slack -min -digits 3 }
with_output_to_variable tns_text { report_tns -digits 3 }
set summary [open $::env(REPORTS)/4_place.$mode.summary w]
foreach {name text} [list setup_worst_ns $setup_text hold_worst_ns $hold_text setup_tns_ns $tns_text] {
    if {[regexp {([-0-9.]+)} $text -> value]} {
        puts $summary "$name $value"
    }
}
close $summary
