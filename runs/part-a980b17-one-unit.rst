Partition with one canceller unit (a980b17, sizing trial)
=========================================================

The plan's budgets set CANCEL_UNITS, within 1 to 3, to come nearest 127,000
placed cells with the core within 7 mm2. At a980b17 two units give a
partition of 43,468 cells and a chip core of about 7.8 mm2, so the flow was
run once more on a copy of a980b17 whose package sets CANCEL_UNITS to 1.
Nothing else changed.

=======================================  ==============  ==============
figure                                   two units       one unit
=======================================  ==============  ==============
partition cells                          43,468          28,860
partition registers                      5,796           4,322
SRAMs in the partition                   3               2
core at 62% (um)                         1,178.88 x      966.72 x
                                         1,326.78        1,088.64
die (um)                                 1,194.24 x      982.08 x
                                         1,341.90        1,103.76
chip core with four partitions, about    2,689 x 2,914   2,265 x 2,438
                                         (7.8 mm2)       (5.5 mm2)
stitched setup worst slack, func         +0.525 ns       +0.629 ns
hold worst (before repair)               -0.466 ns       -0.473 ns
trial global route                       0               0
=======================================  ==============  ==============

The chip core is estimated as the chip's floorplan derives it: two
partition widths, the 40 um column channel and the 260 um east column
across, two partition heights and the 230 um spine up. With one unit the
four partitions hold about 115,000 cells, and with the top's planned 15,000
the chip comes to about 130,000, near the aim of 127,000. With two units it
comes to about 189,000 and the core is over 7 mm2. One unit leaves 11 SRAMs
on the chip, where the exit criteria name 15.

The narrower outline leaves 218.5 um of the spine edge west of the weight
SRAM for the 281 ports (bist_fail has one bit fewer with one unit), too
little at two tracks apart (268.8 um). The floorplan script stopped there
with "281 ports need 268.8 um, the spine edge has 218.5 um", and now falls
back to a pin on every Metal4 track (0.48 um), which spans 134.4 um.

Not decided here
----------------

The choice of CANCEL_UNITS, and whether the chip's 15 SRAMs or its 7 mm2
core gives way, is the plan's. This trial only gives the figures.
