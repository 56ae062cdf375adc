Chip: clock tree, routing, GDS and the first full sign-off (2bf4eb3)
====================================================================

The top was taken from the stitched placement through the clock tree,
global and detailed routing, fill, the ECO stage and the GDS at commit
2bf4eb3, on the partition's routed hand-off views (1,194.24 x 1,341.90 um,
clock latency 1.58 to 2.06 ns at the slow corner) and its GDS. Every stage
ran on four threads from ``make chip-gds``.

Floorplan
---------

The first global route, on the plan's 230 um spine with the capture memory
in the middle of the spine and both decimator histories at its east end,
failed with 89,175 tracks of overflow on 26,257 gcell edges::

    [WARNING GRT-1285] 1330 nets must cross the edge of the area from (1166.4, 1720.8)
    to (2836.8, 1972.8) um, but at these settings the router counts 943 tracks across it

An SRAM blocks Metal1 to Metal4, so above it only Metal5 and TopMetal2 carry
the spine's wires, and the history at the east end also closed the east
column's junction with the spine. Each layout below was judged at global
route alone, on the same netlist and placement settings:

==================================================  ============  =================
floorplan                                           spine (um)    overflow (tracks)
==================================================  ============  =================
first cut                                           230           89,175 first,
                                                                  25,000 after 30
                                                                  rounds
histories in the middle, capture east of the        230           12,217
east ports, none in the east column
as above, no cells in the column channel            230           18,480
as above                                            260           3,110
as above                                            280           544
as above                                            300           144
==================================================  ============  =================

The spine is now 300 um (302.40 on the row grid), at a cost of 0.19 mm2 of
core. On the smaller outline of the routed partition the two histories no
longer fit side by side between the partitions' ports, so they stand on
opposite edges and share 41.76 um of x. Detailed routing then stalled near
370 violations, shorts on Metal5 above the histories, where the SRAM straps
(2 um pairs every 16.8 um) took a quarter of the layer. With the pairs every
33.6 um it converged to none in 209 s.

The first detailed route had 446 violations, all but one on supply
TopVia2 cuts: the pad straps' 5 x 5 via arrays stood edge to edge, 1.0 um
apart against the rule's 1.06, and some fell on the grid's own vias. The
arrays now keep the cut spacing and stay clear of the grid's vias. Rows
stop 12 um from every block side, because a TopMetal1 strap astride an SRAM
side took vias from both the rails and the SRAM's straps at one place.

Timing
------

The sign-off timing runs between layouts (``--only slack,electrical``) led
to these changes:

=============================================  =========================================
miss                                           change
=============================================  =========================================
link port setup at -0.7 ns and hold at the     the link's port registers on short trees
fast corner, both from 3.3 ns of tree under    of their own, cut from the rest of the
the port registers                             domain at the test mux
scan inputs of the chain heads timed from      false path from the link pads to scan
the link pads in the functional mode           data pins, with its reason
(-2.67 ns)
hold in the shift mode, scan_en to every       hold repaired in the shift mode at both
scan enable, -4.41 ns                          corners, in sessions of their own
hold from link_data to the link's port         the link's test mux fed from the clock
registers in the shift mode, -1.46 ns          pad's net ahead of the core tree
slew of scan_en and test_mode nets, 3.95 ns,   the design repair buffers nets under case
and SRAM read data loads up to 164 fF          analysis, with a fifth of each limit in
                                               hand, on placement only
=============================================  =========================================

The repair of limits on routed wires, and the last step of setup repair
before detailed routing, each added about 8,000 buffers on nets that no
limit or path needed (setup gained 2 ps), and the wiring they added cost
0.5 ns on a beam adder path. Both are left out of the routed stages.

================  ========  ========  ========  ==========  =========  ============
stage             WNS (ns)  TNS (ns)  hold      overflow    router     cell area
                                      (ns)                  DRC        (um2)
================  ========  ========  ========  ==========  =========  ============
placement         0.000     0.000     -0.482                           6,943,753
clock tree        0.000     0.000     0.100
global route      0.000     0.000     0.147     0 [#]_                 7,075,128
detailed route    -0.898    -6.793    -0.328                0          7,075,220
ECO               -0.194    -0.401    0.225                 0          7,082,995
================  ========  ========  ========  ==========  =========  ============

.. [#] 1,124 tracks above the 85% of each layer that global routing counts,
   all with free tracks left.

The figures are the flow's own, at the slow corner in the functional mode
on its own extraction, which counts the bond pads' metal into each port
net. Sign-off's timing of the final layout:

==============================  ===========  ===========================================
item                            slack (ns)   worst path
==============================  ===========  ===========================================
setup, func and bist, slow      -0.098       u_dec8.u_hist_i.u_mem/A_DOUT[12] to
                                             u_bist.dout_q[0][12] (5 endpoints)
hold, every mode and corner     +0.038
electrical                      pass         28 of 28 items
==============================  ===========  ===========================================

The one setup miss is the BIST's read of a decimator history, which now
stands in the middle of the spine, 1.5 mm from u_bist, with the SRAM clocked
0.5 ns after the capturing register.

Full sign-off
-------------

The first full run on this layout (``signoff run signoff/cwd_chip.toml
--out build/cwd_chip/so_full``, 38 minutes on four cores) gave SIGNOFF FAIL,
with 21 checks passing: lock, design, size, structure, antenna, placement,
routing, grid, parasitics, electrical, corners, coverage, exceptions, sdc,
power, bench, macros, ir, gatesim, mutants and goals. Power was 20.8 mW at
the peak workload (partitions by their views alone) and the static drop
0.10%. The failures and what follows from each:

==============================  ===============================================  ==========================================
check                           report                                           next
==============================  ===============================================  ==========================================
equiv, rtl                      3,201 of 3,219 registers' next states differ     [[inserted]] for the scan that the
                                (the scan muxes)                                 layout adds
crossings                       5,717 crossings unlisted in the functional       [[crossing]] entries from the drafts,
                                mode                                             with reasons
constrained                     link_clk to clk: no bound on the paths to four   a 20 ns bound in place of the false path
                                chain heads' scan inputs
clocks                          port_skew/func/slow/link_clk 1.61 ns (at most    the link's port registers listed under
                                0.6): the port registers against the mean of     [[timing.offset]], since they are clocked
                                the whole domain                                 ahead on purpose
slack                           setup -0.098 ns, history read into u_bist        the SRAM clocked a buffer ahead of its
                                                                                 nearest register's leaf
drc                             global density of GatPoly 12.0% (15), Metal2     the kit's fill pattern, denser metal
                                17.7%, Metal3 to Metal5 32.8 to 33.9% (35);      fill at the kit's 0.42 um spacing; pad
                                local Metal2 to Metal5 windows; Slt.c on the     straps as bars of 30 um; a band of
                                pad straps; TM2.bR beside the TopMetal2 straps;  3.4 um beside TopMetal2 straps closed to
                                Pad.fR at every bond pad                         signals; the platform's bond pad
lvs                             the generated bond pad has no Metal2 under its   the platform's copy of the kit's bond pad
                                abstract's pin
levels                          no run of the partition has judged its current   the partition's own run
                                GDS
record                          no row in the sign-off record                    a run with ``--record``
==============================  ===============================================  ==========================================

Runtimes
--------

Clock tree with its three hold sessions 45 s, global route 20 s, detailed
route 303 s, fill cells 10 s, ECO (four rounds) 330 s, GDS 189 s (fill
175 s of it). The timing sign-off took 78 s.
