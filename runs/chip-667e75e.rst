Chip: first synthesis and placement (667e75e)
=============================================

The top was synthesized with the partition as a black box, floorplanned
with its pad ring, swapped to scan flops, given its grid and placed at
commit 667e75e. The partitions entered as the views that the partition's
own placement had written (1,265.28 x 1,421.28 um, with slow, typical and
fast Liberty). Timing is at the slow corner with 5% derates, 240 ps of
setup uncertainty and ideal clocks. The flow ran from a clean checkout of
the commit.

Size
----

==========================  ==============  ==============
figure                      plan            measured
==========================  ==============  ==============
top cells, synthesis        15,000          17,273
top registers               about 2,600     3,219
top cell area, synthesis    0.29 mm2        0.284 mm2
top cells, placed                           20,463
top cell area, placed                       0.357 mm2
core                        6.02 mm2        8.70 mm2
die (um)                    3,071 x 3,261   3,542 x 3,784
==========================  ==============  ==============

The core is over the 7 mm2 that the specification allows, because each
partition is 1.80 mm2 against the 1.20 mm2 planned. The top's own cells
fill 27% of the core that the partitions and SRAMs leave, and all cells
and macros 89% of the core, as sign-off counts it.

Placement
---------

.. image:: chip-667e75e-place.png
   :width: 400

======================  ==========  ===========================================
figure                  value       note
======================  ==========  ===========================================
setup WNS, func         0.000 ns    worst slack +0.295 ns, clk
setup TNS, func         0.000 ns
setup, shift / bist     +5.502 /    worst slack
                        +0.295 ns
hold, worst             -0.451 ns   SRAM data inputs, left to the tree's repair
======================  ==========  ===========================================

=============  ==============  ============
group          setup (ns)      hold (ns)
=============  ==============  ============
clk            +0.295          -0.451
link_clk       +3.107          +0.487
ring_clk       +20.980         +0.493
clk_div5       +5.882          +0.489
out_clk        +12.160         +5.637
resets         +1.562          +0.859
=============  ==============  ============

The worst setup paths are the capture memory's reads into u_capture.rd_data
and u_bist.dout_q[2], a 6.8 ns access at the slow corner with derates::

    u_capture.u_mem.u_mem/A_CLK -> A_DOUT[29] -> u_capture.rd_data[29]   +0.295

The partitions' ports are timed by their Liberty views and meet with
margin. The worst hold misses are the SRAMs' data inputs, such as
u_capture.mem_din[1] into u_capture.u_mem.u_mem, with the clocks still
ideal.

Grid
----

The first grid joined the ring to the pads with the grid generator's own
pad connections. Those took away most TopMetal2 VDD straps over the
partitions: a partition had 189 TopVia2 arrays on VDD against 679 on VSS.
The pad connections are now straps of the flow's own, drawn once the grid
stands. A second fault cut the east and west VSS straps short of their ring
instead of narrowing them. The drop estimate from the ten pads, with an
assumed 45 mW a partition:

============================  ==========  ==========
grid                          VDD         VSS
============================  ==========  ==========
generator's pad connections   1.21%       0.78%
own straps, cut short         0.80%       1.42%
own straps, narrowed          0.72%       0.80%
============================  ==========  ==========

The first two rows were taken on a smaller partition abstract
(1,253.28 x 1,409.94 um) and the last at this commit. Every partition
now gets 700 TopVia2 arrays on VDD and 725 on VSS.

Sign-off
--------

The early run on the placed DEF gives SIGNOFF PARTIAL, with lock, sdc,
constrained and exceptions passing::

    PASS  constrained  26 of 26 items passed, 17 s
            note: timed by set_max_delay alone, with no port budget: link_rst_n, ring_rst_n, rst_n
    PASS  sdc          31 of 31 items passed, 17 s
    PASS  exceptions   3 of 3 items passed, 17 s

It first failed to read the DEF, whose vias named the kit's own via rules
(viaTop1Array), while sign-off reads the flow platform's abstracts
(viagen56). The layout now reads the platform's abstracts too.

Runtimes on four threads: synthesis 2 s, floorplan 1 s, scan swap, grid and
placement 5 s together, the shift and bist reports 2 s each, the drop
estimate 3 s and the early sign-off 17 s.

Open
----

- The core is 8.70 mm2, over the 7 mm2 limit, until the partition shrinks.
- The clock tree, routing and a sign-off run with parasitics were not run,
  and hold is not repaired.
- Flat timing across the partitions was not run; their views are the
  placed partition's.
- Synthesis builds the reset bypass in u_clkrst from gates (MAP-008), so the
  raw rst_n is timed to every core flop in the functional mode, within its
  8 ns bound (+1.56 ns).
- The drop figures are estimates on an assumed partition power, before
  routing.
- No crossing entries are in the sign-off configuration yet.
