Partition area recovery (7d8f666 to 27ad7d7)
============================================

The partition's outline is frozen at 1,194.24 x 1,341.90 um, drawn from
its cell area after the scan swap plus the SRAMs at 62% utilization. Every
um2 of cells saved takes 1/0.62 um2 off that outline once it follows the
netlist again, four times over at the chip. Two kinds of cut were made and
measured against release 1.1 (202c5ce): the admissible RTL candidates of
the area split (record area-split-202c5ce) and a synthesis setting. The
runs below were made in a build folder of their own at four threads. The
release netlist, placed again at four threads, gives the release's figures
exactly.

RTL cuts
--------

The candidates are numbered as in the area split. Candidates 3, 7, 9, 10
and 11 were not taken.

==  ===========================================================  =====  ========
#   cut                                                          flops  commit
==  ===========================================================  =====  ========
2   one mismatch flag per memory in u_bist instead of            94     7d8f666
    ``dout_q`` (96 bits and ``check_expect``)
4   one ``write_ones`` flop for the 32 ``bist_din`` bits         31     7d8f666
8   ``data_valid`` from ``bist_ren`` instead of                  1      7d8f666
    ``read_issued``
8   ``use_weight``, ``weight_load`` and ``filter_stage[0]``      3      6794630
    stand in for ``filter_stage[2]``, ``update_stage[4]``
    and ``b_ren``
8   the low product of cwd_mult keeps one sign bit               3      6794630
    (u_weight and both multipliers of u_hb)
1   u_err reads the sample from ``u_hb.held``, without ``x``     128    0f03e7e
5   slice 0 takes the held reference behind a one-bit flush      31     0f03e7e
    flag, without ``slice_in``
6   ``y_i`` and ``y_q`` clamped to 18 bits                       16     0f03e7e
==  ===========================================================  =====  ========

The 307 flops match the netlist's count (5,799 to 5,492). Every cycle
count stays: the fail bits, the march, the controls and the partial beams
move in the same cycles as before. A fourth pair of equal control flags
(``b_ren`` and ``filter_stage[0]``) was found in the area split's list of
duplicates and merged with the three that it named.

Cuts 1 and 5 hold only while ``u_hb.held`` stays unchanged from hb_valid
to the last error load and slice shift of the sample. A checker bound into
cwd_part (``make held-check``, verification, section Held sample and
reference) compares each use with the copies that the old registers would
have held. It finds no miss in the five runs of the partition testbench or
in the partition unit bench, and fails on a halfband that rewrites its
outputs early.

Synthesis setting
-----------------

The goal ``area`` and the efforts ``high`` and ``max`` were tried on the
release RTL. The goal ``area`` took 0.4% off the synthesized area (879,373
against 882,561 um2, 43,039 cells) and was not placed. ``max`` gave the
smallest netlist and kept the most setup, so it was kept (27ad7d7). It
takes about 250 s of CPU against 22 s.

Results
-------

Cell area after the scan swap is the floorplan log's ``cell_area_um2``. The
core at 62% is that area plus the SRAMs' 242,022 um2, over 0.62. Setup and
hold are the stage summaries' worst slacks at the slow corner. Hold at
placement is before hold repair.

=====================  =========  =========  =========  =========  =========
figure                 release    RTL cuts   effort     effort     both
                       1.1                   high       max
=====================  =========  =========  =========  =========  =========
cells (synthesis)      43,302     42,142     42,343     41,392     40,967
flops                  5,799      5,492      5,799      5,799      5,492
cell area after scan   724,869    697,414    714,803    711,121    689,488
swap, um2
starting utilization   61.8%      60.1%      61.2%      not read   59.6%
of the frozen core
core at 62%, um2       1,559,502  1,515,219  1,543,266  1,537,327  1,502,435
setup at placement,    0.887      0.373      0.589      0.761      0.381
ns
hold at placement, ns  -0.418     -0.415     -0.368     -0.429     -0.413
=====================  =========  =========  =========  =========  =========

Both together save 35,381 um2 of cells (4.9%) and 57,067 um2 of core at
62% a partition, 0.228 mm2 over four. The outline stays frozen, so the
partition is still 1,194.24 x 1,341.90 um. A square core at 62% would now
be about 1,226 um on a side, against 1,249 um for the release.

The whole back end of the combination (``make backend``) ends as follows,
against the release:

=====================  =========  =========
10_eco                 release    both
=====================  =========  =========
setup, func, slow      0.289      0.032
hold, func, fast       0.052      0.045
setup, shift, slow     7.768      10.847
cell area, um2         1,022,524  982,883
instances with fill    184,162    191,723
=====================  =========  =========

::

    mode func: setup slow 0.032 tns 0.000, hold fast 0.045 slow 0.208 tns 0.000

The worst path after the back end runs from u_hist's read data to
``u_hb.operand[24]``, a halfband path that no cut touched. At placement the
worst path of the RTL cuts is the BIST compare from a weight SRAM's
B_DOUT (5.57 ns access) into ``u_bist.mismatch``, at 0.373 ns, because the
compare now shares the access cycle that the old ``dout_q`` register had to
itself.

Checks run
----------

* The partition's sign-off bench (``--only lock,design,bench``) passes all
  five runs on the release and on 0f03e7e, with the partial beam interval
  at 200 cycles. The chip's passes all runs on 0f03e7e (beam interval
  1,600, partial interval 200, residual -46.1 dB).
* The BIST unit bench (``tb/unit/dp_mbist.f``) gives the same lines and
  cycle counts (10,298) before and after.
* The synthesized netlist of the combination proves equal to the new RTL
  with the flow's equivalence script.
* Netlists of cwd_mbist (default parameters) and cwd_cancel_ctrl
  synthesized from the new RTL prove equal to the release RTL with
  registers not paired by name. cwd_cancel_err does not, as expected: the
  first difference is ``slice_in``, which now follows the held reference
  for any input. cwd_mult has no reset, which the equivalence job needs,
  and was not compared. Its low product fits A_W + LOW_W bits for every
  input.

Not run
-------

The sign-off mutant and coverage checks, the gate-level simulation, the
sign-off run of the routed partition, the chip layout with the smaller
netlist and ``make equiv-part`` on the routed netlist were not run. The
partition unit bench ``tb/unit/part.f`` does not compile on the release
either, because its halfband and group-weight stand-ins lack the
``scan_en`` port. No per-cut synthesis was made, so the split of the area
among the cuts is by flop count alone.
