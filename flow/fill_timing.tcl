set flow [file dirname [info script]]
set level $::env(LEVEL)
set mode $::env(MODE)
set fill $::env(FILL)
set out $::env(OUT)
set name $::env(NAME)

read_db $::env(LAYOUT_DB)
if {$level eq "cwd_part"} {
    source $flow/part/corners.tcl
    set corners {slow fast}
} else {
    source $flow/chip/kit.tcl
    set corners [list $corner]
}
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$level.$mode.sdc
if {$level eq "cwd_chip"} {
    set_propagated_clock [all_clocks]
}

# fill boxes as fill shapes of the database, which the extraction counts as
# grounded metal
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set boxes 0
if {$fill ne ""} {
    set file [open $fill]
    while {[gets $file line] >= 0} {
        if {[llength $line] != 5} {
            error "$fill: not a fill box: $line"
        }
        lassign $line layer x1 y1 x2 y2
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL"} {
            error "$fill: no layer $layer"
        }
        odb::dbFill_create $block 0 0 $tech_layer $x1 $y1 $x2 $y2
        incr boxes
    }
    close $file
    if {$boxes == 0} {
        error "$fill holds no fill boxes"
    }
}
puts "fill: $boxes boxes in the database"

# the flow's own extraction of the routed wires, each corner's SPEF kept
if {$level eq "cwd_part"} {
    source $flow/part/routed.tcl
    read_routed_parasitics $out/$name $corners
} else {
    read_routed_parasitics $out/${name}_$corner.spef
}

# the clock nets, for the comparison of the extractions
set file [open $out/$level.clock_nets w]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        puts $file [$net getName]
    }
}
close $file

# worst slack of each corner; the chip's session holds one corner alone
foreach corner $corners {
    set line "$level $name $mode $corner"
    set scene [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
    foreach {check delay} {setup max hold min} {
        set report $out/$name.$mode.$corner.$check.rpt
        report_checks -path_delay $delay {*}$scene -group_path_count 5 -fields {slew cap} -digits 3 > $report
        with_output_to_variable text { report_checks -path_delay $delay {*}$scene -format slack_only -digits 3 }
        set slacks [lmap {whole value} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] { set value }]
        if {![llength $slacks]} {
            error "no $check slack at $corner in: $text"
        }
        append line " $check [tcl::mathfunc::min {*}$slacks]"
    }
    puts "slack: $line"
}
