Chip density of release 1.4
===========================

``make density-regions`` on the final GDS of release 1.4's release run
(commit 0b0abdd, clean clone, empty build), three threads, 89 s. It gives
each layer's density against the kit's density rules, globally and in the
64 windows of 800 um, split by region of the floorplan. Sign-off's DRC of
the same GDS passes every density rule; this measures the margins::

    rule                 layer    windows  lowest %            at  min %  margin  thin
    AFil.g2 / AFil.g3    Activ         64    31.316   (2600,1200)   25.0   6.316     0
    M1Fil.h / M1Fil.k    Metal1        64    29.286   (1600,2000)   25.0   4.286     0
    M2Fil.h / M2Fil.k    Metal2        64    25.453    (800,2000)   25.0   0.453     1
    M3Fil.h / M3Fil.k    Metal3        64    29.459    (800,2000)   25.0   4.459     0
    M4Fil.h / M4Fil.k    Metal4        64    27.310    (800,2000)   25.0   2.310     0
    M5Fil.h / M5Fil.k    Metal5        64    30.090    (800,2000)   25.0   5.090     0

    Metal2 window (800, 2000): 25.453%
    region                        area mm2  share %  layer mm2  density %  gives pt
    partitions                      0.6400   100.00     0.1629      25.45    25.453

The lowest global margin is Metal1's, 1.618 points over its 35%. The one
thin window (under 0.5 point) is Metal2 at (800, 2000), which lies wholly
over u_part0 (placed at 355.2, 1,935.4 um, 1,324.32 x 1,156.68 um), so
all of its Metal2 comes from the partition's GDS. In release 1.2 the Metal2
window (800, 2000), then also over u_part0, stood 0.46 point over the
minimum. It stays listed in the README.
