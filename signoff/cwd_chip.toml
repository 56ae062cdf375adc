include = "signoff/cwd_chip.limits.toml"
design = "designs/cwd_chip.json"
patience = 6

# the kit's platform views, with the pads and bond pads that the pad ring
# places, so that the layout's DEF reads whole
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[files]
synth = "build/cwd_chip/synth/cwd_chip.v"
def = "build/cwd_chip/layout/final.def"
gds = "build/cwd_chip/layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the partition's routed hand-off views, which the chip's layout is made with
[[macro]]
name = "cwd_part"
lef = "build/cwd_part/handoff/cwd_part.lef"
gds = "build/cwd_part/layout/final.gds"
lib = { slow = "build/cwd_part/handoff/cwd_part_slow.lib", typical = "build/cwd_part/handoff/cwd_part_typ.lib", fast = "build/cwd_part/handoff/cwd_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cwd_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cwd_chip.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cwd_chip.bist.sdc"]

# the kit's corners, with the pads' timing views at the same core supply
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# board and tester: a buffer of drive 4 into each input pad, 5 pF on each
# output pad
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

# shift: the tester's budgets, a fifth of the 40 ns test clock each way
[[timing.port]]
name = ["scan_en", "link_data*", "link_frame", "link_clk", "ring_clk", "ring_frame_in", "ring_data_in"]
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["out_data*", "out_frame", "ring_frame_out", "ring_data_out"]
modes = ["shift"]
output_ns = [0.0, 8.0]

# the output pads' own capacitance limits lie below any board load, though
# their delay tables reach 10 pF; the SDC's 5 pF board load stands in the tables
[[timing.macro_pin]]
name = ["u_pads.u_pad_out_clk/pad", "u_pads.u_pad_out_frame/pad", "u_pads.g_out_data*/pad",
        "u_pads.u_pad_ring_frame_out/pad", "u_pads.u_pad_ring_data_out/pad"]
reason = "an output pad drives the board's load, which its Liberty tables cover up to 10 pF"

# the peak workload's drop, fed at the straps of the ten core supply pads.
# The points move with the partition's outline, and make chip-drop holds
# them to the ones that the grid stage finds.
[power]
mode = "func"
sources.VDD = [["TopMetal2", 3111.0, 1938.0], ["TopMetal2", 1745.0, 3408.0], ["TopMetal2", 1745.0, 289.0],
               ["TopMetal2", 2232.0, 289.0], ["TopMetal2", 289.0, 1938.0]]
sources.VSS = [["TopMetal2", 3091.0, 1755.32], ["TopMetal1", 1655.0, 3388.0], ["TopMetal1", 1655.0, 309.0],
               ["TopMetal1", 2142.0, 309.0], ["TopMetal2", 309.0, 1755.32]]
