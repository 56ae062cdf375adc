# standard cells as the flow's platform packs them, since sign-off reads
# that copy (its via rule names differ from the kit's own LEF); SRAMs from the kit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count 4

# layers and cells
if {[llength [[ord::get_db] getLibs]] == 0} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $sram_views/lef/$sram.lef
    }
}

# timing views of one corner
read_liberty $platform/lib/sg13g2_stdcell_$corner_name.lib
foreach sram $srams {
    read_liberty $sram_views/lib/${sram}_$sram_corner.lib
}

set dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# scan twins of the flops that synthesis maps to
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# wire estimates of the kit's own flow
source $platform/setRC.tcl
