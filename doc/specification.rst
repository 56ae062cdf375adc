Tangram-CWD specification
=========================

Tangram-CWD is the receive beamformer for continuous-wave Doppler in a
cardiac ultrasound system. It sits beside the analog front end (AFE), takes
16 subaperture groups and one transmit reference over a source-synchronous
link, cancels the transmit leakage in every group, and sends one decimated
beam on an output link. The core runs at 125 MHz on IHP SG13G2. Four
identical hardened partitions (``cwd_part``) handle four groups each. The top
level (``cwd_chip``) holds the pad ring, deserializes the link, broadcasts
the samples, sums the partial beams, decimates the beam by 8, keeps a
calibration capture, and holds the register ring and the memory BIST start.

Pins, frame formats, the register map and the behaviour of each reset are
given in the interface description (doc/interface.rst). This document gives
the processing, its arithmetic, its schedule and the implementation plan.

Rates
-----

======================================================  ============  ===================
point                                                   rate          core cycles a sample
======================================================  ============  ===================
link frame (16 groups and the reference)                2.5 MHz       50
partition input, each group                             2.5 MS/s      50
after the first halfband                                1.25 MS/s     100
after the second halfband, canceller and partial beam   625 kS/s      200
beam after decimation by 8                              78.125 kS/s   1,600
======================================================  ============  ===================

The link and core clocks are asynchronous. Every per-frame schedule finishes
in 48 cycles and every four-frame schedule in 192, and the distributor starts
frames at least 48 cycles apart, so a link up to 4% fast is absorbed by the
link FIFO of two frames.

Arithmetic
----------

All values are two's complement integers. The reference model
(``model/cwd_model.py``) implements exactly the operations below, and the RTL
must give the same bits at every output.

Notation:

* ``sat_n(v)`` clamps ``v`` to the range of an ``n``-bit signed number.
* ``rnd(v, s)`` is ``floor((v + 2^(s-1)) / 2^s)`` for ``s > 0`` and ``v`` for
  ``s = 0``, so halves round up.
* ``bitlen(P)`` is the number of bits of the non-negative integer ``P``
  (``bitlen(0) = 0``).
* A complex value has an I and a Q part, and every operation below applies to
  both unless a formula is given for each.

Sample index
^^^^^^^^^^^^

Every stream of a partition counts its samples from 0, starting with the
first frame that the partition accepts after its clearing pass ends. The
input index is ``i``, the first halfband's output index ``n`` and the second
halfband's output index ``m``. Samples before index 0 read as zero. A reset
or a BIST run restarts every count.

Group weighting
^^^^^^^^^^^^^^^

A group sample ``x[i]`` (I16, Q16) is multiplied by its group weight ``w``
(I16, Q16, Q1.15, reset value ``0x7FFF + j0``) at full precision::

    pI[i] = xI[i]*wI - xQ[i]*wQ
    pQ[i] = xI[i]*wQ + xQ[i]*wI

``p`` has 33 bits and the scale Q2.30. The reference stream is not weighted.
It takes ``p[i] = x[i] * 2^15``, the same scale.

A weight written over the ring takes effect at the first input sample of the
next four-frame schedule of its partition.

Block floating point
^^^^^^^^^^^^^^^^^^^^

The input of each halfband is in block floating point. A block is 16
consecutive samples of one stream, samples ``16j`` to ``16j+15``. Each block
has one 5-bit exponent ``E[j]`` for I and Q together, and each sample a 16-bit
mantissa for each of I and Q. The exponent of a block is chosen before the
block arrives, from the peak of the block before, so no block is buffered::

    E[0] = 0
    P[j] = max over the 16 samples v of block j of max(|vI|, |vQ|)
    E[j] = max(0, bitlen(P[j-1]) - 14)          for j >= 1
    mant[i] = sat_16(rnd(v[i], E[j]))           for i in block j
    V[i] = mant[i] * 2^E[j]

``v`` is the full-precision value being encoded (``p`` at the first halfband,
``q`` at the second). The previous block's peak fills at most the lower 15
bits of the mantissa, and the top bit is kept as headroom. No mantissa of
block ``j`` saturates while every ``|vI|`` and ``|vQ|`` of the block stays
below ``(2^15 - 1/2) * 2^E[j]``. A block may therefore grow by 6 dB over the
one before, to a peak of ``2 * P[j-1] - 2^(E[j]-1)``, without saturation. A
block that grows faster saturates its mantissas, and so does a block 0 that
reaches ``2^15``. The model does the same.

Both ``|p|`` and ``|q|`` stay below ``2^31.4``, so ``bitlen(P)`` is at most 32
and the exponent ranges from 0 to 18, which the 5-bit field holds. The
headroom leaves the ranges of ``V`` and of the halfband sums as they were,
because ``|V|`` stays within ``|v| + 2^(E-1)`` whatever the exponent.

Halfband decimators
^^^^^^^^^^^^^^^^^^^

Both halfbands decimate by 2. Their coefficients are Q1.17 integers
(``2^17`` is unity gain at DC):

================  ==================================================================
filter            coefficients h[0] to h[N-1]
================  ==================================================================
HB1, 11 taps      1710, 0, -8691, 0, 39749, 65536, 39749, 0, -8691, 0, 1710
HB2, 23 taps      -139, 0, 751, 0, -2186, 0, 5140, 0, -11744, 0, 40946, 65536,
                  40946, 0, -11744, 0, 5140, 0, -2186, 0, 751, 0, -139
================  ==================================================================

The first halfband forms an output after each odd input sample, and the
second one after each odd output of the first::

    a[n] = sum(k = 0..10) h1[k] * V[2n+1-k]            exact
    q[n] = rnd(a[n], 17)
    V1   = q encoded in block floating point (blocks of 16 q samples)
    b[m] = sum(k = 0..22) h2[k] * V1[2m+1-k]           exact
    s[m] = rnd(b[m], 17)
    c[m] = sat_16(rnd(s[m], 15))

``c`` is the fixed-point output (I16, Q16, Q1.15) that the canceller, the
partial beam and the top use. No exponent leaves the halfbands. The groups'
``c`` is written ``x`` below, the reference's ``r``.

Leakage canceller
^^^^^^^^^^^^^^^^^

The canceller has ``K = 24 * CANCEL_UNITS`` complex taps for each of the four
groups of a partition (48 with the planned two units). Each weight
``W[g][k]`` has a 32-bit I and a 32-bit Q part (Q1.31). Its upper 16 bits
``H = W >> 16`` (arithmetic shift) are the filter coefficient. For every
decimated sample ``m`` and every group ``g``::

    R[k]  = r[m-k]                                   k = 0 .. K-1
    yI    = sum(k) HI[g][k]*RI[k] - HQ[g][k]*RQ[k]    exact
    yQ    = sum(k) HI[g][k]*RQ[k] + HQ[g][k]*RI[k]    exact
    e     = sat_16(rnd(x[m]*2^15 - y, 15))            when CANCEL_EN is 1
    e     = x[m]                                     when CANCEL_EN is 0

Then, when CANCEL_EN is 1 and FREEZE is 0, the taps of the half selected by
the sample's parity (``k mod 2 = m mod 2``) are updated with the step size
``mu = 2^-MU`` (register MU, 0 to 31)::

    gI = eI*RI[k] + eQ*RQ[k]
    gQ = eQ*RI[k] - eI*RQ[k]
    W[g][k] = sat_32(W[g][k] + rnd(2*g, MU))          I and Q alike

The filter of sample ``m + 1`` uses the weights that the update of sample
``m`` left. ``e`` is the group's cleaned output. After the clearing pass every
weight is zero.

Partial beam and beam
^^^^^^^^^^^^^^^^^^^^^

A partition's partial beam is the sum of its four errors, 18 bits for each of
I and Q. The beam is the sum of the four partial beams of the same index
``m``, 20 bits each::

    pb[m]   = e0[m] + e1[m] + e2[m] + e3[m]
    beam[m] = pb0[m] + pb1[m] + pb2[m] + pb3[m]

Decimation by 8
^^^^^^^^^^^^^^^

The beam is filtered by a 256-tap lowpass and decimated by 8, on I and Q
alike::

    y[t]   = sum(k = 0..255) c8[k] * beam[8t+7-k]     exact
    out[t] = sat_16(rnd(y[t], 21))

The shift of 21 takes away the 17 fractional bits of ``c8`` and divides by
the 16 groups of the beam. ``c8`` is symmetric (``c8[k] = c8[255-k]``) and
sums to ``2^17``. Its first half, ``c8[0]`` to ``c8[127]``, is::

    0, -1, -1, -1, -2, -2, -1, -1, 1, 2, 4, 5, 6, 5, 4, 2,
    -2, -6, -9, -12, -13, -12, -9, -3, 4, 12, 19, 24, 26, 24, 17, 7,
    -7, -22, -35, -44, -48, -43, -31, -12, 12, 38, 60, 76, 80, 72, 51, 19,
    -20, -61, -97, -121, -128, -115, -81, -30, 32, 95, 150, 187, 196, 175, 123, 45,
    -48, -143, -224, -277, -291, -258, -181, -67, 70, 208, 326, 402, 421, 373, 261, 96,
    -100, -298, -466, -575, -601, -533, -372, -137, 143, 425, 665, 820, 858, 761, 532, 196,
    -205, -612, -960, -1188, -1248, -1112, -782, -289, 305, 916, 1450, 1811, 1922, 1732, 1234, 463,
    -497, -1523, -2464, -3158, -3451, -3221, -2390, -942, 1071, 3532, 6264, 9051, 11659, 13856, 15445, 16278

Output beam ``t`` depends on input frames up to index ``32t + 31`` of the
partitions' count. Its output frame carries the link frame count of that
frame, so a receiver can align beams with the input.

Cancellation target
^^^^^^^^^^^^^^^^^^^

The canceller must take continuous-wave leakage at least 40 dB below its
input level. The case that sets this figure starts after the clearing pass
with every register at its reset value, except MU, which is written to 10
before the first frame. Every group input is zero except group 0. With
``A = 16384`` (-6 dBFS), ``B = 33`` (-60 dBFS) and
``round(v) = floor(v + 1/2)`` applied to I and Q, input frame ``i``
carries::

    reference[i] = round(A * exp(j*2*pi*i/200))
    group0[i]    = round(A * exp(j*2*pi*(i-7)/200) + B * exp(j*2*pi*12*i/2000))

The leakage path is the reference delayed by 7 input samples, which the taps
can represent because the leakage is a single tone (12.5 kHz). The Doppler
tone lies 2.5 kHz above it. The residual leakage is the component of group
0's error at the leakage frequency, averaged over decimated samples 2,000 to
2,499. That window holds 10 periods of the leakage and 12 of the Doppler
tone, so the Doppler tone drops out::

    L        = (1/500) * sum(m = 2000..2499) e[m] * exp(-j*2*pi*m/50)
    residual = 20*log10(|L| / A)

``e`` is taken in units of its least significant bit, like ``A``. The
residual must be at most -40 dB. The case gives these figures:

=============================================  ==========
arithmetic                                     residual
=============================================  ==========
floating point                                 -110.4 dB
bit-exact, as above                            -109.1 dB
bit-exact with 16-bit weights                  -24.4 dB
=============================================  ==========

The floating-point figure takes the same input samples through the same
filters and canceller without rounding or saturation. In the 16-bit variant
the update ``rnd(2*g, MU + 16)`` is added to ``H`` directly and saturated to
16 bits, so steps below half an LSB of ``H`` round away once the error is
small. The case uses ``MU = 10`` because at the reset value of 6 the 16-bit
variant also reaches -56 dB, and the notch that the canceller forms is then
wide enough to take about 12 dB off the Doppler tone.

Processing units
----------------

Top level
^^^^^^^^^

============  ==============  ==========  ================================================
instance      module          clock       function
============  ==============  ==========  ================================================
u_pads        cwd_pads                    pad ring, supply and I/O supply pads
u_clkrst      cwd_clkrst      all         test clock muxes, divide-by-5, reset synchronizers
u_link        cwd_link_rx     link_clk,   DDR capture, word assembly, frame check,
                              clk         asynchronous FIFO of two frames
u_dist        cwd_distrib     clk         four beats of grp_data a frame, reference,
                                          the armed capture group's word to u_capture
u_part0..3    cwd_part        clk         hardened partitions, groups 4p to 4p+3
u_sum         cwd_beam_sum    clk         sum of the four partial beams
u_dec8        cwd_dec8        clk         decimate-by-8 FIR, histories in two 256x32 SRAMs
u_capture     cwd_capture     clk         512 samples of one group, read over the ring
u_ring        cwd_ring        ring_clk,   serial ring, requests handed to the core by
                              clk         handshake
u_regs        cwd_regs        clk         register file, configuration bus to partitions
u_out         cwd_out_tx      clk_div5    output framer, 8 lanes, frame, forwarded clock
u_bist        cwd_mbist       clk         march test of the top's SRAMs, partition start
u_bist_start  cwd_bist_start  clk         BIST start to the partitions and u_bist, frames
                                          held while the partitions take it
============  ==============  ==========  ================================================

Partition
^^^^^^^^^

=============  ================  ============================================
instance       module            function
=============  ================  ============================================
u_in           cwd_part_in       input registers for its beat and the reference
u_weight       cwd_group_weight  complex group weights and block floating point
u_hb           cwd_halfband      two halfbands for five streams, history in u_hist
u_cancel[k]    cwd_cancel_unit   24 taps, weights in its two-port SRAM u_wgt
u_err          cwd_cancel_err    error, update operand, partial beam
u_bist         cwd_mbist         march test of the partition's SRAMs
u_cfg          cwd_part_cfg      weights, MU, FREEZE and CANCEL_EN
=============  ================  ============================================

Schedules
---------

A partition works in four-frame schedules. The distributor sends one frame
as four beats on consecutive cycles, beat ``p`` to partition ``p``, with the
reference on every beat. Each partition registers its beat and the reference
at its ports and holds both until its next beat, so the group weighting reads
them there without a copy of its own.

The halfband engine stores I and Q mantissas in one 32-bit word of u_hist
and keeps block exponents in registers. For five streams in 200 cycles it
needs 30 writes and 135 reads, 165 of the 192 cycles that a four-frame
schedule has.

Each canceller unit follows this order in each four-frame schedule:

1. Filter pass on both ports of u_wgt, two taps a cycle, 96 high-half reads
   in 48 cycles.
2. Error within 7 cycles of a group's last filter product (last filter
   product to first update operand).
3. Update pass on the half of the taps that the sample's parity selects:
   high and low words read on port A and written on port B, 96 words in 96
   cycles.

About 160 of 192 cycles are used, and 144 accesses on each port. The update
reuses a filter multiplier, so a unit has two complex multipliers. Each forms
its product from three real products, ``k1 = c(a + b)``, ``k2 = a(d - c)``
and ``k3 = b(c + d)``, with ``re = k1 - k3`` and ``im = k1 + k2``, which is
exact in integers and saves a quarter of the multiplier area. The reference slice shifts once a decimated sample, after the
update pass, and cascades from unit to unit.

The weight SRAM holds the high halves (I16, Q16) of group ``g``, tap
``k`` in word ``24g + k`` and the low halves in word ``96 + 24g + k``, with
``k`` the unit's own tap number.

Memories
--------

=================================  ===============================  ===========================
instance                           macro                            port load
=================================  ===============================  ===========================
u_partN.u_hist                     RM_IHPSG13_1P_256x32_c2_bm_bist  165 of 192 cycles
u_partN.u_cancel[k].u_wgt          RM_IHPSG13_2P_256x32_c2_bm_bist  144 of 192 on each port
u_dec8.u_hist_i, u_dec8.u_hist_q   RM_IHPSG13_1P_256x32_c2_bm_bist  264 of 1,600
u_capture.u_mem                    RM_IHPSG13_1P_512x32_c2_bm_bist  one write a frame, ring reads
=================================  ===============================  ===========================

With two canceller units there are 15 SRAMs. Every macro stands behind a
wrapper (cwd_sram_sp256x32, cwd_sram_dp256x32, cwd_sram_sp512x32) that has
the functional and BIST ports and ties A_DLY and B_DLY high. Read data
appears one cycle after the read and goes straight into a register beside
the macro, because the slow-corner access of 5.13 to 6.38 ns leaves little of
the 7.76 ns that remain after uncertainty.

SRAM contents survive every reset. After rst_n is released, and after every
BIST run, a clearing pass writes zero to every weight and history word. A
partition counts as in reset until its pass ends. No functional or BIST
enable of a macro is active in the cycle before or after a change of its
BIST enable. BIST destroys the weights, the histories and the capture.

Memory BIST
^^^^^^^^^^^

Each SRAM is tested through its BIST port by March C- with all-zero and
all-one words: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0),
up (r0). A two-port macro runs the march on port A and then the final read
element on port B. A mismatch on any read sets that SRAM's fail bit.

The march makes one access a cycle at 125 MHz. The write element and the
read elements take one cycle a word and each read-and-write element two, so
an ``n``-word macro takes ``10n`` cycles, and a two-port macro ``n`` more for
its read element on port B:

==========  ======  ===============
macro       words   march (cycles)
==========  ======  ===============
1P 256x32   256     2,560
2P 256x32   256     2,816
1P 512x32   512     5,120
==========  ======  ===============

Each controller marches its SRAMs one after another with no cycle between
them. Its first access comes 4 cycles after it starts and its done rises 5
cycles after its last access, so a run takes 8 cycles more than its
marches. The top's controller takes u_dec8.u_hist_i, u_dec8.u_hist_q and
u_capture.u_mem in that order, 10,248 cycles in all. A partition's
controller takes u_hist and then the weight SRAM of each canceller unit,
8,200 cycles with two units. When each controller starts after a BIST
start, and when the result can be read on the ring, is given in the
interface description (section Memory BIST).

Clocks and modes
----------------

=========  ===================  ===================  ==================================
SDC name   source               period               use
=========  ===================  ===================  ==================================
clk        pad clk              8 ns, 40 ns shift    core and partitions
link_clk   pad link_clk         20 ns, both edges    link capture, asynchronous to clk
ring_clk   pad ring_clk         50 ns                register ring, asynchronous to clk
clk_div5   divide-by-5 of clk   40 ns                output framer
out_clk    port out_clk         40 ns                forwarded with out_data
=========  ===================  ===================  ==================================

Link to core is an asynchronous FIFO with Gray pointers. Ring to core and
back is a request and acknowledge handshake with the data held stable. Core
to clk_div5 is synchronous: the divider's phase counter runs on clk, and the
decimator hands a beam to the framer only in the clk cycle that ends a
clk_div5 period, holding it for exactly one clk_div5 period. Slow controls
cross through two-flop synchronizers behind the cwd_sync wrapper.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
     - what is timed
   * - func
     - clk 8, link_clk 20, ring_clk 50, clk_div5 40, out_clk 40
     - test_mode 0, scan_en 0, BIST enables 0
     - every functional path and port budget
   * - shift
     - clk 40 into every domain
     - test_mode 1
     - scan shift and scan capture
   * - bist
     - as func
     - test_mode 0, scan_en 0, BIST enables 1
     - BIST controllers to the SRAM BIST pins

In the shift mode scan_en is left free, so shift paths and capture paths are
timed together at 40 ns, with every domain on the one test clock. That times
the capture paths between domains, which functional mode declares
asynchronous, and hold is repaired on them.

Test
----

Eight balanced scan chains of mux-D flops run from scan_in[7:0] (shared with
link_data[7:0]) to scan_out[7:0] (shared with out_data[7:0]). Each partition
holds two chain segments, and the top's flops are split over all eight
chains. test_mode selects clk for every domain through cwd_clock_mux,
bypasses the reset synchronizers and puts scan_out on out_data. The 15
falling-edge flops of the link capture stand first in their chains, right
after the pad, so every change of edge goes from falling to rising and needs
no lock-up latch. A chain that stepped from a rising-edge to a falling-edge
flop would need one, and the stitch refuses such a step. No chain ends on a
synchronizer's first stage. Clock gates are cwd_clock_gate (sg13g2_slgcp_1)
with scan_en on the test enable.

Budgets
-------

The plan's budgets were estimated before the first synthesis. The canceller
unit and the partition now take their measured sizes as their budgets,
because the canceller schedule bounds a unit to two complex multipliers:
its filter pass takes 48 cycles on two complex multipliers, its update pass
48 issue slots on the same two, and a decimated sample takes 159 of the 192
cycles of a four-frame schedule (section Canceller schedule). Fewer
multipliers would not fit the schedule, and two units a partition give the
15 SRAMs that memory BIST must cover. Cell counts include SRAMs and clock
gates, and placed counts include the buffers that placement adds.

====================================  ============  ============  ============
partition                             plan          budget        a980b17
                                                    (037e3b6)
====================================  ============  ============  ============
cells, synthesis                      28,000        43,302        43,468
cells, placed                                       47,473        47,565
registers                             about 4,400   5,799         5,796
standard-cell area, synthesis         0.50 mm2      0.641 mm2     0.643 mm2
standard-cell area with scan flops                  0.725 mm2     0.727 mm2
SRAM area                             0.242 mm2     0.242 mm2     0.242 mm2
utilization entering placement        62%           61.8%         64%
one canceller unit, cells             about 9,300   13,250        13,293
one canceller unit, registers         about 1,450   1,435         1,434
====================================  ============  ============  ============

The budget column is the partition of commit 037e3b6 (RTL of 01b2934, with
one bit of block floating point headroom) in the flow's synthesis and
placement, and one unit synthesized alone (make synth-unit). The a980b17
column is the partition after the RTL's area cuts, with its run record.

============================  ============  ===============  ================================
chip                          plan          measured         run
============================  ============  ===============  ================================
top cells, synthesis          15,000        17,211           037e3b6
top cells, placed                           20,479           037e3b6
chip cells, placed            127,000       about 210,000    four partitions and the top,
                                                             037e3b6
SRAMs                         15            15
core                          6.0 mm2       7.45 mm2         2,707.20 x 2,751.84 um, b7b61e5
============================  ============  ===============  ================================

The chip's core exceeds the 7 mm2 that the plan estimated. Its cause is the
partition's size above, which the canceller schedule and the SRAM count
fix, and the row stays in the pending list with this figure.

Canceller units
^^^^^^^^^^^^^^^

The plan sets CANCEL_UNITS within 1 to 3 to come nearest 127,000 placed
cells, provided the core stays within 7 mm2. The partition was run once
with one unit on a copy of a980b17 (run record "Partition with one
canceller unit"):

================================  ==================  ==================
figure                            one unit            two units
================================  ==================  ==================
partition cells, synthesis        28,860              43,468
partition die (um)                982.08 x 1,103.76   1,194.24 x 1,341.90
chip cells                        about 130,000       about 211,000
chip core (um)                    2,265 x 2,438       2,689 x 2,914
chip core area                    about 5.5 mm2       about 7.8 mm2
SRAMs on the chip                 11                  15
================================  ==================  ==================

The one-unit chip count is four synthesized partitions and the top's
planned 15,000 cells, because no placed count of the one-unit partition was
recorded. The two-unit count is placed. The exit criteria
require memory BIST on all 15 SRAMs, and only two units give 15, so
CANCEL_UNITS stays at 2.

With two units the chip has about 210,000 placed cells, 1.65 times the
plan's 127,000. The core of b7b61e5 is 7.45 mm2. It would come within
7 mm2 only with about 632,000 um2 of standard cells with scan flops a
partition, 9% less than the 695,006 um2 of b7b61e5.

Partition outline
^^^^^^^^^^^^^^^^^

The outline follows the netlist that enters placement, at 62% utilization
and with the height 0.87 times the width. That ratio keeps the chip's die
near-square around the stepped spine and leaves room for the decimator's
two SRAMs side by side in the spine's west stretch (floorplan, section
Partition outline). The die area goal of the specification's limits is at
most 1,603,000 um2 for the partition and 12,570,000 um2 for the chip.

===============================================  ==============  ==================
step                                             plan            b7b61e5
===============================================  ==============  ==================
standard-cell area with scan flops               0.50 mm2        0.695 mm2
SRAM area, 0.0495 + 2 x 0.0963 mm2               0.242 mm2       0.242 mm2
core area, (cells + SRAM) / 0.62                 1.20 mm2        1.511 mm2
core width, sqrt(area / 0.87), whole sites       about 1,030 um  1,318.08 um
core height, area / width, whole rows            about 1,160 um  1,149.12 um
die, core + 2 x 7.68 um and + 2 x 7.56 um                        1,333.44 x
                                                                 1,164.24 um
die area                                                         1,552,444 um2
===============================================  ==============  ==================

Sites are 0.48 um wide and rows 3.78 um tall, and the die's edge keeps room
for the pins and the ends of the grid. The plan's column gives its own
estimate of a core about 1,030 x 1,160 um. Release 1.1 froze the outline
of a980b17 (1,194.24 x 1,341.90 um, a ratio of 1.125).

Chip core
^^^^^^^^^

The core holds two partition dies across with the 40 um column channel
(40.32 um on the site grid). The east partitions stand one keep-out lower
than the west ones, so the spine between the rows is stepped. Its east
stretch is 170 um high (170.10 um in whole rows), and its west stretch is
taller by the 250 um keep-out rounded to rows (253.26 um), which places the
keep-out in the core's northeast corner above u_part1.

=================================================  ===============  =====================  ===============
size                                               plan             release 1.1            b7b61e5
=================================================  ===============  =====================  ===============
width                                              about 2,360 um   2,688.96 um            2,707.20 um
height                                             about 2,550 um   2,986.2 um             2,751.84 um
spine                                              230 um           302.4 um               423.36 um west,
                                                                                           170.10 um east
core area                                          6.0 mm2          8.03 mm2               7.45 mm2
die                                                3,071 x 3,261    3,400 x 3,697 um       3,418 x
                                                   um                                      3,463 um
=================================================  ===============  =====================  ===============

The width is two partitions and the channel. Release 1.1 added a 260.16 um
east column for the keep-out. The height is two partitions and the east
stretch and the step, where release 1.1 had two partitions and its spine.
The die area at b7b61e5 is 11,836,534 um2.

SRAM read margin
^^^^^^^^^^^^^^^^

Read data goes straight into a register beside the macro. The access times
are the kit's slow Liberty figures at the smallest load and transition. Of
the 8 ns period, 7.76 ns remain after the 0.24 ns setup uncertainty, and
the 5% late derate lengthens the access.

=================  ==========  ===============  ==========  =================
macro              access      access, derate   margin      margin, derate
=================  ==========  ===============  ==========  =================
1P 256x32          5.13 ns     5.39 ns          2.63 ns     2.37 ns
2P 256x32          5.25 ns     5.51 ns          2.51 ns     2.25 ns
1P 512x32          6.38 ns     6.70 ns          1.38 ns     1.06 ns
=================  ==========  ===============  ==========  =================

The margin must cover the wire to the register and its setup time. The
capture memory's read into u_capture is the top's worst setup path in the
placed top of commit 667e75e, at +0.295 ns with ideal clocks.

Canceller schedule
^^^^^^^^^^^^^^^^^^

=========================================  ================  ==================
step                                       plan              RTL
=========================================  ================  ==================
filter pass                                48 cycles         48 cycles
last filter product to first update        at most 7         5 cycles
operand
update pass                                96 words in 96    96 words in 48
                                           cycles            issue slots
one decimated sample, sequencer running    about 160         157 cycles
decimated sample to done                                     159 cycles
=========================================  ================  ==================

The RTL figures were measured with the partition's unit bench on the RTL of
commit 4c2c598, with two units. A sample takes 159 cycles to its done,
which leaves 33 of the 192 cycles of a four-frame schedule.

Halfband memory load
^^^^^^^^^^^^^^^^^^^^

The plan counted 30 writes and 135 reads of u_hist for five streams, 165 of
the 192 cycles of a four-frame schedule. The halfband unit bench measures
150 accesses in a schedule and at most 41 between two frames, against 48,
on the RTL of commit 4c2c598. The single port is thus free for 42 cycles of
every schedule.

Link FIFO
^^^^^^^^^

A link frame is 20 link_clk cycles. The distributor takes a frame no
sooner than 48 clk cycles after the previous one.

========================================  =================  ==============
case                                      frame period       clk cycles
========================================  =================  ==============
nominal link, 50 MHz                      400 ns             50
link 4% fast, 52 MHz                      384.6 ns           48.08
fastest link the distributor sustains     384 ns             48
========================================  =================  ==============

The distributor keeps up with a link up to 50 / 48 of its nominal rate,
4.17% fast. At 4% fast it still takes frames 0.08 cycles a frame sooner
than they arrive, so the FIFO does not fill on average. Synchronizer
quantization can make one interval 47 cycles, and the FIFO's second slot
holds the frame that arrives early. The margin beyond the required
4% is 0.17% of the link rate. A bench run with the link 4% fast is not
recorded yet.

IR-drop split
^^^^^^^^^^^^^

The limit is 2% per rail (24 mV of 1.2 V) at 1.25 times peak power, and
the drops of the two levels add. Static drop scales with current, so the
limits at the peak workload, which sign-off runs, are the shares divided by
1.25.

==========  ===============  ===============  ======================================
level       at 1.25 x peak   at peak          measured
==========  ===============  ===============  ======================================
top         1.25% (15 mV)    1.0% (12 mV)     estimate at 667e75e with 45 mW assumed
                                              a partition: 0.72% VDD, 0.80% VSS
partition   0.75% (9 mV)     0.6% (7.2 mV)    not measured yet
chip        2% (24 mV)       1.6% (19.2 mV)
==========  ===============  ===============  ======================================
