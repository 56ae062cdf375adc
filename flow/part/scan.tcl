set flow [file dirname [info script]]
read_db $::env(RESULTS)/1_floorplan.odb
source $flow/kit.tcl
read_sdc $::env(FLOW_SDC)

# every flop becomes its mux-D scan twin, with scan_en on the test enable.
# Until the chains are stitched by location, each flop shifts its own output
# back in, so shift paths exist and stay short.
set block [ord::get_db_block]
set db [ord::get_db]
set enable_term [$block findBTerm scan_en]
set enable [$enable_term getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_term connect $enable
}

# the twin has two more pins, so each flop is made anew under its own name
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} continue
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            dict set nets [[$term getMTerm] getName] [$term getNet]
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $name]] $inst_name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    if {![dict exists $nets Q]} {
        set shifted [odb::dbNet_create $block ${inst_name}_scan_q]
        [$flop findITerm Q] connect $shifted
        dict set nets Q $shifted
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
    set test [$inst findITerm SCE]
    if {[$test getNet] ne $enable} {
        error "scan: clock gate [$inst getName] has its test enable off scan_en"
    }
    incr gates
}
puts "scan: $gates clock gates"

source $flow/report.tcl
report_stage 2_scan
