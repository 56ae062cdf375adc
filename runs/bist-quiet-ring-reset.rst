BIST with the link quiet, and the ring's view of the core's reset
=================================================================

Two faults of release 1.4's RTL as first built (cf7895d), mended in
9d127b7 and laid out in its release run (run record "Release 1.4").

BIST start with the link quiet inside a schedule
------------------------------------------------

Cause. A partition closed its input for the march only at phase 0 of its
four-frame schedule, so a start that met a link stopped one to three
frames into a schedule waited for frames that never came, and the top's
march, which waits for every partition, never began. BIST_CTRL read BUSY
for as long as the link stayed quiet, with link_rst_n held too.

Fix. u_bist_start counts the cycles without a frame decision while a
partition is open and, after 256, raises bist_start again with the start's
five-cycle hold. A waiting partition closes at once on that second pulse.
No beat is on the spine then, so the four close in the same cycle.

The start rule's bench (``make bist-start``) got 43 quiet trials. The same
bench on the RTL before the fix (ed13cca, with the bench's new
parts_open connection left out) and on 9d127b7:

======================================================  ===========  ===========
quiet trials (of 43)                                    ed13cca      9d127b7
======================================================  ===========  ===========
did not close and march at S+260 and S+261              12           0
part the partitions (never closed)                      12           0
did not finish                                          12           0
lose a frame, break a hold or flag the gap wrongly      0            0
======================================================  ===========  ===========

The twelve are the link-stopped and link_rst_n trials one to three frames
into a schedule. One of them, before and after::

    ed13cca  quiet link, 2 frames in, start 1000 cycles after the last decision,
             link quiet to the march's end: pulses S+0; ... closed never
             (partitions never); BIST none; first frame after none: TIMED OUT LATE PARTED
    9d127b7  quiet link, 2 frames in, start 1000 cycles after the last decision,
             link quiet to the march's end: pulses S+0 S+257; ... held S+0..S+4
             S+257..S+261 (10); ... closed S+261 (partitions S+260);
             BIST S+261..S+8461; first frame after S+8763, gap 1: ok

With the link's next frame at the head in S+256 the frame is taken by all
four and the pulse does not come; from S+257 on it waits behind the hold
and is discarded from S+262. The 52 start trials and the 160 reset trials
pass on both. The long link_rst_n trials now march during the reset, so a
start after the release is refused in 40 of 80 reset trials (50 before).
``make bist-start-selftest`` applies partitions that close only at phase 0
and sees the twelve fail. Not checked: the pulse at the chip's pins (the
quiet trials run the distributor, u_bist_start and four partitions behind
a FIFO model), and a stopped link clock, which the model shows only as a
link that sends nothing.

The ring's view of the core's reset
-----------------------------------

Cause. u_ring.u_sync_core_up was cleared by the released core reset, so
core_up fell at once, asynchronously to ring_clk, into the ring's state,
request flag, response register and held-request load. If those flops
resolve apart at that edge the request flag stays high in RING_IDLE and
every later request stops in RING_DECIDE until ring_rst_n. The chip's
reset crossing entry listed u_clkrst.u_sync_clk.stage2 as clearing the
clk_div5 domain's synchronizer, which rst_n at the pin clears.

Fix. core_up is a ring_clk synchronizer, on the ring's reset, of
core_alive, a core register that rst_n clears and that sets once the core
has seen core_up low through a clk synchronizer, so a short rst_n still
reaches the ring side. The read word is no longer reset. The reset entry
lists the three reset pins alone.

Sign-off's crossing check with the corrected entry, run on each RTL's
chip netlist at the floorplan stage (partition views from the placement,
a configuration of the run's own that points at them)::

    ed13cca  FAIL  crossings    9 of 12 items passed
             fail unlisted/func: 2 crossings with no [[crossing]] entry:
                  u_clkrst.u_sync_clk.stage2 (clk) to u_ring.u_sync_core_up.stage2 (ring_clk)
             fail unlisted/bist: (the same two)
             fail unlisted/shift: 16 crossings ... link_data[7] (asynchronous) to u_link.rise_data[7]
    9d127b7  FAIL  crossings    11 of 12 items passed
             pass unlisted/func: 0 crossings with no [[crossing]] entry
             pass unlisted/bist: 0 crossings with no [[crossing]] entry
             pass synchroniser/u_link.core_active: 11 crossings
             fail unlisted/shift: 16 crossings ... link_data[7] (asynchronous) to u_link.rise_data[7]

The shift mode's failure on both comes from the netlist before scan
insertion, whose link_data inputs reach the link's registers without the
chains; the check on the final netlist passes in the release run. The
synchroniser entry takes the two new crossings (9 before, 11 after). The
ring's unit bench asserts rst_n at ten phases of ring_clk in RING_DECIDE
and RING_WAIT for 2 us and reads three times after each release, and
passes (443 responses); zero delay cannot show the split of the old
design, so it passes on both.
