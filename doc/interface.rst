Abancay-DPD interface
=====================

Abancay-DPD is the PAM4 transmit predistorter of one 800G lane. Every ``clk``
cycle it accepts one word of 48 Gray-coded PAM4 symbols, corrects each symbol
with a linear term, a second-order Volterra term and a pattern table, and drives
48 offset-binary 8-bit DAC codes. An LMS engine adapts the coefficients from two
loopback error samples per cycle. This page gives everything that is seen at the
ports and registers, and is the reference that the testbench and the reference
model (``model/dpd_model.py``) are written from.

Clocks and resets
-----------------

=============  ======  ==========================================================
Port           Dir     Description
=============  ======  ==========================================================
``clk``        in      Core clock, 1.107 GHz (903 ps).
``rst_n``      in      Core reset, active low, asynchronous at the pin.
``reg_clk``    in      Register-port clock, 125 MHz, asynchronous to ``clk``.
``reg_rst_n``  in      Register-port reset, active low, asynchronous at the pin.
=============  ======  ==========================================================

Each reset is synchronized into its own domain by a two-flop synchronizer, and
every flip-flop behind it uses a synchronous reset. ``rst_n`` is also
synchronized into the ``reg_clk`` domain, so that the register port can see a
core reset (see `Resets`_).

Symbol input
------------

==================  ====  ======================================================
Port                Dir   Description
==================  ====  ======================================================
``sym_data[95:0]``  in    48 Gray-coded symbols. Symbol ``i`` is
                          ``sym_data[2i+1:2i]``, and symbol 0 is the earliest.
``sym_valid``       in    The word on ``sym_data`` is valid.
``sym_ready``       out   The block accepts words. Low while the core or any tile
                          is in reset, high otherwise.
==================  ====  ======================================================

A word is accepted at a rising edge of ``clk`` where ``sym_valid`` and
``sym_ready`` are both high. The pipeline never stalls: in every cycle without
an accepted word the block enters a squelch word instead.

The Gray code gives the level ``x`` and the level index ``l``:

=========  =====  =====
Gray code  ``x``  ``l``
=========  =====  =====
00         -3     0
01         -1     1
11         +1     2
10         +3     3
=========  =====  =====

Symbols are numbered across words: symbol ``i`` of word ``N`` is ``n = 48N + i``.

Correction
----------

For symbol ``n`` with level ``x[n]``, with every coefficient and table entry a
signed 10-bit integer:

- linear term ``L = sum over k = -3..3 of c[k] * x[n-k]``,
- Volterra term ``V = sum over 0 <= i <= j < M of h[i][j] * x[n-i] * x[n-j]``,
- table term ``T = t[16*l(n-1) + 4*l(n) + l(n+1)]``,
- code ``= clamp((L + V + T + 2) >> 2, -128, 127) + 128``.

``>>`` is an arithmetic shift (floor), so rounding is half up. ``M`` is the kernel
memory, ``KERNEL_MEMORY`` in the package ``dpd_pkg``. It is 5 in this design, which
gives fifteen Volterra terms. The sums are exact: no intermediate result is rounded
or saturated.

Squelch words
~~~~~~~~~~~~~

Every symbol of a squelch word has code 128. In the terms of a symbol of an
accepted word, a symbol of a squelch word counts as level 0 in ``L`` and ``V``,
and ``T`` is 0 when ``n-1`` or ``n+1`` lies in a squelch word. The words before
the first accepted word after a reset are squelch words.

DAC output
----------

===================  ====  ===================================================
Port                 Dir   Description
===================  ====  ===================================================
``dac_code[383:0]``  out   Code of symbol ``i`` at ``dac_code[8i+7:8i]``.
===================  ====  ===================================================

The codes of the word accepted at rising edge ``c`` are driven from rising edge
``c + 13`` until edge ``c + 14``. The latency is 13 cycles for every word,
squelch words included. While the core is in reset and until the first word
has passed the pipeline, every code is 128. Tile ``k`` drives codes ``6k`` to
``6k+5``.

Polarity
~~~~~~~~

From release 1.1 the block can invert its output, so that a lane whose
differential pair is swapped between the DAC and the modulator is corrected
inside the block. While the active polarity is 1, every code that is driven
outside reset is ``255 - code``, where ``code`` is the code given above, so a
squelch word drives 127. While it is 0, every code is as above. While the core
is in reset every code is 128, whatever the polarity held, and a core reset
sets the polarity to 0.

The polarity is set like a coefficient. A write to POLARITY sets every tile's
shadow polarity, and the next commit, requested by the register port or by the
LMS engine, makes it active together with the shadow bank. The codes of the
marked word are the first ones that use the new polarity, in every tile, and
a write with no commit after it changes no code. POLARITY reads back the
value last written to it, which is the one that the next commit makes active.
It is not an entry of the coefficient set, so PARAM still counts 86 entries,
and the LMS engine never reads or writes it.

The loopback error samples are taken after the swapped pair, whose swap the
polarity corrects. The update rule of the LMS engine is therefore the same for
either polarity.

Coefficient set
---------------

The set has ``7 + M(M+1)/2 + 64`` entries, 86 at ``M`` = 5. Entry ``e`` is:

===================  ============================================================
Entry                Coefficient
===================  ============================================================
0 to 6               ``c[e-3]``: entry 0 is ``c[-3]``, which multiplies ``x[n+3]``,
                     and entry 3 is ``c[0]``.
7 to 6 + M(M+1)/2    ``h[i][j]`` with ``i <= j``, in the order ``i`` major:
                     (0,0), (0,1), (0,2), (0,3), (0,4), (1,1), (1,2), (1,3),
                     (1,4), (2,2), (2,3), (2,4), (3,3), (3,4), (4,4) at ``M`` = 5.
the last 64          ``t[p]``, table entry ``p`` at entry ``7 + M(M+1)/2 + p``.
===================  ============================================================

After a core reset every entry is 0 except ``c[0]``, which is 128, so the codes
of levels -3, -1, +1 and +3 are 32, 96, 160 and 224.

The block keeps a master copy of the set in the top, and every tile keeps a
shadow bank and an active bank. A coefficient write changes the master copy and
the shadow banks. A commit marks one word, and every tile copies its shadow bank
into its active bank as that word reaches it, so every code of the marked word
and of every later word uses the new set, and no code uses a mixture.

Register port
-------------

======================  ====  ==================================================
Port                    Dir   Description
======================  ====  ==================================================
``reg_req``             in    Request, four-phase.
``reg_we``              in    1 for a write, 0 for a read.
``reg_addr[11:0]``      in    Word address.
``reg_wdata[31:0]``     in    Write data.
``reg_ack``             out   Acknowledge, four-phase.
``reg_rdata[31:0]``     out   Read data, valid while ``reg_ack`` is high.
======================  ====  ==================================================

All six are timed on ``reg_clk``. A transfer starts when ``reg_req`` rises; the
requester then holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` until ``reg_ack``
is high. The port raises ``reg_ack`` when the access is done; the requester then
lowers ``reg_req``, and the port lowers ``reg_ack``, and sets ``reg_rdata`` to 0,
at the first ``reg_clk`` edge at which ``reg_req`` is low. A new request may start
once ``reg_ack`` is low. With both clocks running and neither domain in reset,
``reg_ack`` rises within 16 ``reg_clk`` cycles of ``reg_req`` (24 when the
coefficient master holds a write back, see `Commit`_). Accesses take effect in
the order of their requests.

Register map
~~~~~~~~~~~~

Unlisted addresses read 0 and ignore writes. Fields not listed read 0.

==============  ==========  ======  ===========  ===================================
Address         Name        Access  Reset        Fields
==============  ==========  ======  ===========  ===================================
0x000           ID          RO      0x44504401   Block identifier.
0x001           CTRL        RW      0            [0] ``LMS_ENABLE``.
0x002           LMS_CFG     RW      0x00000008   [3:0] ``MU``, the update shift;
                                                 [13:8] ``LOOP_DELAY`` in cycles.
0x003           STATUS      RO/W1C  0x00000001   [0] ``LMS_IDLE`` (RO);
                                                 [1] ``DROPPED`` (sticky, write 1 to
                                                 clear); [2] ``COMMIT_BUSY`` (RO);
                                                 [31:16] ``BLOCKS`` (RO), LMS blocks
                                                 committed since reset, modulo 65536.
0x004           COMMIT      WO      none         Writing 1 to [0] requests a commit.
                                                 A write of 0 has no effect and never
                                                 sets ``DROPPED``. Reads 0.
0x005           PARAM       RO      0x00005605   [3:0] ``M``; [15:8] entries in the
                                                 set (86).
0x07F           POLARITY    RW      0            [0] ``INVERT``, the polarity of the
                                                 DAC codes (from release 1.1, see
                                                 `Polarity`_).
0x100 + ``e``   COEF        RW      see above    [9:0] entry ``e`` as two's
                                                 complement; a read returns it
                                                 sign-extended to 32 bits. A write
                                                 takes ``reg_wdata[9:0]``.
==============  ==========  ======  ===========  ===================================

Commit
~~~~~~

A write to COEF updates the master copy and sends the entry to every tile's
shadow bank. A write to POLARITY is carried out in the same way and waits in
the same places. A write of 1 to COMMIT marks the next word that the block enters
after the write has been carried out in the core; that word is entered before
``reg_ack`` rises. ``COMMIT_BUSY`` is high from the cycle in which the core takes
the COMMIT write, or the engine requests its commit, until the marked word has
been entered and the 10 cycles after it have passed. During those 10
cycles no coefficient write leaves the top, so a COEF write is held back and
acknowledged late rather than leaking into the committed set.

LMS engine
----------

The engine adapts every entry of the set in blocks of 256 words. A block has
three phases:

1. Capture. The block takes 256 consecutive words as the block enters them
   (accepted or squelch), with each word's valid bit. The first of them is the
   word entered after the edge at which ``LMS_ENABLE`` is set, or after the
   marked word of the block before. With ``LOOP_DELAY`` = ``D``, the error pair
   sampled at rising edge ``c + D`` belongs to the word entered at edge ``c``.
   The 64 table sums are cleared during the capture.
2. Walk. For each captured word that was accepted and whose ``lb_valid`` was 1,
   sample 0 (``lb_err[7:0]``) is the error of symbol 12 of the word and sample 1
   (``lb_err[15:8]``) that of symbol 36. Each sample's window, from ``x[n-3]``
   (``x[n-M+1]`` when ``M`` is 5) to ``x[n+3]``, lies inside its word. With ``e`` the
   signed 8-bit sample, the engine adds ``e * x[n-k]`` to the linear sum of
   ``c[k]``, ``e * x[n-i] * x[n-j]`` to the sum of ``h[i][j]``, and ``e`` to the table
   sum of the pattern ``16*l(n-1) + 4*l(n) + l(n+1)``. A Volterra or table sum
   starts the block at 0. A linear sum starts it with the remainder that the
   step of the block before left, ``S mod 2^MU`` of that block, cut to its bits
   below the new block's ``MU``, and at 0 after a core reset.
3. Update. Each entry becomes ``sat10(c - step)``, where ``sat10`` saturates to
   -512..511 and the step is formed from the entry's sum ``S`` as in the table
   below. ``>>`` is arithmetic. The new entries are written to the master copy
   and sent to the tiles in entry order, and the engine then commits as in
   `Commit`_.

==============  ===========================  =========================================
Entries         Step                         Rounding
==============  ===========================  =========================================
Linear taps     ``S >> MU``                  None; the remainder starts the next
                                             block's sum.
Volterra terms  ``(S + r) >> MU``            ``r`` is ``2^(MU-1)``, 0 when ``MU`` is 0.
Table entries   ``(S + r) >> T``             ``T`` is ``MU - 11``, 0 when ``MU`` is 11 or
                                             less, and ``r`` is ``2^(T-1)``, 0 when ``T``
                                             is 0.
==============  ===========================  =========================================

``MU`` and ``LOOP_DELAY`` are sampled when a block starts. A block starts in the
first cycle in which ``LMS_ENABLE`` is 1 and the engine is idle. The engine is
busy from the start of a block until that block has committed, even if
``LMS_ENABLE`` falls in between, and ``LMS_IDLE`` is its inverse. A block has
committed once its marked word has been entered, and ``BLOCKS`` counts it from
the same edge. From the next cycle the engine is idle, unless ``LMS_ENABLE`` is
still 1, in which case the next block has started. Capture takes ``256 + D``
cycles, the walk 1,024 and the update about 100, so a block takes under 1,450
cycles.

Choosing MU
~~~~~~~~~~~

Let the error sample be ``g`` times the error of the sum ``L + V + T`` that forms
the code. Where the sample is the code difference itself, ``g`` is 1/4, since
the code drops the two low bits of the sum. With random, equally likely
symbols, a block of 512 samples shrinks each mode of the error by the factor
below, and the loop is stable while every factor lies between -1 and 1.

=====================================  ============================================  =========================
Mode                                   Factor per block                              ``M`` = 5, ``g`` = 1/4,
                                                                                     ``MU`` = 14
=====================================  ============================================  =========================
The diagonal Volterra terms with the   ``1 - 2 B g / 2^MU``, where ``B`` is 43,800    -0.34
table's common part                    at ``M`` = 5, 37,400 at ``M`` = 4 and 31,100
                                       at ``M`` = 3
A linear tap                           ``1 - 512 g 5 / 2^MU``                        0.96
A table entry alone (8 samples)        ``1 - 8 g / 2^T``                             0.75
=====================================  ============================================  =========================

The first mode binds: the loop is stable for ``2^MU > B g``, 43,800 ``g`` at ``M`` = 5, so
``MU`` is 14 at ``g`` = 1/4. Use the smallest stable ``MU``. Write it before
setting ``LMS_ENABLE``, since the reset value, 8, is stable only for ``g`` below
1/171.

The table spans every function of ``x[n-1]``, ``x[n]`` and ``x[n+1]``, so the
entries ``c[-1]``, ``c[0]``, ``c[1]``, ``h[0][0]``, ``h[0][1]`` and ``h[1][1]``
share directions with it, and many sets give the same codes. The loop
settles on one of them, which depends on the path. A Volterra term's rounded
step stops it within about 3 LSB of its target at ``MU`` = 14 and ``g`` = 1/4.
At that ``MU`` and gain, from the reset set, with the target set equal to the
reset set except for table entry ``p`` at +64 for even ``p`` and -64 for odd
``p``, every table entry comes within 8 LSB of its target and every linear tap
within 2 LSB of its own in 20 blocks.

Requests that meet
~~~~~~~~~~~~~~~~~~

=====================================================  ===========================================
Case                                                   Outcome
=====================================================  ===========================================
COEF write while the engine is busy                    Acknowledged and dropped; ``DROPPED`` is set.
COMMIT write while the engine is busy                  Acknowledged and dropped; ``DROPPED`` is set,
                                                       so the tiles never see a partly updated set.
COEF read while the engine is busy                     Returns the master copy at the cycle the read
                                                       is carried out: the old entry before the
                                                       update reaches it, the new one after.
CTRL write while the engine is busy                    Carried out; clearing ``LMS_ENABLE`` stops the
                                                       engine after the block in progress commits.
LMS_CFG write while the engine is busy                 Carried out; it applies from the next block.
POLARITY write while the engine is busy                Acknowledged and dropped; ``DROPPED`` is set,
                                                       and POLARITY keeps its value.
COEF write during the 10 cycles after a commit         Held back until they have passed, then
                                                       carried out.
POLARITY write during the 10 cycles after a commit     Held back like a COEF write.
COEF, POLARITY or COMMIT write during the 10 cycles    Acknowledged and dropped; ``DROPPED`` is set,
after an engine commit while ``LMS_ENABLE`` stays 1    since the next block has started.
COMMIT write while ``COMMIT_BUSY`` is high             Marks a word after the pending one; both
                                                       commits take place.
=====================================================  ===========================================

Loopback errors
---------------

===================  ====  ====================================================
Port                 Dir   Description
===================  ====  ====================================================
``lb_err[15:0]``     in    Two signed 8-bit error samples, sample 0 at [7:0].
``lb_valid``         in    Both samples are valid.
===================  ====  ====================================================

Scan
----

=========================  ====  =============================================
Port                       Dir   Description
=========================  ====  =============================================
``scan_en``                in    Shift enable; 0 in functional mode.
``scan_in[18:0]``          in    Chain inputs.
``scan_out[18:0]``         out   Chain outputs.
=========================  ====  =============================================

Chains ``2k`` and ``2k+1`` run through tile ``k``. Chains 16 and 17 hold the top's
``clk`` flip-flops, and chain 18 its ``reg_clk`` flip-flops. The chains are
stitched after synthesis, so in the RTL ``scan_out`` is 0. Every clock gate
passes the clock while ``scan_en`` is 1.

Resets
------

==============  =====================  ==================================================
Reset           Minimum length         What it clears
==============  =====================  ==================================================
``rst_n``       40 ``clk`` cycles      Everything on ``clk``: the pipeline (every code
                and 4 ``reg_clk``      becomes 128), the master copy and every tile's
                cycles                 banks (reset set), CTRL, LMS_CFG, STATUS,
                                       POLARITY and every tile's polarity (0), the
                                       capture and the LMS engine.
``reg_rst_n``   4 ``reg_clk`` cycles   The ``reg_clk`` side of the register port.
==============  =====================  ==================================================

A core reset alone:

- lowers ``sym_ready`` within 3 cycles of ``rst_n`` falling, and raises it
  within 16 cycles of ``rst_n`` rising. The tiles leave reset one after another,
  one cycle apart, and ``sym_ready`` rises only after the last.
- never lets the register port acknowledge an access that the reset has wiped.
  The port samples the core's answer, waits three ``reg_clk`` cycles, and if a
  core reset has appeared by then it carries the access out again once the core
  has left reset. A request made while the core is in reset waits for the
  reset to end. The port learns of a core reset through a two-flop
  synchronizer, so an access whose answer was sampled before the reset began
  can still be acknowledged in the first three ``reg_clk`` cycles of the reset.
  Such a write took effect before the reset and is then cleared like any other
  state, and such a read returns the value from before the reset. A repeated
  access is carried out once more after the reset, which leaves the same state
  as carrying it out once.

After ``rst_n`` falls, each tile drives the codes of its words until it enters
reset, and every code is 128 from the 13th ``clk`` edge after the fall at the
latest.

A register-port reset alone lowers ``reg_ack`` and ``reg_rdata`` and abandons the
transfer in progress. A write that had already reached the core is carried out
once, before any access that starts after the reset; one that had not is lost.
Either outcome is allowed, so the requester must repeat the write after the
reset. A request that is still high when the port leaves reset is carried out
as a new transfer. The core's registers and coefficients keep their values,
and the datapath and the LMS engine go on.

A request raised in the first cycle after a reset ends is carried out normally.
