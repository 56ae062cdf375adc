Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each fault below was shown with a failing case,
the plan was corrected, and each row names the test or run that covers it.
Rows 13 to 15 come from a second review of the plan, and row 16 from the
model's cancellation case after the RTL freeze. Rows 36 to 39 come from
two reviews of the release 1.3 patch, each with only the interface
description and the patch. Rows 40 and 41 are faults of the release 1.4
plan, and rows 42 to 45 come from a review of its clock gating with only
the specification, the interface description and the list of changes.
Rows 46 and 47 are faults found in release 1.4's RTL after its first
build. The state column says what has been run on the design as it
stands.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 20 12

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - 1
     - link_rst_n for one link_clk cycle with the FIFO empty at pointer 2
       (Gray 11) drops the write pointer to 00, and the core replays one to
       three stale slots. rst_n alone in mid-traffic leaves a count of 3 in a
       two-frame FIFO.
     - serious
     - The write pointer moves only on a whole checked frame and clears only
       at power-up. After rst_n the read side takes the synchronized write
       pointer and starts at the next whole frame.
     - bench runs ``test=reset_link`` (link_rst_n at each pointer value, FIFO
       empty and full) and ``test=reset_core`` (rst_n mid-traffic)
     - see below
   * - 2
     - ring_rst_n 4 ns after the core's first synchronizer flop sees a
       request clears the held address and data, and the core writes
       register 0 with 0.
     - serious
     - ring_rst_n clears only the request flag and framing. Address, data and
       direction load only while request and acknowledge are both low.
     - bench run ``test=reset_ring``: ring_rst_n from 50 ns before to 262 ns
       after a write's last bit
     - see below
   * - 3
     - Gate simulation starts the SRAMs all ones, every weight reads
       (-1, -1), and the first beams differ from the model.
     - serious
     - Clearing pass of weights and histories after rst_n and after BIST. A
       partition counts as in reset until it ends.
     - sign-off gate simulation from random and all-ones starts; bench run
       ``test=reset_core``
     - see below
   * - 4
     - A BIST start at a random cycle changes A_BIST_EN while u_hist is busy,
       which the datasheet forbids, and march data leaves as beams.
     - serious
     - BIST starts at a schedule boundary, holds the datapath as in reset and
       drops every memory enable for a cycle each side of the change. A
       clearing pass follows.
     - assertion in each SRAM wrapper; bench run ``test=bist`` starting BIST
       mid-traffic
     - see below
   * - 5
     - Under rst_n the divide-by-5 stops out_clk, which stays unknown in
       four-state simulation.
     - minor
     - out_clk, out_frame and out_data are held low during rst_n, and idle
       frames follow release.
     - bench run ``test=reset_core`` on the output pins; the four-state reset
       simulation
     - see below
   * - 6
     - One group's exponent steps from 3 to 4, its mantissa halves while its
       weights do not, and the beam weights that group 6 dB low.
     - serious
     - The second halfband's output is converted to fixed point with a stated
       width and saturation. The canceller and the beam work in fixed point.
     - bench run ``test=exponent`` with a 6 dB step on one group and a
       reference whose exponent toggles, bit-exact against the model
     - see below
   * - 7
     - With 16-bit weights, a half-scale reference and mu = 2^-10, updates
       round to zero below an error of 2^-5, and cancellation stops near 24 dB.
     - serious
     - 32-bit weights in high and low halves, update on alternating halves of
       the taps, and a cancellation target in the specification.
     - model check of the cancellation target; bench run ``test=convergence``
     - see below
   * - 8
     - Vertical Metal5 straps run parallel to the SRAMs' vertical Metal4
       supply bars and miss most of them.
     - serious
     - Metal5 and TopMetal2 horizontal, TopMetal1 vertical, at both levels,
       and local Metal5 straps over the top's SRAMs.
     - sign-off macros, grid and lvs at both levels; the floorplan check's
       strap directions and Via4 count on every SRAM supply pin
     - see below
   * - 9
     - At 48.08 cycles a frame (link 4% fast), synchronizer quantization gives
       a 47-cycle interval, and the next frame lands inside a 48-cycle
       schedule.
     - minor
     - The distributor starts frames at least 48 cycles apart, and the FIFO
       absorbs the difference.
     - bench run ``test=link_errors`` with link_clk at 19.23 ns and drifting
       phase
     - see below
   * - 10
     - Three complex multipliers a canceller unit (twelve real 16 x 16)
       exceed the unit's 9,300 cells before its reference slice.
     - serious
     - The update reuses a filter multiplier, so a unit has two complex
       multipliers.
     - trial synthesis of cwd_cancel_unit alone, counts against the budget
     - see below
   * - 11
     - A synthesis of 107,000 cells at two units makes the sizing rule pick
       three units, with 19 SRAMs and a core over 7 mm2.
     - minor
     - Placed counts are compared with placed counts, the core stays within
       7 mm2, and two units give the 15 SRAMs of the exit criteria.
     - first-synthesis record in runs/; the floorplan check counts SRAMs and
       core area
     - see below
   * - 12
     - Sign-off counts partitions as macros at the top (about 87%), while the
       plan's flat figure is 57%.
     - minor
     - 62% is each partition's utilisation_pct. The top's and the flat figures
       are recorded with their reason.
     - the floorplan check reads each level's figure
     - see below
   * - 13
     - All four partitions end their clearing pass in cycle T while the
       distributor sends a frame in cycles F to F+3. With T = F+2,
       partitions 0 and 1 drop the frame and 2 and 3 take it, so the beam
       sum adds windows 400 ns apart until the next reset.
     - serious
     - Each partition reports grp_ready. The distributor sends a frame only
       when all partitions and the decimator are ready, and a partition
       never drops a single beat.
     - bench run ``test=reset_core``: rst_n released at 17 phases against
       the frame, beams bit-exact
     - see below
   * - 14
     - The decimator raises valid for one 8 ns cycle and the framer samples
       every 40 ns. With the link 50 ppm off, about 50 of every 62 beams are
       lost, while static timing is clean.
     - serious
     - The divider's phase is brought into the clk domain. The decimator
       changes beam data only in the last clk cycle of a clk_div5 period and
       holds it for exactly one period.
     - bench runs ``test=convergence`` (link 50 ppm slow) and ``test=exponent``
       (50 ppm fast); assertion on the hand-off in the decimator
     - see below
   * - 15
     - Scan capture (test_mode 1, scan_en 0) is timed in no mode, so a hold
       failure between former clock domains is missed.
     - serious
     - In the shift mode scan_en has no case analysis, so shift and capture
       paths are timed together at 40 ns with every domain on the one test
       clock, and hold is repaired there.
     - sign-off timing of the shift mode at the fast corner
     - see below
   * - 16
     - A block that grows by 6 dB over the one before clips, because the
       encoder places the previous block's peak in the mantissa's top bit.
       In the cancellation case 0.9% of the mantissas of group 0 and the
       reference clip, and the clipped leakage leaves intermodulation that
       the linear canceller cannot remove, while the case's Doppler tone
       lies 54 dB below the leakage.
     - serious
     - One bit of headroom at both halfband inputs,
       ``E[j] = max(0, bitlen(P[j-1]) - 14)``, exponents 0 to 18, in the
       specification, the model and the RTL. Ports and widths stay.
     - model test ``test_block_grows_6db_without_saturating``; bench run
       ``test=block_step`` with one group and the reference stepping up by
       6 dB inside a block
     - see below

State
-----

The state of each row on the design as it stands. The bench runs name the
chip testbench's runs, all of which pass in both simulators; the sign-off
runs are recorded in runs/.

==  ======================================================================
#   state
==  ======================================================================
1   closed: ``reset_link`` and ``reset_core`` pass
2   closed: ``reset_ring`` passes
3   closed at the partition: ``reset_core`` passes, and the sign-off gate
    simulation passes all runs from three random and an all-ones start
    (runs/, partition sign-off of 065edaf); the chip's first full run
    passes its gate simulation too (runs/, chip-2bf4eb3)
4   closed: ``bist`` passes, and the wrappers' assertions never fire; the
    BIST start first deadlocked (the distributor stopped frames before the
    partitions reached their boundary) and was fixed at the cause
5   closed: ``reset_core`` and the four-state reset simulation pass
6   closed: ``exponent`` passes bit-exact
7   closed: the model reaches -109.1 dB bit-exact against the -40 dB
    target over decimated samples 2,000 to 2,499, and ``convergence``
    matches the model's beams bit-exact at the output pins
8   the floorplan check passes at both levels (strap directions, a Via4 at
    every crossing of a Metal5 strap with an SRAM supply bar); sign-off's
    macros, grid and lvs pass at both levels in the release run of 8189eca
9   closed: ``link_errors`` passes with the link 4% fast
10  closed: the fix holds (two complex multipliers a unit, each of three
    real products). A unit measures 13,250 cells (037e3b6), which is now
    its budget, because the canceller schedule (filter pass 48 cycles on
    two complex multipliers, update 48 issue slots, 159 of 192 cycles)
    bounds a unit to two complex multipliers (specification, section
    Budgets)
11  closed: two units are kept, for the same schedule and because two
    units give the 15 SRAMs of the exit criteria; the partition's measured
    size is its budget. The chip's core of 7.45 mm2 (b7b61e5, 8.03 mm2 at
    037e3b6) stays over the plan's 7 mm2 and is listed in the pending list
    with this cause (rows 17 to 29)
12  closed: the floorplan check prints the partition's 62% entering
    placement, the top's own and the flat figures
13  closed: ``reset_core`` passes at 17 release phases
14  closed: ``convergence`` and ``exponent`` pass with the link 50 ppm off
15  the shift mode times capture paths (scan_en free); in the release run
    of 8189eca the partition reads +0.063 ns of hold at the fast corner in
    shift, the chip +0.052 ns, and flat timing of both levels +0.035 ns
16  closed: the model test passes and the model's case clips only in block 0
    (Verification, section Block floating point headroom); every bench run
    passes bit-exact at 9d8bcc3, and ``block_step`` (6 dB step inside a
    block) passes bit-exact with no saturated mantissa; the partition's
    synthesis of 9d8bcc3 counts 43,302 cells against 43,468 before the
    change
==  ======================================================================

Area recovery review
--------------------

The changes made to bring the core towards the specification's 7 mm2 (the
stepped spine, the partition outline at a ratio of 0.87, the partition's
register cuts, synthesis at the highest effort and the capture group
selection in u_dist) were reviewed twice: once as planned, in rows 17 to
22, and once as built, in rows 23 to 29. The state column gives what has
been run on b7b61e5 and, where it says so, in the release 1.2 run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 20 12

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - 17
     - A register cut that removes a halfband stage moves the march start
       to 238 cycles, so a locked cycle count changes.
     - serious
     - A cut is admitted only with every cycle count unchanged, shown by the
       unit and partition benches before layout.
     - the partition bench runs on each cut; the locked benches in CI
     - closed for the cuts of 7d8f666, 6794630 and 0f03e7e (run record
       "Partition area recovery"); the BIST unit bench passes on 4e5534a
   * - 18
     - A spine of 150 um against the recorded routing demand: release 1.1's
       busiest stretch carries 969 nets at a use of 0.652 of its tracks.
     - serious
     - The spine's height follows the measured demand. The east stretch is
       170 um and holds no SRAM, and the west stretch holds the SRAMs.
     - ``make spine-demand``; global route overflow per attempt
     - the east stretch uses 0.689 of its tracks at its west end and the
       west stretch 0.528 (run record "Spine routing demand of the stepped
       floorplan"); overflow 582 at global route, no router violation
   * - 19
     - Outline and macro placement counted as an area attempt: at a fixed
       62% they move the partition's core by almost nothing.
     - serious
     - Removed as an attempt. The outline follows the cell area.
     - core and die per attempt (run record "Core area: three attempts
       toward 7 mm2")
     - closed
   * - 20
     - The top's SRAMs moved into the east column: upright ones need a
       447 um column, and turned ones need straps of their own.
     - serious
     - The stepped floorplan has no east column and keeps the SRAMs upright
       in the spine's west stretch.
     - sign-off's macros, grid and ir checks; ``make current-chip``
     - closed: all pass in the release 1.2 run (b7a5ce1); current density
       35.7% at the workload
   * - 21
     - Timing with fill as written: the layout's timing does not see the
       metal fill.
     - serious
     - ``make fill-timing`` reads the fill into the routed databases and
       times both levels and the flat chip with it.
     - ``make fill-timing`` (run record "Timing with the metal fill on
       release 1.1" and the release 1.2 record)
     - passes on release 1.1 and on 4ba256d, the release 1.2 layout (flat
       setup +0.007 ns with fill; run record "Chip density by region")
   * - 22
     - Smaller points: utilization flat at one stage only, the 15 SRAMs and
       two canceller units kept, flat paths at removed registers, and a
       release record committed after the commit that it measured.
     - minor
     - Each is stated where it is used.
     - the README and the release record
     - closed in the README and run record "Release 1.2", which was
       committed after the run of b7a5ce1 and changes no build input
   * - 23
     - The core is still over 7 mm2 (7.408 to 7.450 mm2 in the builds of the
       stepped floorplan).
     - serious
     - None yet. It needs about 632,000 um2 of partition cells after the
       scan swap, against 695,006 um2.
     - core and die per attempt; the release 1.2 record
     - pending at 7.450 mm2 (release 1.2, b7a5ce1)
   * - 24
     - Setup on the link FIFO's head paths (``u_link.rptr`` to
       ``u_dist.grp_data``) failed by 0.657 ns in one build of the stepped
       floorplan.
     - serious
     - No design change. Every build is held to sign-off's slack check.
     - sign-off's slack check; row 33
     - passes at +0.243 ns setup on b7b61e5 and +0.487 ns in the release
       1.2 run
   * - 25
     - The BIST compare of 7d8f666 read the 512 x 32 capture SRAM through
       five gates into a mismatch flag and failed setup by 0.442 ns.
     - serious
     - 4e5534a puts each macro's read data straight into its own register
       (``dout_q``) again.
     - the BIST unit bench; sign-off's slack check
     - closed: the BIST unit bench passes (10,298 cycles, every stuck-at
       found)
   * - 26
     - 50 TopVia2 violations on VSS at the pad straps: with the east
       partitions at the core's east edge the grid generator left out the
       east VSS ring, and an east pad strap ran to the west ring.
     - serious
     - The core ring stands 4 um off the core on the east side as on the
       west.
     - sign-off's routing check
     - closed: no router violation on b7b61e5
   * - 27
     - The east supply pair stands 126.5 um below the middle of the east
       side, because it is centred on out_clk.
     - minor
     - The pair now stands beside out_clk, 8.5 um above the middle (row
       32).
     - sign-off's ir check in the release 1.2 record
     - closed by row 32
   * - 28
     - The east stretch (170 um between u_part3 and u_part1) reads as a
       channel between partitions over the 50 um limit.
     - minor
     - The spine is the top's own region, and the limit applies to the
       column channel (floorplan description, section Spine and channel).
     - ``make floorplan-check`` (column channels at most 50 um)
     - closed in the floorplan description
   * - 29
     - The tools and documents described release 1.1's floorplan (frozen
       outline, east column, pad positions, a single spine).
     - minor
     - The documents follow the stepped floorplan, and ``make
       spine-demand`` measures the west and east stretches.
     - ``make spine-demand`` on b7b61e5 and on release 1.1
     - closed

Release 1.2 fixes
-----------------

Each change of release 1.2 to the chip's floorplan, fill or clock tree
after the candidate 45c534e, with the run that covers it. The partition's
layout is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 20 12

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - 30
     - The strip above u_part1 kept its empty rows, whose Metal1 rails and
       via stacks kept the Metal1 and front-end fill out: the 800 um
       window (1600, 2400) held 24.90% Metal1 (M1Fil.h).
     - serious
     - Rows that reach into the strip end at its west edge (5362d9b); the
       placement blockage stays, and the rows' pieces in the column
       channel keep the core's outline.
     - sign-off's drc; ``make density-regions`` (the window at 35.52% on
       4ba256d); ``make keepout-check`` and ``make floorplan-check``
     - closed: drc passes in the release 1.2 run (b7a5ce1), window at
       35.52%
   * - 31
     - Global GatPoly at 14.79% against 15% (GFil.g): the partitions and
       the pad ring take no front-end fill, and the fill pattern gave
       44.8% where it went.
     - serious
     - A 4.2 um GatPoly square centred on each Activ fill box, within the
       kit's fill rules (2e14a37): 70.6% where the fill goes.
     - sign-off's drc; ``make density-regions`` (17.40% on 4ba256d)
     - closed: drc passes in the release 1.2 run, 17.40% global
   * - 32
     - The east supply pair stood 126.5 um below the middle of the east
       side, against the pad plan's pair at the middle of each side.
     - minor
     - The pair stands just north of out_clk, its centre 8.5 um above the
       middle (24f1795); the sign-off feed points follow.
     - sign-off's ir; ``make shift-drop-chip`` and ``make current-chip``
     - closed: ir passes in the release 1.2 run (0.597%); shift drop
       11.99 mV against 15 mV; current density 38.8% in shift
   * - 33
     - The shift mode's hold repair put delay cells on the FIFO's and the
       ring's crossings, at D pins that the top's two worst functional
       setup paths share; the top's flow setup then varied from +0.011 to
       -1.347 ns with floorplan changes away from the spine.
     - serious
     - Delay cells at the roots of the ring's tree and of the FIFO's part of
       the link domain balance their latency with the core's (4ba256d).
     - ``make hold-trace``; sign-off's slack and clocks; ``make
       flat-timing``; ``make fill-timing``
     - closed: no delay cell on those paths (``make hold-trace`` on
       4ba256d); setup +0.487 ns and hold +0.055 ns in the release 1.2
       run
   * - 34
     - Release 1.2 (revision 1): a frame decided two cycles before the
       BIST start that begins a schedule reaches u_part3 as its grp_ready
       falls; u_part3 reopens a cycle later, core_ready is low for S+4, and
       the frame at the FIFO's head is discarded while the partitions are
       open, with no count and no gap flag before the march.
     - serious
     - Revision 2 hides the head through S+4 with a fourth register in
       u_bist_start's hold chain (held[3]), applied as an ECO on release
       1.2's routed chip.
     - ``make bist-start`` on revision 2; ``make bist-start-selftest``
       (release 1.2's start loses the frame at S+4); release 1.3's
       sign-off of the ECO'd chip
     - see the release 1.3 record
   * - 35
     - The same dip of core_ready in S+4 flushes the beam sum, whose queue
       of frame counts is emptied while the partitions are open; its
       assertion count_queued_before_beam fails about 90 cycles later. Found
       by the stepped starts at the chip's pins, on both RTLs with the
       first patch.
     - serious
     - core_ready takes the partitions as ready in S+4 (ready_hold from
       u_bist_start, which is held[3]).
     - ``make chip-steps`` (bist_steps on revision 2; it failed on
       release 1.2's RTL in release 1.3's ECO bench); the extra bench of
       cwd_chip
     - see the release 1.3 record
   * - 36
     - Review of the patch against the interface description, a start in
       each cycle from S-3 to S+5 of a decision on a schedule's first and
       last frame: no fault in the patch. The description said "four
       cycles" in section Where requests meet, defined S both at the
       write's edge and at the start, put the capture read during the BIST
       under revision 1, counted the close from all four grp_ready low (the
       distributor discards frames one or two cycles earlier, after the
       first partition closes, which no partition would take), said that
       core_ready falls in S+4, and did not say when the hold's lag ends.
     - minor
     - Description corrected: five cycles, S at bist_start's edge, the
       close from core_ready, core_ready low from S+5, the lag over the
       following frames.
     - ``make bist-start`` (52 trials, decisions from S-6 to S+6 on
       both frames)
     - see the release 1.3 record
   * - 37
     - Review: a start while the FIFO holds two frames. No fault; the
       margin to a full FIFO rests on the read pointer's crossing, which
       the patch does not show.
     - none
     - none needed
     - ``make bist-start`` with the FIFO kept full
     - see the release 1.3 record
   * - 38
     - Review: rst_n or link_rst_n during the hold. Not decidable from the
       patch; in the RTL rst_n clears all four held registers with the
       rest of u_bist_start, and link_rst_n acts only on the link side.
     - none
     - none needed
     - ``make bist-start``: 160 reset trials assert rst_n (2 and 100
       cycles) or link_rst_n (25 and 12,000 cycles) in each cycle from S
       to S+4 with frames in the FIFO, and write a start in the first
       cycle after the reset ends; ``make bist-start-selftest`` fails a
       start whose hold chain runs on through rst_n
     - closed: 0 of 160 reset trials fail on revision 2 (release 1.4
       record)
   * - 39
     - Review: a start write during a running BIST, or while a capture is
       armed. u_bist_start has no busy input; the register block refuses
       the write while the BIST runs (start_write). The capture counts as
       idle in every cycle without a memory write, so an armed capture
       does not hold off the start; the description now says so.
     - minor
     - Description: the capture's idle defined in section Memory BIST.
     - bench run ``test=bist`` of the patched testbench (a second start
       during the march, a capture armed before the starts in traffic)
     - see the release 1.3 record
   * - 40
     - Release 1.4 plan: a power goal that the build misses is listed in
       signoff/pending, so the release run ends SIGNOFF OPEN, and OPEN
       exits 0 like PASS. Read by exit status alone, the release would be
       taken as signed off at a power it does not reach.
     - serious
     - Only SIGNOFF PASS signs a release off. A goal still missed after
       three attempts stands in signoff/pending with its best figure and
       cause, no ``--release`` pass is claimed, and the README then names
       release 1.3 as the signed-off release.
     - the release 1.4 run's verdict lines and power_mw goals
       (runs/release-1.4.rst)
     - see the release 1.4 record
   * - 41
     - Release 1.4 plan: the chip testbench's run bist_steps added to the
       design description makes thirteen runs, over the twelve that
       sign-off takes, and the chip's configuration is refused.
     - serious
     - bist_steps stays an extra bench of the chip's configuration
       (coverage and mutants count it, ``--release`` does not), and
       ``make chip-steps`` runs it on the RTL.
     - ``make chip-steps`` (BENCH PASS); the chip's sign-off bench check
     - closed
   * - 42
     - Review of release 1.4's clock gating, with only the specification,
       the interface description and the list of changes: the partition's
       active settings (weights, cancel_active, freeze_active, mu_active)
       sit behind a gate opened by sched_load alone. With rst_n low from
       the start a two-state simulator sees no reset edge and no clock
       edge, so the bank keeps x (or its start value) until the first
       schedule, where release 1.3 took its reset values at the first
       clock edge. Nothing shows at the ports, and silicon clears the
       bank without a clock.
     - minor
     - Every gate in front of a bank with an asynchronous reset opens
       while that reset is asserted (seven gates changed).
     - partition and chip testbenches; ``make reset-x``
     - closed
   * - 43
     - Review: the group weights' new gates take scan_en, which the diff
       does not add to cwd_group_weight; an undeclared scan_en would be an
       undriven implicit net, and 50 flops a partition would not shift.
     - none
     - none needed: cwd_group_weight has had a scan_en port, wired from
       the partition's, since its first gate; every instance of a module
       with scan_en connects it.
     - ``make scan-shift`` through every chain of both levels
     - see the release 1.4 record
   * - 44
     - Review: the capture's write address and data registers load on
       store, where release 1.3 loaded them on store without arm, so a
       re-arm in a store's cycle would load them.
     - none
     - none needed: store already excludes arm (its definition holds
       !arm), so the gates' enables equal the old load conditions.
     - chip testbench run ``test=capture``
     - closed; the top's gating is not in release 1.4
   * - 45
     - Review: with FREEZE or CANCEL_EN at 0, an update pass with its
       error flags low but weight_load active would take the step from the
       last filter product held in the multipliers' registers, and write
       wrong weights.
     - none
     - none needed: the canceller's control issues no update slot unless
       it adapts (cancel_en and not freeze), so weight_load and b_wen follow
       only slots whose error flags loaded the products.
     - partition testbench run ``test=part_control`` (freeze and
       cancel settings); chip testbench run ``test=workload``
     - closed
   * - 46
     - A BIST start while the link is quiet one to three frames into a
       schedule (stopped, in link_rst_n or with link_clk stopped) never
       ends: a partition closes only at phase 0, and with no frame to
       come neither its march nor the top's starts. BIST_CTRL reads BUSY
       for as long as the link stays quiet.
     - serious
     - After 256 cycles without a frame decision, with a partition still
       open, u_bist_start raises bist_start a second time with the
       start's five-cycle hold, and a waiting partition closes at once on
       it. No beat is then on the spine, so the four close together.
     - ``make bist-start``: 43 quiet trials stop the link or hold
       link_rst_n 0 to 3 frames into a schedule, write a start, and resume
       the link in each cycle from S+255 to S+263; ``make
       bist-start-selftest`` fails partitions that close only at phase 0
     - closed: 12 of 43 quiet trials never march on the RTL before the
       fix, 0 of 43 fail after it
   * - 47
     - The ring side's core_up was cleared by the released core reset
       (rst_clk_n) at once, so it fell asynchronously to ring_clk into the
       ring's state, request flag, response register and held-request
       load. Flops resolving apart at that edge leave the request flag
       high in RING_IDLE, and every later request is stopped in
       RING_DECIDE until ring_rst_n. The chip's reset crossing entry
       passed it with a reason that no longer held.
     - serious
     - The ring side sees the core's reset only through a ring_clk
       synchronizer of core_alive, a core register that rst_n clears and
       that sets once the core has seen the ring side take it low; the
       read word is not reset. The reset entry lists the reset pins alone.
     - sign-off's crossing check with the corrected entry; the ring's
       unit bench (rst_n at ten phases of ring_clk in RING_DECIDE and
       RING_WAIT, three reads after each release)
     - closed: the check reports the crossing
       (u_clkrst.u_sync_clk.stage2 to u_ring.u_sync_core_up.stage2) on
       the RTL before the fix and passes after it
