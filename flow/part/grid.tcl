set flow [file dirname [info script]]
read_db $::env(RESULTS)/2_scan.odb
source $flow/kit.tcl
read_sdc $::env(FLOW_SDC)

# supply nets: the SRAMs' array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and vertical TopMetal1 straps, which carry the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 3.0 -pitch 50.4 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# horizontal Metal5 straps across the SRAMs' vertical Metal4 supply bars, up
# to TopMetal1. They stay over the SRAMs, so Metal5 is free for signals
# over the logic.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
    -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 16.8 -offset 4.2
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

source $flow/report.tcl
report_stage 3_grid
