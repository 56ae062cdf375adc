set flow [file dirname [info script]]
read_db $::env(ECO_START)
source $flow/kit.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# The change is written as gates from the difference between the netlists
# of the two RTLs, on names that release 1.2's database must still hold:
# a name that is missing or drives another cell stops the stage.
proc start_inst {name master} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "func_eco: no instance $name in the start database"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "func_eco: $name is [[$inst getMaster] getName], not $master"
    }
    return $inst
}

proc start_net {inst pin name} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $name} {
        error "func_eco: [$inst getName]/$pin is not on $name"
    }
    return $net
}

proc new_cell {name master x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend ::eco_cells $inst
    return $inst
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::eco_nets $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::eco_nets $net
}

set eco_cells {}
set eco_nets {}

# the fill cells make way, and the router follows the edits from here
source $flow/bands.tcl
close_supply_bands
remove_fillers
global_route -start_incremental

# cells of the start that the change joins
set held0 [start_inst {u_bist_start.held\[0\]$_DFF_PN0_} sg13g2_sdfrbpq_1]
set held2 [start_inst {u_bist_start.held\[2\]$_DFF_PN0_} sg13g2_sdfrbpq_1]
set hold_nand [start_inst _15977_ sg13g2_nand3_1]
set hold_nor [start_inst _15976_ sg13g2_nor2_1]
set ready_nand [start_inst _15969_ sg13g2_nand4_1]
set ready_gate [start_inst _15970_ sg13g2_nand2b_1]
set rdata0 [start_inst {u_regs.req_rdata\[0\]$_DFFE_PN0P_} sg13g2_sdfrbpq_1]
set rdata1 [start_inst {u_regs.req_rdata\[1\]$_DFFE_PN0P_} sg13g2_sdfrbpq_1]
set id_term [start_inst _26988_ sg13g2_or2_2]
set id_select_inv [start_inst _25748_ sg13g2_inv_1]
set id_address_nand [start_inst _26944_ sg13g2_nand2_1]

set held2_q [start_net $held2 Q {u_bist_start.held\[2\]}]
start_net $held0 SCD {u_bist_start.held\[2\]}
set hold_low [start_net $hold_nand B _02011_]
start_net $hold_nor Y _02011_
set not_ready [start_net $ready_nand Y _02004_]
start_net $ready_gate A_N _02004_
start_net $ready_gate B {u_dec8.ready}
set rdata0_d [start_net $rdata0 D _12930_]
set rdata1_d [start_net $rdata1 D _12942_]
start_net $id_term X _13028_
set id_select [start_net $id_select_inv Y _11788_]
set id_address [start_net $id_address_nand Y _12984_]
start_net $id_term A _12984_
start_net $id_term B net2975
start_net [start_inst rebuffer2975 sg13g2_buf_2] A _11788_

# u_bist_start.held[3]: one more cycle of the hold, on held[2]'s clock,
# reset and scan enable, and next to held[2] in its scan chain
set held2_box [$held2 getBBox]
set held3 [new_cell {u_bist_start.held\[3\]$_DFF_PN0_} sg13g2_sdfrbpq_1 [$held2_box xMin] [$held2_box yMin]]
set held3_q [odb::dbNet_create $block {u_bist_start.held\[3\]}]
foreach pin {CLK RESET_B SCE} {
    move_pin $held3 $pin [[$held2 findITerm $pin] getNet]
}
move_pin $held3 D $held2_q
move_pin $held3 SCD $held2_q
move_pin $held3 Q $held3_q
move_pin $held0 SCD $held3_q

# frame_hold: the head's mask (nor of the hold chain) takes held[3] as well
set hold_box [$hold_nand getBBox]
set hold_gate [new_cell eco_frame_hold sg13g2_nor2b_1 [$hold_box xMin] [$hold_box yMin]]
set hold_all [odb::dbNet_create $block eco_frame_hold_n]
move_pin $hold_gate A $held3_q
move_pin $hold_gate B_N $hold_low
move_pin $hold_gate Y $hold_all
move_pin $hold_nand B $hold_all

# core_ready: _15970_ is its inverse from the partitions' ready (_02004_ is
# their nand) and the decimator's; in the hold's last cycle the partitions
# count as ready
set ready_box [$ready_gate getBBox]
set ready_hold [new_cell eco_ready_hold sg13g2_nor2b_1 [$ready_box xMin] [$ready_box yMin]]
set ready_all [odb::dbNet_create $block eco_ready_hold_n]
move_pin $ready_hold A $held3_q
move_pin $ready_hold B_N $not_ready
move_pin $ready_hold Y $ready_all
move_pin $ready_gate A_N $ready_all

# ID bits 0 and 1. _13028_ is low exactly when the ID's word is loaded into
# req_rdata (it sets bits 16 to 30 of 0x4357), but it drives eight loads
# already, as does its input net2975, so a nor2 of _12984_ and net2975's
# source _11788_ makes the load term afresh: bit 0 is cleared and bit 1 set
# under it.
set id_box [$id_term getBBox]
set id_gate [new_cell eco_id_load sg13g2_nor2_1 [$id_box xMin] [$id_box yMin]]
set id_load [odb::dbNet_create $block eco_id_load_n]
move_pin $id_gate A $id_select
move_pin $id_gate B $id_address
move_pin $id_gate Y $id_load
foreach {flop old_d gate master} [list $rdata0 $rdata0_d eco_id_bit0 sg13g2_nor2b_1 $rdata1 $rdata1_d eco_id_bit1 sg13g2_or2_1] {
    set box [$flop getBBox]
    set inst [new_cell $gate $master [$box xMin] [$box yMin]]
    set d [odb::dbNet_create $block ${gate}_d]
    if {$master eq "sg13g2_nor2b_1"} {
        move_pin $inst A $id_load
        move_pin $inst B_N $old_d
        move_pin $inst Y $d
    } else {
        move_pin $inst A $old_d
        move_pin $inst B $id_load
        move_pin $inst X $d
    }
    move_pin $flop D $d
}
set eco_nets [lsort -unique $eco_nets]
puts "func_eco: [llength $eco_cells] cells added, [llength $eco_nets] nets changed: [join [lmap net $eco_nets {$net getName}] {, }]"

# placement: the start's cells stay where they are, and only the new cells
# are legalized into the gaps that the fill cells leave
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $eco_cells {
    set box [$inst getBBox]
    puts "func_eco: [$inst getName] [[$inst getMaster] getName] at [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] um"
}
global_connect

# only the changed nets are routed again
foreach net $eco_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/11_func_eco.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal2 \
    -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(REPORTS)/11_func_eco.antenna.rpt]
open_supply_bands

# fill as the start had it
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $::env(RESULTS)/11_func_eco.v

set changed [open $::env(REPORTS)/11_func_eco.changes w]
foreach inst $eco_cells {
    puts $changed "cell [$inst getName] [[$inst getMaster] getName]"
}
foreach net $eco_nets {
    puts $changed "net [$net getName]"
}
close $changed

source $flow/report.tcl
report_stage 11_func_eco routed
set summary [open $::env(REPORTS)/11_func_eco.summary a]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
puts $summary "cells_added [llength $eco_cells]"
puts $summary "nets_changed [llength $eco_nets]"
close $summary
