# Which mode's hold check asks for the delay cells on chosen paths: the
# worst hold path between two sets of registers in the mode and corner of
# this session, on the routed wires of the finished layout, with every cell
# on it, so that the delay cells show by their library cell. A mode whose
# constraints make the path false reports no path.
#   MODE, CORNER, RESULTS, REPORTS, FLOW_SDC as for the flow's stages;
#   TRACE_PATHS: a list of {from to} register name patterns, in the
#   netlist's names
set flow [file dirname [info script]]
set mode $::env(MODE)
read_db $::env(RESULTS)/10_eco.odb
source $flow/kit.tcl
set ::clock_tree_built 1
read_sdc [file dirname $::env(FLOW_SDC)]/cwd_chip.$mode.sdc
set_propagated_clock [all_clocks]
read_routed_parasitics $::env(REPORTS)/hold_trace.$mode.$corner.spef

# each pair: registers the path starts at, registers it ends at
set delay_cells [llength [get_cells -quiet -filter "ref_name =~ sg13g2_dly*" *]]
puts "trace: mode $mode, corner $corner, $delay_cells delay cells in the design"
foreach pair $::env(TRACE_PATHS) {
    lassign $pair from to
    set starts [get_cells -quiet $from]
    set ends [get_pins -quiet $to/D]
    puts "trace: from $from ([llength $starts] registers) to $to ([llength $ends] D pins)"
    if {![llength $starts] || ![llength $ends]} {
        error "trace: $from or $to names no register"
    }
    report_checks -path_delay min -from $starts -to $ends -fields {input_pin} -digits 3
}
