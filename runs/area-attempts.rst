Core area: three attempts toward 7 mm2
======================================

Release 1.1 (202c5ce) had a core of 2,688.96 x 2,986.20 um (8.030 mm2)
against the specification's 7 mm2. The four partitions took 6.41 mm2 of it
and the top's region 1.62 mm2: the spine (302.4 um), the column channel
(40.32 um) and the east column (260.16 um), which held the keep-out and
otherwise little. Three attempts of different kinds followed the
measurements in runs/spine-demand-202c5ce.rst and
runs/area-split-202c5ce.rst. Each was carried through placement and global
route at both levels. Figures are the flow's own reports (slow corner for
setup; hold before the ECO stage is the flow's raw figure, which the later
hold passes repair), with eight threads.

Attempt 1: the spine's routing demand
-------------------------------------

The spine measurement found 969 nets on 1,486 tracks in its busiest stretch
(use 0.65), and a capture bus of 146 nets there rather than 512. The
capture's group selection moved to u_dist (6c29830), so 32 bits run to
u_capture. The spine derived from the demand at the measured use stays at
299 um with the SRAMs where they stand, because the stretch where the two
256x32 SRAMs overlap sets it, and 279 um only with all three SRAMs out of
the spine. The attempt ran with the new RTL at the derived height, which
rounds to the old spine, on release 1.1's partition (build of 6c29830).

The capture change gained timing and routing but no area: global route
overflow fell from 941 to 830 and setup at global route rose from +0.434 to
+0.569 ns. The busiest stretch at global route went from 939 to 924 nets.

Attempt 2: the top's region
---------------------------

The east column was dropped. The east partitions stand one keep-out (67
rows, 253.26 um) lower than the west ones, so the keep-out takes the core's
northeast corner above u_part1. The spine is then stepped: an east stretch
between u_part3 and u_part1 and a west stretch the keep-out's height
taller. The partition's outline follows its cells at 62% with a chosen
aspect, because the stepped core is taller than wide and the die must stay
near-square (aspect at most 1.10). The runs, in order, each fixed at the
cause that the one before showed:

======  ===============================================  ==========  ============  ===========  =======  =========
run     change                                           core mm2    die um        place setup  overflow groute
                                                                                                         setup
======  ===============================================  ==========  ============  ===========  =======  =========
2a      east stretch 151 um, one SRAM in it, release     7.501       3140 x 3799   +0.167       21,305   failed
        1.1 partition (aspect 1.125)
2b      capture SRAM moved west, away from the junction  7.501       3140 x 3799   +0.212       (374 on  failed
                                                                                                363 at
                                                                                                one edge)
2c      partition aspect 0.91, all SRAMs west (stacked)  7.595       3401 x 3535   -2.830       55,698   failed
2d      strip above u_part1 blocked, top density 0.7     7.595       3401 x 3535   +0.484       3,132    failed
2e      east stretch 170 um                              7.646       3401 x 3554   +0.416       1,944    -0.123
2f      decimator SRAMs in the east stretch              7.646       3401 x 3554   +0.417       7,415    failed
2g      decimator SRAMs side by side on the north edge   7.646       3401 x 3554   +0.445       1,569    +0.172
======  ===============================================  ==========  ============  ===========  =======  =========

At 2a the die's aspect was 1.21, and 1,033 nets had to pass the capture
SRAM at the junction of the two stretches. At 2c a quarter of the top's
cells (5,285) were placed in the strip above u_part1, which reaches the
spine only through the column channel, and the decimator's paths crossed
millimetres (-2.83 ns). At 2e detailed routing ended with 702 violations,
most on Metal5 above the SRAM at the junction's south edge, whose height the
east stretch shares: every wire into the east stretch had to cross it. At
2f the decimator moved east and 708 nets crossed the junction. At 2g the
south edge next to the east stretch is free, and the layout routed with 50
TopVia2 violations on VSS at the west pad straps: the east partitions now
touch the core's east edge, and at 2 um the grid generator left out the
east VSS ring, so an east pad strap ran to the west ring. The ring now
stands 4 um off the core on the east side as on the west.

Attempt 3: the partition's cells
--------------------------------

The area split listed eight cuts that keep every cycle count and the
beams. Cuts 1, 2, 4, 5, 6 and 8 went in (0f03e7e, 6794630, 7d8f666), and
synthesis runs at its highest effort (27ad7d7). The BIST compare of cut 2
read the 512x32 through five gates at the top and missed setup by
0.44 ns on a stepped layout, against the specification's rule that read
data goes straight into a register, so 4e5534a took it back. Run record:
runs/part-area-recovery.rst.

==================================  ==============  ===============  ===============  ==============
partition                           release 1.1     cuts, frozen     cuts, aspect     cuts, aspect
                                                    outline          1.125            0.87 (b7b61e5)
==================================  ==============  ===============  ===============  ==============
cells / flops (synthesis)           43,302 / 5,799  40,967 / 5,492   41,073 / 5,586   41,073 / 5,586
core um                             1,178.88 x      1,178.88 x       1,159.20 x       1,318.08 x
                                    1,326.78        1,326.78         1,304.10         1,149.12
starting utilization                61.8%           59.6%            62.0%            61.9%
setup / hold at placement, ns       +0.887 / -0.418 +0.381 / -0.413  +0.691 / -0.436  +0.591 / -0.469
global route overflow               39              210              7                2
setup / hold after the ECO, ns      +0.289 / +0.052 +0.032 / +0.045  +0.314 / +0.032  +0.150 / +0.067
==================================  ==============  ===============  ===============  ==============

The cut partition at release 1.1's arrangement (column, spine 302.4 um,
aspect 1.125) gives a core of 2,649.60 x 2,940.84 um (7.792 mm2), die 3,360
x 3,652 um, setup +0.428 ns at placement and +0.498 ns at global route,
overflow 1,013, and +0.041 ns after the ECO. At the stepped arrangement
(b7b61e5) the core is 2,707.20 x 2,751.84 um (7.450 mm2), die 3,418 x
3,463 um (aspect 1.013): setup +0.420 ns at placement and +0.172 ns at
global route, overflow 582 (release 1.1: 941), no router violation, and
+0.011 ns after the ECO stage (functional, slow corner). The sign-off
timing checks of that layout (slack, clocks, electrical, constrained,
crossings) pass at +0.243 ns setup and +0.027 ns hold.

Result
------

=================  ================  ================  ================  ================
                   release 1.1       attempt 1         attempt 2 (2g)    attempts 2 and 3
=================  ================  ================  ================  ================
core               8.030 mm2         8.030 mm2         7.646 mm2         7.450 mm2
die                3,400 x 3,697 um  3,400 x 3,697 um  3,401 x 3,554 um  3,418 x 3,463 um
=================  ================  ================  ================  ================

The core stays over 7 mm2 and the pending row gives 7.45 mm2. The stepped
arrangement leaves the strip above u_part1 west of the keep-out (about
0.27 mm2) without cells, and the west stretch must hold three SRAMs, two of
them side by side. With the partition at 62%, a core of 7 mm2 at this
arrangement needs its cell area after the scan swap near 632,000 um2,
another 8% below the cut design. Not tried: a third canceller unit fewer
(the plan accepts one to three, but two give the 15 SRAMs), and SRAMs
turned in an east column.
