set flow [file dirname [info script]]
set eco_from $::env(ECO_FROM)
set mode $::env(MODE)
read_db $::env(RESULTS)/$eco_from.odb
source $flow/kit.tcl
set ::clock_tree_built 1
read_sdc [file dirname $::env(FLOW_SDC)]/cwd_chip.$mode.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# parasitics of a sign-off run where one is named, else our own extraction
set signoff_spef [glob -nocomplain $::env(ECO_PARASITICS)/${cell_corner}*.spef]
if {[llength $signoff_spef]} {
    read_spef [lindex $signoff_spef 0]
} else {
    read_routed_parasitics $::env(RESULTS)/10_eco.before.spef
}
proc placed_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}
set before_cells [placed_cells]
with_output_to_variable setup_before { report_worst_slack -max -digits 3 }
with_output_to_variable hold_before { report_worst_slack -min -digits 3 }

# One round in a session for each mode and corner, in the order that the
# flow's make file gives: the fill cells make way, setup is repaired at the
# slow corner and hold in this session's, and only the nets that the
# repairs touched are routed again. Limits are repaired in one functional
# round alone (ECO_LIMITS), ahead of its setup repair, because on routed
# wires the repair also buffers nets that no limit asks for.
source $flow/bands.tcl
close_supply_bands
remove_fillers
global_route -start_incremental
# A tenth of each limit is kept in hand for the later rounds, whose hold
# cells took an SRAM BIST input 0.4 ps over its slew limit.
if {$::env(ECO_LIMITS)} {
    repair_design -slew_margin 10 -cap_margin 10 {*}[tool_options design_repair]
}
# The last round (ECO_SLEW) repairs no setup. Setup repair on routed wires
# can leave a long net to an SRAM input over its slew limit (a buf_4 that
# drove both histories' A_MEN, 370 um apart, 0.64 ns against 0.595), which
# a repair of every limit would mend only by buffering hundreds of nets.
# Such a driver becomes the strongest buffer of its kind instead.
set sram_slew_guard [expr {0.9 * 0.5952}]
set eco_slew [expr {[info exists ::env(ECO_SLEW)] && $::env(ECO_SLEW)}]
if {$eco_slew} {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
        if {[get_property $pin slew_max] <= $sram_slew_guard} continue
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        set master [get_property $driver ref_name]
        if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
            error "eco: [get_full_name $pin] at [get_property $pin slew_max] ns is driven by $master, which has no stronger twin here"
        }
        if {$master ne "sg13g2_${kind}_16"} {
            puts "eco: [get_full_name $pin] at [get_property $pin slew_max] ns, [get_full_name $driver] $master to sg13g2_${kind}_16"
            replace_cell $driver sg13g2_${kind}_16
        }
    }
} elseif {$corner eq "slow"} {
    repair_timing -setup -setup_margin 0.0 {*}[tool_options setup_repair]
}
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/10_eco.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal2 \
    -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(REPORTS)/10_eco.antenna.rpt]
if {$antennas > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_placement
    detailed_route -output_drc $::env(REPORTS)/10_eco.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal2 \
        -verbose 1
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $::env(REPORTS)/10_eco.antenna.rpt]
}

open_supply_bands
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $::env(RESULTS)/10_eco.v

regexp {([-0-9.]+)$} [string trim $setup_before] -> setup_before
regexp {([-0-9.]+)$} [string trim $hold_before] -> hold_before
puts "eco: $mode mode, $corner corner, from $eco_from: [expr {[placed_cells] - $before_cells}] cells added,\
    worst setup before $setup_before ns, worst hold before $hold_before ns, $violations router violations, $antennas antenna violations"

source $flow/report.tcl
report_stage 10_eco routed
set summary [open $::env(REPORTS)/10_eco.summary a]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
file rename -force $::env(REPORTS)/10_eco.summary $::env(REPORTS)/10_eco.$mode.$corner.summary
