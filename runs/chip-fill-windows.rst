Chip fill over the partitions: Metal2 and Metal3 windows (8189eca, 2fd43d9)
===========================================================================

The kit's density rules M2Fil.h and M3Fil.h ask for at least 25% of Metal2
and of Metal3 (drawn and fill) in every 800 x 800 um window, the windows
stepping 400 um from the die's origin. The chip DRC of the release run of
8189eca found Metal2 under 25% in 16 windows and Metal3 in 5, all over the
partitions. Its metal fill is the fill of 7125358. Commit 2fd43d9 changed
the fill, and the chip GDS was streamed again from the same DEF and
partition layout (sha256 0a835701..., since replaced in ``build/cwd_chip``
by a GDS of a later layout).
Both GDS files were measured with ``make fill-report`` and
``make sram-fill-check``. Windows are named by their lower-left corner,
and sign-off's report names the same windows by their centre.

Cause
-----

Over a partition the partition's own Metal2 covers 8 to 10% of a window
and its SRAMs up to 6%. The top adds almost nothing except in the channel
windows at x = 1,600 um, where its Metal2 reaches 4.8%. The fill of
7125358 placed boxes of 5, 2 and 1 um on fixed grids and dropped every box
that crossed a wire or its space. The partition's Metal2 and Metal3 run as
long parallel wires, and a gap between two of them takes a grid box only
where the grid happens to line up with it. The fill came to 9 to 14% of a
window, while 8 to 11.5% of the window stayed free (at least 0.42 um from
metal, 0.6 um from fill and 1 um wide, off the SRAMs), against a shortfall
of 0.1 to 3.5 points.

The release's fill also stood inside the outlines of the partitions' twelve
SRAMs, because the stream step kept fill off the top's three SRAMs only:

.. code-block:: text

    layer    GDS      fill shapes  inside  area inside um2
    Metal1   8/22           64896      80           67.200
    Metal2   10/22         507574    2635         2843.235
    Metal3   30/22         399260    4296         7769.400
    Metal4   50/22         540817   63141       155012.896
    FAIL Metal4 fill inside the SRAMs' outlines: 155012.896 um2

Fix
---

2fd43d9 keeps the grid passes and then fits Metal2 and Metal3 boxes of
2 x 2, 1 x 4.4, 4.4 x 1 and 1 x 1 um into each free piece, on an origin of
the piece's own. Fill now keeps off Metal1 to Metal4 and the front-end
layers of all 15 SRAMs, which it finds inside the partition's cell as well.
The free area fell to 0.46 to 0.88% of a window. The rest lies in pieces
that are 1 um wide but too short or too crowded for a box at 0.6 um from
its neighbours.

The fill inside the SRAM outlines, from ``make sram-fill-check`` on each
GDS (15 SRAMs found in both, 3 in the top and 12 within the four
partitions):

=======  =================  ===========
layer    8189eca (um2)      2fd43d9
=======  =================  ===========
Activ    0                  0
GatPoly  0                  0
Metal1   67.2               0
Metal2   2,843.2            0
Metal3   7,769.4            0
Metal4   155,012.9          0
=======  =================  ===========

The release GDS fails the check and the new GDS passes.

Windows
-------

Coverage in percent of the window, from ``make fill-report`` on both GDS
files. The drawn shares (partition, SRAMs, top) are the same in both,
since the DEF and the partition's layout did not change. The release
totals equal the ratios in sign-off's density report to the last digit.
Fill is counted where it does not overlap drawn metal, so the four shares
add up to the total.

=======  =============  =========  =====  =====  ============  ============  =============  =============  ============  ============
layer    window (um)    partition  SRAMs  top    fill 8189eca  fill 2fd43d9  total 8189eca  total 2fd43d9  free 8189eca  free 2fd43d9
=======  =============  =========  =====  =====  ============  ============  =============  =============  ============  ============
Metal2   (2000, 2400)   9.50       0.34   0.06   11.58         15.77         21.48          25.67          9.70          0.88
Metal2   (400, 2400)    9.66       2.71   0.00   9.15          13.08         21.52          25.45          8.96          0.67
Metal2   (1600, 2400)   9.55       2.93   0.00   9.25          13.23         21.73          25.71          9.05          0.70
Metal2   (2000, 800)    9.06       1.92   0.13   11.00         15.10         22.10          26.20          9.43          0.72
Metal2   (400, 800)     9.12       3.52   0.00   9.59          13.60         22.23          26.24          9.06          0.68
Metal2   (1600, 800)    8.99       3.66   0.00   9.90          13.97         22.55          26.62          9.18          0.67
Metal2   (400, 400)     8.89       4.85   0.00   9.01          12.77         22.75          26.52          8.61          0.65
Metal2   (1600, 1200)   5.29       3.21   4.77   9.63          13.39         22.91          26.66          8.63          0.65
Metal2   (1600, 400)    8.81       4.89   0.00   9.21          13.07         22.91          26.77          8.80          0.66
Metal2   (800, 2400)    9.07       0.26   0.09   13.74         17.74         23.16          27.16          9.16          0.76
Metal2   (400, 2000)    8.47       5.68   0.00   9.61          13.25         23.76          27.41          8.27          0.61
Metal2   (800, 800)     8.66       1.84   0.09   13.25         17.17         23.84          27.76          8.98          0.72
Metal2   (2000, 400)    8.28       4.52   0.06   11.02         14.89         23.87          27.74          8.86          0.66
Metal2   (1600, 2000)   8.36       5.66   0.00   10.00         13.79         24.02          27.82          8.51          0.61
Metal2   (1600, 1600)   4.63       5.22   4.77   9.86          13.34         24.48          27.95          8.00          0.61
Metal2   (2000, 2000)   8.09       6.14   0.10   10.50         13.95         24.82          28.28          8.00          0.64
Metal3   (400, 2400)    12.06      3.01   0.00   8.75          14.35         23.82          29.42          10.52         0.64
Metal3   (1600, 2400)   11.82      3.25   0.00   8.97          14.57         24.05          29.65          10.56         0.66
Metal3   (2000, 2400)   11.28      0.43   0.03   12.48         18.58         24.22          30.33          11.50         0.79
Metal3   (400, 800)     11.51      3.96   0.00   9.11          14.76         24.58          30.23          10.51         0.62
Metal3   (1600, 800)    11.27      4.12   0.00   9.49          15.16         24.88          30.55          10.55          0.64
=======  =============  =========  =====  =====  ============  ============  =============  =============  ============  ============

The lowest of these windows is now (400, 2400) on both layers, at 25.45%
on Metal2 and 29.42% on Metal3. Over the 16 windows the fill rose by 3.5
to 4.2 points on Metal2 and by 3.7 to 6.1 on Metal3. The same report with ``--layers Metal4``
shows what taking fill off the partitions' SRAMs cost Metal4 in these
windows: 0.2 to 2.8 points, the lowest window (2000, 2400) falling from
26.91% to 26.74%.

From the new GDS's report::

    layer         window  partition %      SRAMs %        top %       fill %      total %       free %  fill in SRAMs um2
    Metal2    (400,2400)        9.662        2.709        0.000       13.076       25.447        0.669                0.0
    Metal3    (400,2400)       12.063        3.006        0.000       14.350       29.418        0.643                0.0

Metal2 of the crop (2370, 2770) to (2430, 2830) um, the centre of the
lowest Metal2 window of the release, with the partition's wires in blue
and the fill in orange, drawn by ``make fill-image`` from the release GDS
(8189eca) and from the new GDS (2fd43d9). The fitted boxes of 1 x 4.4 um
stand in the gaps between the vertical wires that the grid left empty.
The long bars among them are fitted arrays written as one box (see
below).

.. image:: chip-fill-8189eca-metal2.png

.. image:: chip-fill-2fd43d9-metal2.png

Fill beside signal wires
------------------------

The fitted boxes stand closer to the wires than the grid's did. The length
of the partitions' signal wire edge with fill within 0.5 um, as a share of
their wire length, rose on Metal2 from 0.32% to 9.15% and on Metal3 from
0.87% to 16.53%. What this adds to the wires' capacitance is estimated in
Verification, section Metal fill and wire capacitance.

Sign-off DRC on the new GDS
---------------------------

The DRC-only sign-off run on the new GDS (``signoff run
signoff/cwd_chip.toml --only drc``, started at 07:24 and 1,902 s long)
clears M2Fil.h and M3Fil.h: its density report holds no marker. It fails
on a new class instead::

    FAIL  rule/M2Fil.a2 3928 of '5.18. M2Fil.a2 : Max. Metal2:filler width is 5.0 um' at (68.11, 1864.97) in cwd_chip, ...
    FAIL  rule/M3Fil.a2 10163 of '5.18. M3Fil.a2 : Max. Metal3:filler width is 5.0 um' at (68.11, 1864.97) in cwd_chip, ...
    SIGNOFF PARTIAL

    Metal1     Density % = 35.09%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 40.73%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 45.34%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 44.40%  [Min = 35.00%,  Max = 60.00%]

The other classes of its marker files (Pad.fR, M2.a, M2.b, M2.d to M5.d,
NW.b1) stand as in the run on the fill of 7125358 and are not counted by
sign-off. The GDS sum that the run records (09e380d1...) is that of a chip
GDS streamed again into ``build/cwd_chip`` at 07:55, during the run. The
checked copy in its ``drc`` folder (written at 07:32) gives the fill
report's figures above to the last digit, so the run checked the GDS
measured here.

M2Fil.a2 and M3Fil.a2 come from the fitted fill. ``fill_region`` places
the boxes of a row or column of a free piece as one instance array, and
the fitted pass writes the bounding box of each instance, so an array of
boxes becomes one box that also covers the 0.61 um gaps between them. The
marker at (68.11, 1864.97) lies on such a box of 1 x 69.53 um, and
(1660.305, 3635.61) to (2055.485, 3636.61) is one of 395 um. The new GDS
holds 26,784 of these on Metal2 and 37,435 on Metal3, with 22,067 and
30,301 um2 more than their member boxes. The long bars in the second
picture are such arrays. Split into their boxes, which the fitted pass
must write instead, they would lower the windows above by 0.24 to 0.29
points on Metal2 and 0.29 to 0.48 on Metal3. The lowest windows would then
stand at about 25.18% on Metal2 and 28.97% on Metal3, both at
(400, 2400). These figures come from a session on the checked copy that is
not committed.

492a4c7 writes every element of an array as a box of its own. A chip GDS
streamed with that fill from a later layout of the top (sha256
42fd2df1..., written at 08:13) holds no fitted array drawn as one box, and
``make fill-report`` gives its lowest windows as the estimate did:

.. code-block:: text

    Metal2    (400,2400)        9.662        2.709        0.000       12.811       25.182        0.656                0.0
    Metal3    (400,2400)       12.063        3.006        0.000       13.907       28.975        0.631                0.0

That GDS has not been through sign-off's DRC. The fill of 7c6ee5d (boxes
0.43 um from metal, up to 4.8 um long) came after it and was not measured.

Not checked
-----------

- The report measures only the 16 windows listed. The other windows, and
  every rule but the density, are for sign-off's DRC.
- Metal5 and the top metals, where fill may now stand over the SRAMs, were
  not measured.
- The coverage with the fitted arrays split into their boxes is an
  estimate. The fill has not been streamed and checked that way.
- Metal1 holds 35.09% of the chip against the kit's 35% minimum (35.10%
  with the fill of 7125358), a margin that was not followed up.

Fill of 7c6ee5d, and its DRC
----------------------------

7c6ee5d keeps the fitted boxes 0.43 um from metal, the kit's 0.42 um with
the 2.5 nm grid snap in hand, and lets them run to 4.8 um along a channel.
The chip GDS of the layout of 4dd2ba0 was streamed with it in the
project's build (sha256 of the copy checked: that of
``final_7c6ee5d.gds``, written at 08:26). The same windows, measured by a
session that sums drawn and fill per 400 um tile and that gave sign-off's
ratios to the last digit on the release GDS (not committed):

=======  ============  =========  =========  =========
layer    window (um)   2fd43d9    492a4c7    7c6ee5d
=======  ============  =========  =========  =========
Metal2   (400, 2400)   25.45      25.18      25.25
Metal2   (1600, 2400)  25.71      25.44      25.52
Metal2   (2000, 2400)  25.67      25.45      25.54
Metal3   (400, 2400)   29.42      28.97      29.23
Metal3   (1600, 2400)  29.65      29.20      29.46
=======  ============  =========  =========  =========

No window of the die stands under 25% on either layer. The same session
found, over the whole die, no fill box closer than 0.6 um to another or
0.42 um to drawn metal, none narrower than 1 um or wider than 5 um, and
none off the 5 nm grid (684,562 boxes on Metal2, 579,793 on Metal3).

The DRC-only sign-off run on that GDS (``--only drc``, 1,736 s) found no
marker of the kit's rules. Its only failed item was the pending row for the
chip's DRC, which it read before the row was removed::

    FAIL  drc          3 of 4 items passed, 1736 s
            fail pending/*: nothing fails under the pending row cwd_chip:drc:*: remove the row
            note: not counted: 665 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

    Metal1     Density % = 35.09%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 40.64%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 45.25%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 44.46%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 49.16%  [Min = 35.00%,  Max = 60.00%]

The margin over the window rule is a quarter of a point on Metal2, and
Metal1 holds 35.09% of the die against 35%. Both are listed in
Verification, Known weaknesses.
