# test clock, sent into every domain by the test muxes
create_clock -name clk -period 40.0 [get_ports clk]

# test clock forwarded through the output pad
create_generated_clock -name out_clk -source [get_pins u_clkrst.u_mux_div5.u_mux/X] -master_clock clk \
    -divide_by 1 [get_ports out_clk]

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test mode, with scan_en left free so that shift and capture paths are timed
# together, the capture paths between the functional domains included
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# tester drivers into the input pads, 5 pF on each output pad
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# tester budgets of a fifth of the test period each way. link_clk and
# ring_clk are deselected by the test muxes and only complete the list.
set tester_inputs [get_ports {scan_en link_frame link_data[*] link_clk ring_clk ring_frame_in ring_data_in}]
set_input_delay -clock clk -max 8.0 $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set tester_outputs [get_ports {out_frame out_data[*] ring_frame_out ring_data_out}]
set_output_delay -clock clk -max 8.0 $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs

# resets reach the registers straight from their pins in test mode, since
# the synchronizers are bypassed. The tester holds them still around the
# test clock, so they get the shift period as a bound and no hold check.
set_input_delay -clock clk 0.0 [get_ports {rst_n link_rst_n ring_rst_n}]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n link_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n link_rst_n ring_rst_n}]
