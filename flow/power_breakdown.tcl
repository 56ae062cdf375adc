set run $::env(BREAKDOWN_RUN)
set out $::env(BREAKDOWN_OUT)
file mkdir $out

# cells, pads and SRAMs at the typical corner
foreach lib $::env(BREAKDOWN_LIBS) {
    read_liberty $lib
}

# The timer takes no annotated activity behind a macro output whose arc is
# clocked, so the SRAM and partition views are read with those arcs made
# combinational. Their power tables are untouched.
foreach lib $::env(BREAKDOWN_MACRO_LIBS) {
    set file [open $lib]
    set text [read $file]
    close $file
    regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text {timing_type : combinational} text
    set copy $out/[file tail $lib]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    read_liberty $copy
}

read_db $run/layout/final.odb
read_spef $run/parasitics/typ_1p20V_25C.spef

# Port drives and loads come from the functional constraints. Their clocks
# are removed before anything is timed, because the timer would carry them
# through the macro arcs made combinational above and give the SRAM read
# data the clock's activity.
read_sdc $::env(BREAKDOWN_SDC)
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        delete_generated_clock $clock
    }
}
delete_clock [all_clocks]

# the workload's activity of every pin
namespace eval ::so {}
source $run/activity/activity.tcl

# Pins and input ports held still, each at its duty in the workload. A load
# pin takes its activity from its net's driver, so a list names whole nets.
if {[info exists ::env(BREAKDOWN_QUIET)]} {
    set file [open $::env(BREAKDOWN_QUIET)]
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name duty
        set quiet($name) $duty
    }
    close $file
    foreach pin [get_pins -hierarchical *] {
        set name [get_full_name $pin]
        if {[info exists quiet($name)]} {
            set_power_activity -pins $pin -density 0 -duty $quiet($name)
        }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[info exists quiet($name)]} {
            set_power_activity -input_ports $port -density 0 -duty $quiet($name)
        }
    }
    puts "breakdown: [array size quiet] pins and ports held still"
}

report_power -digits 6 > $out/power.rpt

set scene [sta::cmd_scene]
set cells [open $out/cells.tsv w]
puts $cells "instance\tmaster\tinternal_w\tswitching_w\tleakage_w"
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical]} {
        continue
    }
    puts $cells [join [list [get_full_name $inst] [get_property $inst ref_name] {*}[lrange [sta::instance_power $inst $scene] 0 2]] \t]
}
close $cells

if {[info exists ::env(BREAKDOWN_QUIET)]} {
    exit
}

# connectivity and activity of every signal pin
set pins [open $out/pins.tsv w]
puts $pins "instance\tpin\tdirection\tnet\tdensity\tduty\torigin"
foreach pin [get_pins -hierarchical *] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    lassign [get_property $pin activity] density duty origin
    puts $pins [join [list [get_full_name [get_cells -of_objects $pin]] [get_property $pin lib_pin_name] \
                          [get_property $pin direction] [get_full_name $net] $density $duty $origin] \t]
}
close $pins

set ports [open $out/ports.tsv w]
puts $ports "port\tdirection\tnet"
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net ne "NULL"} {
        puts $ports [join [list [$term getName] [string tolower [$term getIoType]] [$net getName]] \t]
    }
}
close $ports

# wire and pin load of every net, for the switching split
set nets [open $out/nets.tsv w]
puts $nets "net\tpin_f\twire_f"
foreach net [get_nets *] {
    puts $nets [join [list [get_full_name $net] [sta::Net_pin_capacitance $net $scene max] [sta::Net_wire_capacitance $net $scene max]] \t]
}
close $nets
