set flow [file dirname [info script]]
read_db $::env(RESULTS)/4_place.odb
source $flow/kit.tcl
source $flow/../scan_chains.tcl
read_sdc $::env(FLOW_SDC)
set_dont_use $dont_use

# two segments, scan_in[i] to the buffer of scan_out[i]
set block [ord::get_db_block]
set segments {}
foreach index {0 1} {
    set input [$block findBTerm "scan_in\[$index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $input connect $net
    }
    set output_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set end ""
    foreach term [$output_net getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
            set end [[$term getInst] findITerm A]
        }
    }
    lappend segments [list $index $net $end]
}

# order by location outside the tool, then connect
set flops [scan_flops [dict values $scan_twins]]
set scratch $::env(SCAN_SCRATCH)
file mkdir $scratch
write_scan_flops $scratch/part_flops.txt $flops $segments
exec python3 $flow/../scan_order.py $scratch/part_flops.txt $scratch/part_order.txt >@ stdout
stitch_segments $scratch/part_order.txt $segments

# the chain inputs get port buffers like every other input
foreach index {0 1} {
    insert_buffer -net "scan_in\[$index\]" -buffer_cell sg13g2_buf_1 -buffer_name scan_in${index}_input
}

# buffers on the longer hops, then legal places. The repair also reaches
# functional nets, so setup is repaired again as after placement.
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose

report_chains $::env(REPORTS)/5_stitch.chains $segments [dict values $scan_twins]
source $flow/report.tcl
report_stage 5_stitch placed
