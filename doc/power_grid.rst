Power grid
==========

The core runs from one 1.2 V supply, VDD and VSS, fed by five pads of each
net: a pair at the middle of each side (on the east side its centre
stands 8.5 um above the middle, beside out_clk) and a second pair on the
south side.
One IOVDD and IOVSS pair on each side feeds the pad ring, whose rails join
through the pads by abutment. The top's grid carries the current from the
pads to the partitions' supply pins and to the top's own rows and SRAMs.
Each partition draws its supply through the vertical TopMetal1 straps that
are its supply pins, and spreads it over its own rails below them.

The grid is sized for the higher of the chip's two loads. Scan shift draws
more than the peak functional workload at both levels, so the static drop
and the current density below are held at 1.25 times the shift power.

Supply pads
^^^^^^^^^^^

Centres at 4ba256d (die 3,418 x 3,463 um). The positions follow from the pad
order in the floorplan, so they move with the partition's outline. out_clk
must stay on the spine's east stretch, 126.9 um below the middle of the
east side, and the east pair stands just north of it, VSS then VDD, with its
centre 8.5 um above the middle. Until release 1.2 the pair stood either side
of out_clk, 126.5 um below the middle.

=====  ===========================  ===========  ===================
side   instance                     net          centre (um)
=====  ===========================  ===========  ===================
west   u_pads.u_pad_vdd_west        VDD          (230, 1821)
west   u_pads.u_pad_vss_west        VSS          (230, 1641)
east   u_pads.u_pad_vdd_east        VDD          (3188, 1785)
east   u_pads.u_pad_vss_east        VSS          (3188, 1695)
north  u_pads.u_pad_vdd_north       VDD          (1754, 3233)
north  u_pads.u_pad_vss_north       VSS          (1664, 3233)
south  u_pads.u_pad_vdd_south_0     VDD          (1754, 230)
south  u_pads.u_pad_vss_south_0     VSS          (1664, 230)
south  u_pads.u_pad_vdd_south_1     VDD          (2441, 230)
south  u_pads.u_pad_vss_south_1     VSS          (2351, 230)
=====  ===========================  ===========  ===================

The drop analyses feed each net at its five pad straps, on the strap at the
pad's inner pin. The grid stage writes these points for each layout
(``sources_VDD.txt`` and ``sources_VSS.txt`` beside the grid database), and
``make chip-drop`` fails where the sign-off configuration's points are not
the layout's.

Ring and pad straps
^^^^^^^^^^^^^^^^^^^

The core ring lies in the 35 um between the core and the pads: two wires of
12 um with 5 um between them, VDD outside and VSS inside. It stands 2 um
outside the core on the north and south sides and 4 um on the west and east
sides. The partitions' abstracts block TopMetal1 up to their edges, and the
west and east partitions' edges are the core's, so at 2 um the grid
generator leaves out the VSS wire there. The ring's vertical sides are TopMetal1 and its
horizontal sides TopMetal2, the layers' own directions.

Each supply pad is joined to its ring wire by a strap as wide as the pad's
connection. A VDD pad's strap leaves its 65 um TopMetal2 pin and ends on the
VDD ring with an array of TopVia2 cuts on the east and west sides, or runs
into the TopMetal2 ring on the north and south. A VSS pad's strap takes its
TopMetal1 rail over the full pad less 5 um each side (70 um). It crosses
the VDD ring on TopMetal2 on the east and west sides and on TopMetal1 on the
north and south, and drops onto the VSS ring through TopVia2 arrays. A strap
narrows where a wire of the other net crosses its path, 5 um clear of it.
TopMetal wider than 30 um needs slits, so each strap is drawn as parallel
bars of at most 30 um, 5 um apart, three to a pad.

Every other pad (signal and I/O supply pads) joins the ring to its own vdd
and vss TopMetal1 rails, which are 18 um wide and run round the pad ring by
abutment. Each such pad gets a bar of each net, at most 30 um wide, from the
ring wire across the pad's inner edge to its rail: VDD on TopMetal2, VSS as
the VSS pad straps cross the VDD ring. On the east and west sides the VSS bar
takes the widest gap between the VDD straps that cross its ring wire, and
VDD the rest of the pad. The pad ring's rails then carry current round the
core beside the ring, which alone was the grid's bottleneck (Runs, "Chip grid
in scan shift").

Straps
^^^^^^

===========  ==========  =====================  ===========================================
layer        direction   width, pitch           where
===========  ==========  =====================  ===========================================
TopMetal2    horizontal  10 um, pairs at 50 um  the whole core, partitions and keep-out
                                                included, out to the ring
TopMetal1    vertical    10 um, pairs at about  spine, column channel and the strip above
                         50 um                  u_part1, out to the ring; never over a
                                                partition
Metal5       horizontal  2 um, pairs at         across each top SRAM only
                         33.6 um
Metal1       horizontal  0.44 um rails          the top's rows
===========  ==========  =====================  ===========================================

The TopMetal1 pitch is derived from the partition's width. One VDD and VSS
pair is centred in the 40 um column channel, and no pair lies astride a
partition's edge. The pitch is the one between 50 and 60 um that meets these
rules with the most pairs over the core (50.40 um at b7b61e5). The TopMetal1
straps are kept off the partitions by an obstruction over each partition
while the grid is drawn, because a top strap there would overlap the
partition's own supply pins.

Every crossing of a TopMetal2 strap with a partition's TopMetal1 supply pin
gets a TopVia2 array, 636 on VDD and 636 on VSS for each partition with
the frozen outline (1,194.24 x 1,341.90 um). The top's rows take vias from their
Metal1 rails up to the TopMetal1 straps of the spine and channel. Each top SRAM gets
Metal5 straps across its vertical Metal4 bars (VDD!, VDDARRAY! and VSS!),
with vias down to the bars and up to the TopMetal1 straps above it. No
Metal5 strap reaches the keep-out, so the northeast corner is fed by
TopMetal1 and TopMetal2 alone. The grid stage checks that every shape of
both nets is connected once the pad straps are drawn.

Loads
^^^^^

The peak functional workload is the chip testbench's ``+test=workload``
run, which sign-off runs at both levels: 860 frames of full-scale groups
with heavy transmit leakage on every group and every canceller unit
adapting, a beam every 1,600 clk cycles and a partial beam every 200, with
the link and the output running. Sign-off gives each level's power from it
(power_mw), and the partition counts at the top with its own run's power.

In scan shift the 25 MHz test clock runs every domain, scan_en is held at
1, and every flop output and every input toggles at 0.5 a shift cycle, the
usual worst case for random scan data. Combinational logic takes its
activity from these by propagation, without glitch filtering, so the
figure is an upper estimate. The pads' own power (8.7 mW in shift) does not
pass through the core grid and is left out at both loads.

=================================  ======================  ==========================
level                              peak workload           scan shift
=================================  ======================  ==========================
cwd_part                           45.75 mW                76.4 mW
top's own cells and SRAMs          18.4 mW                 19.7 mW
cwd_chip core, four partitions     201.4 mW                325.0 mW
and the top
=================================  ======================  ==========================

All figures come from the release run of 8189eca (Runs, "Release 1.0"):
the workload's from sign-off's power check at both levels (the chip's
203.7 mW less the pads' 2.2 mW, each partition counted with its own run),
the shift figures from ``make shift-drop-part shift-drop-chip`` in the same
run. The last partition sign-off run (065edaf, before the RTL change of
01b2934) gave 46.1 mW for the workload, 9.7 mW of it combinational. In shift
the partition's combinational logic draws 49.8 mW of its 76.3 mW, because
every flop changes each shift cycle, so shift draws about 1.65 times the
workload and sets the grid.

Release 1.4's clock gating lowered the workload and not the shift, since
every gate opens in shift. In the release run of 0b0abdd (run record
"Release 1.4") the partition draws 35.42 mW at the workload and 70.5 mW in
shift, and the chip's core 159.7 mW (161.89 mW less the pads' 2.22 mW) and
301.0 mW, so shift sets the grid by a wider margin than before. At 1.25
times the shift load the top drops 12.04 mV on VDD and 11.25 mV on VSS
(limit 15 mV), the partition 2.54 and 2.20 mV (limit 9 mV), and current
density stays at most 25.1% of the DC limit at either load. The workload's
drop at sign-off is 0.465% at the chip and 0.038% in the partition.

Drop budget
^^^^^^^^^^^

The specification allows 2% static drop per rail (24 mV) at 1.25 times peak
power, and the drops of the two levels add. The budget is split as 1.25%
(15 mV) for the top, from the pads to the partitions' pins and the top's
own rails, and 0.75% (9 mV) for a partition. Static drop scales with
current, so sign-off, which runs the workload at 1.0 times, holds the top
to 1.0% (12 mV) and a partition to 0.6% (7.2 mV) (the limits files'
``ir_drop_pct``). The shift check holds 1.25 times the shift load to the
shares themselves.

Static drop at 1.25 times the load, worst point of each rail, on the
stepped floorplan of release 1.2 (run record "Release 1.2", commit
b7a5ce1):

=========================  ===================  ==================  ===================  ============
load and rail              top                  partition           sum                  limit
=========================  ===================  ==================  ===================  ============
scan shift, VDD            11.99 mV (1.00%)     1.76 mV (0.15%)     13.75 mV (1.15%)     24 mV (2%)
scan shift, VSS            11.53 mV (0.96%)     1.96 mV (0.16%)     13.49 mV (1.12%)     24 mV (2%)
workload, worst rail       8.95 mV (0.75%)      0.57 mV (0.05%)     9.52 mV (0.79%)      24 mV (2%)
=========================  ===================  ==================  ===================  ============

The shift rows come from ``make shift-drop-part shift-drop-chip`` in that
release run. The workload's rows are sign-off's ir_drop_mv in the same run
(7.16 mV at the chip, 0.457 mV in the partition) times 1.25. The sum adds
each level's worst point, which need not lie under the same partition pin.
Release 1.1's floorplan with the east column gave 12.75 and 12.36 mV at the
top in shift.

Both analyses feed the partition over the full length of its TopMetal1
supply pins and use the technology LEF's layer resistances. The real feed
is the 636 TopVia2 arrays of each net, about every 50 um along the pins, and
sources at 648 such points move the partition's drop by less than 1%. A
drop per milliwatt holds for one load only, because it follows where the
current is drawn: in the partition the shift load gives 0.027 mV/mW and
the workload 0.011 mV/mW in the same analysis. The workload's drop is
therefore taken from sign-off, and the shift drop from the shift analysis.

The shift analysis solves a coarser network than sign-off's solver
(73,000 against 255,000 resistors per net in the partition, with the
Metal1 rails not split at every cell). Given the instance powers of
sign-off's release run, the analysis of 2b716ec puts the workload's drop at
0.51 mV on VDD and 0.59 mV on VSS where sign-off gives 0.41 and 0.42 mV, so
its partition figures lie 25% to 40% above sign-off's on the same load (Runs, "Shift drop against sign-off's
workload drop").

Current density
^^^^^^^^^^^^^^^

At 1.25 times the load each strap, via and pad connection must stay under
70% of the technology LEF's DC limit:

==========================  ============  ====================
element                     DC limit      70% of it
==========================  ============  ====================
ring, TopMetal1, 12 um      180 mA        126 mA
ring, TopMetal2, 12 um      192 mA        134 mA
strap, TopMetal2, 10 um     160 mA        112 mA
strap, TopMetal1, 10 um     150 mA        105 mA
VDD pad strap, 65 um        1,040 mA      728 mA
VSS pad strap, 70 um        1,050 mA      735 mA
pad bar, TopMetal1, 30 um   450 mA        315 mA
pad bar, TopMetal2, 30 um   480 mA        336 mA
TopVia2 cut                 10 mA         7 mA
==========================  ============  ====================

Worst elements at 1.25 times in the release 1.2 run, against each
element's own limit (``make current-part current-chip`` on the workload's
current files of sign-off's ir check, and the shift checks):

================  =========================================  =========================================
load              top                                        partition
================  =========================================  =========================================
workload          35.7%, a Metal1 rail of the top's cells    14.1%, a Metal1 rail of the cells
                  (0.26 um), 0.09 mA; above Metal1 the VSS   (0.44 um), 0.06 mA
                  east pad strap (TopMetal2), 31.4%,
                  51.8 mA
scan shift        38.8%, the VSS east pad strap (TopMetal2   18.4%, a Metal1 rail of the cells
                  beside its feed point), 64.1 mA            (0.44 um), 0.08 mA
================  =========================================  =========================================

Every element stays under 70%. The east supply pair now stands beside
out_clk with its centre 8.5 um above the middle of the east side; at its
feed points the scan shift draws 42.7 mA (VDD, 6.2%) and 83.0 mA (VSS,
16.9%), and the workload 29.7 mA (4.1%) and 51.8 mA (9.9%). The drop
checks give the worst point of each rail, not a drop for each pad. Against
the values that the database holds, the kit's resistances make the Metal1
rails ten times cheaper and the vias ten times dearer, so more of the
rows' current runs along the rails to the next via stack, and the worst
elements at the workload are rails.

Shift analysis
^^^^^^^^^^^^^^

``make shift-drop-part`` and ``make shift-drop-chip`` read the flow's
routed databases (``build/cwd_part/layout/10_eco.odb`` and
``build/cwd_chip/layout/10_eco.odb``) with their own extraction at the
typical corner, in a session of the shift mode's constraints. The
partition is fed over its TopMetal1 supply pins, the chip at the grid
stage's feed points, and at the chip each partition instance draws the
partition's shift power, which the solver spreads over its supply pins.
The grid is a linear network, so the solution at the shift power is
multiplied by 1.25 for the drop and for every current.

Every layer's resistance is set from the technology LEF before the grid
is solved. The layout flow's wire estimates store the resistance of a
minimum-width signal wire in the database, which puts Metal1 at 1.37 ohm
per square against the kit's 0.135 and each via at a tenth of the kit's
value. The summary lists the resistances that were solved with, and the
drop check fails where one differs from the LEF. Each target writes
``build/power/shift/LEVEL/drop.txt`` (drop per rail against the level's
share), ``current.txt`` (the current check of Verification, section Current
density, on this run's currents) and ``summary.txt``, and fails if either
check fails. Both levels take under a minute together.

``make chip-drop`` estimates the placed top's drop earlier in the flow,
with an assumed 45 mW for each partition (``CHIP_PARTITION_MW``) at 1.0
times and the top's cells at their Liberty power. Its figures are
estimates, and it still solves with the database's resistances.
