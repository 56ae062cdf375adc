Chip layout of 4210fb8 and the closing slew round of 4dd2ba0
============================================================

The BIST start fix of 4210fb8 changed the top's RTL (u_bist_start, four
more registers), so the chip was laid out again from synthesis in the
project's build with the flow as it stood (8 threads). Synthesis gave 17,183
cells and 3,226 flops. The ECO rounds ran as before, and the sign-off
command's timing checks were run on the result (``--only
slack,clocks,electrical,constrained,crossings,equiv,rtl``).

Setup, hold, clocks, constrained, crossings, equiv and rtl passed. The
electrical check failed on one pin in every mode at the slow corner::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_dec8.u_hist_i.u_mem/A_MEN 0.6153 ns (at most 0.5952)

Cause
-----

The net is driven by ``rebuffer1786`` (sg13g2_buf_4) at (1321, 1820) um
and loads both history SRAMs' A_MEN, the nearer 60 um away and u_hist_i's
370 um away, with 0.242 pF of wire. It has 3.8 ns of setup slack. The buffer
came from the setup repair of the last functional round, which does not
hold the limits' margin, and the flow's own extraction of the finished
layout already read 0.6435 ns at the pin. A repair of every limit in that
round had once buffered 668 nets and cost 0.2 ns on the SRAM reads.

Fix
---

A closing ECO round (``func:slow+slew``) repairs no setup. It gives the
driver of any top SRAM input over nine tenths of the SRAM's 0.5952 ns
limit the strongest buffer or inverter of its kind, and repairs hold as
every round does. On this layout it changed one cell::

    eco: u_dec8.u_hist_i.u_mem/A_MEN at 0.643522 ns, rebuffer1786 sg13g2_buf_4 to sg13g2_buf_16

=========================  ================  ================
sign-off timing checks     4210fb8           4dd2ba0
=========================  ================  ================
setup, worst mode          +0.091 ns         +0.091 ns
hold, worst mode, corner   +0.049 ns         +0.049 ns
electrical                 25 of 28, fail    28 of 28, pass
clocks, constrained        pass              pass
=========================  ================  ================

The project's own checks that need no sign-off output passed on this
layout in the project's build: bist-gate (15 of 15 SRAMs, BIST_CTRL done at
S+10,255 as specified), equiv-chip, gate-chip, scan-shift (8 chains),
reset-x, bist-start and floorplan-check. DRC was not part of these runs.
