Flat timing of the release 1.2 candidate (b7b61e5): the ten worst paths
=========================================================================

The release 1.2 candidate b7b61e5 layout has the stepped spine, the
partition outline of 1,333.44 x 1,164.24 um and the capture selection at
u_dist. Its flat timing was read from the exported netlists and parasitics
of its sign-off runs of cwd_chip and cwd_part. The partition run exports
the same ``final.def`` as the partition build under the chip. The full
sign-off runs of both levels had not finished when these figures were
taken, and none of their other results were read.

``make flat-timing`` ran with ``FLAT_CHIP_RUN`` and ``FLAT_PART_RUN`` set
to those two runs and a separate ``BUILD``, on four threads (21 s for the six
sessions). The constraints are unchanged since 8189eca. It passes:

======  ======  ============  ============
corner  mode    setup WNS ns  hold WNS ns
======  ======  ============  ============
slow    func    +0.112        +0.158
slow    shift   +4.239        +0.158
slow    bist    +0.112        +0.158
fast    func    +3.785        +0.020
fast    shift   +8.824        +0.020
fast    bist    +3.785        +0.020
======  ======  ============  ============

Both TNS figures are 0.000 in every session. The 41 nets without
parasitics are the ports and pad pins, as in release 1.0. The ten worst
paths were read in a session of the layout tool with the same inputs and
the same commands as the release 1.0 record (Flat timing of release 1.0
(8189eca): the ten worst paths), once at each corner (4 s each), and with
``report_checks -to`` on each of that record's endpoints. The session is
not committed. The columns are as in that record: propagated clock latency
at the launch and capture pins, cell arcs (launch arc included) and wire
arcs of the data path, and the endpoint's library hold time. All figures
are in ns.

Release 1.0 endpoints
---------------------

Every endpoint of the release 1.0 record still exists in the new netlists,
and the worst path to each starts at the same register or SRAM. None was
removed by the partition cuts or the capture change.

Setup, func mode, slow corner:

===  ===========================  ===============================================  =====  ========  ======  =======  =====  =====
#    start                        end                                              1.0    b7b61e5   launch  capture  cells  wires
===  ===========================  ===============================================  =====  ========  ======  =======  =====  =====
1    ``u_dec8.u_hist_i.u_mem``    ``u_bist.dout_q[0][10]``                         0.053  1.273     3.147   3.036    6.307  0.104
2    ``u_dec8.u_hist_q.u_mem``    ``u_bist.dout_q[1][9]``                          0.057  1.882     3.095   3.036    5.871  0.005
3    ``u_dec8.u_hist_q.u_mem``    ``u_bist.dout_q[1][0]``                          0.092  1.946     3.095   3.033    5.788  0.003
4    ``u_dec8.u_hist_q.u_mem``    ``u_bist.dout_q[1][6]``                          0.097  2.003     3.095   3.037    5.758  0.000
5    ``u_dec8.u_hist_q.u_mem``    ``u_bist.dout_q[1][8]``                          0.100  1.874     3.095   3.035    5.877  0.006
6    ``u_dec8.u_hist_i.u_mem``    ``u_bist.dout_q[0][14]``                         0.123  1.724     3.147   3.037    5.943  0.022
7    ``u_dec8.u_hist_i.u_mem``    ``u_bist.dout_q[0][3]``                          0.124  1.345     3.147   3.035    6.293  0.048
8    ``u_dec8.u_hist_i.u_mem``    ``u_bist.dout_q[0][9]``                          0.127  1.815     3.147   3.111    5.938  0.030
9    ``u_clkrst.u_sync_clk.       ``u_part2/u_cancel_ctrl.acc_first`` (RESET_B,    0.134  1.527     3.303   2.926    5.565  0.208
     stage2``                     recovery)
10   ``u_dec8.u_hist_q.u_mem``    ``u_bist.dout_q[1][10]``                         0.134  1.875     3.095   3.032    5.876  0.005
===  ===========================  ===============================================  =====  ========  ======  =======  =====  =====

Hold, func mode, fast corner:

===  ==========================================  ===================================================  =====  ========  ======  =======  =====  =====  =====
#    start                                       end                                                  1.0    b7b61e5   launch  capture  cells  wires  hold
===  ==========================================  ===================================================  =====  ========  ======  =======  =====  =====  =====
1    ``u_bist.bist_addr[4]``                     ``u_capture.u_mem.u_mem/A_BIST_ADDR[4]``             0.035  0.077     1.230   1.269    0.328  0.033  0.344
2    ``u_part3/u_cancel[1].weight_i[11]``        ``u_part3/u_cancel[1].u_wgt.u_mem/B_DIN[27]``        0.045  0.095     1.227   1.382    0.533  0.005  0.366
3    ``u_part1/u_cancel[1].weight_i[11]``        ``u_part1/u_cancel[1].u_wgt.u_mem/B_DIN[27]``        0.045  0.095     1.215   1.369    0.533  0.005  0.366
4    ``u_part0/u_cancel[1].weight_i[11]``        ``u_part0/u_cancel[1].u_wgt.u_mem/B_DIN[27]``        0.045  0.095     1.239   1.396    0.533  0.005  0.366
5    ``u_part2/u_cancel[1].weight_i[11]``        ``u_part2/u_cancel[1].u_wgt.u_mem/B_DIN[27]``        0.045  0.095     1.238   1.395    0.533  0.005  0.366
6    ``u_dec8.hist_din_i[19]``                   ``u_dec8.u_hist_i.u_mem/A_DIN[22]``                  0.055  0.264     1.220   1.272    0.473  0.024  0.281
7    ``u_dec8.hist_din_i[19]``                   ``u_dec8.u_hist_i.u_mem/A_DIN[23]``                  0.056  0.264     1.220   1.272    0.473  0.024  0.281
8    ``u_dec8.hist_din_i[19]``                   ``u_dec8.u_hist_i.u_mem/A_DIN[24]``                  0.056  0.263     1.220   1.272    0.473  0.023  0.281
9    ``u_dec8.hist_din_i[19]``                   ``u_dec8.u_hist_i.u_mem/A_DIN[25]``                  0.056  0.262     1.220   1.272    0.473  0.022  0.281
10   ``u_dec8.hist_din_i[19]``                   ``u_dec8.u_hist_i.u_mem/A_DIN[26]``                  0.056  0.261     1.220   1.272    0.473  0.022  0.281
===  ==========================================  ===================================================  =====  ========  ======  =======  =====  =====  =====

The history reads into the BIST's compare registers gained 1.2 to 1.9 ns.
In the stepped spine the two history SRAMs stand side by side at the west
stretch's north edge (lower left corners at (817, 1,822) and (1,254,
1,822) um), and the 96 compare registers are placed in a band just below
them (x 822 to 1,631 um, y 1,720 to 1,811 um). Each read now passes one or
two buffers where release 1.0 had six or seven across 1.7 to 2.1 mm of
spine. The reset path to u_part2 runs from the synchronizer in the east
stretch at (1,788, 1,637) um through the test bypass mux, 14 buffers of
the top and 7 of the partition (25 and 9 buffers in release 1.0). The hold paths into the SRAMs
gained 0.04 to 0.21 ns. The decimator's write data now passes five buffers
instead of two or three, and the SRAM's hold time at its input is 0.281 ns
(0.314 ns before).

Setup, func mode, slow corner
-----------------------------

===  ==========================================  ===================================================  =====  ======  =======  =====  =====
#    start                                       end                                                  slack  launch  capture  cells  wires
===  ==========================================  ===================================================  =====  ======  =======  =====  =====
1    ``u_part1/u_hist.u_mem``                    ``u_part1/u_hb.operand[4]``                          0.112  3.261   2.879    6.908  0.070
2    ``u_part2/u_hist.u_mem``                    ``u_part2/u_hb.operand[4]``                          0.112  3.304   2.916    6.908  0.070
3    ``u_part3/u_hist.u_mem``                    ``u_part3/u_hb.operand[4]``                          0.112  3.302   2.915    6.908  0.070
4    ``u_part0/u_hist.u_mem``                    ``u_part0/u_hb.operand[4]``                          0.112  3.301   2.913    6.908  0.070
5    ``u_link.rptr[0]``                          ``u_dist.grp_data[58]``                              0.122  3.413   3.001    7.151  0.113
6    ``u_ring.held_addr[13]``                    ``u_regs.cfg_wdata[15]`` (ring_clk to clk,           0.144  n/a     n/a      7.463  0.048
                                                 8 ns max delay)
7    ``u_part0/u_err.error[2]``                  ``u_part0/u_cancel[1].u_mul_even.k1_lo[23]``         0.158  3.358   2.904    7.078  0.049
8    ``u_part1/u_err.error[2]``                  ``u_part1/u_cancel[1].u_mul_even.k1_lo[23]``         0.158  3.319   2.869    7.078  0.049
9    ``u_part2/u_err.error[2]``                  ``u_part2/u_cancel[1].u_mul_even.k1_lo[23]``         0.158  3.361   2.906    7.078  0.049
10   ``u_part3/u_err.error[2]``                  ``u_part3/u_cancel[1].u_mul_even.k1_lo[23]``         0.158  3.359   2.905    7.078  0.049
===  ==========================================  ===================================================  =====  ======  =======  =====  =====

Eight of the ten are paths inside the partition, the same in all four
instances to the picosecond. Paths 1 to 4 read the partition's history SRAM
(5.43 ns) into the halfband's operand register. The register is placed
north of the SRAM at (158, 635) um in the partition, while the read pins
and the repair buffer ``load_slew10553`` are south of it (SRAM lower edge at
y 487.6 um). The net between them is routed 931 um around the SRAM's east
end, so a ``sg13g2_buf_1`` drives 156 fF in 0.83 ns and the 0.99 ns slew at
the register raises its setup time to 0.556 ns. Release 1.1's partition has
the same structure (a ``load_slew`` buffer alone on that D pin), which was
not traced further. Paths 7 to 10 are the canceller's multiplier behind the
error register, 39 cells with 0.05 ns of wire. In both groups the capture
clock comes 0.38 to 0.45 ns before the launch clock, and the pessimism
removed gives back 0.27 to 0.31 ns of it.

Path 5 is the top's worst. The FIFO's read pointer selects the slot that
forms the frame head, and u_dist takes the beat's 128 bits of it into the
spine register. Its 28 cells include 17 buffers and a hold delay cell
(``hold5219``, 0.648 ns) at the D pin, 5.0 ns together, placed in a loop
between x 455 and 807 um of the west stretch. Since 6c29830 the same head
also feeds the capture's 16:1 selection in u_dist. The capture word's own
endpoint (``u_capture.mem_din[29]``) has +0.205 ns.

Path 6 crosses from ring_clk to clk under the 8 ns max delay that ignores
clock latency. It holds four delay cells (2.67 ns), three of them at the
D pin. Hold from ring_clk to clk is a false path, and the only hold path
to that pin (the register's own enable loop) has +1.04 ns at the fast
corner, of which the three cells give 0.72 ns. The flat view would meet
hold there without them. Why the layout's hold repair placed them was not
traced.

No path of the ten crosses a partition boundary. The worst boundary paths
in the check's ``.boundary.rpt`` files are the reset recovery into
``u_part2/u_cancel_ctrl.a_addr[1]`` at +0.968 ns and, for clk data,
``u_capture.read_fetched`` into ``u_part2/u_cfg.req_wdata[13]`` at
+2.320 ns.

Hold, func mode, fast corner
----------------------------

===  ==========================================  ===================================================  =====  ======  =======  =====  =====  ======
#    start                                       end                                                  slack  launch  capture  cells  wires  hold
===  ==========================================  ===================================================  =====  ======  =======  =====  =====  ======
1    ``u_bist.bist_addr[6]``                     ``u_dec8.u_hist_q.u_mem/A_BIST_ADDR[6]``             0.020  1.213   1.254    0.277  0.005  0.331
2    ``u_dec8.hist_addr[2]``                     ``u_dec8.u_hist_i.u_mem/A_ADDR[2]``                  0.030  1.224   1.272    0.316  0.025  0.362
3    ``u_capture.mem_addr[5]``                   ``u_capture.u_mem.u_mem/A_ADDR[5]``                  0.040  1.221   1.269    0.313  0.032  0.356
4    ``u_capture.mem_addr[4]``                   ``u_capture.u_mem.u_mem/A_ADDR[4]``                  0.040  1.223   1.269    0.311  0.042  0.366
5    ``u_capture.mem_addr[7]``                   ``u_capture.u_mem.u_mem/A_ADDR[7]``                  0.047  1.221   1.269    0.306  0.046  0.354
6    ``u_dec8.hist_addr[7]``                     ``u_dec8.u_hist_q.u_mem/A_ADDR[7]``                  0.053  1.221   1.254    0.313  0.008  0.343
7    ``u_part3/u_cancel[0].ref_even[6]``         ``u_part3/u_cancel[0].slice[1][18]`` (SCD)           0.054  1.207   1.446    0.132  0.000  -0.092
8    ``u_part0/u_cancel[0].ref_even[6]``         ``u_part0/u_cancel[0].slice[1][18]`` (SCD)           0.054  1.219   1.460    0.132  0.000  -0.092
9    ``u_part2/u_cancel[0].ref_even[6]``         ``u_part2/u_cancel[0].slice[1][18]`` (SCD)           0.054  1.218   1.459    0.132  0.000  -0.092
10   ``u_part1/u_cancel[0].ref_even[6]``         ``u_part1/u_cancel[0].slice[1][18]`` (SCD)           0.054  1.195   1.432    0.132  0.000  -0.092
===  ==========================================  ===================================================  =====  ======  =======  =====  =====  ======

Paths 1 to 6 end on the address inputs of the three SRAMs of the top, now
stacked in the west stretch. As in release 1.0 the SRAM's hold time (0.33
to 0.37 ns) is longer than the flop and two buffers in front of it (0.28 to
0.32 ns), and wires play no part. The capture clock comes 0.03 to 0.05 ns
after the launch clock, and with the hold uncertainty of 0.05 ns this is
less than the pessimism removed (0.15 to 0.16 ns). Paths 7 to 10
are a scan link inside the partition, a flop's output straight into the
next flop's scan input. The capture flop's clock arrives 0.24 ns after the
launch flop's in all four instances, and the pessimism removed gives back
0.12 ns. The worst hold paths of the other clocks follow at +0.078 ns
(link_clk, u_link), +0.143 ns (clk_div5, u_out) and +0.165 ns (ring_clk,
u_ring). The worst hold path across a partition boundary is
``u_dist.grp_data[72]`` into ``u_part2/u_in.in_grp[72]`` at +0.212 ns.

Against release 1.0 and the chip's own timing
---------------------------------------------

==========================  ===========  =======
flat, func mode             1.0          b7b61e5
==========================  ===========  =======
setup, slow corner          +0.053       +0.112
hold, fast corner           +0.035       +0.020
==========================  ===========  =======

The worst setup path moved from the spine into the partition, and the
worst hold path from the capture SRAM to a history SRAM. The chip's own
sign-off timing checks of this layout, which time cwd_part by its Liberty
views, give +0.243 ns setup and +0.027 ns hold (Core area: three attempts
toward 7 mm2, section Attempt 3). The flat setup figure is lower because
its worst paths lie inside the partition, which those checks do not open.
The 7 ps between the two hold figures was not traced.

Not read
--------

- The shift and bist modes beyond the check's summary above.
- Hold at the slow corner (+0.158 ns, the capture SRAM's address) and
  setup at the fast corner (+3.785 ns, link_clk input ports).
- Paths beyond the ten worst, and the results of the full sign-off runs.
