set flow [file dirname [info script]]
read_db $::env(RESULTS)/3_grid.odb
source $flow/kit.tcl
read_sdc $::env(FLOW_SDC)
set_dont_use $dont_use

# pads drive and receive at the pins, so the ports get no buffers. The top's
# cells fill a fifth of the free core, so a low target density keeps each
# unit close to the pads and partition ports that it serves.
global_placement -timing_driven -density 0.55
estimate_parasitics -placement
repair_design
detailed_placement

repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose

source $flow/report.tcl
report_stage 4_place placed
