Release 1.2: clean-clone sign-off run of b7a5ce1
================================================

Commit b7a5ce1 was cloned into an empty build and ``make signoff`` was run
once, whole (started 00:14, ended 01:40, with the tail of another sign-off
run on the machine for its first 50 minutes). Then ``signoff run
signoff/NAME.toml --release`` was run at each level on that build. b7a5ce1
holds the chip fixes 5362d9b (the strip above u_part1 without rows),
2e14a37 (the GatPoly fill pattern), 24f1795 (the east supply pair beside
out_clk near mid-side) and 4ba256d (the balanced ring and FIFO clock
roots) over the candidate 45c534e, with its documents, records and the
pending list. The partition's sources are those of 45c534e.

The pictures in the README (runs/chip-layout.png, runs/part-layout.png)
were drawn by ``make chip-image`` and ``make routed-image`` from the build
of 4ba256d, whose DEF is the release run's.

The build's layouts equal those measured before the run (run record
"Chip density by region"): the chip's and the partition's DEF and the
chip's netlist have the same sums, dates aside.

Verdicts
--------

===============================  =============================================
run                              verdict
===============================  =============================================
cwd_part, ``make signoff``       SIGNOFF PASS, 29 checks, figures recorded
cwd_part, ``--release``          SIGNOFF PASS, 30 checks
cwd_chip, ``make signoff``       SIGNOFF PASS, 30 checks, figures recorded
cwd_chip, ``--release``          SIGNOFF PASS, 31 checks (its record check
                                 within 2% of the run's figures)
project checks                   all passed: floorplan-check (the core area
                                 listed), keepout-check, sram-fill-check,
                                 reset-x, bist-start, scan-shift, gate-part,
                                 gate-chip, equiv-part, equiv-chip,
                                 flat-timing, current-part, current-chip,
                                 scan-power, shift-drop-part,
                                 shift-drop-chip, bist-gate, handoff
===============================  =============================================

The chip's drc, which failed GFil.g and M1Fil.h on 45c534e, passes: no
marker in the density, well, front-end, back-end and full decks. The
handoff target built every view and checked it.

Report excerpts
---------------

From the logs of the four runs (``make signoff``, then ``--release`` at each
level), build/signoff of the clone::

    make signoff, cwd_part:  PASS  drc  3 of 3 items passed, 1907 s
                             PASS  lvs  11 of 11 items passed, 523 s
                             SIGNOFF PASS cwd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff, cwd_chip:  PASS  slack  69 of 69 items passed, 221 s
                             PASS  ir  2 of 2 items passed, 659 s
                             PASS  lvs  26 of 26 items passed, 895 s
                             PASS  drc  3 of 3 items passed, 2235 s
                             SIGNOFF PASS cwd_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
    --release, cwd_part:     PASS  record  15 of 15 items passed
                             SIGNOFF PASS cwd_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    --release, cwd_chip:     PASS  record  18 of 18 items passed
                             SIGNOFF PASS cwd_chip: 31 passed; not applicable: frozen, rebuilt, faults
                             figures: setup_slack_ns=0.48679 hold_slack_ns=0.055108 power_mw=202.54
    make signoff, own checks: cwd_chip: 22 passed, 0 failed, 1 failed and listed in signoff/pending
                             (floorplan-check, the core area); handoff: every check passed

Figures of the run
------------------

=============================================  ==============  ================
figure                                         cwd_part        cwd_chip
=============================================  ==============  ================
setup, slow corner, sign-off                   +0.147 ns       +0.487 ns
hold, sign-off                                 +0.075 ns       +0.055 ns
power at the workload                          45.63 mW        202.54 mW
static IR drop at the workload                 0.457 mV        7.16 mV
                                               (0.038%)        (0.597%)
drop at 1.25 times scan shift (own check)      1.96 mV         11.99 mV
                                               (limit 9)       (limit 15)
current density at 1.25 times, workload        14.06%          35.73%
(own check, share of the DC limit)
current density at 1.25 times, scan shift      18.42%          38.81%
flat timing (own check)                                        setup +0.112 ns,
                                                               hold +0.047 ns
memory BIST on the final netlist (own check)                   15 of 15 pass
mutants caught, all and control                29 of 30,       28 of 30,
                                               19 of 20        17 of 20
DRC, LVS                                       no marker,      no marker,
                                               LVS clean       LVS clean
placed cells                                   47,073          25,647 top
die / core                                     1,333.44 x      3,418 x 3,463 /
                                               1,164.24 um     2,707.20 x
                                                               2,751.84 um
                                                               (7.45 mm2)
=============================================  ==============  ================

Against the candidate 45c534e (run record "Release 1.2 candidate
45c534e"), the chip's setup rose from +0.243 to +0.487 ns and its hold
from +0.027 to +0.055 ns, since no shift-mode delay cell now stands on the
functional FIFO and ring paths (run record "Delay cells on the FIFO and
ring crossings"). The partition is the same layout and gives the same
figures.

East supply pads
----------------

The east pair's centre stands 8.5 um above the middle of the east side,
beside out_clk. Their feed points, at 1.25 times each load, from
``make current-chip`` (workload) and ``make shift-drop-chip`` (scan shift):

==================  ====================  ====================
feed point          workload              scan shift
==================  ====================  ====================
VDD (3129, 1767.5)  29.7 mA, 4.1%         42.7 mA, 6.2%
VSS (3109, 1665.2)  51.8 mA, 9.9%         83.0 mA, 16.9%
==================  ====================  ====================

The VSS pad strap's TopMetal2 beside the east feed point is the top's most
loaded element of the grid above Metal1: 31.4% of its limit at the
workload and 38.8% in scan shift, the worst element of the shift check.
The drop of each rail is the worst point of the whole rail; the two checks
do not give a drop for each pad.

What stays open
---------------

The core area, 7.45 mm2 against the plan's 7 mm2, stays listed in
signoff/pending after three recorded attempts (run record "Core area:
three attempts toward 7 mm2"). The Metal2 window (800, 2000) over u_part0
stands 0.46 point over the kit's minimum and is listed as thin (run record
"Chip density by region").
