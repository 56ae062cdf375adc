Area by unit and cell class (release 1.1, 202c5ce)
==================================================

The chip core of release 1.1 is 2,688.96 x 2,986.20 um (8.03 mm2), against
the specification's 7 mm2. Four partitions of 1,194.24 x 1,341.90 um take
6.41 mm2 of it, so the area has to come mostly from the partition. To see
where it goes, ``make area-split`` (``flow/area_split.py``) was run on the
release build of 202c5ce (``AREA_BUILD`` set to that build). It reads the
synthesized netlist, the placed DEF (4_place, before the clock tree) and
the routed DEF (final) of each level and takes cell areas from the LEF
sizes. It ran in 28 s. Its self-test (``make area-split-selftest``) passes
on the small block in tests/cases and fails, as it must, on a DEF that
names a cell missing from the LEF.

How the split is made
---------------------

A register or macro belongs to the unit named by the first level of its
instance name (``u_hb``, ``u_cancel[0]``), and the multiplier instances
(``u_cancel[0].u_mul_even``, ``u_hb.u_mult_i``, ``u_weight.u_mult``) are
kept apart. Synthesis names combinational cells without hierarchy, so each
such cell, and each cell that the layout added, is given to the unit that
holds most of the registers and macro pins it drives. The class
"multipliers and sums" holds the combinational cells that feed a
multiplier register or are fed by one up to the next register, which
includes the partial products, the sums of stage 2 and the accumulators
behind them. Repair buffers and clock tree cells are those the layout
marked as its own (SOURCE TIMING).

Every register is given one function, in this order:

=============  ==============================================================
function       rule
=============  ==============================================================
port           its D comes from a port through at most six logic cells, or
               its Q reaches a port through buffers (scan ports excluded)
delay line     its D comes through at most six logic cells, none an XOR,
               from one other register of its own group or of a group of
               the same width at the same bit
state          its own Q or another bit of its group is in its D cone
               (counters, state machines, accumulators, settings)
pipeline       any other register
=============  ==============================================================

A group is the register name with its indices stripped. A held copy of a
same-width register counts as a delay line, and a copy of a narrower or
wider one counts as state, so ``u_cfg.weights`` (a 128-bit copy of the
written weights) shows as a delay line and ``u_err.x`` as state.

Partition
---------

===========================  ===========  ===========  ===========
figure                       synthesized  placed       routed
===========================  ===========  ===========  ===========
cells                        43,302       47,473       184,162
flops                        5,796        5,796        5,796
cell area without fill, um2  882,761      997,384      1,022,464
standard cells, um2          640,739      755,362      780,442
share of the rows            n/a          57.6%        59.5%
===========================  ===========  ===========  ===========

Routed partition by class:

======================  ======  =========  ==============
class                   cells   um2        share of cells
======================  ======  =========  ==============
scan flops              5,796   368,472    36.0%
multipliers and sums    25,802  250,329    24.5%
SRAMs                   3       242,022    23.7%
other logic             8,355   82,916     8.1%
repair buffers          6,418   48,606     4.8%
clock tree              922     16,945     1.7%
inverters               1,442   8,246      0.8%
tie cells               391     2,838      0.3%
muxes                   74      1,343      0.1%
clock gates             21      648        0.1%
======================  ======  =========  ==============

Fill adds 134,925 cells and 467,368 um2. Scan flops are 63.5 um2 each
against 49.0 for the plain flop of synthesis, so the scan swap alone adds
84,000 um2 to the placed partition. Flops and multipliers together are 60%
of the cell area.

Routed partition by unit (um2):

======================  =======  =======  ==========  ======  ======
unit                    total    flops    arithmetic  SRAM    repair
======================  =======  =======  ==========  ======  ======
u_cancel[1]             224,492  72,318   29,709      96,267  8,577
u_cancel[0]             223,730  72,362   29,653      96,267  7,593
u_hb                    114,868  74,309   10,897      0       5,857
u_hist                  52,774   0        0           49,488  2,295
u_cancel[*].u_mul_*     192,348  37,685   144,212     0       8,739
u_err                   48,136   23,966   0           0       2,522
u_weight                36,457   21,022   3,788       0       1,860
u_cfg                   32,594   22,544   0           0       2,600
u_bist                  19,269   11,672   0           0       2,083
u_hb.u_mult_i and _q    35,138   10,542   22,602      0       1,595
u_in                    16,487   10,224   0           0       3,026
u_weight.u_mult         13,310   3,112    9,453       0       584
u_cancel_ctrl           10,250   7,316    0           0       541
======================  =======  =======  ==========  ======  ======

Of the 5,796 flops 273 are port registers, 2,396 delay lines, 1,163 state
and 1,964 pipeline registers (routed view). The largest groups:

=======================  ====  ======  ================================
register                 bits  um2     function
=======================  ====  ======  ================================
u_cancel[0].slice        768   48,773  delay line (32 pipeline)
u_cancel[1].slice        768   48,771  delay line
u_hb.partial_i           250   15,876  delay line (50 pipeline)
u_hb.partial_q           250   15,876  delay line (50 pipeline)
u_hb.held                160   10,161  pipeline
u_weight.wt_mant         160   10,161  pipeline
u_cfg.weight             128   8,129   state
u_cfg.weights            128   8,129   delay line
u_err.x                  128   8,129   state
u_in.in_grp              128   8,129   port
u_bist.dout_q            96    6,145   state
u_err.errors             96    6,096   state
=======================  ====  ======  ================================

The full list of 40 groups, the split of every unit and the duplicates are
in the report of the target. Synthesis leaves 43 flops that load the same
net on the same clock as another one: 31 are copies of ``u_bist.bist_din``,
the others sign bits of the multipliers' low halves and of ``u_err.y_i``
and ``u_err.y_q``, and four pairs of control flags.

Chip top
--------

The top holds 3,223 flops (204,978 um2 as scan flops) and 433,322 um2 of
standard cells without fill in the routed view, 32.7% of its rows. Repair
buffers take 101,146 um2 there, as much as its logic, because the top's
nets cross the spine and the channels. ``u_link.slot`` (1,104 bits, 70,112
um2, the link's two frame slots) is by far the largest group, followed by
``pb_data_q`` (144, port registers of the partial beams), ``u_sum.held``
(144) and ``u_dist.grp_data`` (128). The top does not set the core, which
the partitions and the channels between them do.

Candidates for recovery
-----------------------

The figures are per partition, at 63.5 um2 for each scan flop and before
the logic that goes with it. The locked testbenches check the beams bit for
bit at the partition's ports and every cycle count of the interface
description.

==  ======================================  =====  ======  ====================
#   candidate                               flops  um2     admissible
==  ======================================  =====  ======  ====================
1   Read ``hb_x`` in ``u_err`` straight     128    8,130   yes, with an
    from ``u_hb.held`` and drop ``x``                      assertion
2   Keep one mismatch flag per macro in     93     5,900   yes
    ``u_bist`` instead of ``dout_q``
3   Multiplier stage 1 registered before    235    14,900  in function, timing
    the partial products                                   unproven
4   One ``bist_din`` flop for all 32 bits   31     1,970   yes
5   Feed ``slice[0]`` from ``hb_ref`` with  31     1,970   yes, with the
    a flush flag, without ``slice_in``                     assertion of 1
6   Clamp ``u_err.y_i``, ``y_q`` to 18      16     1,020   yes
    bits
7   Register the 4-bit coefficient code     13     830     yes, timing to check
    for ``u_hb.operand_coef``
8   Merge the duplicated control flags      4      250     yes
9   One copy of the weights in ``u_cfg``    128    8,130   no
10  Partial sums of ``u_hb`` in the         500    31,750  no
    history SRAM
11  Reference slices in the weight SRAMs    1,536  97,540  no
==  ======================================  =====  ======  ====================

1. ``u_hb.held[0..3]`` is written in the fourth frame of each decimation
   period, at most 32 cycles before ``hb_valid``, and next in the fourth
   frame after it, no sooner than 160 cycles later with 48-cycle frames.
   ``u_err`` reads ``x`` only for the errors, within about 55 cycles of
   the canceller's start, and the canceller starts a cycle after the sample
   because its 157-cycle pass ends before the next one. The values seen
   are the same, but an assertion must hold that ``held`` is unchanged from
   ``hb_valid`` to the last error load, and the netlist is then no longer
   equivalent to the old RTL for all inputs.
2. The per-macro register was kept so that the long wire to the compare
   gets a whole cycle. A 32-bit compare beside each macro into one flag
   keeps that cycle and sets ``fail`` in the same cycle.
3. The stage-1 registers of ``cwd_cancel_mul`` hold 148 bits where its
   inputs split into 102, and those of ``cwd_mult`` 50 and 49 where its
   inputs are 33 and 32, which gives 184 and 51 flops. The whole
   multiplier then falls into the second cycle with the pair sum and the
   38-bit accumulate, which was split for the 8 ns clock at the slow
   corner. Cycle counts stay as they are.
4. ``bist_din`` carries one bit replicated, and synthesis keeps the copies
   because registers are kept as written.
5. ``slice_in`` copies ``held[4]`` at ``hb_valid`` and is zero during
   flush. The same timing argument as for 1 applies.
6. With a 16-bit ``x`` any ``y`` outside 18 bits saturates the error
   whatever ``x`` is, so the sum is bit-exact with a clamped ``y``.
7. The decode moves in front of the multiplier's first stage, whose timing
   was not checked.
8. ``filter_stage[2]`` and ``use_weight``, ``update_stage[4]`` and
   ``weight_load``, ``bist_ren`` and ``read_issued`` are equal flops, and
   one sign bit of each multiplier's low half is doubled.
9. A written weight must take effect only at a schedule boundary while a
   read returns the written value, as the interface description gives, so
   both copies are needed.
10. The queue needs 500 bits where the history SRAM has 16 free words, and
    pushing and taking them needs about 40 port cycles in the frames that
    already use 41 of 48. The accumulator needs its 50 bits for exact
    beams.
11. Both ports of each weight SRAM read two weights in every filter cycle,
    so the slices have no port to come from. The reference is 16-bit I and
    Q after the halfband, so no bit can go.

Candidates 1, 2 and 4 to 8 give about 316 flops and 20,000 um2 a
partition, 2.6% of its standard cells, or about 32,000 um2 of outline at
62% utilization. That takes roughly 0.13 mm2 off the chip core, far short
of the 1.03 mm2 needed. With candidate 3 it is about 0.23 mm2. The rest
has to come from the outline itself, which stands at 59.5% of the rows
after routing, and from the channels.

What was not done
-----------------

No RTL was changed and nothing was synthesized, placed or simulated. The
savings are flop counts times the scan flop's area and leave out the hold
and compare logic that goes with them. Candidate 1 rests on the timing
argument above, which no run has checked. The flop functions are found
from structure and differ a little between the views of the chip
(``u_out.rest`` and ``u_ring.rx_shift`` show as state in the netlist and as
delay lines in the routed DEF), because the cone limit of 400 cells
counts the buffers that the layout adds.
