Verification
============

Two short checks of the project's own cover targets that the sign-off command
does not measure. Both run from make and end with a line that reads PASS or
FAIL, and both exit non-zero on a miss.

Floorplan and scan targets
--------------------------

``flow/check_floorplan.py`` reads the DEF that a level's stage wrote, the
technology, cell, pad and SRAM LEF files of the kit, the partition's
abstract, and the flow's own settings (the Makefile's utilization, the
scan twins and any ``set_routing_layers`` of the level's scripts). It needs
no tool beyond Python. Each item prints one line with its verdict, the figure
and the target, and a summary follows.

Partition items:

==========================  ==============================================================
item                        target
==========================  ==============================================================
utilization setting         the Makefile's UTILIZATION is 62
utilization at placement    standard-cell and SRAM area over core area of the netlist
                            that enters placement (the grid stage's DEF): 62% within
                            0.5 points
port side                   every signal port on the south (spine) edge
SRAMs                       u_hist and one u_cancel[k].u_wgt for each of CANCEL_UNITS
orientation                 each SRAM's pin edge faces the logic
routing layers              no signal or clock routing above Metal5
scan flops                  every flop is one of the scan twins of the scan stage
strap directions            Metal5 horizontal, TopMetal1 vertical, no other strap layer
SRAM supply Via4            a Via4 wherever a Metal5 strap crosses a VDD!, VDDARRAY! or
                            VSS! bar of its own net, and at least one on every such pin
scan chains                 two segments, scan_in[i] to scan_out[i], through every flop
==========================  ==============================================================

Chip items:

==========================  ==============================================================
item                        target
==========================  ==============================================================
core area                   at most 7 mm2
die aspect                  longer side at most 1.10 times the shorter
keep-out cells              no cell or macro in the core's northeast 250 x 250 um
keep-out routing            Metal1 to Metal5 obstructions over the whole keep-out, and no
                            supply wire of those layers in it
pin sides                   each pin on the side that the Chip pins table of the interface
                            gives
supply pads                 VDD and VSS: one a side within 10% of the side's length from
                            its middle, and a second pair on the south. IOVDD and IOVSS:
                            one a side.
partitions                  u_part0 and u_part1 upright in the north row, u_part2 and
                            u_part3 mirrored (MX) in the south row
channels                    at most 50 um between the partition columns, unless an SRAM
                            lies in the channel
top SRAMs                   u_capture, u_dec8.u_hist_i and u_dec8.u_hist_q, pin edges
                            toward the logic
partition abstract          the abstract has the placed partition's outline
SRAM count                  15, the top's own and four times the partition DEF's
routing layers              signal routing up to TopMetal2
strap directions            Metal5 and TopMetal2 horizontal, TopMetal1 vertical
SRAM supply Via4            as in the partition, for the top's SRAMs
scan flops, scan chains     as in the partition, with eight chains from link_data[7:0]
                            to out_data[7:0]
==========================  ==============================================================

The core is the bounding box of the rows. The pin edge of an SRAM faces the
logic when the 10 um in front of it lies inside the core and off every
other macro. A pin's side is the die edge nearest to it. Strap segments
that lie wholly outside the core join the pads to the core ring and are
counted but not judged. The tolerance on the partition's utilization covers
the rounding of the outline to whole sites and rows, which lowers the figure
by less than 0.2 points. At the chip the top's own utilization (its cells
and SRAMs over the core less the partitions and the keep-out), the flat
figure of both levels, and the figure with the partitions counted as
macros are recorded without a bound, since sign-off's own utilisation_pct
counts the partitions as macros.

Running it
^^^^^^^^^^

``make floorplan-check`` checks both levels and writes
``build/checks/floorplan_part.txt`` and ``floorplan_chip.txt``.
``make floorplan-check-part`` and ``floorplan-check-chip`` check one level.
By hand:

.. code-block:: sh

   python3 flow/check_floorplan.py --level part
   python3 flow/check_floorplan.py --level chip --stage floorplan

``--stage`` names the last stage that has run (floorplan, scan, grid, place
or stitch, place by default), and the DEF of that stage is checked. Items
that need a later stage print ``NOT CHECKED`` with the stage that has not
run, and do not fail. Every item of a stage that has run must be made: a
missing DEF, LEF or document section, or a line that cannot be read, fails
the item with ``cannot check``. The scan chains are read from the stitch
stage's DEF (``5_stitch.def``, or ``--stitched``). When that file exists and
the chains are not stitched, the item fails. When it is absent and the stage
named is earlier, the item is not checked. ``--def``, ``--part-def`` and
``--part-lef`` take other inputs, which the self-test uses.

``make floorplan-check-selftest`` runs ``tests/test_check_floorplan.py``. Its
bad chip layout (``tests/cases/floorplan_bad.def``) has out_clk on the west
side, u_part2 upright, a vertical Metal5 strap and a flop in the keep-out,
and the test expects those four items to fail. The good layout of the same
size passes every item but the chains, which are not checked, and a missing
layout, or a missing stitched layout at the stitch stage, fails.

Not covered
^^^^^^^^^^^

- Chain balance, lock-up latches and chain ends on synchronizers are not
  checked. The chain trace follows buffers, inverters, pads and partitions,
  takes input A1 of a clock or test multiplexer, and stops at any other
  cell with more than one input.
- At the chip the partition's outline is read from its abstract, so a chip
  placed with an older abstract shows as a wrong channel width, not as a
  stale input.
- Routing layers are read from the flow's settings. Signal wires in the DEF
  are judged only once a routed DEF is checked.
- The SRAM supply check counts vias at crossings and does not judge their
  size or cut count.

Keep-out in the chip GDS
------------------------

The floorplan check judges the keep-out by the DEF's blockages and cells.
``flow/check_keepout.py`` judges the final chip GDS as the stream step
wrote it, with the cells' own layouts, the fill, the supply straps and the
pins. The keep-out is derived, not read: it is the northeast 250 x 250 um
of the core, and the core is the bounding box of the rows of the DEF that
the GDS was streamed from. The floorplan's outline file beside that DEF
(``floorplan_outline.tcl``) must give the same core and keep-out, so a
floorplan that moves the keep-out fails too. The layer numbers are taken
from the kit's LEF/DEF layer map.

==============  ===========================================================
item            target
==============  ===========================================================
outline         core and keep-out of the outline file equal the rows' core
                and its northeast 250 um, within 1 nm
GDS             one top cell, named as the DEF's design, whose extent is
                the DEF's die
metal shapes    no shape or text of Metal1 to Metal5 (layers 8, 10, 30, 50
                and 67, every datatype) in the keep-out's interior, with the
                hierarchy flattened
cell instances  no instance of the top cell overlaps the keep-out's
                interior, except cells that hold only TopMetal1, TopVia2 and
                TopMetal2 (the vias of the straps that cross it)
==============  ===========================================================

The check prints the square, one line for each metal layer and datatype
with its shapes as stored, those within 20 um of the keep-out and those
inside it, then the strap vias and the first 20 shapes and cells inside.
A missing GDS, DEF, outline, cell LEF or layer map, a metal that the map
or the GDS lacks, and a line that cannot be read fail the check.

Running it
^^^^^^^^^^

``make keepout-check`` reads ``build/cwd_chip/layout/final.gds`` and the
``final.def`` and ``floorplan_outline.tcl`` beside it (``KEEPOUT_GDS``,
``KEEPOUT_DEF`` and ``KEEPOUT_OUTLINE`` name others), writes
``build/checks/keepout.txt`` and takes about 6 s. ``make signoff`` runs it
among the project's own checks.

``make keepout-check-selftest``, part of ``make checks-selftest``, runs the
target on a chip of 1 x 1 mm whose GDS files are written by
``tests/cases/keepout_case.py``. ``keepout_good.gds`` must pass, and
``keepout_metal3.gds``, the same chip with one Metal3 wire drawn inside the
keep-out, must fail on that wire. ``tests/test_check_keepout.py`` also
expects a failure for a cell inside (``keepout_cell.gds``), for an outline
whose keep-out lies 50 um west of the core's corner, for an outline that
cannot be read, for a layer map without Metal3, and for a missing GDS or
layer map.

Results
^^^^^^^

The keep-out of the chip is (2,794.16, 3,091.52) to (3,044.16, 3,341.52) um
in both GDS files below, whose DEF is that of the release run of 8189eca.

=================================================  ======  =====  ==========  =======
GDS                                                shapes  cells  strap vias  verdict
=================================================  ======  =====  ==========  =======
release run of 8189eca                             0       0      50          PASS
``build/cwd_chip``, streamed with the fill of      0       0      50          PASS
7125358
=================================================  ======  =====  ==========  =======

The 50 strap vias are TopVia2 arrays where the TopMetal1 and TopMetal2
straps cross. Apart from them the keep-out holds only the straps, the die
boundary and the seal ring's boundary marker.

Antenna ratios with a strict deck
---------------------------------

Sign-off's antenna check does not see the nets that cross into a
partition, whose abstract has no antenna areas, and the kit's own antenna
deck takes a net as protected once any diffusion joins it, even one that
only a higher metal reaches. ``flow/check_antenna_strict.py`` writes a
strict copy of the kit's deck at run time, in which a net counts as
protected only by a diode of more than 0.16 um2 (Ant.g) and every other net
is held to the unprotected limits (Ant.b and Ant.d, 200 for metals), and
runs it on the final chip GDS with the partitions' layouts merged. Each of
the copy's four edits must match the kit's deck exactly once. A deck that
stops, a report that is missing or names neither Ant.b_Metal1 nor
Ant.b_TopMetal2, and any marker fail the check.

Running it
^^^^^^^^^^

``make antenna-strict`` checks build/cwd_chip/layout/final.gds (ANTENNA_GDS
names another) on THREADS threads, and is one of ``make signoff``'s project
checks. ``make antenna-strict-selftest`` builds an sg13g2_inv_1 whose input
pin carries a Metal1 strip of 20 um (a ratio of about 28) and of 200 um
(about 270, with no diode), and requires the first to pass and the second
to fail on Ant.b_Metal1.

Results
^^^^^^^

On the final GDS of release 1.4's release run (0b0abdd, 70.5 million
polygons, 2,861 diode shapes) the strict deck reports no marker in its 31
rules (PASS, 28 minutes on 8 threads, 4.3 GB). The diodes that the top
places beside every partition input and every gate that a partition
output drives (floorplan description, section Routing) leave no net over
its limit.

Fill in the SRAMs of the chip GDS
---------------------------------

The stream step adds metal fill (datatype 22) to the chip GDS. The SRAMs'
layouts are the kit's, so no fill may stand inside an SRAM's outline on
the layers that the SRAM draws, Activ, GatPoly and Metal1 to Metal4. Fill
on Metal5 and the top metals may pass above them. ``flow/check_fill_srams.py``
reads the final chip GDS and finds every SRAM instance (cells named
``RM_IHPSG13_*``), the top's own and those inside the partition's cell
``cwd_part``. The outline of an SRAM is the bounding box of its cell as
placed. Fill shapes of every level of the hierarchy that reach into an
outline are counted, with their area inside. The metals' fill layers are
taken from the kit's LEF/DEF layer map (purpose FILL). That map has no
front-end layers, so Activ and GatPoly fill come from the kit's layer
properties, which must agree with the map on Metal1 to Metal4.

==============  ===========================================================
item            target
==============  ===========================================================
layer table     one fill layer for each of Activ, GatPoly and Metal1 to
                Metal4, each of datatype 22
SRAM count      3 in cwd_chip and 12 within the cwd_part instances (three
                in each of the four), none in any other cell
fill layers     each of the six fill layers present in the GDS
fill inside     no fill shape of those layers with area inside an SRAM's
                outline
==============  ===========================================================

The check prints the layer table, every SRAM with its cell path and
outline, one line for each layer with its fill shapes as stored, those
inside an outline and their area, and the first 10 shapes inside. A
missing or unreadable GDS, layer map or layer properties, and a line of
the map that cannot be read fail the check.

Running it
^^^^^^^^^^

``make sram-fill-check`` reads ``build/cwd_chip/layout/final.gds``
(``SRAM_FILL_GDS`` names another), writes ``build/checks/sram_fill.txt``
and takes about 6 s. ``make signoff`` runs it among the project's own
checks.

``make sram-fill-check-selftest``, part of ``make checks-selftest``, runs
the target on a small chip whose GDS files are written by
``tests/cases/sram_fill_case.py``. ``sram_fill_good.gds`` must pass, and
``sram_fill_metal3.gds``, the same chip with one Metal3 fill box inside the
outline of an SRAM of a mirrored partition, must fail on that box.
``tests/test_check_fill_srams.py`` also expects a failure for a chip with
three partitions (nine SRAMs within them), for a GDS without Activ fill,
for a layer map without Metal3, and for a missing GDS, an unreadable GDS
and missing layer properties.

Results
^^^^^^^

Both GDS files hold the 15 SRAMs.

=================================================  ===================================  =======
GDS                                                fill inside the outlines (um2)       verdict
=================================================  ===================================  =======
release run of 8189eca                             Metal1 67.2, Metal2 2,843.2,         FAIL
                                                   Metal3 7,769.4, Metal4 155,012.9
``build/cwd_chip``, streamed with the fill of      none                                 PASS
2fd43d9
=================================================  ===================================  =======

All the release's fill inside lies in the partitions' twelve SRAMs, which
the stream step did not keep fill off before 2fd43d9 (Runs, "Chip fill
over the partitions").

Metal fill and wire capacitance
-------------------------------

The fill boxes float. They exist only in the chip GDS, which the stream
step writes after the layout is finished, and the routed database and the
DEF hold none. The layout flow's extraction and sign-off's timing both
work from the layout without fill: sign-off extracts its parasitics
afresh (slow corner with maximum RC, fast with minimum) with the kit's
OpenRCX rules, on a database that it reads from the DEF. ``make
fill-timing`` puts the fill back into the routed databases and times both
levels with it.

``make fill-report`` (``flow/chip/fill_report.py``) measures the fill of
the chip GDS and gives no verdict. For 800 um windows on the 400 um step it
splits the coverage of Metal2 and Metal3 into the partitions' own shapes,
the SRAMs, the top's drawn shapes and the fill, gives the merged total and
the free area that the fill leaves (at least 0.42 um from metal, 0.6 um
from fill and 1 um wide, off the SRAMs). By default it takes the 16
windows that the release's DRC found under 25%, and ``FILL_MARKERS`` adds
the windows of a sign-off run's density report. It also gives the length
of the partitions' signal wires (their own shapes under 0.3 um wide) with
fill within 0.5 um, counted as wire edge, so a wire with fill on both
sides counts twice. It writes ``build/cwd_chip/reports/fill_report.txt``
in about 2 minutes on three threads. The density rule itself is judged by
sign-off's DRC alone.

Timing with fill
^^^^^^^^^^^^^^^^

``flow/fill_boxes.py`` takes the fill of Metal1 to TopMetal2 from the chip
GDS. Each partition instance gets the boxes inside its outline, in the
partition's own coordinates, so the mirrored south instances give patterns
of their own. The top gets the boxes outside the partitions, and over them
those on TopMetal1 and TopMetal2. Fill on Activ and GatPoly is left out,
because the extraction rules model the metals alone. The target first
checks that the GDS stamp holds the sums of the chip DEF and the partition
GDS and that each level's ``final.def`` is its ``10_eco.def``, so the fill
timed is the fill of the layouts timed.

``flow/fill_timing.tcl`` reads a level's ``10_eco.odb``, adds the boxes as
fill shapes of the database, and runs the flow's own extraction and corner
scaling with the level's SDC of each mode (func, shift and bist). The
extraction counts a fill shape as grounded metal beside, below and above a
wire. The partition is timed without fill and with the fill of each of its
four instances. The top is timed without and with its own fill, with the
partitions as their timing views, which hold no fill. ``flow/fill_flat.tcl``
then times the chip flat from the netlists of both levels, each partition
instance with the extraction of its own fill (see Flat timing). Every
session gives the worst setup and hold slack of each corner.

``flow/fill_compare.py`` compares the slow-corner extractions net by net.
It lists the largest added capacitances (for the partition, the worst
instance of each net) and the clock nets' sum. It fails where a fill pattern
adds under 0.5% to the level's wire capacitance, because the fill was then
not counted, and where a file is missing, unreadable or holds other nets.
``flow/fill_slacks.py`` tabulates the slacks and fails on a missing
session, an unreadable line or a negative slack. Both are tested in
``tests/test_fill_timing.py``. ``make fill-net`` shows one partition net
(``FILL_NET`` with the fill of ``FILL_NET_PART``): its wire by layer, the
wire edge with fill within 0.5 um on its own layer, the share of the wire
over fill of the layer below and under fill of the layer above, and its
capacitance without and with that fill.

``FILL_FROM`` names the build that holds the finished layouts and the GDS
(``build`` by default), and ``FILL_TIMING`` the output folder
(``FILL_FROM/fill_timing``). The run takes about 3.5 minutes on four
threads.

On the build of release 1.1 (202c5ce), worst over the three modes (Runs,
"Timing with the metal fill on release 1.1"):

==============================  ======  =============  ==========  ============  =========
level                           corner  setup without  setup with  hold without  hold with
                                        (ns)           (ns)        (ns)          (ns)
==============================  ======  =============  ==========  ============  =========
cwd_part                        slow    0.289          0.224       0.189         0.200
cwd_part                        fast    2.089          2.081       0.052         0.055
cwd_chip, partitions as views   slow    0.031          0.026       0.266         0.271
cwd_chip, partitions as views   fast    3.656          3.642       0.043         0.045
cwd_chip flat                   slow    0.031          0.026       0.090         0.102
cwd_chip flat                   fast    3.656          3.642       0.036         0.041
==============================  ======  =============  ==========  ============  =========

The fill adds 5.05 to 5.09% to the partition's wire capacitance,
depending on the instance, and 1.36% to the top's. The partition's clock
nets gain 9.17% and the top's 2.41%. The largest gain of one net is
28.4 fF (net3022, 27% of its wire at the slow corner), and the largest
share 37% of a 2 fF net. The fill costs the partition 65 ps of setup at the
slow corner, on the path from the history SRAM to ``u_hb.operand[0]``,
and the chip 5 ps. Hold gains everywhere.

Estimate from the fill beside the wires
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The fill's effect was estimated before the extraction saw it. The estimate
holds on average (5% of the partition's wire capacitance) but not net by
net. Its worst net gains about 70%, where the extraction finds at most 37%,
and it counts fill beside a wire alone. Most of the largest gains come from
fill on the layers below and above a long wire instead. net3022 runs
981 um on Metal4, over Metal3 fill for 32% of that length and under Metal5
fill for 70%, with no Metal4 fill within 0.5 um, and gains 26.7 fF with
the fill of u_part0.

A fitted box stands 0.45 um from a wire. The kit's Magic extraction data
give the sidewall coupling to a grounded neighbour at that space as
40.981 / (0.45 - 0.033) = 98 aF/um on Metal2 and 37.679 / (0.45 - 0.045)
= 93 aF/um on Metal3 (nominal, 108 and 103 aF/um at the maximum corner).
On the chip GDS with the fill of 2fd43d9:

=======  ============  =====================  =====  ==================
layer    signal wire   edge with fill within  share  added, grounded
         (mm)          0.5 um (mm)                   fill (pF)
=======  ============  =====================  =====  ==================
Metal2   2,336         213.9                  9.2%   21.0
Metal3   2,919         482.6                  16.5%  44.9
=======  ============  =====================  =====  ==================

The figures are those of the four partitions together. On the release GDS
the shares were 0.32% and 0.87%. Sign-off's typical parasitics of the
partition (release run of 8189eca) give its 49,597 nets 325 pF of wire
capacitance on 2,296 mm of signal wire on Metal2 to Metal5, 0.14 fF/um on
average. The fill thus adds at most about 16.5 pF to each partition, 5% of
its wire capacitance.
The worst plausible net is a short one whose Metal2 or Metal3 wire runs
along a fitted box over its whole length. It gains about 0.1 fF/um, near
70% of its wire capacitance. With 5 um of wire beside a 4.4 um box and one
input pin of 2.9 fF (sg13g2_inv_1) the net's load grows by about 12%.

This is an estimate, not an extraction. A floating box couples in series
through its own capacitance to the other wires and to the layers above and
below, so grounded fill is an upper bound, and so is leaving the fringe
capacitance that the box displaces in the wire's total. The estimate
leaves out fill at more than 0.5 um, fill on the layers above and below a
wire (Metal1 and Metal4 fill add to the area capacitance of Metal2 and
Metal3 wires), coupling between two signal wires through a box between
them, and the top's wires, which were not measured. With the fitted
arrays drawn box by box (the fill of 492a4c7) the shares are 9.17% and
16.56%. The fill of 7c6ee5d stands 0.43 um from metal, which raises the
coupling per um by about 5% (103 and 98 aF/um). Pin capacitance is not in
the sum of wire capacitance, so a net's load changes less than its wire.

Four-state reset
----------------

``tb/reset_x_tb.sv`` is a bench of its own around cwd_chip. Every input is
driven to a known value: scan_en and test_mode at 0, the link idle with
link_frame and link_data at 0, and the ring idle. clk (8 ns), link_clk
(20 ns) and ring_clk (50 ns) run from time 0 with unrelated phases. rst_n,
link_rst_n and ring_rst_n are asserted from time 0. link_rst_n is released
after 18 clk cycles, ring_rst_n two cycles later and rst_n two cycles after
that, each away from a clock edge. The bench then runs 4,000 clk cycles.

At every falling edge of clk the bench samples the outputs:

===============================  ==================================================
outputs                          must be
===============================  ==================================================
out_clk, out_frame, out_data     0 from the second clk cycle until rst_n is released,
                                 never X or Z afterwards
ring_frame_out, ring_data_out    never X or Z once ring_rst_n is released
===============================  ==================================================

Each miss is reported with ``$error`` (the first ten are printed), and the
last line reads PASS or FAIL.

Running it
^^^^^^^^^^

``make reset-x`` simulates the RTL in four states with the kit's SRAM
models (FUNCTIONAL), its pad models and the bench's own models of the two
standard cells that the RTL instantiates. The design under test is the make
variable ``RESET_X_FILES``, so the same bench runs on a netlist with the
kit's cell models. Output goes to ``build/checks/reset_x/``. The run takes
about half a second of simulation on four cores.

``make reset-x-selftest`` copies the RTL, applies
``tests/cases/reset_x_beat_no_reset.patch``, which removes the reset of the
output framer's beat counter, and expects the bench to end in FAIL.
out_frame is then unknown from the first clk_div5 edge after release.

Not covered
^^^^^^^^^^^

- Outputs are sampled on clk only, once a cycle, so a glitch between samples
  is not seen.
- The ring outputs are not judged while ring_rst_n is asserted.
- No traffic is sent, so only the idle paths after reset are exercised. X
  that enters later with data, such as a read of an SRAM word that the
  clearing pass missed, is left to the chip testbench.
- The netlist run has not been made yet.

Scan
----

Every flop becomes its mux-D scan twin after the floorplan. After the first
placement the stitch stage of each level orders the flops by location and
joins each flop's scan input (SCD) to the output of the flop before it.
scan_en already reaches every scan enable (SCE) and the test enable of every
clock gate. In test mode every domain shifts on clk.

==========  ===============================================================  ===========================
level       chain                                                            flops
==========  ===============================================================  ===========================
cwd_part    segment i: scan_in[i] to scan_out[i], i = 0, 1                   2,898 each
cwd_chip    top segment i: the link_data[i] pad to u_part(i/2).scan_in[i%2]  402 or 403 (3,219 in all)
cwd_chip    chain i: link_data[i] to out_data[i] through the top segment     3,300 or 3,301
            and partition segment i%2
==========  ===============================================================  ===========================

The flops of a level are divided among its segments by recursive
bisection. At each step the segments are split into two halves along the
axis on which their ends lie furthest apart, and the flops along the same
axis in proportion to the number of segments on each side. Within a segment
the flops are taken in nearest-neighbour order from the segment's start.
The first stage of a synchronizer is always followed by its second stage,
so no chain ends on a first stage and its output feeds only the second
stage. The chip has 16 such pairs.

The 15 flops of the link's falling-edge capture (fall_data and fall_frame
in u_link) lead their segments, straight after the pad. Each clock pulse
then moves a rising-edge flop before the falling-edge flop that feeds it,
so every change of edge runs from falling to rising and needs no lock-up
latch. The partition has only rising-edge flops, so no chain steps from a
rising-edge flop to a falling-edge one and no latch is placed. The stage
stops with an error if such a step appears.

After the connections are made, the stage buffers the longer hops, repairs
setup again, legalizes the placement and traces each segment back from its
end through buffers, inverter pairs and flops. It fails unless every scan
flop lies on a segment and each segment passes an even number of
inverters. The trace is written to ``5_stitch.chains`` in the level's
reports folder, beside ``5_stitch.odb``, ``5_stitch.def`` and
``5_stitch.v``.

Shift simulation
^^^^^^^^^^^^^^^^

``tb/scan_shift_tb.sv`` drives a netlist in shift mode: test_mode and
scan_en at 1, every reset pin released, the other inputs at 0 and clk at
40 ns. scan_in changes 8 ns after each falling edge of clk and scan_out is
sampled 16 ns after each rising edge, so a bit leaves a chain after as many
rising edges as the chain has flops, including the chains that begin on
falling-edge flops. Each chain gets its own pseudo-random sequence. Once
the chain's length has passed, the next 256 bits at its scan_out must equal
the bits sent, and an unknown value counts as a miss. At the chip the bits
enter on link_data[7:0] and leave on out_data[7:0].

The netlist runs from X with the kit's cell, SRAM and pad models and their
timing checks. A failed check makes its flop unknown, which then shows as a
miss. On a stitched netlist every flop takes a 1 ns clock-to-output delay
from ``tb/scan_shift.sdf`` and all other cells have none, so data never
races a clock that passes through a clock gate or a test multiplexer. The
routed partition runs with the delays of its hand-off netlist, written by
the layout tool from the extracted wires of the hand-off at the slow and at
the fast corner. The chain lengths come from the stitch reports, and a chip
chain is its top segment plus partition segment i%2.

=========  ============================================  ======  ========
level      netlist and delays                            result  run time
=========  ============================================  ======  ========
cwd_part   stitched, 1 ns flops                          PASS    38 s
cwd_part   routed hand-off, slow corner                  PASS    27 s
cwd_part   routed hand-off, fast corner                  PASS    32 s
cwd_chip   stitched with the stitched partition, 1 ns    PASS    232 s
           flops
cwd_chip   stitched with the routed hand-off partition,  PASS    158 s
           1 ns top flops, partition at the slow corner
=========  ============================================  ======  ========

Running it
^^^^^^^^^^

``make stitch`` and ``make chip-stitch`` build the stitch stages.
``make scan-shift-part`` and ``scan-shift-chip`` simulate one level and
``make scan-shift`` both. ``make scan-shift-part-routed`` simulates the
partition's hand-off netlist at both corners. Output goes to
``build/scan/``. The make variables ``SCAN_PART_NETLIST`` and
``SCAN_CHIP_NETLIST`` name other netlists, ``SCAN_SDF`` another delay file,
and ``SCAN_PART_SDF`` a delay file for the four partitions of the chip.

``make scan-shift-selftest`` runs ``tests/cases/scan_chain_skip.py``, which
copies the partition's stitched netlist and makes the flop 1,000 places
before scan_out[1] take its scan data from the flop two places up, so one
flop drops out of chain 1. The simulation must end in FAIL with misses on
chain 1 and none on chain 0.

``make scan-stitch-selftest`` runs ``tests/cases/scan_stitch_bad.tcl`` on
the chip's stitched layout. In the first chain that begins on
falling-edge flops it moves the first rising-edge flop ahead of them, then
leaves one flop out of chain 3, then puts an inverter into chain 5, and the
stage's chain report must fail each time for that reason.

Not covered
^^^^^^^^^^^

- Only shifting is simulated. Capture cycles and the patterns that would
  use them are not.
- The stitched netlists run without the layout's delays. Only the routed
  partition has been simulated with its own, and the routed chip has not
  been simulated.
- The floorplan check does not trace the chip's chains yet. Its trace stops
  at the pads and takes input A1 of the output lane multiplexer, where
  synthesis put scan_out on A0 behind an inverted select.

Memory BIST on the final netlist
--------------------------------

``tb/bist_gate_tb.sv`` runs the memory BIST at the pins of the final chip
netlist (the chip's ``10_eco.v``) with the final partition netlist linked
under u_part0 to u_part3, and starts it from the ring as the interface
description (section Memory BIST) gives. clk runs at 8 ns, link_clk at
20 ns and ring_clk at 50 ns. The three resets fall at 1 ns, ring_rst_n and
link_rst_n rise at 200.3 ns and rst_n at 300.7 ns. The link stays quiet, so
the partitions wait at a schedule boundary and the interface's table of
cycles applies.

The bench reads STATUS until READY, writes BIST_CTRL with bit 0 set and
reads BUSY. It then reads BIST_CTRL in the step S+10,256, polls until DONE,
reads BIST_FAIL and waits for READY. S is the clk edge at which the core
applies the start write. A second start follows in the same phase of clk,
with a read of BIST_CTRL in the step S+10,255. A request whose last bit is
taken a whole number of clk periods after the start's is applied the same
number of cycles after S, so the bench stretches one low phase of ring_clk
to place each timed request.

A watcher is bound to every instance of the three SRAM macro cells, so the
macros are found by cell name, whatever the netlist calls them. At each
clock edge with the macro's BIST enable high it takes the access at the
BIST pins (port, read or write, address and write data) and checks it
against March C- as the specification gives it. It keeps the words written
and compares the data of each read at the next falling edge. A second
watcher, bound to cwd_part, records when each partition's bist_start rises
and its grp_ready falls, and S is the last clk edge before bist_start
rises. A macro's path below the chip, without the netlist's escapes,
names its BIST_FAIL bit in the interface description's order.

================  ===============================================================
item              must be
================  ===============================================================
macros            15, one for each BIST_FAIL bit, each of the cell that the
                  specification's Memories table gives
march             every access in March C- order with the specified data, 10n
                  accesses (11n on a two-port macro), and every read returns the
                  word written
march length      2,560, 2,816 and 5,120 cycles from first access to last
march start       the controller's start (S+4 in a partition, S+5 at the top)
                  and 4 cycles, then each SRAM right after the one before in
                  BIST_FAIL order, all 2 cycles later at the macro
last access       S+10,250 at the macro
partition inputs  grp_ready of every partition falls at S+3
BIST_CTRL         BUSY after the start and at S+10,255, DONE at S+10,256, FAIL
                  equal to the OR of BIST_FAIL
BIST_FAIL         a bit set exactly where its macro's reads went wrong, the same
                  after both starts
READY             after each march
================  ===============================================================

The interface's table gives the controller's cycles. The controller's BIST
pins are registered, so an access reaches the macro one edge after the
controller's cycle and the macro takes it at the next edge. The bench
therefore expects each access at the macro two cycles after the table's.

Each SRAM prints one line with its path below the chip, its cell, pass or
fail, the cycles of its last and first march access, its BIST_FAIL bit and
its number of wrong reads. An SRAM fails when its bit is set, a read went
wrong, or its march is incomplete or out of order. The last line reads PASS
or FAIL, and the run exits non-zero on FAIL.

The netlist runs from X with the kit's standard-cell, pad and SRAM models.
The SRAM models are the behavioural ones (FUNCTIONAL) that the shift
simulation reads, so a read's data appears at its clock edge. The
simulation is zero delay except for a 1 ns clock-to-output on every flop
from ``tb/scan_shift.sdf``, and the cells' timing checks are on. Every edge
that the bench makes lies off the whole-nanosecond grid of the clk edges,
so the ring's and the link's flops never change on a clk edge and no
crossing depends on the order of events.

Running it
^^^^^^^^^^

``make bist-gate`` runs the netlists named by ``BIST_CHIP_NETLIST`` and
``BIST_PART_NETLIST`` (the last netlist of each level's flow by default)
and writes ``build/bist/gate/``. It fails unless the simulation exits 0
with PASS, no error and 15 passing SRAMs, and a run longer than
``BIST_TIMEOUT`` (30 minutes) fails. A run takes about 30 s on four cores.
``make signoff`` runs it among the project's own checks. ``make bist-rtl``
runs the same bench on the RTL.

``make bist-gate-selftest`` adds ``tests/cases/bist_stuck_bit.sv``, which
holds read data bit 13 of u_part2.u_cancel[1].u_wgt.u_mem at 1, and expects
that SRAM to fail alone, with no other error. ``make bist-timing-selftest``
runs the RTL with ``tests/cases/bist_part_enter_short.patch``, whose
partitions leave ENTER one cycle early, and expects errors on the march
start of the 12 partition SRAMs and nothing else. DONE is then still on
time, so no pin shows that fault.

Results
^^^^^^^

On the netlists of commit 0ab4959 (run record "Memory BIST on the final
netlist (0ab4959)") all 15 SRAMs pass, the last march access reaches the
macro at S+10,250 and BIST_CTRL shows DONE from S+10,256. S came 16 clk
edges after the ring_clk edge that took the start write's last bit. The
stuck bit fails its SRAM alone with 768 wrong reads, the port A reads of
the r0 elements. The RTL gives the same cycles. Without the flops' delay
file the same netlists also pass, in 447 s instead of 27 s.

Not covered
^^^^^^^^^^^

- Timing. The run is zero delay with 1 ns flops and the SRAM models have
  no access time, so the routed delays and the macros' setup and hold are
  left to static timing.
- The BIST in traffic, where the partitions wait for their schedule
  boundary and their canceller. The chip testbench's bist run covers it on
  the RTL.
- Faults other than a stuck read data bit. The kit's models have no
  faults, so address decoder, coupling and write faults are not shown to
  be found.
- Capture reads during the march, and the macros' functional ports while
  their BIST enable is high.

Chip testbench
--------------

``tb/cwd_chip_tb.sv`` drives cwd_chip at its pins only: the link with its
forwarded clock, the register ring, the three resets and clk at 8 ns. It
receives the output link on rising out_clk and checks every output frame
(check byte, beat 6, idle content, sequence count, gap flag) and every beam
against the reference model, bit for bit. In every run it also checks the
output clock from 100 ns after each release of rst_n: out_clk has a period
of five clk cycles and is high for two, both its edges come with rising clk
edges, and out_data and out_frame change only at a rising out_clk edge, so
the receiver's capture edge finds them a whole period old, as the interface
description (section Output) states them. Each run
is one plusarg ``+test=NAME`` and ends with BENCH PASS or BENCH FAIL. The sign-off command's
bench check builds it with the RTL, the kit's SRAM, standard-cell and pad
models, and runs the runs that ``designs/cwd_chip.json`` lists. The team's simulator runs it too, and the tools' notes (section
Chip testbench) give its command line.

Expected beams
^^^^^^^^^^^^^^

``model/make_cases.py`` writes four files a run into ``tests/cases``
(``NAME_frames.hex``, ``NAME_rows.hex``, ``NAME_beams.hex`` and
``NAME_params.hex``). The frames file gives each link frame its row of
samples, its frame count, its kind (normal, bad check, truncated, idle,
count jump, bad data, stray frame marker) and an event that the bench starts
at a given beat (rst_n, link_rst_n, BIST start, link period, register
write). The model runs the accepted frames and gives the beams with the
link frame count that each output frame must carry.

After every restart the partitions begin on a frame that the bench cannot
know in advance, so a segment of beams holds one candidate sequence for each
possible start frame (and, where a restart can take a stale FIFO slot, for
that case too). The bench keeps the candidates that match every beam so far
and fails when none is left. A segment ends at the next restart; beams whose
newest frame ended more than 1,600 clk cycles before the restart must have
been seen. Every dropped frame must show as a gap flag in a later beam
frame, within 1 us of the next beam, and no gap flag may come without one.

The files are generated. ``python3 model/make_cases.py [RUN ...]`` writes
them again and prints the frame and beam counts of each run.

Runs
^^^^

==============  =================================================================  ==============
run             checks                                                             review rows
==============  =================================================================  ==============
workload        860 frames of full-scale groups with leakage on every group and    3
                every canceller unit adapting; a beam every 1,600 clk cycles,
                PB_INTERVAL 200, no gap
reset_core      rst_n for about 1 us at 17 phases against the frame in             1, 3, 5, 13
                mid-traffic; out pins low during reset, bit-exact beams after
                each restart, a write during reset not ready and not applied,
                a write in the first ring cycle after release
reset_link      link_rst_n for one link_clk cycle at four FIFO pointer values      1
                and one just before a frame; the gap flagged, LINK_DROPS 5
reset_ring      ring_rst_n at 40 times from 50 ns before to 262 ns after the       2
                last bit of a write; the write applied whole or not at all, a
                read in the first cycle after release
link_errors     bad check, truncated, count jump, bad data and a stray frame       9
                marker, each counted once; the link 4% fast for 320 frames;
                clearing writes in the step of a gap event (below)
ring            reset values, read and write of every register, read-only and
                unmapped addresses, W1C, overlapping requests, the end of a
                response (below), requests during rst_n
capture         a group alone does not arm, a second arm restarts, reads during
                the capture, reads in the cycle of the capture's write (below),
                groups 3, 9, 6 and 14 (one from each partition), all 512 words
                of the last capture
bist            two starts with the link quiet, timed to the cycle (below); two    4
                BIST starts in mid-traffic, a second start during the march
                ignored, link_rst_n during the march; BUSY, DONE and FAIL, no
                beam and no gap count during the march, capture reads during
                the march return march data, bit-exact beams after it; a third
                start met by rst_n 1 us after it is applied, before the
                partitions begin their march, leaves no march: READY within
                the clearing pass, BIST_CTRL 0 and bit-exact beams after it
convergence     the cancellation target case of the specification with the         7, 14
                link 50 ppm slow; residual leakage at the output pins
exponent        a 6 dB step on group 5, a reference whose block exponent toggles,  6, 14
                a weight written in mid-traffic, the link 50 ppm fast
control         MU, FREEZE and CANCEL_EN changed in mid-traffic, each landing
                two frames before a schedule starts
block_step      group 9 and the reference step up by 6 dB at frame 300,            16
                inside a block at both halfbands whatever the start frame;
                bit-exact beams through the step
==============  =================================================================  ==============

The review rows are those of the Design review. The cases of the
interface description's section Where requests meet are covered as
follows:

=====================================  ==========================================================
case                                   run
=====================================  ==========================================================
ring read of CAPTURE while capturing   capture, including a read in the cycle of the write
register write while in use            exponent, control
BIST start in mid-traffic              bist
BIST start while BIST runs             bist
ring request during rst_n              reset_core, ring
ring request during BIST               bist
two ring requests overlapping          ring
a link frame while the FIFO is full    not checked (below)
clearing write with a new gap event    link_errors
request as the previous response ends  ring
=====================================  ==========================================================

Timed requests
^^^^^^^^^^^^^^

Three checks need a ring request applied in a chosen clk cycle. The bench
stretches one low phase of ring_clk so that a rising edge falls exactly
where the request must start, which only slows that cycle, and places the
request's last bit at a time after beat 0 of a chosen frame. The link, clk
and ring_clk then keep the same phase relation from frame to frame, so one
clk period (8 ns) more moves the step in which the core applies the request
by exactly one cycle.

A read returns the register as it stood at the start of its step. A binary
search over 256 clk periods, one frame with a count jump a trial, finds the
first time whose read of LINK_DROPS shows the count step. A write placed one
clk period earlier lands in the event's own step. LINK_DROPS is cleared one
step before, in and after that step and must then read 1, 1 and 0. The
same is done for STATUS with a W1C write of LINK_GAP, which must read 1, 1
and 0. Both registers show the event from 336 ns after beat 0 on the
current RTL.

In the capture run each read takes the word that the next frame writes. A
search finds the first time whose read returns the new word (320 ns after
beat 0), and six reads from three cycles before to two after must return
the old or the new word, never a later read the old word, and include the
change. The six words are read again after the capture and must hold the new
samples, so no read held up or lost the capture's write.

The bist run begins with two BIST starts while the link is quiet, so the
partitions sit at a schedule boundary and the cycles of the interface
description's table (section Memory BIST) apply. The start write and every
read are timed to the same phase of clk, each read a set number of cycles
after the start. Capture reads at the first cycles of elements 2, 3 and 4
of the capture memory's march (S+6,665, S+7,689 and S+8,713) must return
all ones, zeros and all ones, and a read of BIST_CTRL at S+10,256 must show
DONE. The first start makes every read one cycle early, and they must
return the previous element's data and BUSY. The reads fix to the cycle
the start with the decimator histories' two marches and the capture
memory's first two elements, each of its middle elements, and its last
elements with the controller's end and the register file.

The partitions' march is hidden behind the top's. With the partitions idle
a partition starts one cycle before the top's controller, and its done
reaches the register file two cycles after the top's, so the DONE read
holds each partition's march, from start to done, to at most 10,247 cycles
against the specified 8,200. No chip pin shows it otherwise, so this bound
is the tightest the pins allow: the partition's history and two-port
marches are seen only through it, and a partition march shorter than
specified is not seen. The decimator's two histories are seen only
together. The BIST run on the final netlist (Memory BIST on the final
netlist) checks every march at the macros. In
traffic the wait for the partitions' boundary is not visible at the pins,
so the starts in mid-traffic are checked for the least length of the march
and for no restart.

The end of a response is settled as follows. The last response bit is
launched on one rising edge and taken on the next. A request whose first bit
is driven after the first of these edges arrives while the response is still
on the pins and is ignored, and one whose first bit is driven after the
second edge is accepted. The interface's "accepted one edge later" is read
as the edge after the one on which the last response bit is taken.

Results
^^^^^^^

All runs pass on the RTL and cases of 4c32b17 in the simulator of the
sign-off bench check (runs ``so_chip`` and ``so_part``) and in the team's
simulator. Run times are wall times, one run at a time. The sign-off figure
is the simulation alone, and the team's simulator includes its compilation:

==============  ===============  ===============  ===========
run             simulated time   sign-off check   team's
                                                  simulator
==============  ===============  ===============  ===========
workload        355 us           0.4 s            0.9 s
reset_core      about 2 ms       2.1 s            3.0 s
reset_link      194 us           0.2 s            0.8 s
reset_ring      479 us           0.6 s            1.4 s
link_errors     718 us           0.8 s            1.7 s
ring            721 us           0.8 s            1.5 s
capture         about 3 ms       3.0 s            3.2 s
bist            782 us           0.8 s            2.0 s
convergence     about 2 ms       2.0 s            2.6 s
exponent        326 us           0.3 s            0.9 s
control         236 us           0.3 s            0.8 s
block_step      298 us           0.3 s            0.9 s
total                            11.7 s           19.6 s
==============  ===============  ===============  ===========

The figures that the runs print are a beam every 1,600 clk cycles
(bench_beam_interval_cycles), PB_INTERVAL 200 and a residual leakage of
-46.1 dB at the output pins. That figure is the leakage over 25 output
beams against the canceller-off output of the same case (beams 100 to
124), in a window that the case generator places at the first 25 beams
whose level falls below -46 dB of that reference, so it follows from the
threshold and is no measure of the target. The specification's measure
(decimated samples 2,000 to 2,499) gives -109.1 dB bit-exact in the model,
against -40 dB, and the run's beams equal the model's. With the out_clk
checks of 9620fdf the twelve runs pass and take 16.8 s together in the
sign-off bench check (run ``so_chip``, on a shared machine), against 16.6 s
for the bench of 4c32b17 in the same conditions (run ``so_base``). The
sign-off gate simulation runs them on the synthesized and final chip
netlists in the build, each from three random starts and from all ones,
and every one passes (run ``so_gate``).

Self-test
^^^^^^^^^

Each timed check was seen to fail on a copy of the RTL with one patch from
``tests/cases`` applied:

=================================  ==============  ===================================================
patch                              run             first error
=================================  ==============  ===================================================
chip_tb_clear_wins.patch           link_errors     LINK_DROPS cleared 0 clk cycles from a count step
                                                   reads 0, expected 1 (and the same for LINK_GAP)
chip_tb_capture_read_wins.patch    capture         capture word 208 holds 097e3926 after the capture,
                                                   the frame sent 243ef13b
chip_tb_capture_group.patch        capture         capture word 0 d5b733e3 is no group 6 sample near
                                                   frame 1069
chip_tb_one_quiet_cycle.patch      ring            a request whose first bit arrived during response
                                                   bit 49 was accepted
chip_tb_part_march_slow.patch      bist            BIST_CTRL read 10256 cycles after the start gave
                                                   001, expected 010
chip_tb_out_clk_high.patch         every run       out_clk high for 32.00 ns
=================================  ==============  ===================================================

The first keeps the clearing write over an event in the same step, the
second lets a read that meets the capture's write take the port and drop the
write, the third ignores bit 2 of the capture's group, and the fourth leaves
one quiet ring cycle after a response instead of two. The fifth makes the
partitions' controllers take two cycles for every march access, which is
the sign-off mutant of cwd_mbist.sv line 60 in the partitions alone, so
their march lasts 10,248 cycles like the top's. ``make
bench-bist-selftest`` applies it and expects that error. The sixth is the
sign-off mutant of cwd_clkrst.sv line 82 (``div5_count == 3'd0``
inverted), which keeps out_clk's period and its phase to out_data but holds
it high for four clk cycles of five.

Mutants and coverage
^^^^^^^^^^^^^^^^^^^^

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic at each level. Proved equivalents are replaced by new draws.
The draw depends on the RTL alone, and the chip's draw below is that of the
RTL of 01b2934, the same as in the release run. A mutant in a partition's
logic lies in one partition only.

==================  ================  ================
draw                bench of 4c32b17  bench of 9620fdf
==================  ================  ================
all                 27 of 30 caught   28 of 30 caught
control             16 of 20 caught   16 of 20 caught
==================  ================  ================

The runs are ``so_base`` and ``so_chip`` (lock, design, bench, coverage and
mutants). One mutant of the all draw and two of the control draw were
proved equivalent and replaced. The out_clk checks catch the mutant of
cwd_clkrst.sv line 82 (``div5_count == 3'd0`` inverted in clk_div5_q) in
every run. The six that survive change no chip pin in functional mode:

===============================================  ==============================================================
mutant                                           reason
===============================================  ==============================================================
2: u_part0.u_cancel_ctrl, ``cycle[3]`` stuck at  FILTER_LAST is 47, so ``cycle <= 47`` holds exactly when
0 in ``cycle <= FILTER_LAST``                    cycle[7:4] is 2 or less, and bits 3 to 0 do not decide it.
(cwd_cancel_ctrl.sv, line 106)                   Equivalent.
28: u_part3.u_hist, A_REN stuck at 1             A_REN acts only with A_MEN. A read is then unchanged and a
(cwd_sram_sp256x32.sv, line 18)                  write becomes a write-through, which puts the written word
                                                 on A_DOUT. The halfband registers A_DOUT as an operand only
                                                 at the edge after a read, at which a later write has not yet
                                                 reached A_DOUT, and in BIST the macro takes A_BIST_REN.
                                                 Equivalent. It costs power (below).
92: u_part1.u_cancel[0], acc_en stuck at 1 for   The 48 filter products of a sample come in 48 consecutive
``sum_q`` (cwd_cancel_unit.sv, line 183)         cycles, and acc_first starts each group's sum, so acc_en is
                                                 high through the pass anyway. After group 3's last product
                                                 the sum goes on adding, but the error unit has registered it
                                                 at that same edge and loads the error from that copy one
                                                 cycle later. The first product of the next sample starts the
                                                 sum afresh. Equivalent.
103: u_part0.u_bist, ``addr == 9'd0`` inverted   The two descending elements end after their first word (255),
in ``at_end`` (cwd_mbist.sv, line 59)            so the partition's march is 3,060 cycles shorter. Element 2
                                                 has left every word at 0, so every read still returns the
                                                 expected data and BIST_FAIL stays 0. The partition's march
                                                 already ends behind the top's, which decides BUSY, DONE,
                                                 READY and the first frame after the march. Only the
                                                 partition's bist_done and its macros show it (Known
                                                 weaknesses).
104: u_part2.u_err, hb_valid stuck at 1 as the   slice_in then copies the halfband's held reference output in
load of ``slice_in`` (cwd_cancel_err.sv,         every cycle outside flush. That register changes only at the
line 48)                                         edge that also raises hb_valid, so slice_in differs only
                                                 after flush, where it holds a stale reference instead of 0
                                                 until the first sample. The slices shift in the first cycle
                                                 after flush, taking the 0 that slice_in loaded under flush,
                                                 and then only after a sample, which loads slice_in in both.
                                                 Equivalent.
111: u_part3.u_in, ``in_valid`` never reset      in_valid loads grp_valid and grp_ready in every cycle, and
(cwd_part_in.sv, line 14)                        the partition's reset clears both. The core reset
                                                 synchronizer holds the partitions in reset for two clk edges
                                                 after rst_n rises, even after a pulse between two edges, and
                                                 the first edge loads 0 while every user of in_valid is still
                                                 in reset. In test mode, which bypasses the synchronizer, the
                                                 clearing pass that follows every reset holds those users for
                                                 about 260 cycles. Equivalent.
===============================================  ==============================================================

Each survivor was also applied by hand to a copy of the RTL in every
partition (103) or every instance of its module (the others), and the
twelve runs of 9620fdf pass on each in the team's simulator. For 111 these
include rst_n, link_rst_n and ring_rst_n each alone in traffic, each with
an access in the first cycle after its release and bit-exact beams after it
(runs reset_core, reset_link and reset_ring). The march of 103 was not run
in the BIST bench at the macros.

A read enable held at 1 costs power in the macro's clock. The kit's
typical Liberty gives 37.73 pJ for a write-through against 33.45 pJ for a
write, and 0.30 pJ for a clock edge with A_MEN low against none. In the
workload u_hist makes 30 writes and stands idle in 50 of every 200 cycles,
so mutant 28 adds 90 uW at 125 MHz, about 0.04% of the chip's 203.7 mW.
In a decimator history (8 writes and 1,333 idle cycles in 1,600) the same
fault would add 34 uW.

The partition's draw runs the same bench with the mutant in every
partition. The runs on 065edaf and 438bb83 drew the same mutants with the
same result. The block floating point change of 01b2934 changed the draw,
and the run ``so_part_mut`` on 4c32b17 gave:

==================  ===============  ===============
draw                065edaf          4c32b17
==================  ===============  ===============
all                 29 of 30 caught  28 of 30 caught
control             15 of 20 caught  16 of 20 caught
==================  ===============  ===============

Two mutants of the all draw were proved equivalent and one of the control
draw was set aside by rule. The mutant of cwd_mbist.sv line 60
(``!read_write`` stuck at 0 in ``word_done``), which survived before, is now
caught by the bist run's timed DONE read. It makes a partition's march as
long as the top's (10,248 cycles), and with the partitions idle DONE then
comes one cycle late. Of the six survivors, five change nothing at the
chip's pins in functional mode, and one came with the new draw and is open:

============================================  ==============================================================
mutant                                        outcome
============================================  ==============================================================
u_bist: ``phase[1]`` inverted in the ENTER    mem is cleared in the last cycle of LEAVE instead of the last
compare of ``mem`` (cwd_mbist.sv, line 91)    cycle of ENTER. mem is used only in MARCH and by the compare of
                                              reads issued in MARCH, which ends before that cycle, and every
                                              march begins with mem at 0. Equivalent.
u_in: ``grp_valid && grp_ready`` stuck at 1   in_ref loads ref_data in every cycle. The distributor changes
for ``in_ref`` (cwd_part_in.sv, line 25)      ref_data only with beat 0 of a frame and holds it to the next
                                              frame, at least 48 cycles later. The group weighting reads
                                              in_ref at most 20 cycles after its beat, and a beat refused
                                              while grp_ready is low is never read. Equivalent. The RTL
                                              assertion in cwd_group_weight would report it, but mutants run
                                              without assertions.
u_bist: ``wait_count`` bit 0 stuck at 1 in    ENTER lasts 3 cycles instead of 4, so a partition's march ends
IDLE (cwd_mbist.sv, line 123)                 one cycle early. The partition's march (8,200 cycles) starts
                                              fewer than 239 cycles after the top's (10,248 cycles) and
                                              ends more than 1,800 cycles before it. BUSY, DONE, READY and
                                              the first frame after the march follow the top's march, and
                                              the timed reads hold the partition's march only to at most
                                              10,247 cycles. Equivalent at the pins, seen only at the
                                              partition's bist_done and its macros.
u_ctrl: ``bist_request`` never reset          bist_request copies bist_start in every cycle, and u_regs
(cwd_part_ctrl.sv, line 98)                   clears bist_start with the same core reset. The reset
                                              synchronizer holds the partitions for at least two clk edges
                                              after rst_n rises, and the first of them loads 0. Equivalent in
                                              functional mode. Only in test mode, where the synchronizer is
                                              bypassed, with clk stopped through the whole reset, would a
                                              start of the last cycle before rst_n survive it.
u_cancel_ctrl: ``flush`` stuck at 0 for       update_stage keeps shifting while flush is high. flush is the
``update_stage`` (cwd_cancel_ctrl.sv,         partition's hold, which rises only with rst_n, which clears
line 150)                                     update_stage itself, or with its BIST's busy. Busy rises only
                                              at the partition's boundary, where no sample is outstanding.
                                              done follows the last update write by 4 cycles, so
                                              update_stage is then 0 and stays 0 while running is low.
                                              Equivalent. The same fault in word_stage was proved
                                              equivalent by the check.
u_weight: bit 0 of ``5'(k)`` inverted in      In the mutated netlist the inverted bit is the one that sets
``exponent_needed`` (cwd_group_weight.sv,     exponent 2 (top bit of the peak at bit 15), which becomes 3.
line 51)                                      Only a block whose weighted peak lies in 2^15 to 2^16 - 1
                                              takes it (a group input of two LSB at the reset weight, or a
                                              reference of one LSB), and no run has such a stream. Its
                                              mantissas then lose one bit of a value far below an output
                                              LSB. The check's bounded proof found no difference in 7
                                              frames. Open.
============================================  ==============================================================

The bist run checks that a reset drops a pending start, as the interface
description's rst_n row implies. On a copy of the RTL whose partitions keep
their BIST waiting flag through rst_n, the run fails with ``STATUS.READY
never rose`` after that reset (run from an all-zero start). The check does
not catch the ``bist_request`` mutant, for the reason given above.

In run ``so_chip`` the sign-off coverage check reaches 99.1% of the RTL's
lines (1,551 of 1,565) and 98.2% of its branches (549 of 559), the same as
run ``so_base``. What stays unreached is the test_mode side of the output
multiplexer, a BIST mismatch, the partitions' own read-back of CTRL and MU
(register reads return the top's copy), default case items and two ring
paths: a request decided while the previous handshake is still returning,
and rst_n falling while a request waits for the core.

Not checked
^^^^^^^^^^^

- LINK_DROPS saturation and the latencies that the interface description
  gives. No run of the locked testbench drives them; the interface timing
  bench holds them (section Interface timing).
- A link frame that meets a full FIFO. Only a link faster than 50 / 48 of
  its rate fills the FIFO, and which frames are lost then depends on the
  synchronizers, so the expected beams would need a candidate for every loss
  pattern.
- The march of each SRAM. BIST_FAIL is the only result of a march, and the
  kit's models have no faults, so every run sees 0 in all 15 bits. The bench
  checks BUSY, DONE, FAIL, the top's march to the cycle with the link quiet,
  the least length in traffic and march data in capture reads, but no pin
  can make a macro fail, so a march that skips words or a macro goes unseen.
- The partitions' march timing, beyond the bound of 10,247 cycles (Timed
  requests), and the wait for the partitions' boundary in traffic.
- The order in which reads and clearing writes take effect within one step
  is inferred: the timed checks take a read in the event's step to show the
  old value. The capture's write is checked not to be lost, but a write
  delayed by one cycle would not be seen.
- Scan shift and capture, which have benches of their own.

Interface timing
----------------

tb/interface_tb.sv drives cwd_chip's RTL at its pins and holds the bounds
of the interface description. Link frames carry their count and check byte,
ring requests and responses follow section Register ring, and the three
resets are driven at the pins. Probes into the design time only the
internal events that a bound names, and READY and DONE are taken as a ring
read returns them. Each run draws the phases of clk, link_clk and ring_clk
from its seed, and runs the link at 50 MHz or 4% fast or slow. A cycle is
named by the rising clk edge that begins it, and a ring read by the edge
that ends its step, as the BIST table counts S.

==========  ==============================================================  ==============================================
run         trials                                                          checks
==========  ==============================================================  ==============================================
link        96 trials between idle frames, each a bad check, a frame cut    the take and the last partition beat, LINK_GAP
            short after 2 to 38 beats, a count jump or a frame lost to a    and LINK_DROPS after the last beat or the next
            full FIFO, then a CTRL, MU or GROUP_WEIGHT write                mark, FIFO_FULL, the write registered by its
                                                                            partitions only, read back to its fields
output      6,400 frames back to back, link_clk parked 0 to 320 ns every    every beam frame at the pins against its
            4 to 40 frames                                                  newest frame's last beat
reset       80 rst_n pulses in traffic, 5 ns to 5.9 us, some with a MU      READY and the core's ready, the ring side's
            write during the pulse                                          view, the not-ready response, the output pins
                                                                            in reset, the first beam and registers after
drops       67,600 frames of two beats, each cut short by the next mark     LINK_DROPS read at the pins after 999 and
                                                                            after 65,535 and more, each step within 10
                                                                            cycles of its mark, LINK_GAP, the clearing
                                                                            write
bist        24 trials: the link stopped 1 to 3 frames into a schedule, by   S, the second pulse, the close, the top's and
            a parked link_clk or link_rst_n, and resumed during the march   the capture's march to the cycle, BIST_CTRL and
            or after READY, the start written before or after the stop      BIST_FAIL at the pins, frames after the march,
                                                                            the first beam's gap flag, LINK_DROPS, STATUS
link_reset  36 trials a run, each link_rst_n 1 to 4 times, six link         LINK_DROPS 800 cycles after the next whole
            cycles apart, after traffic, after rst_n alone, or after a      checked frame (+0, +1 or +2), the step and
            power-up with no frame or a bad check before them, some with    LINK_GAP within 8 cycles of its last beat,
            a dropped frame after the last reset or between the first two   the first beam's gap flag, STATUS
==========  ==============================================================  ==============================================

Every run also checks the check byte of every output frame, and that each
ring response starts within 12 ring_clk cycles of the request's last bit
and carries its address. The FIFO fills only above the link's allowed rate,
so the link run's full-FIFO trial sends a burst at three times the rate and
leaves those frames out of the output check.

Running it
^^^^^^^^^^

``make interface-timing`` runs the 20 runs of flow/interface.mk, each on a
core of its own, four side by side (about 22 s), and fails unless every run
ends in PASS with the simulator's exit 0. Logs are in build/checks/interface/. ``make
interface-timing-selftest`` applies five bad copies of the RTL from
tests/cases and requires the error of each: READY registered once more
("READY rose 261 clk cycles after rst_n rose at the pin"), a LINK_DROPS that
wraps ("LINK_DROPS read 0x003f after 65599 frames cut short"), the FIFO's
head shown a cycle late ("was taken 7 clk cycles after the link_clk edge of
its last beat"), a second BIST pulse a cycle late ("the second
bist_start came 258 clk cycles after S") and a receiver that keeps its
record of a dropped frame through link_rst_n ("a bad check byte between the
first two: LINK_DROPS rose by 1, expected exactly 2"). One more register stage on the
output hand-off stays inside the output window, so no copy of that kind is
in the self-test.

Results
^^^^^^^

Every run passes on 4801c52. The figures of its 17 runs together, in clk
cycles:

=====================================  ==============  =======  =======  =======
bound                                  interface       n        min      max
=====================================  ==============  =======  =======  =======
frame taken after its last beat        at most 6       11,977   5        6
last partition beat after the take     4               11,977   4        4
LINK_GAP, LINK_DROPS after last beat   at most 8       288      7        8
LINK_DROPS after the next mark         at most 10      196,701  8        10
setting registered after its step      3               1,152    3        3
beam frame after its last beat         421 to 466      1,731    421      461
READY and core ready after rst_n       260             160      260      260
ring side, rst_n falling (ring_clk)    2               160      2        2
ring side, rst_n rising (ring_clk)     2 to 4          160      2        4
ring response after the last bit       at most 12      4,714    3        7
second pulse after S, quiet from S     257             47       257      257
second pulse after the last decision   258             25       258      258
DONE read after S'                     10,256          72       10,256   10,256
DONE read after S, quiet from S        10,513          47       10,513   10,513
=====================================  ==============  =======  =======  =======

The cut-short bound of 10 is reached only at the slow rate, and the output
window's lower end is met exactly (10 beams at 421). LINK_DROPS reads 0xFFFF
at the pins after the long stream and stays there.

The link_reset run came with 1076034, which also starts every run with the
resets asserted at time 0 (a clk edge ahead of them had ended seed 15 with
the simulator's exit 1, its checks passing). Its three runs pass, and the
17 above give the same figures. In its 108 trials LINK_DROPS rose by 0 in
each of the 18 trials after a power-up with no frame, by 1 in the 18 with
a bad check before the resets, in the 36 after traffic or rst_n alone and
in the 18 with a dropped frame after the last reset, and by 2 in the 18
with one between the first two. The reset's count and LINK_GAP came 7 or 8
cycles after the next frame's last beat (54 and 36 trials).

Not checked
^^^^^^^^^^^

- The RTL is zero-delay and synchronizers are plain flops, so metastability
  is not modelled and each crossing resolves on the first edge that sees it.
- The pins' budgets: link data is launched 2 ns after each link_clk edge,
  ring bits 5 ns after each ring_clk edge, and the output is sampled on the
  falling out_clk edge.
- link_clk stops only two link cycles after a frame or mark, the case that
  the interface description's bounds need. A frame nearer the stop waits
  for the clock (one trace took 32 cycles), as section Link states.
- A setting's effect at the next schedule, requests during the clearing
  pass, and starts at a schedule boundary in traffic, which the chip
  testbench and the start rule's bench hold.

Current density
---------------

Sign-off solves the static drop of each supply net and writes the current
of every grid segment (``ir/NET.current.csv``, in amperes), but does not
judge it. ``flow/check_current.py`` holds each segment to the technology
LEF's DC limit (DCCURRENTDENSITY AVERAGE, mA per um of width on a metal,
mA per cut on a via layer). The target is 70% of that limit at 1.25 times
the peak workload that sign-off runs, so every current is multiplied by
1.25 before it is compared.

The check reads the run folder's current files and its DEF
(``layout/final.def``), the technology LEF of the flow's platform copy of
the kit, and the LEF of every cell, pad, SRAM and partition that the
level's sign-off configuration names. A segment within one layer is a wire
piece. Its width is the width of the net's metal across the current's
direction, taken from the special wiring, the via pads and the supply pins
of the cells, and the narrowest of three points along the piece counts. A
segment between two layers is a via. The solver merges nodes that lie
closer than half of 10 um or ten track pitches, whichever is less, so a
via segment is joined to the DEF vias within that distance, and vias that
close to each other are judged as one array, by their summed current over
their summed cuts.

Pad connections are the elements that cross the edge of each feed: at the
chip the metal under each of the configuration's ``power.sources``, at the
partition each TopMetal1 supply pin. Their summed current is the pad's or
pin's share of the load.

The check fails on any element over 70%, and also when it cannot judge: a
missing file, a line that cannot be read, a layer without a limit, a wire
piece with no metal under it, a via segment with no DEF via near it, or a
hardened block (LEF class BLOCK) that draws no power in the run's power
table, or less than 90% of the power_mw of its own sign-off run
(``build/signoff/NAME``), since the currents then lack that block's load.
Each block's load is read from the drop analysis's own list of watts in
the script of each net (``ir/NET.tcl``), because sign-off's power table
gives a hardened block none. A missing script, an empty list, a list that
cannot be read or one that does not name every placed block fails. The
shift runs of the next section load the solver themselves and list the
loads in their ``power/instances.tsv``, which ``--loads table`` reads
instead. It prints the ten worst elements, the worst element of each layer
and net, and the pad connections.

Running it
^^^^^^^^^^

``make current-part`` and ``make current-chip`` check the sign-off folders
``build/signoff/cwd_part`` and ``build/signoff/cwd_chip`` and write
``build/power/current-part.txt`` and ``current-chip.txt``. Another run
folder is given with ``CURRENT_PART_RUN`` or ``CURRENT_CHIP_RUN``, and
``CURRENT_SCALE`` changes the factor of 1.25. A partition run takes about
35 s.

``make current-selftest`` runs ``tests/test_check_current.py`` on a block
of one Metal5 strap, one TopMetal1 supply pin and one TopVia1 array
(``tests/cases/current_block.def``). The good currents pass with the array
at 59.5%. The test expects a failure for a Metal5 piece at 78.1%, for a
piece off the metal and a via with no DEF via, for a line cut short, and for
a run folder without current files. On a layout with two blocks
(``tests/cases/current_blocks.def``), whose power table gives both their
load, the list naming both passes, and a missing list, an empty one, one
that names a single block and one cut short must fail. The check before
this rule passed all four, because it fell back to the power table.

Results
^^^^^^^

At 1.25 times the workload of each run:

==========  ====================  ========  ===========  =====================  =======
level       run                   elements  worst share  worst element          verdict
==========  ====================  ========  ===========  =====================  =======
cwd_part    build/cwd_part/       499,328   14.3%        VSS Metal1 cell pin,   PASS
            so_full2, and                                0.26 um, 0.037 mA
            build/signoff/
            cwd_part
cwd_chip    build/cwd_chip/       533,980   21.7%        VSS Metal1 cell pin,   FAIL
            so_full                                      0.26 um, 0.056 mA
==========  ====================  ========  ===========  =====================  =======

Worst share on each layer, over VDD and VSS:

=========  ========  ========
layer      cwd_part  cwd_chip
=========  ========  ========
Metal1     14.3%     21.7%
Via1-Via3  1.5%      0.6%
Metal2     (none)    1.6%
Metal3     (none)    0.4%
Metal4     0.8%      1.6%
Via4       1.5%      0.7%
Metal5     0.8%      1.9%
TopVia1    1.1%      1.3%
TopMetal1  0.0%      1.5%
TopVia2    (none)    1.0%
TopMetal2  (none)    2.8%
=========  ========  ========

The two partition runs hold the same layout and the same currents. Each
supply pin feeds about 155 TopVia1 arrays and carries at most 2.3 mA, and
no array exceeds 1.1% of its limit. The partition's TopMetal1 pins show no
current because sign-off feeds the whole pin.

The chip run fails because its currents carry the top's own cells only.
The four partitions draw 0.0 mW in that run's power table (the partition's
own run gives 46.1 mW), so the solver was loaded with 18.6 mW instead of
about 203 mW. Every pad connection stays under 2.8% (9.3 mA at the east
VSS pad), and the figures above are those of the top's own load.

Not checked
^^^^^^^^^^^

- The chip's currents with the partitions' load. Until a chip run gives the
  partitions their power, the current density of the top's grid over the
  partitions (TopMetal2 straps and the TopVia2 arrays on the partition
  pins) is not known.
- The current inside one via array. Cuts are judged by the array's average,
  and a cut at the array's edge can carry more.
- Signal and clock wires, which carry AC current.

Scan shift drop
---------------

Scan shift draws more than the functional workload at both levels (Power
grid, section Loads), and sign-off does not run it. ``flow/shift_drop.tcl``
solves the static drop of VDD and VSS on the flow's routed database of a
level, extracted at the typical corner, in the shift mode with every flop
output and input toggling at 0.5 a shift cycle. It writes the solver's
current and voltage files and a summary of the load, the worst drop and the
largest current of each net, and stops with an error where a figure of the
power or drop report is not found. At the chip each partition instance
draws the partition run's shift power, and the pads draw none.

``flow/check_shift_drop.py`` multiplies each worst drop by 1.25 and holds it
to the level's share of the specification's 2%, which it takes from the
limits file's ``ir_drop_pct`` times 1.25 (0.75% at the partition, 1.25% at
the top). It fails on a drop over the share, on a summary line that cannot
be read, on a missing net or figure, and at the chip when the partitions
draw no power, or where a layer's resistance in the summary is not the
technology LEF's. The current density check of the section above then judges
the run's currents at 1.25 times, with the chip's feed points taken from the
grid stage's files (``--sources``).

Running it
^^^^^^^^^^

``make shift-drop-part`` and ``make shift-drop-chip`` run on
``build/cwd_part/layout/10_eco.odb`` and ``build/cwd_chip/layout/10_eco.odb``
(``SHIFT_PART_LAYOUT`` and ``SHIFT_CHIP_LAYOUT`` name other layout folders)
and write ``build/power/shift/LEVEL``. The chip's target runs the
partition's session first, for its power. Both are among the checks that
``make signoff`` runs after the sign-off command, and take under a minute
together. The figures are in the power grid description, sections Drop
budget and Current density.

``tests/test_check_shift_drop.py`` runs the drop check on stored summaries:
the partition's passes, and it must fail with a limit below its figure
(``tests/cases/shift_drop_tight.limits.toml``), with the chip over its
share, with partitions that draw nothing, with a line cut short, with a
net missing, with the database's resistances, with none and with a LEF
that gives none. ``make shift-drop-selftest`` runs both levels on the flow's
databases with that tight limit, where each must fail on its VDD drop, and
the chip's session with a partition summary that gives no power
(``tests/cases/shift_drop_no_power.txt``), where it must stop. It needs both
routed layouts, so it runs in the second CI lane after the flows rather than
in ``make own-selftest``; it takes about 35 s.

Not checked
^^^^^^^^^^^

- The shift load's spread inside the chip's partitions: each partition
  instance draws its power evenly over its supply pins, so the top's figure
  and the partition's are added at their worst points.
- The capture cycle between shifts, which the shift activity does not
  describe.
- The slow and fast corners. Drop and currents are solved at the typical
  corner's power.

Flat timing
-----------

Sign-off times the chip with the partition's Liberty view, so the slack it
reports leaves out the paths inside the partitions, and a view that differs
from its layout goes unseen. The flat run times the chip's routed netlist
with the routed netlist of the partition linked under each of ``u_part0``
to ``u_part3``. Every net is annotated from the extracted parasitics of its
own level: the chip's SPEF for the top, and the partition's SPEF, read once
for each instance (``read_spef -path``), for the nets inside. A path that
crosses a partition pin is therefore timed on real wires on both sides,
with the clock tree of each level propagated.

``flow/flat_timing.tcl`` runs in the layout tool, one session for each
corner and mode. It reads the kit's standard-cell, pad and SRAM Liberty of
one corner (the partition's Liberty is not read), both netlists, the chip's
mode SDC and the three SPEF files. It writes, for ``CORNER.MODE``:

=========================  =======================================================
file                       contents
=========================  =======================================================
``.summary``               setup and hold WNS and TNS in ns
``.setup.rpt``             five worst setup paths of each path group
``.hold.rpt``              five worst hold paths of each path group
``.setup.boundary.rpt``    worst setup path of each group through a partition pin
``.hold.boundary.rpt``     worst hold path of each group through a partition pin
``.setup.misses``          every setup endpoint with negative slack
``.hold.misses``           every hold endpoint with negative slack
``.annotation.rpt``        drivers that have no parasitics
``.log``                   the session's log
=========================  =======================================================

Running it
^^^^^^^^^^

``make flat-timing`` runs the slow and fast corners in the func, shift and
bist modes and writes its files to ``build/flat``. It fails when a WNS or
TNS is negative, and also when a netlist, a SPEF or an SDC is missing or
the session writes no summary. The run folders are ``FLAT_CHIP_RUN``
(``build/signoff/cwd_chip`` by default, where ``make signoff`` writes
it) and ``FLAT_PART_RUN`` (``build/signoff/cwd_part``), and ``FLAT_SDC_DIR`` holds the mode SDC
files (``constraints``). One session takes about 8 s, and ``make -j 3``
runs three of them side by side.

``make flat-timing-selftest`` copies the func SDC with the core clock
tightened from 8.0 to 4.0 ns and times the fast corner with it. The same
layout meets setup there at 8 ns by 3.153 ns. With the 4 ns clock setup
fails (WNS -1.731 ns, TNS -14.417 ns), and the self-test passes only if the
check reports that failure.

Results
^^^^^^^

The figures below come from ``make flat-timing`` with the script of
db75e54 on the two sign-off runs of the release run of 8189eca, which
share one partition layout. In the release run itself the check failed
before timing anything, because its default chip run folder was the flow's
own and not the one that ``make signoff`` writes.

=====  ======  ==============  ==============  =============  =============
mode   corner  setup WNS (ns)  setup TNS (ns)  hold WNS (ns)  hold TNS (ns)
=====  ======  ==============  ==============  =============  =============
func   slow    0.053           0.000           0.100          0.000
func   fast    3.502           0.000           0.035          0.000
shift  slow    2.127           0.000           0.100          0.000
shift  fast    8.063           0.000           0.035          0.000
bist   slow    0.053           0.000           0.100          0.000
bist   fast    3.502           0.000           0.035          0.000
=====  ======  ==============  ==============  =============  =============

Every figure is positive. The flat run is 26 ps short of the chip's own
sign-off setup slack (+0.079 ns) and 17 ps short of its hold slack
(+0.052 ns), since it also times the paths inside the partitions.

The ten worst setup and hold paths of the release's run are read one by
one in the run record "Flat timing of release 1.0 (8189eca): the ten worst
paths". Nine of the ten setup paths are history SRAM reads into the BIST
compare registers, and one is a reset recovery path into u_part2 that
loses 0.31 ns to clock skew across the boundary. Every hold path of the
ten ends on an SRAM input within one level.

The rest of this section describes the earlier flat run on mixed layouts
(chip run of fde6af1's mode files, partition run ``so_full2``).
Paths across the partition boundary meet at both corners. The worst setup
path of the core clock through a partition pin runs from
``u_regs.cfg_wdata[9]`` to ``u_part0/u_cfg.req_wdata[9]`` with 3.046 ns at
the slow corner. The worst hold path through a partition pin runs from
``u_dist.grp_data[67]`` to ``u_part3/u_in.in_grp[67]`` with 0.151 ns at the
fast corner.

Hold inside the partitions reads worse flat than in the partition's own
run. The worst hold path of the fast corner is the same in both:

============================================  =============  ==================
path (func, fast corner)                      partition run  flat run (u_part2)
============================================  =============  ==================
``u_bist.bist_din[25]`` to ``u_hist.u_mem``   0.051 ns       0.033 ns
============================================  =============  ==================

Not checked
^^^^^^^^^^^

- The typical corner, which the flat run does not time.
- 41 drivers have no parasitics: the 25 input ports, the 12 output pad
  pins toward their bond pads, and one net inside each partition
  (``rebuffer284/X``), which has no entry in the partition run's SPEF and
  is timed without wire load.
- The bond pads, which have no Liberty view and link as empty cells.
- A flat run on one partition layout throughout. It needs a partition
  sign-off run of the layout that the chip run was made on.

Block floating point headroom
-----------------------------

The encoders at both halfband inputs keep one bit of headroom (specification,
section Block floating point). ``python3 model/check_cancellation.py`` runs
the specification's cancellation case with the former rule (no headroom)
and with the specified one, and prints the saturated mantissas of group 0
and the reference at each halfband's input (I and Q counted apart), the
largest difference of group 0's canceller input from floating point over
decimated samples 2,000 to 2,499, and the residual leakage. The figures are
from the model of e3a9d30:

==================================================  ==================  ==================
figure                                              no headroom         one bit
==================================================  ==================  ==================
saturated, group 0, first halfband (of 20,000)      299 (1.50%)         32 (0.16%)
saturated, group 0, second halfband (of 10,000)     75 (0.75%)          20 (0.20%)
saturated, reference, first halfband (of 20,000)    130 (0.65%)         31 (0.15%)
saturated, reference, second halfband (of 10,000)   18 (0.18%)          18 (0.18%)
canceller input against floating point              18.43 LSB           1.70 LSB
residual leakage, bit-exact                         -109.30 dB          -109.09 dB
==================================================  ==================  ==================

With the headroom every saturated mantissa lies in block 0, whose exponent
is 0 by definition, and none after it. The floating-point residual is
-110.36 dB. The bit-exact residual loses 0.2 dB because each mantissa now
carries one bit less of the value. The model tests cover a block that grows
by 6 dB (``test_block_grows_6db_without_saturating``), the limit of that
growth and a tone that steps up by 6 dB inside a block. The chip testbench
passes every run bit-exact on the regenerated cases at 9d8bcc3 (bench check
of both levels), so the chip's beams follow the model's -109.09 dB. The halfband
unit testbench (``tb/unit/hb_tb.sv``) takes its vectors from a generator of
its own (``tb/unit/hb_gen.py``), whose encoder follows the same rule. With
its vectors regenerated it compares 522 outputs of 2,103 frames with no
error on the RTL of 01b2934.

The bench run ``block_step`` steps group 9 and the reference up by 6 dB at
frame 300, which lies inside a block at both halfbands whatever frame the
partitions start on. Each stream's block peaks stay within one power of
two before the step and after it, so only the step can saturate.
``python3 model/make_cases.py block_step`` prints the saturated mantissas
after block 0, over the 12 possible start frames (model of 4c32b17):

=========================  ===========  =========
saturated mantissas        no headroom  one bit
=========================  ===========  =========
at the step                21 to 46     0
elsewhere after block 0    0            0
=========================  ===========  =========

The generator stops if any mantissa saturates with the headroom. The run
passes bit-exact on the RTL of 4c32b17 in both simulators, and on the RTL of
e3a9d30 (no headroom) it fails at beam 14, five beams after the step, with
Q -49 against -50. The output is the sum of 16 groups over 16 and passes
the decimation lowpass, so the step's clipping shows at the pins only by a
few LSB.

Partition testbench
-------------------

``tb/cwd_part_tb.sv`` drives cwd_part at its own ports, as the top drives
u_part0, and is the bench of the partition's sign-off configuration
(``designs/cwd_part.json``). clk runs at 8 ns. Inputs change a quarter
period after the rising edge and outputs are sampled at the falling edge.
rst_n falls 1 ns after time zero, so the asynchronous resets act before the
first edge whatever state the registers start in, and every release comes
just after a rising edge, as the top's synchronizer gives it.

==============================  =============================================================
port                            driven as
==============================  =============================================================
grp_data, grp_valid,            one beat a frame with the frame's four groups and reference,
ref_data, ref_valid             ref_valid with grp_valid. The beat is decided from grp_ready
                                two cycles before it, as the spine register and the
                                distributor decide for u_part0. After a restart the first beat
                                goes in the first cycle that grp_ready is 1. Between beats
                                grp_data and ref_data carry random words, as the broadcast
                                spine carries the other partitions' beats and the next frame's
                                reference.
beat spacing                    50 cycles, 49 in part_reset, 48 in part_exponent (the closest
                                the distributor sends) and 48 to 51 at random in part_control
cfg_valid, cfg_write,           one cycle a request. cfg_write, cfg_addr and cfg_wdata carry
cfg_addr, cfg_wdata             random values while cfg_valid is 0.
bist_start                      one cycle
scan_en, test_mode, scan_in     0
==============================  =============================================================

A run is a list of steps that ``model/make_cases.py`` writes with the
expected partial beams. The steps send frames, place a configuration write
a given number of cycles before the next beat, read a register, wait, and
apply rst_n or a BIST start a given number of cycles after the last beat.
Each rst_n or BIST start ends a segment, and the model runs each segment
from a clearing pass with the settings that the partition then holds:
reset values after rst_n, the settings last written after a BIST. Sample
index 0 is the first beat of the segment, so a segment has one expected
sequence. The generator writes three files a run into ``tests/cases``
(``part_NAME_steps.hex``, ``part_NAME_rows.hex`` and ``part_NAME_pbs.hex``)
with ``python3 model/make_cases.py part_workload part_reset part_bist
part_control part_exponent``.

Checks
^^^^^^

==============================  =============================================================
item                            must be
==============================  =============================================================
partial beams                   pb_data on every pb_valid equal to the model's partial beam,
                                in order, and no more partial beams than whole schedules
                                taken
pb_valid                        one cycle. Every partial beam comes the same number of cycles
                                (138) after the beat that completes its schedule, at most 239,
                                so 200 cycles apart with a beat every 50.
before rst_n                    every partial beam of a schedule whose last beat was taken 239
                                or more cycles before
outputs during rst_n            grp_ready, pb_valid, bist_done and bist_fail 0
grp_ready                       rises only at the end of a clearing pass, within 300 cycles of
                                the release or of the march's end, and falls only after a BIST
                                start. A beat offered while it is 0 is not taken.
cfg_rdata                       two cycles after a read, the value last written (CTRL[1:0],
                                MU[4:0]), the reset value after rst_n and 0 at addresses 6 and
                                7. A write while rst_n is 0 is not applied.
settings                        a write requested two cycles before a schedule's first beat
                                applies to that schedule, one cycle before to the next
input at a BIST start           closes after a whole schedule. Idle at a boundary, grp_ready
                                falls at S+3.
bist_done                       rises at S+8,205 with the partition idle at a boundary, and
                                in traffic 8,201 cycles after the march start, which is one
                                cycle after the input closes or 239 cycles after the last
                                beat is taken, whichever is later. It stays 1 until the next
                                start and is 0 from S+3.
bist_fail                       0
other BIST starts               one during the march and one in the last cycle of rst_n are
                                ignored, and rst_n during the march leaves no bist_done
==============================  =============================================================

S is the rising edge at which bist_start is first 1, as in the interface
description (section Memory BIST), and cycle S+k is the one that starts k
edges later. The controller starts at S+4 and raises done 8,200 cycles
later (specification, section Memory BIST), and bist_done follows one
cycle later through its port register. In traffic the interface description
gives the march start as 239 cycles after the schedule's last beat is
registered (78 to the decimated sample, 159 in the canceller, one for the
count of outstanding samples to fall after the canceller's done, one to
start), and the bench expects exactly that.

Runs
^^^^

==============  ===========================================================================
run             steps
==============  ===========================================================================
part_workload   Reads of every register in the first cycles after the first reset, then 880
                frames of full-scale groups with leakage on every group and both canceller
                units adapting. The partial beam interval is printed.
part_reset      rst_n in mid-traffic six times. The first comes in mid-schedule, with a
                write while held, a write in the first cycle after release and three
                refused beats in the clearing pass. The others come with a BIST start in
                the reset's last cycle, in the cycle of a beat, during the clearing pass,
                two cycles after a schedule's last beat (its sample still in the
                canceller) and one cycle before a beat.
part_bist       A timed start idle at a boundary, with a second start during the march.
                Starts in mid-schedule, right after a schedule's last beat, two cycles
                before a schedule's first beat (taken as the input closes, so the schedule
                completes) and three cycles before it (refused). rst_n during the march.
                Settings written before a start hold after it.
part_control    MU, FREEZE, CANCEL_EN and group weights changed ten times, each requested
                two cycles or one cycle before a schedule's first beat and read back. Bits
                above CTRL[1:0] and MU[4:0], and addresses 6 and 7.
part_exponent   Block floating point edges. Group 0 and the reference stay a block at
                exponent 2 before a block far above it, which saturates at exponent 2's
                limit. A peak sweeps up and down a power of two a block. Full-scale
                samples saturate block 0, with full-scale weights of both signs.
==============  ===========================================================================

Results
^^^^^^^

The five runs pass on the RTL of 63d6b65 in the sign-off bench check (run
``so_part``) in 0.64 s of simulation together, which the design file rounds
up to 1 s as the bench's time. The workload prints a partial beam every 200
cycles (bench_partial_interval_cycles). The same runs pass on the
synthesized and final netlists of the partition in the build folder in
sign-off's gate simulation (run ``so_gate`` on 63d6b65), from three random
starts and from all ones, in 95 s against 928 s for the chip testbench's
runs in the release run. The gate simulation no longer needs the model of
the top's capture SRAM, so the partition's sign-off configuration names
only its own two macros.

Mutants and coverage
^^^^^^^^^^^^^^^^^^^^

The partition's sign-off draw now runs this bench, in place of the chip
testbench with the mutant in every partition (section Chip testbench,
Mutants and coverage). The draw depends on the RTL alone and is that of the
release run. Run ``so_part`` on 63d6b65 gives:

=============  ===============  ===============
draw           chip testbench   partition
               (release run)    testbench
=============  ===============  ===============
all            28 of 30 caught  29 of 30 caught
control        16 of 20 caught  19 of 20 caught
lines          99.3%            99.8%
branches       98.3%            99.7%
=============  ===============  ===============

Two mutants of the all draw were proved equivalent and one of the control
draw was set aside by rule, as before. Coverage misses only a BIST read
that mismatches, which the kit's fault-free models never give. The reads of
CTRL and MU from the partition's own registers, which the chip never makes,
are now covered.

Survivors of the release run's draw:

============================================  ==============================================================
mutant                                        outcome
============================================  ==============================================================
u_weight: bit 0 of ``5'(k)`` inverted in      caught by part_exponent (partial beam 14 I 11616 Q 11616,
``exponent_needed`` (cwd_group_weight.sv,     expected Q 11617). A block at exponent 2 followed by one far
line 51)                                      above it saturates at 32,767 x 2^2 with the RTL and at
                                              32,767 x 2^3 with the mutant.
u_in: ``grp_valid && grp_ready`` stuck at 1   caught by part_workload and part_control (partial beam 13
for ``in_ref`` (cwd_part_in.sv, line 25)      one LSB off), because ref_data carries other words between
                                              beats and in_ref then changes before the group weighting has
                                              read it
u_bist: ``wait_count`` bit 0 stuck at 1 in    caught by part_bist (bist_done rose 8,204 cycles after the
IDLE (cwd_mbist.sv, line 123)                 start, expected 8,205)
u_ctrl: ``bist_request`` never reset          caught by part_reset (grp_ready still low 300 cycles after the
(cwd_part_ctrl.sv, line 98)                   clearing pass began), since the start of the last cycle of
                                              rst_n survives it and a march follows
u_weight: ``mantissa_stream == 3'(h / 2)``    caught by part_control (partial beam 13 one LSB off). Not a
stuck at 1 for the gate of ``g_mant[9]``      survivor of the release run, but it survived this bench's
(cwd_group_weight.sv, line 220)               first draw with every beat 50 cycles apart. The reference's
                                              I mantissa is then overwritten by the next frame's group 0
                                              while the halfband still reads it, which takes beats closer
                                              than 50.
u_bist: ``phase[1]`` inverted in the ENTER    survives. mem is cleared in the last cycle of LEAVE instead of
compare of ``mem`` (cwd_mbist.sv, line 91)    the last cycle of ENTER. It is read only in MARCH and by the
                                              compare of reads issued in MARCH, every march begins with mem
                                              at 0 after either a reset or a LEAVE, and an interrupted
                                              march ends in rst_n, which clears it. Equivalent at the
                                              partition's ports. mem changes as often as before, at the end
                                              of a run instead of the start of the next, so it costs
                                              nothing in power.
u_cancel_ctrl: ``flush`` stuck at 0 for       survives. update_stage shifts in update_issue instead of
``update_stage`` (cwd_cancel_ctrl.sv,         clearing while flush is high. flush is the partition's hold,
line 150)                                     which rises with rst_n, which clears update_stage itself, or
                                              with the BIST's busy, which rises only at a boundary where no
                                              sample is outstanding. update_stage is empty six cycles after
                                              the last update issue, before the canceller's done, and
                                              update_issue needs running, which flush holds at 0. Both stay
                                              0 through the hold, so the ports see no change, and no bit of
                                              update_stage toggles more than in the RTL, so it costs
                                              nothing in power. Its twin in word_stage was proved
                                              equivalent by the check.
============================================  ==============================================================

Self-test
^^^^^^^^^

Each of the five caught mutants above is kept as a patch
(``tests/cases/part_mutant_N.patch``, N the draw's number) and was applied
by hand to a copy of the RTL (``patch -p1`` in a copy of the project), where
the named run fails with the error given. The patch of mutant 91 also
removes the RTL assertion that in_grp and in_ref hold between frames, which
sign-off's mutants run without and which would otherwise stop the run
first. The port checks that no mutant of the draw reached first were seen
to fail the same way:

==================================  =============  ===================================================
patch or input                      run            first error
==================================  =============  ===================================================
part_tb_pb_valid_long.patch         part_workload  pb_valid high for two cycles
part_tb_ready_drop.patch            part_workload  grp_ready fell with no BIST start and no reset
part_tb_done_reset_high.patch       part_reset     outputs during rst_n: grp_ready 0 pb_valid 0
                                                   bist_done 1 bist_fail 000
a read of MU expecting 5, not 4     part_control   cfg read of address 5 gave 00000004, expected
                                                   00000005
==================================  =============  ===================================================

The first patch stretches pb_valid to two cycles, the second drops
grp_ready for a cycle after the third beat of each schedule, the third
resets bist_done to 1, and the last input is the control run's steps file
with one expected read value changed, given with ``+cases=FOLDER``. In the
sign-off draw the caught mutants stopped on wrong partial beams (33), a
partial beam with no whole schedule behind it (5), bist_done off its cycle
(4), partial beams missing at rst_n (2), grp_ready late after a clearing
pass (2) and bist_fail (2).

Not checked
^^^^^^^^^^^

- scan_en, test_mode and scan_in stay at 0. Shift and capture have benches
  of their own.
- The ready lag of u_part0 alone. The top decides partitions 1 to 3 three
  to five cycles ahead of their beats (Known weaknesses).
- BIST in traffic with FREEZE or CANCEL_EN 0, whose shorter canceller pass
  starts the march about 100 cycles sooner. The timed starts in traffic run
  with the canceller adapting.
- A BIST mismatch. The kit's models have no faults, so bist_fail is 0 in
  every run.
- The clearing pass is held only to 300 cycles. Its words are checked
  through the bit-exact partial beams after each restart.
- cfg_rdata is checked in the cycle its read gives, not held afterwards.

Held sample and reference
-------------------------

Since 0f03e7e the error unit (u_err) keeps no copy of the decimated sample
or of the reference. It reads the sample from the halfbands' output
registers (``u_hb.held``) at each error load, and the first slice of
u_cancel[0] takes the held reference at each slice shift, or 0 while a
one-bit flag set by flush is high. This is exact only while ``held`` is
unchanged from hb_valid to the last error load and slice shift of that
sample. ``held`` is next written in the last frame of the following
decimation period, at least 160 cycles after hb_valid with frames 48
cycles apart, and the last error load comes about 55 cycles after the
canceller's start.

``tb/unit/held_check.sv`` is bound into cwd_part. It keeps the copies that
the unit no longer has, loaded as the old registers were, and asserts at
every error load that the group's word of hb_x equals its copy, and at
every slice shift that the slice input equals the reference copy.
``make held-check`` runs the partition testbench's five runs with the
checker bound, and the partition unit bench (``tb/unit/part_model.f``,
cases from ``tb/unit/part_gen.py``) binds it too. ``make
held-check-selftest`` applies ``tests/cases/held_early_write.patch`` to a
copy of the RTL, which has the halfband rewrite ``held`` with every result
of a stream, and the checker must fail.

On 0f03e7e:

==============  ===========  ============  ======
run             error loads  slice shifts  misses
==============  ===========  ============  ======
part_workload   880          476           0
part_reset      302          1,870         0
part_bist       292          1,865         0
part_control    480          376           0
part_exponent   640          416           0
unit bench      720          692           0
==============  ===========  ============  ======

The self-test fails all five runs (427 misses in part_workload).

Mutants of the area cuts
^^^^^^^^^^^^^^^^^^^^^^^^

The sign-off mutant check was not run on the RTL of the area cuts
(7d8f666 to 0f03e7e), so the draw of the partition is not known. Mutant
104 of the chip's draw lies on the removed load of ``slice_in``. Mutants
that the new lines would give and that the locked benches cannot catch:

- the clamp of ``y_i`` and ``y_q`` in u_err, with a bound changed or the
  clamp removed. Any bound of 17 bits or more gives the same saturated
  error, so such a mutant is equivalent while the bound stays there. No
  bench drives the shifted filter sum beyond 16 bits.

The mismatch flags that 7d8f666 gave u_bist were taken back by 4e5534a.
Each macro's read data goes into its own 32-bit register (``dout_q``)
again and is compared from there, as in release 1.1, so the BIST compare
adds no mutant to that release's draw. The one write-data flop
(``write_ones``) and ``data_valid`` taken from ``bist_ren`` stay. A mutant
of either changes the data written or the word compared, so by reasoning
the BIST unit bench and the partition's BIST run would see a fail bit. The
mutant check was not run on them.

Release 1.3
-----------

Release 1.3 is revision 2 of the chip, applied as an ECO to release 1.2's
routed chip (interface description, section Memory BIST). The frozen RTL
and testbench stay as they are; ``make eco-rtl`` and ``make eco-tb`` write
patched copies to ``build/eco``, and the checks below run on both RTLs
where release 1.2 must fail.

Start rule at the partitions
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make eco-bist-start`` runs ``tests/cases/part_distrib_bist_eco_tb.sv``:
the distributor, u_bist_start and four partitions behind a two-slot link
FIFO whose frames carry their number. Its 52 trials place the undelayed
start from 6 cycles before to 6 after the decision on the sixth schedule's
first or last frame, with the FIFO kept full (a frame always waits at the
head) or fed a frame every 50 cycles. A trial fails on a frame discarded
before the close or taken after a discarded one before the march, a frame
split or refused by all four, a hold over five cycles, or partitions that
never close together or end out of phase. The close is the cycle from
which core_ready stays low until the march. The bench forms core_ready
from the partitions' ready alone, without revision 2's ready_hold, which
acts only on the beam sum here, since the head is hidden in that cycle.

=============  ======  =====================================================================
RTL            result  failing trials
=============  ======  =====================================================================
revision 2     PASS    none, every hold from S to S+4
release 1.2    FAIL    full FIFO, first frame decided at S-2 (2 trials), head discarded at S+4
=============  ======  =====================================================================

The target fails unless both outcomes are as in the table.

Starts at the chip's pins
^^^^^^^^^^^^^^^^^^^^^^^^^

The patched testbench has the ID of revision 2 and the run bist_steps: 50
BIST starts in steady traffic, each write applied from 25 cycles before to
24 after D, the decision on a schedule's first frame, so that two starts
meet S-2 (one of them sent a cycle late). A frame is decided in the cycle
that ends 451 ns after its beat 0, and a request is applied in the cycle
that ends 130 ns after its last bit, as read once off a simulation of the
RTL; the run fails if the link's phase to clk differs from the one
calibrated. It prints each start's cycle against the nearest decision, and
checks the ID as the first read, the beams before each march against the
model, no beam during it, the gap flag after it, LINK_DROPS and STATUS.
Release 1.3's sign-off runs it as an extra bench. ``make eco-chip-bench``
runs bist_steps and ring on both RTLs.

==========  ===========  ========================================================
run         RTL          outcome
==========  ===========  ========================================================
bist_steps  revision 2   BENCH PASS, no assertion
ring        revision 2   BENCH PASS
bist_steps  release 1.2  BENCH FAIL on the ID; the beam sum's assertion
                         count_queued_before_beam fails after both S-2 starts
ring        release 1.2  BENCH FAIL on the ID
==========  ===========  ========================================================

In steady traffic no frame waits at the FIFO's head in S+4, so release 1.2
loses no frame at the pins; its one-cycle dip of core_ready shows through
the beam sum's flush instead.

Scan segments after the ECO
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make eco-chains`` traces every segment of the ECO'd netlist from the
partitions' scan inputs back to its link_data pad, through the scan flops'
SCD pins and any buffer or delay cell, and writes the lengths in the stitch
report's format with the order of every segment beside them. On release
1.2's netlist it gives the stitch report's lengths (399, 399, 399, 398,
399, 399, 399, 399). The shift simulation of ``make signoff`` takes the
ECO'd netlist with these lengths. ``make eco-chains-selftest`` runs it on a
copy in which held[0] still takes its scan data from held[2], which must
fail with one scan flop on no segment.

Proofs and the project's checks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make eco-equiv-chip`` proves the patched RTL's synthesized netlist
against the patched RTL, and the ECO'd layout's netlist against that one,
as ``make equiv-chip`` does for release 1.2. Sign-off of cwd_chip_eco adds
equiv and rtl against the patched RTL, and frozen against release 1.2's
routed chip. ``make signoff`` runs the project's chip checks on the ECO'd
database, its sign-off run and the patched RTL (keep-out, SRAM fill,
four-state reset, scan shift, gate, flat timing, current density, scan
power, shift drop, memory BIST on the final netlist and the hand-off); the
partition's checks and the floorplan check read release 1.2's build, which
the ECO leaves as it is. ``make signoff RELEASE=1.2`` runs release 1.2's.

Release 1.4
-----------

Release 1.4 has revision 2's function with clock gates in front of the
register banks that load in few cycles (run record "Release 1.4"). Revision
2 is the RTL and the testbench's run bist_steps is in the chip testbench, so
release 1.3's patched copies and ECO targets are gone. Two kinds of change
were made, and every gate opens in shift (scan_en on its test enable) and
while an asynchronous reset of its bank is asserted.

=========  =====================================  =====  =====  ================================
level      banks                                  flops  gates  rule
=========  =====================================  =====  =====  ================================
cwd_part   control, input, error, weights         698    16     value unchanged in every cycle
cwd_part   canceller sums and weights, halfband   442    11     value unchanged in every cycle
           exponents and peaks
cwd_part   canceller operands and products,       1,201  13     loaded only in the cycles whose
           halfband operand and multipliers                     value is taken
=========  =====================================  =====  =====  ================================

The top has no clock gate in release 1.4. Its banks were gated too (2,184
flops behind 71 gates, 5.4 mW estimated), but the chip's clock tree did
not balance the gated branches: built in one pass the decimator's sums took
the clock 3.8 ns late, and built in two passes (gated trees first) the
capture's write data took it 1 ns early, which left setup 0.16 ns short
after the ECO stage (run record "Release 1.4"). The top's RTL is revision
2's as it stands, and the BIST controller, which the top shares, is
ungated at both levels.

A held register of the third kind keeps a stale value in the cycles in
which no reader takes it. Each is loaded one cycle before its reader from
the control's stage flags: the multipliers' stages in every filter and
update cycle, the step and read_a_last in update stage 3 (which falls on
stage 1 of the next slot, or stage 5 of the slot before, since slots issue
every second cycle and a pass issues all 48), read_b and the reference
operands in stage 1, and each of the halfband's operand and multiplier
stages on the valid flag of the stage before. The halfband's term records
and the error unit's group registers are arrays, and sign-off's RTL
reader maps an array to registers only where one clock writes it, so the
term records shift on the free clock and the three group registers share
one gate. After a reset or a flush every stage flag is clear, so nothing
reads these registers before they are loaded.

Checks
^^^^^^

The locked testbenches run unchanged on the RTL and on the final netlists
in sign-off, with coverage and mutants on the new RTL. The start rule's
bench (``make bist-start``, ``tests/cases/bist_start_tb.sv``) is the
regular bench of the start rule: its 52 trials check every frame discarded
or held against the close, and 160 reset trials assert rst_n (2 and 100
cycles) or link_rst_n (25 and 12,000 cycles) in each cycle from S to S+4
with frames in the FIFO, then write a start in the first cycle after the
reset ends. Its 43 quiet trials stop the link, or hold link_rst_n, when
the schedule is 0 to 3 frames in, write a start 10 or 1,000 cycles after
the last frame, and either keep the link quiet to the end of the march
(the partitions must close at S+260 and start their marches at S+261
inside a schedule) or resume it so that its next frame reaches the FIFO's
head in each cycle from S+255 to S+263, around the second pulse at S+257.
The trials check for no unknown on the distributor's and the start's
outputs, no frame split or lost against the rules, the hold of the start
and of its second pulse, the four partitions entering and leaving BIST
together, and the gap flag of the first frame after the march against the
frames discarded. ``make bist-start-selftest`` fails four bad copies: a
start that neither waits nor holds, release 1.2's start (two frames lost
at S+4), a start whose hold chain runs on through rst_n (the reset trials
break its hold), and partitions that close only at a schedule boundary
(12 quiet trials never march, as on the RTL before the second pulse). ``make chip-steps`` runs bist_steps on the RTL; sign-off takes it as
an extra bench of the chip, beside the design's twelve runs.

Two survivors of sign-off's mutant draws sit on gate enables of the
canceller units, and change no output, since release 1.3 loaded those
registers in every cycle: update_read stuck at 1 in the step gate's
enable (partition draw) and use_weight stuck at 1 in the multipliers'
product_load (chip draw, in CI's run of cf7895d). ``make
gate-enable-check`` binds a checker into both units in the partition
testbench's workload and control runs and holds each gated operand bank's
enable against the control's pass stages: no load without control, read_b
only in filter stages 0 to 2, the reference also in update stage 1, the
products in filter and update stage 2 (even and odd alike), the step in
update stages 1 and 5 and always in 3. The design gives 0 violations;
``make gate-enable-check-selftest`` applies the first survivor and the
checker fails (23,836 violations in part_control), and a one-off run with
the second gave 34,550 a unit in part_workload.

The release run of 0b0abdd draws anew at both levels, since the RTL of
u_bist_start, cwd_part_ctrl and cwd_ring changed. The partition's draw
catches 29 of 30 and 16 of 20, the chip's 27 of 30 and 16 of 20 (bars 26
and 14). Their survivors:

===============================================  ==============================================================
mutant                                           outcome
===============================================  ==============================================================
partition 27: u_bist ``phase[1]`` inverted in    equivalent, as in the draws above
the ENTER compare (cwd_mbist.sv, line 91)
partition 91: u_ctrl.close_now stuck at 0        caught by ``make bist-start``: 12 quiet trials never march.
(cwd_part_ctrl.sv, line 117)                     ``make bist-start-selftest`` applies the same change
partition 106 and 112: u_cancel_ctrl ``flush``   equivalent, as the draw's earlier survivor of update_stage:
stuck at 0 for update_stage and beam_load        busy rises only where no sample is outstanding, and the close
(cwd_cancel_ctrl.sv, lines 154 and 247)          on a second pulse waits for that too
partition 107, chip 104: update_read and         caught by ``make gate-enable-check``, as above
use_weight stuck at 1 in the gate enables
chip 10: ``!frame_go`` stuck at 1 in             caught by ``make bist-start`` applied by hand to a copy: the
start_now (cwd_bist_start.sv, line 41)           start no longer waits out a decision, and 2 of the 52 start
                                                 trials and 12 of the 160 reset trials part the partitions
chip 103: u_part1.u_cfg ``req_write`` stuck at   caught by the partition unit bench (``tb/unit/part_tb.sv``)
1 in write_valid (cwd_part_cfg.sv, line 59)      applied by hand to a copy (127 errors): a read of a weight
                                                 becomes a write of the request's data, which no beam that
                                                 the chip testbench checks shows
chip 2, 29, 102, 111                             as in the chip draws above (2, 28, 103 and 111 there)
===============================================  ==============================================================

While the gating was written, one-off side-by-side simulations ran release
1.3's RTL beside the new one under the locked testbenches (all five
partition runs and all chip runs) and compared the ports and the gated
registers in every cycle, the held ones in the cycles in which they are
taken, with no difference; they are not kept in the repository. The unit
benches under tb/unit follow the new ports and end in BENCH PASS.

Known weaknesses
----------------

These were found by the model, the checks or by reasoning, and are open.

* The chip's current density check (``make current-chip``) failed in the
  release run of 8189eca because it took the partitions' power from
  sign-off's instance table, which gives a hardened block none. It now
  takes each block's load from the drop analysis's own list, and passes on
  that run's files (31.6% worst, the partition 14.6%). The list is read
  from sign-off's drop script, whose form sign-off may change.
* The shift analysis had solved the grid with the layout flow's wire
  estimates, which the database holds as layer resistances (Metal1 ten
  times the kit's, the vias a tenth). That made a factor of 3 of the
  eightfold gap to sign-off's workload drop per milliwatt, and the default
  activity's current map 2.4 of it. Since 2b716ec it solves with
  the technology LEF's values and its check fails on any other. Given the
  workload of sign-off's release run it then gives 0.51 and 0.59 mV where
  sign-off gives 0.41 and 0.42 mV, a residue of 1.24 to 1.40 from its
  coarser network that was not followed further. The workload's drop
  stands as sign-off's and the shift drop as the analysis's (partition
  2.61/2.64 mV, top 12.75/12.36 mV at 1.25 times). A drop per milliwatt does
  not carry from one load to the other (Runs, "Shift drop against sign-off's
  workload drop"). ``make chip-drop`` still solves with the database's
  resistances.
* Flat timing failed in the release run of 8189eca because the script
  looked for the chip's run in the flow's own folder. On the release's two
  runs, which share the partition's layout, it passes (setup +0.053 ns,
  hold +0.035 ns) with the path of db75e54.
* The lowest 800 um window of Metal2, (800, 2000) over u_part0, holds
  25.46% on 4ba256d against the kit's 25%, and the lowest of Metal3 29.53%
  (run record "Chip density by region"). The fill already takes every free
  piece at least 1 um wide between the partition's wires (Runs, "Chip fill
  over the partitions"), so a change to the partition's wiring that took
  half a point of Metal2 from a window would fail M2Fil.h.
* Sign-off's timing and the layout flow see no metal fill. ``make
  fill-timing`` sees it in the flow's own extraction, which counts fill as
  grounded metal (an upper bound for floating fill) and scales the nominal
  rules by 1.12 and 0.88 instead of taking sign-off's corner rules. On
  release 1.1 the fill leaves 0.224 ns of partition setup and 0.026 ns of
  flat chip setup at the slow corner. Fill on Activ and GatPoly is not
  modelled, the partitions' timing views are not made again with fill, and
  the slew, capacitance and fanout limits are not checked with it. The
  partition's worst path then has a 1.057 ns slew, over the 1 ns that the
  layout holds data slews to.
* The error unit's reads of the halfbands' held outputs (section Held
  sample and reference) rest on frames at least 48 cycles apart, which the
  distributor gives, and on the checker's runs, not on a proof. The
  partition's netlist is no longer equivalent to the RTL of release 1.1
  for all inputs.
* The partition's setup margin after the area cuts is thin. At b7b61e5 it
  has +0.15 ns after the back end at the slow corner and 0.143 ns in its
  sign-off timing before fill, against 0.289 ns in release 1.1. The fill
  took 0.065 ns in release 1.1; on the layout of release 1.2 the flow's
  extraction with fill leaves +0.093 ns (run record "Chip density by
  region").
* The top's hold slack at sign-off is 0.055 ns in the release 1.2 run
  (0.027 ns on b7b61e5) and 0.040 ns in release 1.4's release run, still
  under the 0.1 ns that hold repair aims at.
* The east supply pair's centre stands 8.5 um above the middle of the
  east side, beside out_clk, which must stay on the spine's east stretch
  126.9 um below the middle (since 24f1795; before, the pair stood 126.5 um
  below the middle). Its drop and current density are in the release 1.2
  record.
* The strip above u_part1 west of the keep-out (1,083.44 x 253.26 um,
  about 0.27 mm2) carries a placement blockage and no cells, because cells
  there drew millimetre wires back to the spine. It is core area that the
  stepped floorplan pays for and does not use. Since 5362d9b it has no rows
  and carries the metal and front-end fill (50% Metal1, 55% GatPoly).
* Fill kept off the partitions' SRAMs lowered Metal4 by up to 2.8 points
  in the windows over the partitions, where the lowest measured window
  holds 26.74%. Metal1 holds 36.59% of the chip on 4ba256d against the
  kit's 35% minimum (35.67% before the strip lost its rows).
* The SRAM fill check knows an SRAM by its cell name (``RM_IHPSG13_*``) and
  takes its outline as the cell's bounding box. Fill above the SRAMs, on
  Metal5 and the top metals, is allowed and not judged.
* The keep-out check of the chip GDS judges Metal1 to Metal5 and the top
  cell's instances. A shape drawn in the top cell on a layer below
  TopMetal1 other than these metals (Activ or GatPoly fill, for example)
  is not judged. The chip GDS of the release holds none.
* The partition's fast-corner hold margin is 63 ps after extraction in its
  sign-off run on 037e3b6, against the 100 ps that repair aims at.
* Nets around the partition's history SRAM detour through the channel east
  of it, because its pins face down while the halfband logic is placed both
  above and below it.
* The partition's march is hidden behind the top's longer march, so the
  chip's pins hold it only to at most 10,247 cycles against the specified
  8,200. The partition testbench times it to the cycle at the partition's
  bist_done, and catches the mutant of cwd_mbist.sv line 123 (one cycle
  short) there. The chip draw's survivor of line 59, whose descending
  elements stop after one word, is another march that no chip pin shows.
  The two-port march is still never seen alone, and the
  march faults that need a faulty SRAM are checked only for one stuck read
  data bit, by the BIST run on the final netlist.
* The partition's mutant draw on the partition testbench (run ``so_part``
  on 63d6b65) leaves two survivors, both equivalent at the partition's
  ports by the reasoning of Partition testbench, Mutants and coverage.
* A BIST start that met a frame parted the partitions' phase and could
  leave the BIST busy until rst_n. The distributor decides a frame from the
  spine's copy of grp_ready, one cycle old, and partition p takes its beat
  p + 1 cycles after that decision, so a frame decided from S-1 to S+1
  reached u_part0 before its grp_ready fell at S+3 and u_part3 after it.
  Since 4210fb8 the top's start register (u_bist_start) sends the start one
  cycle later when its write meets a decision, and no frame is decided in
  the four cycles from the start (interface description, section Memory
  BIST). ``make bist-start`` runs the RTL of the distributor, u_bist_start
  and four partitions (``tests/cases/part_distrib_bist_tb.sv``) with frames
  always waiting and a start write in each of thirteen cycles around the
  decision on a schedule's first frame. It fails on a frame taken by some
  partitions and refused by others, a frame that all four refuse, a start
  after which the four never stand closed together, or partitions out of
  phase after. On 4210fb8 all thirteen starts are clean, one of them sent a
  cycle late. ``make bist-start-selftest`` runs the bench on a copy whose
  start neither waits nor holds, as before the fix, and must see the
  decisions from S-1 to S+1 part the partitions (it also finds the frames
  decided at S+2 and S+3 refused by all four). Release 1.3 simulates the
  rule at the chip's pins too, in the patched testbench's run bist_steps
  (section Release 1.3).
* Release 1.2 (revision 1) only: a frame decided two cycles before the
  start that begins a schedule reaches u_part3 in the cycle its grp_ready
  falls. u_part3 reopens a cycle later, but core_ready is low for that one
  cycle (S+4), the distributor discards a frame waiting in the FIFO then,
  and the beam sum's flush empties its queue of frame counts. Revision 2
  (release 1.3) hides the head and holds core_ready in S+4; ``make
  eco-bist-start`` and ``make eco-chip-bench`` fail on release 1.2's RTL
  and pass on revision 2 (section Release 1.3).
* In steady traffic at the link's rate no frame waits at the FIFO's head
  in S+4, so the frame that release 1.2 discards there cannot be shown at
  the chip's pins: bist_steps fails on release 1.2 through the beam sum's
  assertion, not through a missing frame, and only the unit bench of
  ``make eco-bist-start``, with the FIFO kept full, shows the discarded
  frame. That bench forms core_ready without ready_hold.
* bist_steps places its writes by two constants read once off a simulation
  (451 ns from a frame's beat 0 to its decision, 130 ns from a request's
  last bit to its application). It checks the link's phase to clk, but a
  change of the RTL's pipeline latencies would move the reported cycles
  without an error. Its beam check cannot see the last schedules before
  the close, whose partial beams the march flushes.
* The start rule's reset trials run against a model of the link FIFO,
  not cwd_link_rx, assert each reset in mid-cycle at two lengths only, and
  never overlap rst_n and link_rst_n after power-up. Outcomes that the
  interface description leaves open are not checked: a start written in
  the first cycle after link_rst_n is refused in 40 of 80 trials (the
  25-cycle resets) because the BIST started before the reset is still
  busy; a start in the first cycle after rst_n meets the partitions'
  clearing pass, and their march then begins at S+3; the gap flag after a
  BIST that follows rst_n is not checked.
* The start rule's quiet trials model a stopped link clock by a link that
  sends nothing, and link_rst_n by the FIFO model's write side alone. The
  interface timing bench's bist run drives both at the chip's pins, but
  parks link_clk only two link cycles after a frame, and starts at a frame
  decision came once in its 72 trials.
* The held registers of release 1.4 (1,201 flops a partition) rest on the
  canceller control's schedule (slots every second cycle, 48 slots a pass,
  settings changed only between passes) and on the halfband's valid
  flags. The argument is in section Release 1.4, and the side-by-side
  simulations and the locked testbenches agree with it, but it is not a
  proof: equivalence is proved only between each netlist and the new RTL.
  A change of the schedule must recheck the step's enable.
* The halfband's held stages load in 0.67 of the cycles, so their gates
  save little (an estimated 0.3 mW a partition).
* A module port left unconnected gives the simulator no error, and a gate
  whose scan_en floats still passes clock edges in simulation (an edge from
  0 to x counts as rising). Every scan_en was checked by reading, and the
  layout's scan stage stops on a gate whose test enable is not on scan_en.
* Registers that follow the partition's inputs in every cycle
  (u_cfg.req_wdata, req_addr, req_write) are not gated, because their
  values in idle cycles would change. In the partition's workload the
  bench drives those inputs at random every cycle.
* The top's banks are not gated (section Release 1.4): the chip's clock
  tree script builds each tree from a list of nets, and the tree builder
  then balances gated branches only roughly.
* The hand-applied self-test patches of mutant 91 and of
  part_tb_pb_valid_long (section Partition testbench, Self-test) apply to
  release 1.3's RTL, not to release 1.4's gated input register.
* The power breakdown reads the SRAMs' access energy as the timer weighs
  it, each enable state by the product of the pins' duties, where the RTL
  makes read and write exclusive. Weighted the RTL's way the SRAM clock
  pins would add about 4.2 mW a partition (runs, "Power breakdown of
  release 1.3"). Sign-off's power figures carry the same reading.
* The interface description's table of BIST cycles counts the controller's
  steps. It does not say that each access reaches its macro two clk edges
  later, which the BIST run on the final netlist takes as given.
* The landing gate takes a generated clock whose only sources are output
  ports and which clocks no register as a forwarded clock, and does not ask
  that any output be timed against it. In the shift mode out_data is timed
  against clk, so out_clk times nothing there and still passes.
* The hand-off's port timing check compares the partition's Liberty arcs in
  the functional mode only. The views' clock tree paths, pin capacitances
  and limits are not compared with the layout.
* The hand-off's sign-off check trusts the sha256 sums that the sign-off
  report records, and takes a run limited to drc and lvs as well as a full
  one.
* The area split (``make area-split``) finds a register's function from
  the structure of its D cone, within 400 cells and six logic cells for a
  port register or delay line. A copy of a register of another width counts
  as state, and on the chip a few shift registers change class between the
  netlist and the routed DEF. Its units for unnamed cells follow the
  registers they drive, so shared logic goes to one unit.
* Flat hold on the layout of b7b61e5 is +0.020 ns at the fast corner, on
  the address inputs of the top's three SRAMs, whose hold time (0.33 to
  0.37 ns) exceeds the flop and two buffers in front of them. The chip's
  own timing, with the partitions as Liberty views, reads +0.027 ns. The
  7 ps between them was not traced. In the release 1.2 run flat timing
  gives setup +0.112 ns and hold +0.047 ns.
* Hold repair put delay cells at the D pins of ``u_regs.cfg_wdata`` and
  ``u_dist.grp_data``, on crossings that the functional constraints make
  false for hold. ``make hold-trace`` shows that only the shift mode times
  them: with test_mode held and scan_en free, one test clock captures
  across the ring's request and the FIFO, a real check, and the ring's and
  the FIFO's registers were clocked 0.71 and 0.54 ns ahead of the core's.
  Since 4ba256d delay cells at the roots of those trees balance them, and
  no delay cell stands on those paths (run record "Delay cells on the FIFO
  and ring crossings"). The balance holds in every mode, so the ring's
  registers, its port registers included, are clocked about 0.7 ns later
  (fast corner) in the functional mode too, within their 20 ns port
  budgets.
* The partition's worst setup path (history SRAM read into
  ``u_hb.operand``, +0.112 ns flat) is routed about 931 um around the SRAM,
  because the register stands on the far side of the macro from its read
  pins. It was not compared with release 1.1's placement.
* The top's functional setup at the slow corner is +0.119 ns in the flow's
  own timing of 4ba256d, +0.110 ns with the metal fill read back, and the
  flat chip's +0.007 ns with fill in the flow's extraction (``make
  fill-timing``), against +0.487 ns in sign-off's timing of the same layout
  without fill (release 1.2 run). Before 4ba256d the flow's end point varied from +0.011 to
  -1.347 ns with floorplan changes away from the spine (run record "Delay
  cells on the FIFO and ring crossings"). The flow's first ECO round also leaves -0.54 ns of
  fast-corner hold on ``u_link.fall_data`` registers, which sign-off times
  against link_clk at the pin and passes.
