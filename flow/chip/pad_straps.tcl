# Straps from every core supply pad to its ring wire, as wide as the pad's own
# connection. The grid generator's pad connections took the core's TopMetal2
# VDD straps away where they crossed, so these are drawn here once the grid
# stands. A strap gives way wherever a wire of the other net crosses its path.

set tech [ord::get_db_tech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set core [$block getCoreArea]
set spacing [expr {round(5.0 * $dbu)}]

# TopVia2 array of 5 by 5 cuts at the kit's cut size, spacing and enclosure
set params [odb::dbViaParams]
$params setCutLayer [$tech findLayer TopVia2]
$params setBottomLayer $top_metal1
$params setTopLayer $top_metal2
$params setXCutSize [expr {round(0.9 * $dbu)}]
$params setYCutSize [expr {round(0.9 * $dbu)}]
$params setXCutSpacing [expr {round(1.06 * $dbu)}]
$params setYCutSpacing [expr {round(1.06 * $dbu)}]
foreach side {XBottom YBottom XTop YTop} {
    $params set${side}Enclosure [expr {round(0.5 * $dbu)}]
}
$params setNumCutRows 5
$params setNumCutCols 5
set pad_via [odb::dbVia_create $block pad_strap_via]
$pad_via setViaParams $params
set via_size [[$pad_via getBBox] getDX]
# arrays side by side keep the cut spacing between their outer cuts
set via_pitch [expr {5 * round((0.9 + 1.06) * $dbu)}]

proc net_boxes {net layer {shape_type ""}} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            if {$shape_type ne "" && [$box getWireShapeType] ne $shape_type} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc pin_boxes {inst pin layer} {
    set boxes {}
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $layer} continue
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            [$inst getTransform] apply $rect
            lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set box [list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]
    if {[lindex $box 0] >= [lindex $box 2] || [lindex $box 1] >= [lindex $box 3]} {
        return {}
    }
    return $box
}

# the pieces of a strap that keep clear of the other net's wires, cut across its width
proc clear_pieces {strap across others} {
    lassign $strap x1 y1 x2 y2
    set pieces [list [expr {$across ? [list $x1 $x2] : [list $y1 $y2]}]]
    foreach other $others {
        lassign $other ox1 oy1 ox2 oy2
        set grown [list [expr {$ox1 - $::spacing}] [expr {$oy1 - $::spacing}] [expr {$ox2 + $::spacing}] [expr {$oy2 + $::spacing}]]
        if {[overlap $strap $grown] eq ""} continue
        set low [expr {$across ? [lindex $grown 0] : [lindex $grown 1]}]
        set high [expr {$across ? [lindex $grown 2] : [lindex $grown 3]}]
        set kept {}
        foreach piece $pieces {
            lassign $piece start end
            if {$low > $start} { lappend kept [list $start [expr {min($end, $low)}]] }
            if {$high < $end} { lappend kept [list [expr {max($start, $high)}] $end] }
        }
        set pieces $kept
    }
    set boxes {}
    foreach piece $pieces {
        lassign $piece start end
        if {$end - $start < $::via_size} continue
        lappend boxes [expr {$across ? [list $start $y1 $end $y2] : [list $x1 $start $x2 $end]}]
    }
    return $boxes
}

# TopVia2 cuts that the grid has drawn, which the arrays keep clear of
proc grid_vias {} {
    set boxes {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[[$via getBottomLayer] getName] ne "TopMetal1"} continue
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}
set grid_vias [grid_vias]

proc tile_vias {swire box} {
    lassign $box x1 y1 x2 y2
    set columns [expr {($x2 - $x1 - $::via_size) / $::via_pitch + 1}]
    set rows [expr {($y2 - $y1 - $::via_size) / $::via_pitch + 1}]
    set half [expr {$::via_size / 2}]
    set clearance [expr {round(1.06 * $::dbu)}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {$x1 + $half + $column * $::via_pitch}]
            set y [expr {$y1 + $half + $row * $::via_pitch}]
            set reach [list [expr {$x - $half - $clearance}] [expr {$y - $half - $clearance}] \
                [expr {$x + $half + $clearance}] [expr {$y + $half + $clearance}]]
            set clear 1
            foreach other $::grid_vias {
                if {[overlap $reach $other] ne ""} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                odb::dbSBox_create $swire $::pad_via $x $y STRIPE
            }
        }
    }
}

# TopMetal wider than 30 um needs slits, so a wide strap is drawn as
# parallel bars of at most 30 um, 5 um apart
proc slit {piece along_y} {
    lassign $piece x1 y1 x2 y2
    set low [expr {$along_y ? $y1 : $x1}]
    set high [expr {$along_y ? $y2 : $x2}]
    set limit [expr {round(30.0 * $::dbu)}]
    set gap [expr {round(5.0 * $::dbu)}]
    set count [expr {int(ceil(double($high - $low + $gap) / ($limit + $gap)))}]
    set bar [expr {($high - $low - ($count - 1) * $gap) / $count}]
    set bars {}
    for {set k 0} {$k < $count} {incr k} {
        set a [expr {$low + $k * ($bar + $gap)}]
        set b [expr {$a + $bar}]
        lappend bars [expr {$along_y ? [list $x1 $a $x2 $b] : [list $a $y1 $b $y2]}]
    }
    return $bars
}

# A slit bar whose cut edge stops under the layer's spacing short of a wire
# of its own net, as where a grid strap crosses a slit, leaves a notch. The
# edge goes back to the spacing from the wire. Moved onto the wire instead,
# the bar and the strap made TopMetal2 wider than the 30 um that the kit
# allows without a slit (Slt.c.TM2).
proc close_notches {pieces along_y boxes layer} {
    set space [$layer getSpacing]
    set closed {}
    foreach piece $pieces {
        lassign $piece x1 y1 x2 y2
        set low [expr {$along_y ? $y1 : $x1}]
        set high [expr {$along_y ? $y2 : $x2}]
        foreach box $boxes {
            lassign $box bx1 by1 bx2 by2
            set across [expr {$along_y ? ($bx1 < $x2 && $bx2 > $x1) : ($by1 < $y2 && $by2 > $y1)}]
            if {!$across} continue
            set box_low [expr {$along_y ? $by1 : $bx1}]
            set box_high [expr {$along_y ? $by2 : $bx2}]
            if {$box_low >= $high && $box_low - $high < $space} {
                set high [expr {$box_low - $space}]
            }
            if {$box_high <= $low && $low - $box_high < $space} {
                set low [expr {$box_high + $space}]
            }
        }
        lappend closed [expr {$along_y ? [list $x1 $low $x2 $high] : [list $low $y1 $high $y2]}]
    }
    return $closed
}

# the ring wire of a net nearest a pad, beside it
proc ring_beside {net layer inst vertical_edge} {
    set pad [$inst getBBox]
    set ring {}
    set nearest {}
    foreach box [net_boxes $net $layer RING] {
        lassign $box x1 y1 x2 y2
        if {$vertical_edge && ($y1 > [$pad yMin] || $y2 < [$pad yMax])} continue
        if {!$vertical_edge && ($x1 > [$pad xMin] || $x2 < [$pad xMax])} continue
        set gap [expr {$vertical_edge ? min(abs($x1 - [$pad xMax]), abs([$pad xMin] - $x2)) \
            : min(abs($y1 - [$pad yMax]), abs([$pad yMin] - $y2))}]
        if {$nearest eq "" || $gap < $nearest} {
            set nearest $gap
            set ring $box
        }
    }
    if {$ring eq ""} {
        error "pad straps: no [$net getName] ring wire in front of [$inst getName]"
    }
    return $ring
}

set pad_sources {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
    set net_name [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
    set pin [string tolower $net_name]
    set net [$block findNet $net_name]
    set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
    set pad [$inst getBBox]
    set vertical_edge [expr {[$pad xMax] <= [$core xMin] || [$pad xMin] >= [$core xMax]}]
    set ring_layer [expr {$vertical_edge ? $top_metal1 : $top_metal2}]

    set ring [ring_beside $net $ring_layer $inst $vertical_edge]

    # VDD leaves on the pad's inner TopMetal2 pin; VSS leaves its TopMetal1
    # rail, on TopMetal2 over the VDD ring on the east and west sides and on
    # TopMetal1 under it on the north and south sides
    if {$net_name eq "VDD"} {
        set layer $top_metal2
        set start_layer $top_metal2
    } else {
        set layer [expr {$vertical_edge ? $top_metal2 : $top_metal1}]
        set start_layer $top_metal1
    }
    set start {}
    foreach box [pin_boxes $inst $pin $start_layer] {
        lassign $box x1 y1 x2 y2
        set depth [expr {$vertical_edge ? $x2 - $x1 : $y2 - $y1}]
        if {$depth < 10 * $dbu} continue
        set centre [expr {$vertical_edge ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
        set core_edge [expr {$vertical_edge ? ([$pad xMax] <= [$core xMin] ? [$core xMin] : [$core xMax]) \
            : ([$pad yMax] <= [$core yMin] ? [$core yMin] : [$core yMax])}]
        if {$start eq "" || abs($centre - $core_edge) < [lindex $start 0]} {
            set start [list [expr {abs($centre - $core_edge)}] $box]
        }
    }
    set start [lindex $start 1]
    lassign $start sx1 sy1 sx2 sy2
    lassign $ring rx1 ry1 rx2 ry2
    if {$net_name eq "VDD"} {
        set width [expr {$vertical_edge ? [list $sy1 $sy2] : [list $sx1 $sx2]}]
    } else {
        set margin [expr {round(5.0 * $dbu)}]
        set width [expr {$vertical_edge ? [list [expr {[$pad yMin] + $margin}] [expr {[$pad yMax] - $margin}]] \
            : [list [expr {[$pad xMin] + $margin}] [expr {[$pad xMax] - $margin}]]}]
    }
    if {$vertical_edge} {
        set strap [list [expr {min($sx1, $rx1)}] [lindex $width 0] [expr {max($sx2, $rx2)}] [lindex $width 1]]
    } else {
        set strap [list [lindex $width 0] [expr {min($sy1, $ry1)}] [lindex $width 1] [expr {max($sy2, $ry2)}]]
    }

    set swire [odb::dbSWire_create $net ROUTED]
    set pieces [clear_pieces $strap [expr {!$vertical_edge}] [net_boxes $other $layer]]
    if {![llength $pieces]} {
        error "pad straps: no room for a strap from [$inst getName]"
    }
    set pieces [concat {*}[lmap piece $pieces {slit $piece $vertical_edge}]]
    set pieces [close_notches $pieces $vertical_edge [net_boxes $net $layer] $layer]
    foreach piece $pieces {
        lassign $piece x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
        if {$layer ne $ring_layer} {
            set box [overlap $piece $ring]
            if {$box ne ""} { tile_vias $swire $box }
        }
        if {$layer ne $start_layer} {
            set box [overlap $piece $start]
            if {$box ne ""} { tile_vias $swire $box }
        }
    }

    # feed point for the drop analysis: the middle of the strap at the pad
    lassign [lindex $pieces 0] x1 y1 x2 y2
    set point [expr {$vertical_edge ? [list [expr {($sx1 + $sx2) / 2}] [expr {($y1 + $y2) / 2}]] \
        : [list [expr {($x1 + $x2) / 2}] [expr {($sy1 + $sy2) / 2}]]}]
    lappend pad_sources [list $net_name [$layer getName] {*}$point [$inst getName]]
}

# Every other pad carries the core supply on its vdd and vss TopMetal1 rails,
# which run round the whole pad ring by abutment. Bars join each ring wire
# to the rail of its net across the pad's inner edge, so that the pad ring's
# rails share the current round the core with the core ring; the ring alone
# dropped 15 mV in scan shift. VSS takes TopMetal2 over the VDD ring on the
# east and west sides and TopMetal1 under it on the north and south, as the
# VSS pad straps do. On the east and west sides it must pass between the VDD
# straps that cross its ring, so it takes the widest gap first, one bar of
# at most 30 um, and VDD the rest of the pad.
set grid_vias [grid_vias]
set margin [expr {round(5.0 * $dbu)}]
set bar_limit [expr {round(30.0 * $dbu)}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master] || $master in {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
    set pad [$inst getBBox]
    set vertical_edge [expr {[$pad xMax] <= [$core xMin] || [$pad xMin] >= [$core xMax]}]
    set ring_layer [expr {$vertical_edge ? $top_metal1 : $top_metal2}]

    foreach {net_name pin} {VSS vss VDD vdd} {
        set net [$block findNet $net_name]
        set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
        set layer [expr {$net_name eq "VSS" && !$vertical_edge ? $top_metal1 : $top_metal2}]
        set rail [lindex [pin_boxes $inst $pin $top_metal1] 0]
        if {$rail eq ""} {
            error "pad straps: [$inst getName] has no $pin rail on TopMetal1"
        }
        set ring [ring_beside $net $ring_layer $inst $vertical_edge]
        lassign $rail sx1 sy1 sx2 sy2
        lassign $ring rx1 ry1 rx2 ry2
        if {$vertical_edge} {
            set span [list [expr {min($sx1, $rx1)}] [expr {[$pad yMin] + $margin}] \
                [expr {max($sx2, $rx2)}] [expr {[$pad yMax] - $margin}]]
        } else {
            set span [list [expr {[$pad xMin] + $margin}] [expr {min($sy1, $ry1)}] \
                [expr {[$pad xMax] - $margin}] [expr {max($sy2, $ry2)}]]
        }
        set pieces [clear_pieces $span [expr {!$vertical_edge}] [net_boxes $other $layer]]
        if {$net_name eq "VSS"} {
            set widest {}
            foreach piece $pieces {
                lassign $piece x1 y1 x2 y2
                set size [expr {$vertical_edge ? $y2 - $y1 : $x2 - $x1}]
                if {$widest eq "" || $size > [lindex $widest 0]} {
                    set widest [list $size $piece]
                }
            }
            set pieces {}
            if {$widest ne ""} {
                lassign [lindex $widest 1] x1 y1 x2 y2
                set pieces [list [expr {$vertical_edge ? [list $x1 $y1 $x2 [expr {min($y2, $y1 + $bar_limit)}]] \
                    : [list $x1 $y1 [expr {min($x2, $x1 + $bar_limit)}] $y2]}]]
            }
        }
        if {![llength $pieces]} {
            error "pad straps: no room for a $net_name bar at [$inst getName]"
        }

        set swire [odb::dbSWire_create $net ROUTED]
        set pieces [concat {*}[lmap piece $pieces {slit $piece $vertical_edge}]]
        foreach piece [close_notches $pieces $vertical_edge [net_boxes $net $layer] $layer] {
            lassign $piece x1 y1 x2 y2
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
            if {$layer ne $ring_layer} {
                set box [overlap $piece $ring]
                if {$box ne ""} { tile_vias $swire $box }
            }
            if {$layer ne $top_metal1} {
                set box [overlap $piece $rail]
                if {$box ne ""} { tile_vias $swire $box }
            }
        }
    }
}
