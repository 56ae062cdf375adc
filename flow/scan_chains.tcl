proc clock_edge {flop} {
    # walk back from the clock pin in test mode: clock multiplexers pass their
    # test input (A1), clock gates their clock, inverters flip the edge
    set edge rise
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        switch -glob $master {
            sg13g2_inv* { set edge [expr {$edge eq "rise" ? "fall" : "rise"}]; set pin A }
            sg13g2_buf* - sg13g2_dlygate* { set pin A }
            sg13g2_mux2* { set pin A1 }
            sg13g2_slgcp* - sg13g2_lgcp* { set pin CLK }
            default break
        }
        set net [[$driver findITerm $pin] getNet]
    }
    return $edge
}

proc scan_flops {masters} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
            lappend flops $inst
        }
    }
    return $flops
}

proc term_location {term} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[string match *dbBTerm* $term]} {
        set box [$term getBBox]
        return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                     [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    }
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc net_source {net} {
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            return $term
        }
    }
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
            return $term
        }
    }
    error "stitch: net [$net getName] has no driver"
}

# flops with place, clock edge and synchronizer pairs for the order helper.
# A synchronizer's first stage is followed at once by its second, so no chain
# ends on it and its output feeds only the second stage.
proc write_scan_flops {path flops segments} {
    set out [open $path w]
    foreach segment $segments {
        lassign $segment index start_net end_term
        puts $out "segment $index [term_location [net_source $start_net]] [term_location $end_term]"
    }
    foreach flop $flops {
        set name [$flop getName]
        puts $out "flop $name [term_location [$flop findITerm CLK]] [clock_edge $flop]"
        if {[regexp {\.stage1(\\\[|\$|$)} $name]} {
            set second [regsub {\.stage1(\\\[|\$|$)} $name {.stage2\1}]
            if {[[ord::get_db_block] findInst $second] eq "NULL"} {
                error "stitch: no second stage $second"
            }
            puts $out "follows $second $name"
        }
    }
    close $out
}

# each segment runs from its start net through its flops to its end term
proc stitch_segments {order_path segments} {
    set block [ord::get_db_block]
    set orders {}
    set file [open $order_path r]
    while {[gets $file line] >= 0} {
        lassign $line index name
        dict lappend orders $index $name
    }
    close $file

    foreach segment $segments {
        lassign $segment index net end_term
        $end_term disconnect
        foreach name [dict get $orders $index] {
            set flop [$block findInst $name]
            set data [$flop findITerm SCD]
            $data disconnect
            $data connect $net
            set net [[$flop findITerm Q] getNet]
        }
        $end_term connect $net
    }
}

# trace each segment back from its end through its flops and any buffers
# the repair added, and fail unless every scan flop lies on one segment
proc report_chains {path segments masters} {
    set flops [scan_flops $masters]
    set out [open $path w]
    set on_chains 0
    foreach segment $segments {
        lassign $segment index start end_term
        set net [$end_term getNet]
        set count 0
        set falling 0
        set last_edge ""
        set wrong_steps 0
        set inversions 0
        set source ""
        while {$net ne "NULL" && $source eq ""} {
            set driver [net_source $net]
            if {[string match *dbBTerm* $driver]} {
                set source [$driver getName]
                break
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[lsearch -exact $masters $master] >= 0} {
                set edge [clock_edge $inst]
                # read from the end, a falling flop ahead of a rising one is a
                # rising-to-falling step in shift order
                if {$edge eq "rise" && $last_edge eq "fall"} {
                    incr wrong_steps
                }
                if {$edge eq "fall"} {
                    incr falling
                }
                set last_edge $edge
                incr count
                set net [[$inst findITerm SCD] getNet]
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
                if {$kind eq "inv"} {
                    incr inversions
                }
                set net [[$inst findITerm A] getNet]
            } else {
                set source [$inst getName]
            }
        }
        incr on_chains $count
        puts $out "segment $index: $count flops, $falling on the falling edge, from $source to [[$end_term getInst] getName]/[[$end_term getMTerm] getName], $wrong_steps rising-to-falling steps"
        if {$wrong_steps > 0} {
            close $out
            error "stitch: segment $index steps from a rising to a falling flop without a lock-up latch"
        }
        if {$inversions % 2} {
            close $out
            error "stitch: segment $index passes an odd number of inverters"
        }
    }
    puts $out "[llength $segments] segments, $on_chains of [llength $flops] scan flops on them, no lock-up latch"
    close $out
    puts [exec cat $path]
    if {$on_chains != [llength $flops]} {
        error "stitch: $on_chains of [llength $flops] scan flops are on the segments"
    }
}
