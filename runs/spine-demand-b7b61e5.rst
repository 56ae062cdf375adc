Spine routing demand of the stepped floorplan (b7b61e5)
=======================================================

The stepped spine of commit b7b61e5 has two stretches. The west stretch
lies between u_part2 and u_part0, from x 355.20 to 1,728.96 um and y
1,519.56 to 1,942.92 um (423.36 um high), and holds the capture SRAM on its
south edge and the two decimator SRAMs on its north edge. The east stretch
lies between u_part3 and u_part1, from x 1,728.96 to 3,062.40 um and y
1,519.56 to 1,689.66 um (170.10 um high), and holds no SRAM. Each stretch
was measured on its own with the method of the release 1.1 record (Spine
routing demand of release 1.1), on the routed wires of ``final.def``:

.. code-block:: text

    make spine-demand BUILD=build-e-att2 CHIP_PART_VIEWS=/var/cache/tangram-cwd/att2p/cwd_part/handoff \
      SPINE_REPORT=/var/cache/tangram-cwd/e-spine/att2.final.txt

``build-e-att2`` is a link to the chip build of b7b61e5 in
``/var/cache/tangram-cwd/att2``. The global route was not measured.

Busiest stretches
-----------------

.. code-block:: text

    busiest stretch of spine_west: 1100.00 .. 1200.00 um, 647 nets on 1225 tracks, use 0.528
    busiest stretch of spine_east: 1728.96 .. 1800.00 um, 575 nets on 835 tracks, use 0.689

=========================  ==============  ======  ======  =========  ====  ======  =====
spine stretch              busiest (x um)  Metal3  Metal5  TopMetal2  nets  tracks  use
=========================  ==============  ======  ======  =========  ====  ======  =====
release 1.1 (202c5ce)      1,600 to 1,700  467     513     7          969   1,486   0.652
west, b7b61e5              1,100 to 1,200  206     430     14         647   1,225   0.528
east, b7b61e5              1,729 to 1,800  267     309     4          575   835     0.689
=========================  ==============  ======  ======  =========  ====  ======  =====

In the west stretch the busiest place lies over the capture SRAM and
``u_hist_i``, which stand one above the other and leave Metal3 206 nets on
270 tracks. The most nets cross at 700 to 800 um, west of the SRAMs (844
nets on 2,079 tracks, use 0.41). The partition data (``u_dist.grp_data``,
126 nets), the partial beams (72) and the configuration read data (63) are
the largest buses there.

The east stretch is busiest at its west end, where the wires to u_part1
and u_part3, the beam sum (``u_sum.held``, 56 nets) and the ring's shift
registers turn into it. Its use of 0.689 is the highest of the chip, above
release 1.1's 0.652, and falls below 0.4 east of 2,100 um. The router's
violation reports of this build are empty, but the east stretch has the
least room to spare. TopMetal2 offers it 25 tracks, because the supply straps cover 70.8
um of its 170.10 um.

Not checked
-----------

- Only horizontal demand was measured, on routed wires. The vertical wires
  into the partitions' ports and the SRAM pins were not counted.
- The estimate of the spine height in the report takes each stretch at its
  own use, so it returns the stretch's own height wherever the busiest
  place sets it, and it says nothing about a lower east stretch.
- The capture bus columns follow the rule of the release 1.1 record. Since
  the group select moved to u_dist, the nets that the tool names as the
  capture bus are the link head into that select, not a 512-bit bus.
