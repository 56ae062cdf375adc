Integration notes
=================

The beamformer is built in two levels. The partition ``cwd_part`` is
hardened once and placed four times in ``cwd_chip``, which adds the pad ring,
the spine logic between the partition rows and the top's power grid. These
notes give what is needed to integrate the partition into the chip and the
chip into its package and tester.

Figures are taken from the layouts of commit bc5d382 and from ``make
handoff`` on those layouts. The outlines, the keep-out and the pad positions
are those of commit b7b61e5, whose stepped spine replaced the release 1.1
floorplan.

Outlines
--------

The partition's outline follows its netlist (62% starting utilization,
height 0.87 times the width), and the chip's follows the partition's
abstract. Both must stay within the die area goals of the specification's
limits (at most 1.603 mm2 for the partition and 12.57 mm2 for the chip).

==========  ========================  =============================================
level       die (um)                  core
==========  ========================  =============================================
cwd_part    1,324.32 x 1,156.68       1,308.96 x 1,141.56 um, 7.68 um in from the
                                      sides and 7.56 um from the top and bottom
cwd_chip    3,400 x 3,448             2,688.96 x 2,736.72 um from (355.20, 355.32)
==========  ========================  =============================================

The partition is a BLOCK with its origin at the lower left corner and every
signal pin on its south edge. u_part0 (northwest) and u_part1 (northeast)
are placed R0. u_part2 (southwest) and u_part3 (southeast) are placed MX, so
that their pins also face the spine and a pin has the same x in both
partitions of a column. The east partitions stand 253.26 um (67 rows) lower
than the west ones.

=========  ======  ======================
partition  orient  lower left corner (um)
=========  ======  ======================
u_part0    R0      (355.20, 1,942.92)
u_part1    R0      (1,728.96, 1,689.66)
u_part2    MX      (355.20, 355.32)
u_part3    MX      (1,728.96, 355.32)
=========  ======  ======================

Clocks
------

=========  =====================================  ==========  ====================================
clock      source                                 period      use
=========  =====================================  ==========  ====================================
clk        pad clk                                8 ns        core, partitions, SRAMs
link_clk   pad link_clk                           20 ns       link capture on both edges,
                                                              asynchronous to clk
ring_clk   pad ring_clk                           50 ns       register ring, asynchronous to clk
clk_div5   u_clkrst.u_mux_div5.u_mux/X            40 ns       output framer, high for two clk
           (clk divided by 5)                                 cycles of five
out_clk    port out_clk (clk_div5 forwarded)      40 ns       receiver's capture clock
=========  =====================================  ==========  ====================================

In test mode every domain runs on clk, at 40 ns. clk_div5 is generated on
the output of its test mux, not on the divider flop, because a generated
clock on the flop's own output stops the clock tree builder. out_clk clocks
nothing inside the chip. It is defined on its port, and out_data and
out_frame are timed against it.

u_dec8 hands each beam to u_out on the clk edge on which clk_div5 rises.
clk_div5 arrives later through the divider and its mux, so the hold of that
hand-off is met with delay cells on the beam bits, within the one clk period
that its setup allows.

The partition has one clock pin, clk, whose own tree reaches every register
and SRAM inside. Its Liberty views give the tree as a minimum and a maximum
clock tree path, and the chip's tree treats each partition clk pin as a sink
that already carries this latency. The figures below are the rising-edge
values at an input transition of 0.1 ns.

=========  ===========  ===========  ===============
corner     min latency  max latency  minimum period
=========  ===========  ===========  ===============
slow       1.63 ns      1.81 ns      7.71 ns
typ        1.02 ns      1.15 ns      4.85 ns
fast       0.68 ns      0.77 ns      3.21 ns
=========  ===========  ===========  ===============

Port budgets
------------

Chip pins
^^^^^^^^^

Every input pad is driven by an sg13g2_buf_4 and every output pad drives
5 pF.

=======================================  ======  ===========  ===============  ===============
pins                                     mode    clock        input delay      output delay
=======================================  ======  ===========  ===============  ===============
link_data, link_frame                    func,   link_clk,    0 to 4.5 ns
                                         bist    both edges
out_data, out_frame                      func,   out_clk                       0 to 20 ns
                                         bist
ring_frame_in, ring_data_in              func,   ring_clk     0 to 20 ns
                                         bist
ring_frame_out, ring_data_out            func,   ring_clk                      0 to 20 ns
                                         bist
scan_en, link_data, link_frame,          shift   clk          0 to 8 ns
ring_frame_in, ring_data_in
out_data, out_frame, ring_frame_out,     shift   clk                           0 to 8 ns
ring_data_out
rst_n, link_rst_n, ring_rst_n            all     own clock    0 ns
=======================================  ======  ===========  ===============  ===============

The reset pins are also bounded to 8 ns from pin to register in the
functional and BIST modes and to 40 ns in the shift mode, and have no hold
check.

Partition ports
^^^^^^^^^^^^^^^

The partition was closed, and its Liberty views were written, against the
budgets below. Delays count from the mean clock arrival at the partition's
registers. Inputs are driven by an sg13g2_buf_4 and outputs load 25 fF. The
top must meet the complement. The minimum delays are 0 ns, so hold at the
partition's port registers is met for any spine delay.

=========  ==========  ===============  ===============  ===============
mode       period      input delay      output delay     outside share
=========  ==========  ===============  ===============  ===============
func       8 ns        0 to 4.8 ns      0 to 4.8 ns      60%
bist       8 ns        0 to 4.8 ns      0 to 4.8 ns      60%
shift      40 ns       0 to 24 ns       0 to 24 ns       60%
=========  ==========  ===============  ===============  ===============

Each signal pin is a Metal4 rectangle of 0.20 x 0.72 um on the south edge,
two Metal4 tracks (0.96 um) apart. Each port has a buffer just inside the
pin and a register behind it. Positions are pin centres in the R0 frame.

============  =====  =====  ==================  ===========================================
port          dir    bits   x (um)              use
============  =====  =====  ==================  ===========================================
grp_valid     in     1      102.72              beat of this partition on grp_data
grp_data      in     128    103.68 to 225.60    four groups, broadcast
ref_valid     in     1      226.56              reference valid, with grp_valid
ref_data      in     32     227.52 to 257.28    transmit reference, broadcast
grp_ready     out    1      258.24              clearing pass ended, no BIST running
cfg_addr      in     3      259.20 to 261.12    register address
cfg_rdata     out    32     262.08 to 291.84    read data
cfg_valid     in     1      292.80              register request
cfg_wdata     in     32     293.76 to 323.52    write data
cfg_write     in     1      324.48              write request
rst_n         in     1      325.44              reset, released by the top
clk           in     1      326.40              core clock
test_mode     in     1      327.36              test mode
scan_en       in     1      328.32              scan shift enable
scan_in       in     2      329.28 to 330.24    chain segment inputs
scan_out      out    2      331.20 to 332.16    chain segment outputs
bist_done     out    1      333.12              march ended
bist_fail     out    3      334.08 to 336.00    u_hist in bit 0, unit k's weight SRAM in k+1
bist_start    in     1      336.96              march start
pb_valid      out    1      337.92              partial beam valid
pb_data       out    36     338.88 to 372.48    partial beam, I in [35:18]
============  =====  =====  ==================  ===========================================

ref_valid and test_mode have no load in the netlist, but must still be
driven. VDD and VSS are 24 vertical TopMetal1 straps each, 3.0 um wide,
which the top joins from its TopMetal2 straps with a TopVia2 array at every
crossing. The abstract blocks Metal1 to TopMetal1 over the whole outline, so
the top crosses a partition on TopMetal2 alone and reaches the pins on
Metal4 from the spine. The abstract carries the antenna areas of each pin,
and the top places an sg13g2_antennanp diode beside every partition input
and beside every top gate that a partition output drives.

Resets
------

Each reset asserts asynchronously and is released by a two-flop
synchronizer of its own domain, so its clock must run for two rising edges
after the pin rises.

============  ====================  =====================================================
reset pin     domains               release
============  ====================  =====================================================
rst_n         clk, partitions       u_clkrst.u_sync_clk, whose one net drives all four
                                    partitions' rst_n (a partition has no synchronizer)
rst_n         clk_div5              u_clkrst.u_sync_div5, two clk_div5 edges after the
                                    divider starts, since clk_div5 stops in reset
link_rst_n    link_clk              u_clkrst.u_sync_link
ring_rst_n    ring_clk              u_clkrst.u_sync_ring
rst_n and     link FIFO pointers    u_clkrst.u_sync_clear_link and u_sync_clear_clk,
link_rst_n                          only while both pins are low
============  ====================  =====================================================

At power-up rst_n and link_rst_n must be low together, with clk and
link_clk running, so that the link FIFO's Gray pointers clear. Either may
be released first. After rst_n is released each partition and the
decimator run their clearing pass (READY rises 260 clk cycles after the
pin's release). grp_ready and the
READY status bit stay low until it ends, frames that arrive meanwhile are
dropped without a gap count, and ring requests get a not-ready response.
link_rst_n and ring_rst_n may be pulsed alone later, and their effect is
given in the interface description, section Resets.

In test mode the synchronizers are bypassed through the reset muxes, so each
reset follows its pin. The tester holds the resets still around the test
clock.

Test modes
----------

============  ============  =======  ===========================================
mode          test_mode     scan_en  SRAM BIST enables
============  ============  =======  ===========================================
func          0             0        0
shift         1             free     free
bist          0             0        1
============  ============  =======  ===========================================

Scan shift
^^^^^^^^^^

test_mode selects clk for every domain, bypasses the reset synchronizers
and puts the chains' outputs on out_data. Chain i (0 to 7) runs from
link_data[i] through the top's segment i, into u_part(i div 2) at
scan_in[i mod 2], through that partition segment and out of
scan_out[i mod 2] to out_data[i].

=====  ============  ==================  ==========  ======================  =====
chain  scan in       top segment flops   partition   partition flops         total
=====  ============  ==================  ==========  ======================  =====
0      link_data[0]  403 (5 falling)     u_part0 0   2,898                   3,301
1      link_data[1]  402                 u_part0 1   2,898                   3,300
2      link_data[2]  402                 u_part1 0   2,898                   3,300
3      link_data[3]  402                 u_part1 1   2,898                   3,300
4      link_data[4]  403 (10 falling)    u_part2 0   2,898                   3,301
5      link_data[5]  402                 u_part2 1   2,898                   3,300
6      link_data[6]  403                 u_part3 0   2,898                   3,301
7      link_data[7]  402                 u_part3 1   2,898                   3,300
=====  ============  ==================  ==========  ======================  =====

The partition column gives the instance and its segment.

Every flop shifts on the rising edge of the test clock except the 15
falling-edge port registers of the link, which stand at the head of chains
0 and 4, right after the pad. Every change of edge thus goes from falling to
rising and needs no lock-up latch. Any change of the chains must keep that
order, because a step from a rising to a falling flop loses a shift cycle,
and the stitch stage stops with an error when it finds one. No chain ends
on a synchronizer's first stage.

Memory BIST
^^^^^^^^^^^

The BIST is started from the register ring. A write of 1 to bit 0 of
BIST_CTRL (0x0008) starts u_bist, which marches the top's three SRAMs and
sends a one-cycle bist_start to each partition. A partition starts its
march at its next schedule boundary, or, when no frame comes, on a second
bist_start where it stands (interface description, section Memory BIST),
holds its datapath as in reset, and
tests u_hist and both weight SRAMs through their BIST ports. A read of
BIST_CTRL gives BUSY, DONE and FAIL (any SRAM), and BIST_FAIL (0x0009) one
fail bit an SRAM, in the order of the interface description, section
Register map. The march runs at 125 MHz, and the BIST mode times it with the
functional port budgets. Weights, histories and the capture are lost, and a
clearing pass follows.

Keep-out for the process monitor
--------------------------------

The core's northeast 250 x 250 um corner, (2,812.40, 2,857.16) to
(3,062.40, 3,107.16) um on the die, is kept for a process monitor that is
added later. It lies above u_part1, 3.26 um off its north edge. It
holds no cells, no rows and no fill, and carries a placement blockage and
routing obstructions on Metal1 to Metal5. The only shapes in it are the
chip's TopMetal1 and TopMetal2 supply straps and the TopVia2 arrays between
them, so the supply near the northeast pads is carried on those two layers.

Pad order
---------

The pads stand 140 um inside the die edge, with corner cells in the
corners and I/O fillers in every gap. Each pad has a 70 x 70 um bond pad
just outside it, between 70 and 140 um from the die edge. The table gives
the bond pad centres from the die's lower left corner, in order along each
side (west to east, or south to north).

=========  ==============  ===================
side       pad             centre x, y (um)
=========  ==============  ===================
south      IOVSS           1,235, 105
south      test_mode       1,325, 105
south      scan_en         1,405, 105
south      rst_n           1,485, 105
south      clk             1,565, 105
south      VSS             1,655, 105
south      VDD             1,745, 105
south      IOVDD           1,835, 105
south      VSS             2,337, 105
south      VDD             2,427, 105
west       link_rst_n      105, 894
west       link_data[0]    105, 974
west       link_data[1]    105, 1,054
west       link_data[2]    105, 1,134
west       link_data[3]    105, 1,214
west       link_data[4]    105, 1,294
west       link_data[5]    105, 1,374
west       link_data[6]    105, 1,454
west       IOVSS           105, 1,544
west       VSS             105, 1,634
west       link_clk        105, 1,724
west       VDD             105, 1,814
west       IOVDD           105, 1,904
west       link_frame      105, 1,994
west       link_data[7]    105, 2,074
west       link_data[8]    105, 2,154
west       link_data[9]    105, 2,234
west       link_data[10]   105, 2,314
west       link_data[11]   105, 2,394
west       link_data[12]   105, 2,474
west       link_data[13]   105, 2,554
north      IOVSS           1,075, 3,343
north      ring_rst_n      1,165, 3,343
north      ring_clk        1,245, 3,343
north      ring_frame_in   1,325, 3,343
north      ring_data_in    1,405, 3,343
north      ring_frame_out  1,485, 3,343
north      ring_data_out   1,565, 3,343
north      VSS             1,655, 3,343
north      VDD             1,745, 3,343
north      IOVDD           1,835, 3,343
east       out_data[0]     3,295, 1,177
east       out_data[1]     3,295, 1,257
east       out_data[2]     3,295, 1,337
east       out_data[3]     3,295, 1,417
east       IOVSS           3,295, 1,507
east       out_clk         3,295, 1,597
east       VSS             3,295, 1,687
east       VDD             3,295, 1,777
east       IOVDD           3,295, 1,867
east       out_frame       3,295, 1,957
east       out_data[4]     3,295, 2,037
east       out_data[5]     3,295, 2,117
east       out_data[6]     3,295, 2,197
east       out_data[7]     3,295, 2,277
=========  ==============  ===================

Supply pads have a 10 um filler on each side. link_clk sits on the centre
line of the spine's west stretch (y = 1,723.68 um), and out_clk on that of
its east stretch (y = 1,597.05 um). The east supply pair stands just north
of out_clk, its centre (y = 1,732 um) 8 um above the middle of the east
side. The positions are those of release 1.4's floorplan (die 3,400 x
3,448 um); release 1.3's chip was 3,418 x 3,463 um, and every pad kept its
side and order.

Hand-off
--------

``make handoff`` reads each level's final database (``10_eco.odb``), its
GDS and the chip's final netlist as they stand, writes every view below into
``build/handoff``, and checks each view. It builds no layout, so it runs
after the flow and both sign-off runs, and it fails when a check fails or
cannot run.

==============================  ===================================  ================
file in build/handoff           what                                 checked by
==============================  ===================================  ================
cwd_chip/cwd_chip.gds           chip GDS with pad ring, seal ring    sign-off
                                and fill (copy of final.gds)
cwd_chip/cwd_chip.v             final netlist (copy of 10_eco.v)     equivalence
cwd_chip/cwd_chip_CORNER.spef   extracted wires                      not checked
cwd_chip/cwd_chip.MODE.sdc      constraints of each mode             views (read)
cwd_part/cwd_part.lef           abstract                             abstract
cwd_part/cwd_part.gds           GDS (copy of final.gds)              abstract,
                                                                     sign-off
cwd_part/cwd_part_CORNER.lib    Liberty view                         port timing
cwd_part/cwd_part.v             netlist without fill cells           equivalence
cwd_part/cwd_part_CORNER.spef   extracted wires                      port timing
cwd_part/cwd_part.MODE.sdc      constraints of each mode             views (read)
==============================  ===================================  ================

CORNER is slow (1.08 V, 125 C), typ (1.2 V, 25 C) or fast (1.32 V, -40 C),
and MODE is func, shift or bist. Every target below is run by ``make
handoff`` and writes its report into ``build/handoff/checks``. After a
hand-off, ``make handoff-selftest`` must see the SDC read stop on a name
that matches nothing and the port timing check fail on a Liberty arc moved
by 0.2 ns.

=============  ========================  ===============================================
check          make target               what it does
=============  ========================  ===============================================
views          ``handoff-views``         Writes the partition's abstract and netlist,
                                         and each corner's Liberty view and SPEF in a
                                         session of its own, from the functional SDC
                                         without its driving cell. Extracts the chip
                                         once and scales each corner's capacitance by
                                         1.12, 1.0 or 0.88, as for the partition.
                                         Reads each mode's SDC on the final database,
                                         fails on any warning, and writes it out with
                                         every name resolved.
abstract       ``handoff-abstract``      Compares the LEF with the GDS: the outline
                                         with the die boundary, every pin shape and
                                         name with the GDS pin shapes and labels, and
                                         every drawn shape with the obstructions of
                                         its layer.
port timing    ``handoff-port-timing``   Times each corner's Liberty view as the one
                                         cell of a wrapper, and the routed partition
                                         with that corner's SPEF, with every port at
                                         the clock edge, and compares the setup and
                                         hold slack of each port.
equivalence    ``handoff-equivalence``   Runs ``equiv-part`` and ``equiv-chip`` on the
                                         handed-over netlists.
sign-off       ``handoff-signoff-gds``   Compares each GDS with the sha256 that its
                                         level's sign-off report
                                         (build/signoff/LEVEL/report.json) records, and
                                         requires that run's drc and lvs checks to
                                         have passed or to be listed in the pending
                                         list. The chip's run must also have read the
                                         handed-over partition abstract and GDS.
=============  ========================  ===============================================

The port timing check allows 10 ps between the view and the layout. The
arcs of the views of commit bc5d382 lay within 3.1 ps of the layout's own
timing, the error of the output arcs' load tables, and 10 ps is a tenth of
the 0.1 ns hold margin that the chip's repairs keep. The input checks carry
the functional SDC's derates, while the clock-to-output arcs do not and take
the top's derates like any cell.

The partition's routed views in build/cwd_part/handoff are built by ``make
routed-views`` and are what the chip's layout and sign-off read. The
hand-off writes its own copies from the same database in the same way, and
the sign-off check confirms that the chip's run read the same abstract and
GDS.

Known limitations
-----------------

* The chip's core is 7.36 mm2 in release 1.4 against the specification's
  7 mm2 (listed in signoff/pending).
* The top's hold slack in the release run of 0b0abdd is +0.024 ns, and
  the flat check across the levels gives +0.016 ns, under the 0.1 ns
  that the layout's repair aims at (Runs, "Release 1.4").
* The partition's Liberty views are written in the functional mode only.
  scan_en is constant there, so no arc leads from the partition's scan_en
  pin and the chip does not time the net to it. The partition's own shift
  timing covers it within the 24 ns input budget.
* The SPEF files are not compared with another extraction. The chip's
  files are read back and their unannotated drivers logged (none in this
  run) but not judged. The partition's files time the routed side of the
  port timing check.
* The port timing check compares the port arcs. The views' clock tree
  paths, pin capacitances and limits are not compared with the layout.
* The SPEF of each corner is the nominal extraction with its capacitance
  scaled, not an extraction with the kit's corner rule sets.
* The partition's written SDC names the register nearest the mean clock
  arrival with the slow corner's wires, so its port delays hold exactly at
  that corner only.
* The partitions' own static drop and their load on the top's grid are
  measured in scan shift only (the power grid description, sections Drop
  budget and Current density); the workload's figures wait for the sign-off
  runs.
