Interface timing bench, first run
=================================

``make interface-timing`` and ``make interface-timing-selftest`` on commit
4801c52, which added the bench (tb/interface_tb.sv, flow/interface.mk),
four cores. The bench and its runs are described in the verification
document, section Interface timing, with the figures of this run.

All 17 runs pass (23 s)::

    output_nominal_1: PASS, 9006 checks, 0 errors, 0 ties, 2631.8 us simulated
    drops_nominal_1: PASS, 69939 checks, 0 errors, 0 ties, 1399.9 us simulated
    bist_nominal_1: PASS, 16591 checks, 0 errors, 0 ties, 3533.7 us simulated
    reset_slow_2: PASS, 12164 checks, 0 errors, 0 ties, 3393.0 us simulated
    interface-timing: PASS

Every bound of the interface description is met: frames taken 5 to 6 clk
cycles after their last beat (6 allowed), LINK_DROPS 8 to 10 cycles after
the next mark (10), beams at the pins 421 to 461 cycles after their newest
frame (421 to 466), READY exactly 260 cycles after rst_n, LINK_DROPS 0xFFFF
after 65,535 frames cut short, and in the 72 quiet-link BIST trials the
second pulse at S+257 or D+258 and DONE read at S'+10,256. The self-test's
four bad copies of the RTL fail with their messages (1,934 late takes, 39
BIST errors, 80 late READYs, a LINK_DROPS that wrapped to 0x003f).

One gap in the interface description came out. A frame enters the FIFO on
the second rising link_clk edge after its last beat, and a cut-short frame
is counted on the second edge after the mark, so with link_clk stopped
sooner the frame waits for the clock. A scratch copy of the bench that
parked link_clk right after a frame gave::

    frame 4 last beat 11461.806 ns (clk edge 1432), link_clk parked from 11471.806 ns
    first rising link_clk edge after it at 11681.806 ns (clk edge 1460)
    frame 4 taken at clk edge 1464, 32 cycles after its last beat (bound 6)

Section Link now states that its bounds need two more link_clk cycles
after the edge, and the bench parks link_clk no sooner than that. Not
checked: metastability, the pins' budgets, and a link_clk that stops
within two cycles of a frame.

Link resets (1076034)
---------------------

A link_reset run holds the two link-reset statements of the interface
description: no gap before the first whole checked frame since power-up,
and one count at the next whole checked frame however many resets came,
unless a dropped frame came after the last. ``make interface-timing`` on
1076034 runs 20 runs, all PASS in 22 s, the 17 above with the same figures::

    link_reset_nominal_1: PASS, 6222 checks, 0 errors, 0 ties, 1653.3 us simulated, simulator exit 0
    link_reset_fast_2: PASS, 6188 checks, 0 errors, 0 ties, 1641.4 us simulated, simulator exit 0
    link_reset_slow_3: PASS, 6315 checks, 0 errors, 0 ties, 1683.3 us simulated, simulator exit 0

==========================================================  ======  ===============
trials (18 of each kind over the three runs)                expect  LINK_DROPS rose
==========================================================  ======  ===============
power-up, resets before any frame                           0       0 in 18
power-up, a bad check, then resets                          1       1 in 18
traffic, then 1 to 4 resets                                 1       1 in 18
rst_n alone, then 1 to 4 resets                             1       1 in 18
1 to 4 resets, then a dropped frame                         1       1 in 18
a dropped frame between the first two of 2 to 4 resets      2       2 in 18
==========================================================  ======  ===============

The self-test's fifth copy keeps the receiver's record of a dropped frame
through link_rst_n and fails its six trials of the last kind ("a bad check
byte between the first two: LINK_DROPS rose by 1, expected exactly 2").

The same commit starts every run with the resets asserted at time 0. With
the pins released until 1 ns, seed 15, whose clk phase is under 1 ns, met a
clk edge ahead of the resets, and the RTL's assertion in cwd_link_rx ("read
pointer jumped") ended the drops and link_reset runs with the simulator's
exit 1 while their checks passed; make counted them as failures. With the
fix the six runs of seed 15 pass with exit 0.
