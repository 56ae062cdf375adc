Chip back end after the first full run (d3e38fc to 637a1c4)
============================================================

Timing-only sign-off on the layout of d3e38fc
----------------------------------------------

``signoff run signoff/cwd_chip.toml --only slack,clocks,electrical,constrained,crossings``
on the layout that the back end of d3e38fc built (test clock buffer at the
clock pad, SRAMs clocked two buffers ahead of their registers, buffers at
the SRAM read pins).

========================================  =====================  ===================
item                                      first full run         d3e38fc
========================================  =====================  ===================
setup, func and bist, slow corner         -0.098 ns              met
setup, shift, slow corner                 met                    -0.269 ns (1 end)
hold, shift, slow corner                  met                    -0.179 ns (79 ends)
hold, shift, fast corner                  met                    -0.059 ns (9 ends)
clocks (port skew)                        1.61 ns over           passes
constrained                               link to scan pins      passes
electrical                                passes                 passes
========================================  =====================  ===================

The shift misses came from the ECO's order. Its last round was the
functional mode at the slow corner, whose repairs rebuffered the scan
enable (setup into the falling-edge port register u_link.fall_frame) and the
link's test clock (hold on the chain links from the link's port registers
into core flops). The ECO now ends with the shift round.

The crossing check found link_rst_n reaching 1,354 registers in the
functional mode, around its synchronizer:

::

    fail reset/link_rst_n: link_rst_n to u_link.active_at_start: stage 1 of 2
    (u_link.active_at_start) must feed one flip-flop of its own clock and
    nothing else ...

Synthesis had built ``test_mode ? link_rst_n : link_sync_n`` with the
consensus term of the two data inputs, which case analysis on test_mode
cannot cut. The six reset bypasses now go through a wrapper of one kit mux
(cd268e2). The crossing check on the next layout passes its reset entries,
with one unlisted chain link into a partition's scan input, listed since.

Link input delay cells
----------------------

The first layout of cd268e2 read -5.5 ns of setup at global routing, on
link_data and link_frame into the link's port registers:

::

    link_data[9] ... 16 x sg13g2_dlygate4sd3_1 ... u_link.rise_data[9]/D
    -4.932 ns (slow corner, sign-off parasitics)

The delay cells were hold repair in shift mode, where the port registers
take the test clock. Its buffer, placed at the clock pad, had been legalized
1.3 mm away in the east column, because no rows lie near the pad, and the
test mux saw a 1 ns edge at the fast corner (2.25 ns of clock latency at the
port registers). u_link.rise_frame also hung on the domain's main tree
(3.8 ns) instead of the port registers' short tree.

The test clock now leaves the pad's wire beside the tree's root buffer at
the spine, with a buffer beside each test mux, rise_frame joins the short
tree, and the link mux's output net is kept from the repairs' wire buffers.

========================  ===============  ===============
global route, func slow   cd268e2          637a1c4
========================  ===============  ===============
setup worst               -5.469 ns        +0.113 ns
hold worst                0.199 ns         0.182 ns
========================  ===============  ===============

Not run
-------

No full chip sign-off has run on 637a1c4 yet, so DRC (fill density, Pad.fR),
LVS of the bond pad, power and IR drop with the partitions' load, levels
and the record stay as the first full run left them in signoff/pending.

Timing-only sign-off on the layout of 637a1c4
----------------------------------------------

After the ECO (flow figures: func slow setup +0.167 ns, shift slow +1.913
ns, hold +0.099 ns at the fast corner), the same timing-only sign-off run
passes crossings, clocks, constrained and electrical, and leaves setup at
the slow corner in func and bist:

::

    fail setup/func/slow_1p08V_125C: -1.0602 ns (at least 0), link_data[6]
    to u_link.fall_data[6]$_DFF_NN0_/D; 4 of 7508 endpoints miss

The falling-edge port registers' inputs are the next work, with a full
chip sign-off run after them.
