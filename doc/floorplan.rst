Floorplan
=========

Chip
----

The chip is a full pad ring around a core that holds the four hardened
partitions in two columns and two rows. The top's own logic and SRAMs stand
in the horizontal spine between the rows, in the channel between the columns
and in an east column, which also carries the keep-out for the process
monitor in its northeast corner. Every size below follows from the
partition's abstract, so the layout scripts take the partition's outline and
pins by query and derive the rest.

Outline
^^^^^^^

With a partition of width *W* and height *H*, the core and die are:

=======================  ==========================================================
size                     value
=======================  ==========================================================
column channel           40 um (40.32 um on the 0.48 um site grid)
spine                    230 um, rounded up so the north row starts on a row
east column              260 um (260.16 um)
core width               2 *W* + channel + east column
core height              2 *H* + spine
core to die edge         35 um to the pads, 180 um pads, 70 um seal ring offset and
                         70 um bond pads: 355 um, snapped to the site and row grid
die                      core + 2 x 355 um, rounded up to whole microns
=======================  ==========================================================

The core's lower left corner lies at (355.20, 355.32) um, a whole number of
sites and rows from the die's origin, so that the routing tracks of the core
and of the partitions line up.

===========================  =====================  =======================
figure                       planned partition      current abstract
===========================  =====================  =======================
partition (um)               1,030 x 1,160          1,253.28 x 1,409.94
core (um)                    2,360 x 2,550          2,807.04 x 3,050.46
core area (mm2)              6.02                   8.56
die (um)                     3,071 x 3,261          3,518 x 3,762
===========================  =====================  =======================

The requirement of a core within 7 mm2 holds while the partition stays
under about 1.45 mm2. The current abstract is 1.77 mm2, so the core is over
the limit until the partition shrinks.

Partitions
^^^^^^^^^^

u_part0 (northwest) and u_part1 (northeast) are placed upright, with their
ports on their south edge. u_part2 (southwest) and u_part3 (southeast) are
mirrored about the x axis (MX), so their ports face the spine as well.
Because the mirror leaves x unchanged, a port lies at the same x in both
partitions of a column, and every partition's pins fall on the core's
tracks. The rows under the partitions are cut, with a 2 um halo beside each
macro and no row piece under 20 um.

Spine and SRAMs
^^^^^^^^^^^^^^^

The spine holds, from west to east, u_link beside the link pads, u_dist,
u_capture, the bus repeaters, u_sum and u_dec8, which meets u_out in the
east column. The top's three SRAMs stand against the spine's edges with
their pin edge toward its middle: placed upright against the north edge, or
mirrored against the south edge. Each keeps 20 um clear of the x range that
the partitions' ports take on that edge, and 10 um from the next SRAM.
u_capture.u_mem is placed from the west, after 250 um kept for u_link and
u_dist. The two histories of u_dec8 are placed from the east end of the
spine, which runs on into the east column. The 512 x 32 capture memory is
191.34 um tall, so the spine keeps 39 um of rows beside its pins, and the
256 x 32 histories (118.78 um) keep 112 um.

Keep-out
^^^^^^^^

The northeast 250 x 250 um corner of the core carries a placement blockage
and routing obstructions on Metal1 to Metal5. The rows beside it end at the
east column's edge, so that no Metal1 rail crosses it and no sliver of rows
is left between it and u_part1. TopMetal1 and TopMetal2 straps cross it.

Pad ring
^^^^^^^^

The pads stand 140 um inside the die edge (bond pad and seal ring), with
corner cells in the corners and I/O fillers in every gap. Each side's pads
are placed in the order below, as a group centred on its anchor. The link
and output clocks sit on the spine's centre line, the supply pairs at the
middle of the north and south sides, and the second south pair under the
middle of u_part3. Every supply pad has a 10 um filler on each side,
because some of the kit's supply pads break its rules where they abut
another pad. The bond pads are placed 70 um outside their pads.

=======  ========================  ===================================================================
side     anchor                    order (south to north, or west to east)
=======  ========================  ===================================================================
west     link_clk on the spine     link_rst_n, link_data[0] to [6], IOVSS, VSS, link_clk, VDD, IOVDD,
                                   link_frame, link_data[7] to [13]
east     out_clk on the spine      out_data[0] to [3], IOVSS, VSS, out_clk, VDD, IOVDD, out_frame,
                                   out_data[4] to [7]
north    VSS, VDD at the middle    IOVSS, ring_rst_n, ring_clk, ring_frame_in, ring_data_in,
                                   ring_frame_out, ring_data_out, VSS, VDD, IOVDD
south    VSS, VDD at the middle    IOVSS, test_mode, scan_en, rst_n, clk, VSS, VDD, IOVDD
south    under u_part3             VSS, VDD
=======  ========================  ===================================================================

The ring pads end near the column channel, through which their wires reach
u_ring in the spine, and the clk pad lies beside the channel's south end.
Signal pads are found by the port on their pad pin, and supply pads by their
cell and the side that their instance name gives.

Placement
^^^^^^^^^

The ports get no buffers, because each pin is a pad. The top's cells take
about a fifth of the free core, so the placer works at a target density of
0.55, which keeps each unit near the pads and partition ports that it
serves. The flops are exchanged for their scan twins after the floorplan,
ahead of the grid.
