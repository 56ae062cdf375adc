read_db $::env(PLANT_FROM)
set block [ord::get_db_block]
set faults $::env(PLANT_FAULTS)

# one routed signal net loses its wires
if {"wire" in $faults} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        if {[llength [$net getITerms]] < 2} continue
        odb::dbWire_destroy [$net getWire]
        puts "plant: wires of [$net getName] removed"
        break
    }
}

# one standard cell's power pin leaves its net
if {"supply" in $faults} {
    set done 0
    foreach inst [$block getInsts] {
        if {$done || ![[$inst getMaster] isCore]} continue
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] eq "POWER" && [$term getNet] ne "NULL"} {
                $term disconnect
                puts "plant: [$term getName] disconnected"
                set done 1
                break
            }
        }
    }
}

# a piece of power strap that touches no other shape of its net
if {"strap" in $faults} {
    set net [$block findNet VDD]
    set layer [[ord::get_db_tech] findLayer Metal5]
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $layer 0 0 2000 2000 STRIPE
    puts "plant: a floating [$layer getName] strap on [$net getName]"
}

# one fill cell half a site over its neighbour; it has no signal pins, so
# the wires and their extraction stay as they were
if {"filler" in $faults} {
    foreach inst [$block getInsts] {
        if {![string match sg13g2_fill_2 [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 240}] $y
        puts "plant: [$inst getName] moved to [$inst getLocation]"
        break
    }
}

# one macro onto the last standard cell of the core
if {"macro" in $faults} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isCore] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
            set target [$inst getLocation]
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        $inst setPlacementStatus PLACED
        $inst setLocation {*}$target
        $inst setPlacementStatus FIRM
        puts "plant: [$inst getName] moved to $target"
        break
    }
}

write_db $::env(PLANT_TO)
