set flow [file dirname [info script]]
read_db $::env(RESULTS)/3_grid.odb
source $flow/kit.tcl
read_sdc $::env(FLOW_SDC)
set_dont_use $dont_use

# pads drive and receive at the pins, so the ports get no buffers. The top's
# cells fill about three fifths of the spine.
global_placement -timing_driven -density 0.7

# The link's DDR port registers, its clock mux and the inverter of its
# falling-edge registers sit at the spine's west end beside the link_clk
# pad, in rows of eight. Placed beside the FIFO that they feed, 1 mm east,
# they had 1.5 ns of clock latency at the fast corner, which the link data
# had to match with delay cells for hold, and those cells then took the
# 5.5 ns pin window at the slow corner.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set link_mux [$block findInst u_clkrst.u_mux_link.u_mux]
set port_cells [list $link_mux]
foreach term [[[$link_mux findITerm X] getNet] getITerms] {
    if {[$term isInputSignal] && [string match sg13g2_inv_* [[[$term getInst] getMaster] getName]]} {
        lappend port_cells [$term getInst]
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^u_link\.(rise|fall)_(data|frame)} [$inst getName]]} {
        lappend port_cells $inst
    }
}
set pad_box [[$block findInst u_pads.u_pad_link_clk] getBBox]
set row_height [expr {round(3.78 * $dbu)}]
set column_width [expr {round(24.0 * $dbu)}]
set origin_x [expr {[[$block getCoreArea] xMin] + round(4.0 * $dbu)}]
set origin_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2 - 2 * $row_height}]
set index 0
foreach inst $port_cells {
    $inst setLocation [expr {$origin_x + ($index % 8) * $column_width}] [expr {$origin_y + ($index / 8) * $row_height}]
    $inst setPlacementStatus PLACED
    incr index
}
puts "place: [llength $port_cells] link port cells at the spine's west end"

estimate_parasitics -placement
repair_design
detailed_placement

repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose

source $flow/report.tcl
report_stage 4_place placed
