set flow [file dirname [info script]]
read_db $::env(RESULTS)/10_eco.odb
source $flow/kit.tcl
read_sdc $::env(SHIFT_SDC)

# delays of the routed partition from its extracted wires, for the shift
# simulation at one corner
read_spef $::env(SPEF)
write_sdf -divider . $::env(SDF)
