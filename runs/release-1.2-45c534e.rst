Release 1.2 candidate 45c534e: clean-clone sign-off run
=======================================================

Commit 45c534e (stepped spine, cut partition, capture selection at
u_dist) was cloned into an empty build, and ``make signoff`` was run once,
whole (79 minutes with other runs on the machine). The partition signs off
and the chip does not, so 45c534e is not a release. Release 1.1 (202c5ce)
stays the signed-off release.

Verdicts
--------

===============================  =============================================
run                              verdict
===============================  =============================================
cwd_part, ``make signoff``       SIGNOFF PASS, 29 checks, figures recorded
cwd_part, ``--release``          SIGNOFF PASS, 30 checks
cwd_chip, ``make signoff``       SIGNOFF FAIL, 28 passed, failed: ir, drc
cwd_chip, ``--release``          not run, since the chip failed before it
project checks                   all passed but current-chip and handoff,
                                 which read the chip's sign-off results
===============================  =============================================

Failures and causes
-------------------

``ir`` stopped before solving: ``power.sources: ['TopMetal2', 1727.5,
3408.0] lies on no wire of VDD``. The chip's sign-off configuration still
named the feed points of release 1.1's pads, and the stepped floorplan
moved every supply pad. The points now follow the grid stage's
sources_VDD.txt and sources_VSS.txt (f15424f). A drop run on this build
with them (``--only ir``) passes: 0.561% on VDD and 0.583% on VSS at the
workload, 6.99 mV worst under u_part1 (release 1.1: 0.615%).

``drc`` failed two density rules of the kit:

.. code-block:: text

   fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1709.00, 1731.50)
   fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any
        800.0 x 800.0 um2 chip area [%]: 25.00' at (2000.00, 2800.00)

A measurement on the streamed GDS gives global GatPoly 14.79% and the
window from (1600, 2400) to (2400, 3200) at 24.90% Metal1, the only one
under 25% (the next is 25.37%). That window holds the strip above u_part1,
which takes no cells and whose rows carry only the grid's Metal1 rails, too
close together for the Metal1 fill pattern. The global GatPoly falls
because the die shrank while the pad ring, the keep-out and the
partitions, which carry no fill of their own, did not give GatPoly.

Fixes and what is open
----------------------

* Feed points: fixed and checked by the drop run above.
* Metal1 window: open. Removing the strip's rows in the floorplan would let
  the Metal1 fill take the strip (about 0.19 mm2 of the window at the
  pattern's 50% against 11.6% of rails). A first try matched no row,
  because the rows there start in the column channel, east of u_part0, and
  it was taken back unrun.
* Global GatPoly: open. It needs about 0.025 mm2 more GatPoly, for
  instance GatPoly and Activ fill between the cells inside the partitions
  or a denser GatPoly pattern in the top's free area within the kit's fill
  rules (width at most 5 um, space at least 0.8 um, 1.1 um to
  transistors, 0.18 um end cap over Activ fill). Neither was tried.
* The chip's ``--release`` run and the whole release run of a fixed commit
  remain to be made.

Figures of the run
------------------

=============================================  ==============  ================
figure                                         cwd_part        cwd_chip
=============================================  ==============  ================
setup, slow corner, sign-off                   +0.147 ns       +0.243 ns
hold, sign-off                                 +0.075 ns       +0.027 ns
power at the workload                          45.63 mW        202.62 mW
static IR drop at the workload                 passes          0.583% (drop run
                                                               after the fix)
drop at 1.25 times scan shift (own check)      1.96 mV         11.71 mV
                                               (limit 9)       (limit 15)
current density, workload (own check)          14.06%          not run (no
                                                               current file)
current density, scan shift (own check)        18.42%          23.14%
flat timing (own check)                                        setup +0.112 ns,
                                                               hold +0.020 ns
memory BIST on the final netlist (own check)                   15 of 15 pass
mutants caught, all and control                29 of 30,       28 of 30,
                                               19 of 20        17 of 20
DRC, LVS                                       no marker,      GFil.g, M1Fil.h;
                                               LVS clean       LVS clean
die / core                                     1,333.44 x      3,418 x 3,463 /
                                               1,164.24 um     2,707.20 x
                                                               2,751.84 um
=============================================  ==============  ================
