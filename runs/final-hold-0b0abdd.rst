Final hold of release 1.4's chip layout
=======================================

The layout's own timing of the finished chip layout of release 1.4's
release run (commit 0b0abdd, clean clone, empty build), read again at the
fast corner in each mode, against sign-off's fast-corner hold of the same
run. The release record gave -0.170 ns of hold at u_link.rise_data[6] in
the layout's own timing where sign-off passes with +0.024 ns; this run
traces that difference.

Run: ``make chip-final-hold`` (flow/chip/final_hold.tcl, added for this
run), on the release run's build with its final layout taken as it
stands. Each mode is one session of the layout tool: the routed database
after every ECO round (10_eco.odb), our own extraction of its wires with
the fast corner's capacitance scale, the mode's SDC with clocks propagated.
The script stops with an error when the link pins or the port registers'
inputs do not number 15 and 30; a copy whose register pattern names
nothing was run once and stopped so ("15 link pins and 16 port register
inputs, against 15 and 30").

Result
------

==========================================  =========  =========  =========
fast corner, ns                             func       shift      bist
==========================================  =========  =========  =========
worst hold, layout's own timing             +0.018     +0.018     +0.018
worst hold, sign-off (slack check)          +0.024     +0.024     +0.024
link port registers (30), layout's own      +0.293 to  +0.257 to  +0.293 to
                                            +0.866     +20.004    +0.866
u_link.rise_data[6] from link_data[6]       +0.709
the same, sign-off                          +0.715
==========================================  =========  =========  =========

Sign-off's figures are read from its per-path slack tables of the same
run. The worst hold endpoint is the same in both and in every mode, u_dec8.u_hist_q.u_mem's
A_BIST_ADDR[0] from u_bist.bist_addr[0] (+0.018 against +0.0235). With
sign-off's own fast-corner parasitics read into the same session in place
of our extraction, rise_data[6] reads +0.707.

Cause of the -0.170 ns
----------------------

The figure was the end of one ECO round, not the finished layout. The chip's
ECO runs its rounds in the order func fast, shift fast, func slow with the
limits, shift slow, func slow, func slow for slew. The first round's hold
repair stopped at -0.170 ns at u_link.rise_data[6] (RSZ-0064, not all
checks met within its 0.05 ns margin), and its summary kept that figure.
The next round, shift mode at the fast corner, began at -0.992 ns at
pb_data_q[76]'s scan input, which link_data[6] feeds in test mode, and
added 218 cells. In the finished database the path from link_data[6] to
rise_data[6] passes load_slew6408, three sg13g2_dlygate4sd3_1 (hold6200 to
hold6202) and hold6325, none of which is in 9_final.odb: 0.76 ns of delay
cells on the pad's net, which the data path to the port register shares
with the scan path. Which round placed each of them was not recorded; the
shift round's repair of that shared net is the one that fits the figures.
The added delay leaves the port registers' setup at the slow corner at
+1.570 ns or more in sign-off's run.

No change to the layout follows: the finished layout's own fast-corner hold
agrees with sign-off's within 6 ps in every mode. The hold margin under
the 0.1 ns repair aim (+0.024 at sign-off) stays open, as the README lists.
