Spine routing demand of release 1.1 (202c5ce)
=============================================

The spine of the release 1.1 chip is 302.4 um high (y 1,697.22 to
1,999.62 um) and runs the width of the core, from x 355.20 to 3,044.16 um.
It holds the top's own logic and three SRAMs. The SRAMs obstruct Metal1 to
Metal4 over their outlines, so signals that pass along the spine over an
SRAM are left with Metal5 and TopMetal2. The measurement below was made to
find out how much of the spine height the routing needs, and which buses
take it.

``make spine-demand`` was run on the release build, once on the routed
wires of ``final.def`` and once on the global route. The global route
guides are kept in ``7_groute.odb`` (21,841 nets with guides), and the
target writes them out before the count, because ``7_groute.def`` holds no
wires.

.. code-block:: text

    make spine-demand BUILD=/var/cache/tangram-cwd-rel11/build SPINE_REPORT=/var/cache/tangram-cwd/a1-spine/spine_demand.final.txt
    make spine-demand BUILD=/var/cache/tangram-cwd-rel11/build SPINE_STAGE=7_groute SPINE_REPORT=/var/cache/tangram-cwd/a1-spine/spine_demand.7_groute.txt

Method
------

The spine is cut into stretches at every SRAM edge, partition edge and
channel edge, at the east column's west edge and at every multiple of
100 um. A stretch is measured on two vertical lines placed 0.5 um inside
its ends, and the line with more nets is reported. A net counts on a layer
when one of its horizontal wires on that layer crosses the line inside the
spine's y range. The net total counts a net once, on the signal layers
Metal3, Metal5 and TopMetal2. Metal1 is horizontal too, but the router
starts at Metal2, so Metal1 carries no signal. The tracks of a layer are
the spine height over the layer's pitch (0.42 um on Metal1, Metal3 and
Metal5, 4.0 um on TopMetal2), less the height of any SRAM that obstructs
the layer at the line and less the width of the supply shapes that cross
it. The use of a stretch is its net total over its tracks.

A crossing net is traced back through buffers and inverters to the logic
that drives it, and forward to its final loads. Through other logic it is
traced to the registers, ports and macro pins on either side. A bus is
named after the widest register group on each side, with bit indices
stripped. A load on a scan input (SCD) is counted as the scan chain.

Demand by stretch
-----------------

Each row gives the busiest stretch of a group (routed wires). The global
route column gives the nets of the busiest stretch of the same group.

===============================  ======  ======  =========  ====  ======  =======  ====  ======
stretch group (x um)             Metal3  Metal5  TopMetal2  nets  tracks  no SRAM  use   global
===============================  ======  ======  =========  ====  ======  =======  ====  ======
west, 355 to 748                 165     280     4          445   1486    1486     0.30  434
hist_i, 748 to 1123              194     341     12         538   1129    1412     0.48  534
hist_i and hist_q, 1123 to 1164  123     368     12         502   882     1448     0.57  533
hist_q, 1164 to 1539             302     445     8          750   1165    1448     0.64  734
channel, 1539 to 1590            409     434     5          834   1486    1486     0.56  809
centre, 1590 to 2367             467     513     7          969   1486    1486     0.65  939
capture SRAM, 2367 to 2784       137     230     6          373   952     1408     0.39  369
east column, 2784 to 3044        167     206     2          371   1427    1427     0.26  375
===============================  ======  ======  =========  ====  ======  =======  ====  ======

The busiest stretch is 1,600 to 1,700 um, just east of the channel, in both
the routed layout and the global route:

.. code-block:: text

    busiest stretch: 1600.00 .. 1700.00 um (cut 1699.50), 969 nets on 1486 tracks, use 0.652
    busiest stretch by layer: Metal1 0/637 (SRAM 0.0 um, supply 34.8 um), Metal3 467/720 (SRAM 0.0 um, supply 0.0 um), Metal5 513/720 (SRAM 0.0 um, supply 0.0 um), TopMetal2 7/46 (SRAM 0.0 um, supply 120.0 um)
    busiest stretch, wires across the cut: Metal2 9, Metal3 498, Metal4 6, Metal5 521, TopMetal1 2, TopMetal2 7

TopMetal2 offers only 46 tracks in the spine, since the supply straps cover
120 um of its 302.4 um, and it carries 7 nets there. The tightest single
layer is Metal3 where both dec8 SRAMs stand (123 nets on 154 tracks).

Buses
-----

Buses across the busiest stretch, with the median x of their drivers and
loads (routed wires). A signal that buffers split into several nets on the
same line counts once as a signal and once per net, since each net takes a
track.

====  =======  =======  =======  ======  =================================================
nets  signals  from x   to x     global  source and loads
====  =======  =======  =======  ======  =================================================
157   128      1801     1731     135     u_dist.grp_data to u_part*.grp_data
146   145      1655     1778     144     u_link.slot to u_capture.mem_din (capture bus)
72    71       1946     1101     73      u_part*.pb_data to pb_data_q
64    64       633      1864     62      u_part*.cfg_rdata to u_regs.part_rdata
64    64       various  various  64      dec8 SRAM read data (A_DOUT) to u_bist and u_dec8
53    4        various  various  53      clock, scan enable and tie-cell nets
49    49       1699     1703     49      u_link.slot to u_dist.grp_data (link head)
48    28       465      1878     47      u_link.rise_data and fall_data to u_link.slot
45    18       1990     1615     43      u_link.pair_index to u_link.slot
35    33       1705     1700     35      u_link.slot to its own write logic
33    32       2536     1899     32      u_regs.cfg_wdata to u_part*.cfg_wdata
32    32       2826     2611     32      u_bist.bist_din to the SRAMs' BIST inputs
32    32       2278     1833     32      u_dist.ref_data to u_part*.ref_data
32    1        2207     1826     32      u_link.rptr, the FIFO read select, to the head
107   86       various  various  106     smaller buses, BIST and control
969   787                        939     total
====  =======  =======  =======  ======  =================================================

The capture bus is the link head (the selection of one of the two FIFO
slots in ``u_link``, 1,104 registers) feeding the 16-to-1 group select of
``u_capture``. It does not run the length of the spine. The FIFO slots
stand between x 1,308 and 2,310 um, and the placer put ``u_capture``'s 32
write-data registers (``mem_din``, x 1,667 to 1,958 um) and the select
logic among them, far from their SRAM at x 2,367 um. Capture bus nets cross
only the stretches from 1,300 to 2,300 um. At the busiest stretch 146 of
the 969 nets (15%) belong to it, and 121 of them cross only because of
``u_capture``. The most that cross only for ``u_capture`` is 140 of 889
nets at 1,800 to 1,900 um. At 2,000 to 2,100 um 167 capture bus nets cross,
but all of them would cross anyway for ``u_dist``. The hypothesis
of up to 512 nets along the spine is therefore refuted, but the bus adds
about an eighth to the demand exactly where the demand peaks.

Repair buffers
--------------

The spine holds 8,123 buffers and inverters from timing and electrical
repair (88,858 um2, 10.9% of the spine's area) in the routed layout,
against 3,883 (36,729 um2) after global route. Clock tree buffers add 511
and synthesized ones 2,368. The largest shares in the routed layout:

=====  ========  ===================================================
count  um2       source and loads
=====  ========  ===================================================
813    10,745    u_dist.grp_data to u_part*.grp_data
334    4,776     u_part*.cfg_rdata to u_regs.part_rdata
474    4,117     capture bus
291    3,972     u_part*.pb_data to pb_data_q
393    3,509     u_link.pair_index to u_link.slot
409    3,337     u_link.slot to u_dist.grp_data
420    3,211     scan enable
=====  ========  ===================================================

Spine height
------------

The height that a demand needs is taken at the use of the busiest stretch
(0.652 routed, 0.632 global route). For every stretch the net total is
divided by that use, the tracks that an SRAM takes there are added, and
the sum is divided by the tracks per um of spine height on Metal3, Metal5
and TopMetal2 (less the share of the supply shapes). The largest result
over all stretches is the needed height. Where the capture bus is cut to
32 bits, the nets that cross only for ``u_capture`` are removed and 32 are
added back in every stretch that had any.

.. code-block:: text

    spine height for the demand at use 0.652 of the free tracks
    case                                     height_um  stretch
    as routed, SRAMs where they stand            302.4  1600.00 .. 1700.00
    capture bus cut to 32 bits                   299.3  1400.00 .. 1500.00
    SRAMs out of the spine                       302.4  1600.00 .. 1700.00
    capture bus cut to 32 bits, SRAMs out        274.6  1600.00 .. 1700.00
    SRAM columns in the spine stand 298.12 um tall where they stand now; the tallest SRAM alone is 191.34 um

The global route gives 302.4, 301.7, 302.4 and 274.4 um. Each measure
alone recovers almost nothing. Without the capture bus the stretch under
``u_dec8.u_hist_q`` (750 nets) sets the height, and without the SRAMs the
busiest stretch, which has no SRAM, still does. Besides, ``u_hist_i`` and
``u_hist_q`` overlap by 41.76 um in x and stand one above the other, which
alone needs 298.12 um of the 302.4 um. Both measures together bring the
spine to about 275 um, a saving of 27.8 um x 2,688.96 um = 0.075 mm2 (0.9%
of the core). The spine is not where the 1 mm2 towards the specification's
7 mm2 can be found.

Not checked
-----------

- Only horizontal demand was measured. The vertical wires from the spine
  into the partitions' ports and the SRAM pins were not counted.
- The use of 0.652 is what this layout reached, not a limit of the router.
  A higher use gives a lower height in every case.
- The closed bands of 3.4 um beside the TopMetal2 supply shapes were not
  subtracted from the TopMetal2 tracks, and the global route counts at the
  resolution of its 7.2 um gcells.
- The 32 nets added back for the capture bus assume that the selected
  group crosses every stretch that the bus crossed. Where ``u_dist`` and
  ``mem_din`` stand together it would cross none.
- A bus is named by a rule (its widest source and load groups), so the
  select and enable registers that join a data path are listed under it.
  A net driven by a tie cell is named ``tie``.
