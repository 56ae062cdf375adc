# the slow and the fast corner in one session, for setup and hold repair
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count 4

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
    read_liberty -corner slow $sram_views/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_views/lib/${sram}_fast_1p32V_m55C.lib
}

set dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
set_dont_use $dont_use
source $platform/setRC.tcl

# The layout holds data slews to 1 ns, far under the library's 2.5 ns, so
# that nets which detour round an SRAM get repeaters before routing. Set it
# after each read_sdc.
set data_slew_limit 1.0

# options of the layout tool's own, where the tools folder gives some
proc tool_options {step} { return {} }
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
