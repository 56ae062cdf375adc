set flow [file dirname [info script]]
read_db $::env(RESULTS)/$::env(CTS_FROM).odb
source $flow/kit.tcl
read_sdc $::env(FLOW_SDC)
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The SRAMs' clock pins leave the clock nets while the tree is built, since
# the tree builder would give them a macro tree of their own that runs ahead
# of the registers. Each then joins the net two levels above the leaf of the
# nearest register that shared its clock net, so the SRAM is clocked two
# buffers ahead of its registers: its read takes most of the period, and the
# hold of its inputs gains as much.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach pin {A_CLK A_BIST_CLK} {
        set term [$inst findITerm $pin]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
        set flops {}
        foreach load [[$term getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "CLK" && [[[$load getInst] getMaster] isSequential]} {
                lappend flops [[$load getInst] getName]
            }
        }
        lappend sram_clock_pins [list [$inst getName] $pin $flops]
        $term disconnect
    }
}

# In test mode clk_div5 is clk through its mux, whose test input sat at a
# leaf of the core tree, so the output port registers ran 1.25 ns behind the
# mean of all port registers in the shift mode, over the 3% of the test
# period that port timing allows. That input leaves the clock net while the
# tree is built and then joins it two buffers above a leaf, as the SRAMs do.
set div5_test [[$block findInst u_clkrst.u_mux_div5.u_mux] findITerm A1]
set flops {}
foreach load [[$div5_test getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [[[$load getInst] getMaster] isSequential]} {
        lappend flops [[$load getInst] getName]
    }
}
lappend sram_clock_pins [list u_clkrst.u_mux_div5.u_mux A1 $flops]
$div5_test disconnect

# In test mode the link's and the ring's registers take clk through their
# test muxes. The muxes' test inputs hang from the clock pad's net ahead of
# the core tree. At a leaf of that tree the tester's link data would need
# 4 ns of delay cells for hold, more than the link's setup window in the
# functional mode spares, and the ring's registers would be clocked 2 ns
# after the core's, behind its reset synchroniser's release.
set test_pins {}
foreach mux {u_mux_link u_mux_ring} {
    set pin [[$block findInst u_clkrst.$mux.u_mux] findITerm A1]
    set clock_root [$pin getNet]
    lappend test_pins $pin
    $pin disconnect
}

# Each clock gets a tree of its own: the core clock from its pad, and
# link_clk, ring_clk and clk_div5 from their test muxes. Left to itself the
# tree builder follows clk through the muxes' test inputs and balances every
# domain to the core clock's latency, which ruins the link's pin timing.
# Inverters for the falling-edge registers get trees of their own too. The
# banks behind clock gates are listed apart (gated_nets).
proc clock_nets {net} {
    set nets [list $net]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set master [[$term getInst] getMaster]
        if {[string match sg13g2_slgcp_* [$master getName]]} {
            if {[[$term getMTerm] getName] ne "CLK"} continue
            set output [[$term getInst] findITerm GCLK]
            if {[$output getNet] ne "NULL"} {
                lappend ::gated_nets {*}[clock_nets [$output getNet]]
            }
            continue
        }
        if {![string match sg13g2_inv_* [$master getName]] && ![string match sg13g2_buf_* [$master getName]]} continue
        set output [[$term getInst] findITerm Y]
        if {$output eq "NULL"} { set output [[$term getInst] findITerm X] }
        if {[$output getNet] ne "NULL"} {
            lappend nets {*}[clock_nets [$output getNet]]
        }
    }
    return $nets
}

# Every picosecond of clock latency at the link's port registers must be
# matched by delay cells on the link data for hold at the fast corner, and
# those cells then take the setup window at the slow corner. So the
# rising-edge port registers, the inverter of the falling-edge ones and the
# rest of the domain each hang from the test mux by a cell of their own, and
# only the nets behind these cells get trees.
set link_clock [get_nets -of_objects [get_pins u_clkrst.u_mux_link.u_mux/X]]
set rise_cells [concat [get_cells -filter "name =~ u_link.rise_data*"] [get_cells -filter "name =~ u_link.rise_frame*"]]
set rise_pins [get_pins -of_objects $rise_cells -filter "name == CLK"]
set fall_inverters [get_cells -of_objects [get_pins -of_objects $link_clock -filter "direction == input"] \
    -filter "ref_name =~ sg13g2_inv_*"]
set apart [lmap pin $rise_pins {get_full_name $pin}]
foreach cell $fall_inverters {
    lappend apart [get_full_name [get_pins -of_objects $cell -filter "direction == input"]]
}
set core_pins {}
foreach pin [get_pins -of_objects $link_clock -filter "direction == input"] {
    if {[get_full_name $pin] ni $apart} {
        lappend core_pins $pin
    }
}
# These cells stand at the mux, which keeps the mux's own net short: with
# the domain's cell beside the FIFO, 1 mm east, that net took 351 fF and its
# slew of 0.9 ns slowed the port registers' clock by 0.8 ns. The rising-edge
# registers take two buffers, since the tree builder leaves one cluster of
# 15 under a single buffer, over the kit's fanout limit of 8.
set mux_box [[$block findInst u_clkrst.u_mux_link.u_mux] getBBox]
set mux_centre [list [expr {double([$mux_box xMin] + [$mux_box xMax]) / 2 / $dbu}] \
    [expr {double([$mux_box yMin] + [$mux_box yMax]) / 2 / $dbu}]]
set half [expr {([llength $rise_pins] + 1) / 2}]
foreach pins [list [lrange $rise_pins 0 [expr {$half - 1}]] [lrange $rise_pins $half end]] {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name link_rise_clk -net_name link_rise_clk \
        -location $mux_centre
}
set link_core_buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $core_pins -buffer_name link_core_clk \
    -net_name link_core_clk -location $mux_centre]
set link_root [[[$block findInst u_clkrst.u_mux_link.u_mux] findITerm X] getNet]

set tree_nets {}
set gated_nets {}
foreach root [list [[[$block findInst u_pads.u_pad_clk] findITerm p2c] getNet] $link_root \
    [[[$block findInst u_clkrst.u_mux_ring.u_mux] findITerm X] getNet] \
    [[[$block findInst u_clkrst.u_mux_div5.u_mux] findITerm X] getNet]] {
    foreach net [clock_nets $root] {
        if {$net ne $link_root} {
            lappend tree_nets [$net getName]
        }
    }
}
set gated_nets [lsort -unique [lmap net $gated_nets {$net getName}]]
set root_nets {}
foreach net $tree_nets {
    if {$net ni $gated_nets} {
        lappend root_nets $net
    }
}

# Leaf clusters stay one under the kit's fanout limit of 8, which leaves
# room for an SRAM pin. The banks behind clock gates get their trees first, and the trees from
# the clock roots are then balanced against the gates with those trees in
# place. Built in one pass, each gate stood at a leaf of the core tree and
# its bank's tree came on top, 0.7 ns late, and one bank's tree was held
# back 2.2 ns more for hold (CTS-0957) until its registers took the clock
# 3.8 ns after the rest.
set clock_skew_limit 0.15
if {[llength $gated_nets]} {
    clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size 7 -no_tree_balance {*}[tool_options clock_tree]
}
clock_tree_synthesis -clk_nets $root_nets -sink_clustering_size 7 {*}[tool_options clock_tree]

set sram_clock_lead 2
foreach entry $sram_clock_pins {
    lassign $entry name pin flops
    set sram [$block findInst $name]
    set box [$sram getBBox]
    set sram_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set sram_y [expr {[$sram getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
    set best ""
    foreach flop $flops {
        set flop [$block findInst $flop]
        set net [[$flop findITerm CLK] getNet]
        set loads [llength [lsearch -all [lmap other [$net getITerms] {$other isInputSignal}] 1]]
        if {$loads >= 8} continue
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    if {$best eq ""} {
        error "clock tree: no leaf net with room for $name/$pin"
    }
    lassign $best net distance
    # up through buffers only, never an inverter, while the net has room
    for {set level 0} {$level < $sram_clock_lead} {incr level} {
        set parent ""
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set driver [$term getInst]
            if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                set parent [[$driver findITerm A] getNet]
            }
        }
        if {$parent eq "" || [llength [lsearch -all [lmap other [$parent getITerms] {$other isInputSignal}] 1]] >= 8} break
        set net $parent
    }
    [$sram findITerm $pin] connect $net
    puts [format "clock tree: %s/%s on %s, %.1f um from the register whose leaf it follows" $name $pin \
        [$net getName] [expr {double($distance) / [$block getDefUnits]}]]
}

foreach pin $test_pins {
    $pin connect $clock_root
}

# The clock pad's wire runs up the column channel to the tree's root buffer
# at the spine, and no rows lie nearer the pad. The test clock leaves that
# wire beside the root buffer, and a buffer beside each test mux drives the
# mux. A far or unbuffered test clock delays the link's port registers in
# test mode, and every picosecond of that needs delay cells on the link
# inputs for hold, which the functional setup window pays for.
set root_box ""
foreach term [$clock_root getITerms] {
    if {[$term isInputSignal] && [string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
        set root_box [[$term getInst] getBBox]
    }
}
if {$root_box eq ""} {
    error "clock tree: no root buffer on the clock pad's net"
}
proc box_centre {box} {
    list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]
}
set test_buffers [list [insert_buffer -buffer_cell sg13g2_buf_8 -buffer_name test_clock_buffer -net_name test_clock \
    -load_pins [lmap pin $test_pins {get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]}] \
    -location [box_centre $root_box]]]
foreach pin $test_pins {
    set mux [$pin getInst]
    set name [lindex [split [$mux getName] .] 1]
    lappend test_buffers [insert_buffer -buffer_cell sg13g2_buf_8 -buffer_name test_clock_$name -net_name test_clock_$name \
        -load_pins [get_pins [$mux getName]/A1] -location [box_centre [$mux getBBox]]]
}

# In test mode one test clock captures across the link FIFO and the ring's
# request, which the functional mode times only as crossings. Through their
# test muxes the FIFO's slots were clocked 0.54 ns and the ring's registers
# 0.71 ns ahead of the core's registers at the fast corner (make hold-trace,
# before this change), so the shift mode's hold repair put delay cells at
# the D pins of u_dist.grp_data and u_regs.cfg_wdata, which the functional
# paths from the FIFO's read pointer and from the ring share: they were the
# top's two worst setup paths. Delay cells at the root of the ring's tree
# and of the FIFO's part of the link domain bring both near the core's
# latency in every mode. The link's port registers keep their own early
# branch, and the crossings' functional bounds ignore clock latency.
set balance_cells {}
set ring_net [get_nets -of_objects [get_pins u_clkrst.u_mux_ring.u_mux/X]]
set ring_mux_centre [box_centre [[$block findInst u_clkrst.u_mux_ring.u_mux] getBBox]]
foreach {kind count} {ring 3 link 2} {
    for {set index 0} {$index < $count} {incr index} {
        if {$kind eq "ring"} {
            set loads [get_pins -of_objects $ring_net -filter "direction == input"]
            set location $ring_mux_centre
        } else {
            set loads [get_pins -of_objects $link_core_buffer -filter "direction == input"]
            set location $mux_centre
        }
        lappend balance_cells [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $loads \
            -buffer_name ${kind}_balance_$index -net_name ${kind}_balance_$index -location $location]
        if {$kind eq "ring"} {
            set ring_net [get_nets -of_objects [get_pins -of_objects [lindex $balance_cells end] -filter "direction == input"]]
        }
    }
}
puts "clock tree: [llength $balance_cells] delay cells balance the ring's and the FIFO's test-mode clocks"

# The divider flop's output is the source of clk_div5 and also the scan
# input of the next flop in its chain. Hold repair leaves a clock net alone,
# so a delay cell takes that scan input off the net first.
set divider_net [get_nets -of_objects [get_pins u_clkrst.u_mux_div5.u_mux/A0]]
set divider_scan_pins [get_pins -of_objects $divider_net -filter "direction == input && name == SCD"]
if {[llength $divider_scan_pins]} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $divider_scan_pins -buffer_name divider_scan_delay \
        -net_name divider_scan
}

# An SRAM's read data pins may drive 64 fF and a partition's outputs 300 fF,
# less than the routed wire to a far reader such as the BIST's compare
# registers or the beam sum. So every SRAM read data pin, and every
# partition output whose loads lie over 400 um away, drives a buffer placed
# at the pin.
proc far_loads {term limit} {
    set pin [$term getBBox]
    foreach load [[$term getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set box [[$load getInst] getBBox]
        if {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin]) > $limit} {
            return 1
        }
    }
    return 0
}

set pin_buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match RM_IHPSG13_* $master] && $master ne "cwd_part"} continue
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        if {$master eq "cwd_part" && ![far_loads $term [expr {400 * $dbu}]]} continue
        set pin [$term getBBox]
        set name [string map {. _ [ _ ] _} [$inst getName]_[[$term getMTerm] getName]]
        set net [get_nets [string map {[ \\[ ] \\]} [[$term getNet] getName]]]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name ${name}_buffer -net_name ${name}_driven \
            -location [list [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}] [expr {double([$pin yMin] + [$pin yMax]) / 2 / $dbu}]]]
        lappend pin_buffers $buffer
    }
}

# the repairs would move these buffers toward their loads
detailed_placement
set_dont_touch $pin_buffers
set_dont_touch $test_buffers
set_dont_touch $balance_cells

# The link mux's output net is no tree net, so the repairs would buffer it
# for wire length and delay the port registers' clock past the pin window.
set_dont_touch [get_nets -of_objects [get_pins u_clkrst.u_mux_link.u_mux/X]]

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew > $::env(REPORTS)/6_cts.skew.rpt

# Limits are repaired here alone, with a fifth of each limit in hand for the
# routes to come: on routed wires the repair also buffers thousands of nets
# that no limit asks for.
repair_design -slew_margin 20 -cap_margin 20 {*}[tool_options design_repair]
repair_timing -setup -setup_margin 0.0
repair_hold_apart_from_link 0.1
detailed_placement
check_placement -verbose

# the framer takes the decimator's beam on the clk edge on which clk_div5
# rises, with clk_div5 behind the divider flop and its mux
report_checks -path_delay min -from [get_clocks clk] -to [get_clocks clk_div5] -group_path_count 5 -digits 3 \
    > $::env(REPORTS)/6_cts.div5_hold.rpt

source $flow/report.tcl
report_stage 6_cts placed
