Macroblock mode decision unit
=============================

The macroblock mode decision unit (MDU) is one hard block of a low-delay 1080i
MPEG-2 contribution encoder (4:2:0, Main Profile, I and P frame pictures).
Each unit on the chip takes its own stripe of macroblock rows with its own
rate control. For every macroblock the unit forms the residuals of four
prediction modes, transforms, quantizes and counts each of them in both DCT
types, picks the cheapest of the eight candidates, updates the stripe's
virtual buffer and sends a 64-bit decision record to the coding stage. It also
sums frame and field costs over the picture, so that firmware can choose the
next picture structure.

The block is built in sky130hd with eight SRAM macros and is clocked at
75 MHz. Two layouts ship from one frozen netlist: ``mdu`` and ``mdu_r2``, which
gives up a full-height strip on its west side. Ports and registers are
specified in :doc:`interface`, and the outline, memories, pins, power grid
and scan chains of both layouts in :doc:`floorplan`.

References are cited as "H.262" for ITU-T Recommendation H.262 | ISO/IEC
13818-2, *Information technology - Generic coding of moving pictures and
associated audio information: Video*.

Release
-------

Release 1.0 is commit ac7b76b. Both layouts, ``mdu`` and ``mdu_r2``, are built
from its files alone, from the 2-lane netlist of the frozen RTL; their layout
files are those of commit 0210123, on which the figures in the README were
recorded (run 26). Run 28, ``make signoff RELEASE=1`` from a clean checkout of
ac7b76b with an empty build folder, built both revisions from synthesis to GDS
and the hand-off views, and the release run of the sign-off command ended
with SIGNOFF PASS at both levels: ``mdu`` 31 checks passed, each of the six
faults planted in the project's own checks caught, and ``mdu_r2`` 30; every
recorded figure was measured again and found equal. Every own check passed.
Nothing is pending. The weaknesses that remain are listed in the README's
status: the setup margins, the one-track margin of the global route, long
memory clock stubs, the memories' typical-only views, the 9.0 ps difference
of one model arc of ``mdu_r2``, the compare points that the sign-off
comparison covers with random cycles, the surviving mutants and the absence
of metal fill.

Release 1.1 is commit 5ace0b3. It adds the fixed-quantizer mode (register
``RC_FIXED``) as a change in the metal layers alone, made on a new base of
each revision that carries spare cells, eight reserved repeater chains and
the ``ID`` revision bits on tie cells. Run 37, ``make signoff RECORD="r1 r2"``
from a clean checkout of 5ace0b3 with an empty build folder, built both bases
from the base RTL, made the change on each routed base as its own stage, and
signed off both changed layouts with SIGNOFF PASS, the frozen-layer check
showing no cell added, removed, resized or moved, and every own check
passing; run 38, ``make signoff RELEASE=1`` on the same layouts, passed the
release bars at both levels, every planted fault caught and every recorded
figure equal. Both bases were signed off on their own in run 36. Release 1.0
stays buildable from its own commit. The weaknesses that remain are listed in
the README's status, among them the second revision's register skew margin
of 7 ps after the change and the spare cells' share of 5 % of the cells.

The layouts of the repaired RTL, ``ID`` revision 0x03 (RTL freeze, below),
are made from rtl/ with no change in metal and carry the same spare cells,
chains and revision ties. Run 40, ``make signoff RECORD="r1 r2"`` at commit
957e216 with an empty build folder, built both revisions from synthesis to
GDS and views and signed them off with SIGNOFF PASS and every own check
passing; run 41, ``make signoff RELEASE=1`` on the same layouts, passed the
release bars at both levels, every planted fault caught and every recorded
figure equal. They have no release name. Releases 1.0 and 1.1 stay
buildable from their own commits.

RTL freeze
----------

The RTL is frozen at commit 5abf084. From then on, an RTL change needs a
reason from a report, a design-review finding or a failing test, and the
commit message names it. The layout's outline is frozen with it (the cell
area of that netlist sizes the floorplan).

One change has been made since. The 8-lane workload missed its limit (847
cycles against 400, run 04), so the refill at 8 lanes now writes two window
words a cycle (commit 4af2fee, run 13). The second write channel is generated
at 4 and 8 lanes only. The 2-lane netlist that synthesis writes from the
changed RTL is byte for byte the frozen one, and the equivalence checker
proves the two equal register by register, so the layout of Release 1.0 is
not touched.

Release 1.1 made the fixed-quantizer change in metal, and rtl/ now holds it
(commit 241246c), with the ``ID`` revision bits at 0x03. Three repairs
followed, each with a test that fails on the RTL before it: interrupt events
that cancelled in the crossing to ``pclk`` (commit de37005), a ``quant``
that compared with a scale code never sent (809951a), and record intervals
over the limit at 4 and 8 lanes, and at 2 lanes for some inputs (0b54de7).
They change the 2-lane netlist, so both layouts are made from it again
(run 40). A fourth repair (commits d40735e and 60ddceb) holds the record interval at 8
lanes after three-pass macroblocks whose window reads delay the refill (see
Macroblock schedule). It changes the 8-lane logic alone, and the 2-lane
netlist that synthesis writes from it is byte for byte that of run 40, so
the layouts of run 40 stand.

Parameters
----------

``LANES`` (2, 4 or 8) is the number of coefficients that the datapath handles
per cycle. A macroblock takes at most 2,560/LANES + 80 cycles:

====== =========== ============= ===================== ==========
LANES  cells       limit, cycles workload, longest     decisions
                                 interval, cycles      per second
====== =========== ============= ===================== ==========
2      39,687      1,360         1,294                 58,000
4      47,665      720           654                   115,000
8      83,392      400           384                   195,000
====== =========== ============= ===================== ==========

The cell counts are those of the synthesis runs that chose the lane count,
except at 2 lanes, whose count is that of the layout (run 40), and at 4 and 8
lanes, whose counts include the refill's second write channel (at 8 lanes
from run 13). The planned size is about 37,000 cells.
The layout uses the count nearest that size, ``LANES = 2``, which is the
default of the top module.
Decisions per second follow from the measured interval at 75 MHz. The other
two lane counts are simulated on the same workload against their own limits
(``make lanes``).

A 1080i frame has 120 x 68 macroblocks, so the chip must decide 244,800
macroblocks a second. At 2 lanes a chip therefore carries five units instead
of the three planned for 4 lanes. Five stripes of 14, 14, 14, 13 and 13 rows
need at most 14 x 120 x 30 = 50,400 decisions a second from one unit, within
the 55,100 that the limit of 1,360 cycles guarantees. Four stripes would need
61,200. At 4 lanes, three stripes of at most 23 rows need 82,800 a second
against the 104,000 that its limit guarantees.

Picture model
-------------

Pels are 8-bit unsigned. A frame picture is ``width_mb`` x 16 pels wide and
``height_mb`` x 16 lines high. The stripe is rows ``first_row`` to
``first_row + row_count - 1``. Macroblocks are processed in raster order
within the stripe. Each macroblock row is one slice, so predictors are reset at
the start of every row.

Prediction modes
----------------

The four modes are numbered as follows, and a candidate is ``2 x mode + dct``,
where ``dct`` is 0 for frame DCT and 1 for field DCT.

==== ============ ===================================================
mode name         prediction
==== ============ ===================================================
0    intra        zero; the residual is the pel itself
1    frame        frame vector, half-pel (H.262 section 7.6.3)
2    field        two field vectors with field selects (section 7.6.3)
3    dual-prime   same-parity vector, derived vectors, averaged
                  (section 7.6.3.6)
==== ============ ===================================================

I pictures use mode 0 alone. P pictures try all four unless a vector removes
its candidate (see Vector checks).

Half-pel prediction
~~~~~~~~~~~~~~~~~~~

A vector ``(vx, vy)`` is in half-pel units. For output pel ``(x, y)`` of the
reference plane ``R``, with ``ix = x + (vx >> 1)``, ``iy = y + (vy >> 1)``,
``hx = vx & 1`` and ``hy = vy & 1`` (arithmetic shift, so -3 gives -2 and 1):

- ``hx = 0, hy = 0``: ``R[iy][ix]``
- ``hx = 1, hy = 0``: ``(R[iy][ix] + R[iy][ix+1] + 1) >> 1``
- ``hx = 0, hy = 1``: ``(R[iy][ix] + R[iy+1][ix] + 1) >> 1``
- ``hx = 1, hy = 1``: ``(R[iy][ix] + R[iy][ix+1] + R[iy+1][ix] + R[iy+1][ix+1] + 2) >> 2``

For frame prediction ``R`` is the reference frame and ``y`` counts frame lines.
For field prediction ``R`` is one field of the reference frame (its lines of
parity ``field_select``), and ``y`` counts lines of that field.

Frame mode predicts the whole macroblock from the frame vector. Field mode
predicts the top-field lines of the macroblock (frame lines 0, 2, .. 14) from
field vector 0 and field select 0, and the bottom-field lines from field vector
1 and field select 1, each in field coordinates (macroblock line ``2j + p`` is
line ``j`` of field ``p`` at field line ``mb_y x 8 + j``).

Dual-prime
~~~~~~~~~~

The record carries a field vector ``(vx, vy)`` and a differential
``(dmx, dmy)``, each of -1, 0 or +1. For each field parity ``p`` of the
macroblock, one prediction uses ``(vx, vy)`` from the reference field of the
same parity, and a second uses the derived vector from the field of the other
parity (H.262 section 7.6.3.6, frame pictures)::

    m = 1 for p = 0 (top from bottom), 3 for p = 1 (bottom from top)
    e = -1 for p = 0, +1 for p = 1
    dvx = ((vx * m + (vx > 0)) >> 1) + dmx
    dvy = ((vy * m + (vy > 0)) >> 1) + e + dmy

``(vx > 0)`` is 1 or 0 and ``>>`` is an arithmetic shift. The two predictions
are averaged as ``(a + b + 1) >> 1``.

Chroma
~~~~~~

Chroma planes are half size in both directions. A chroma vector is the luma
vector with each component divided by 2, truncated toward zero (H.262 section
7.6.3.7), and used with the same half-pel rule on the chroma plane or field. In
dual-prime mode the derived vectors are halved the same way.

Vector checks
~~~~~~~~~~~~~

A candidate mode is removed from the macroblock when any of its vectors fails
one of these checks. The error status bit is then set (see :doc:`interface`).
Intra is never removed.

1. Window range: frame vectors need ``-96 <= vx <= 95`` and ``-48 <= vy <= 47``.
   Field vectors (field vectors 0 and 1, the dual-prime vector and both of its
   derived vectors) need ``-96 <= vx <= 95`` and ``-24 <= vy <= 23``.
2. Picture: every luma pel that the prediction reads, half-pel neighbours
   included, lies inside the picture. For a frame vector this is
   ``x0 + (vx >> 1) >= 0``, ``x0 + 15 + ((vx + 1) >> 1) <= 16 width_mb - 1`` and
   likewise for rows with ``16 height_mb``. For a field vector the same holds in
   field lines with ``8 height_mb`` lines per field and ``y0 = 8 mb_y``.

Chroma reads stay inside the picture whenever the luma reads do.

Both checks together give one range per component. For the macroblock at
column ``x`` and row ``y`` of a picture of ``W`` x ``H`` macroblocks:

=========================== ======================== ===========================
component                   least                    greatest
=========================== ======================== ===========================
``vx``, every vector        ``max(-96, -32 x)``      ``min(95, 32 (W - 1 - x))``
``vy``, frame vector        ``max(-48, -32 y)``      ``min(47, 32 (H - 1 - y))``
``vy``, field vectors       ``max(-24, -16 y)``      ``min(23, 16 (H - 1 - y))``
=========================== ======================== ===========================

A dual-prime differential of -2 (``dmx`` or ``dmy``) means that the motion
estimator offers no dual-prime vector. It removes the dual-prime candidate
without setting the error status, and the dual-prime vector and its derived
vectors are then not checked.

Residual and DCT
----------------

The residual is the current pel minus the prediction, 9-bit signed. Each pass
(one mode) forms ten 8 x 8 blocks:

===== ===============================================================
block contents
===== ===============================================================
0-3   luma, frame order: top-left, top-right, bottom-left, bottom-right
4-7   luma, field order: top-field left, top-field right,
      bottom-field left, bottom-field right (H.262 section 6.1.3)
8, 9  Cb, Cr
===== ===============================================================

Blocks 0 to 3 with 8 and 9 make the frame-DCT candidate of the mode, and
blocks 4 to 7 with 8 and 9 the field-DCT candidate.

The forward DCT is row-column with the integer matrix ``C`` (rows ``u``,
columns ``x``). ``C[u][x] = round(4096 c(u)/2 cos((2x + 1) u pi / 16))``, with
``c(0) = 1/sqrt(2)`` and ``c(u) = 1`` otherwise:

=== ===== ===== ===== ===== ===== ===== ===== =====
u   x=0   1     2     3     4     5     6     7
=== ===== ===== ===== ===== ===== ===== ===== =====
0   1448  1448  1448  1448  1448  1448  1448  1448
1   2009  1703  1138  400   -400  -1138 -1703 -2009
2   1892  784   -784  -1892 -1892 -784  784   1892
3   1703  -400  -2009 -1138 1138  2009  400   -1703
4   1448  -1448 -1448 1448  1448  -1448 -1448 1448
5   1138  -2009 400   1703  -1703 -400  2009  -1138
6   784   -1892 1892  -784  -784  1892  -1892 784
7   400   -1138 1703  -2009 2009  -1703 1138  -400
=== ===== ===== ===== ===== ===== ===== ===== =====

For residual block ``X[r][x]`` (row ``r``, column ``x``)::

    T[r][u] = (sum over x of C[u][x] X[r][x] + 512) >> 10         row pass
    F[v][u] = (sum over r of C[v][r] T[r][u] + 8192) >> 14        column pass
    F is then clipped to -2048 .. 2047

``>>`` is an arithmetic shift. ``T`` fits 13 bits signed. ``F[v][u]`` is the
coefficient of vertical frequency ``v`` and horizontal frequency ``u``. A
9-bit residual block never drives ``F`` outside the clip range, but the clip
is built so that the transform stays correct for any input.

Scan
----

Coefficients leave the scan buffer in zigzag or alternate order
(``alternate_scan`` of the picture), H.262 section 7.3. Scan position ``i``
takes ``F[v][u]`` where the table gives ``i`` at row ``v``, column ``u``.

Zigzag:

=== === === === === === === ===
0   1   5   6   14  15  27  28
2   4   7   13  16  26  29  42
3   8   12  17  25  30  41  43
9   11  18  24  31  40  44  53
10  19  23  32  39  45  52  54
20  22  33  38  46  51  55  60
21  34  37  47  50  56  59  61
35  36  48  49  57  58  62  63
=== === === === === === === ===

Alternate:

=== === === === === === === ===
0   4   6   20  22  36  38  52
1   5   7   21  23  37  39  53
2   8   19  24  34  40  50  54
3   9   18  25  35  41  51  55
10  17  26  30  42  46  56  60
11  16  27  31  43  47  57  61
12  15  28  32  44  48  58  62
13  14  29  33  45  49  59  63
=== === === === === === === ===

Quantizer
---------

The quantizer divides by reciprocal multiplication. Firmware writes a 16-bit
weight reciprocal ``Rw`` for every scan position of four tables (intra or
non-intra, zigzag or alternate), normally ``round(2^18 / W)`` for the matrix
weight ``W`` at that position. Weights of 5 and above fit 16 bits.

``quantiser_scale_code`` (1 to 31) gives ``quantiser_scale``: ``2 x code`` in
linear mode and, in non-linear mode (``q_scale_type = 1``), H.262 Table 7-6:

==== === === === === === === === === === === === === === === === ===
code 1   2   3   4   5   6   7   8   9   10  11  12  13  14  15  16
==== === === === === === === === === === === === === === === === ===
qs   1   2   3   4   5   6   7   8   10  12  14  16  18  20  22  24
==== === === === === === === === === === === === === === === === ===

==== === === === === === === === === === === === === === === ===
code 17  18  19  20  21  22  23  24  25  26  27  28  29  30  31
==== === === === === === === === === === === === === === === ===
qs   28  32  36  40  44  48  52  56  64  72  80  88  96  104 112
==== === === === === === === === === === === === === === === ===

The scale reciprocal is ``Rs = (65536 + (qs >> 1)) / qs`` in integer division,
17 bits (65536 for ``qs = 1``). It is a constant table in the logic.

For a coefficient ``F`` at scan position ``i``:

- Intra blocks, ``i = 0``: ``dc = (F + 4) >> 3``, clipped to 0 .. 255
  (intra_dc_precision 0).
- Otherwise, with ``a = |F|``::

      m1    = a * Rw[i]
      m2    = (m1 >> 12) * Rs
      mag   = (m2 + bias) >> 18        bias = 2^17 intra, 0 non-intra
      level = sign(F) * min(mag, 2047)

Intra rounds to nearest. Non-intra truncates, which gives the dead zone.

Bit counter
-----------

Every candidate's cost is the number of bits that its macroblock would take in
the bitstream, counted as below. Code lengths include the sign bit.

Blocks
~~~~~~

For a non-intra block the coefficients are taken from scan position 0, for an
intra block from position 1. Each nonzero ``level`` after a run of ``run``
zeros costs the length of its (run, ``|level|``) entry in H.262 Table B-14, or
Table B-15 for intra blocks when ``intra_vlc_format = 1``. A pair that is not
in the table costs the escape, 24 bits (6 + 6 + 12). The first coefficient of a
non-intra block with run 0 and ``|level| = 1`` costs 2 bits. Every coded block
ends with end of block: 2 bits in Table B-14, 4 bits in Table B-15.

Lengths of Table B-14 by run, for ``|level|`` = 1, 2, ...:

=== ===================================================================
run lengths
=== ===================================================================
0   3 5 6 8 9 9 11 13 13 13 13 14 14 14 14 15 15 15 15 15 15 15 15 15
    15 15 15 15 15 15 15 16 16 16 16 16 16 16 16 16
1   4 7 9 11 13 14 14 16 16 16 16 16 16 16 17 17 17 17
2   5 8 11 13 14
3   6 9 13 14
4   6 11 13
5   7 11 14
6   7 13 17
7   7 13
8   8 13
9   8 14
10  9 14
11  9 17
12  9 17
13  9 17
14  11 17
15  11 17
16  11 17
17  13
18  13
19  13
20  13
21  13
22  14
23  14
24  14
25  14
26  14
27  17
28  17
29  17
30  17
31  17
=== ===================================================================

Table B-15 differs from Table B-14 only in these runs:

=== ===================================================================
run lengths
=== ===================================================================
0   3 4 5 6 6 7 7 8 8 9 9 9 9 9 9 15 15 15 15 15 15 15 15 15 15 15 15
    15 15 15 15 16 16 16 16 16 16 16 16 16
1   4 6 8 9 9 14 14 16 16 16 16 16 16 16 17 17 17 17
2   6 8 9 11 14
4   7 9 13
5   7 10 14
6   8 13 17
7   8 13
8   8 13
10  8 14
14  10 17
15  10 17
=== ===================================================================

Intra DC
~~~~~~~~

The quantized DC of an intra block is coded as a difference from its
predictor: ``diff = dc - pred``. ``size`` is the bit length of ``|diff|`` (0
for 0). The cost is the length of ``dct_dc_size_luminance`` (Table B-12) or
``dct_dc_size_chrominance`` (Table B-13) for ``size``, plus ``size`` bits:

====== == == == == == == == == == == == ==
size   0  1  2  3  4  5  6  7  8  9  10 11
====== == == == == == == == == == == == ==
B-12   3  2  2  3  3  4  5  6  7  8  9  9
B-13   2  2  2  3  4  5  6  7  8  9  10 10
====== == == == == == == == == == == == ==

There are three predictors: luma, Cb and Cr. The luma blocks of a candidate
chain through its own four blocks in order (0 to 3, or 4 to 7), each block
predicting from the last. Each predictor is reset to 128 at the start of a row
and after a non-intra macroblock is chosen. After an intra macroblock is chosen
they hold the last ``dc`` of each chain of the chosen candidate.

Motion vectors
~~~~~~~~~~~~~~

With ``r = f_code - 1`` and ``f = 1 << r`` for the component's ``f_code``
(``f_code_h`` or ``f_code_v``, 1 to 9), a vector component ``v`` with
predictor ``p`` costs::

    d = v - p, wrapped into -16 f .. 16 f - 1 (modulo 32 f)
    d = 0:  1 bit
    else:   B10[((|d| - 1) >> r) + 1] + r

with the lengths of Table B-10 for ``motion_code`` 1 to 16:

======= = = = = = = = == == == == == == == == ==
code    1 2 3 4 5 6 7 8  9  10 11 12 13 14 15 16
======= = = = = = = = == == == == == == == == ==
length  3 4 5 7 8 8 8 10 10 10 11 11 11 11 11 11
======= = = = = = = = == == == == == == == == ==

The unit keeps two predictors ``PMV[0]`` and ``PMV[1]`` in frame units
(H.262 section 7.6.3.1). A frame vector is coded against ``PMV[0]``. Field
vector ``s`` (0, 1) costs 1 bit of field select plus its horizontal component
against ``PMV[s].x`` and its vertical one against ``PMV[s].y >> 1``. The
dual-prime vector is coded like field vector 0 but without a field select
(H.262 section 6.2.5.2), and each of ``dmx`` and ``dmy`` costs 1 bit for 0 and
2 bits otherwise (Table B-11).

After the decision, for the chosen candidate: frame mode sets both predictors
to the frame vector, field mode sets ``PMV[s]`` to ``(vx, 2 vy)`` of field
vector ``s``, dual-prime sets both to ``(vx, 2 vy)``, and intra sets both to
zero. Both are zero at the start of every row.

Macroblock header
~~~~~~~~~~~~~~~~~

``quant`` is 1 when the macroblock's scale code differs from the last code
sent in its row, and 0 for the first macroblock of a row. The slice header
sends the first macroblock's code, and a later macroblock sends its own when
``quant`` is 1 and its chosen candidate is intra or has a coded block. A code
that only non-intra macroblocks with no coded block have used was never sent,
so the next macroblock compares with the code sent before it.
The header costs the sum of:

- ``macroblock_address_increment``: 1 bit.
- ``macroblock_type``: in I pictures 1 bit, or 2 with ``quant``. In P
  pictures (Table B-3): intra 5, or 6 with ``quant``; non-intra with coded
  blocks 1, or 5 with ``quant``; non-intra with no coded block 3, and
  ``quant`` is then taken as 0.
- ``quantiser_scale_code``: 5 bits when ``quant`` is 1.
- ``frame_motion_type``: 2 bits for non-intra modes.
- ``dct_type``: 1 bit when the macroblock is intra or has a coded block.
- the motion vectors of the mode, as above.
- ``coded_block_pattern`` for non-intra with a coded block: the length of
  Table B-9 for the 6-bit pattern (bit 5 is block 0 of the candidate, bit 0
  is Cr).

Lengths of Table B-9 by pattern value:

======== ===========================================
length   patterns
======== ===========================================
3        60
4        4 8 16 32
5        12 48 20 40 28 44 52 56 1 61 2 62
6        24 36 3 63
7        5 9 17 33 6 10 18 34
8        7 11 19 35 13 49 21 41 14 50 22 42 15 51 23 43 25 37
         26 38 29 45 53 57 30 46 54 58
9        31 47 55 59 27 39 0
======== ===========================================

A non-intra block whose levels are all zero is not coded and costs nothing. An
intra candidate codes all six blocks. The cost of a candidate is its header,
its four luma blocks and the two chroma blocks. Skipped macroblocks are not
used.

Decision
--------

The unit picks the candidate of least cost among those not removed. Ties go to
the lower candidate number. The frame and field cost sums of the picture add,
for every macroblock::

    frame_cost += least cost of candidates 0, 1, 2, 3 (intra and frame modes)
    field_cost += least cost of candidates 1, 5 (intra and field modes, field DCT)

Removed candidates take no part in either sum, and both sums saturate at
2^32 - 1.

Rate control
------------

The stripe's rate control follows the MPEG-2 Test Model 5 scheme. It keeps one
virtual-buffer fullness ``d`` for each picture type, 24-bit signed, saturated
to -2^23 .. 2^23 - 1. Firmware loads them between pictures.

Spatial activity is measured on the current pels as they arrive. For each of
the eight luma blocks (blocks 0 to 7 of the pel grid, frame and field order),
with ``s1`` the sum and ``s2`` the sum of squares of its 64 pels::

    var = (64 s2 - s1^2) >> 12
    act = 1 + min over the eight blocks of var

From ``act`` of the next macroblock, ``avg_act`` and ``r_inv`` (registers), a
factor is prepared before the loop needs it::

    nact = (256 (2 act + avg_act)) / (act + 2 avg_act)       integer division
    k    = (31 nact r_inv) >> 16

``r_inv`` is ``2^32 / r`` for the reaction parameter ``r`` of Test Model 5.
When a macroblock has been decided, with ``bits`` its chosen cost and
``target`` the register::

    d      = d + bits - target                     saturated
    qs     = (d k) >> 24        (0 when d < 0)
    qc     = min(max(qs, 1), 31)
    code   = qc                                    linear
    code   = least c with Table 7-6 qs(c) >= 2 qc  non-linear

``code`` is the scale code of the next macroblock of the stripe. The first
macroblock of a picture takes the code computed from the loaded ``d`` of its
picture type and its own ``k``.

The decision unit computes ``k`` of the next macroblock as soon as that
macroblock's context arrives, by a serial division and multiplication that
take 22 cycles, so ``k`` is ready long before the loop needs it.

Loop timing
~~~~~~~~~~~

The loop runs from the cycle in which the last level beat of macroblock ``n``
is on ``lvl_*`` (cycle 0) to the cycle in which the quantizer takes the scale
of macroblock ``n + 1``. It must take at most 11 cycles and takes 9:

===== ============ =============================================================
cycle unit         step
===== ============ =============================================================
0     bit counter  runs and magnitudes of the last beat
1     bit counter  code lengths
2     bit counter  beat sum into the candidate totals, cost report of the pass
3     decision     compare with the best candidate so far
4     decision     virtual-buffer update, picture sums, record, last code sent
5     decision     ``d`` times ``k``, two partial products
6     decision     sum, shift by 24, 0 when ``d`` is negative
7     decision     clip to 1 .. 31, map to the scale code or take the fixed code
8     decision     scale reciprocal and ``quant``, ``scale_valid`` rises
9     quantizer    takes the scale
===== ============ =============================================================

``quant`` of macroblock ``n + 1`` compares its code with the last code sent,
which cycle 4 updates from the decision of macroblock ``n``.

The scale crosses from the decision unit to the quantizer by a handshake:

==================== ===== ========== =========================================
net                  width driver     meaning
==================== ===== ========== =========================================
``scale_valid``      1     u_decide   a scale is offered
``scale_ready``      1     u_quant    the quantizer takes it (transfer when
                                      both are high)
``scale_recip``      17    u_decide   ``Rs`` of the scale code
``scale_passes``     2     u_decide   number of prediction passes that the
                                      macroblock runs after its intra pass
==================== ===== ========== =========================================

The quantizer takes one scale per macroblock. ``scale_ready`` is high after
reset, falls when a scale is taken and rises again in the cycle after the
quantizer takes the macroblock's last scan beat. The quantizer takes no scan
beat of a macroblock before that macroblock's scale. Its lanes take 5 cycles
from a scan beat to its levels, so the scan stream pauses for 14 cycles
between macroblocks. The front end runs ahead into the transform and the scan
buffer, so the pause does not reach it.

The decision unit offers a scale only while at most two macroblocks that have
taken a scale have not yet sent their records out on ``dec_*``. The record
register and the two entries of ``u_out`` then always have room, and a
receiver that holds ``dec_ready`` low stalls the loop instead of losing a
record.

An assertion in ``u_decide`` holds every macroblock to the bound in every
simulation. When the quantizer takes a scale other than the picture's first,
and in each of the 11 cycles before, ``k`` of that macroblock was ready and
the record credit allowed a scale, then the last level beat of the previous
macroblock was on ``lvl_*`` in one of those 11 cycles.

Fixed quantizer
~~~~~~~~~~~~~~~

Firmware can code a whole picture at one scale code, to measure picture
quality or to run the rate control itself. This mode is new in Release 1.1.
It is set by ``enable`` and ``code`` of ``RC_FIXED``, which ``START`` copies
into the working settings with the other picture settings. A ``code`` of 0 is
loaded as 1, since scale code 0 has no reciprocal. A write to ``RC_FIXED``
during a picture applies from the next ``START``.

While the working ``enable`` is set, every macroblock of the picture, the
first one included, takes the working ``code`` as its scale code. The fixed
code replaces ``code`` of the formulas above after the linear or non-linear
select, in cycle 7 of the loop. It is never mapped through Table 7-6 the way
``qc`` is. Its ``quantiser_scale`` follows from ``q_scale_type`` as for any
code (see Quantizer), so with ``q_scale_type = 1`` a fixed code of 8
quantizes with a scale of 8, and codes 26 to 31 give scales 72 to 112. The
scale reciprocal ``Rs``, ``quant`` and the header bits that depend on it, and
``scale_code`` of the decision record all follow the fixed code, as they
follow the computed code otherwise.

The rest of the rate control runs as without the mode. The virtual-buffer
update, ``d``, the frame and field cost sums and ``ACT_SUM`` go on from the
chosen costs and the measured activity, so a picture that follows one in
fixed mode starts from the true fullness. The loop still takes 9 cycles of at
most 11.

Macroblock schedule
-------------------

A P macroblock runs the passes intra, frame, field and dual-prime, leaving out
removed modes; an I macroblock runs the intra pass alone. Each pass streams
blocks 0 to 9 in order, ``LANES`` residuals a cycle, each block in raster order
(row 0 first, each row from column 0). Four passes are 2,560 residuals.

============================================ ======= ======= =======
item, cycles                                 L = 2   L = 4   L = 8
============================================ ======= ======= =======
streaming, four passes                       1,280   640     320
pause at the quantizer between macroblocks   14      14      14
window reads, worst case                     0       0       50
pass and block changes                       0       0       0
limit, 2,560/L + 80                          1,360   720     400
============================================ ======= ======= =======

The prediction former keeps a ring of prediction lines that covers the window
memories' read latency at the rate at which its output takes lines: 8 lines at
2 lanes, 12 at 4 and 16 at 8.

At 8 lanes ``u_cur_mem`` and ``u_quant_mem`` cannot deliver a macroblock's
pels and reciprocals at the rate needed, so ``LANES = 8`` adds a register copy
of the current macroblock and of the picture's two active reciprocal tables.
The prediction former fills its copy by watching the whole-word writes of
``u_cur_in`` to ``u_cur_mem``, both halves, and the quantizer loads the two
tables (32 words each) when ``busy`` rises.

The refill writes only into a memory whose read-write port the prediction
former leaves free in that cycle. At 2 lanes it writes one window word a
cycle, so a column of 192 beats, 384 words, takes at least 384 cycles. At 4
and 8 lanes the refill takes a beat a cycle and hands it to one of two write
channels: the beats of even window lines go to memories 0, 2 and 4, those of
odd lines to memories 1, 3 and 5, and each channel writes one word a cycle.
A column then takes at least 192 cycles, the rate of ``ref_data``. A column
counts as written once both channels have written their last word of it.

The longest interval between two decision records of one picture, with every
input offered without gaps and ``dec_ready`` high, must not exceed the limit.
At 2 and 4 lanes the window rule bounds it. The column that macroblock
``k + 1`` of the stripe needs last (``k + 4``) takes the slot of a column that
macroblock ``k - 1`` reads, so it is written only after ``k - 1`` is done, and
it takes a column's write time ``C``. A macroblock that streams for less than
``C`` therefore waits for that column itself (see Window), so that the
macroblock after it starts as soon as it ends. Its own interval is then about
``C`` plus its streaming time (704 cycles at 2 lanes, 352 at 4 and 8 lanes,
before a few cycles of latency and window-port stalls), well within the
limit. At 4 lanes a refill of one word a cycle would take 384 cycles and
more per column, and a two-pass macroblock followed by a four-pass one would
then exceed 720 cycles (747 with the plan's worst window reads), so 4 lanes
uses the two write channels.

At 8 lanes ``C`` is not held to 192 cycles. Field and dual-prime passes whose
vectors take both fields from one parity keep the read-write ports of that
parity's memories busy, and a column written during them can take over 300
cycles, longer than a three-pass macroblock streams (240 cycles). Two rules
of Window keep the next macroblock from waiting for that column. A macroblock with an inter pass runs its
intra pass, 80 cycles without window reads, before its columns are in, so a
column that the passes before it held up is finished during that pass. While
a three-pass macroblock reads the window, the refill of the next
macroblock's last column goes first at the read-write ports, which lengthens
the three-pass stream and leaves the column written by its end. The first
macroblock of a picture does the same whatever its passes, because its intra
pass runs while its own columns are written and no interval ends at its
record. The longest interval is then that of a four-pass macroblock with its
window stalls, plus the pause at the quantizer. These rules are measured,
not proved, to hold the limit: on the random pictures below no interval
exceeds 384 cycles.

The workload run of the testbench measures the interval, and every run that
offers its inputs without gaps and holds ``dec_ready`` high checks it
against the limit. At 2 and 4 lanes the workload's interval comes out at
exactly the streaming time plus the pause at the quantizer. At 8 lanes the
plan's worst window reads (macroblocks (2, 2) and (5, 2) of both P pictures)
hold the prediction former for up to 50 cycles, so the longest interval is
384 cycles. ``make lanes`` also runs the interval cases of ``tests/cases`` at
2, 4 and 8 lanes and 250 random cases at 8 lanes, each with every input
offered without gaps and ``dec_ready`` high. A random case holds four P
pictures of widths 1 to 16 and stripes of 2 or 3 rows, whose macroblocks run
one to four passes with vectors anywhere in the window, half-pel in x and
with both field selects on one parity. Their longest intervals, in cycles
(run 42):

============================================ ============= ======= ======= =======
case                                         picture       L = 2   L = 4   L = 8
============================================ ============= ======= ======= =======
``intra_pass_1`` to ``intra_pass_8``:        3 rows,       708     360     280
every macroblock intra alone                 width 1 to 8
``passes_1_4``: one-pass and four-pass       2 rows,       1,294   654     354
alternating                                  width 12
``passes_2_4``: two-pass and four-pass       2 rows,       1,294   654     371
alternating                                  width 12
``reads_3_4``: a three-pass macroblock with  3 rows,       1,294   654     367
field and dual-prime reads on one parity,    width 11
then four-pass ones
random, seed 1, 250 cases                    2 or 3 rows,  1,294   654     384
                                             width 1 to 16
random, seed 2, 1,000 cases                  the same      1,294   654     384
limit, 2,560/L + 80                                        1,360   720     400
============================================ ============= ======= ======= =======

Memories
--------

All eight are 1RW+1R macros behind the wrappers ``mdu_sram_512x32``
(sky130_sram_2kbyte_1rw1r_32x512_8) and ``mdu_sram_256x32``
(sky130_sram_1kbyte_1rw1r_32x256_8). An address driven from a register that
changes at edge E0 is sampled by the macro at E1, and its data is in the
wrapper's output register from E2. The macro drives the data after the
falling edge between E1 and E2 (see Timing), so that register is placed at
the macro's data edge, with no logic ahead of it.

=========================== ================================================
instance                    contents
=========================== ================================================
``u_luma_mem0`` .. ``3``    luma window. Window line ``y`` is in memory
                            ``2 ((y >> 1) & 1) + (y & 1)``, at word
                            ``64 slot + 4 (y >> 2) + w`` for pels ``4w`` to
                            ``4w + 3`` of the slot's 16-pel column.
``u_chroma_mem0``, ``1``    chroma window by field parity. Chroma line ``y``
                            is in memory ``y & 1``, at word
                            ``64 slot + 4 (y >> 1) + 2 c + w`` for component
                            ``c`` (0 Cb, 1 Cr) and pels ``4w`` to ``4w + 3``.
``u_cur_mem``               current macroblock, two halves of 96 words at
                            128 h + word, in the arrival order of ``cur_data``.
                            Macroblock ``i`` of the stripe uses half
                            ``i mod 2``.
``u_quant_mem``             reciprocal tables: word ``32 t + j`` holds scan
                            positions ``2j`` (bits 15:0) and ``2j + 1`` (31:16)
                            of table ``t`` (0 intra zigzag, 1 intra alternate,
                            2 non-intra zigzag, 3 non-intra alternate). Words
                            128 to 255 are not used.
=========================== ================================================

Pels are packed low first: pel ``4w + k`` of a word is in bits
``8k + 7 .. 8k``.

Window
~~~~~~

The window holds eight slots of 16-pel columns, 64 lines from ``16 mb_y - 24``
(and for chroma eight-pel columns of 32 lines from ``8 mb_y - 12``). Seven
slots cover the vector range; the eighth is refilled while a macroblock runs.
Column ``c`` of stripe row ``y`` goes to slot ``(c + b_y) mod 8``, with ``b``
= 0 on the first row of the stripe and ``b_(y+1) = (b_y + width_mb) mod 8``.
This is the same as putting column ``k`` of the stripe, counted in raster
order from 0, into slot ``k mod 8``. It makes the next row's column ``j`` take
the slot of the current row's column ``width_mb - 8 + j``, which macroblock
``width_mb - 4 + j`` no longer reads, so refill runs on across the end of a
row.

A macroblock at column ``x`` reads columns ``max(0, x - 3)`` to
``min(width_mb - 1, x + 3)`` of its row. In a P picture, the window reads of
macroblock ``k`` of the stripe (counted in raster order from 0) wait until
stripe columns 0 to ``k + 3`` are completely written, or all of the stripe's
``width_mb row_count`` columns where there are fewer. This holds at a row's
end too, where the reads stop at the row's last column, so that the refill
paces the last macroblocks of a row like the others and the next row's first
columns are written in time. A macroblock that runs at most one pass (at 8
lanes, at most two passes) also waits for column ``k + 4``, which the next
macroblock needs. Those are the macroblocks that stream for less than the
time of a column write (see Macroblock schedule).

At 2 and 4 lanes a P macroblock starts only when its pels and record are in
and its columns are written. At 8 lanes a P macroblock with an inter pass
starts when its pels and record are in, runs its intra pass, which reads no
window, and holds its first window read until its columns are written. An
intra-only P macroblock starts only when its columns are written, at every
lane count. An I macroblock needs its pels alone. The sequencer loads at most
one macroblock ahead of the one in the prediction former.

The start rule cannot deadlock. Once every macroblock before ``k`` is done,
the rule below lets the refill write up to column ``k + 4``, which covers
both cases.

The refill writes column ``k`` of the stripe only when no unfinished
macroblock reads column ``k - 8``, which that slot holds. With the oldest
macroblock whose reads are not all done at column ``x`` of stripe row ``y``,
it may write up to column ``y width_mb + 7`` while ``x <= 3`` and up to
``y width_mb + x + 4`` after that. A macroblock's reads are done when the
prediction former raises ``front_done`` for it.

The prediction former reads each window memory through both ports, and the
refill writes the read-write port in the cycles that the prediction former
leaves free. Because of the rule above, a write never meets a read of the
same word. A window memory receives 64 writes per macroblock, and at 4 lanes
the busiest memory is read at most 30 words in a 16-cycle chroma block, which
the two ports give with no stall. At 8 lanes the same block lasts 8 cycles,
so the worst blocks stall the prediction former (see Macroblock schedule).

At 8 lanes a macroblock of exactly three passes, and the first macroblock of
a picture, lets the refill go first while the refill writes the column after
the macroblock's own last one: ``k + 4``, or ``k + 5`` for a macroblock that
waits for column ``k + 4`` itself. A refill word that waits for a memory's read-write port then
keeps new lines off that port, so it is written once the line in progress
ends, within three cycles, and the reads take the read port alone.

Quantizer memory
~~~~~~~~~~~~~~~~

The quantizer fetches reciprocals ahead of the scan stream in the order of the
passes: one word a cycle through the read port at 2 lanes, and two words a
cycle through both ports at 4 lanes. At 8 lanes it copies the picture's
active intra and non-intra tables into registers when ``busy`` rises. It
drops what it has fetched when ``busy`` falls, since firmware may rewrite
the tables between pictures. Firmware reaches the memory over APB only while
no picture is in progress.

Clocks and resets
-----------------

=========== ========== ======================================================
clock       period     clocks
=========== ========== ======================================================
``clk``     13.333 ns  everything but the APB side of the register file
``pclk``    20 ns      APB side of ``u_regs``; asynchronous to ``clk``
=========== ========== ======================================================

``rst_n`` resets the core and ``presetn`` the APB side. Both are asserted low,
take effect at once and are released through a reset synchronizer in their
own domain, two edges after the port rises. A reset of one domain alone
leaves the other running. :doc:`interface` states what each reset does at the
ports.

Crossings
~~~~~~~~~

Configuration and status registers live in the core domain. The APB side
holds the bus interface, the interrupt enable and status, and one side of a
four-phase handshake:

1. In the access phase of a core-register access, the APB side loads the
   address, write flag and write data into held registers and raises ``req``.
2. The core sees ``req`` through a two-flop synchronizer, copies the held
   fields into its own registers and performs the access from the copy in
   the next cycle. At the end of that cycle it raises ``ack``, and the read
   data and the error flag are final. A ``QTABLE`` access waits here until
   the quantizer has done the memory access.
3. The APB side sees ``ack`` through its own synchronizer, completes the
   transfer with ``pready`` and drops ``req``. The core drops ``ack`` when it
   sees ``req`` low.

The held request fields and the core's held response have no reset and load
only at their own step, so a reset of either side never changes them while
the other side may be taking them. The rest of the handshake follows these
rules:

- After its reset the APB side raises no request until it has read its
  ``ack`` synchronizer low four times in a row. The first two reads give the
  synchronizer's reset value, so the last two are real samples of ``ack``.
- After its reset the core takes no request until it has read its ``req``
  synchronizer low three times in a row, the last a real sample. A request
  raised before the reset is never taken up.
- If ``req`` falls before the core acknowledges, the core still performs the
  access that it has copied, but does not acknowledge it.
- The APB side decodes the address itself and answers a misaligned or
  unmapped address (0x048 to 0x3FC among them) at once with ``pslverr``.
  The core decides the refusals that depend on its state: writes to
  read-only registers, accesses refused while ``busy``, the sizes checked by
  ``START`` and the ``f_code`` check of ``PIC_CONFIG``.
- The core reset reaches the APB side through a reset synchronizer of its
  own, which asserts at once and releases two ``pclk`` edges after the core's
  own release. While it is asserted the APB side answers every core-register
  access at once with ``pslverr``, and for an access that is waiting for
  ``ack``, ``pready`` and ``pslverr`` rise at the next ``pclk`` edge.

These rules rely on a ``pclk`` period of at least half the ``clk`` period,
which ``pclk`` at up to 50 MHz always has. A request raised in the first
cycles after a core reset then reaches the core only after its three reads of
``req`` low, and after an APB reset the four reads of ``ack`` outlast an
acknowledge that the core gives late to a request cut by the reset. There is
no upper limit on the ``pclk`` period. The register testbench runs ``pclk``
periods from 7.3 ns to 150 ns against ``clk`` at 13.333 ns.

Interrupt events (picture done, vector error) cross from the core as toggles
through two-flop synchronizers, one for each kind. The APB side sets the
status bit when its synchronized toggle differs from the level it saw last,
and it returns that seen level to the core through a two-flop synchronizer on
``clk``. The core toggles again only while the returned level equals its own
toggle. An event that comes while they differ is kept pending and sent once
they match, and pending events of one kind are sent as one toggle. Two
toggles therefore never fall between two samples of the APB side's
synchronizer at any ``pclk`` period or phase, and events merge into the
sticky status bit instead of cancelling.

The APB side takes an event only after it has seen the core out of reset for
three ``pclk`` cycles, so the toggles cleared by a core reset set no status
bit. It follows the toggles during a core reset and in those cycles too, so
its seen level returns to the core's toggle after a reset of either side, and
the handshake never stops. A core reset clears the toggles and the pending
events. Events in the core reset and in those three cycles are ignored. For
two ``clk`` cycles after a core reset the returned level reads its
synchronizer's reset value, which equals the cleared toggles. No event can
come from the core in these cycles, because a picture needs ``START`` first.

After an APB reset, toggles that reach the APB side before the third rising
edge of ``pclk`` after ``presetn`` rises are ignored, because the APB side
leaves its own reset at the second edge and ignores the sample of the edge
after. An event that the core keeps pending through an APB reset is sent
after it and sets its bit. A picture runs on through an APB reset alone, so
its done event or a vector error can fall in that window, and firmware reads
``STATUS`` and ``IRQ_STATUS`` after an APB reset.

Test mode
---------

``test_mode`` is static: 0 in functional operation and 1 on the tester.
``u_test`` forms the qualified scan enable ``test_mode & scan_en`` where the
port enters, and it drives every scan flop's enable and every clock gate's
test enable. In test mode the reset synchronizers are bypassed, so the
tester's ``rst_n`` and ``presetn`` reach the flops directly. In functional
mode, assertions in ``u_test`` hold the qualified scan enable and the reset
selection to their functional values in every cycle of both clocks.

Scan shift runs both clock ports at 25 MHz from one tester clock. There are
eight chains, balanced within one flip-flop. The ``pclk`` flip-flops come
first in the chain order, so exactly one chain passes from the ``pclk``
flip-flops to the ``clk`` flip-flops, once, through a lockup latch that is
clocked from the ``pclk`` side. Every scan output is then launched from the
``clk`` tree. No chain ends on the first stage of a synchronizer, and the
flip-flop before the lockup latch is never one either, because the scan
output or the latch would be a second reader of that stage.

Timing
------

Setup is timed at ss, 1.60 V, 100 C and hold at ff, 1.95 V, -40 C. The SRAM
macros have a typical view only, which serves both corners with twice the
cells' derate.

================================ ============================================
item                             value
================================ ============================================
``clk`` period                   13.333 ns (``func``)
``pclk`` period                  20 ns (``func``)
tester clock, both clock ports   40 ns (``shift``)
uncertainty                      0.4 ns setup, 0.05 ns hold
derate, cells and nets           0.95 early, 1.05 late
derate, SRAM macros              0.90 early, 1.10 late
slew limit                       0.75 ns on every pin
================================ ============================================

Port budgets are set as delays outside the block and count from the mean clock
arrival of the block's registers, so no clock latency is charged to them. What
is left inside is the period less the outside delay and the setup
uncertainty, and it is spent on wire and buffers between the pin and its
register:

================================================= ========= ======= ========
ports                                             clock     outside inside
================================================= ========= ======= ========
``mv_*``, ``cur_*`` (notch edges)                 ``clk``   4.7 ns  8.2 ns
``ref_*`` (south)                                 ``clk``   7.3 ns  5.6 ns
``dec_*`` (east)                                  ``clk``   6.0 ns  6.9 ns
``rst_n``, ``test_mode``, ``scan_en``, scan ports ``clk``   4.0 ns  8.9 ns
APB, ``irq``                                      ``pclk``  9.0 ns  10.6 ns
``presetn``                                       ``pclk``  4.0 ns  15.6 ns
every port, ``shift``                             tester    10.0 ns 29.6 ns
================================================= ========= ======= ========

The same budget holds in both directions of an interface. Every stream port
has a register right behind it except ``dec_ready``, which steers the next
state of ``u_out``'s output register within its 6.9 ns. The APB inputs pass
through the address decode before their registers.

The SRAM macros drive read data 0.38 to 0.53 ns after the falling edge of
their clock (typical view, before the 10 % derate), so read data leaves a
macro at most 7.25 ns after the rising edge at which the macro takes the
address. The capture register at the data edge then has 5.7 ns, less its own
setup time, which is why no logic stands before it. Address, enable, mask and
write data come from registers and have the whole cycle to reach the macro.

The SRAM address and mask pins carry a Liberty slew limit of 0.04 ns, the end
of the macro's own table, which no cell meets. The layout's copy of the
macro view leaves it out, the constraints hold the whole design to 0.75 ns
(half the cells' own limit) instead, and sign-off lists those pins as macro
pins with that reason. Synthesis does not use the enable flip-flops
(``edfxtp``, ``edfxbp``), because their scan twins are slower than a plain
scan flip-flop behind a multiplexer. The layout repairs setup with 0.05 ns of
margin at the slow corner and hold with 0.10 ns at the fast corner.

There are two timing exceptions, both in ``func``:

- Paths between ``clk`` and ``pclk`` are bounded by ``set_max_delay`` of one
  ``clk`` period, clock latency ignored, with no hold check. Every crossing is
  a two-flop synchronizer or a word held stable while its synchronized
  request is seen, so no timed relation exists. The bound keeps a held word
  ahead of its request.
- Paths from ``rst_n`` and ``presetn`` get the same bound and no hold check,
  because both resets assert at once and are released through a reset
  synchronizer.

Clock structure
~~~~~~~~~~~~~~~

``clk`` enters at the south edge near the middle of the outline, in the
channel between ``u_luma_mem1`` and ``u_luma_mem2``, and its tree is built
from that pin over the south band, where most of its sinks lie. ``pclk``
enters at the west edge as the first pin of the APB row, and its tree serves
the 98 flip-flops of the APB side. Both trees are built of ``clkbuf_4``,
``clkbuf_8`` and ``clkbuf_16`` cells, with a ``clkbuf_16`` at the root, on
met3 and met4. Sinks are clustered by at most 20 within 60 um, and the skew
is bounded to 0.15 ns. The tree aims at 0.21 ns of clock slew at the slow
corner, which keeps the register clock pins under the 150 ps limit at the
typical corner (the slow corner's slews on leaf nets are about 1.6 times the
typical ones).

From Release 1.1 the spare flip-flops are sinks of the same tree. A spare
that the tree gives a leaf of its own, far from any register, comes early, so
each routed repair round puts one clock buffer ahead of each leaf that clocks
early spares alone, sized to bring them to the middle of the registers' span
(see the floorplan's spare plan). The own clock check holds the register
skew, spares included, to 0.5 ns at the slow corner.

The SRAM clock pins join the register tree rather than a tree of their own.
Each clock pin gets a ``clkbuf_4`` at the macro edge, driven from the input
net of the ``clk`` tree's leaf buffer nearest the pin. The inputs of the
leaf buffers lie at one depth of the balanced tree, so each macro sees the
edge at the depth of the registers, and the wire added to the branch stays
short. The own clock check holds every memory clock pin within 0.5 ns of the
registers' mean arrival at each corner.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind ``mdu_clock_gate``.
They sit in the transform's transpose registers and in the scan buffer, one
for each fill beat and one for each row of the hold bank, 80 at 2 lanes. They
are one level deep, so no gate is clocked from another, and their test
enable is the qualified scan enable.

Floorplan
---------

The block is an L: a bounding box of 1.6:1 whose north-east quarter is left
to the motion estimator. The outline is sized so that cells and macros fill
45 % of the L-shaped core, and the second revision gives up a full-height west
strip that raises this to 48 % while the notch, south and east pins keep
their places. The window memories run along the south edge above the refill
pins, the chroma memories fill the north row of the north-west block, and the
current-macroblock and quantizer memories sit on either side of the inner
corner, where both notch interfaces enter. Signals use met1 to met4, and the
supply grid uses met4 and met5 over the whole L and nowhere in the notch.
Static drop must stay within 3 % of the supply on each rail, with each SRAM
counted at 4 mW. Sign-off adds the 4 mW to each macro's own Liberty power,
which is stricter.
:doc:`floorplan` derives the outline, the strip and the grid, and lists the
macro places, pins and scan chains of both revisions.

Unit interfaces
---------------

Units pass streams with valid/ready handshakes; a transfer happens on a rising
edge with both high. Tags travel with the data.

The register file sends the picture settings as working copies (``cfg_*``),
which change only at the edge at which ``pic_start`` rises. No picture data
is in flight then, so a unit may register a copy near its use, as the scan
buffer does with ``cfg_alt_scan``.

Residual stream, ``u_pred`` to ``u_dct``:

================ ============= ==============================================
signal           width         meaning
================ ============= ==============================================
``res_valid``    1
``res_ready``    1
``res_data``     9 LANES       lane ``k`` in bits ``9k+8 .. 9k``, signed
``res_block``    4             block 0 to 9
``res_mode``     2             mode of the pass
``res_last``     1             last beat of the block
``res_mb_last``  1             last beat of the macroblock
================ ============= ==============================================

Coefficient stream, ``u_dct`` to ``u_scan``: ``coef_*``, the same with 12-bit
lanes, in column order: beat ``(8/LANES) u + p`` carries ``F[LANES p + k][u]``
in lane ``k``. The column pass then has fixed constants in every lane. Scan
stream, ``u_scan`` to ``u_quant``: ``scan_*``, 12-bit lanes in scan order.
Level stream, ``u_quant`` to ``u_bitcnt``: ``lvl_*``, 12-bit signed levels in
scan order with the intra DC in lane 0 of the first beat, 5 cycles after the
scan beat. It has no ready, since the bit counter takes a beat every cycle.

Front end
~~~~~~~~~

================== ====== =========== ========================================
net                width  driver      meaning
================== ====== =========== ========================================
``go_valid``       1      u_seq       a macroblock may start in the
                                      prediction former
``go_ready``       1      u_pred      it starts (transfer when both are
                                      high), low in reset
``go_slot``        3      u_seq       slot of the macroblock's own column
                                      (column ``x + j`` is in slot
                                      ``(go_slot + j) mod 8``)
``go_half``        1      u_seq       half of ``u_cur_mem`` with its pels
``go_modes``       4      u_seq       bit ``m`` set: run the pass of mode
                                      ``m`` (bit 0 always set)
``go_mv``          63     u_seq       bits 62:0 of its record (0 in I
                                      pictures)
``front_done``     1      u_pred      pulse: every read of the macroblock
                                      taken last by ``go`` is issued
``window_open``    1      u_seq       the columns of the macroblock in the
                                      prediction former are written, so its
                                      window reads may start (8 lanes; high
                                      at 2 and 4)
``refill_first``   1      u_seq       refill words go ahead of new reads at
                                      the read-write ports (8 lanes; low at
                                      2 and 4)
``win_wr_valid``   1      u_refill    a refill word to write
``win_wr_ready``   1      u_pred      written this cycle
``win_wr_mem``     3      u_refill    0 to 3 luma memories, 4 and 5 chroma
``win_wr_addr``    9      u_refill    word address
``win_wr_data``    32     u_refill    four pels, low pel first
``win_wr_odd_*``          u_refill,   second write channel, the same five
                          u_pred      nets, used at 4 and 8 lanes
================== ====== =========== ========================================

``front_done`` rises in the cycle in which the macroblock's last read is on
the memory pins. A write that follows from it reaches a memory at a later
edge, so the read still sees the old word. ``win_wr_ready`` is not driven by
a register of its own: it is decoded from the prediction former's port
registers and picked by ``win_wr_mem``. It is high in every cycle in which
the prediction former does not read through the read-write port of that
memory, and low in reset. While ``refill_first`` is high, a word that waits
keeps new reads off that port, so ``win_wr_ready`` rises within three cycles.

At 2 lanes ``win_wr_*`` carries every refill word and the second channel is
held idle, with ``win_wr_odd_valid`` and ``win_wr_odd_ready`` low. At 4 and 8
lanes ``win_wr_*`` carries the words of even window lines (memories 0, 2 and
4) and ``win_wr_odd_*`` those of odd lines (memories 1, 3 and 5).
``win_wr_odd_ready`` is decoded the same way from ``win_wr_odd_mem``. The two
channels never name one memory, so both can be written in one cycle.

Macroblock context, ``u_seq`` to ``u_decide``, one word per macroblock in
macroblock order, pushed before the macroblock's first residual beat:
``ctx_valid``, ``ctx_ready``, ``ctx_mb_x``, ``ctx_mb_y``, ``ctx_row_first``,
``ctx_stripe_last``, ``ctx_removed`` (bit ``c`` set when candidate ``c`` is
removed or not tried, 8'hFC in I pictures), ``ctx_mv`` and ``ctx_act``. The
decision unit keeps two of them.

Quantizer to decision
~~~~~~~~~~~~~~~~~~~~~

Cost report, ``u_bitcnt`` to ``u_decide``, once a pass: ``cost_valid``,
``cost_mode``, ``cost_frame`` and ``cost_field`` (16 bits each), ``cbp_frame``
and ``cbp_field`` (6 bits), ``cost_dc`` (the last DC of the frame-order luma
chain, the field-order luma chain, Cb and Cr, 8 bits each) and
``cost_mb_last``.

Header inputs, ``u_decide`` to ``u_bitcnt``, for the macroblock being
counted: ``hdr_mv`` (its record), ``hdr_row_first``, ``hdr_quant``,
``hdr_pmv`` (``PMV[0]`` and ``PMV[1]``, 8 bits a component) and
``hdr_dc_pred`` (the luma, Cb and Cr predictors). The bit counter adds the
vector lengths of the macroblock in the ten cycles after its scale is taken.

The scale handshake (``scale_*``) is given under Rate control. Records go from
``u_decide`` to ``u_out`` on ``rec_valid``, ``rec_ready`` and ``rec_data``,
in the layout of ``dec_data``. ``u_out`` pulses ``rec_moved`` when a record
moves on ``dec_*``, and ``rec_moved_last`` when that record is the stripe's
last, which ends ``busy``.
