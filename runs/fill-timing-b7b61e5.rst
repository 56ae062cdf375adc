Timing with the metal fill on the release 1.2 layout (b7b61e5)
==============================================================

``make fill-timing`` (method of runs/fill-timing-202c5ce.rst) was run on the
layout of b7b61e5, the stepped floorplan with the cut partition, from the
same build that the sign-off runs of that commit read. It took five minutes
on three threads. The extraction counted the fill of every pattern (its own
check, at least 0.5% of wire capacitance), and the GDS stamp check passed.
The release 1.2 commit changes no layout input of b7b61e5, so the layout
timed here is the one that the release run rebuilds.

Worst slack over the modes (ns), the flow's extraction at each corner:

==========  ======  ==============  ===========  =============  =========
level       corner  setup without   setup with   hold without   hold with
==========  ======  ==============  ===========  =============  =========
cwd_part    slow    0.150           0.093        0.213          0.225
cwd_part    fast    2.036           2.023        0.067          0.069
cwd_chip    slow    0.011           0.002        0.172          0.175
cwd_chip    fast    3.783           3.777        0.022          0.023
flat        slow    0.011           0.002        0.172          0.175
flat        fast    3.783           3.777        0.022          0.023
==========  ======  ==============  ===========  =============  =========

The partition is timed with each instance's fill and the worst taken
(u_part1 and u_part2 set setup). The fill adds 4.92 to 4.97% to the
partition's 358.84 pF of wire capacitance and 0.84% to the top's
448.38 pF. The largest single gains are 16.4 fF (10.2%) on a partition net
and 40.0 fF (24.5%) on the top's ``_00436_``. Clock nets gain 9.1% in the
partition and 1.6% in the top.

No slack is negative with fill, so there is no closure item. The margins
are thin: the top's functional setup at the slow corner falls from
+0.011 ns to +0.002 ns with the flow's extraction (sign-off's own timing of
the same layout, without fill, reads +0.243 ns), and the partition loses
57 ps to +0.093 ns. These rest on the flow's extraction rules scaled to the
corners, with the fill grounded, as the earlier record states; sign-off's
timing does not see the fill.
