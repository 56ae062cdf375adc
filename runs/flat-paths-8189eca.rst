Flat timing of release 1.0 (8189eca): the ten worst paths
=========================================================

The flat timing check on the release's two sign-off runs passes with setup
+0.053 ns (slow corner) and hold +0.035 ns (fast corner) in the func and
bist modes (Verification, section Flat timing). Its reports keep five paths
of each path group without input pins, so the ten worst paths were read in
a session of their own. It read the same inputs as ``make flat-timing``:
the kit's Liberty of one corner, ``layout/final.v`` and
``parasitics/CORNER.spef`` of the release's sign-off runs of cwd_chip and
cwd_part (the partition's SPEF once for each of u_part0 to u_part3), and
``constraints/cwd_chip.func.sdc``, unchanged since 8189eca. It ran in the
layout tool on three threads, once at the slow and once at the fast corner
(5 s each), with

.. code-block:: tcl

   report_checks -path_delay max -group_path_count 10 -sort_by_slack \
       -fields {slew cap input_pins} -digits 3
   report_checks -path_delay min -group_path_count 10 -sort_by_slack \
       -fields {slew cap input_pins} -digits 3

The worst slacks equal the check's own (setup +0.053 ns, hold +0.035 ns).
The session is not committed. In the tables the clock columns are the
propagated clock latency at the launch and capture pins, the data columns
split the data path into cell arcs (the launch arc included) and wire arcs
(driver pin to input pin), and hold is the endpoint's library hold time.

Setup, func mode, slow corner
-----------------------------

===  ===========================  ===============================================  =====  ======  =======  =====  =====
#    start                        end                                              slack  launch  capture  cells  wires
===  ===========================  ===============================================  =====  ======  =======  =====  =====
1    ``u_dec8.u_hist_i.u_mem``    ``u_bist.dout_q[0][10]``                         0.053  3.173   2.954    7.279  0.218
2    ``u_dec8.u_hist_q.u_mem``    ``u_bist.dout_q[1][9]``                          0.057  3.189   3.046    7.385  0.173
3    ``u_dec8.u_hist_q.u_mem``    ``u_bist.dout_q[1][0]``                          0.092  3.189   3.043    7.260  0.258
4    ``u_dec8.u_hist_q.u_mem``    ``u_bist.dout_q[1][6]``                          0.097  3.189   3.045    7.344  0.171
5    ``u_dec8.u_hist_q.u_mem``    ``u_bist.dout_q[1][8]``                          0.100  3.189   3.015    7.253  0.224
6    ``u_dec8.u_hist_i.u_mem``    ``u_bist.dout_q[0][14]``                         0.123  3.173   3.041    7.315  0.182
7    ``u_dec8.u_hist_i.u_mem``    ``u_bist.dout_q[0][3]``                          0.124  3.173   3.042    7.308  0.190
8    ``u_dec8.u_hist_i.u_mem``    ``u_bist.dout_q[0][9]``                          0.127  3.173   2.947    7.184  0.240
9    ``u_clkrst.u_sync_clk.       ``u_part2/u_cancel_ctrl.acc_first`` (RESET_B,    0.134  3.386   2.893    6.898  0.177
     stage2``                     recovery)
10   ``u_dec8.u_hist_q.u_mem``    ``u_bist.dout_q[1][10]``                         0.134  3.189   3.046    7.208  0.269
===  ===========================  ===============================================  =====  ======  =======  =====  =====

All figures are in ns. Nine of the ten are reads of the decimator's two
history SRAMs into the BIST's compare registers. The SRAM's read takes
5.44 ns of the 8 ns period, and its data then crosses the spine from the
histories (lower left corners at x 748 and 1,123 um) to the compare
registers (x 2,463 to 2,852 um), 1.7 to 2.1 mm, through six or seven
repair buffers, which add 1.50 to 1.71 ns. The wires themselves take 0.17
to 0.27 ns. Each SRAM is clocked 0.13 to 0.23 ns after
its compare register, and the reconvergence pessimism removed (0.32 to
0.34 ns) more than covers it. These paths are dominated by cells: the read
access and the buffers of the long route.

Path 9 is the only one that crosses a partition boundary. The released core
reset leaves the synchroniser at (2,323, 1,958) um and reaches a
controller flop of u_part2 through the test bypass mux, 25 buffers of the
top and 9 of the partition (7.08 ns). The flop's clock arrives 0.493 ns
before the synchroniser's, and the pessimism removed on the common clock
path gives back 0.183 ns, so 0.31 ns of skew across the boundary and the
length of the reset route share the loss.

Hold, func mode, fast corner
----------------------------

===  ==========================================  ===================================================  =====  ======  =======  =====  =====  =====
#    start                                       end                                                  slack  launch  capture  cells  wires  hold
===  ==========================================  ===================================================  =====  ======  =======  =====  =====  =====
1    ``u_bist.bist_addr[4]``                     ``u_capture.u_mem.u_mem/A_BIST_ADDR[4]``             0.035  1.202   1.225    0.291  0.018  0.331
2    ``u_part3/u_cancel[1].weight_i[11]``        ``u_part3/u_cancel[1].u_wgt.u_mem/B_DIN[27]``        0.045  1.181   1.317    0.452  0.013  0.368
3    ``u_part1/u_cancel[1].weight_i[11]``        ``u_part1/u_cancel[1].u_wgt.u_mem/B_DIN[27]``        0.045  1.187   1.330    0.452  0.013  0.368
4    ``u_part0/u_cancel[1].weight_i[11]``        ``u_part0/u_cancel[1].u_wgt.u_mem/B_DIN[27]``        0.045  1.180   1.317    0.452  0.013  0.368
5    ``u_part2/u_cancel[1].weight_i[11]``        ``u_part2/u_cancel[1].u_wgt.u_mem/B_DIN[27]``        0.045  1.175   1.310    0.452  0.013  0.368
6    ``u_dec8.hist_din_i[19]``                   ``u_dec8.u_hist_i.u_mem/A_DIN[22]``                  0.055  1.248   1.290    0.284  0.003  0.314
7    ``u_dec8.hist_din_i[19]``                   ``u_dec8.u_hist_i.u_mem/A_DIN[23]``                  0.056  1.248   1.290    0.284  0.003  0.314
8    ``u_dec8.hist_din_i[19]``                   ``u_dec8.u_hist_i.u_mem/A_DIN[24]``                  0.056  1.248   1.290    0.284  0.004  0.314
9    ``u_dec8.hist_din_i[19]``                   ``u_dec8.u_hist_i.u_mem/A_DIN[25]``                  0.056  1.248   1.290    0.284  0.004  0.314
10   ``u_dec8.hist_din_i[19]``                   ``u_dec8.u_hist_i.u_mem/A_DIN[26]``                  0.056  1.248   1.290    0.284  0.004  0.314
===  ==========================================  ===================================================  =====  ======  =======  =====  =====  =====

No hold path of the ten crosses a partition boundary, and every one ends
on an SRAM input. The SRAM's hold time (0.31 to 0.37 ns) is longer than
the data path behind it (a flop and two or three cells, 0.28 to 0.45 ns),
and the capture clock comes 0.02 to 0.14 ns after the launch clock, so the
macro's hold requirement dominates and wires play no part. The partition's
path, which already holds a delay cell, is the same in all four instances
at +0.045 ns, against the +0.063 ns that the partition's own sign-off run
gives as its worst hold slack. The worst hold paths of the other clocks
follow at +0.111 ns (clk_div5, u_out) and +0.125 ns (link_clk, u_link).

Against the chip's sign-off
---------------------------

Setup path 1 is a path of the top alone, and the chip's own sign-off run
reads it at +0.079 ns. With the clock expanded, both timers take the same
tree, but the flat session puts slightly more load on each clock net for
the late path and slightly less for the early one (``clkbuf_0__00415_/X``:
33.3 and 31.0 fF, against 32.3 fF in both). The SRAM's clock is 28 ps
later, the data 11 ps slower and the compare register's clock 34 ps
earlier, and the pessimism removed is 0.340 instead of 0.291 ns. The
difference was not traced further.

Not read
--------

- The shift and bist modes. The bist mode's figures equal the func mode's
  in the check's summary, and the shift mode has over 2 ns of setup slack.
- Hold at the slow corner (+0.100 ns) and setup at the fast corner
  (+3.502 ns).
- Paths beyond the ten worst, including the worst boundary paths of each
  group, which the check writes to its ``.boundary.rpt`` files.
