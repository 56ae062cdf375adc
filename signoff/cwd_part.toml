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

[[mode]]
name = "func"
sdc = ["constraints/cwd_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cwd_part.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cwd_part.bist.sdc"]
