set flow [file dirname [info script]]
read_db $::env(RESULTS)/3_grid.odb
source $flow/kit.tcl
read_sdc $::env(FLOW_SDC)
set_dont_use $dont_use

# a buffer at every port, so the chip sees one known cell at each pin.
# buffer_ports passes over the test inputs, which the mode holds constant.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
    set net [[$block findBTerm $port] getNet]
    if {[llength [$net getITerms]] > 0} {
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name ${port}_input
    }
}

global_placement -timing_driven -density 0.65
estimate_parasitics -placement
repair_design
detailed_placement

repair_timing -setup -setup_margin 0.0 -skip_pin_swap -skip_gate_cloning
detailed_placement
check_placement -verbose

source $flow/report.tcl
report_stage 4_place placed
