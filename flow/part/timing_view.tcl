set flow [file dirname [info script]]
read_db $::env(RESULTS)/$::env(VIEW_FROM).odb
source $flow/kit.tcl
read_sdc $::env(VIEW_SDC)
estimate_parasitics -placement

set views [file join [file dirname $::env(RESULTS)] views]
write_timing_model -library_name $::env(LEVEL)_$corner $views/$::env(LEVEL)_$corner.lib
