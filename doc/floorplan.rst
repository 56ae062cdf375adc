Floorplan
=========

Chip
----

The chip is a full pad ring around a core that holds the four hardened
partitions in two columns and two rows. The east partitions stand one
keep-out lower than the west ones, so the 250 um keep-out for the process
monitor takes the core's northeast corner above u_part1 and the spine
between the rows is stepped. Its west stretch, between u_part2 and u_part0,
holds the top's three SRAMs and is the keep-out's height taller than its
east stretch, between u_part3 and u_part1. Every size below follows from
the partition's abstract, so the layout scripts take the partition's
outline and pins by query and derive the rest. The figures are those of
commit b7b61e5.

Outline
^^^^^^^

With a partition die of width *W* and height *H*, the core and die are:

=======================  ==========================================================
size                     value
=======================  ==========================================================
column channel           40 um, rounded up to sites (40.32 um)
east stretch             170 um, rounded up to rows (170.10 um, 45 rows)
step                     the keep-out's 250 um, rounded up to rows (253.26 um, 67
                         rows)
west stretch             east stretch + step (423.36 um)
core width               2 *W* + channel
core height              2 *H* + east stretch + step
core to die edge         35 um to the pads, 180 um pads, 70 um seal ring offset and
                         70 um bond pads: 355 um, snapped to the site and row grid
die                      core + 2 x 355 um, rounded up to whole microns
=======================  ==========================================================

The core's lower left corner lies at (355.20, 355.32) um, a whole number of
sites and rows from the die's origin, so that the routing tracks of the core
and of the partitions line up. The step is a whole number of rows, so the
east partitions' rows and pins stay on the core's grid as well.

===========================  ==============  =====================  =====================  =====================
figure                       plan            release 1.1 (202c5ce)  b7b61e5                release 1.4 (0b0abdd)
===========================  ==============  =====================  =====================  =====================
partition die (um)           1,030 x 1,160   1,194.24 x 1,341.90    1,333.44 x 1,164.24    1,324.32 x 1,156.68
spine (um)                   230             302.40                 423.36 west,           423.36 west,
                                                                    170.10 east            170.10 east
east column (um)             none            260.16                 none                   none
core (um)                    2,360 x 2,550   2,688.96 x 2,986.20    2,707.20 x 2,751.84    2,688.96 x 2,736.72
core area (mm2)              6.02            8.030                  7.450                  7.359
die (um)                     3,071 x 3,261   3,400 x 3,697          3,418 x 3,463          3,400 x 3,448
===========================  ==============  =====================  =====================  =====================

Release 1.4's clock gating took the partition's cell area 1.1% lower
(740,331 against 748,353 um2 placed in the first release run, of cf7895d),
so its outline shrank at the same 62%
starting utilization and the chip with it.

Release 1.1 kept the keep-out and the units that serve the east pads in a
260 um east column beside the partitions, with a 302.4 um spine across the
whole core. The stepped arrangement drops the column and puts the keep-out
in the corner that the lower east row leaves free. With the partition's
smaller cell area it takes 0.58 mm2 off the core. The die is 1.013 times as
tall as it is wide.

The core is still over the specification's 7 mm2. It reaches 7 mm2 with a
partition cell area after the scan swap of about 632,000 um2, against
695,006 um2 at b7b61e5, at the same utilization and ratio.

Spine and channel
^^^^^^^^^^^^^^^^^

The spine is the top's own region and not a channel between partitions.
It holds the top's logic, its SRAMs and the repeaters of the buses to the
partitions. The requirement's limit of 50 um on channels between
partitions applies to the column channel (40.32 um), which carries the
wires between the north and south pads and the spine. The column channel
carries a placement blockage outside the spine, because cells there drew
wires across its 40 um.

The east stretch is as high as the wires to the east partitions, the
decimator, the beam sum and the output need. At b7b61e5 its busiest place,
at its west end, uses 575 of 835 horizontal tracks (run record "Spine
routing demand of the stepped floorplan"). At b7b61e5 the placer put
u_link beside the link pads, then u_dist, u_capture, u_bist and most of
u_sum in the west stretch, u_regs and u_ring at the channel's mouth, and
u_dec8 and u_out along the east stretch, u_out at its east end beside the
output pads.

Partitions
^^^^^^^^^^

u_part0 (northwest) and u_part1 (northeast) are placed upright, with their
ports on their south edge. u_part2 (southwest) and u_part3 (southeast) are
mirrored about the x axis (MX), so their ports face the spine as well.
Because the mirror leaves x unchanged, a port lies at the same x in both
partitions of a column, and every partition's pins fall on the core's
tracks. The east partitions touch the core's east edge. The rows under the
partitions are cut, with a 2 um halo beside each macro and no row piece
under 20 um.

=========  ======  ======================
partition  orient  lower left corner (um)
=========  ======  ======================
u_part0    R0      (355.20, 1,942.92)
u_part1    R0      (1,728.96, 1,689.66)
u_part2    MX      (355.20, 355.32)
u_part3    MX      (1,728.96, 355.32)
=========  ======  ======================

Spine SRAMs
^^^^^^^^^^^

The top's three SRAMs stand in the west stretch, each against the edge
that its unit is given, with its pin edge toward the stretch's middle and
2 um off the partition behind it. The capture memory (512 x 32, 191.34 um
high) stands on the south edge, mirrored with its pins up. The decimator's
two histories (256 x 32, 118.78 um high) stand side by side on the north
edge, upright with their pins down. Each SRAM is placed as far west as it
fits, clear of these stretches of its edge:

- the x range of the partitions' ports, widened by 20 um,
- the mouth of the column channel, widened by 10 um,
- the west 250 um, where u_link meets the link pads.

=========================  ======  ======================
SRAM                       orient  lower left corner (um)
=========================  ======  ======================
u_capture.u_mem.u_mem      MX      (817.44, 1,521.66)
u_dec8.u_hist_i.u_mem      R0      (817.44, 1,821.96)
u_dec8.u_hist_q.u_mem      R0      (1,254.24, 1,821.96)
=========================  ======  ======================

Each edge of the west stretch has 861.26 um between the ports' range and
the channel's mouth, and the two histories need 853.44 um side by side,
each 416.64 um wide and 10 um from the next SRAM on the site grid. The
capture memory and u_hist_i stand one above the other and leave 108.96 um
between their pin edges. The south edge east of the capture memory stays
free, because it shares its height with the east stretch: an SRAM there
left the wires into the east stretch only Metal5 above it.

Rows stop 12 um short of the sides of every SRAM, and 1 um short of its top
and bottom. Where a TopMetal1 strap crosses the side of an SRAM, the grid
would otherwise place vias from the cell rails and from the SRAM's Metal5
straps at the same places.

Keep-out and northeast strip
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The northeast 250 x 250 um corner of the core, (2,812.40, 2,857.16) to
(3,062.40, 3,107.16) um, carries a placement blockage and routing
obstructions on Metal1 to Metal5. It stands 3.26 um above u_part1. The
rows beside it end 4.8 um short of it, so that no Metal1 rail enters it.
TopMetal1 and TopMetal2 straps cross it.

The strip above u_part1, from (1,728.96, 2,853.90) to the core's northeast
corner, carries a placement blockage as well. It reaches the spine only
through the column channel, and the top's cells placed there drew
millimetre wires back to the spine. West of the keep-out the strip is
1,083.44 x 253.26 um (0.274 mm2) of core without cells. It has no rows
either: the rows that reached into it end at its west edge, and their
pieces in the column channel stay, with the core's outline that the rows
give. Without rows it carries no Metal1 rails, whose spacing had kept the
Metal1 fill out, and the fill takes it.

Pad ring
^^^^^^^^

The pads stand 140 um inside the die edge (bond pad and seal ring), with
corner cells in the corners and I/O fillers in every gap. Each side's pads
are placed in the order below, as a group centred on its anchor. Every
supply pad has a 10 um filler on each side, because some of the kit's
supply pads break its rules where they abut another pad. The bond pads are
placed 70 um outside their pads. Pad centres are given in die coordinates
along the side (y on the west and east sides, x on the north and south).

=======  ===========================  ======================  ============================================
side     anchor                       centre (um)             order (south to north, or west to east)
=======  ===========================  ======================  ============================================
west     link_clk on the west         link_clk 1,731,         link_rst_n, link_data[0] to [6], IOVSS, VSS,
         stretch (1,731.24)           VSS, VDD pair 1,731     link_clk, VDD, IOVDD, link_frame,
                                                              link_data[7] to [13]
east     out_clk on the east          out_clk 1,605,          out_data[0] to [3], IOVSS, out_clk, VSS,
         stretch (1,604.61)           VSS, VDD pair 1,740     VDD, IOVDD, out_frame, out_data[4] to [7]
north    VSS, VDD at the middle       pair 1,709              IOVSS, ring_rst_n, ring_clk, ring_frame_in,
                                                              ring_data_in, ring_frame_out, ring_data_out,
                                                              VSS, VDD, IOVDD
south    VSS, VDD at the middle       pair 1,709              IOVSS, test_mode, scan_en, rst_n, clk, VSS,
                                                              VDD, IOVDD
south    under u_part3 (2,395.68)     pair 2,396              VSS, VDD
=======  ===========================  ======================  ============================================

The middle of the west and east sides lies at y = 1,731.5 um. The west
stretch's centre line happens to lie there. out_clk must stay on the east
stretch, 126.9 um lower: the east partitions reach the core's east edge, so
the east stretch is the only way from u_out to the east pads. The east
side's supply pair therefore stands just north of out_clk, VSS then VDD,
with its centre 8.5 um above the middle of the side. Until release 1.2 the
pair stood either side of out_clk, 126.5 um below the middle.

The ring pads end near the column channel, through which their wires reach
u_ring in the spine, and the clk pad lies beside the channel's south end.
Signal pads are found by the port on their pad pin, and supply pads by their
cell and the side that their instance name gives.

Placement
^^^^^^^^^

The ports get no buffers, because each pin is a pad. The top's cells fill
about three fifths of the spine, and the placer works at a target density
of 0.7. The flops are exchanged for their scan twins after the floorplan,
ahead of the grid.

Clock trees
^^^^^^^^^^^

Each clock gets a tree of its own, built from the net named below. Left to
itself the tree builder follows clk through the test muxes' test inputs and
balances every domain to the core clock's latency, which leaves the link's
port registers 3 ns late against their pins.

=========  =============================================  ==========================
clock      tree root                                      sinks
=========  =============================================  ==========================
clk        clock pad output                               registers, SRAM clock pins,
                                                          partition clk pins
link_clk   three cells after the test mux, the third      rising-edge port registers,
           behind two delay cells                         falling-edge port registers
                                                          (inverter), the rest
ring_clk   test mux output, behind three delay cells      ring registers
clk_div5   test mux output                                output framer, out_clk pad
=========  =============================================  ==========================

Leaf clusters hold at most 7 sinks, one under the kit's fanout limit of 8.
The SRAMs' clock pins leave the clock net while the tree is built and then
join the net two buffers above the leaf of the nearest register that shared
their net. An SRAM is thus clocked about 0.4 ns ahead of the registers that
read it, on the register tree and not on a macro tree of its own: its read
takes most of the period, and the hold of its inputs gains as much. The partitions' clk pins are sinks that carry the latency of
the partition's own tree, which the routed timing views give (1.58 to 2.06
ns at the slow corner), so the top's registers are balanced against the
partitions' registers.

The link's port registers capture on both edges of link_clk, and every
picosecond of their clock latency must be matched by delay cells on the
link data for hold at the fast corner. Those cells then take the setup
window at the slow corner. So the rising-edge port registers, the inverter
of the falling-edge ones and the rest of the domain each hang from the test
mux by a cell of their own, and the port registers see about 0.3 ns (rising)
and 0.6 ns (falling) of tree. In test mode the link's and the ring's test
muxes take clk from a buffer at the clock pad, ahead of the core tree. At a
leaf of the core tree the tester's link data would need 4 ns of delay cells
for hold, and the ring's registers would be clocked 2 ns after the core's,
behind the release of its reset synchroniser.

Clocked from that buffer, the FIFO's slots and the ring's registers stood
0.54 ns and 0.71 ns ahead of the core's registers at the fast corner. In
test mode one test clock captures across the FIFO (into u_dist.grp_data)
and the ring's request (into u_regs.cfg_wdata), so the shift mode's hold
repair put delay cells at those D pins, where the functional paths from
the FIFO's read pointer and from the ring pass as well: they were the
top's two worst setup paths (``make hold-trace`` shows the paths of each
mode). Since release 1.2, two delay cells at the root of the FIFO's part of
the link domain (behind its own buffer at the test mux) and three at the
root of the ring's tree bring both near the core's latency in every mode.
The link's port registers keep their early branch; the ring's port
registers move with their tree, within their 20 ns budgets, and the
crossings' functional bounds ignore clock latency.

An SRAM's read data pin may drive 64 fF and a partition's output 300 fF,
less than the routed wire to a far reader such as the BIST's compare
registers or the beam sum. Every SRAM read data pin, and every partition
output whose loads lie over 400 um away, drives a buffer placed at the pin,
which the repairs leave in place.

u_dec8 hands each beam to u_out on the clk edge on which clk_div5 rises,
and clk_div5 comes later, through the divider flop and its mux. That
hold check is repaired with delay cells on the beam bits, within the one
clk period that the hand-off's setup allows. The divider flop's output is
also the scan input of the next flop in its chain, and hold repair leaves a
clock net alone, so a delay cell takes that scan input off the net first.

After the tree the constraints are read again, with the clocks propagated,
and setup and hold are repaired in the functional mode at the slow corner.
Hold is then repaired in the shift mode at the slow corner and in both
modes at the fast corner, a session each, because within one session a
generated clock's latency mixes the corners. The hold margin is 0.1 ns.

Routing
^^^^^^^

Signals and clocks route on Metal2 to TopMetal2. Over the partitions the
abstract blocks Metal1 to TopMetal1, so the top crosses them on TopMetal2
alone, and the keep-out blocks Metal1 to Metal5. Global routing counts
85% of each layer's tracks. A TopMetal2 wire must keep 5 um from a line
wider than 2.5 um where they run side by side for over 50 um, which the
router's LEF does not state, so a band of 3.4 um round every supply shape
on TopMetal2 is closed to signals.

The partition's abstract states no antenna areas, so a top net that ends at
one of its pins looks safe to the router whatever its length. Before global
routing a diode (sg13g2_antennanp) is placed beside every partition input,
just outside the port edge, and beside every top gate that a partition
output drives, 1,128 diodes at present. The diodes are left untouched by
the repairs. Antennas on the global routes are repaired with a 30% margin,
and those left after detailed routing get diodes and a second route. The
final GDS is checked with a strict copy of the kit's antenna deck, which
sees the nets into the partitions (verification document, section Antenna
ratios with a strict deck).

Limits of slew and load are repaired on placement estimates, with a fifth
of each limit in hand for the routes. On global routes the repair of
limits also buffers thousands of nets over the blocks that no limit asks
for, which crowds the spine, so it waits for the ECO stage, and setup
repair there is held to the failing paths.

Finishing
^^^^^^^^^

Fill cells (sg13g2_fill_1 to sg13g2_fill_8) close every gap in the rows.
The kit's decap cells are not used, because they break its Metal1 spacing
rule. The scripted ECO stage then runs one round in a session for each
mode and corner, in this order: the functional and the shift mode at the
fast corner (hold), the functional mode at the slow corner (setup and
hold) and the shift mode at the slow corner (setup and hold) last. The
functional round rebuffers the test clock and the scan enable, which only
the shift mode times, so the shift round follows it. Each round takes the
fill cells out, repairs, routes only the nets that changed and fills
again. Limits of slew and load are repaired in the functional
round at the slow corner, ahead of its setup repair.

The GDS is streamed from the final DEF with the kit's layer map, which puts
pins on datatype 2 and their labels on datatype 25. Cells take their
layouts from the partition's GDS, then the kit's standard cells, pads and
SRAMs, and the flow platform's copy of the kit's 70 um bond pad, whose
layers match its abstract. The kit's seal ring generator draws the ring for
the whole die, and its shapes go into the top cell. Fill in tiles of 200 um
then adds boxes on the filler datatype (22) of every layer, inside the seal
ring and off the pads, bond pads, SRAMs and the keep-out. Activ and GatPoly
share one 5 um grid and keep 1.1 um from every cell: each GatPoly box is a
4.2 um square centred on a 3.4 um Activ box, so it stands 0.4 um past the
Activ on every side (the kit asks 0.18 um) and 0.8 um from the next GatPoly
box. That gives 70.6% GatPoly where the fill goes; the two rows of
4.0 x 1.4 um boxes used until release 1.2 gave 44.8%, and left the chip's
global GatPoly at 14.79% against the kit's 15% on the stepped floorplan.
Metal1 takes 2.0 x 5.0 um boxes wherever no rail or cell metal stands
within 1 um; the strip above u_part1 has no rows, so no rails, and takes
them too. Metal2 to Metal5 take squares of 5, 2 and 1 um on fixed grids,
the widest first, and Metal2 and Metal3 then take boxes fitted into each
free piece between the partitions' wires.

===========  =============================  ===================  ===================
layer        box (um)                       pitch (um)           space to drawn (um)
===========  =============================  ===================  ===================
Activ        3.4 x 3.4                      5.0 x 5.0            1.1
GatPoly      4.2 x 4.2, centred on Activ    5.0 x 5.0            1.1
Metal1       2.0 x 5.0                      3.2 x 6.2            1.0
Metal2 to 5  5.0, 2.0 and 1.0 squares       6.0, 2.6 and 1.6     0.45
TopMetal1    5.0 x 10.0                     8.0 x 13.0           4.9
TopMetal2    10.0 x 5.0                     13.0 x 8.0           4.9
===========  =============================  ===================  ===================

The density of every layer, globally and in the 800 um windows of the
kit's density rules, is measured by region with ``make density-regions``;
the release 1.2 record gives the figures and their margins.

Partition
---------

The partition (``cwd_part``) is drawn in R0 with its ports on the south
edge, which faces the spine. Data enters at the ports, passes the input
registers, the group weighting and the halfband engine beside its history
SRAM, and reaches the two canceller units, which lie between their weight
SRAMs and the error unit. The partial beam returns to the ports.

Partition outline
^^^^^^^^^^^^^^^^^

The outline is derived from the synthesized netlist at a starting
utilization of 62%. Utilization is standard-cell and SRAM area over core
area, counted as sign-off's ``utilisation_pct`` counts it, on the netlist
that enters placement. That netlist already has its scan flops, so the area
of each flop is taken at its scan twin. The core's height is 0.87 times its
width (``ASPECT`` in the top make file). Width is rounded up to whole sites
(0.48 um) and height to whole rows (3.78 um). The die adds 7.68 um at the
sides and 7.56 um at the top and bottom, room for the edge pins and the
ends of the grid. The chip's channels give the room for its own wires.

=============================================  ======================
step                                           b7b61e5
=============================================  ======================
cell area after the scan swap                  695,006 um2
SRAM area, 0.0495 + 2 x 0.0963 mm2             242,022 um2
core area, (cells + SRAMs) / 0.62              1,511,335 um2
core width, sqrt(area / 0.87), whole sites     1,318.08 um
core height, area / width, whole rows          1,149.12 um (0.872 x)
die, core + 2 x 7.68 um and + 2 x 7.56 um      1,333.44 x 1,164.24 um
starting utilization                           61.9%
=============================================  ======================

The ratio sets two things at the chip. A flatter partition keeps the die
near-square, because the stepped spine adds 423.36 um to the core's height
and only the 40.32 um channel to its width. A wider partition keeps room
in the west stretch for the decimator's two SRAMs side by side (853.44 um
between the ports' range and the channel's mouth, section Spine SRAMs). At
0.87 that edge is 861.26 um long. At 0.91 the same cells give a partition
about 29 um narrower, and the two SRAMs no longer fit. Release 1.1 kept the
outline of a980b17 frozen at a ratio of 1.125 (1,194.24 x 1,341.90 um).

The outline follows every new netlist. The first synthesis of the partition
(commit 288090a) and the netlist after the first RTL area cuts (commit
a980b17), both with two canceller units and a ratio of 1.125, gave these
figures:

====================================  ==============  ==============  ==============
figure                                plan            288090a         a980b17
====================================  ==============  ==============  ==============
cells (with SRAMs and clock gates)    28,000          51,175          43,468
registers                             about 4,400     7,041           5,796
standard-cell area as synthesized     0.50 mm2        0.761 mm2       0.643 mm2
standard-cell area with scan flops                    0.863 mm2       0.727 mm2
SRAM area                             0.242 mm2       0.242 mm2       0.242 mm2
core at 62%                           1.20 mm2        1.785 mm2       1.564 mm2
core (width x height, um)             1,030 x 1,160   1,259.04 x      1,178.88 x
                                                      1,417.50        1,326.78
die (width x height, um)                              1,274.40 x      1,194.24 x
                                                      1,432.62        1,341.90
one canceller unit: cells             about 9,300     15,100          13,293
one canceller unit: registers         about 1,450     1,746           1,434
====================================  ==============  ==============  ==============

At b7b61e5 the partition core is 1.27 times the plan's. Each canceller
unit removed would take about 13,300 cells, 0.186 mm2 of cells and one
two-port SRAM out of every partition.

Partition macros
^^^^^^^^^^^^^^^^

The SRAMs are found by their masters: the two-port weight SRAMs in order of
their canceller index, and the single history SRAM. All signal pins of both
macros lie on one long edge, on Metal2, and their supply bars run upright on
Metal4 across the whole macro. No macro is rotated, so the supply bars stay
vertical and the horizontal Metal5 straps cross them.

=======================  ===============================  ======  ==================  =========
instance                 macro                            orient  position            pins face
=======================  ===============================  ======  ==================  =========
u_cancel[0].u_wgt.u_mem  RM_IHPSG13_2P_256x32_c2_bm_bist  MX      east end of the     north
                                                                  spine edge
u_cancel[1].u_wgt.u_mem  RM_IHPSG13_2P_256x32_c2_bm_bist  R0      east end of the     south
                                                                  far edge
u_hist.u_mem             RM_IHPSG13_1P_256x32_c2_bm_bist  R0      west edge, 42% of   south
                                                                  the core height
=======================  ===============================  ======  ==================  =========

Each weight SRAM stands flush with the east core edge and with its own
north or south edge, so its pin edge faces the canceller logic in the middle.
The history SRAM stands flush with the west edge, above the band of input
registers, with its pins toward the group weighting and the halfband
engine. With the b7b61e5 outline the lower-left corners are (622.56, 7.56),
(622.56, 1,016.82) and (7.68, 487.62). A third unit, where the package asks
for one, goes at the east edge at mid-height.

Every macro has a placement blockage as its halo: 30 um in front of the pin
edge, where the pins of 186 or 372 signals fan out, and 15 um on the other
sides. The rows under the macros are cut. The 15 um beside the short west
ends of the weight SRAMs is the routing room for the canceller's wires that
pass them, because the SRAMs block Metal1 to Metal4.

Partition ports
^^^^^^^^^^^^^^^

All 282 signal ports lie on the south edge, on Metal4, two tracks (0.96 um)
apart, centred in the span between the west core edge and the south weight
SRAM's halo. They follow the data flow from west to east:

#. grp_valid, grp_data[0] to grp_data[127], ref_valid, ref_data, grp_ready
#. cfg_valid, cfg_write, cfg_addr, cfg_wdata, cfg_rdata
#. rst_n, clk, test_mode
#. scan_en, scan_in, scan_out, bist_start, bist_done, bist_fail
#. pb_valid, pb_data

With the b7b61e5 outline the ports span x = 172.32 to 442.08 um. Each port
has a buffer of its own, so the chip sees one known cell at each pin.

Partition grid
^^^^^^^^^^^^^^

========================  =========  ============  ======  ======  ==========================
shapes                    layer      direction     width   pitch   joins
========================  =========  ============  ======  ======  ==========================
cell rails                Metal1     horizontal    0.44    3.78    TopMetal1
core straps (VDD, VSS)    TopMetal1  vertical      3.0     50.4    Metal1 rails, Metal5;
                                                                   supply pins of the block
SRAM straps (VDD, VSS)    Metal5     horizontal    2.0     16.8    SRAM Metal4 bars,
                                                                   TopMetal1
========================  =========  ============  ======  ======  ==========================

Widths and pitches are in um. The pitch is that of a VDD and VSS pair, with
3.0 um (TopMetal1) and 2.0 um (Metal5) between the two straps of a pair. The
TopMetal1 straps are the partition's supply pins, and the chip joins them
from its TopMetal2 straps. The SRAMs' VDD! and VDDARRAY! join VDD and VSS!
joins VSS.

The Metal5 straps lie only over the SRAMs. There they cross every Metal4
supply bar. The array supply bar covers the upper 84 um of a two-port macro
and the upper 73 um of a single-port one (the lower part under MX), so at
least four VDD straps cross each of them. Over the logic Metal5 is left to
signals, which is where the canceller's wires need it most.

Partition port budgets
^^^^^^^^^^^^^^^^^^^^^^

The chip registers both ends of every spine net, and the partition
registers every port just inside, so each spine path runs from a register
in one level to a register in the other within one 8 ns period. The spine's
share is 60% of the period (4.8 ns) and the partition's 40% (3.2 ns), for
inputs and outputs alike. Both delays count from the mean clock arrival at
the partition's registers.

The spine's longest path runs from a register of the distributor or the
beam sum across the spine to the far partition's pins, about 1.6 mm. At the
slow corner a flop's clock to output into a short wire takes 0.41 ns, and a
buf_4 driving 0.08 pF (about 0.5 mm of wire with the next repeater) takes
0.28 ns, so four such stages and the flop take about 1.6 ns. With the 5%
late derate, 0.24 ns of uncertainty and the skew between the levels' trees
the spine needs about 2.2 ns and has 4.8 ns. The partition's 3.2 ns covers
an input buffer, up to a few hundred microns of wire and the register's
setup, or a clock to output and the wire to the pin. The minimum delays are
0 ns, so hold at the port registers holds for any spine.

In the shift mode (40 ns) the shares are the same: 24 ns outside and 16 ns
inside. The SDC drives every input with a buf_4 and loads every output with
25 fF, about 100 um of spine wire and a repeater's input.
