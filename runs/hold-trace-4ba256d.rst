Delay cells on the FIFO and ring crossings: which mode asks for them (24f1795, 4ba256d)
=======================================================================================

The verification document listed delay cells that hold repair put on two
clock crossings that the functional constraints make false for hold: at
the D pin of ``u_regs.cfg_wdata[15]`` behind ``u_ring.held_addr`` (ring_clk
to clk) and at ``u_dist.grp_data`` behind the link FIFO's slots (link_clk to
clk). Which mode's check placed them was not traced.

``make hold-trace`` reads the finished layout (``10_eco.odb``), extracts its
routed wires with the flow's rules and reports the worst hold path from
``u_ring.held_addr*`` to ``u_regs.cfg_wdata[15]`` and from ``u_link.slot*``
to ``u_dist.grp_data*``, with every cell on it, in the functional, shift and
BIST modes at the fast corner and in the shift mode at the slow corner, one
session each.

Before: 24f1795 (layout built with 8 threads)
---------------------------------------------

=====================  ===========================  ===========================
mode, corner           held_addr to cfg_wdata[15]   slot to grp_data
=====================  ===========================  ===========================
func, fast             no path                      no path
shift, fast            +0.907 ns, three delay       +0.237 ns, two delay cells
                       cells (0.131, 0.245, 0.249)  (0.241, 0.128)
shift, slow            +2.402 ns, the same cells    +0.560 ns, the same cells
bist, fast             no path                      no path
=====================  ===========================  ===========================

The functional and BIST modes make both crossings false for hold, as the
constraints say. The shift mode holds test_mode at 1 and leaves scan_en
free, so that capture paths are timed with shift: one test clock then
clocks the ring's and the link's registers through their test muxes, and a
capture from the FIFO's slots into ``u_dist.grp_data`` or from
``u_ring.held_addr`` into ``u_regs.cfg_wdata`` is a real hold check of one
clock. The cells come from that check, so the check is real.

Its cost came from the clock tree. In test mode the ring's and the link's
registers take clk from a buffer at the clock pad, ahead of the core tree,
so the launching slots were clocked 0.54 ns and the ring's registers
0.71 ns ahead of the capturing core registers at the fast corner::

    0.935    0.935   clock network delay (propagated)      launch, u_link.slot[1][474]
    1.477    1.477   clock network delay (propagated)      capture, u_dist.grp_data[90]

Hold repair puts its cells at the capturing D pins, where the functional
paths from the FIFO's read pointer (``u_link.rptr`` to ``u_dist.grp_data``,
clk to clk, 8 ns) and from the ring (``u_ring.held_addr`` to
``u_regs.cfg_wdata``, bounded at 8 ns) pass as well. Those were the top's
two worst setup paths in the flow's timing at the slow corner: +0.011 and
+0.041 ns on the layout of 45c534e. With floorplan changes that do not
touch the spine, the same paths ended the flow at -0.459 ns (the strip's
rows alone, scratch build) and -1.347 ns (24f1795, whose shift-mode round at
the slow corner added 33 cells where 45c534e's added 15). The setup repair
cannot take hold cells away, so the top's closure hung on where the hold
repair happened to put them.

Two repairs on the finished layout of 24f1795 were tried first, each in a
scratch copy, and set aside: a last functional round at the slow corner
without the setup repair's restraint to few cells left -1.343 ns (the
repair took itself back: "it ended worse than it began"), and a further
round with every limit repaired buffered 1,764 nets and left 7,430 router
violations after 11 minutes. The hold cells, not the repair's settings,
held the paths.

Fix: 4ba256d
------------

The ring's tree and the FIFO's part of the link domain (behind its own
buffer at the link's test mux) now start behind three and two delay cells
(``sg13g2_dlygate4sd3_1``), which bring both near the core's latency in
every mode. The link's port registers keep their own early branch, so the
pin window is unchanged; the ring's port registers move with their tree,
within their 20 ns budgets; the crossings' functional bounds ignore clock
latency.

After: 4ba256d (layout built with 8 threads)
--------------------------------------------

=====================  ===========================  ===========================
mode, corner           held_addr to cfg_wdata[15]   slot to grp_data
=====================  ===========================  ===========================
func, fast             no path                      no path
shift, fast            +1.106 ns, no delay cell     +0.344 ns, no delay cell
shift, slow            +2.901 ns, no delay cell     +0.723 ns, no delay cell
bist, fast             no path                      no path
=====================  ===========================  ===========================

Delay cells in the chip's top fell from 1,081 to 725. In the flow's timing
at the slow corner, the ring crossing into ``u_regs`` stands at +1.677 ns,
the FIFO read path is no longer among the top's worst, and the top's worst
setup path is ``u_dec8``'s own (``coefficient`` to ``high_i``, +0.119 ns).
Sign-off's figures for 4ba256d are in the run record "Release 1.2".
