Timing with the metal fill on release 1.1 (202c5ce)
===================================================

The chip GDS of release 1.1 carries metal fill on Metal1 to TopMetal2 over
the whole die, the partitions included, while the routed databases, the
flow's SPEF and sign-off's timing know nothing of it. ``make fill-timing``
(scripts of 7728323) was run on the build of release 1.1 rebuilt from a
clean clone, then ``make fill-net`` for one net:

.. code-block:: sh

   make fill-timing FILL_FROM=<release 1.1 build> FILL_TIMING=<own folder> THREADS=4
   make fill-net FILL_FROM=<release 1.1 build> FILL_TIMING=<own folder>

The run took 3.5 minutes and was repeated into a second folder with the
same figures. The GDS stamp check passed, so the fill timed is the one
streamed from these layouts.

Method
------

The fill boxes were read back into the routed databases (``10_eco.odb``)
as fill shapes, and the flow's own extraction was run on them. The
partition was timed with the fill of each of its four instances in its own
coordinates, the top with its own fill and the partitions' timing views, and
the chip flat with each partition instance's own extraction. The fill
shapes were never written back into any layout.

Before that the extraction was shown to count the fill on one net of the
partition, net3022 (rebuffer3022 to rebuffer3025 and rebuffer3026), with the
fill of u_part0. ``make fill-net`` gives its wire and the fill around it:

.. code-block:: text

    layer       wire (um)  edge (um)  beside fill (um)  over fill  under fill
    Metal2            5.9       12.9               0.0       0.0%        0.0%
    Metal3           14.5       30.2               1.6      14.5%       68.9%
    Metal4          980.6     1962.8               0.0      32.2%       70.4%
    Metal5           28.5       58.2               0.0      35.1%        0.0%
    wire capacitance 105.77 fF without fill, 132.46 fF with fill, +26.70 fF (+25.2%)

The capacitances are those of the slow corner (nominal times 1.12), so the
extraction itself gives 94.43 fF and 118.27 fF. The couplings to other nets
are unchanged, and the whole gain is ground capacitance at the net's nodes.
No Metal4 fill stands within 0.5 um of the net's long Metal4 run,
which lies over Metal3 fill for a third of its length and under Metal5
fill for 70%. The gain therefore comes from fill on the layers below and
above, which the earlier estimate left out.

Slacks
------

Worst slack in ns over the func, shift and bist modes. With fill, the
partition's figure is the worst of its four instances' patterns. The chip
with views times the top's nets with fill and the partitions as their
timing views, which hold no fill. The flat run times both.

==============================  ======  =============  ==========  ============  =========
level                           corner  setup without  setup with  hold without  hold with
==============================  ======  =============  ==========  ============  =========
cwd_part                        slow    0.289          0.224       0.189         0.200
cwd_part                        fast    2.089          2.081       0.052         0.055
cwd_chip, partitions as views   slow    0.031          0.026       0.266         0.271
cwd_chip, partitions as views   fast    3.656          3.642       0.043         0.045
cwd_chip flat                   slow    0.031          0.026       0.090         0.102
cwd_chip flat                   fast    3.656          3.642       0.036         0.041
==============================  ======  =============  ==========  ============  =========

The figures without fill repeat the flow's own: 0.289 and 0.052 ns in the
partition's ``10_eco.summary`` and 0.031 and 0.266 ns in the chip's last
ECO round. No slack is negative.

The partition's worst setup path runs from the history SRAM to
``u_hb.operand[0]``. With the fill of u_part1 its last buffer drives
10 fF more and its clock arrives 53 ps later at the SRAM and 58 ps later at
the flop:

.. code-block:: text

    without fill
       0.158    0.996    0.838    8.521 ^ load_slew10144/X (sg13g2_buf_1)
                                  0.289   slack (MET)
    with the fill of u_part1
       0.168    1.057    0.882    8.636 ^ load_slew10144/X (sg13g2_buf_1)
                                  0.224   slack (MET)

The chip's worst setup path, from u_dec8.u_hist_q.u_mem to
``u_bist.dout_q[1][4]``, lies in the top and loses 5 ps. The flat worst hold
path ends at a canceller's weight SRAM (``u_cancel[1].u_wgt.u_mem``) in a
partition. Every worst hold slack rises with fill.

Capacitance
-----------

Total wire capacitance at the slow corner, from the slow SPEF of each
extraction:

===========  =============  ====================  =============  ================
level        without fill   added by fill         clock nets     clock nets added
===========  =============  ====================  =============  ================
cwd_part     375.74 pF      18.96 to 19.11 pF     15.427 pF      +1.415 pF
                            (5.05 to 5.09%)                      (+9.17%)
cwd_chip     492.91 pF      6.69 pF (1.36%)       14.508 pF      +0.350 pF
                                                                 (+2.41%)
===========  =============  ====================  =============  ================

In the partition the median net gains 4.1% with its worst pattern, 5,777
nets gain over 10% and 320 over 20%, and the largest share is 36.8%
(u_hb.partial_i[1][48], 1.94 fF). In the top the median is 0.9% and the
largest share 37.2% (net6297, 4.08 fF).

Largest added capacitance in the partition, worst pattern for each net:

====================  ========  ============  =========  ==========  =====
net                   fill of   without (fF)  with (fF)  added (fF)  share
====================  ========  ============  =========  ==========  =====
net3022               u_part3   105.77        134.17     28.40       26.9%
net3030               u_part2   101.87        128.79     26.91       26.4%
clknet_6_4_0_clk      u_part3   130.53        150.18     19.65       15.1%
net2972               u_part2   118.47        137.14     18.66       15.8%
net3493               u_part0   171.26        189.10     17.84       10.4%
net6411               u_part0   180.47        198.14     17.67       9.8%
clknet_3_1__f_clk     u_part3   112.29        129.41     17.12       15.2%
net8908               u_part3   205.45        222.51     17.06       8.3%
net6019               u_part1   193.87        210.49     16.63       8.6%
net1792               u_part1   179.35        194.18     14.84       8.3%
====================  ========  ============  =========  ==========  =====

The clock nets that gain most are clknet_6_4_0_clk and clknet_3_1__f_clk
above and clknet_leaf_3_clk (+14.32 fF, 14.6%).

Largest added capacitance in the top:

=======  ============  =========  ==========  =====
net      without (fF)  with (fF)  added (fF)  share
=======  ============  =========  ==========  =====
_00436_  204.99        239.24     34.25       16.7%
_00416_  142.97        168.84     25.87       18.1%
net2647  192.58        217.62     25.04       13.0%
net2645  105.15        129.22     24.07       22.9%
_00441_  239.87        263.91     24.05       10.0%
_00440_  194.94        216.54     21.60       11.1%
net2637  109.87        126.02     16.15       14.7%
_00439_  200.17        215.94     15.77       7.9%
_00433_  78.96         94.31      15.35       19.4%
net640   158.13        170.57     12.44       7.9%
=======  ============  =========  ==========  =====

Its clock nets that gain most are clknet_1_0_0__00426_ (+9.56 fF), _00415_
(+7.39 fF) and clknet_3_2__f__00434_ (+4.34 fF).

Not checked
-----------

* Fill is counted as grounded metal, an upper bound for floating fill, and
  with the flow's nominal rules scaled by 1.12 and 0.88, not with
  sign-off's corner rules. Sign-off's own timing still sees no fill.
* Fill on Activ and GatPoly is left out, since the rules model the metals
  alone.
* The slew, capacitance and fanout limits were not checked with fill. The
  buffer of the partition's worst path reaches 1.057 ns, over the 1 ns that
  the layout holds data slews to.
* The partitions' timing views were not made again with fill. The flat run
  covers the partitions' paths instead.
* In the flat runs the outputs of rebuffer292 in the four partitions carry
  no parasitics, as in the flat timing of sign-off's parasitics.
