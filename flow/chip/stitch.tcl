set flow [file dirname [info script]]
read_db $::env(RESULTS)/4_place.odb
source $flow/kit.tcl
source $flow/../scan_chains.tcl
read_sdc $::env(FLOW_SDC)
set_dont_use $dont_use

# chain i enters u_part(i/2) at scan_in[i%2], which the RTL feeds from the
# link_data[i] pad. The top's segment i goes between that net and the pin.
set block [ord::get_db_block]
set segments {}
for {set chain 0} {$chain < 8} {incr chain} {
    set pin [[$block findInst u_part[expr {$chain / 2}]] findITerm "scan_in\[[expr {$chain % 2}]\]"]
    set net [$pin getNet]
    set source [net_source $net]
    while {[string match sg13g2_buf* [[[$source getInst] getMaster] getName]]} {
        set source [net_source [[[$source getInst] findITerm A] getNet]]
    }
    set pad [string map {\\ {}} [[$source getInst] getName]]
    if {$pad ne "u_pads.g_link_data\[$chain\].u_pad"} {
        error "stitch: [$pin getName] is fed from $pad, not the link_data\[$chain\] pad"
    }
    lappend segments [list $chain $net $pin]
}

# order by location outside the tool, then connect
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set flops [scan_flops $scan_masters]
set scratch $::env(SCAN_SCRATCH)
file mkdir $scratch
write_scan_flops $scratch/chip_flops.txt $flops $segments
exec python3 $flow/../scan_order.py $scratch/chip_flops.txt $scratch/chip_order.txt >@ stdout
stitch_segments $scratch/chip_order.txt $segments

# buffers on the longer hops, then legal places. The repair also reaches
# functional nets, so setup is repaired again as after placement.
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose

report_chains $::env(REPORTS)/5_stitch.chains $segments $scan_masters
source $flow/report.tcl
report_stage 5_stitch placed
# bond pads have no model and carry no logic
write_verilog -remove_cells {bondpad_70x70} $::env(RESULTS)/5_stitch.v
