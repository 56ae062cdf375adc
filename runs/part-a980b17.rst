Partition: placement and scan stitch after the RTL's area cuts (a980b17)
========================================================================

The partition was run again from synthesis to the stitched placement at
commit a980b17, after the group weighting, the halfbands and the canceller's
error stage had been cut down and the products built from three real
multiplications. Timing is at the slow corner with 5% derates, 240 ps of
setup uncertainty and ideal clocks. The flow took 29 s, synthesis included.

Size
----

====================================  ============  ============  ============
figure                                plan          288090a       a980b17
====================================  ============  ============  ============
partition cells                       28,000        51,175        43,468
partition registers                   about 4,400   7,041         5,796
partition standard-cell area          0.50 mm2      0.761 mm2     0.643 mm2
canceller unit cells                  about 9,300   15,100        13,293
canceller unit registers              about 1,450   1,746         1,434
core at 62% (with scan flops)         1.20 mm2      1.785 mm2     1.564 mm2
core (width x height, um)             1,030 x       1,259.04 x    1,178.88 x
                                      1,160         1,417.50      1,326.78
====================================  ============  ============  ============

The die is 1,194.24 x 1,341.90 um (1.60 mm2). With the chip's column
channel, spine and east column around four of them the core comes to about
2,689 x 2,914 um (7.8 mm2), over the 7 mm2 limit, which holds while a
partition stays under about 1.45 mm2. The partition is still 55% over its
planned cells and 1.30 times its planned core, so the sizing rule of the
plan's budgets remains open.

Placement and stitch
--------------------

=======================  ==========  ==========  ===============================
figure                   placed      stitched    note
=======================  ==========  ==========  ===============================
setup WNS, func          0.000 ns    0.000 ns    worst slack +0.614 / +0.525 ns
setup, shift / bist                  +10.04 /
                                     +0.525 ns
hold, worst              -0.467 ns   -0.466 ns   SRAM data inputs; TNS -17.3 ns
utilization              64%         64%         62% entering placement
trial global route                   0           1 gcell edge 1 track over, with
                                                 free tracks
=======================  ==========  ==========  ===============================

The stitch stage made two segments of 2,898 flops each, all on the rising
edge, so no lock-up latch was needed. The worst setup paths after the
stitch::

    u_cancel_ctrl.error_group[0] -> u_err.error[31]              +0.52
    u_err.error[20]                                              +0.56
    u_cancel[0].u_mul_odd.k1_lo[22]  (first product stage)       +0.57
    u_weight.value[31]                                           +0.58
    u_cancel[0].sum_i[34]                                        +0.59

The error stage's group select into the error register now binds, ahead of
the product stages. Everything meets, so no RTL change is asked for.

Checks on the stitched layout:

* The early sign-off check passed lock, sdc, constrained and exceptions.
* The stitched netlist proved equal to the RTL in 16 s (scan_en held at 0,
  scan_out left out). A copy with one nand2 changed to a nor2 failed
  (exit 1), as it must.

Not checked
-----------

Clock tree, routing, parasitics and hold after repair belong to the back
end's stages and their own records.
