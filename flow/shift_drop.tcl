set flow [file dirname [info script]]
set level $::env(LEVEL)
set out $::env(SHIFT_OUT)
file mkdir $out/ir $out/power

read_db $::env(SHIFT_DB)
set ::env(CORNER) typ
source $flow/[dict get {cwd_part part cwd_chip chip} $level]/kit.tcl
read_sdc $::env(SHIFT_SDC)
set_case_analysis 1 [get_ports scan_en]

# Power sees the extracted wires only once they are written and read back.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $out/typ.spef
read_spef $out/typ.spef

# shift activity as in the scan power estimate: every flop output and every
# input toggles at the given rate each shift cycle
set toggle $::env(SHIFT_TOGGLE)
set_power_activity -input -activity $toggle -duty 0.5
set registers [all_registers -edge_triggered]
set_power_activity -pins [get_pins -of_objects $registers -filter "direction == output"] -activity $toggle -duty 0.5

with_output_to_variable text { report_power }
puts $text
foreach group {Total Pad} {
    if {![regexp "\n$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> group_watts($group)] \
        || ![string is double -strict $group_watts($group)]} {
        error "shift drop: no $group power in the power report"
    }
}
set own_mw [expr {($group_watts(Total) - $group_watts(Pad)) * 1000.0}]

set summary [open $out/summary.txt w]
puts $summary "level $level"
puts $summary "registers [llength $registers]"
puts $summary "toggle $toggle"
puts $summary "power_mw [format %.3f $own_mw]"

# The pads' own current does not pass through the core grid. Each partition
# draws the shift power of its own run, spread by the solver over its supply
# pins.
if {$level eq "cwd_chip"} {
    set part_mw ""
    set in [open $::env(SHIFT_PART_SUMMARY)]
    foreach line [split [read $in] \n] {
        if {[lindex $line 0] eq "power_mw"} {
            set part_mw [lindex $line 1]
        }
    }
    close $in
    if {![string is double -strict $part_mw] || $part_mw <= 0} {
        error "shift drop: no partition power in $::env(SHIFT_PART_SUMMARY)"
    }
    set partitions 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "cwd_part"} {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$part_mw / 1000.0}]
            incr partitions
        } elseif {[string match sg13g2_IOPad* $master]} {
            set_pdnsim_inst_power -inst [$inst getName] -power 0.0
        }
    }
    if {$partitions == 0} {
        error "shift drop: no cwd_part instance in $::env(SHIFT_DB)"
    }
    puts $summary "partitions $partitions"
    puts $summary "partition_mw $part_mw"
}

# the load of every hardened block (SRAMs and partitions), for the current check
set loads [open $out/power/instances.tsv w]
puts $loads "instance\tcell\ttotal_w"
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    if {$master eq "cwd_part"} {
        set watts [expr {$part_mw / 1000.0}]
    } else {
        with_output_to_variable text { report_power -instances [get_cells [$inst getName]] }
        if {![regexp {\n\s*\S+\s+\S+\s+\S+\s+(\S+)\s+\S+\s*$} $text -> watts] || ![string is double -strict $watts]} {
            error "shift drop: no power for [$inst getName]"
        }
    }
    puts $loads "[$inst getName]\t$master\t$watts"
}
close $loads

# The layout flow's wire estimates store the resistance of a minimum-width
# signal wire in each layer, which puts Metal1 at ten times the kit's sheet
# resistance and every via at a tenth of its own. The grid is solved with the
# technology LEF's values instead, and the summary keeps them for the check.
set tech [ord::get_db_tech]
set layer ""
set in [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
foreach line [split [read $in] \n] {
    set line [lindex [split $line #] 0]
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?(\S+)\s*;} $line -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
        puts $summary "ohms_$layer [[$tech findLayer $layer] getResistance]"
    }
}
close $in

# The chip is fed at the points that the grid stage wrote, the partition
# over its supply pins. The solution holds the shift power itself; the grid
# is a linear network, so the checks multiply its drops and currents by 1.25.
foreach net {VDD VSS} {
    set options {}
    if {$level eq "cwd_chip"} {
        set in [open $::env(SHIFT_SOURCES)/sources_$net.txt]
        set vsrc [open $out/sources_$net.vsrc w]
        foreach line [split [string trim [read $in]] \n] {
            puts $vsrc [join [lrange [split $line ,] 0 3] ,]
        }
        close $in
        close $vsrc
        set options [list -vsrc $out/sources_$net.vsrc]
    }
    with_output_to_variable text {
        analyze_power_grid -net $net {*}$options -voltage_file $out/ir/$net.voltage.csv -enable_em \
            -em_outfile $out/ir/$net.current.csv
    }
    puts $text
    foreach {key pattern} {load {Total power\s*:\s*(\S+)} drop {Worstcase IR drop\s*:\s*(\S+)}
                           current {Maximum current\s*:\s*(\S+)}} {
        if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
            error "shift drop: no figure for '$key' in the report of $net"
        }
        set figure($key) $value
    }
    puts $summary "${net}_load_mw [format %.3f [expr {$figure(load) * 1000.0}]]"
    puts $summary "${net}_drop_mv [format %.4f [expr {$figure(drop) * 1000.0}]]"
    puts $summary "${net}_max_current_ma [format %.4f [expr {$figure(current) * 1000.0}]]"
}
close $summary
file delete $out/typ.spef
