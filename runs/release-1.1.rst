Release 1.1: make signoff from a clean clone of 202c5ce
=======================================================

Commit 202c5ce (release 1.1, named by its commit) was cloned into an empty
folder beside the project's checkout, with an empty build tree, and
``make signoff`` was run once, whole, as the README writes it, with the
thread counts that the Makefile pins (8 for the layout and the chip's
sign-off, 6 for the partition's sign-off, which runs beside the chip's
layout). The run took 62 minutes (08:31 to 09:33) and exited 0. ``signoff
run signoff/NAME.toml --release`` followed at both levels on the same
build, side by side (09:38 to about 10:20). The lock check ran against the
locked limits and passed at both levels.

Verdicts
--------

====================  ==================================  =====================================
level                 make signoff (--record)             --release
====================  ==================================  =====================================
cwd_part              SIGNOFF PASS, 29 checks passed      SIGNOFF PASS, 30 checks passed
cwd_chip              SIGNOFF PASS, 30 checks passed      SIGNOFF PASS, 31 checks passed
====================  ==================================  =====================================

Not applicable at both levels: frozen, rebuilt and faults (nothing is
configured for them), and levels at the partition, which holds no
hardened block. The record check is not applicable in a ``--record`` run
and passed in both ``--release`` runs, whose figures lie within 2% of the
rows that the first run wrote to runs/signoff.csv.

From the two ``--release`` runs::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        63 of 63 items passed, 160 s
    PASS  drc          3 of 3 items passed, 534 s
    SIGNOFF PASS cwd_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        69 of 69 items passed, 376 s
    PASS  drc          3 of 3 items passed, 2201 s
            note: not counted: 665 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    SIGNOFF PASS cwd_chip: 31 passed; not applicable: frozen, rebuilt, faults

The routed chip and partition of this run are runs/chip-layout.png and
runs/part-layout.png, drawn from its final DEF files.

Figures
-------

================================================  ==================  ==================
figure                                            cwd_part            cwd_chip
================================================  ==================  ==================
setup, worst of every mode, slow corner           +0.272 ns           +0.091 ns
hold, worst of every mode and corner              +0.063 ns           +0.049 ns
power, sign-off workload                          47.26 mW            209.93 mW
static IR drop at the workload                    0.036% (0.43 mV)    0.615% (7.38 mV)
DRC                                               no marker           no marker
LVS                                               pass                pass
line and branch coverage                          99.8%, 99.7%        99.1%, 98.2%
mutants, all and control                          29 of 30, 19 of 20  28 of 30, 16 of 20
synthesized cells                                 43,299              17,158
placed cells                                      49,245              27,231
core area                                         1.564 mm2           8.030 mm2
================================================  ==================  ==================

The partition's workload is now the partition testbench's ``part_workload``
run, so its power (47.26 mW) differs from release 1.0's 45.75 mW, which
came from the chip testbench. The chip counts each partition with the
47.26 mW of its own run. Sign-off sets the 665 Pad.fR markers aside where a
bond pad meets its I/O cell, as in release 1.0.

The chip's mutant draw numbers its mutants afresh since u_bist_start was
added: its six survivors are the same places as before, reasoned out in
Verification (Mutants and coverage). The partition's two survivors are
cwd_mbist.sv line 91 and cwd_cancel_ctrl.sv line 150, also reasoned out
there.

Own checks
----------

==================  =======  =====================================================================
check               verdict  figures
==================  =======  =====================================================================
floorplan-check     pass     partition 12 items; chip 22 items, the core area listed in the
                             pending list
keepout-check       pass     no Metal1 to Metal5 shape and no cell in (2794.16, 3091.52) to
                             (3044.16, 3341.52) um; 50 strap vias of the TopMetal grid
sram-fill-check     pass     15 SRAMs, no fill inside their outlines below Metal5
reset-x             pass     4,022 samples after 24 reset cycles, no error
scan-shift          pass     partition 2 chains of 2,898; chip 8 chains of 3,301
gate-part           pass     20 items
gate-chip           pass     22 items
equiv-part          pass     RTL to synthesis to routed netlist, equivalent
equiv-chip          pass     the same, with the pads' models
flat-timing         pass     setup +0.060 ns, hold +0.037 ns (fast corner)
current-part        pass     worst 14.76% of the DC limit at 1.25 times the workload
current-chip        pass     worst 34.85%
scan-power          run      partition 75.8 mW in shift; the chip without its partitions 26.3 mW
shift-drop-part     pass     2.61 and 2.64 mV on VDD and VSS at 1.25 times, against 9 mV;
                             worst current 23.69%
shift-drop-chip     pass     12.63 and 12.39 mV at 1.25 times, against 15 mV; worst current 21.72%
bist-gate           pass     15 of 15 SRAMs, marches as specified, BIST_CTRL done at S+10,256
handoff             pass     abstract, port timing, equivalence and GDS checksums
bist-start          pass     0 of 13 start cycles part the partitions or lose a frame
==================  =======  =====================================================================

What was not run
----------------

The antenna check with the kit's stricter deck, the CI lanes (run
separately on the same commit's successors) and a review of the flat
timing paths of this run one by one (the record of 8189eca's paths stands
for the previous layout) were not part of this run.
