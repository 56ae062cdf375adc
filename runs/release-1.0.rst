Release 1.0: make signoff from a clean clone of 8189eca
=======================================================

Commit 8189eca (release 1.0, named by its commit) was cloned into an empty folder with an empty
build tree, and ``make signoff THREADS=8`` was run once, whole: both levels
from their sources to GDS with the ECO, the sign-off command with
``--record`` at both levels, then the project's own checks. The run took
104 minutes (22:33 to 00:17). ``signoff run signoff/NAME.toml
--release`` followed at both levels on the same build. The lock check is not applicable in the clone, which holds no locked copy beside it; ``signoff lock`` passes in the project's own checkout.

Verdicts
--------

====================  ======================================  =================================================
level                 make signoff (--record)                 remarks
====================  ======================================  =================================================
cwd_part              SIGNOFF PASS, 28 checks passed          ``--release``: SIGNOFF PASS, 29 checks passed
cwd_chip              SIGNOFF FAIL, 26 passed, equiv and rtl  ``--release``: SIGNOFF FAIL, 27 passed, equiv,
                      failed, drc open                        rtl and drc failed, record within 2%
====================  ======================================  =================================================

The chip's equiv and rtl checks stopped on the configuration: its
``[[inserted]]`` entry listed the partitions' scan inputs as ports, and
the check takes only ports of the final netlist. With those pins held with
scan_en instead (db75e54), both pass on the layout of this release
(``--only equiv,rtl`` in the project's build, whose chip layout has the
same DEF checksum as the release's). DRC left three classes open:

- GFil.j, 55,772 GatPoly fill boxes ending on Activ fill with less than
  the 0.18 um end cap. The GatPoly fill pattern (7 um across) did not line
  up with the Activ pattern (5 um).
- M2Fil.h in 16 and M3Fil.h in 5 of the 800 um windows, over the
  partitions, under 25%. The fill of a8d292d brought these down from 61 and
  23 and cleared M2.j, M4Fil.h and M5Fil.h.
- Pad.fR is not counted at the bond pads: sign-off sets 665 such markers
  aside as lying where a bond pad meets its I/O cell.

Figures
-------

================================================  ================  ================
figure                                            cwd_part          cwd_chip
================================================  ================  ================
setup, worst of every mode, slow corner           +0.272 ns         +0.079 ns
hold, worst of every mode and corner              +0.063 ns         +0.052 ns
power, sign-off workload                          45.75 mW          203.68 mW
static IR drop at the workload                    0.035% (0.42 mV)  0.595% (7.15 mV)
LVS                                               pass              pass
DRC                                               0 markers         three classes open
line and branch coverage                          99.3%, 98.3%      pass
mutants (all, control)                            93.3%, 80.0%      pass
levels (the partition's own run, same GDS)                          pass
================================================  ================  ================

The chip's power counts each partition with the 45.75 mW of its own run,
and its IR analysis loads each partition's pins with that power.

Own checks
----------

===================  =======  ==================================================================
check                verdict  figures
===================  =======  ==================================================================
floorplan-check      pass     partition 61.8% at placement; chip 22 items, core area listed
reset-x              pass     4,022 samples after 24 reset cycles, no unknown control output
scan-shift           pass     partition 2 chains of 2,898; chip 8 chains of 3,300 to 3,301
gate-part            pass     20 items
gate-chip            pass     22 items
equiv-part           pass     RTL to synthesis to routed netlist
equiv-chip           pass     the same, with the pads' models
flat-timing          fail     the script looked for the chip run under the flow's own folder;
                              with db75e54 on the release's runs: setup +0.053 ns, hold +0.035 ns
current-part         pass     worst 14.56% of the DC limit at 1.25 times (Metal1 rail)
current-chip         fail     the script took the partitions' power from the instance table,
                              where a block has none; with db75e54: worst 31.63% (Metal1 rail)
scan-power           run      partition 75.8 mW in shift; the chip without its partitions, pads
                              included, 26.2 mW
shift-drop-part      pass     6.80 and 6.19 mV on VDD and VSS at 1.25 times, against 9 mV
shift-drop-chip      pass     11.75 and 10.71 mV at 1.25 times, against 15 mV; worst current 22.8%
bist-gate            pass     15 of 15 SRAMs, marches of 2,560, 2,816 and 5,120 cycles, last
                              access at S+10,250 as specified; a read one cycle early sees BUSY
handoff              pass     abstract, port timing, equivalence and GDS checksums
===================  =======  ==================================================================

The two own checks that failed did so in the scripts, not in the design;
their corrected runs above read the release run's files. The partition's
run figures are recorded in runs/signoff.csv for both levels.
