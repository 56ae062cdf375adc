Partition: first SIGNOFF PASS (065edaf)
=======================================

The partition of commit 065edaf was rebuilt from synthesis to the ECO stage
and GDS (``make backend``, about 80 s), and the sign-off command ran in full
on it with ``--record`` (``signoff run signoff/cwd_part.toml --record -j 8``,
about 33 minutes). The run ended::

    SIGNOFF PASS cwd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Cause and fix
-------------

The run before it, on the layout of 6f2b138 (build/cwd_part/so_full2),
passed every layout, timing, deck and logic check, and failed two:

* gatesim: every gate-level test stopped in its first clock cycles on
  assertions of the top's RTL. A random or all-ones start left reset nets
  low from time zero, so their flops saw no edge and held the start state
  until a clock came, and the assertions judged that state; the SRAM
  wrappers' check also kept two registers without reset. The testbench's
  reset pins now fall just after time zero, the clk_div5 reset synchronizer
  is cleared from the pin, the assertions carry the reset in their
  expressions, and the canceller unit passes its reset to its weight SRAM,
  where it had been an implicit net.
* record: runs/signoff.csv had no row for the partition; this run wrote it.

Figures
-------

======================================  ===============  ===============
figure                                  so_full2         this run
                                        (6f2b138)        (065edaf)
======================================  ===============  ===============
checks passed                           28               29
gatesim                                 0 of 22          22 of 22
setup slack, worst mode and corner      +0.351 ns        +0.351 ns
hold slack, fast corner                 +0.051 ns        +0.051 ns
power, functional workload              46.1 mW          46.1 mW
static IR drop                          0.035%           0.035%
placed cells                            49,446           49,446
DRC markers, LVS                        0, pass          0, pass
======================================  ===============  ===============

The shift mode has +10.07 ns of setup and +0.051 ns of hold at the fast
corner, with scan_en free, so the capture paths between the former clock
domains are timed too. Density rules were not part of this run (the
partition's limits do not ask for them); the chip's run checks them after
fill.
