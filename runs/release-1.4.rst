Release 1.4: clock gating of the partition's low-duty banks
============================================================

Release 1.4 is commit 0b0abdd. Its release run gives SIGNOFF PASS at both
levels, both ``--release`` runs pass, and every project check passes
(section Release run). The first release run, of cf7895d, failed the
chip on one DRC marker, and two RTL faults found after it were mended
before the second (run record "BIST with the link quiet, and the ring's
view of the core's reset").

Cause
-----

At the sign-off workload release 1.3 draws 45.63 mW a partition and
202.55 mW at the chip, and the four partitions take 90% of it. The power
breakdown of release 1.3 (run record "Power breakdown of release 1.3")
puts 19.70 mW of a partition in its registers and 7.17 mW in its clock
network. A flop on the free-running clock draws about 5 uW at the typical
corner whether or not its value changes, and one behind a closed gate
about 0.4 uW. 838 partition bits were clocked in every cycle while under
1% of cycles loaded them (4.33 mW), and the canceller's and halfband's
operand and product registers loaded every cycle while their results were
taken in 0.24 to 0.67 of the cycles. The SRAMs are enabled only on an
access, and every access is one that the function needs, so they stay as
they are.

Plan and goals
--------------

Each change below was chosen from the breakdown's bank table, with its
saving estimated before the build as bits x 4.5 uW x (1 - load duty),
less about 3 uW a gate. The clock tree's leaf buffers under a closed gate
save more, which the estimate leaves out.

=====================================================  =====  =====  =========
change (partition)                                     bits   gates  estimate
=====================================================  =====  =====  =========
input, configuration, error and weight banks behind    698    16     3.0 mW
gates, values unchanged in every cycle
canceller sums and weights, halfband exponents and     442    11     1.7 mW
peaks behind gates, values unchanged in every cycle
canceller operands and products, halfband operand      1,201  13     2.9 mW
and multipliers loaded only when their value is taken
=====================================================  =====  =====  =========

The goals were set in the sign-off configurations before the build: a
partition at most 38.0 mW (15% below release 1.3 is 38.78 mW) and the chip
at most 168.0 mW (172.16 mW). The top's banks were gated in the first
builds as well (2,184 flops behind 71 gates, 5.4 mW estimated), and the
BIST controller at both levels (118 flops a controller, 0.5 mW); both
were taken out, as the builds below show. So were the halfband's term
records (89 flops), which shift on the free clock again, and two of the
error unit's three gates.

Review
------

A review of the change with only the specification, the interface
description and the list of changes worked the reset, ring write,
scan, BIST, capture, error-path and enable-timing cases. It showed one
fault: the partition's active settings sat behind a gate that stayed closed
during rst_n, so two-state simulation kept them unknown until the first
schedule. Every gate in front of a bank with an asynchronous reset now
opens while that reset is asserted. Three further cases it could not
settle from its files were checked against the RTL and hold (design review
rows 42 to 45).

Builds
------

=============  ==========================================================
build          outcome
=============  ==========================================================
23b82cf        stopped during the partition's sign-off to take the
               review's fix; the power check's instance table summed to
               34.70 mW a partition
b0d9d41        chip setup -6.3 ns at global route: the chip's tree script
               lists its clock nets, and built in one pass each gate stood
               at a leaf of the core tree with its bank's tree on top (the
               decimator's sums 3.8 ns late, one subtree held back 2.2 ns
               by the tree builder for hold)
007aa6e        two-pass tree (gated trees first), a pad strap notch on
               TopMetal2 closed (the chip is 18 um narrower and 15 um lower
               with the smaller partitions): routed setup -0.378 ns on the
               decimator's sample-to-product paths, 1,107 global-route
               edges over capacity against 262 in release 1.3
trials on it   global-route repair margin 0.8 ns: -0.212 ns; wire-length
               limit 400 um: -0.218 ns; useful skew: no change; placement
               density 0.55: -0.165 ns on the FIFO's read pointer to the
               capture's gated write data, clocked 1 ns early, and
               -0.159 ns after the ECO stage
c9e45f6        the top's banks and the BIST controller ungated: routed
               setup +0.216 ns, but a second TopMetal2 notch, made by the
               strap fix's 5 um reach, at the east VDD pad; stopped
aaa1e94        the notch rule held to the layer's spacing: chip setup and
               hold closed, routing clean; sign-off's RTL check stopped on
               three partition arrays written on several gated clocks
               (u_err.errors, u_hb.term, u_hb.operand_term), and the chip's
               drop check on release 1.3's feed points, which lay on no
               wire of the smaller chip; the partition's power check gave
               35.39 mW and the chip's 162.1 mW
cf7895d        the term records on the free clock and one gate for the
               three error registers, the feed points of the new
               floorplan, with a guard at the grid stage; first release
               run: the partition signed off (PASS, ``--release`` PASS,
               35.67 mW), the chip failed DRC on one marker (below)
0b0abdd        the slit bar's edge held back to the spacing (8571230),
               the BIST close inside a schedule and the ring's
               synchronized view of the core's reset (9d127b7); release
               run below
=============  ==========================================================

Release run
-----------

Commit 0b0abdd was cloned into an empty build and ``make signoff`` was run
once, whole (04:39 to 05:57). Then ``signoff run --release`` was run at
each level on that build.

==============================  ==================================================
run                             verdict
==============================  ==================================================
cwd_part, ``make signoff``      SIGNOFF PASS, 29 checks, figures recorded
cwd_part, ``--release``         SIGNOFF PASS, 30 checks
cwd_chip, ``make signoff``      SIGNOFF PASS, 30 checks, figures recorded
cwd_chip, ``--release``         SIGNOFF PASS, 31 checks
project checks                  all pass: floorplan-check (core area listed),
                                keepout-check, sram-fill-check, reset-x,
                                bist-start, chip-steps, gate-enable-check,
                                scan-shift, gate-part, gate-chip, equiv-part,
                                equiv-chip, flat-timing, current-part,
                                current-chip, scan-power, shift-drop-part,
                                shift-drop-chip, bist-gate, handoff
==============================  ==================================================

Report excerpts
^^^^^^^^^^^^^^^

From the run's log and the two ``--release`` logs::

    cwd_part:    PASS  mutants      2 of 2 items passed, 1081 s
                 PASS  drc          3 of 3 items passed, 1597 s
                 SIGNOFF PASS cwd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    --release:   SIGNOFF PASS cwd_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    cwd_chip:    PASS  crossings    12 of 12 items passed, 189 s
                 PASS  slack        69 of 69 items passed, 423 s
                 PASS  lvs          26 of 26 items passed, 924 s
                 PASS  drc          3 of 3 items passed, 2147 s
                 PASS  goals        3 of 3 items passed, 0 s
                 SIGNOFF PASS cwd_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
    --release:   SIGNOFF PASS cwd_chip: 31 passed; not applicable: frozen, rebuilt, faults
    project:     43 quiet trials: 0 did not close and march at S+260 and S+261
                 build/flat/fast.func.summary: setup_wns 3.773 setup_tns 0.000 hold_wns 0.016 hold_tns 0.000
                 VDD  301.0      9.630      12.038              1.003%  15.0        PASS
                 384857 elements, 0 over 70%, worst 25.07%
                 0 of 15 SRAMs fail
                 handoff: every check passed

The chip's routed ECO stage found nothing to repair at the slow corner.
The layout's own fast-corner timing of the routed database still reads
-0.170 ns of hold at u_link.rise_data[6] after its repair, which reports
that it could not meet its margin there. Sign-off's slack check, which
times the link's port registers with their listed clock offset, passes
every mode and corner (hold +0.024 ns at the top). The -0.170 ns is the
end of the ECO's first round, not of the finished layout, whose own
fast-corner hold reads +0.018 ns (run record "Final hold of release 1.4's
chip layout").

First release run
^^^^^^^^^^^^^^^^^

Commit cf7895d ran the same way (18:26 to 20:00 on the previous day). The
partition gave SIGNOFF PASS (29) and ``--release`` PASS (30) at 35.67 mW;
the chip gave SIGNOFF FAIL on one DRC marker with its 29 other checks
passing, goals included (162.97 mW), and every project check passed but the
hand-off, which requires a passing chip run. The marker was Slt.c.TM2,
"Max. TopMetal2 width without requiring a slit = 30.00", at (3,091.83,
1,759.91), the east VDD pad's strap: the strap fix of aaa1e94 had moved a
slit bar's edge onto a grid strap 0.82 um away to close a notch, which
joined the 30 um bar and the 10 um strap. 8571230 moves such an edge back
to the layer's spacing instead; the grid stage then draws the bar 28.82 um
wide and 2 um from the strap, and the second run's DRC passes::

    cf7895d:     FAIL  drc          3 of 4 items passed, 2609 s
                   fail rule/Slt.c.TM2: 1 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (3091.83, 1759.91) in cwd_chip
                 SIGNOFF FAIL cwd_chip (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

Power
-----

Sign-off's power check at the workload, in mW (release 1.3 from its
clean-clone sign-off of f3c4f6b):

=================  ========  ========  =========  =========  ========  ========
group              part 1.3  part 1.4  top 1.3    top 1.4    chip 1.3  chip 1.4
=================  ========  ========  =========  =========  ========  ========
clock network      7.17      4.77      5.52       5.60       34.19     24.70
registers          19.70     12.46     10.59      10.66      89.39     60.49
combinational      9.91      9.33      1.51       1.54       41.16     38.87
SRAM macros        8.85      8.86      0.18       0.18       35.60     35.60
pads               0         0         2.22       2.22       2.22      2.22
total              45.63     35.42     20.02      20.20      202.55    161.89
=================  ========  ========  =========  =========  ========  ========

The partition saves 10.21 mW (22.4%) against the 8.0 mW that the bank
table estimated, the rest in the clock tree's leaves below the closed
gates. The chip saves 40.66 mW (20.1%). The goals were 38.0 and 168.0 mW.
The first release run gave 35.67 and 162.97 mW on the same RTL but for the
two mends; the difference is the clock tree's (5.01 against 4.77 mW).

Clock tree and closure
----------------------

==================================  ============  ============
partition                           release 1.3   release 1.4
==================================  ============  ============
clock gates                         21            61
clock buffers                       949           1,034
hold buffers                        304           200
clock power (mW)                    7.17          4.77
clock latency, slow corner (ns)     1.70          1.90
port skew, slow corner (ns)         0.089         0.110
clock skew, all registers (ns)      0.166         0.174
setup / hold at sign-off (ns)       +0.147/0.075  +0.476/0.066
==================================  ============  ============

Latency and skew are sign-off's clocks figures. Buffer counts are from
the routed netlist (clkbuf and hold instances).

The chip: setup +0.220 ns and hold +0.024 ns at sign-off (release 1.3:
+0.487 and +0.055), flat timing setup +0.157 ns and hold +0.016 ns. Scan
shift draws 70.5 mW a partition and 301.0 mW at the chip (69.2 and 295.0 in
release 1.3), so it still sets the grid: 12.04 mV of drop at the top at
1.25 times (limit 15 mV), 2.54 mV in the partition (9 mV), and current
density at most 25.1% of the DC limit.

Not checked
-----------

The metal density windows of the chip were checked only by sign-off's DRC
in this run, not by the project's own window measurement of release 1.2.
The second pulse of a BIST start with the link quiet was simulated in the
start rule's bench, not at the chip's pins.

