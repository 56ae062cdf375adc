Power breakdown of release 1.3
==============================

Release 1.3 signs off at 45.63 mW for the partition and 202.55 mW for the
ECO'd chip, on the typical corner (1.20 V, 25 C) with the activity of
sign-off's workload simulations (run part_workload for the partition, run
workload for the chip). This record splits both figures by group of cells,
by unit, by register bank and by SRAM, before any design change. All
figures come from the release 1.3 clean-clone sign-off run of commit
f3c4f6b, which differs from release 1.3's 592548b only in records. They
were made with ``make power-breakdown`` (flow/breakdown.mk) in about two
minutes on four threads::

    make -f Makefile -f flow/breakdown.mk power-breakdown \
      BUILD=/var/cache/tangram-cwd/work/breakdown/build \
      BREAKDOWN_PART_RUN=/var/cache/tangram-cwd-rel14/build/signoff/cwd_part \
      BREAKDOWN_CHIP_RUN=/var/cache/tangram-cwd-rel14/build/signoff/cwd_chip_eco \
      BREAKDOWN_PART_LIB=/var/cache/tangram-cwd-rel14/build/cwd_part/handoff/cwd_part_typ.lib

flow/power_breakdown.tcl reads each level's routed database, its typical
SPEF, the port drives and loads of its functional constraints, and the
run's activity file, which annotates every pin. The clocks of the
constraints are deleted before anything is timed. If they were kept, the
timer would carry the clock through the SRAM output arcs (which are read
as combinational, so that the annotated read data is used) and the
partition would read 47.81 mW. The script writes each cell's internal,
switching and leakage power and every pin's net and activity.
flow/power_breakdown.py traces the clock network, attributes the cells to
units and forms the tables. The timer puts a net's switching power on the
cell that drives it, so the nets that the partition's input ports drive are
not in the partition's figure. The partition's Liberty view carries no
power, and the chip counts each partition at the 45.63 mW of the partition
run, as sign-off does.

Groups
------

The clock network is every buffer, inverter, delay cell and mux from a
clock pad or port to a register, SRAM or partition clock pin, plus the
clock gates (sg13g2_slgcp_1) and the clock nets' switching. Registers are
the flip-flops with their internal power, the clock pin's included, and the
switching of their outputs. The timer's figures at both levels add up to
sign-off's totals to better than 0.0001%, and each group equals sign-off's
own group (clock, sequential, combinational, macro, pad).

=============  ========  =========  =======  =========  =====  =======  =======
group          internal  switching  leakage  partition  share  top own  chip
               mW        mW         mW       mW                mW       mW
=============  ========  =========  =======  =========  =====  =======  =======
clock          3.441     3.725      0.0005   7.167      15.7%  5.519    34.186
registers      18.562    1.133      0.0039   19.699     43.2%  10.589   89.386
combinational  3.291     6.617      0.0050   9.913      21.7%  1.511    41.162
SRAM macros    8.805     0.048      0.0004   8.854      19.4%  0.183    35.598
pads           0         0          0        0          0      2.215    2.215
total                                        45.633            20.017   202.547
sign-off                                     45.633            20.017   202.547
=============  ========  =========  =======  =========  =====  =======  =======

The chip column is the top's own cells plus four times the partition. The
clock network splits as follows.

================================================  =========  =======
part of the clock network                         partition  top own
                                                  mW         mW
================================================  =========  =======
clock buffers, inverters and delay cells          3.396      2.557
clock gates (21 in the partition, none at top)    0.046      0
clock nets, wire capacitance                      1.452      1.309
clock nets, input pins of sinks and buffers       2.273      1.653
================================================  =========  =======

The partition has one clock root (5,614 sinks at 125 MHz). The top has
clk (1,738 sinks), link_clk (1,179 at 50 MHz), ring_clk (167 at 20 MHz)
and clk_div5 (118 at 25 MHz). The clk pad's own power is counted with the
pads.

Units
-----

Registers, SRAMs and clock gates keep hierarchical names and go to their
unit by name. Each unnamed cell is attributed forward, so its power is
split over the named cells that its output reaches first through unnamed
logic, with every load pin taking an equal share and scan inputs (SCD, SCE)
ignored. Cells that reach no named cell (partition outputs, scan paths, the
spine repeaters in front of the partitions) are attributed backward, to the
named cells that drive them, by the same rule. Clock buffers are split over
the units of the clock sinks below them, by sink count. In the partition
the forward rule places 39,127 cells (9.900 mW) and the backward rule 915
(0.013 mW). At the top they place 18,606 (1.173 mW) and 2,816 (0.338 mW).
The flops at the top's own level (pb_data_q, pb_valid_q, grp_ready_q and
the BIST results from the partitions) are listed as spine return registers.

Partition, in mW (each canceller unit includes its weight SRAM):

=================  ========  =========  =============  =====  ======  =====
unit               clock     registers  combinational  SRAM   total   share
=================  ========  =========  =============  =====  ======  =====
u_cancel[0]        1.555     4.389      3.669          3.541  13.153  28.8%
u_cancel[1]        1.619     4.265      3.252          3.525  12.662  27.7%
u_hb               1.381     4.393      2.110          0      7.884   17.3%
u_cfg              0.704     2.048      0.087          0      2.838   6.2%
u_weight           0.497     1.423      0.394          0      2.314   5.1%
u_hist             0.009     0          0.027          1.788  1.824   4.0%
u_err              0.455     0.871      0.095          0      1.421   3.1%
u_bist             0.349     0.830      0.074          0      1.253   2.7%
u_in               0.319     0.670      0.155          0      1.144   2.5%
u_cancel_ctrl      0.236     0.697      0.049          0      0.982   2.2%
u_ctrl             0.044     0.113      0              0      0.158   0.3%
total              7.167     19.699     9.913          8.854  45.633
=================  ========  =========  =============  =====  ======  =====

Top, in mW (its own 20.017 mW, then the chip):

=======================  ========  =========  =============  ======  =====  =======  =====
unit                     clock     registers  combinational  SRAM    pads   total    share
=======================  ========  =========  =============  ======  =====  =======  =====
u_dec8                   1.337     2.809      0.250          0.183   0      4.578    22.9%
u_link                   1.221     2.216      0.638          0       0      4.075    20.4%
u_pads                   0.007     0          0.126          0       2.215  2.348    11.7%
u_dist                   0.502     0.878      0.438          0       0      1.818    9.1%
u_sum                    0.608     1.177      0.016          0       0      1.800    9.0%
u_regs                   0.381     0.876      0              0       0      1.257    6.3%
u_bist                   0.348     0.795      0.006          0       0      1.149    5.7%
spine return registers   0.386     0.720      0.004          0       0      1.110    5.5%
u_capture                0.253     0.537      0.021          0       0      0.812    4.1%
u_ring                   0.197     0.346      0              0       0      0.544    2.7%
u_out                    0.118     0.126      0.005          0       0      0.249    1.2%
clock to the partitions  0.117     0          0              0       0      0.117    0.6%
u_clkrst                 0.030     0.076      0.006          0       0      0.112    0.6%
u_bist_start             0.013     0.032      0              0       0      0.046    0.2%
4 x cwd_part             28.667    78.797     39.651         35.415  0      182.530
chip                     34.186    89.386     41.162         35.598  2.215  202.547
=======================  ========  =========  =============  ======  =====  =======  =====

Register banks
--------------

A bank is a register name without its bit indices. Its load duty is the
Q pin's toggle rate per cycle of its own clock, as the mean over its bits
and for its busiest bit. This is a lower bound, because a load that
rewrites the same value does not toggle, and the busiest bit bounds the
bank's own duty from below. The clock duty is the CLK pin's activity over
its clock root's. A bank is served by a clock gate when its clock net comes
from an sg13g2_slgcp_1 through the tree, by an enable multiplexer when
synthesis named it ``$_DFFE_``, and by neither (free-running) for
``$_DFF_``. Some free-running banks load in the logic in front of them
(``u_link.slot`` is a masked write). Every bank of both levels is in
runs/power-breakdown-1.3-banks.tsv, which was generated by the same
``make power-breakdown`` (its banks.tsv, copied).

=============  ===================  ===============  ====================
service        partition bits       partition mW     top bits, mW
=============  ===================  ===============  ====================
free-running   1,717                11.483           1,763, 4.710
enable mux     1,336                6.694            1,429, 5.879
clock gate     2,530                1.522            none
=============  ===================  ===============  ====================

In the partition, 838 bits that are clocked every cycle but whose busiest
bit toggles in under 1% of cycles draw 4.333 mW (9.5%). At the top, 1,377
such bits draw 5.711 mW (28.5% of its own cells). A flip-flop clocked
every cycle costs about 5.4 uW without any load. A gated flip-flop still
draws internal power when its D pin toggles: ``u_hb.held`` (clock duty
0.005) draws 0.249 mW because its D pins follow the accumulator.

The partition's 40 largest banks:

================================  ====  =====  =========  ===========  ==========  ============
bank                              bits  mW     load duty  busiest bit  clock duty  service
================================  ====  =====  =========  ===========  ==========  ============
``u_cfg.weight``                  128   0.692  0.000      0.000        1.000       enable mux
``u_cfg.weights``                 128   0.690  0.000      0.000        1.000       enable mux
``u_bist.dout_q``                 96    0.532  0.000      0.000        1.000       enable mux
``u_in.in_grp``                   128   0.530  0.008      0.012        1.000       enable mux
``u_hb.term``                     77    0.433  0.088      0.197        1.000       free-running
``u_err.errors``                  96    0.393  0.002      0.003        1.000       enable mux
``u_hb.acc_i``                    50    0.289  0.201      0.327        0.668       clock gate
``u_cfg.req_wdata``               32    0.288  0.500      0.504        1.000       free-running
``u_cancel[0].read_a``            32    0.269  0.310      0.334        1.000       free-running
``u_hb.acc_q``                    50    0.266  0.201      0.328        0.668       clock gate
``u_cancel[0].step_q``            35    0.263  0.294      0.334        1.000       free-running
``u_cancel[0].step_i``            35    0.260  0.297      0.337        1.000       free-running
``u_cancel[1].step_i``            35    0.254  0.268      0.299        1.000       free-running
``u_cancel[1].step_q``            35    0.252  0.268      0.296        1.000       free-running
``u_hb.held``                     160   0.249  0.002      0.003        0.005       clock gate
``u_hb.u_mult_q.p``               33    0.248  0.362      0.461        1.000       free-running
``u_hb.u_mult_i.p``               33    0.246  0.363      0.461        1.000       free-running
``u_cancel[1].read_a``            32    0.234  0.277      0.291        1.000       free-running
``u_hb.operand``                  32    0.228  0.290      0.340        1.000       free-running
``u_cancel[0].read_a_last``       32    0.221  0.310      0.334        1.000       free-running
``u_cancel[1].read_a_last``       32    0.211  0.277      0.291        1.000       free-running
``u_cancel[0].ref_even``          32    0.206  0.218      0.258        1.000       free-running
``u_cancel[0].ref_odd``           32    0.203  0.217      0.257        1.000       free-running
``u_cancel[1].ref_even``          32    0.202  0.192      0.226        1.000       free-running
``u_cancel[1].ref_odd``           32    0.201  0.191      0.225        1.000       free-running
``u_weight.value``                33    0.196  0.144      0.160        1.000       free-running
``u_hb.u_mult_i.high_q``          25    0.192  0.371      0.461        1.000       free-running
``u_hb.u_mult_q.high_q``          25    0.192  0.371      0.461        1.000       free-running
``u_cancel[0].sum_q``             38    0.189  0.077      0.109        1.000       enable mux
``u_cancel[0].sum_i``             38    0.188  0.077      0.111        1.000       enable mux
``u_cancel[1].sum_q``             38    0.183  0.066      0.097        1.000       enable mux
``u_cancel[1].sum_i``             38    0.182  0.066      0.095        1.000       enable mux
``u_cfg.cfg_rdata``               32    0.179  0.000      0.000        1.000       enable mux
``u_cancel[0].u_mul_odd.k1_lo``   25    0.176  0.217      0.223        1.000       free-running
``u_cancel[0].u_mul_odd.k3_hi``   25    0.176  0.206      0.222        1.000       free-running
``u_cancel[1].u_mul_odd.k1_hi``   25    0.174  0.180      0.193        1.000       free-running
``u_cancel[0].u_mul_odd.k1_hi``   25    0.173  0.205      0.226        1.000       free-running
``u_hb.u_mult_q.low_q``           24    0.172  0.317      0.351        1.000       free-running
``u_cancel[1].read_b``            32    0.172  0.086      0.098        1.000       free-running
``u_cancel[0].u_mul_even.k3_hi``  25    0.172  0.206      0.220        1.000       free-running
================================  ====  =====  =========  ===========  ==========  ============

The reference slices (``u_cancel[k].slice``, 768 bits each) are gated and
draw 0.065 mW per unit. The top's largest banks are ``u_link.slot``
(1,104 bits, 1.860 mW, busiest bit 0.024 of link_clk cycles,
free-running), ``u_sum.held`` (144 bits, 0.592 mW, 0.003, enable mux),
``pb_data_q`` (144 bits, 0.591 mW, 0.003, free-running),
``u_dist.grp_data`` (128 bits, 0.566 mW, 0.051, enable mux) and
``u_bist.dout_q`` (96 bits, 0.516 mW, no load, enable mux).

SRAMs
-----

Duties are the share of time each pin is high. The enables are registered,
so the share of time is the share of cycles. Accesses a frame are the
duties times the cycles between frames (50.52 in the partition bench,
51.87 in the chip workload). The function's needs follow from the RTL
schedules, which the specification states (Tangram-CWD specification,
sections Schedules, Memories, Canceller schedule and Halfband memory load):
u_hist takes 30 writes and 120 reads a four-frame schedule (150 accesses,
as the halfband unit bench measured). Each weight SRAM takes 48 high-half
reads on each port in the filter pass, and in the update pass 96 reads on
port A and 96 writes on port B (144 accesses a port). Each decimator
history takes 256 reads and 8 writes a beam output, one output every 32
frames. The capture takes one write a frame only while it is armed.

================================  ====  =====  =====  =====  ===============  ===============  =========  ========
SRAM                              port  MEN    REN    WEN    reads a frame    writes a frame   sign-off   exclusive
                                                             (need)           (need)           mW         clock mW
================================  ====  =====  =====  =====  ===============  ===============  =========  ========
u_cancel[0].u_wgt.u_mem           A     0.718  0.713  0.006  36.0 (36)        0.3 (0)          3.541      2.343
u_cancel[0].u_wgt.u_mem           B     0.713  0.238  0.475  12.0 (12)        24.0 (24)                   2.760
u_cancel[1].u_wgt.u_mem           A     0.718  0.713  0.006  36.0 (36)        0.3 (0)          3.525      2.343
u_cancel[1].u_wgt.u_mem           B     0.713  0.238  0.475  12.0 (12)        24.0 (24)                   2.760
u_hist.u_mem                      A     0.748  0.594  0.154  30.0 (30)        7.8 (7.5)        1.788      2.575
top u_dec8.u_hist_i.u_mem         A     0.161  0.150  0.011  7.8 (8)          0.6 (0.25)       0.091      0.534
top u_dec8.u_hist_q.u_mem         A     0.161  0.150  0.011  7.8 (8)          0.6 (0.25)       0.092      0.534
top u_capture.u_mem.u_mem         A     0      0      0      0 (0, unarmed)   0 (0, unarmed)   0.0002     0
================================  ====  =====  =====  =====  ===============  ===============  =========  ========

Every SRAM is accessed as often as the function needs. The extra writes are
the clearing pass after reset (256 words a run). The decimator made 26
outputs in the run's 856 frames, which gives its 7.8 reads a frame. MEN
equals REN plus WEN on every port, as the RTL makes the read and write
enables exclusive.

The SRAM figures are estimates. The kit has Liberty views of all three
macros at every corner, so none rests on an abstract or a typical-only
view, but the Liberty gives each clock pin a fixed energy per cycle for
each state of MEN, WEN and REN (26.0 pJ for a read and 33.4 pJ for a write
on a 2P port), and the timer weights the states with the product of the
three duties as if they were independent. It thus counts a read cycle of
port A at 0.718 x 0.994 x 0.713 instead of 0.713. The last column weights
the same energies with the exclusive enables of the RTL. On that count each
weight SRAM's clock pins draw 1.66 mW more than sign-off's figure, u_hist
0.83 mW more and each decimator history 0.44 mW more. That is about 4.15 mW
more a partition (45.63 to about 49.8 mW) and 17.5 mW more for the chip
(about 220 mW). The other pins' conditions have the same fault but were not
corrected. The chip's IR drop of 0.597% (limit 1%) would scale to about
0.65%.

Multiplier and adder operands
-----------------------------

The activity gives each pin's average toggle rate, not the cycles in which
it toggles. Each operand bank's rate is therefore compared with the duty
of the registers that take its datapath's result, and since a bit toggles
at most once a cycle, the rate above that duty must fall in cycles whose
result is not taken. That lower bound is zero for every operand bank
except the update steps.

=================================  ====  ======  ==========================  =====  =======
operand bank                       bits  Q rate  taken by                    duty   outside
=================================  ====  ======  ==========================  =====  =======
``u_cancel[0].read_a``             32    0.310   use_weight + weight_load    0.476  0
``u_cancel[0].read_b``             32    0.091   use_weight                  0.238  0
``u_cancel[0].ref_even``           32    0.218   acc_en + weight_load        0.476  0
``u_cancel[0].ref_odd``            32    0.217   acc_en + weight_load        0.476  0
``u_cancel[0].u_mul_even.k*``      148   0.210   acc_en + weight_load        0.476  0
``u_cancel[0].u_mul_odd.k*``       148   0.210   acc_en + weight_load        0.476  0
``u_cancel[0].step_i, step_q``     70    0.296   weight_load                 0.238  0.058
``u_cancel[1].read_a``             32    0.277   use_weight + weight_load    0.476  0
``u_cancel[1].read_b``             32    0.086   use_weight                  0.238  0
``u_cancel[1].ref_even``           32    0.192   acc_en + weight_load        0.476  0
``u_cancel[1].ref_odd``            32    0.191   acc_en + weight_load        0.476  0
``u_cancel[1].u_mul_even.k*``      148   0.185   acc_en + weight_load        0.476  0
``u_cancel[1].u_mul_odd.k*``       148   0.185   acc_en + weight_load        0.476  0
``u_cancel[1].step_i, step_q``     70    0.268   weight_load                 0.238  0.030
``u_hb.operand``                   32    0.290   term_valid[4]               0.668  0
``u_hb.operand_coef``              17    0.343   term_valid[4]               0.668  0
``u_hb.u_mult_i, u_mult_q``        164   0.352   term_valid[4]               0.668  0
``u_weight.mult_x, mult_w``        32    0.186   tag_valid[1]                0.356  0
``u_weight.u_mult``                48    0.139   tag_valid[1]                0.356  0
``u_weight.value``                 33    0.144   value_valid                 0.198  0
=================================  ====  ======  ==========================  =====  =======

The step registers load the filter pass's products, which no weight_load
takes. The logic between each datapath's banks and its next registers
(the multipliers, the accumulators and the weight adders) draws the
following. If its toggles fell evenly over the cycles, the part outside
the taken cycles would be the last column. They do not fall evenly, so
this is no bound. For the canceller it is likely high, because its RTL
already zeroes the multiplier's first operand outside the filter and
update slots, and read_a's update-pass reads reach only those AND gates
and the weight adder.

================  =====  ========  ==========  ===========
datapath          cells  logic mW  taken duty  outside mW
================  =====  ========  ==========  ===========
canceller unit 0  11133  3.303     0.476       1.731
canceller unit 1  10971  2.893     0.476       1.516
halfbands         3598   1.416     0.668       0.470
group weights     1845   0.296     0.356       0.191
================  =====  ========  ==========  ===========

The operand and stage registers themselves are free-running and draw
their own power every cycle (3.62 mW of free-running banks in u_cancel[0],
3.52 mW in u_cancel[1], 2.27 mW in u_hb, 0.96 mW in u_weight).

Spine inputs
------------

In the chip workload the distributor loads the group bus once a beat, four
beats a frame, so every partition's grp_data pins toggle 0.039 times a
cycle per bit, ref_data 0.008 and cfg_wdata never. The partition bench
drives grp_data, ref_data, cfg_wdata, cfg_addr and cfg_write with new
random values every cycle, 0.500 toggles a cycle per bit. The share of the
partition's figure that comes from this was measured by holding these 196
ports still in two further timer sessions, first with the cells and
register D pins right behind them (1,706 pins of port buffers, hold
buffers, the enable multiplexers of u_in and the D pins of u_in and of
u_cfg's port registers), then also with the Q side and cone of the 36
free-running registers that copy them every cycle (``u_cfg.req_wdata``,
``req_addr``, ``req_write``).

==============================================================  ======
case                                                            mW
==============================================================  ======
partition as signed off                                         45.633
first stage behind the inputs held still                        45.353
and the free-running copies with their cone held still          45.205
share of the first stage                                        0.280
share of the copies                                             0.148
port nets' switching, outside the partition's figure            0.085
==============================================================  ======

The bench's input toggling thus accounts for 0.43 mW (0.9%) of the
45.63 mW. No design change removes the first stage's 0.28 mW from the
partition's own figure, since the bench sets it. Loading the port copies
with cfg_valid would remove the other 0.15 mW from the partition's figure
but gains nothing in the chip, where cfg_wdata is still. At the chip's
input rate the first stage would draw about 0.02 mW, so each partition in
the chip draws about 0.4 mW less than the 45.63 mW that the chip counts for
it, on this account alone.

Estimates and what was not checked
----------------------------------

* Glitch power is left out, because sign-off's activity comes from a
  simulation without cell delays. The multipliers are where it would matter
  most.
* The four partitions at the chip level carry the partition bench's figure,
  not the chip workload's. Only their pins are seen in the chip's activity,
  so no other difference between the two workloads was measured.
* The SRAM figures rest on the kit's per-state energies and are estimates
  either way. The correction for exclusive enables covers the clock pins
  only and was not compared with the datasheet.
* Load duties are lower bounds, clock duties are averages over the run, and
  the operand analysis has only averages to go on.
* Attribution splits by load pin and by clock sink count, not by
  capacitance. Another rule (fan-in registers first) would move power
  between neighbouring units such as u_cancel_ctrl and u_cancel[k].
* The constraints were read from commit fcd8141, whose constraints/ equals
  f3c4f6b's. The partition's timing view is the release build's hand-off
  view.
