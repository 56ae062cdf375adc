set flow [file dirname [info script]]
read_db $::env(RESULTS)/4_place.odb
source $flow/kit.tcl
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# The partitions' power is an assumption until their own power run exists;
# the top's cells take their power from the timing views at a fifth of a
# toggle a cycle on the inputs.
set partition_mw $::env(PARTITION_MW)
set limit_pct $::env(DROP_LIMIT_PCT)
set_power_activity -input -activity 0.2
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "cwd_part"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw / 1000.0}]
    }
}

set failed 0
set summary [open $::env(REPORTS)/drop.rpt w]
puts $summary "partition_mw $partition_mw"
foreach net {VDD VSS} {
    set sources $::env(RESULTS)/sources_$net.vsrc
    set in [open $::env(RESULTS)/sources_$net.txt]
    set out [open $sources w]
    foreach line [split [string trim [read $in]] \n] {
        puts $out [join [lrange [split $line ,] 0 3] ,]
    }
    close $in
    close $out
    with_output_to_variable text {
        analyze_power_grid -net $net -vsrc $sources -voltage_file $::env(REPORTS)/drop_$net.csv \
            -enable_em -em_outfile $::env(REPORTS)/current_$net.csv
    }
    puts $text
    regexp {Percentage drop\s*:\s*([0-9.]+)} $text -> drop
    regexp {Maximum current\s*:\s*([0-9.eE+-]+)} $text -> current
    puts $summary "drop_${net}_pct $drop"
    puts $summary "max_current_${net}_a $current"
    if {$drop > $limit_pct} {
        puts "drop: $net drops $drop%, over the limit of $limit_pct%"
        set failed 1
    }
}
close $summary
exit $failed
