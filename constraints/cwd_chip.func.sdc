# core and partitions
create_clock -name clk -period 8.0 [get_ports clk]

# link clock, forwarded by the front end, data on both edges
create_clock -name link_clk -period 20.0 [get_ports link_clk]

# register ring
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# clk_div5 is clk divided by 5, high for two clk cycles. It is defined on the
# test mux that follows the divider flop, because a generated clock on the
# flop's own output stops the clock tree builder.
create_generated_clock -name clk_div5 -source [get_ports clk] -edges {1 5 11} \
    [get_pins u_clkrst.u_mux_div5.u_mux/X]

# clk_div5 forwarded through its output pad beside out_data
create_generated_clock -name out_clk -source [get_pins u_clkrst.u_mux_div5.u_mux/X] -master_clock clk_div5 \
    -divide_by 1 [get_ports out_clk]

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode, one clock a domain, scan shift off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the top's SRAMs run on their functional ports
set sram_bist_enables [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_BIST_EN"]
set_case_analysis 0 $sram_bist_enables

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# board drivers into the input pads, 5 pF on each output pad
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# link data and frame valid at most 4.5 ns after each link_clk edge at the pins
set link_inputs [get_ports {link_frame link_data[*]}]
set_input_delay -clock link_clk -max 4.5 $link_inputs
set_input_delay -clock link_clk -min 0.0 $link_inputs
set_input_delay -clock link_clk -clock_fall -max 4.5 -add_delay $link_inputs
set_input_delay -clock link_clk -clock_fall -min 0.0 -add_delay $link_inputs

# link_data[7:0] carry scan_in in test mode, so each feeds the scan input of
# the first flop of a chain. scan_en holds those scan muxes on their
# functional inputs here, but the timer still applies the link crossing's
# 8 ns bound to the scan inputs' setup checks, which the pad and the wire to
# a chain's head exceed. These are no functional paths, so the bound on the
# link clock's paths to scan inputs is one link period. Synthesis reads this
# file before the flops have scan inputs.
set scan_inputs [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "name == SCD"]
if {[llength $scan_inputs]} {
    set_max_delay 20.0 -ignore_clock_latency -from [get_clocks link_clk] -to $scan_inputs
}

# the receiver takes out_data and out_frame on the rising edge of out_clk with 20 ns of setup
set output_pins [get_ports {out_frame out_data[*]}]
set_output_delay -clock out_clk -max 20.0 $output_pins
set_output_delay -clock out_clk -min 0.0 $output_pins

# register ring, 20 ns each way against ring_clk
set_input_delay -clock ring_clk -max 20.0 [get_ports {ring_frame_in ring_data_in}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_frame_in ring_data_in}]
set_output_delay -clock ring_clk -max 20.0 [get_ports {ring_frame_out ring_data_out}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {ring_frame_out ring_data_out}]

# resets assert asynchronously and are released through a synchronizer in
# their own domain. The delay against their clock only names the domain. The
# bound of one core period keeps the assertion quick everywhere, and the
# synchronizers leave no hold check to keep.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock link_clk 0.0 [get_ports link_rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n link_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n link_rst_n ring_rst_n}]

# link to core carries Gray pointers through two-flop synchronizers, and FIFO
# words that are read only after their pointer has crossed. One clk period
# bounds the skew between the pointer bits and keeps each word settled before
# its pointer arrives.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]

# core to link carries the read pointer back through a two-flop synchronizer
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks link_clk]

# ring to core and back is a request and acknowledge handshake whose address,
# data and direction stay still while the flag crosses two synchronizer
# stages. One clk period keeps the held data ahead of the flag.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
