MDU interface
=============

This is what you see at the ports and registers of the mode decision unit.
:doc:`spec` gives the function behind them. Every functional output is
driven by a register. Every stream input goes first into a register, except
``dec_ready``, which steers the output register's next state directly (see
Decision record).

Ports
-----

=================== ===== ===== ====== ============================================
port                dir   width clock  meaning
=================== ===== ===== ====== ============================================
``clk``             in    1            core clock, 75 MHz
``rst_n``           in    1            core reset, asserted low, asynchronous
``mv_valid``        in    1     clk    motion-vector record offered
``mv_ready``        out   1     clk    record taken when both are high
``mv_data``         in    64    clk    motion-vector record
``cur_valid``       in    1     clk    current pels offered
``cur_ready``       out   1     clk
``cur_data``        in    32    clk    four pels, pel ``k`` in bits ``8k+7..8k``
``ref_valid``       in    1     clk    reference refill offered
``ref_ready``       out   1     clk
``ref_data``        in    64    clk    eight pels, pel ``k`` in bits ``8k+7..8k``
``dec_valid``       out   1     clk    decision record offered
``dec_ready``       in    1     clk    record taken when both are high
``dec_data``        out   64    clk    decision record
``pclk``            in    1            APB clock, up to 50 MHz, asynchronous
``presetn``         in    1            APB reset, asserted low, asynchronous
``psel``            in    1     pclk   APB3
``penable``         in    1     pclk
``pwrite``          in    1     pclk
``paddr``           in    12    pclk
``pwdata``          in    32    pclk
``prdata``          out   32    pclk
``pready``          out   1     pclk
``pslverr``         out   1     pclk
``irq``             out   1     pclk   interrupt, asserted high
``test_mode``       in    1            0 in functional operation
``scan_en``         in    1            scan shift enable, qualified by ``test_mode``
``scan_in``         in    8            scan chain inputs
``scan_out``        out   8            scan chain outputs
=================== ===== ===== ====== ============================================

All three input streams and the output stream follow the same rule: a word
moves on a rising edge of ``clk`` at which valid and ready are both high. A
sender must hold valid and data until the word moves. Ready may rise and fall
at any time, with or without valid.

``pclk`` runs at up to 50 MHz, the rate at which the block is timed. Any
slower rate may be used.

Picture sequence
----------------

1. With no picture in progress, firmware writes the quantizer tables, the
   picture settings and the rate-control registers.
2. Firmware writes ``START``. The unit copies the picture settings into
   working registers (see Picture settings); later writes apply from the
   next picture. ``busy`` rises one ``clk`` cycle after the core takes the
   write, so every access after the write completes reads it as 1 until the
   picture is done.
3. The unit raises ``cur_ready``, and in P pictures ``mv_ready`` and
   ``ref_ready``, at the earliest four ``clk`` cycles after the core takes
   the write, which can be before the write completes on APB. It takes
   macroblocks of the stripe in raster order and sends one decision record
   per macroblock.
4. When the last record of the stripe has moved on ``dec_*``, ``busy``
   falls, ``MB_COUNT`` and the cost sums are final, and the picture-done
   interrupt status is set.

No port takes more words than the picture has. Each ready is low from the
cycle after its port has moved the picture's last word, so all three are low
before the last record moves. They stay low between pictures and after a
core reset, and ``mv_ready`` and ``ref_ready`` stay low through an I
picture.

Current pels
------------

Each macroblock is 96 words on ``cur_data``: 64 luma words (lines 0 to 15,
four words a line, left to right), then 16 Cb words (lines 0 to 7, two words
a line), then 16 Cr words. The unit takes the next macroblock's pels while it
works on the current one. A macroblock starts only when all 96 of its words
have been taken, so the sender may pause anywhere inside a macroblock.

Motion-vector record
--------------------

P pictures take one record per macroblock, in the same order as the pels; I
pictures take none. Vectors are two's complement, in half-pel units; vertical
components of field vectors count field lines.

======== ======= ===================================================
bits     field   meaning
======== ======= ===================================================
7:0      fr_x    frame vector, horizontal
14:8     fr_y    frame vector, vertical (frame lines)
22:15    f0_x    field vector 0 (top-field lines), horizontal
28:23    f0_y    field vector 0, vertical
29       f0_sel  field select of vector 0 (0 top, 1 bottom)
37:30    f1_x    field vector 1 (bottom-field lines), horizontal
43:38    f1_y    field vector 1, vertical
44       f1_sel  field select of vector 1
52:45    dp_x    dual-prime vector, horizontal
58:53    dp_y    dual-prime vector, vertical
60:59    dm_x    dual-prime differential, horizontal (-1, 0, +1, or -2)
62:61    dm_y    dual-prime differential, vertical
63               ignored
======== ======= ===================================================

A differential of -2 (``2'b10``) in ``dm_x`` or ``dm_y`` offers no
dual-prime vector. It removes the dual-prime candidate without an error, and
the dual-prime vectors of that record are not checked. A vector outside the
window's range or the picture removes its candidate (:doc:`spec`, Vector
checks) and sets the vector-error status.

Every vector of a record must also lie within the range of the picture's
``f_code`` for its component (ITU-T H.262, section 7.6.3.1), which the unit
does not check: a candidate that uses a vector outside it cannot be coded,
and the bitstream would be wrong. For vectors anywhere in the window,
``f_code_h`` must be at least 4 and ``f_code_v`` at least 3.

Reference refill
----------------

P pictures take one window column per macroblock of the stripe, 192 beats
each, in the order: columns 0 to ``width_mb - 1`` of the first row of the
stripe, then of each following row. A column of macroblock row ``y`` is the
16-pel luma column and the 8-pel chroma columns at that position:

============ ======= ==========================================================
beats        plane   contents
============ ======= ==========================================================
0 to 127     luma    frame lines ``16 y - 24`` to ``16 y + 39``, two beats a
                     line (pels 0 to 7, then 8 to 15)
128 to 159   Cb      chroma lines ``8 y - 12`` to ``8 y + 19``, one beat a line
160 to 191   Cr      the same for Cr
============ ======= ==========================================================

Lines outside the picture carry any value; no candidate that reads them
survives the vector checks.

The unit writes each beat into the window as two words. At 2 lanes it
writes one word a cycle, so it takes at most one beat every two cycles on
average and holds two beats. At 4 and 8 lanes it writes the words of two
lines at once, takes up to one beat a cycle and holds eight beats. It writes
a column only into a slot that no unfinished macroblock reads (:doc:`spec`,
Window), so ``ref_ready`` also falls while the stripe's macroblocks catch up.
Macroblock ``k`` of a P stripe reads the window only when the stripe's
columns 0 to ``k + 3`` are written (one more for a macroblock of few
passes), so the first one reads it about 1,544 ``clk`` cycles after
``START`` at 2 lanes (about 780 at 4 and 8 lanes) when ``ref_data`` is
offered without gaps. The refill of
the next row runs on without a pause across the end of a row.

Decision record
---------------

======== =========== ==========================================================
bits     field       meaning
======== =========== ==========================================================
6:0      mb_x        macroblock column
13:7     mb_y        macroblock row in the picture
16:14    candidate   chosen candidate, 2 mode + dct (mode 0 intra, 1 frame,
                     2 field, 3 dual-prime; dct 0 frame, 1 field)
21:17    scale_code  quantiser_scale_code used for this macroblock
27:22    cbp         coded block pattern of the chosen candidate (63 for intra)
43:28    bits        cost of the chosen candidate in bits
51:44    removed     bit ``c`` set when candidate ``c`` was removed or not tried
52       quant       the header's ``quant``: 1 when the scale code differs
                     from the last code sent in the same row and the chosen
                     candidate sends it (intra, or non-intra with a coded
                     block), and 0 for the first macroblock of a row. The
                     last code sent is the first macroblock's (in the slice
                     header), or that of the latest earlier record of the
                     row with ``quant`` 1.
53       p_picture   1 in P pictures
54       last        last macroblock of the stripe
63:55                0
======== =========== ==========================================================

In I pictures bits 51:46 are set (modes 1 to 3 are not tried).

Each record moves exactly once. ``u_out`` keeps two entries; ``dec_ready``
feeds the next state of its output valid and data registers in the same cycle,
so a record that moves at an edge is replaced (or ``dec_valid`` falls) at that
edge. A receiver may hold ``dec_ready`` high, lower it, or raise it only after
it sees ``dec_valid``.

Registers
---------

Addresses are byte addresses on ``paddr``. Accesses are 32 bits wide.

======= ================ ====== ============ ===================================
address name             access reset        contents
======= ================ ====== ============ ===================================
0x000   ``ID``           RO     0x4D445503   bits 31:8 0x4D4455, bits 7:0
                                             revision
0x004   ``CONTROL``      WO     0            bit 0 ``START``: start a picture.
                                             Reads 0.
0x008   ``STATUS``       RO     LANES << 4   bit 0 ``busy``; bits 7:4 ``LANES``
0x00C   ``PIC_CONFIG``   RW     0x00000110   bit 0 ``p_picture``, 1
                                             ``alternate_scan``, 2
                                             ``q_scale_type``, 3
                                             ``intra_vlc_format``, 7:4
                                             ``f_code_h``, 11:8 ``f_code_v``
0x010   ``PIC_SIZE``     RW     0x00004478   bits 6:0 ``width_mb``, 14:8
                                             ``height_mb``
0x014   ``STRIPE``       RW     0x00000100   bits 6:0 ``first_row``, 14:8
                                             ``row_count``
0x018   ``RC_TARGET``    RW     0            bits 15:0 target bits per
                                             macroblock
0x01C   ``RC_R_INV``     RW     0            bits 15:0 ``r_inv``
0x020   ``RC_AVG_ACT``   RW     0            bits 15:0 ``avg_act``
0x024   ``RC_FULL_I``    RW     0            bits 23:0 ``d`` of I pictures,
                                             read sign-extended
0x028   ``RC_FULL_P``    RW     0            bits 23:0 ``d`` of P pictures,
                                             read sign-extended
0x02C   ``FRAME_COST``   RO     0            frame cost sum of the picture
0x030   ``FIELD_COST``   RO     0            field cost sum of the picture
0x034   ``ACT_SUM``      RO     0            sum of ``act`` over the picture
0x038   ``MB_COUNT``     RO     0            macroblocks decided in the picture
0x03C   ``RC_FIXED``     RW     0            bit 5 ``enable``, bits 4:0
                                             ``code`` of the fixed quantizer
0x040   ``IRQ_STATUS``   RW1C   0            bit 0 picture done, bit 1 vector
                                             error
0x044   ``IRQ_ENABLE``   RW     0            bits 1:0, as ``IRQ_STATUS``
0x400 - ``QTABLE``       RW     not reset    words 0 to 127 at ``0x400 + 4 j``,
0x5FC                                        layout in :doc:`spec`, Memories
======= ================ ====== ============ ===================================

Unused bits read 0 and ignore writes. A write of ``CONTROL`` with bit 0
clear completes normally and does nothing. The cost sums, ``ACT_SUM`` and
``MB_COUNT`` are cleared by ``START``. ``RC_FULL_I`` and ``RC_FULL_P`` follow
the rate control while a picture runs. Read during a picture, the cost sums,
``ACT_SUM`` and ``MB_COUNT`` give partial values. ``RC_FIXED`` reads back as
written, a ``code`` of 0 included.

Bits 7:0 of ``ID`` give the revision. They read 0x03 in this layout, 0x02
in Release 1.1 once its fixed-quantizer change is made, and 0x01 in Release
1.0 and in the base layout of Release 1.1. ``RC_FIXED`` exists from revision
0x02. At revision 0x01, 0x03C is outside the map and is refused like any
other unmapped address.

Picture settings
~~~~~~~~~~~~~~~~

``START`` copies the picture settings into working registers, and the
picture runs on those copies alone. A settings write during a picture is
taken and applies from the next ``START``. A read returns the value last
written, not the working copy.

================ ==========================================================
register         copied at ``START``
================ ==========================================================
``PIC_CONFIG``   every field
``PIC_SIZE``     ``width_mb``, ``height_mb``
``STRIPE``       ``first_row``, ``row_count``
``RC_TARGET``    target bits per macroblock
``RC_R_INV``     ``r_inv``
``RC_AVG_ACT``   ``avg_act``
``RC_FIXED``     ``enable`` as written, and ``code`` with 0 loaded as 1
================ ==========================================================

``RC_FULL_I`` and ``RC_FULL_P`` are not settings. A write between pictures
loads the rate control's fullness at once, and a write during a picture is
refused.

Wait states
~~~~~~~~~~~

``IRQ_STATUS`` and ``IRQ_ENABLE`` are held on the APB side and answer with no
wait state, as do the refusals of the APB side's own decode (below), once the
APB side is out of reset (see Resets). Every other register is in the core.
Its access crosses the handshake of :doc:`spec`, Crossings, whose request and
acknowledge each pass a two-flop synchronizer, and it completes with
``pready`` after at least two wait states. The count depends on the phase of
the two clocks, so a master must accept any count.

Error responses
~~~~~~~~~~~~~~~

An access answered with ``pslverr`` changes nothing. The APB side answers
these at once, with no wait state:

- ``paddr[1:0]`` is not 0, or the address is not in the map (0x048 to 0x3FC
  among them). Accesses to 0x03D, 0x03E and 0x03F are still refused as
  misaligned.
- Any core register while the core is in reset.

The core answers these after the handshake:

- A write to a read-only register.
- ``QTABLE`` read or write while a picture is in progress.
- ``START`` while a picture is in progress, or with ``width_mb``,
  ``height_mb`` or ``row_count`` of 0, ``width_mb`` over 120, ``height_mb``
  over 68, or ``first_row + row_count`` over ``height_mb``.
- A ``PIC_CONFIG`` write with an ``f_code`` of 0 or over 9 in either field.
  The whole write is refused, and no bit of ``PIC_CONFIG`` changes.
- ``RC_FULL_I`` or ``RC_FULL_P`` written while a picture is in progress.

Interrupts
~~~~~~~~~~

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set, and it
follows a change of either at the same ``pclk`` edge. The picture-done bit is
set when ``busy`` falls, and the vector-error bit when a record removes a
candidate by the vector checks. Writing 1 to a bit of ``IRQ_STATUS`` clears
it.

Each kind of event changes a level in the core, which the APB side samples.
Counted from the ports, the level changes at a rising edge of ``clk`` as
follows, and the status bit is set at the third or fourth rising edge of
``pclk`` after that ``clk`` edge.

================ ==============================================================
event            level changes at
================ ==============================================================
picture done     the second ``clk`` edge after the stripe's last record moves
                 on ``dec_*``
vector error     the third ``clk`` edge after the failing record moves on
                 ``mv_*``
================ ==============================================================

The core changes a level again only after the APB side has seen the last
change, which it learns at the third or fourth rising edge of ``clk`` after
the ``pclk`` edge that set the bit. An event of the same kind that comes
before then waits in the core and changes the level at that ``clk`` edge,
and the events that wait together set the bit once. No event is lost to the
period or phase of ``pclk``, and events that come while ``pclk`` is stopped
set their bits once it runs again.

A reset of either domain alone sets no status bit. A core reset keeps
``IRQ_STATUS`` and ``IRQ_ENABLE``, and clears the events waiting in the core.
An APB reset clears both registers, and an event that reaches the APB side
before the third rising edge of ``pclk`` after ``presetn`` rises is lost. An
event that waits in the core through the APB reset reaches the APB side later
and sets its bit.

Resets
------

``rst_n`` and ``presetn`` each take effect at once and are released in step
with their own clock. No port takes a transfer while the logic behind it is
in reset.

A core reset alone (``rst_n``) abandons the picture in progress and returns
every core register to its reset value. The stream ready outputs fall at once
and stay low until firmware starts a picture. ``dec_valid`` falls, and a
record not yet taken is lost. Senders discard a transfer cut by the reset and
start again at the first word of that picture. While ``rst_n`` is held, the
APB side answers every core-register access at once with ``pslverr``, the
interrupt registers work as usual, and for an access that was waiting for the
core, ``pready`` and ``pslverr`` rise at the next ``pclk`` edge. The core
leaves reset at the second rising edge of ``clk`` after ``rst_n`` rises, and
the APB side sees it out of reset at the second rising edge of ``pclk`` after
that. A core-register access whose setup phase ends at or before that ``pclk``
edge is answered at once with ``pslverr``, and a later one completes normally.

``QTABLE`` is in memory and is not reset. A table write cut by a core reset
may or may not have reached the memory, so firmware rewrites the tables after
a core reset.

An APB reset alone (``presetn``) clears the APB side: ``pready``,
``pslverr``, ``prdata`` and ``irq`` go low, and ``IRQ_STATUS`` and
``IRQ_ENABLE`` are cleared. The core keeps running, and a picture in progress
goes on. A core-register access cut by the reset is performed once or not at
all, so firmware rereads or rewrites it. A master may begin an access at any
``pclk`` edge after ``presetn`` rises. An access whose setup phase ends at or
before the second rising edge of ``pclk`` after ``presetn`` rises gets wait
states while the APB side leaves reset, and then completes normally (an
``IRQ_ENABLE`` write whose setup phase ends at that second edge gets one). The
first core-register access after ``presetn`` is released completes normally,
after a few extra wait states while the APB side checks that the core's
acknowledge is low.

Requests that meet
------------------

======================================= ======================================
case                                    outcome
======================================= ======================================
Refill write and prediction read of one It cannot happen: refill writes only
window word in one cycle                a slot that no unfinished macroblock
                                        reads, through the read-write port in
                                        a cycle that the prediction former
                                        leaves free.
Refill words of two window lines in     Both are written: at 4 and 8 lanes
one cycle                               the two write channels take lines of
                                        opposite parity, which never share a
                                        memory.
``QTABLE`` access during a picture      Refused with ``pslverr``; the
                                        quantizer keeps both ports.
Settings written during a picture       Taken; they apply from the next
                                        ``START``. ``RC_FULL_I`` and
                                        ``RC_FULL_P`` are refused.
APB access while the core is in reset   ``pslverr`` at once, except the
                                        interrupt registers, which work.
APB reset during a core access          The access is performed once or not
                                        at all. The next access is never
                                        answered by the old acknowledge.
Core reset during a core access         ``pready`` and ``pslverr`` rise at the
                                        next ``pclk`` edge, or the access has
                                        completed before the reset. Either
                                        way the reset clears what it wrote,
                                        except a ``QTABLE`` word.
``START`` whose core access meets the    Refused with ``pslverr`` if the core
last record of the running picture      performs it before ``busy`` falls, and
                                        starts the next picture otherwise.
                                        Either can happen.
Picture done and vector error in one    Both status bits are set.
cycle
Events of one kind closer together      The status bit is set. The later
than the crossing can pass them, or     events wait in the core and merge
while ``pclk`` is stopped               into the bit (see Interrupts).
Clear of an ``IRQ_STATUS`` bit in the   The set wins.
``pclk`` cycle in which it is set
Two stream inputs offered at once       Independent; each port takes its word
                                        when its own ready is high.
======================================= ======================================
