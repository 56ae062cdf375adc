set flow [file dirname [info script]]
read_db $::env(RESULTS)/10_eco.odb
source $flow/kit.tcl
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

set handoff $::env(HANDOFF)
set level $::env(LEVEL)

# abstract and netlist, once
# Every layer in use is blocked over the whole outline, so the chip routes
# over the partition on TopMetal2 alone and reaches the TopMetal1 supply pins
# and the Metal4 signal pins at the edge.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $handoff/$level.v
}

# parasitics and timing view of this corner
source $flow/routed.tcl
read_routed_parasitics $handoff/$level $corner
write_timing_model -library_name ${level}_$corner $handoff/${level}_$corner.lib
report_checks -path_delay min_max -digits 3 > $handoff/${level}_$corner.checks.rpt
