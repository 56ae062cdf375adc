set flow [file dirname [info script]]
source $flow/kit.tcl

read_verilog $::env(NETLIST)
link_design cwd_chip
read_sdc $::env(FLOW_SDC)
set_dont_use $dont_use

# macros, pads and the partition's pins, found by query for the plan
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
proc quoted {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }

set facts_file $::env(RESULTS)/floorplan_facts.jsonl
set facts [open $facts_file w]

set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set corner_master [[ord::get_db] findMaster sg13g2_Corner]
puts $facts [format {{"site": [%s, %s], "pad_depth": %s}} [microns [$site getWidth]] [microns [$site getHeight]] \
    [microns [$corner_master getHeight]]]

set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [$master getType]
    if {![string match BLOCK* $class] && ![string match PAD* $class]} continue
    set pad_net ""
    set pad_term [$inst findITerm pad]
    if {$pad_term ne "NULL" && [$pad_term getNet] ne "NULL"} {
        set pad_net [[$pad_term getNet] getName]
    }
    puts $facts [format {{"instance": %s, "master": "%s", "class": "%s", "pad_net": %s}} \
        [quoted [$inst getName]] [$master getName] $class [quoted $pad_net]]
    dict set masters [$master getName] $master
}

dict for {name master} $masters {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pins [format {[%s, %s, %s, %s]} [microns [$box xMin]] [microns [$box yMin]] \
                    [microns [$box xMax]] [microns [$box yMax]]]
            }
        }
    }
    puts $facts [format {{"master": "%s", "width": %s, "height": %s, "pins": [%s]}} $name \
        [microns [$master getWidth]] [microns [$master getHeight]] [join $pins {, }]]
}
close $facts

exec python3 $flow/floorplan.py $facts_file $::env(RESULTS) >@ stdout 2>@ stderr

# outline
source $::env(RESULTS)/floorplan_outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# routing tracks on the cells' grid
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad ring
source $flow/supplies.tcl
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site -offset $pad_offset
source $::env(RESULTS)/floorplan_pads.tcl
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set pad_cells {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pad_cells [$inst getName]
    }
}
place_bondpad -bond bondpad_70x70 -offset "5.0 -$bond_depth" $pad_cells
remove_io_rows

# partitions, SRAMs and the keep-out
source $::env(RESULTS)/floorplan_macros.tcl
cut_rows -halo_width_x 2.0 -halo_width_y 1.0 -row_min_width 20.0

# Rows stop 12 um short of an SRAM's sides. A TopMetal1 strap that crosses
# an SRAM's side would otherwise take vias from the cell rails and from the
# SRAM's Metal5 straps at the same places.
proc cut_row_span {x1 y1 x2 y2} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set west [expr {($x1 - [$box xMin]) / $site_width}]
        set east_start [expr {[$box xMin] + (($x2 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set east [expr {([$box xMax] - $east_start) / $site_width}]
        if {$west * $site_width >= 20 * $::dbu} {
            odb::dbRow_create $::block [$row getName]_west $site [$box xMin] [$box yMin] \
                [$row getOrient] [$row getDirection] $west $site_width
        }
        if {$east * $site_width >= 20 * $::dbu} {
            odb::dbRow_create $::block [$row getName]_east $site $east_start [$box yMin] \
                [$row getOrient] [$row getDirection] $east $site_width
        }
        odb::dbRow_destroy $row
    }
}
set side [expr {round(12.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    cut_row_span [expr {[$box xMin] - $side}] [$box yMin] [$box xMin] [$box yMax]
    cut_row_span [$box xMax] [$box yMin] [expr {[$box xMax] + $side}] [$box yMax]
}

# the column channel carries wires between the pads and the spine, so it
# holds no cells outside the spine
lassign $channel channel_x1 channel_y1 channel_x2 channel_y2
lassign $spine_west spine_x1 spine_y1 spine_x2 spine_y2
create_blockage -region [list $channel_x1 $channel_y1 $channel_x2 $spine_y1]
create_blockage -region [list $channel_x1 $spine_y2 $channel_x2 $channel_y2]

# The strip above u_part1, west of the keep-out, reaches the spine only
# through the column channel, so it takes no cells: placed there, the top's
# logic drew millimetre wires back to the spine.
create_blockage -region $northeast_strip

# the keep-out holds no cells and no wires on Metal1 to Metal5, since a
# process monitor goes there later. Rows beside it end 4.8 um short of it,
# so that the grid draws no Metal1 rails into it.
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
create_blockage -region $keepout
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}] \
        [expr {round($keepout_x2 * $dbu)}] [expr {round($keepout_y2 * $dbu)}]
}
set keepout_left [expr {round(($keepout_x1 - 4.8) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($keepout_y1 * $dbu) || [$box xMax] <= $keepout_left} continue
    set site_width [[$row getSite] getWidth]
    set sites [expr {($keepout_left - [$box xMin]) / $site_width}]
    if {$sites > 0} {
        odb::dbRow_create $block [$row getName]_trimmed [$row getSite] [$box xMin] [$box yMin] \
            [$row getOrient] [$row getDirection] $sites $site_width
    }
    odb::dbRow_destroy $row
}

# The strip takes no cells, so its rows would carry only the grid's Metal1
# rails, whose spacing keeps the Metal1 fill out of the strip. Rows that
# reach into it end at its west edge; their pieces in the column channel stay,
# and with them the core's outline, which the rows give.
lassign $northeast_strip strip_x1 strip_y1 strip_x2 strip_y2
set strip_left [expr {round($strip_x1 * $dbu)}]
set strip_bottom [expr {round($strip_y1 * $dbu)}]
set strip_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $strip_bottom || [$box xMax] <= $strip_left} continue
    set site_width [[$row getSite] getWidth]
    set sites [expr {($strip_left - [$box xMin]) / $site_width}]
    if {$sites * $site_width >= 20 * $dbu} {
        odb::dbRow_create $block [$row getName]_channel [$row getSite] [$box xMin] [$box yMin] \
            [$row getOrient] [$row getDirection] $sites $site_width
    }
    odb::dbRow_destroy $row
    incr strip_rows
}
puts "rows cut at the strip's west edge: $strip_rows"
if {$strip_rows == 0} {
    error "no row reaches into the strip above u_part1"
}

source $flow/report.tcl
report_stage 1_floorplan
write_db $::env(RESULTS)/1_floorplan.odb
