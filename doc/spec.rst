Macroblock mode decision unit
=============================

The macroblock mode decision unit (MDU) is one hard block of a low-delay 1080i
MPEG-2 contribution encoder (4:2:0, Main Profile, I and P frame pictures).
The chip carries three of them, and each takes a third of the macroblock rows
(its stripe) with its own rate control. For every macroblock the unit forms
the residuals of four prediction modes, transforms, quantizes and counts each
of them in both DCT types, picks the cheapest of the eight candidates, updates
the stripe's virtual buffer and sends a 64-bit decision record to the coding
stage. It also sums frame and field costs over the picture, so that firmware
can choose the next picture structure.

The block is built in sky130hd with eight SRAM macros and is clocked at
75 MHz. Two layouts ship from one frozen netlist: ``mdu`` and ``mdu_r2``, which
gives up a full-height strip on its west side. Ports and registers are
specified in :doc:`interface`. This document gives the function exactly enough
to build the reference model from it, then the schedule, memories, clocks,
floorplan and budgets.

References are cited as "H.262" for ITU-T Recommendation H.262 | ISO/IEC
13818-2, *Information technology - Generic coding of moving pictures and
associated audio information: Video*.

Parameters
----------

``LANES`` (2, 4 or 8) is the number of coefficients that the datapath handles
per cycle. The layout uses 4. A macroblock takes at most 2,560/LANES + 80
cycles: 720 at 4 lanes, 400 at 8 and 1,360 at 2.

At 75 MHz and 4 lanes the unit decides 104,000 macroblocks a second. A 1080i
stripe needs 120 x 68 / 3 x 30 = 81,600 a second.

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
coefficient of vertical frequency ``v`` and horizontal frequency ``u``.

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

======= = = = = = = = = = == == == == == == ==
code    1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
======= = = = = = = = = = == == == == == == ==
length  3 4 5 7 8 8 8 10 10 10 11 11 11 11 11 11
======= = = = = = = = = = == == == == == == ==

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

``quant`` is 1 when the macroblock's scale code differs from that of the
previous macroblock of the same row, and 0 for the first macroblock of a row
(its slice header carries the code). The header costs the sum of:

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

The loop from the last quantized coefficient of macroblock ``n`` to the scale
of macroblock ``n + 1`` at the quantizer's input takes at most 11 cycles:

===== ==============================================================
cycle step
===== ==============================================================
1     run and level of the last lanes
2     table lengths
3     lane sum into the candidate total
4     compare with the least of the other seven
5     virtual-buffer update
6, 7  multiply by ``k``
8     clip and map to the scale code
9     scale reciprocal to the quantizer
10-11 spare
===== ==============================================================

Both the assertion in the RTL and the testbench hold every macroblock to the
11-cycle bound.

Macroblock schedule
-------------------

A P macroblock runs the passes intra, frame, field and dual-prime, leaving out
removed modes; an I macroblock runs the intra pass alone. Each pass streams
blocks 0 to 9 in order, ``LANES`` residuals a cycle, each block in raster order
(row 0 first, each row from column 0). Four passes are 2,560 residuals, 640
cycles at 4 lanes.

========================================================= ============
item                                                      cycles (L=4)
========================================================= ============
streaming, four passes                                    640
rate-control bubble at the quantizer                      16 at most
window reads, worst case                                  0
pass and block changes                                    0
limit, 2,560/L + 80                                       720
========================================================= ============

The front end runs ahead into the transform and the scan buffer, so the
quantizer's bubble does not reach it. At 8 lanes ``u_cur_mem`` and
``u_quant_mem`` cannot deliver a macroblock's pels and reciprocals at the rate
needed, so ``LANES = 8`` adds a register copy of the current macroblock
(loaded once per macroblock) and of the picture's two active reciprocal tables
(loaded at picture start).

The longest interval between two decision records of one picture, with every
input offered without gaps and ``dec_ready`` high, must not exceed the limit.
The workload run of the testbench measures it.

Memories
--------

All eight are 1RW+1R macros behind the wrappers ``mdu_sram_512x32``
(sky130_sram_2kbyte_1rw1r_32x512_8) and ``mdu_sram_256x32``
(sky130_sram_1kbyte_1rw1r_32x256_8). Read data appears 0.4 ns after the
falling edge that follows the address, so every read port's data goes straight
into a register placed at the macro's data edge, with no logic ahead of it.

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
``u_quant_mem``             reciprocal tables: word ``32 t + j`` holds scan
                            positions ``2j`` (bits 15:0) and ``2j + 1`` (31:16)
                            of table ``t`` (0 intra zigzag, 1 intra alternate,
                            2 non-intra zigzag, 3 non-intra alternate). Words
                            128 to 255 are not used.
=========================== ================================================

Pels are packed low first: pel ``4w + k`` of a word is in bits
``8k + 7 .. 8k``.

The window holds eight slots of 16-pel columns, 64 lines from ``16 mb_y - 24``
(and for chroma eight-pel columns of 32 lines from ``8 mb_y - 12``). Seven
slots cover the vector range; the eighth is refilled while a macroblock runs.
Column ``c`` of row ``y`` goes to slot ``(c + b_y) mod 8``, with ``b`` = 0 on
the first row of the stripe and ``b_(y+1) = (b_y + width_mb) mod 8``. This
makes the next row's column ``j`` take the slot of the current row's column
``width_mb - 8 + j``, which macroblock ``width_mb - 4 + j`` no longer reads,
so refill runs on across the end of a row.

The prediction former reads each window memory through both ports, and the
refill writes the read-write port in the cycles that the prediction former
leaves free. The refill writes only the slot that no prediction of the running
macroblock reads, so a write never meets a read of the same word. A window
memory receives 64 writes per macroblock, and the busiest memory is read at
most 30 words in a 16-cycle chroma block, which the two ports give with no
stall.

``u_quant_mem`` gives the quantizer two words (four reciprocals) a cycle,
through both ports. Firmware reaches it over APB only while no picture is in
progress.

Clocks and resets
-----------------

=========== ========== ======================================================
clock       period     clocks
=========== ========== ======================================================
``clk``     13.333 ns  everything but the APB side of the register file
``pclk``    20 ns      APB side of ``u_regs``; asynchronous to ``clk``
=========== ========== ======================================================

``rst_n`` resets the core and ``presetn`` the APB side. Both are asserted low,
take effect at once and are released through a reset synchronizer in their own
domain.

A core reset alone clears the core: the picture in progress is abandoned, the
registers return to their reset values, and every stream ready output
(``cur_ready``, ``mv_ready``, ``ref_ready``) stays low until firmware starts a
picture. Senders must discard a transfer cut by the reset and start again at
the first word of that picture. ``dec_valid`` falls and a record not yet taken
is lost. During the reset the APB side answers every core-register access at
once with ``pslverr`` and keeps its own interrupt registers.

An APB reset alone clears the APB side and its interrupt enable and status.
The core keeps running. A core access that was in flight is either completed
once or not at all: the core finishes an access that it has copied, and the
APB side raises no new request until it has seen the acknowledge low for two
``pclk`` cycles.

Crossings
~~~~~~~~~

Configuration and status registers live in the core domain. An access crosses
as a four-phase handshake: the APB side holds the address, write flag and write
data and raises ``req``; the core sees ``req`` through a two-flop synchronizer,
copies the held fields, performs the access, and raises ``ack`` only when read
data and the error flag are final. The APB side sees ``ack`` through its own
synchronizer, completes the transfer with ``pready``, and drops ``req``; the
core then drops ``ack``. The held fields have no reset and are loaded only when
a new request is raised, so a reset of the APB side cannot change them under a
copy in progress. The core drops a request whose synchronized level falls
before it has acknowledged.

The handshake's reset rules assume that ``pclk`` is no more than about twice
as fast as ``clk``: the APB side's wait after its reset must outlast the
core's reaction to a falling request. At the specified 50 MHz against 75 MHz
the margin is large, and the register testbench passes from a 6.5 ns to a
150 ns ``pclk``.

Interrupt events (picture done, vector error) cross from the core as toggles
through two-flop synchronizers. The core reset's state crosses to ``pclk`` the
same way.

Test mode
---------

``test_mode`` is static: 0 in functional operation and 1 on the tester.
``u_test`` forms the qualified scan enable ``test_mode & scan_en`` where the
port enters, and it drives every scan flop's enable and every clock gate's
test enable. In test mode the reset synchronizers are bypassed, so the
tester's ``rst_n`` and ``presetn`` reach the flops directly. In functional
mode, assertions in ``u_test`` hold the qualified scan enable and the reset
selection to their functional values in every cycle.

Scan shift runs both clock ports at 25 MHz from one tester clock. Eight chains
are balanced within one flop; a chain that passes from the ``clk`` flops to
the ``pclk`` flops does so once, through a lockup latch, and no chain ends on
the first stage of a synchronizer.

Unit interfaces
---------------

Units pass streams with valid/ready handshakes; a transfer happens on a rising
edge with both high. Tags travel with the data.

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
in lane ``k``. The column pass then has fixed constants in every lane. Scan stream, ``u_scan`` to
``u_quant``: ``scan_*``, 12-bit lanes in scan order. Level stream, ``u_quant``
to ``u_bitcnt``: ``lvl_*``, 12-bit signed levels in scan order, with the intra
DC in lane 0 of the first beat.

Cost report, ``u_bitcnt`` to ``u_decide``, once a pass: ``cost_valid``,
``cost_mode``, ``cost_frame`` and ``cost_field`` (16 bits each), ``cbp_frame``
and ``cbp_field`` (6 bits), the DC values that end each predictor chain of
both DCT types, and ``cost_mb_last``.

Macroblock context, from ``u_seq`` and ``u_mv_in`` to the units that need it:
position, picture settings, the record's vectors, the removed-mode mask and
the first-of-row flag. Each unit copies what it needs when the macroblock
reaches it.
