set flow [file dirname [info script]]
read_db $::env(RESULTS)/6_cts.odb
source $flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_max_transition $data_slew_limit [current_design]

# signals up to Metal5, the partition's top routing layer. Metal2 and Metal3
# keep most of their tracks out of the global route, for pin access.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $::env(REPORTS)/7_groute.congestion.rpt

# repair on the global routes
# The setup margin covers the 12% of capacitance that the slow corner adds
# to the estimate.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.15 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $::env(REPORTS)/7_groute.antenna.rpt

estimate_parasitics -global_routing
source $flow/report.tcl
report_stage 7_groute
