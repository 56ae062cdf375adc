Integration notes
=================

The beamformer is built in two levels. The partition ``cwd_part`` is
hardened once, from RTL to GDS, and placed four times in ``cwd_chip`` as a
black box with an abstract, a netlist and timing views. The top adds the
pad ring, the spine logic between the partition rows, the east column and
a power grid on TopMetal2. This chapter gives what the top needs to
place, route, time and sign off the partition, and what the chip hands on.

Figures are taken from the partition netlist of commit a980b17 (run record
"Partition: placement and scan stitch after the RTL's area cuts") and from
the routed views that commit 6f2b138 builds from it, unless a row names
another run.

Partition block
---------------

Outline
^^^^^^^

==========================  ==================================================
item                        value
==========================  ==================================================
die (abstract SIZE)         1,194.24 x 1,341.90 um
core                        1,178.88 x 1,326.78 um, offset 7.68 um at the
                            sides and 7.56 um at the top and bottom
pin edge                    south edge in R0, all signal pins
class                       BLOCK, origin at the lower left corner
==========================  ==================================================

The outline follows each new partition netlist. It is derived in the
specification, section Budgets, and the chip reads it from the abstract, so
the chip's floorplan must be rebuilt whenever the abstract changes.

Placement in the chip
^^^^^^^^^^^^^^^^^^^^^

u_part0 (northwest) and u_part1 (northeast) are placed R0, so their pin
edge faces the spine below them. u_part2 (southwest) and u_part3
(southeast) are placed MX, which moves the pin edge to their north side,
also facing the spine. A mirror about the x axis leaves x unchanged, so a
pin has the same x in both partitions of a column and the spine's wires to
the two rows line up. The partitions of a column are separated by the 230
um spine, and the two columns by the 40 um channel.

Ports
^^^^^

Each signal pin is a Metal4 rectangle of 0.20 x 0.72 um on the pin edge,
two Metal4 tracks (0.96 um) apart. The groups follow the data flow from
west to east. Positions are pin centres in the R0 frame.

============  =====  =====  ==================  ===========================================
port          dir    bits   x (um)              use
============  =====  =====  ==================  ===========================================
grp_valid     in     1      102.72              beat of this partition on grp_data
grp_data      in     128    103.68 to 225.60    four groups, broadcast
ref_valid     in     1      226.56              reference valid, with grp_valid
ref_data      in     32     227.52 to 257.28    transmit reference, broadcast
grp_ready     out    1      258.24              clearing pass ended, no BIST running
cfg_addr      in     3      259.20 to 261.12    register address
cfg_rdata     out    32     262.08 to 291.84    read data
cfg_valid     in     1      292.80              register request
cfg_wdata     in     32     293.76 to 323.52    write data
cfg_write     in     1      324.48              write request
rst_n         in     1      325.44              reset, released by the top
clk           in     1      326.40              core clock
test_mode     in     1      327.36              test mode
scan_en       in     1      328.32              scan shift enable
scan_in       in     2      329.28 to 330.24    chain segment inputs
scan_out      out    2      331.20 to 332.16    chain segment outputs
bist_done     out    1      333.12              march ended
bist_fail     out    3      334.08 to 336.00    u_hist in bit 0, unit k's weight SRAM in k+1
bist_start    in     1      336.96              march start
pb_valid      out    1      337.92              partial beam valid
pb_data       out    36     338.88 to 372.48    partial beam, I in [35:18]
============  =====  =====  ==================  ===========================================

The behaviour at these ports is specified in the interface description,
section Partition ports. Each port has a buffer just inside the pin and a
register behind it, so the top sees one known cell at each pin. ref_valid is checked only by an assertion in the RTL and test_mode is
not read, so neither has a load in the netlist. Both must still be driven
by the top.

Port budgets
^^^^^^^^^^^^

The partition was closed, and its Liberty views were written, against the
budgets below. The top must meet the complement. Delays count from the mean
clock arrival at the partition's registers. The split and the spine's
needs are derived in the floorplan description, section Partition port
budgets.

=========  ==========  ==================  =================  ===============
mode       period      input delay         output delay       outside share
=========  ==========  ==================  =================  ===============
func       8 ns        0 to 4.8 ns         0 to 4.8 ns        60%
bist       8 ns        0 to 4.8 ns         0 to 4.8 ns        60%
shift      40 ns       0 to 24 ns          0 to 24 ns         60%
=========  ==========  ==================  =================  ===============

Inputs are driven by sg13g2_buf_4 and outputs loaded with 25 fF in the
partition's timing. The timing views are written without the
driving cell, because the top's real drivers replace it. The minimum delays
are 0 ns, so hold at the partition's port registers is met for any spine
delay.

Clock
^^^^^

The partition has one clock pin, clk, which feeds the registers, SRAMs and
clock gates inside through the partition's clock tree. In test mode the top
drives clk with the 40 ns test clock. The timing views give the tree's
insertion delay from the pin as a minimum and a maximum clock tree path.
The figures below are the rising-edge values at an input transition of
0.1 ns.

=========  ===============  ===============  ====================
corner     min latency      max latency      minimum period
=========  ===============  ===============  ====================
slow       1.63 ns          1.81 ns          7.71 ns
typ        1.02 ns          1.15 ns          4.85 ns
fast       0.68 ns          0.77 ns          3.21 ns
=========  ===============  ===============  ====================

The top's clock tree must treat the partition's clk pin as a sink that
already carries this latency and balance it against the top's
registers. Otherwise the spine's hold and setup budgets shift by the
difference. Note that the hold requirement at the input pins, measured from
the clk pin, is 1.0 to 1.3 ns at the slow corner in these views, which is
the internal latency showing through.

Reset
^^^^^

rst_n asserts asynchronously at the partition's registers and has no
synchronizer inside the partition. The top's u_clkrst releases it
synchronously to clk and drives all four partitions from the same
synchronized net. The release is timed at the partition's pins as recovery
and removal within the port budget. In test mode the top bypasses its
synchronizer, so rst_n follows the pad. After release the partition runs its
clearing pass, and grp_ready stays low until the pass ends.

Supply pins
^^^^^^^^^^^

VDD and VSS are the partition's vertical TopMetal1 straps. Each net has 24
straps of 3.0 um, in VDD and VSS pairs at a pitch of 50.4 um with 3.0 um
between the two straps of a pair. They run from y = 7.34 um to about
1,334.6 um. The partition's Metal1 rails and its Metal5 straps over the
SRAMs join these straps inside the block.

The top joins them from its horizontal TopMetal2 straps (10 um, pairs at
50 um), with a TopVia2 array at every crossing of a top strap with a
partition strap of the same net. The top draws no TopMetal1 over a
partition, because its straps there would overlap the partition's supply
pins. The top's grid and the via count are given in the power grid
description, section Straps.

Routing layers
^^^^^^^^^^^^^^

The partition routes signals and its clock on Metal1 to Metal5, and its
grid uses Metal1, Metal5 and TopMetal1. The abstract blocks all of
these layers over the whole outline, so the top may route over a partition
on TopMetal2 alone. The top reaches the signal pins on Metal4 at the pin
edge, from the spine. Only the top's TopMetal2 supply straps and its
TopMetal2 signal wires cross a partition.

Antennas
^^^^^^^^

The partition repairs the antennas of its nets with sg13g2_antennanp
diodes after global routing and checks them again after fill and after the
ECO. The routed abstract carries the antenna figures of each connected pin
(partial metal and cut areas, gate area with the OXIDE1 model, the largest
ratios already used, and the diffusion area of outputs and of inputs with a
diode).

The chip flow and the chip's sign-off configuration still read the abstract
of the placed partition, which states no antenna areas. With that abstract
a top net that ends at a partition pin looks safe to the router at any
length. Until the chip reads the routed abstract, the top must place a
diode beside every partition input pin and beside every gate that a
partition output drives.

Scan
^^^^

The partition holds two scan chain segments of mux-D flops, each from
scan_in[i] to scan_out[i]. At a980b17 each segment has 2,898 flops, all
on the rising edge, so no lock-up latch is needed. The segments are
ordered by location after placement and are balanced within one flop.

In the chip, chain i (0 to 7) runs from link_data[i] through the top's
segment i, then into u_part(i div 2) at scan_in[i mod 2], through that
partition segment and out on scan_out[i mod 2] to out_data[i]. The chip's
stitch stage (``make chip-stitch``) writes this order, and ``make
scan-shift-chip`` shifts through all eight chains at the shared pins. No chip
stitch is recorded in a run yet.

Memory BIST
^^^^^^^^^^^

bist_start is a one-cycle request from the top's u_bist. The partition
starts its march at its next schedule boundary, holds its datapath as in
reset, and tests u_hist and both weight SRAMs through their BIST ports.
bist_done rises when the march ends and stays high until the next start.
bist_fail holds one bit an SRAM. The top maps the four partitions' bits
into BIST_FAIL as the interface description gives in its register map.
The BIST mode times these paths at 8 ns with the same port budgets as the
functional mode.

Views and make targets
^^^^^^^^^^^^^^^^^^^^^^

Two sets of views are built. The placed views come from the stitched
placement and are what the chip flow reads today. The routed views come
from the layout after the ECO stage and are the hand-off.

====================  =============================================  =============  ==========================
view                  file                                           make target    source
====================  =============================================  =============  ==========================
abstract              build/cwd_part/views/cwd_part.lef              ``views``      stitched placement
Liberty, per corner   build/cwd_part/views/cwd_part_CORNER.lib       ``views``      stitched placement,
                                                                                    placement parasitics
abstract              build/cwd_part/handoff/cwd_part.lef            ``handoff``    routed layout after ECO
Liberty, per corner   build/cwd_part/handoff/cwd_part_CORNER.lib     ``handoff``    routed layout, extracted
                                                                                    parasitics
netlist               build/cwd_part/handoff/cwd_part.v              ``handoff``    routed layout, no fill
                                                                                    cells
SPEF, per corner      build/cwd_part/handoff/cwd_part_CORNER.spef    ``handoff``    routed layout
SDC                   build/cwd_part/handoff/cwd_part.sdc            ``handoff``    functional SDC without its
                                                                                    driving cell
GDS                   build/cwd_part/layout/final.gds                ``gds``        final DEF, streamed by
                                                                                    KLayout
GDS, copy             build/cwd_part/handoff/cwd_part.gds            ``handoff``    the same GDS
====================  =============================================  =============  ==========================

CORNER is slow (1.08 V, 125 C), typ (1.2 V, 25 C) or fast (1.32 V, -40 C).
Each corner's Liberty view is written in a session of its own, and the
routed abstract and netlist are written in the slow session. The SPEF of
each corner is the nominal extraction with its capacitance scaled by 1.12
(slow), 1.0 (typ) or 0.88 (fast). The ``handoff`` target also writes the
timing checks of each corner beside its view (cwd_part_CORNER.checks.rpt).
``make backend`` builds the GDS, the routed views and the timing of each
back-end stage in all three modes.

Chip hand-off
-------------

==========================  ========================================================
item                        state
==========================  ========================================================
chip GDS                    not built yet. The chip flow ends at the stitched
                            placement (``chip-stitch``), and no make target
                            writes the build/cwd_chip/layout/final.gds that the
                            sign-off configuration names.
partition abstract          built by ``make handoff`` (routed) and ``make views``
                            (placed)
pad positions               VDD and VSS pad centres in the power grid
                            description, section Supply pads. They are given for
                            the 3,542 x 3,784 um die of the earlier partition
                            outline and move with the outline. They are not yet
                            recomputed for the a980b17 outline.
peak workload               the chip testbench's ``workload`` run: full-scale groups,
                            leakage on all groups and all canceller units adapting,
                            with full link traffic and the output running. Its power
                            is not measured yet.
top IR drop                 estimate on the placed top of commit 667e75e, with an
                            assumed 45 mW a partition: 0.72% on VDD and 0.80% on
                            VSS, against 1.0% at peak (the power grid description,
                            section Estimate)
partition IR drop           not measured yet
current density             the same estimate: largest wire current 30.6 mA on
                            VDD and 74.6 mA on VSS. The limits of each wire are
                            in the power grid description, section Current
                            density. Not measured yet with the partitions' power.
==========================  ========================================================

The estimates rest on an assumed partition power and on a placed top, and
sign-off's analysis after routing replaces them.

Integration hazards
-------------------

Hold from u_dec8 to u_out
^^^^^^^^^^^^^^^^^^^^^^^^^

u_dec8 runs on clk and hands each beam to the output framer u_out on
clk_div5. The transfer is synchronous and timed, with the beam held for one
clk_div5 period. clk_div5 is generated by the divider flop in u_clkrst and
passes the test clock multiplexer, so its tree starts later than clk's. The
hold check of the hand-off compares the two trees at the same clk edge, so
the data path must be longer than the difference. The chip's clock tree
must balance the clk_div5 sinks against clk, or hold repair adds that
difference as delay on each beam bit. The setup window of the hand-off is
one clk period (8 ns), which bounds how much delay hold repair may add. The
figure after a chip clock tree is not measured yet.

Falling-edge link flops in scan
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

u_link captures the odd beats on the falling edge of link_clk. In test mode
those flops run on the falling edge of the test clock. The stitch places the
falling-edge flops at the head of their segment, so that a chain changes
edge only from falling to rising and needs no lock-up latch. Any change to
the chip's chains must keep that order, because a step from a rising to a
falling flop loses a shift cycle. The stitch stage stops with an error
when it finds one.

Keep-out near the northeast pads
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The core's northeast 250 x 250 um corner is reserved for a process monitor
that is added later. It must stay free of cells and of Metal1 to Metal5,
which the top's floorplan enforces with a placement blockage and routing
obstructions. The keep-out lies at the top of the east column, beside
u_part1. No Metal5 strap reaches it, so the supply near the northeast pads
is carried by TopMetal1 and TopMetal2 alone.

IR-drop split
^^^^^^^^^^^^^

The specification allows 2% static drop per rail at 1.25 times peak power.
The drops of the two levels add, so the limit is split into 1.25% for the
top (pads to the partition pins and the top's rails) and 0.75% inside a
partition. Sign-off runs the peak workload at 1.0 times, where the limits
are 1.0% for the top and 0.6% for the partition. The top's drop depends on
the current that the partitions draw through its grid. The top's estimate
leaves room for about 55 mW a partition (the power grid description,
section Estimate), and it must be repeated once the partition's power is
measured.
