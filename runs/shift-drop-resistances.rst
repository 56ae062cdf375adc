Shift drop against sign-off's workload drop (2b716ec)
=====================================================

The shift analysis gave the partition about eight times the drop per
milliwatt of sign-off's ir check, so the grid note carried two figures for
one grid. Both were run on the partition's routed database of the release
run of 8189eca: the shift analysis in the functional mode, and then with
the workload of sign-off's release run (its activity file, then its
instance power table), changing one input at a time. The same database and
powers were also solved with OpenROAD's solver, the one that sign-off
runs. The layouts were not changed.

Cause
-----

The shift analysis solved the grid with the layer resistances that the
database holds. The layout flow's wire estimates write the resistance of a
minimum-width signal wire into each layer, and those values stay in every
routed database and are set again in each session of the flow's kit
script:

==========  =====================  =====================
layer       database (ohm)         technology LEF (ohm)
==========  =====================  =====================
Metal1      1.367 per square       0.135 per square
Metal2      0.507 per square       0.103 per square
Metal3      0.309 per square       0.103 per square
Metal4      0.126 per square       0.103 per square
Metal5      0.137 per square       0.103 per square
Via1-Via4   2.0 per cut            20 per cut
TopVia1     0.4 per cut            4.0 per cut
TopVia2     0.22 per cut           2.2 per cut
==========  =====================  =====================

Sign-off sets the technology LEF's values before it solves. At the same
load this alone accounts for a factor of 3.1 on VDD and 3.0 on VSS. The
rest came from comparing different loads: the functional-mode session ran
at the default activity, whose current map gives 2.4 times the drop per
milliwatt of the workload's. The sources are not a cause, since both
solvers feed the partition over the full length of its TopMetal1 pins,
and the remaining 1.24 (VDD) to 1.40 (VSS) is the difference between the
two solvers on identical inputs. The shift analysis builds 73,295
resistors for VDD where sign-off's builds 254,649, because it does not
split the Metal1 rails at every cell pin.

Fix
---

``flow/shift_drop.tcl`` now sets every layer's resistance from the
technology LEF before the grid is solved and lists the values in its
summary. ``flow/check_shift_drop.py`` reads the same LEF (``--tech-lef``)
and fails where a layer is missing from the summary or differs from it.
Its self-tests fail on a summary holding the database's values, on one
without resistances and on a LEF without any.

Comparison
----------

Partition, functional mode, worst static drop at 1.0 times. Rows 1 to 9
are sessions of the shift analysis's script, rows 10 and 11 OpenROAD's
solver on sign-off's database of the same layout.

===  ================================================  =========  ========  ========
row  analysis                                          load (mW)  VDD (mV)  VSS (mV)
===  ================================================  =========  ========  ========
1    shift analysis as it stood, default activity      108.3      8.93      6.94
2    row 1 with the workload's activity file           38.8       1.56      1.66
3    row 1 with the workload's instance powers         45.75      1.58      1.73
4    row 3 fed as FULL or BUMPS sources                45.75      1.58      1.73
5    row 3 with the power spread over cell area        45.75      0.223     0.356
6    row 3 with the LEF's metal resistances only       45.75      0.203     0.225
7    row 3 with the LEF's via resistances only         45.75      1.99      2.20
8    row 3 with the LEF's resistances (2b716ec)        45.75      0.511     0.585
9    row 8 fed at 648 points 50 um apart on the pins   45.75      0.515     0.587
10   OpenROAD's solver, inputs of row 8                45.75      0.411     0.418
11   OpenROAD's solver, the database's resistances     45.75      1.26      1.01
12   sign-off's ir check, release run                  45.75      0.411     0.418
===  ================================================  =========  ========  ========

Row 10 matches sign-off to the reported digit. Per milliwatt on VDD, row 1
gives 0.082 mV, row 3 0.035 mV, row 8 0.011 mV and sign-off 0.009 mV. In
row 2 the analysis's own power comes to 38.8 mW with the workload's
activity against sign-off's 45.75 mW, mostly in the flops (13.1 against
20.2 mW). Row 4 is unchanged because the solver feeds a net over its pins
whatever the source type. Row 9 places sources at about the pitch of the top's
TopVia2 arrays, so full-length pins model the partition's real feed.

From the reports of the release run and of row 8::

    sign-off VDD   Worstcase IR drop: 4.11e-04 V   Number of resistors: 254649
    row 8 VDD      Worstcase IR drop: 5.11e-04 V   Number of resistors: 73295

Scan shift at 1.25 times on the release layouts, ``make shift-drop-part
shift-drop-chip`` before and after the fix:

==================================  ==========================  ==========================
item                                before                      2b716ec
==================================  ==========================  ==========================
partition, VDD / VSS drop           6.80 / 6.19 mV              2.61 / 2.64 mV
top, VDD / VSS drop                 11.75 / 10.71 mV            12.75 / 12.36 mV
sum, VDD / VSS (limit 24 mV)        18.55 / 16.90 mV            15.36 / 15.00 mV
partition, worst element            13.2%, Metal5 landing       23.7%, Metal1 rail
top, worst element                  22.8%, TopMetal1 strap      21.8%, Metal5 landing
==================================  ==========================  ==========================

The top's drop rises by 1.0 and 1.65 mV at 1.25 times because of the
TopVia2 arrays over the partitions' pins, which now carry the kit's 2.2 ohm
a cut. With TopVia2 alone left at the database's value the top gives 9.05
and 8.31 mV at 1.0 times, below the 9.40 and 8.57 mV of the run before the
fix. Scan shift
stays the higher load at both levels (76.4 against 45.75 mW in the
partition), so it still holds the grid at 1.25 times.

Not checked
-----------

- The solver difference of rows 8 and 10 is left standing. The shift load
  was not solved with OpenROAD's solver.
- The 7 mW gap between the analysis's own power and sign-off's for the
  same activity file (row 2) was not followed up.
- The top's workload drop was not compared in the same way, because no
  sign-off run of the chip was at hand.
- ``make chip-drop`` still solves with the database's resistances.
- The technology LEF's values lie above the kit's typical interconnect
  file (Metal1 0.110 and Metal2 to Metal5 0.088 ohm per square, 9 ohm per
  via), so both analyses lean to the pessimistic side. That file was not
  used.
