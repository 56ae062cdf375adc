# A TopMetal2 wire must keep 5 um from a line wider than 2.5 um where they
# run side by side for over 50 um, a rule that the router's LEF does not
# state. A band of 3.4 um round every supply shape on TopMetal2 is closed to
# signals while the router works, and opened again before the database is
# saved, since the router's checker counts supply metal under it.
proc close_supply_bands {} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    set band [expr {round(3.4 * [$block getDefUnits])}]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                odb::dbObstruction_create $block $layer [expr {[$box xMin] - $band}] [expr {[$box yMin] - $band}] \
                    [expr {[$box xMax] + $band}] [expr {[$box yMax] + $band}]
            }
        }
    }
}

proc open_supply_bands {} {
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $layer} {
            odb::dbObstruction_destroy $obstruction
        }
    }
}
