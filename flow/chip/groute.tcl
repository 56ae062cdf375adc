set flow [file dirname [info script]]
read_db $::env(RESULTS)/6_cts.odb
source $flow/kit.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# The partition's abstract states no antenna areas, so a top net that ends
# at one of its pins looks safe to the router whatever its length. A diode
# stands beside every partition input and beside every gate that a
# partition output drives.
set diode [$db findMaster sg13g2_antennanp]
set diodes {}
proc add_diode {net x y} {
    set name "partition_diode_[llength $::diodes]"
    set inst [odb::dbInst_create $::block $::diode $name]
    [$inst findITerm A] connect $net
    $inst setLocation [expr {max(0, $x - [$::diode getWidth] / 2)}] $y
    $inst setPlacementStatus PLACED
    lappend ::diodes $name
}

foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "cwd_part"} continue
    set box [$partition getBBox]
    # the ports face the spine: the south edge upright, the north edge mirrored
    set outside [expr {[$partition getOrient] eq "MX" ? [$box yMax] + round(2.0 * $dbu) : [$box yMin] - round(6.0 * $dbu)}]
    foreach term [$partition getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$term isInputSignal]} {
            set pin [$term getBBox]
            add_diode $net [expr {([$pin xMin] + [$pin xMax]) / 2}] $outside
        } elseif {[$term isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                set class [[$inst getMaster] getType]
                if {$class ne "CORE" && ![string match CORE_* $class]} continue
                lassign [$inst getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "antennas: [llength $diodes] diodes at the partitions' pins"
set_dont_touch [get_cells $diodes]
global_connect
detailed_placement
check_placement -verbose

# bands beside the TopMetal2 straps stay closed until detailed routing ends
source $flow/bands.tcl
close_supply_bands

# signals up to TopMetal2
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-TopMetal2
set_global_routing_layer_adjustment Metal2-TopMetal2 0.15

global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS)/7_groute.congestion.rpt -verbose

# Timing on the global routes, and repairs routed incrementally. The
# placement's repair left no slew, load or fanout limit broken, and a repair
# of design rules here buffers thousands of nets over the blocks that no
# limit asks for, which crowds the spine, so it is left out.
estimate_parasitics -global_routing
global_route -start_incremental
# The repair sizes and buffers every path before detailed routing, met ones
# too, unless held to the failing ones; it once added 8,000 buffers for 2 ps.
# Paths within 0.3 ns count as failing: on release 1.4's first routed chip
# the decimator's sample-to-product paths lost 0.63 ns from global to
# detailed routing through the spine's crowded band, and ended 0.33 ns short.
repair_timing -setup -setup_margin 0.3 -skip_last_gasp {*}[tool_options setup_repair]
repair_hold_apart_from_link 0.1
detailed_placement
global_route -end_incremental

# antennas on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(REPORTS)/7_groute.antenna.rpt
check_placement -verbose

source $flow/report.tcl
report_stage 7_groute global
