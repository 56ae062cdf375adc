set flow [file dirname [info script]]
set folder $::env(GATE_DIR)
read_db $::env(GATE_FROM)
source $flow/corners.tcl
source $flow/../gate.tcl
set ::clock_tree_built 1
read_mode_sdc $::env(MODE_SDC)

if {$::env(LAYOUT_CHECKS)} {
    report_layout_items $folder
}

# Wires as the routed stages extract them, where the first session of a run
# extracts and the others read its files. A layout that cannot be extracted
# leaves its timing items out, which fails them.
source $flow/routed.tcl
set extracted [catch {
    if {[file exists $folder/routed_slow.spef]} {
        foreach corner {slow fast} {
            read_spef -corner $corner $folder/routed_$corner.spef
        }
    } else {
        read_routed_parasitics $folder/routed {slow fast}
    }
} message]
if {$extracted == 0} {
    report_view_item
    report_endpoint_item
    report_slack_item setup max slow slow
    report_slack_item hold min fast fast
} else {
    puts "gate: no parasitics, so no timing: $message"
}
puts "gate: done $gate_mode"
