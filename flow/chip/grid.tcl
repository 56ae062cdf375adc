set flow [file dirname [info script]]
read_db $::env(RESULTS)/2_scan.odb
source $flow/kit.tcl
read_sdc $::env(FLOW_SDC)
source $::env(RESULTS)/floorplan_outline.tcl

source $flow/supplies.tcl
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring in the gap between the core and the pads, joined to each supply
# pad by a strap of its own once the grid stands. TopMetal2 straps cross the
# whole core, partitions included.
# TopMetal1 straps stay off the partitions, whose own TopMetal1 straps are
# their supply pins, so they run over the spine, the column channel and the
# strip above u_part1 only.
define_pdn_grid -name core -voltage_domains CORE
# The west and east sides stand 4 um off the core, the others 2 um: the
# partitions' abstracts block TopMetal1 up to their west and east edges,
# which are the core's, and at 2 um the grid generator left out the inner
# (VSS) ring beside them.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 12.0 -spacings 5.0 -core_offsets {4.0 2.0 4.0 2.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 5.0 -pitch 50.0 -offset 10.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# vias from the TopMetal2 straps onto the partitions' TopMetal1 supply pins
define_pdn_grid -macro -name partitions -cells {cwd_part} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Local Metal5 straps across the SRAMs' vertical Metal4 supply bars, up to
# the TopMetal1 straps of the spine. Above an SRAM Metal5 is the spine's only
# free horizontal layer below TopMetal2, so the pairs stand 33.6 um apart.
define_pdn_grid -macro -name srams -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} \
    -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -spacing 2.0 -pitch 33.6 -offset 4.2
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# TopMetal1 obstructions over the partitions keep the core grid's TopMetal1
# straps off them; they are removed once the grid is drawn
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set partition_obstructions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cwd_part"} continue
    set box [$inst getBBox]
    lappend partition_obstructions [odb::dbObstruction_create $block $top_metal1 \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach obstruction $partition_obstructions {
    odb::dbObstruction_destroy $obstruction
}

source $flow/pad_straps.tcl
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}

# feed points for the drop analysis, as x, y, size and volts a line
foreach net_name {VDD VSS} {
    set sources [open $::env(RESULTS)/sources_$net_name.txt w]
    foreach source $pad_sources {
        lassign $source net layer x y pad
        if {$net ne $net_name} continue
        puts $sources [format "%.3f, %.3f, 10, 1.2, %s, %s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $layer $pad]
    }
    close $sources
}

source $flow/report.tcl
report_stage 3_grid
