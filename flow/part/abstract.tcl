set flow [file dirname [info script]]
read_db $::env(RESULTS)/$::env(VIEW_FROM).odb

# every layer in use is blocked over the whole outline, so the chip routes
# over the partition on TopMetal2 alone and joins the TopMetal1 supply pins
set views [file join [file dirname $::env(RESULTS)] views]
file mkdir $views
write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
