Release 1.3: the BIST start ECO on release 1.2's chip
=====================================================

Cause
-----

In release 1.2 a frame decided two cycles before a BIST start (S-2) that
begins a schedule reaches u_part3 in S+2, as its controller lowers
grp_ready for S+3. The accepted beat reopens u_part3 in S+4, so the
spine's copy of its ready is low for that one cycle. Release 1.2's
core_ready follows it, and two things happen in S+4: the distributor
discards the frame at the link FIFO's head, and the beam sum, flushed
while core_ready is low, loses its queue of frame counts. The partitions
then complete the schedule before the march with a later frame, with no
LINK_DROPS count and no gap flag, and the next partial beam finds no count
queued for it.

The first patch hid the head through S+4 only. The chip testbench's
stepped starts (run bist_steps) then tripped the beam sum's assertion
count_queued_before_beam on both RTLs after the two starts that meet S-2,
which showed the flush. The second patch also makes core_ready take the
partitions as ready in S+4.

Fix
---

Revision 2 (ID 0x43574402), as the patch in eco/ applied to a copy of the
RTL:

============================  ===================================================
register or signal            change
============================  ===================================================
u_bist_start.held[3]          new register, the fourth of the hold chain; the
                              head is hidden from S to S+4
u_bist_start.ready_hold       new output, held[3]; cwd_regs' part_ready is
                              grp_ready_q OR ready_hold, so core_ready takes the
                              partitions as ready in S+4
CHIP_ID                       0x43574402
============================  ===================================================

held[3] is needed because no register of release 1.2 is high in S+4 alone:
held[2] covers S+3 and the decision's own registers follow the frames.

ECO stage
---------

``make eco-layout`` (flow/chip/func_eco.tcl) reads release 1.2's routed
and filled chip (build/cwd_chip/layout/10_eco.odb), checks the names and
cells that the change joins, and writes build/cwd_chip_eco. The gates come
from the difference between the two RTLs' netlists: the ID's bits 16 to
30 share the term _13028_, low exactly when the ID's word is loaded, and
the hold's and core_ready's gates are single cells of the start. The fill
cells make way, every start cell is locked while the new ones are
legalized, the changed nets lose their wires, and the router works
incrementally. Fill cells are placed again.

=====================  ================  ================  ==========================================
new cell               master            placed at (um)    joins
=====================  ================  ================  ==========================================
u_bist_start.held[3]   sg13g2_sdfrbpq_1  1254.72 1636.74   held[2]'s Q, clock leaf, reset and scan
                                                           enable; scan data from held[2], to held[0]
eco_frame_hold         sg13g2_nor2b_1    1278.24 1655.64   held[3] and _02011_ (the hold's nor2) into
                                                           _15977_'s B
eco_ready_hold         sg13g2_nor2b_1    1542.24 1644.30   held[3] and _02004_ (the partitions' nand)
                                                           into core_ready's nand2b _15970_
eco_id_load            sg13g2_nor2_1     1719.36 1621.62   _11788_ and _12984_, the ID load term
eco_id_bit0            sg13g2_nor2b_1    1677.12 1659.42   clears req_rdata[0]'s D under the load
eco_id_bit1            sg13g2_or2_1      1695.84 1640.52   sets req_rdata[1]'s D under the load
=====================  ================  ================  ==========================================

The six cells take 107 um2 (one scan flop, five two-input gates). Sixteen
nets change their pins, six of them new. Release 1.2 has no spare cells, so
the change needs new base layers; a metal-only ECO would have needed a
spare scan flop and five spare two-input gates (three nor2b, a nor2, an
or2, or gates that make them) within reach of u_bist_start, cwd_regs'
core_ready and req_rdata, with the same sixteen nets in metal.

held[3] is a scan flop on segment 5, between held[2] and held[0]
(u_link.read_state[0], held[2], held[3], held[0], held[1],
u_dec8.beam_buffer[30]), which grows from 399 to 400 flops. ``make
eco-chains`` traces all eight segments of the ECO'd netlist (399, 399,
399, 398, 399, 400, 399, 399, 3,192 scan flops) and writes their order to
build/cwd_chip_eco/reports/11_func_eco.chain_order.

Trial runs of the stage
^^^^^^^^^^^^^^^^^^^^^^^

==============================  ========================================================
trial                           outcome
==============================  ========================================================
4 cells (first patch, ID gates  frozen and equiv pass; electrical fails fanout: _26988_
on _13028_)                     (_13028_'s or2) drives 10 loads against 8 at every
                                corner; nets_rerouted 70 against a first goal of 24
5 cells (ID load term made      the netlist does not read: cell and net both named
afresh)                         eco_id_load; renamed the net eco_id_load_n
5 cells, renamed                frozen, equiv, rtl, slack, electrical, routing pass;
                                nets_rerouted 78
6 cells (second patch)          sign-off in the working build: 31 checks pass, record
                                fails for want of a row (no --record); nets_rerouted 84;
                                the project's checks on it pass
==============================  ========================================================

Each run of the stage takes about 1.5 minutes; the GDS, about 11.

Tests on both RTLs
------------------

=========================  =======================================  ==========================================
check                      release 1.2's RTL                        revision 2
=========================  =======================================  ==========================================
``make eco-bist-start``    FAIL: 2 of 52 trials lose the frame at   PASS: every hold S to S+4, no discard
                           S+4 (full FIFO, first frame at S-2)      before the close
``make eco-chip-bench``,   BENCH FAIL on the ID and on the beam     BENCH PASS, no assertion
bist_steps                 sum's assertion after both S-2 starts
``make eco-chip-bench``,   BENCH FAIL on the ID (0x43574401)        BENCH PASS
ring
=========================  =======================================  ==========================================

Release run
-----------

Commit 592548b was cloned into an empty build and ``make signoff`` was run
once, whole (started 06:05, ended 07:28). It built the partition, release
1.2's chip, the patched RTL and testbench, the ECO stage and its GDS, and
ran sign-off on the partition and on cwd_chip_eco with ``--record``, then
the project's checks with the ECO's make variables. Then ``signoff run
signoff/NAME.toml --release`` was run at each level on that build.

Release 1.2's chip DEF in the run has the sum of release 1.2's (c89adb68),
so the ECO started from release 1.2's database as signed off; the ECO'd
DEF (1870a7b8) equals that of the working build's sign-off, from which the
chip picture in the README was drawn (``flow/chip/image.tcl``).

===============================  =============================================
run                              verdict
===============================  =============================================
cwd_part, ``make signoff``       SIGNOFF PASS, 29 checks, figures recorded
cwd_part, ``--release``          SIGNOFF PASS, 30 checks
cwd_chip_eco, ``make signoff``   SIGNOFF PASS, 31 checks, figures recorded
cwd_chip_eco, ``--release``      SIGNOFF PASS, 32 checks (its record check
                                 within 2% of the run's figures)
project checks                   all passed: floorplan-check (release 1.2's
                                 floorplan, the core area listed),
                                 keepout-check, sram-fill-check, reset-x
                                 (patched RTL), eco-bist-start,
                                 eco-chip-bench, eco-chains, scan-shift,
                                 gate-part, gate-chip, equiv-part,
                                 eco-equiv-chip, flat-timing, current-part,
                                 current-chip, scan-power, shift-drop-part,
                                 shift-drop-chip, bist-gate, handoff
===============================  =============================================

Frozen figures against the goals (set from the change's size, see the
sign-off configuration's comment on the trial runs):

==============  =====  ======
figure          goal   run
==============  =====  ======
cells_added     6      6
cells_removed   0      0
cells_moved     0      0
cells_resized          0
nets_rerouted   100    84
==============  =====  ======

Ports, netlist (11 listed changes: the six new cells and five start cells
reconnected), clock tree (one sink added on held[2]'s leaf), placement,
pins, pin order and outline pass with no unlisted change.

Report excerpts
---------------

From the run's log, build/signoff of the clone::

    cwd_part:      PASS  drc  3 of 3 items passed, 1972 s
                   SIGNOFF PASS cwd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    cwd_chip_eco:  PASS  frozen  8 of 8 items passed, 117 s
                   PASS  equiv   registers: 3192 of 3192 registers' next states proved equal to the synthesised netlist
                   PASS  rtl     registers: 3109 of 3192 registers' next states proved equal to the RTL
                   PASS  slack   setup/func/slow_1p08V_125C 0.48717 ns, u_dec8.sample_q[0] to u_dec8.high_q[25]
                   PASS  ir      drop/VDD 0.59667 % (at most 1), 7.16 mV at u_part3
                   PASS  lvs  26 of 26 items passed, 943 s
                   PASS  drc  3 of 3 items passed, 2088 s
                   PASS  goals  6 of 6 items passed
                   SIGNOFF PASS cwd_chip_eco: 31 passed; not applicable: rebuilt, faults, record
    --release:     SIGNOFF PASS cwd_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   PASS  record  18 of 18 items passed
                   SIGNOFF PASS cwd_chip_eco: 32 passed; not applicable: rebuilt, faults
    project:       eco-bist-start: revision 2 passed, and release 1.2 lost the frame at S+4 in both starts after a decision at S-2, as it must
                   release 1.2, bist_steps: FAIL on the ID and on the beam sum's flush in S+4, as it must
                   8 segments, 3192 of 3192 scan flops on them
                   chain 5: 3191 flops, 256 bits checked, 0 errors
                   build/flat/slow.func.summary: setup_wns 0.112 ... build/flat/fast.func.summary: ... hold_wns 0.047
                   VDD  295.0 mW  9.590 mV  at 1.25 times 11.988 mV  limit 15.0  PASS
                   0 of 15 SRAMs fail
                   handoff: every check passed

The rtl check proves 3,109 of the 3,192 registers; the others rest on the
tool's random runs, as in release 1.2.

==========================  ===============  ================
figure                      release 1.2      release 1.3
==========================  ===============  ================
chip setup (sign-off)       +0.487 ns        +0.487 ns
chip hold (sign-off)        +0.055 ns        +0.055 ns
chip power                  202.54 mW        202.55 mW
IR drop, workload           0.597%           0.597%
flat setup / hold           +0.112 / +0.047  +0.112 / +0.047
shift drop, top (1.25x)     11.99 mV         11.99 mV
current density, shift      38.8%            38.8%
top cells placed            25,647           25,653
scan flops, top             3,191            3,192
==========================  ===============  ================

Not run or left open
--------------------

* The frame that release 1.2 discards is shown only by the unit bench with
  the FIFO kept full; at the chip's pins release 1.2 fails bist_steps
  through the beam sum's assertion.
* No run asserts rst_n or link_rst_n within the hold's five cycles.
* The router rerouted 68 neighbours of the 16 changed nets.
* The core area (7.45 mm2, pending), the Metal2 window over u_part0 and the
  top's hold margin of +0.055 ns stay as in release 1.2.
