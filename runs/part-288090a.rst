Partition: first synthesis and placement (288090a)
==================================================

The partition was synthesized, floorplanned, swapped to scan flops, given
its grid and placed at commit 288090a, with two canceller units. One
canceller unit was synthesized alone for its count. Timing is at the slow
corner with 5% derates, 240 ps of setup uncertainty and ideal clocks.

Size
----

The first synthesis is far over the plan's budget:

====================================  ============  ============
figure                                plan          measured
====================================  ============  ============
partition cells                       28,000        51,175
partition registers                   about 4,400   7,041
partition standard-cell area          0.50 mm2      0.761 mm2
canceller unit cells                  about 9,300   15,100
canceller unit registers              about 1,450   1,746
core at 62% (with scan flops)         1.20 mm2      1.785 mm2
====================================  ============  ============

From the synthesis log::

    Note: [FLOW-040] 51175 cells, 7041 of them registers, area 1002572.1;
    the clock of 8.00 ns is met with 0.02 ns to spare
    Note: [FLOW-040] 15100 cells, 1746 of them registers, area 311726.5;
    the clock of 8.00 ns is met with 0.000 ns to spare

The two units hold 30,200 of the cells, and the rest of the partition
20,975, where the plan left about 9,400. The outline derived from these
figures is 1,259.04 x 1,417.50 um of core (1,274.40 x 1,432.62 um of die,
1.83 mm2). Four partitions of that size take 7.30 mm2, more than the 7 mm2
of core that the chip may have, so the plan's sizing rule has to weigh
CANCEL_UNITS against the core limit. The chip's cells at two units come to
about 220,000 (four partitions and the top's planned 15,000), against the
aim of 127,000. With one unit a partition drops by about 15,100 cells and
0.215 mm2 of cells to about 36,000 cells and about 1.24 mm2 of core, near
the planned 1.20 mm2.

Placement
---------

.. image:: part-288090a-place.png
   :width: 400


=======================  ==========  ========================================
figure                   value       note
=======================  ==========  ========================================
setup WNS, func          0.000 ns    worst slack +1.096 ns
setup TNS, func          0.000 ns
setup, shift / bist      +6.092 /    worst slack
                         +1.096 ns
hold, worst              -0.452 ns   SRAM data inputs; TNS -18.0 ns
utilization              62% / 64%   entering placement / placed
trial global route       0           1 gcell edge over its adjusted capacity
                                     by 1 track, with free tracks
=======================  ==========  ========================================

The worst setup paths are the first and second stages of the 16 x 16
products in both canceller units and in the halfband engine, all at
+1.10 to +1.14 ns::

    u_cancel[1].u_mul_even.ii_lo[0]  ->  u_cancel[1].u_mul_even.p_i[32]   1.10
    u_cancel[0].u_mul_odd            ->  u_cancel[0].u_mul_odd.ii_lo[24]  1.13
    u_hb.u_mult_q                    ->  u_hb.u_mult_q.low_q[25]           1.13

No RTL change is needed for placed timing. The hold misses are the SRAMs'
data-input hold time (0.93 ns at the slow corner), for instance
u_cancel[0].weight_i[4] to u_cancel[0].u_wgt.u_mem/B_DIN[20]. They are left
to hold repair after the clock tree.

In the shift mode the worst path is scan_en to the scan enables, which
placement buffered as a constant net under the functional constraints: a
chain of small buffers 9.1 ns deep that still meets the 40 ns test clock.

The early sign-off check (lock, sdc, constrained, exceptions) passed on the
placed DEF, with a design description written for the run, because the
repository has no designs/cwd_part.json yet.

The run took 10 s for synthesis and 10 s for the four layout stages.

Not checked
-----------

Clock tree, routing, parasitics, and hold after repair. The equivalence of
the placed netlist was started but is not part of this record.
