Tangram-CWD interface
=====================

This is the behaviour seen at the pins of ``cwd_chip`` and at the ports of
``cwd_part``: signals, frame formats, the register ring, the register map,
resets, and what happens where requests meet on one address or resource.
The processing behind the ports is given in the specification.

Chip pins
---------

======================  =====  =========  ==========================================
pin                     dir    side       function
======================  =====  =========  ==========================================
clk                     in     south      core clock, 125 MHz
rst_n                   in     south      core reset, active low
scan_en                 in     south      scan shift enable
test_mode               in     south      test mode: one clock, scan pins shared
link_clk                in     west       forwarded link clock, 50 MHz, both edges
link_rst_n              in     west       link reset, active low
link_frame              in     west       first beat of a link frame
link_data[13:0]         in     west       link lanes; [7:0] are scan_in in test mode
out_clk                 out    east       forwarded output clock, clk / 5
out_frame               out    east       first beat of an output frame
out_data[7:0]           out    east       output lanes; scan_out in test mode
ring_clk                in     north      register ring clock, 20 MHz
ring_rst_n              in     north      ring reset, active low
ring_frame_in           in     north      first bit of a request
ring_data_in            in     north      request bits
ring_frame_out          out    north      first bit of a response
ring_data_out           out    north      response bits
======================  =====  =========  ==========================================

Supply pads: VDD and VSS at the middle of each side (on the east side just
north of out_clk, the pair's centre 8.5 um above the middle), and a second
pair on the south side (five of each, 1.2 V), and one IOVDD and IOVSS pair
on each side.

Link
----

A link frame is 20 link_clk cycles, 40 beats of 14 bits (560 bits). Beat 0
is the rising edge at which link_frame is 1. Even beats are sampled on rising
edges and odd beats on falling edges. link_frame is sampled on both edges and
is 1 on beat 0 only. The AFE's data and link_frame are valid at most 4.5 ns
after each link_clk edge.

The frame's bits are numbered 0 to 559, and beat ``b`` carries bits
``14b`` to ``14b + 13`` on link_data[0] to link_data[13].

==============  =============================================================
bits            content
==============  =============================================================
32j to 32j+31   word ``j`` (``j`` = 0 to 15 groups, 16 the reference), with I
                in bits 16 to 31 of the word and Q in bits 0 to 15
544 to 551      frame count, one more than the previous frame's (mod 256)
552 to 559      check, the XOR of the 69 bytes at bits 0 to 551
==============  =============================================================

A frame is whole when link_frame marks its beat 0 and 39 beats follow
without link_frame. A frame is checked when it is whole and its check byte
matches. Only whole checked frames enter the FIFO. A frame that is not whole
or not checked is dropped. A dropped frame, a frame count that does not
follow the previous whole checked frame's, or a frame lost to a full FIFO
sets the sticky LINK_GAP status bit, counts in LINK_DROPS (section Register
map), and sets the gap flag in the next output frame that carries a beam.
LINK_GAP and LINK_DROPS change within 8 clk cycles of the link_clk edge
that carries the frame's last beat, and for a frame cut short within 10 of
the edge that marks the next frame.

The link FIFO holds two frames. The core takes a frame when every partition
and the decimator are ready, and then at least 48 clk cycles after the
previous one. With the FIFO empty and the core ready, a whole checked frame
is taken within 6 clk cycles of the link_clk edge that carries its last
beat, and its last partition beat is accepted 4 cycles later. These bounds,
and those of LINK_GAP and LINK_DROPS, need two more link_clk cycles after
that edge: a frame or mark that comes less than two link_clk cycles before
link_clk stops is passed on once the clock runs again.

Output
------

The output framer runs on clk_div5 (clk / 5, 25 MHz) and forwards it as
out_clk, in phase with the clock that launches out_data and out_frame.
out_clk has a period of five clk cycles (40 ns) and is high for two of them
(16 ns), and both of its edges follow rising edges of clk. out_data and
out_frame change only after a rising edge of out_clk. The receiver captures
on the rising edge of out_clk with 20 ns of setup. An
output frame is 8 beats of 8 bits, one beat a cycle, with out_frame 1 on beat
0. Frames follow one another without a gap.

====  ================================================================
beat  content (bit 7 first)
====  ================================================================
0     valid, gap, sequence count [5:0]
1     beam I [15:8]
2     beam I [7:0]
3     beam Q [15:8]
4     beam Q [7:0]
5     link frame count of the newest input frame in the beam
6     0
7     check: XOR of beats 0 to 6
====  ================================================================

A frame with valid 1 carries one output beam, in the order the beams are
made. A frame with valid 0 (idle) carries zero in beats 1 to 5, gap 0, and
the sequence count that the next beam frame will carry. The sequence
count increases by one with each beam frame and restarts at 0 after rst_n.
A beam's output frame begins (out_frame 1) 421 to 466 clk cycles after the
link_clk edge that carries the last beat of its newest input frame. gap is
1 when a link frame was dropped since the previous beam frame. The
first beam frame after rst_n carries gap 1 only for a dropped frame, count
jump or link_rst_n after the release. A beam
is handed from the clk domain at the end of a clk_div5 period and waits at
most one frame for its turn, so no beam is lost or repeated.

While rst_n is 0, out_clk, out_frame and out_data are 0. After release the
framer sends idle frames until the first beam is ready.

Register ring
-------------

The ring runs on ring_clk. All ring pins are sampled or launched on the
rising edge, with 20 ns of budget each way. A request is 49 bits, first bit
marked by ring_frame_in:

==========  ===========================================
bits        content (sent first to last)
==========  ===========================================
1           1 for a write, 0 for a read
16          address, most significant bit first
32          write data, most significant bit first (any value for a read)
==========  ===========================================

A response is 49 bits, first bit marked by ring_frame_out:

==========  ===========================================
bits        content
==========  ===========================================
1           1 when done, 0 when not ready (the request was not applied)
16          the request's address
32          read data, or for a write the data written
==========  ===========================================

The response starts at most 12 ring_clk cycles after the request's last bit.
ring_data_out and ring_frame_out are 0 between responses. A request whose
first bit arrives before the previous response has ended is ignored and gets
no response.

The core handles a request in one step: a write is applied whole, and a read
returns the register's value at that step. While rst_n is 0, or until the
core's reset synchronizer has released, every request gets a not-ready
response and changes nothing. The ring side sees the core's reset through
a ring_clk synchronizer in both directions: from the second ring_clk edge
after rst_n falls to the second to fourth edge after it rises. A request
in flight when rst_n falls gets one response, done with its own data when
the core had handled it, else not-ready.

Register map
------------

Addresses are word addresses. An unmapped address reads 0 and ignores
writes. W1C bits clear where a 1 is written. Bits outside the fields read 0.

==============  ==============  ======  ===========  ============================================
address         name            access  reset        fields
==============  ==============  ======  ===========  ============================================
0x0000          ID              RO      0x43574402   design and revision
0x0001          CTRL            RW      0x00000001   [0] CANCEL_EN, [1] FREEZE
0x0002          MU              RW      0x00000006   [4:0] step size exponent
0x0003          STATUS          RO/W1C  0x00000000   [0] READY (RO), [1] LINK_GAP (W1C),
                                                     [2] FIFO_FULL (W1C)
0x0004          LINK_DROPS      RO      0x00000000   [15:0] dropped frames, saturating;
                                                     a write of any value clears it
0x0005          PB_INTERVAL     RO      0x00000000   [15:0] clk cycles between the two newest
                                                     partial beams of partition 0,
                                                     saturating at 0xFFFF
0x0008          BIST_CTRL       RW      0x00000000   write [0] = 1: start; read [0] BUSY,
                                                     [1] DONE, [2] FAIL (any SRAM)
0x0009          BIST_FAIL       RO      0x00000000   one fail bit an SRAM, order below
0x000C          CAPTURE_CTRL    RW      0x00000000   [3:0] group; write [8] = 1: arm;
                                                     read [8] ARMED, [9] DONE
0x0010..0x001F  GROUP_WEIGHT    RW      0x7FFF0000   [31:16] wI, [15:0] wQ of group 0 to 15
0x0200..0x03FF  CAPTURE         RO      undefined    captured sample 0 to 511, [31:16] I,
                                                     [15:0] Q
==============  ==============  ======  ===========  ============================================

The ID's low byte is the revision: 0x02 for this chip, 0x01 for revision 1
(section Memory BIST gives the difference).

READY is 1 when every partition and the decimator have ended their clearing
pass and no BIST is running. BIST_FAIL bits: [0] u_dec8.u_hist_i, [1]
u_dec8.u_hist_q, [2] u_capture.u_mem, then for partition ``p`` from bit
``3 + p * (1 + CANCEL_UNITS)``: its u_hist, then the weight SRAM of each
canceller unit. With two units the register has 15 bits.

A CTRL, MU or GROUP_WEIGHT write is passed to the partitions and takes effect
at the start of their next four-frame schedule: a setting applies to a
schedule when the partition has registered it before the cycle in which that
schedule's first beat is accepted. The partitions register a write three clk
cycles after the core's step that applies it. Reads of these registers
return the value last written. A CAPTURE_CTRL write without bit 8 stores the group for
the next arming, and a running capture keeps its own group. A not-ready response carries the written data for a write and 0 for
a read.

LINK_DROPS adds one for each dropped frame, each frame lost to a full FIFO,
and each count jump that does not come right after a dropped frame.
Continuity is judged against the previous whole checked frame. Link resets
add one at the next whole checked frame, however many came before it,
unless a dropped frame came after the last of them or no whole checked
frame has arrived since power-up. Frames lost while the core is in reset
are not counted.

Capture
-------

Writing CAPTURE_CTRL with bit 8 set arms the capture for the group in bits 3
to 0, clears DONE and sets ARMED. The capture stores the selected group's
input sample (as received on the link) from each of the next 512 frames that
the distributor sends, in order at addresses 0x0200 to 0x03FF. Then ARMED
falls and DONE rises. Arming again during a capture restarts it at word 0
with the new group. A BIST does not disarm the capture: it goes on after the
march from the word it had reached, and the words below it read 0.

Memory BIST
-----------

A write of BIST_CTRL with bit 0 set starts the memory BIST unless one is
running. Cycles below count clk edges from S, the edge that ends the
write's cycle and raises bist_start (one edge later when the write meets a
frame decision, as below), and a read stands at the edge that ends its
step. The start passes the top's start register
(u_bist_start) and the partitions' port register, and each partition
closes its input (grp_ready falls) at its next schedule boundary, at S+3
at the earliest. A partition starts its march once its canceller has
finished the sample of the last schedule that it took. That is 239
cycles after it registered the schedule's last beat: 78 cycles through the halfbands to the decimated
sample, 159 in the canceller, one for the count of outstanding samples to
fall after the canceller's done, and one to start. With no sample outstanding it
starts one cycle after it closes. The top's controller starts two cycles
after the last partition has closed, once the decimator and the capture are
idle.

A partition therefore starts its march fewer than 239 cycles after the
top's, and its march is 2,048 cycles shorter (specification, section Memory
BIST), so the top's march decides when the BIST ends. BIST_CTRL reads DONE,
no longer BUSY, from three cycles after the top's controller raises done.

When the partitions are idle at a schedule boundary, as after the clearing
pass with the link quiet, the BIST runs as follows. March elements are
numbered from 0 in the order of the specification's list, so element 0 is
the w0 element.

=============================================  ==========================
event                                          cycle
=============================================  ==========================
partitions close their inputs                  S+3
partitions' controllers start                  S+4
top's controller starts                        S+5
top's first march access                       S+9
capture memory's march starts                  S+5,129
element k of the capture memory's march        S+5,641 + 1,024 (k - 1)
starts (k = 1 to 5)
top's last march access                        S+10,248
top's controller raises done                   S+10,253
first read of BIST_CTRL that shows DONE        S+10,256
=============================================  ==========================

In traffic every cycle from the top's start on moves later by the cycles
that the partitions need to reach their boundary and the decimator and the
capture need to become idle.

In traffic the start must not meet a frame in flight on the spine. Here a
cycle is named by the edge that begins it, so bist_start is high in cycle
S and the write is applied in cycle S-1. A partition at its schedule
boundary drops grp_ready in cycle S+3, and the spine's copy of it is low
from S+4, which lowers core_ready from S+5 (core_ready takes the
partitions as ready in S+4, below). The distributor decides a frame in a
cycle D from core_ready and presents the beat of partition p in cycle
D+1+p, which the partition takes only while its grp_ready is 1. A frame
decided in S-2 or earlier therefore reaches all four partitions before
S+3, and from S+5 on a decision sees the closing. A frame decided from S-1 to S+1 would be
taken by u_part0 and refused by u_part3, and one decided in S+2 or S+3
would be sent and refused by all four. In the rules and the table below S
is the cycle in which bist_start is first high, so a start that waits out a
decision has its S one cycle after the write's edge. Two rules keep every
frame taken by all four partitions or by none:

* The start goes to the partitions and the top's controller in the cycle
  after the write's edge, unless the distributor decides a frame in the
  write's cycle. It then goes one cycle later, because no decision can
  follow in the next cycle while that frame's beats are sent.
* No frame is decided or discarded in the five cycles from the start (S to
  S+4). The link FIFO's head is hidden from the distributor, so frames wait
  in the FIFO.

With no frame decided in the write's cycle the start comes in the same
cycle as without the rules, so the table above holds to the cycle. A
start whose write meets a decision moves every later event one cycle
later.

The hold's fifth cycle (S+4) is needed by a frame decided in S-2 that
begins a schedule. Its beat reaches u_part3 in S+2, the cycle in which
u_part3's controller sees the start at a schedule boundary and lowers
grp_ready for S+3, and the accepted beat reopens the input in S+4, because
the schedule it begins must be completed. The spine's copy of grp_ready is
therefore low for the one cycle S+4 while every partition is still open.
A frame at the FIFO's head in that cycle would be discarded, and the beam
sum, which is flushed whenever core_ready is low, would lose its queue of
frame counts. In S+4 the head is hidden and core_ready takes the
partitions as ready, so that neither happens.

Frames that arrive after the start are handled as follows. The close is
the cycle from which the partitions take no more frames before the march,
so that core_ready stays low from there until the march. It comes one
cycle after the first partition closes its input at the schedule boundary,
up to two cycles before the last one does.

=================  ==============================================================
decision           what happens
=================  ==============================================================
S-3 or earlier     taken by all four partitions, the last beat in S+1 or earlier
S-2                taken by all four, u_part3's beat in S+2. A frame that begins a
                   schedule reopens u_part3 in S+4
S-1                none: a decision in the write's cycle makes the start wait a
                   cycle, so the decision falls in S-2
S to S+4           none: the head is hidden, and the frame waits in the FIFO
S+5 or later       taken by all four while their schedule is open, else
                   discarded, which happens only from the close on
=================  ==============================================================

Frames are discarded only from the close on, and those frames set the gap
flag of the first beam after the march. Until the close the partitions
take every frame that the link delivered, in order.

A schedule boundary comes only with frames. While a partition is still
open after the start, u_bist_start counts the cycles without a frame
decision, from S and from each decision after it. When 256 have passed it
raises bist_start a second time, in cycle S' = S+257, or D+258 for the
last decision D from S on, and a partition that is waiting closes its
input at once on this pulse, inside its schedule, whose frames are lost
with the march. So the BIST also ends with the link stopped, in
link_rst_n or with link_clk stopped. No beat is then on the spine, so all
four partitions close in S'+3, and the pulse hides the head from S' to
S'+4 as the start does: a frame decided in S'-1 or earlier is taken by all
four and the pulse does not come, and a frame that reaches the head from
S' on waits and is discarded from S'+5. From S' the BIST runs as in the
table above with S' in place of S: the partitions' controllers start at
S'+4, and BIST_CTRL shows DONE from S'+10,256, at S+10,513 when the link
was quiet from S on.

The hold delays the next decision by at most five cycles, and the frames
after it by less. The distributor can take frames 48 cycles apart against
the link's 50 (48.08 with the link 4% fast), so the lag is worked off over
the following frames (three at 50 cycles, about 60 at 48.08), and the
FIFO's second slot holds the frame that arrives meanwhile. A frame is lost
to a full FIFO only when it arrives while the two before it are both still
in the FIFO. The older of those arrived at least 94 cycles earlier and
leaves 5 cycles after its decision, so it would have to wait about 90
cycles, less the read pointer's crossing, against the hold's 5 and the one
cycle of synchronizer quantization.

The capture counts as idle in every cycle in which it does not write its
memory, so an armed capture does not hold off the top's start. The words
it has stored are lost to the march (section Where requests meet).

During the BIST a read of CAPTURE returns no stored word. It returns the
data of the capture memory's latest march read that was made at or before
the read's own cycle, so a read applied at the first cycle of a read
element returns that element's expected data: 0 for elements 1, 3 and 5,
0xFFFFFFFF for elements 2 and 4. Before element 1 it returns the word of the
last read before the BIST.

Revision 1
^^^^^^^^^^

Revision 1 (ID 0x43574401) hides the head for four cycles (S to S+3), and
its core_ready follows the partitions' ready in S+4. When the frame
decided in S-2 begins a schedule, core_ready is low in S+4 and a frame at
the head is discarded while the partitions are open. The same cycle
flushes the beam sum, so the next partial beam completed before the close
finds no frame count queued for it. The partitions stay in phase, but the schedule
that they complete before the march takes a later frame in place of the
discarded one. No LINK_DROPS count is made, and no gap flag is set in the
beams before the march. Every other start cycle behaves as in revision 2.

Resets
------

Each reset asserts asynchronously and is released synchronously in its own
domain. No port accepts a transfer while the logic behind it is in reset.

============  ============  ===================================================================
reset         domain        what its reset alone does
============  ============  ===================================================================
rst_n         clk,          datapath, partitions and registers return to their reset values,
              clk_div5,     then the clearing pass runs. READY and the core's ready rise exactly
                            260 clk cycles after rst_n rises at the pin. Frames that arrive
              partitions    meanwhile are dropped without a gap count, ring requests get a
                            not-ready response, and out_clk, out_frame and out_data are 0 until
                            idle frames start after release. The FIFO's read side waits for its
                            pointer synchronizer to refill, takes the synchronized write pointer
                            as its own, and starts at the next whole frame.
link_rst_n    link_clk      DDR capture and word assembly clear, and a frame whose last beat
                            came less than two link_clk cycles before the assertion may be
                            dropped, and the reset's gap count covers it. The FIFO's write
                            pointer does not move. The core sees no
                            frames, restarts at the next whole checked frame, and flags the gap,
                            unless no whole checked frame has arrived since power-up.
ring_rst_n    ring_clk      the ring's framing state and request flag clear. The held address,
                            data and direction of a request, which load only while request and
                            acknowledge are both low, are kept. A request in flight is applied
                            whole or not at all. Core registers keep their values.
============  ============  ===================================================================

The FIFO's Gray pointers are never split between resets. The write pointer
advances only on a whole checked frame and clears only when rst_n and
link_rst_n are both asserted (power-up).

Where requests meet
-------------------

=====================================  ==========================================================
case                                   outcome
=====================================  ==========================================================
ring read of CAPTURE while capturing   returns the word stored at that address at the time of
                                       the read: this capture's sample if it is written, else the
                                       previous content. The capture's write is never delayed.
register write while the datapath      takes effect at the start of the next four-frame
uses it                                schedule, so no schedule sees two values.
BIST start in mid-traffic              frames flow until the partitions reach their next
                                       schedule boundary, where they close their inputs. Each
                                       partition starts its march once its canceller has
                                       finished, and the top's march starts once they have all
                                       closed (section Memory BIST). From the close on the
                                       distributor discards frames, as during rst_n: no
                                       LINK_DROPS count, no LINK_GAP or FIFO_FULL. A frame
                                       that fails on the link is still counted. The framer
                                       sends idle frames. After the march the clearing pass
                                       runs, and the first beam frame after it carries the
                                       gap flag when frames were discarded and a frame had
                                       been taken since rst_n. Weights, histories and
                                       capture are lost.
BIST start with the link quiet         the partitions close inside the schedule on a second
inside a schedule                      bist_start pulse, and the BIST runs from there (section
                                       Memory BIST).
BIST start write in the cycle of a     the start comes one cycle later. No frame is decided
frame decision                         or discarded in the five cycles from the start (four
                                       in revision 1, section Memory BIST).
BIST start while BIST runs             ignored.
ring request during rst_n              not-ready response, nothing applied.
ring request during BIST               applied as usual; capture reads return march data
                                       (section Memory BIST).
two ring requests overlapping          the second is ignored (no response).
a link frame while the FIFO is full    dropped, FIFO_FULL and LINK_GAP set.
a STATUS or LINK_DROPS clearing write  the event wins: the STATUS bit stays set and LINK_DROPS
in the cycle of a new gap event        reads 1.
a ring request whose first bit comes   ignored when the bit is sampled before the last
as the previous response ends          response bit has been sent, accepted one edge later.
=====================================  ==========================================================

Partition ports
---------------

Every partition port is registered just inside the partition.

=====================  =====  ====================================================
port                   dir    use
=====================  =====  ====================================================
clk, rst_n             in     core clock, reset released synchronously by the top
grp_data[127:0]        in     four groups (word 0 in [31:0]), broadcast
grp_valid              in     this partition's beat is on grp_data
grp_ready              out    1 when the clearing pass has ended and no BIST runs;
                                   falls at the schedule boundary after a BIST start,
                                   or at once on a second bist_start while it waits
ref_data[31:0]         in     transmit reference (I in [31:16]), broadcast
ref_valid              in     ref_data holds this frame's reference
pb_data[35:0]          out    partial beam, I in [35:18], Q in [17:0]
pb_valid               out    one cycle a partial beam
cfg_valid              in     one cycle a request
cfg_write              in     1 for a write
cfg_addr[2:0]          in     0 to 3 group weight, 4 CTRL, 5 MU
cfg_wdata[31:0]        in     write data
cfg_rdata[31:0]        out    read data, two cycles after the request
bist_start             in     one cycle; closes the input at the next schedule boundary
                              and starts the march once the canceller has finished. A
                              second pulse before the close closes the input at once
bist_done              out    1 from the end of the march until the next start
bist_fail[N:0]         out    u_hist in bit 0, weight SRAM of unit k in bit k + 1
scan_en, test_mode     in     scan controls
scan_in[1:0]           in     chain segments' inputs
scan_out[1:0]          out    chain segments' outputs
=====================  =====  ====================================================

ref_valid and grp_valid are 1 in the same cycle. A partition accepts a
beat only while grp_ready is 1. The distributor sends a frame only when all
four partitions are ready, so the partitions never part in phase.
