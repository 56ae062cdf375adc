set flow [file dirname [info script]]
read_db $::env(RESULTS)/1_floorplan.odb
source $flow/kit.tcl
read_sdc $::env(FLOW_SDC)

# mux-D twins of the flops that synthesis maps to
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# scan_en reaches the core through its pad
set block [ord::get_db_block]
set db [ord::get_db]
set enable [[[$block findInst u_pads.u_pad_scan_en] findITerm p2c] getNet]

# every flop is made anew as its twin under its own name, since the twin has
# two more pins. Until the chains are stitched by location each flop shifts
# its own output back in, so shift paths exist and stay short.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            dict set nets [[$term getMTerm] getName] [$term getNet]
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    if {![dict exists $nets Q]} {
        set output [odb::dbNet_create $block ${name}_scan_q]
        [$flop findITerm Q] connect $output
        dict set nets Q $output
    }
    [$flop findITerm SCD] connect [dict get $nets Q]
    [$flop findITerm SCE] connect $enable
    incr swapped
}
puts "scan: $swapped flops swapped"

# clock gates keep their test enable on scan_en
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {[[$inst findITerm SCE] getNet] ne $enable} {
        error "scan: clock gate [$inst getName] has its test enable off scan_en"
    }
    incr gates
}
puts "scan: $gates clock gates"

source $flow/report.tcl
report_stage 2_scan
