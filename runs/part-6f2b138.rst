Partition: clock tree, routing, GDS and the first full sign-off (6f2b138)
==========================================================================

The stitched placement of a980b17 (43,468 synthesized cells, two canceller
units) was taken through the clock tree, global and detailed routing, fill,
the ECO stage and the GDS with the scripts of commit 6f2b138, and the
finished layout went through one full sign-off run. The flow's own timing
loads the slow and the fast corner in one session, with the extracted
capacitance scaled by 1.12 and 0.88 for the two corners.

Stages
------

Setup is the worst slack at the slow corner and hold at the fast corner,
each mode in a session of its own. The shift mode has 9.7 to 10.2 ns of
setup slack at every stage, and the bist mode reads exactly as func.

===========  ==========  =========  ==========  =========  ==========  ===========
stage        setup (ns)  TNS (ns)   hold (ns)   overflow   router      cell area
                                                           violations  (um2)
===========  ==========  =========  ==========  =========  ==========  ===========
6_cts        +0.447      0          +0.100                             1,019,458
7_groute     +0.473      0          +0.099      0                      1,020,817
8_route      +0.287      0          +0.055                 0           1,020,817
9_final      +0.287      0          +0.055                 0           1,020,817
10_eco       +0.287      0          +0.055                 0           1,020,817
sign-off     +0.351      0          +0.051                 0           1,020,817
===========  ==========  =========  ==========  =========  ==========  ===========

Cell area counts the SRAMs (242,022 um2). The ECO stage found nothing to
repair and passed the finished layout through.

The clock tree has 963 buffers in 11 to 12 levels, with a latency of 1.91
to 2.06 ns and 147 ps of skew by the tree builder's count. Sign-off reads a
mean latency of 1.84 ns at the slow corner, 168 ps of skew, 73 ps of clock
slew and 92 ps of port skew. The SRAM clock pins hang on leaf buffers of
the register tree.

The global route leaves no edge over its real capacity. Against the
adjusted capacities (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) it
reports::

    [INFO GRT-9010] 193 gcell edges exceed the adjusted capacity by 270 tracks; all have free tracks.

Nearly all of these edges lie in the channel east of u_hist.u_mem (x 400 to
450 um, y 500 to 700 um) and in the 7.7 um strip between that SRAM and the
die's west edge. The halfband logic is placed both above and below the
SRAM, whose pins are all on its lower edge, so its read data and the
engine's own nets go round the 400 um wide macro. Detailed routing
converged to 0 violations in 4.6 s. Antennas took 10 diodes after global
routing and 92 jumpers on 90 nets in detailed routing, and check_antennas
then finds none.

The whole back end, from the clock tree to the routed views, took about
40 s, and the timing of every stage in the three modes about 60 s.

First routing and its fix
-------------------------

The first routing of this netlist, with 0.05 ns of setup margin at the
tree and at global routing and no slew limit of its own, missed setup after
extraction::

    u_hist.u_mem/A_DOUT[5]  5.430  (SRAM read)
    _70528_/Y (o21ai_1)     1.708  0.147 pF, slew 2.198 ns
    u_hb.operand[5]/D                                   -0.130 slack

The driver stands below the SRAM and the flop above it, so the net runs
round the macro. The library allows 2.5 ns of slew, so repair left it alone,
and 268 nets had a slew over 1 ns. The layout now holds data slews to
1 ns after each read of the constraints, and the tree and global-route
repairs aim at 0.15 ns of setup margin, which covers the 12% of wire
capacitance that the slow corner adds to the estimate.

======================================  ================  ================
figure                                  first routing     now
======================================  ================  ================
setup, slow corner (flow)               -0.130 ns         +0.287 ns
hold, fast corner (flow)                +0.052 ns         +0.055 ns
router violations                       0                 0
cell area                               1,019,024 um2     1,020,817 um2
======================================  ================  ================

The final run also has the stitched chains, and its setup repair keeps
logic and pin order (no pin swaps or gate copies), as placement does.

Sign-off
--------

The finished layout went through two full runs of ``signoff run
signoff/cwd_part.toml``. The first (27 minutes) ended in FAIL with 19
checks passed: every layout check passed, but the configuration had no
model entry for the chip's capture SRAM, which the chip's testbench
instantiates, and did not declare the scan that the layout inserts, so
bench, coverage, mutants, gatesim, power, ir and goals could not run and
equiv and rtl failed on the scan flops::

    ERROR bench        the bench does not build: %Error-MODMISSING: rtl/cwd_sram_sp512x32.sv:17:3:
                       Cannot find file containing module: 'RM_IHPSG13_1P_512x32_c2_bm_bist'
    FAIL  equiv        5155 of 5796 registers' next states differ from the synthesised netlist

Once the configuration had both entries and its list of unread inputs, the
same layout was run again (40 minutes) and ended in FAIL with 28 checks
passed and two failed:

=============  =================================================================
check          result
=============  =================================================================
layout         placement, macros, grid, routing (0 router violations, no opens
               or shorts), antenna, drc (main and extra rules, 0 markers), lvs
slack          setup +0.351 ns (slow), hold +0.051 ns (fast), every mode
clocks         mean latency 1.84 ns, skew 168 ps, clock slew 73 ps, port skew
               92 ps
power, ir      46.1 mW, 0.42 mV of static drop (0.035%, limit 0.6%)
bench, goals   a partial beam every 200 cycles
equiv, rtl     pass, with scan_en held at 0 and the scan outputs left out
gatesim        FAIL, 22 of 22 items, synthesized and final netlist alike
record         ERROR, runs/signoff.csv has no row for cwd_part
=============  =================================================================

Every gate-level test stops at 4 ns, at the start of the run, on an
assertion of the top's history SRAM wrapper, which the chip's testbench
runs as RTL around the partition's netlist::

    [4000] %Error: cwd_sram_sp256x32.sv:47: Assertion failed in
    cwd_chip_tb.dut.u_dec8.u_hist_q.quiet_before_bist_change: cwd_sram_sp256x32:
    access in the cycle before a BIST enable change

It fails in the same way on the synthesized netlist, with random and
all-ones start states alike, so the layout is not its cause. With the
wrappers' assertions of 51779e7 (the partition's netlist unchanged), a
gatesim run on the same layout still failed 22 of 22, now at 12 ns on
u_dec8.u_hist_i.quiet_before_bist_fall from random start states and at
4 ns on u_sum.count_queued_before_beam from all ones. Memory BIST on the
final netlist stays unchecked until these hold.

The ECO stage read the second run's parasitics and found setup +0.349 ns
and hold +0.051 ns, within 2 ps of sign-off, so it passed the layout
through.

Not checked
-----------

Density (the drc check notes that it was not run), glitch power, memory
BIST and every other test on the final netlist (gatesim), and flat timing
of the partition under the chip. The ECO stage's repair has run only on a
copy of the finished layout timed at 7.85 ns, where it took setup from
-0.083 to +0.182 ns with 160 nets routed anew and 0 router violations.
