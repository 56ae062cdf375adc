set flow [file dirname [info script]]
read_db $::env(RESULTS)/9_final.odb
source $flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $flow/routed.tcl

# parasitics of a sign-off run where given, else the layout's own extraction
set parasitics [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : ""}]
if {$parasitics ne ""} {
    read_spef -corner slow $parasitics/slow_1p08V_125C.spef
    read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
} else {
    read_routed_parasitics $::env(REPORTS)/10_eco {slow fast}
    file delete $::env(REPORTS)/10_eco_slow.spef $::env(REPORTS)/10_eco_fast.spef
}

# work to do: negative slack or a broken slew, capacitance or fanout limit
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set broken [regexp -all -line {VIOLATED} $limits]
puts [format "eco: setup %.3f ns, hold %.3f ns, %d broken limits" $setup $hold $broken]

set results $::env(RESULTS)
if {$setup >= 0.0 && $hold >= 0.0 && $broken == 0} {
    puts "eco: nothing to repair, the finished layout passes through"
    foreach suffix {odb def v} {
        file copy -force $results/9_final.$suffix $results/10_eco.$suffix
    }
    write_stage_reports 10_eco
    exit 0
}

# cells, places and pins before the edit
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    lsort [lmap term [$net getITerms] { $term getName }]
}
set pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [net_pins $net]
}

# repair
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.02 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0.05

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
    if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# nets whose pins changed or moved are routed anew
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $locked] cells held, [dict size $touched] nets routed anew"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $::env(REPORTS)/10_eco.drc.rpt -verbose 1

# antennas, then fill again
if {[check_antennas] > 0} {
    repair_antennas sg13g2_antennanp
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -output_drc $::env(REPORTS)/10_eco.drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS)/10_eco.antenna.rpt
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_routed_stage 10_eco
report_routed_stage 10_eco
