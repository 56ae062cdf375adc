Power grid
==========

The core runs from one 1.2 V supply, VDD and VSS, fed by five pads of each
net: a pair at the middle of every side and a second pair on the south side.
One IOVDD and IOVSS pair on each side feeds the pad ring, whose rails join
through the pads by abutment. The top's grid carries the current from the
pads to the partitions' supply pins and to the top's own rows and SRAMs.
Each partition draws its supply through the vertical TopMetal1 straps that
are its supply pins.

Supply pads
^^^^^^^^^^^

Centres for the current outline (die 3,400 x 3,697 um). The positions follow
from the pad order in the floorplan, so they move with the partition's
outline.

=========  ===================  ===================
side       VDD (um)             VSS (um)
=========  ===================  ===================
west       (230, 1938)          (230, 1758)
east       (3170, 1938)         (3170, 1758)
north      (1745, 3467)         (1655, 3467)
south      (1745, 230)          (1655, 230)
south      (2232, 230)          (2142, 230)
=========  ===================  ===================

Ring and pad straps
^^^^^^^^^^^^^^^^^^^

The core ring lies in the 35 um between the core and the pads: two wires of
12 um with 5 um between them, 2 um outside the core, VDD outside and VSS
inside. Its vertical sides are TopMetal1 and its horizontal sides
TopMetal2, the layers' own directions.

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
The pads' own rails join all pads, so signal pads need no strap.

Straps
^^^^^^

===========  ==========  =====================  ===========================================
layer        direction   width, pitch           where
===========  ==========  =====================  ===========================================
TopMetal2    horizontal  10 um, pairs at 50 um  the whole core, partitions and keep-out
                                                included, out to the ring
TopMetal1    vertical    10 um, pairs at about  spine, column channel and east column, out
                         50 um                  to the ring; never over a partition
Metal5       horizontal  2 um, pairs at         across each top SRAM only
                         33.6 um
Metal1       horizontal  0.44 um rails          the top's rows
===========  ==========  =====================  ===========================================

The TopMetal1 pitch is derived from the partition's width. One VDD and VSS
pair is centred in the 40 um column channel, as many pairs as fit stand in
the east column (five at present), and no pair lies astride a partition's
edge. The pitch is the one between 50 and 60 um that meets these rules with
the most pairs in the east column (51.36 um at present). The TopMetal1
straps are kept off the partitions by an obstruction over each partition
while the grid is drawn, because a top strap there would overlap the
partition's own supply pins.

Every crossing of a TopMetal2 strap with a partition's TopMetal1 supply pin
gets a TopVia2 array, 636 on VDD and 636 on VSS for each partition at
present. The top's rows take vias from their Metal1 rails up to the
TopMetal1 straps of the spine, channel and east column. Each top SRAM gets Metal5 straps across its
vertical Metal4 bars (VDD!, VDDARRAY! and VSS!), with vias down to the bars
and up to the TopMetal1 straps above it. No Metal5 strap reaches the
keep-out, so the northeast corner is fed by TopMetal1 and TopMetal2 alone.

Drop budget
^^^^^^^^^^^

The specification allows 2% static drop per rail at 1.25 times peak power,
and the drops of the two levels add. The budget is split as 1.25% for the
top (pads to the partitions' pins and the top's own rails) and 0.75% for a
partition. Static drop scales with current, so at the peak workload that
sign-off runs the limits are 1.0% (12 mV) at the top and 0.6% (7.2 mV) in a
partition. The sign-off configuration feeds each net at its five pad
straps, on the strap at the pad's inner pin, so the top's figure includes
the straps and the ring. The grid stage writes these points for each
layout, and the drop estimate fails where the configuration's points are
not the layout's.

Current density
^^^^^^^^^^^^^^^

At 1.25 times peak each strap, via and pad connection must stay under 70% of
the technology LEF's DC limit. At peak power that allows:

==========================  ============  ====================
wire                        DC limit      peak current allowed
==========================  ============  ====================
ring, TopMetal1, 12 um      180 mA        101 mA
strap, TopMetal2, 10 um     160 mA        90 mA
strap, TopMetal1, 10 um     150 mA        84 mA
VDD pad strap, 65 um        1,040 mA      582 mA
VSS pad strap, 70 um        1,050 mA      588 mA
TopVia2 cut                 10 mA         5.6 mA
==========================  ============  ====================

Estimate
^^^^^^^^

The placed top is analysed by the flow's drop estimate from the same feed
points, with the top's cells at their Liberty power and each partition at
an assumed 45 mW until the partition's own power run exists. The figures are
estimates and rest on that assumption.

==========  ==========  ======================
net         drop        largest wire current
==========  ==========  ======================
VDD         0.72%       30.6 mA
VSS         0.80%       74.6 mA
==========  ==========  ======================

At 120 mW a partition the VSS drop was 2.18%, so the grid has room for
about 55 mW a partition within the top's share. Sign-off's own analysis after
routing, with the partitions' power from their runs, decides.

Scan shift
^^^^^^^^^^

Sign-off runs the functional workload only. Shift power is estimated at the
typical corner from the sign-off run's layout and extracted parasitics
(``make scan-power``, ``flow/scan_power.tcl``). The shift mode's
constraints set the 25 MHz test clock, scan_en is held at 1, and every flop
output and every input toggles with a rate of 0.5 per shift cycle, the
usual worst case for random scan data. Combinational logic takes its
activity from these by propagation, without glitch filtering, so the
figure is an upper estimate. The functional figure is sign-off's power_mw.

==========================  ==========  =========  =====  =============================
level                       functional  shift      ratio  runs
==========================  ==========  =========  =====  =============================
cwd_part                    46.1 mW     75.7 mW    1.64   build/cwd_part/so_full2
top's own cells, no pads    18.6 mW     21.1 mW    1.14   build/cwd_chip/so_full
cwd_chip, four partitions   202.9 mW    323.9 mW   1.60   sum of the two rows above
==========================  ==========  =========  =====  =============================

Of the partition's shift power, 49.1 mW is combinational, against 9.7 mW
in the functional workload, because every flop changes each shift cycle.
The pads add 6.7 mW in shift and 2.2 mW in the workload, which the drop
analysis leaves out. Scan shift therefore draws more than full load and
sets the grid.

Static drop and current scale with power, so the shift figures below are
the sign-off figures scaled by the ratio and by 1.25. They are estimates.

==========================  ==================  ============================  ========
partition figure            sign-off, workload  shift at 1.25 times (scaled)  limit
==========================  ==================  ============================  ========
VDD drop                    0.43 mV (0.035%)    0.87 mV (0.073%)              9 mV
VSS drop                    0.40 mV (0.033%)    0.81 mV (0.067%)              9 mV
worst current share         11.4% (VSS Metal1)  23.5%                         70%
==========================  ==================  ============================  ========

The chip's drop and currents at either power are not
known until a chip run loads the partitions (Verification, section Current
density).
