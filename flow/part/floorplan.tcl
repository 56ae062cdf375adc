set flow [file dirname [info script]]
source $flow/kit.tcl

read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(FLOW_SDC)
set_dont_use $dont_use

# facts for the plan: cell area after the scan swap, macros and ports
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master isBlock]} {
        lappend macros [format {{"name": "%s", "master": "%s", "width": %.3f, "height": %.3f}} \
            [string map {\\ \\\\} [$inst getName]] [$master getName] $width $height]
        continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        set width [expr {double([$twin getWidth]) / $dbu}]
    }
    set cell_area [expr {$cell_area + $width * $height}]
}
set ports {}
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    lappend ports [format {{"name": "%s", "direction": "%s"}} [$term getName] [$term getIoType]]
}
set site [lindex [[lindex [[ord::get_db] getLibs] 0] getSites] 0]
set facts [open $::env(RESULTS)/floorplan_facts.json w]
puts $facts "\{\"cell_area\": $cell_area, \"utilization\": $::env(UTILIZATION), \"aspect\": $::env(ASPECT),"
puts $facts "\"site\": \[[expr {double([$site getWidth]) / $dbu}], [expr {double([$site getHeight]) / $dbu}]\],"
puts $facts "\"macros\": \[[join $macros {, }]\],"
puts $facts "\"ports\": \[[join $ports {, }]\]\}"
close $facts

exec python3 $flow/floorplan.py $::env(RESULTS)/floorplan_facts.json $::env(RESULTS) >@ stdout 2>@ stderr
source $::env(RESULTS)/floorplan_outline.tcl

# routing tracks on the cells' grid
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source $::env(RESULTS)/floorplan_placement.tcl

# no rows under the SRAMs; their halos are placement blockages of the plan
cut_rows -halo_width_x 1.0 -halo_width_y 1.0

source $flow/report.tcl
report_stage 1_floorplan
