set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set pad_corner [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set partition_lef $::env(PART_LEF)

set_thread_count 4

# layers, cells, pads, SRAMs and the partition abstract
if {[llength [[ord::get_db] getLibs]] == 0} {
    # the kit's layers, cells and pads as the open flow's platform holds them,
    # which is what sign-off reads the layout with; its via rules carry other
    # names than the kit's own technology file
    foreach name {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} {
        read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/$name.lef
    }
    foreach sram $srams {
        read_lef $kit/sg13g2_sram/lef/$sram.lef
    }
    read_lef $partition_lef
}

# timing views of one corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
set partition_lib [file rootname $partition_lef]_$corner.lib
if {[file exists $partition_lib]} {
    read_liberty $partition_lib
} else {
    puts "note: no timing view $partition_lib, so paths through the partitions are not timed"
}

set dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# wire estimates of the kit's own flow
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# options of the layout tool's own, where the tools folder gives some
proc tool_options {step} { return {} }
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
