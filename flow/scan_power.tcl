# the level's views at the typical corner
foreach lib $::env(SCAN_POWER_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SCAN_POWER_LEFS) {
    read_lef $lef
}
read_def $::env(SCAN_POWER_DEF)

read_spef $::env(SCAN_POWER_SPEF)

# shift mode: the test clock of 40 ns, scan enable held high
read_sdc $::env(SCAN_POWER_SDC)
set_case_analysis 1 [get_ports scan_en]

# Every flop output and every input toggles with the given rate each shift
# cycle, and combinational logic takes its activity from them.
set toggle $::env(SCAN_TOGGLE)
set_power_activity -input -activity $toggle -duty 0.5
set registers [all_registers -edge_triggered]
set outputs [get_pins -of_objects $registers -filter "direction == output"]
set_power_activity -pins $outputs -activity $toggle -duty 0.5
puts "scan power: [llength $registers] registers, [llength $outputs] outputs at $toggle"

report_power
