Release 1.4: clock gating of the partition's low-duty banks
============================================================

Release 1.4 is not signed off: its release run's chip failed DRC on one
marker (section Release run). Release 1.3 stays the signed-off release.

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
               floorplan, with a guard at the grid stage; release run
               below
=============  ==========================================================

Release run
-----------

Commit cf7895d was cloned into an empty build and ``make signoff`` was run
once, whole (started 18:26, ended 20:00). Then ``signoff run
signoff/cwd_part.toml --release`` was run on that build. The chip had no
``--release`` run, because its sign-off failed.

==============================  ==================================================
run                             verdict
==============================  ==================================================
cwd_part, ``make signoff``      SIGNOFF PASS, 29 checks, figures recorded
cwd_part, ``--release``         SIGNOFF PASS, 30 checks
cwd_chip, ``make signoff``      SIGNOFF FAIL: drc, one marker; 29 checks pass,
                                goals included
project checks                  all passed but handoff, which requires a passing
                                chip run: floorplan-check (core area listed),
                                keepout-check, sram-fill-check, reset-x,
                                bist-start, chip-steps, gate-enable-check,
                                scan-shift, gate-part, gate-chip, equiv-part,
                                equiv-chip, flat-timing, current-part,
                                current-chip, scan-power, shift-drop-part,
                                shift-drop-chip, bist-gate
==============================  ==================================================

The marker is Slt.c.TM2, "Max. TopMetal2 width without requiring a slit =
30.00", at (3,091.83, 1,759.91), the east VDD pad's strap. The strap fix
of aaa1e94 had moved a slit bar's edge onto a grid strap 0.82 um away to
close a notch, which joined the 30 um bar and the 10 um strap. 8571230
moves such an edge back to the layer's spacing instead; on this run's
floorplan the grid stage then draws the bar 28.82 um wide and 2 um from the
strap, with no same-net notch on TopMetal1, TopMetal2 or Metal5, and the
east VDD feed point 1 um lower. It has not been through a sign-off run.

Report excerpts
^^^^^^^^^^^^^^^

From the run's log and the partition's ``--release`` log::

    cwd_part:    SIGNOFF PASS cwd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    --release:   SIGNOFF PASS cwd_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    cwd_chip:    PASS  slack        69 of 69 items passed, 710 s
                 PASS  lvs          26 of 26 items passed, 1200 s
                 FAIL  drc          3 of 4 items passed, 2609 s
                   fail rule/Slt.c.TM2: 1 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (3091.83, 1759.91) in cwd_chip
                 PASS  goals        3 of 3 items passed, 0 s
                 SIGNOFF FAIL cwd_chip (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record
    project:     build/flat/slow.func.summary: setup_wns 0.166 ... build/flat/fast.func.summary: ... hold_wns 0.032
                 VDD  303.0      9.690      12.112              1.009%  15.0        PASS
                 383279 elements, 0 over 70%, worst 29.12%
                 0 of 15 SRAMs fail
                 failed: handoff

Power
-----

Sign-off's power check at the workload, in mW (release 1.3 from its
clean-clone sign-off of f3c4f6b):

=================  ========  ========  =========  =========  ========  ========
group              part 1.3  part 1.4  top 1.3    top 1.4    chip 1.3  chip 1.4
=================  ========  ========  =========  =========  ========  ========
clock network      7.17      5.01      5.52       5.73       34.19     25.76
registers          19.70     12.47     10.59      10.57      89.39     60.46
combinational      9.91      9.34      1.51       1.59       41.16     38.93
SRAM macros        8.85      8.85      0.18       0.18       35.60     35.60
pads               0         0         2.22       2.21       2.22      2.21
total              45.63     35.67     20.02      20.29      202.55    162.97
=================  ========  ========  =========  =========  ========  ========

The partition saves 9.96 mW (21.8%) against the 8.0 mW that the bank table
estimated, the rest in the clock tree's leaves below the closed gates. The
chip saves 39.58 mW (19.5%). The goals were 38.0 and 168.0 mW.

Clock tree and closure
----------------------

==================================  ============  ============
partition                           release 1.3   release 1.4
==================================  ============  ============
clock gates                         21            61
clock buffers                       949           1,069
hold buffers                        304           239
clock power (mW)                    7.17          5.01
clock latency, slow corner (ns)     1.70          1.73
port skew, slow corner (ns)         0.089         0.101
clock skew, all registers (ns)      0.166         0.200
setup / hold at sign-off (ns)       +0.147/0.075  +0.518/0.055
==================================  ============  ============

Latency and skew are sign-off's clocks figures; the gates' subtrees add
34 ps to the mean latency and 34 ps to the skew.

The chip: setup +0.371 ns and hold +0.040 ns at sign-off (release 1.3:
+0.487 and +0.055), flat timing setup +0.166 ns and hold +0.032 ns. Scan
shift draws 71.0 mW a partition and 303.0 mW at the chip (69.2 and 295.0 in
release 1.3), so it still sets the grid: 12.11 mV of drop at the top at
1.25 times (limit 15 mV), 2.03 mV in the partition (9 mV), and current
density at most 29.1% of the DC limit.

Not checked
-----------

The chip's ``--release`` run and the hand-off did not run to a pass. The
metal density windows of the chip were checked only by sign-off's DRC in
this run, not by the project's own window measurement of release 1.2.

