set flow [file dirname [info script]]
read_db $::env(RESULTS)/$::env(BACKEND_FROM).odb
source $flow/corners.tcl
read_sdc $::env(FLOW_SDC)

# clock tree
# Leaves drive at most 8 pins, the kit's fanout limit. The tree keeps to the
# larger buffers because the smallest family alone made it 19 levels deep,
# and root buffers stand at most 400 um apart, since 200 um doubled its depth.
# Skew stays within 0.15 ns, so that registers on port paths keep near the
# mean arrival that the port budgets count from.
set clock_skew_limit 0.15
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 400 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    {*}[tool_options clock_tree]

# port budgets follow the tree once it is built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_max_transition $data_slew_limit [current_design]
estimate_parasitics -placement
report_clock_skew > $::env(REPORTS)/6_cts.skew.rpt
report_clock_latency -include_internal_latency >> $::env(REPORTS)/6_cts.skew.rpt

# repair after the tree
# Hold is repaired to 0.1 ns, the margin that hold into the kit's SRAMs has
# needed at sign-off.
repair_design
repair_timing -setup -setup_margin 0.15 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

source $flow/report.tcl
report_stage 6_cts placed
