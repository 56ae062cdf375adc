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

# Scan flops and their chains come in the layout. The RTL feeds each
# partition's scan inputs from the link_data pads, and the layout from the
# end of a top chain segment; both are read only while scan_en is 1, so
# they are held like scan_en.
[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in" = 0 }
stage = "layout"
reason = "scan flops and chains are added in the layout, after synthesis"

# The link's DDR port registers hang from the link's test mux on short trees
# of their own, ahead of the rest of the domain: each picosecond of their
# clock latency costs as much delay on the link data for hold, which the
# 5.5 ns setup window at the pins cannot spare. Their pins are timed against
# link_clk at the pin.
[[timing.offset]]
name = ["u_link.rise_data*", "u_link.fall_data*", "u_link.rise_frame*", "u_link.fall_frame*"]
reason = "the link's DDR capture registers are clocked ahead of the domain for the pin window"

# clock domain crossings; test modes first
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["link_rst_n", "ring_rst_n", "rst_n"]
reason = "test mode bypasses the reset synchronisers, so the resets reach the registers straight from their pins; the tester holds them still around the test clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.core_active", "u_link.full_toggle", "u_link.gap_toggle", "u_link.rptr", "u_link.wptr", "u_ring.ack", "u_ring.request",
        "u_ring.core_alive", "u_ring.u_sync_core_up.stage2"]
reason = "the link FIFO's Gray pointers and toggles, the ring's request and acknowledge flags, and the ring's view of the core's reset and its return, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["link_rst_n", "ring_rst_n", "rst_n"]
reason = "each reset asserts at once and is released by a synchroniser of its own domain; a released reset clears registers of its own domain alone"

[[crossing]]
scheme = "qualified"
from = ["u_link.slot"]
to = ["u_capture.mem_din", "u_dist.frame_count", "u_dist.grp_data", "u_dist.ref_data"]
reason = "FIFO words, read in the core only after their write pointer has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_addr", "u_ring.held_data", "u_ring.held_write", "u_ring.read_hold"]
reason = "ring request and response words, held still while the request or acknowledge flag crosses"

# The partitions are macros here, so the scan enable inside them is not seen
# and a chain's link from a top register of another domain into a partition
# reads as a crossing. Which register of which domain ends each chain
# segment follows the placement, so the entry names the partitions' scan
# inputs alone. In the functional and BIST modes scan_en holds the
# partition's scan muxes on their functional inputs.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["u_part*.scan_in"]
reason = "scan chain links into the partitions' scan inputs, which shift only in test mode on one clock"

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
# The points move with the partition's outline, and the grid stage stops
# unless they are the ones that it draws (flow/chip/check_sources.py).
[power]
mode = "func"
sources.VDD = [["TopMetal2", 3111, 1758.91], ["TopMetal2", 1727.5, 3159], ["TopMetal2", 1727.5, 289],
               ["TopMetal2", 2409.5, 289], ["TopMetal2", 289, 1796.5]]
sources.VSS = [["TopMetal2", 3091, 1661.16], ["TopMetal1", 1630, 3139], ["TopMetal1", 1630, 309],
               ["TopMetal1", 2312, 309], ["TopMetal2", 309, 1609.66]]

# starts in traffic, stepped across a frame period; an extra bench, since
# the design description holds the twelve runs that sign-off takes
[[extra_bench]]
top = "cwd_chip_tb"
files = ["tb/cwd_chip_tb.sv"]
plusargs = ["+test=bist_steps"]

# Release 1.4's power goal at the workload, set before its build: 15% below
# release 1.3's 202.55 mW is 172.16 mW. Four partitions at their goal of
# 38.0 mW and the top's own 20.0 mW less the 5.9 mW that its gated banks
# drew in release 1.3 give 166.1 mW (runs, "Power breakdown of release 1.3").
[[goal]]
figure = "power_mw"
max = 168.0
