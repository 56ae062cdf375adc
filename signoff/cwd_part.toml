include = "signoff/cwd_part.limits.toml"
design = "designs/cwd_part.json"
patience = 4

[files]
synth = "build/cwd_part/synth/cwd_part.v"
def = "build/cwd_part/layout/final.def"
gds = "build/cwd_part/layout/final.gds"

# port budgets from the chip's timing: the top registers both ends of every
# spine net and keeps 60% of the period for the spine's wires and repeaters
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"
load_ff = 25

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]
driver = "sg13g2_buf_4"
load_ff = 25

# the flops become scan twins after the floorplan and are stitched after
# placement. The RTL leaves scan_in unread and ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout, after synthesis"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/cwd_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cwd_part.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cwd_part.bist.sdc"]

# two ports of the plan's list that the partition needs no logic for
[[allow]]
what = "unread_input"
names = ["ref_valid", "test_mode"]
reason = "ref_valid is 1 with every grp_valid (the interface description, section Partition ports), so the reference loads with the accepted beat and an RTL assertion holds the rule; the partition has no clock mux or reset bypass of its own, since the top's test muxes and reset bypass already serve its clk and rst_n, so test_mode is unread"

# Release 1.4's power goal at the workload, set before its build: 15% below
# release 1.3's 45.63 mW is 38.78 mW. The banks gated in release 1.4 held
# 2,548 flops on the free-running clock in release 1.3, at about 4.5 uW each
# over their gated cost, which gives 37.5 mW before any saving in the clock
# tree (runs, "Power breakdown of release 1.3").
[[goal]]
figure = "power_mw"
max = 38.0
