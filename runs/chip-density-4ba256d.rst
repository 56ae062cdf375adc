Chip density by region: the GatPoly and Metal1 misses and their fixes (45c534e, 4ba256d)
========================================================================================

The chip DRC of release 1.2's candidate 45c534e failed two density rules of
the kit: GFil.g (global GatPoly 14.79% against 15%) and M1Fil.h (the 800 um
window from (1600, 2400) to (2400, 3200) at 24.90% Metal1 against 25%).
``make density-regions`` measures every density rule of the kit's deck on
the chip GDS, global and in the 800 um windows (stepped by 400 um from the
chip's corner, with the extra row and column that end on its top and right
edges), and splits each figure by region of the floorplan: the four
partition instances, the keep-out, the strip above u_part1, the top's
SRAMs, the spine with its channels and rows, the pad ring's cells, the seal
ring band, and the band between the pad ring and the core. It is a
measurement for choosing the fill; the verdict is the sign-off DRC's.

Runs
----

* Before: the layout of 45c534e, rebuilt from ed10b77 (no build input
  changed between them) with 8 threads; GDS sha256 0c123af97571981d...
  The measurement gives the DRC's two failing figures to the last digit
  (14.789% and 24.899%).
* After: 4ba256d, the fixes below, with 8 threads; GDS sha256
  c30cefb8800a5872...

Every density rule
------------------

Margin is the figure less the kit's minimum (or the maximum less the
figure), in points.

=====================  =========  ===============  ===============  ======================
rule                   limit      45c534e          4ba256d          margin at 4ba256d
=====================  =========  ===============  ===============  ======================
AFil.g, AFil.g1        35 to 55   36.52            36.91            1.91
AFil.g2, g3 (window)   25 to 65   28.17 lowest     31.09 lowest     6.09, 21.55 to max
GFil.g                 15 min     **14.79**        17.40            2.40
M1.j, M1.k             35 to 60   35.67            36.59            1.59
M1Fil.h, k (window)    25 to 75   **24.90**        28.95 lowest     3.95, 27.67 to max
M2.j, M2.k             35 to 60   40.81            41.10            6.10
M2Fil.h, k (window)    25 to 75   25.46 lowest     25.46 lowest     **0.46**, 18.35 to max
M3.j, M3.k             35 to 60   45.48            45.76            10.76
M3Fil.h, k (window)    25 to 75   29.53 lowest     29.53 lowest     4.53, 14.28 to max
M4.j, M4.k             35 to 60   45.39            45.75            10.75
M4Fil.h, k (window)    25 to 75   27.47 lowest     27.47 lowest     2.47, 13.58 to max
M5.j, M5.k             35 to 60   48.91            49.21            10.79
M5Fil.h, k (window)    25 to 75   31.36 lowest     31.36 lowest     6.36, 11.49 to max
TM1.c, TM1.d           25 to 70   46.26            46.27            21.27
TM2.c, TM2.d           25 to 70   48.90            48.93            21.07
=====================  =========  ===============  ===============  ======================

GatPoly has only the global rule in the deck; GFil.i (the largest GatPoly
no-fill marker) names no marker here and was not measured.

Where the two misses came from (45c534e)
----------------------------------------

GatPoly, global (region: share of the die, GatPoly within it, points given to
the chip's figure)::

    partitions                      6.2098    52.46     1.0757      17.32     9.088
    strip above u_part1             0.2752     2.33     0.0656      23.85     0.555
    top SRAMs                       0.1790     1.51     0.0355      19.83     0.300
    spine, channels, top rows       0.7233     6.11     0.1342      18.56     1.134
    pad ring cells                  2.4155    20.41     0.0236       0.98     0.200
    seal ring and die edge          0.8113     6.85     0.0000       0.00     0.000
    between pad ring and core       1.1600     9.80     0.4157      35.84     3.512

The partitions, a little over half the die, carry 17.3% GatPoly of their
own cells and no fill. The pad ring's cells (a fifth of the die) carry
almost none and take no front-end fill. The fill therefore stands mainly
in the band between the pad ring and the core, where its two rows of
4.0 x 1.4 um boxes gave 35.8% against the pattern's 44.8%. The chip needs
0.025 mm2 more GatPoly for 15%, and 0.084 mm2 for 15.5%.

Metal1, the window (1600, 2400)::

    partitions                      0.3673    57.39     0.1094      29.78    17.088
    strip above u_part1             0.1699    26.55     0.0196      11.55     3.068
    spine, channels, top rows       0.0285     4.46     0.0034      11.75     0.524
    pad ring cells                  0.0456     7.12     0.0141      30.98     2.207
    between pad ring and core       0.0287     4.48     0.0129      44.93     2.013

A quarter of the window is the strip above u_part1, which takes no cells,
yet carried 11.6% Metal1: only the grid's rails of its empty rows, 3.78 um
apart, which leave no room for the 2.0 x 5.0 um Metal1 fill boxes at their
1 um space. The strip also carried only 19.9% Activ and 23.8% GatPoly fill
against about 45%: the rails' via stacks up to the TopMetal1 straps (702 on
each via layer within the strip) are cell instances in the GDS, and the
front-end fill keeps 1.1 um from every instance.

Fixes, with the gain computed before the run
--------------------------------------------

1. The strip's rows (5362d9b): rows that reach into the strip end at its
   west edge (66 rows cut), so the strip carries no rails and no via
   stacks, and the Metal1, Activ and GatPoly fill take it. Computed:
   Metal1 at the fill's 50% over the strip's 0.170 mm2 of the window,
   against 11.6%, lifts the window by 0.065 mm2, about 10 points; over the
   whole strip, 0.105 mm2, about 0.9 point of the chip's Metal1.
2. The GatPoly pattern (2e14a37): one 4.2 um square centred on each 3.4 um
   Activ box, 0.4 um past it on every side (GFil.j asks 0.18 um), 0.8 um
   from its neighbours (GFil.c) and 4.2 um wide (GFil.a allows 5 um); 70.6%
   where the fill goes against 44.8%. Computed: the band's 0.416 mm2 of
   fill times 70.6 / 44.8 gives 0.655 mm2, 0.24 mm2 more, about 2 points of
   the chip's GatPoly; the strip adds about 0.5 point more.

Result (4ba256d)
----------------

::

    GFil.g             GatPoly       17.398   15.0    nan      2.398
    M1.j / M1.k        Metal1        36.588   35.0   60.0      1.588

    Metal1 window (1600, 2400): 35.524%
    strip above u_part1             0.1699    26.55     0.0853      50.19    13.328

    GatPoly
    strip above u_part1             0.2752     2.33     0.1515      55.03     1.280
    between pad ring and core       1.1600     9.80     0.6457      55.66     5.455

Global GatPoly rose by 2.61 points (2.0 from the band, 0.7 from the strip),
the Metal1 window over the strip by 10.6 points and global Metal1 by 0.92
point, as computed. The lowest Metal1 window is now (1600, 800) at 28.95%,
over u_part2 and the spine.

Rules left within half a point
------------------------------

M2Fil.h: the window (800, 2000), wholly over u_part0, the northwest partition, stands at 25.46%
(0.46 point over the minimum) before and after, since neither fix touches
the partitions. The partition's own Metal2 and the fill fitted between its
wires give it; the fitted fill already takes every free piece at least
1 um wide at 0.43 um from metal (run record "Chip fill over the
partitions: Metal2 and Metal3 windows"). More Metal2 there needs smaller fill boxes
than the kit's 1 um minimum width allows, or Metal2 in the partition's own
layout; neither is made in this release, so the window stays thin and is
listed.

Checks of 4ba256d before the release run
----------------------------------------

* ``signoff run signoff/cwd_chip.toml --only drc`` on the build above
  (``build/signoff/cwd_chip.drc``, started 23:27): the density, well and
  front-end decks finished with empty reports, so GFil.g, M1Fil.h and every
  other density rule, and the front-end rules (GatPoly fill spacing to
  Activ, NWell and transistors among them), hold. The back-end deck and the
  kit's full deck with the fill rules (GFil.a, b, c, f, j) were still
  running after 94 minutes, slowed by the release run beside them, when the
  run was stopped to leave memory to the release run's own drc. So this run
  has no verdict; the release run's drc, on the same layout (below), gives
  it.
* ``signoff run signoff/cwd_chip.toml`` with the layout and timing checks
  (placement, macros, grid, routing, antenna, power, ir, corners,
  parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
  structure, crossings): SIGNOFF PARTIAL, all 17 passed; setup +0.487 ns,
  hold +0.055 ns. Its power figure covers the top alone, since no
  partition run stood beside it.
* ``make fill-timing``: the fill's added capacitance is 0.96% of the top's
  wire capacitance (median net 0.6%, largest 33.0%), and no slack turns
  negative with fill in the flow's own extraction:

  ======================  ==================  ==================  ==================
  level                   setup without fill  setup with fill     hold with fill
  ======================  ==================  ==================  ==================
  cwd_part, slow          +0.150 ns           +0.093 ns           +0.225 ns
  cwd_part, fast                                                  +0.069 ns
  cwd_chip, slow          +0.119 ns           +0.110 ns           +0.185 ns
  cwd_chip, fast                                                  +0.050 ns
  flat, slow              +0.086 ns           +0.007 ns           +0.185 ns
  flat, fast                                                      +0.050 ns
  ======================  ==================  ==================  ==================

  The flat setup with fill (+0.007 ns, against +0.002 ns on b7b61e5) is
  the thinnest figure; the flow's extraction scales nominal capacitance by
  1.12, where sign-off takes its own corner rules.

The layout of the release run (a clean clone of b7a5ce1, which adds only
documents, records and the pending list to 4ba256d) has the same DEF and
netlist as this build (sums of the chip's and the partition's DEF and of
the chip's netlist compared, dates aside).
