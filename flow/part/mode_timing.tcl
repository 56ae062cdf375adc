set flow [file dirname [info script]]
read_db $::env(RESULTS)/$::env(CHECK_FROM).odb
source $flow/kit.tcl
read_sdc $::env(MODE_SDC)
estimate_parasitics -placement

set reports $::env(REPORTS)
set mode $::env(MODE)
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/$::env(CHECK_FROM).$mode.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/$::env(CHECK_FROM).$mode.hold.rpt
with_output_to_variable setup { report_worst_slack -max -digits 3 }
with_output_to_variable hold { report_worst_slack -min -digits 3 }
with_output_to_variable tns { report_tns -digits 3 }
puts "mode $mode: [string trim $setup], [string trim $tns], hold [string trim $hold]"
