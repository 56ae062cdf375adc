set flow [file dirname [info script]]
read_db $::env(RESULTS)/$::env(CHECK_FROM).odb
source $flow/kit.tcl

# a trial global route of the placement; the database is not kept
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $::env(REPORTS)/$::env(CHECK_FROM).congestion.rpt -allow_congestion
