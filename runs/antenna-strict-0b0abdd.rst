Strict antenna check of release 1.4's chip GDS
==============================================

Sign-off's antenna check passes on release 1.4, but it does not see the
nets that cross into a partition, and the kit's own antenna deck counts a
net as protected once any diffusion joins it. ``make antenna-strict``
(flow/check_antenna_strict.py) runs a strict copy of the kit's deck, in
which only a diode protects a net, on the final chip GDS. It had never run
on a release before.

Run: ``make antenna-strict`` with ANTENNA_GDS set to the final GDS of
release 1.4's release run (commit 0b0abdd, clean clone, empty build), on
commit 7b9f3db, eight threads, 10:33 to 11:01::

    GDS .../cwd_chip/layout/final.gds (sha256 adee8e3b0f97e5c8...), top cell cwd_chip
    31 rules, 0 markers
    PASS

The GDS holds 70.5 million polygons with the partitions merged (4.68
million GatPoly, 9.22 million Metal1, 2,861 diode shapes), and the deck
took 4.3 GB. An earlier run of the same deck on four threads, by hand, gave
the same empty report in 26 minutes, so more threads did not shorten it.

The check's test builds an sg13g2_inv_1 with a Metal1 strip on its input
pin: a 200 um strip (a ratio of about 270, with no diode) gives Ant.b
markers on Metal1 to TopMetal2 and fails, a 20 um strip passes. So the
empty report stands for the diodes that the top places beside every
partition input and every gate that a partition output drives, and for
the routed antenna repairs of both levels. Not run: the kit's deck as
shipped.
