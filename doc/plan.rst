Abancay-DPD plan
================

Abancay-DPD is the PAM4 transmit predistorter of one lane of an 800G optical
DSP, built on ASAP7 for a 1.107 GHz core clock (903 ps). Each cycle it takes one
word of 48 Gray-coded symbols from the FEC encoder and drives 48 offset-binary
8-bit DAC codes to the transmitter. Each code is the rounded, saturated sum of a
7-tap linear term, a second-order Volterra term and a 64-entry pattern table. An
LMS engine adapts the coefficients in blocks from two loopback error samples per
cycle. What is seen at the ports and registers is given in the Abancay-DPD
interface specification, and this plan describes how the block is built to meet
it.

Levels and units
----------------

The block is hardened as two levels. Eight copies of one tile (``dpd_tile``)
each correct six symbols of the word, and the top (``abancay_dpd``) holds the
input, the adaptation and the register port. The tiles are instanced as
``u_tile0`` to ``u_tile7``, west to east, all in orientation R0.

The kernel memory ``M`` is the package parameter ``KERNEL_MEMORY``. It was set
to 5 from trial synthesis of the tile with the project's synthesis script
(``flow/common/synth.tcl``, SS corner, LVT, 903 ps), which gave 21,103 cells at
``M`` = 4 and 25,826 at ``M`` = 5. The value 5 is the nearer to the planned
26,000 cells. It gives 15 Volterra terms, 86 coefficient entries and four
previous symbols at each tile boundary. The RTL accepts 3 to 5 without change to
throughput.

======  ================  ================================  ======================================
Level   Module            Sign-off configuration            Locked limits
======  ================  ================================  ======================================
tile    ``dpd_tile``      ``signoff/dpd_tile.toml``         ``signoff/dpd_tile.limits.toml``
top     ``abancay_dpd``   ``signoff/abancay_dpd.toml``      ``signoff/abancay_dpd.limits.toml``
======  ================  ================================  ======================================

Top units
~~~~~~~~~

======================  =============================  ==========================================================
Unit                    Module                         Contents
======================  =============================  ==========================================================
Feeder                  ``dpd_feeder``                 Input register, squelch, commit marker, pre-skew, tile 0's
                                                       previous symbols, the tail, ``sym_ready``
Capture                 ``dpd_capture``                256 words into the 256x64 and a 256x32 SRAM, error pairs
                                                       and valid bits into the second 256x32, loop delay
LMS engine              ``dpd_lms``                    Walk, sums (table sums in the 64x28 SRAM), update
Coefficient master      ``dpd_coef_master``            Master copy of the set, write chain, commit timing
Register port           ``dpd_regport``,               Four-phase port on ``reg_clk``, crossing into ``clk``,
                        ``dpd_regfile``                control and status registers
Resets                  ``dpd_reset_sync``             Reset synchronizers, start of the tile reset chain
Wrappers                ``dpd_sram_256x64``,           Kit macros ``fakeram_256x64``, ``fakeram7_256x32``,
                        ``dpd_sram_256x32``,           ``fakeram7_64x28``, the ICG cell ``ICGx1_ASAP7_75t_L``
                        ``dpd_sram_64x28``,            and the two-flop synchronizer
                        ``dpd_clock_gate``,
                        ``dpd_sync``
======================  =============================  ==========================================================

Tile units
~~~~~~~~~~

======================  =====================  ===================================================================
Unit                    Module                 Contents
======================  =====================  ===================================================================
Feedthrough             ``dpd_tile_ft``        Bus register, rotation by one slot, boundary symbols in both
                                               directions, alignment of the own slot with them
Coefficient bank        ``dpd_coef_bank``      Write-chain register, shadow and active banks, commit load
Lane (six copies)       ``dpd_lane``           Term selection, compression, final add, rounding, saturation
                                               and the output register of one symbol
======================  =====================  ===================================================================

Sizes
~~~~~

The requirements plan about 26,000 cells a tile and about 12,000 in the top,
220,000 in all with eight tiles. The locked limits give the planned counts as
52,000 and 24,000 cells, twice these figures, and the floorplan below is sized
from the requirements' figures. Placement showed about 0.13 um\ :sup:`2` a
cell, not the 0.12 um\ :sup:`2` first assumed, so both outlines are sized from
the placed area (see `Floorplan`_).

Clocks and modes
----------------

=============  =============  ===============================  ==============
Clock          Port           Mode ``func``                    Mode ``shift``
=============  =============  ===============================  ==============
``clk``        ``clk``        903 ps                           10 ns
``reg_clk``    ``reg_clk``    8 ns, asynchronous to ``clk``    10 ns
=============  =============  ===============================  ==============

Both clocks have 27 ps of setup and 8 ps of hold uncertainty. Mode ``func``
holds ``scan_en`` at 0 and mode ``shift`` holds it at 1. The tile has only
``clk``. The ``reg_clk`` flip-flops have a scan chain of their own, so no clock
mux is needed in shift. The crossings between ``clk`` and ``reg_clk`` and the
asynchronous reset inputs are bounded by a ``set_max_delay`` of 903 ps without
clock latency, with hold not checked, and the constraints give the reason for
each.

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized
into its own domain by a two-flop synchronizer (``dpd_sync``), and ``rst_n`` is
also synchronized into ``reg_clk`` so that the register port can see a core
reset. The flip-flops behind a synchronizer use a synchronous reset, because
the ASAP7 scan flops have no asynchronous one.

The core reset reaches the tiles through a registered chain. One register after
the core synchronizer drives ``west_rst_in`` of tile 0, and each tile registers
it once, uses that register as the reset of all its other flops and passes it
east on ``east_rst_out``. Tile 7 therefore enters and leaves reset 8 cycles
after tile 0. The feeder keeps its own 8-stage copy of the chain, so that
``sym_ready`` rises only after the last tile has left reset without a wire back
from tile 7.

A clock gate's enable includes the synchronous reset of its register group,
so a gated group (both coefficient banks, for example) is reset like any other
register.

Reset timing
~~~~~~~~~~~~

A falling ``rst_n`` takes 2 ``clk`` edges to pass the synchronizer, so
``sym_ready`` (one register later) is low at the third edge. The start register
and the eight tile registers take 9 more edges, and the flops of tile 7 are
reset at the edge after that, so the whole core is in reset 12 edges after the
pin falls. On release, the synchronizer, the start register, the 8-stage copy
and the ``sym_ready`` register take 2 + 1 + 8 + 1 = 12 edges. The interface
allows 16, which leaves room for a first sample that the synchronizer misses.

The register port must also see a core reset through its own synchronizer on
``reg_clk``. A pulse of 4 ``reg_clk`` periods (32 ns) is sampled at least three
times away from its edges whatever its phase, so the port cannot miss it. That
is 35.4 ``clk`` cycles, and the minimum length of ``rst_n`` is rounded up to 40
``clk`` cycles (36.1 ns), which covers both the 12 cycles of the core and the 4
``reg_clk`` cycles of the port. The minimum length of ``reg_rst_n`` is 4
``reg_clk`` cycles: two for the synchronizer, one to reset the port's registers
and one for the unknown phase of the pin.

================  ==================================  =====================================
Reset             Minimum length                      Derived from
================  ==================================  =====================================
``rst_n``         40 ``clk`` cycles (36.1 ns)         4 ``reg_clk`` cycles for the port,
                                                      12 ``clk`` cycles for the tile chain
``reg_rst_n``     4 ``reg_clk`` cycles (32 ns)        Synchronizer, port registers, phase
================  ==================================  =====================================

Datapath
--------

Symbol ``i`` of a word is ``sym_data[2i+1:2i]``, and symbol 0 is the earliest.
Tile ``k`` computes the codes of symbols ``6k`` to ``6k+5``. At ``M`` = 5 each
lane needs the window ``x[n-4]`` to ``x[n+3]``, so a tile needs the last four
symbols of the slice to its west and the first three of the slice to its east,
each with its word valid bit. Lanes form products from levels only (``x`` is one
of -3, -1, 0, +1, +3), so each term is a shift-and-add selection of a
coefficient and no multiplier is built. The sums are exact and fit 18 signed
bits.

A cycle without an accepted word enters a squelch word, so the pipeline never
stalls and the latency is constant. The word valid bit travels with each slot,
with the boundary symbols and with the tail, so that a lane can treat a
squelched neighbour as level 0 and its table term as 0.

Feedthrough bus
~~~~~~~~~~~~~~~

The bus (``west_sym_in[118:0]``, ``east_sym_out[118:0]``) has eight 14-bit slots
and a 7-bit tail.

==========  ==================  ==============================================================
Field       Bits                Contents
==========  ==================  ==============================================================
Slot ``s``  ``[14s+13:14s]``    Symbol ``j`` of the slice at ``[2j+1:2j]``, word valid at
                                bit 12, commit marker at bit 13
Tail        ``[118:112]``       Symbols 0 to 2 of the next word at ``[117:112]``, its valid
                                bit at 118
==========  ==================  ==============================================================

A tile uses its slot 0 and drives east slot ``s`` from its own slot ``s+1``, and
east slot 7 from its own slot 0. The tail passes through unchanged. The
boundary bundles come straight from the feedthrough register.
``east_prev_out[8:0]`` carries the last four symbols of slot 0 (oldest at
``[1:0]``, valid at bit 8) and ``west_next_out[6:0]`` its first three (valid at
bit 6). Tile 0's previous symbols come from the feeder. Tile 7's next symbols
come from its own tail output, which the top ties back to its ``east_next_in``
in the east channel.

Pre-skew
~~~~~~~~

Slice ``k`` reaches tile ``k`` after ``k+1`` feedthrough hops, so the feeder
holds slice ``k`` for ``8-k`` cycles after its input register. Slice ``k`` is
then in tile 0 at edge ``9-k`` and in tile ``k`` at edge 9, which gives each tile
its slice of word ``N`` at the same edge. The tail is taken from the input
register without delay. When word ``N+1`` is in the input register (edge 1), its
first three symbols enter tile 0 at edge 2 together with slice 7 of word ``N``
and reach tile 7 at edge 9.

Pipeline
~~~~~~~~

Edges are counted from the edge that accepts word ``N``.

=========  ============  ====================================================================
Edge       Where         What
=========  ============  ====================================================================
0          top           Input register, squelch and commit marker
1 to 8     top           Pre-skew, slice ``k`` held for ``8-k`` cycles
9          tile ``k``    Feedthrough register holds slice ``k`` of word ``N`` after ``k+1``
                         hops
10         tile          Boundary registers catch both neighbours' symbols, the own slot is
                         delayed to match, and the active bank loads on a commit
11         tile          Lane stage 1 reads the active bank, selects the 24 terms and
                         reduces them with 3:2 compressors to eight partial sums
12         tile          Lane stage 2 reduces the eight partial sums to two
13         tile          Lane stage 3 adds, rounds, saturates and registers the code on
                         ``dac_code``
=========  ============  ====================================================================

The 24 terms are the 7 linear and 15 Volterra terms, the table term and the
rounding constant. A negated term enters as its one's complement, and its
missing 1 is added in a free carry bit of a compressor. The latency is 13 cycles
against the bound of 18. The eight hops and the commit load take fixed edges,
so the 5 spare cycles can only go to the lane stages. Only stage 1 reads the
active bank, because the bank may switch for word ``N+1`` at edge 10 while word
``N`` is still in stages 2 and 3.

The first split of the lane put five compressor levels in stage 1 and left
stage 3 with little more than the saturation, and stage 1 did not meet 903 ps
at SS after placement. Stopping stage 1 at eight partial sums moves the rest of
the reduction into stage 2 and leaves stage 3 the final add.

Coefficient set and commit
--------------------------

The set has ``7 + M(M+1)/2 + 64`` signed 10-bit entries (86 at ``M`` = 5). The
master copy is kept in the top. A write leaves the coefficient master as one
chain word (valid at bit 17, entry at ``[16:10]``, data at ``[9:0]``) on
``west_coef_in`` of tile 0. Each tile registers the word once, writes its shadow
entry at the next edge and drives ``east_coef_out`` from the same register. A
commit sets the marker on the next word entered, and each tile copies its whole
shadow bank into its active bank at edge 10 of that word.

A chain word that leaves the top at edge ``w`` is in tile ``k``'s chain register
at edge ``w+k+1`` and in its shadow bank at edge ``w+k+2``. The load at edge 10
copies the shadow bank as it stands after edge 9, so tile 7 needs
``w + 9 <= 9``. The last write of a set must therefore leave the top no later
than edge 0, the edge that accepts the committed word.

Every tile loads at the same edge 10. A write that leaves at edge 10 or later
reaches its first chain register, tile 0's, at edge 11 at the earliest, after
every tile has loaded, and cannot leak into the committed set. The master
therefore holds new writes back for 10 cycles after edge 0, while
``COMMIT_BUSY`` stays high. This bound does not rely on the shadow stage, which
alone would already protect writes that leave from edge 8 on.

LMS engine
----------

The engine adapts the whole set in blocks of 256 words. It starts a block when
``LMS_ENABLE`` is set and it is idle, samples ``MU`` and ``LOOP_DELAY`` (``D``)
then, and is busy until the block has committed, even if ``LMS_ENABLE`` falls in
between.

=========  ===================  ==========================================================
Phase      Cycles               Work
=========  ===================  ==========================================================
Capture    256 + ``D`` (at      256 words with their valid bits into the 256x64 and a
           most 319)            256x32 SRAM, and the error pair sampled ``D`` cycles after
                                each word, with ``lb_valid`` and the word's valid, into the
                                second 256x32. The 64 table sums in the 64x28 SRAM are
                                written to 0, since that SRAM is idle.
Walk       1,024                4 cycles per captured word, one table read-modify-write
                                per sample with read and write in alternate cycles
Update     about 100            ``sat10(c - step)`` for each entry, 86 chain writes, then
                                a commit
=========  ===================  ==========================================================

The step is formed from each entry's block sum ``S`` as the interface
specification gives it (LMS engine, Update). A linear tap takes ``S >> MU`` and
carries the remainder into its next block's sum, since its sum is small
against ``2^MU`` at every stable ``MU`` and a rounded step would stop it up to
13 LSB short of its target at ``MU`` = 14. A table entry collects about 8 of a
block's 512 samples, so it takes a shift of its own, ``MU - 11``, which moves
it at about the pace of the diagonal Volterra terms. The table's common part
and those terms form the mode that binds ``MU``. The Volterra terms keep the
rounded step. The stable range of ``MU`` for a given loop gain is derived in
the interface specification (LMS engine, Choosing MU).

A block takes under 1,450 cycles (319 + 1,024 + about 100). The capture
registers each word one stage after the port, so the error pair passes two
register stages to stay level with it. A word entered at edge ``c`` is then
paired with the errors sampled at edge ``c + D``, as the interface requires.

Sample 0 of each error pair belongs to symbol 12 of its word and sample 1 to
symbol 36. Their windows (``x[n-4]`` to ``x[n+3]``) run over symbols 8 to 15 and
32 to 39, so no window leaves its word and the capture never needs a
neighbouring word. The samples of a squelched word and the pairs with
``lb_valid`` = 0 are skipped. The sums are 19 bits for the linear entries, 21
for the Volterra entries and 18 for the table, which is stored in 28-bit words.

A register-port COEF or COMMIT write while the engine is busy is acknowledged,
dropped and sets the sticky ``DROPPED`` bit, so the tiles never see a set that
the engine has half updated.

Floorplan
---------

The outline is a long rectangle with the top at the west end and the eight
tiles in one row east of it. Symbols, errors, the register port, clocks, resets
and scan enter on the west edge, and each tile drives its six codes straight out
of the north edge.

Tile size
~~~~~~~~~

The tile is 430 rows of 0.27 um high (116.1 um). Its core stops one row short
of the north and south edges, so the rows span 115.56 um. Placed at ``M`` = 5
after scan swap and setup repair, the tile holds 3,649 um\ :sup:`2` of cells
and taps, which filled 68% of the first planned width of 46.44 um.

The clock tree and about 450 hold buffers still have to fit under the 58%
target, and about 2 points of the core were kept for them: the tile is 1,040
sites of 0.054 um wide (56.16 um), the width fixed at RTL freeze. The release
1.0 tile held 3,815 um\ :sup:`2` of cells and taps once routed, 58.8% of this
core (run R12), so releases 1.0 to 1.3 were built 1,064 sites wide
(57.456 um). With the release 1.3 lane pipeline, which release 1.4 keeps,
the routed tile holds 3,573 um\ :sup:`2` of cells and taps, 55.1% of this
core (run R23r). The tile is 56.16 x 116.1 um.

Top size
~~~~~~~~

The top region holds the top's own placed cells (1,935 um\ :sup:`2`) and the
four SRAMs (1,492 um\ :sup:`2`: 16.72 x 42, two of 8.36 x 42 and 14.63 x 6 um),
3,427 um\ :sup:`2` in all. At 52% that needs 6,590 um\ :sup:`2`, or 56.1 um of
width at 117.504 um. The region is 58.344 um wide, the width fixed at RTL
freeze, which gave 50.0% after placement. The release 1.0 top with its tree,
gate clones, port buffers and hold buffers filled 52.02% of it once routed
(run T5), so releases 1.0 to 1.3 were built with a region one grid step
wider (58.536 um). The release 1.4 top, laid out from its own synthesis, fills 51.98% of the
58.344 um region (run R23r). The first planned region of 50.28 um would have been
filled to 58.2%.
Utilization counts the SRAMs as placed area and is measured over the top region.
The corridor holds only clock buffers, repeaters and routing and is reported as
a figure of its own.

Grid and outline
~~~~~~~~~~~~~~~~

M4 and M6 (horizontal) have pitches of 0.048 and 0.064 um, and M5 and M7
(vertical) the same, so all four share a 0.192 um grid. Every origin and pitch
is a whole number of grid steps, so tile pins at the same offset lie on a track
of the top in every tile.

The tile pitch is the tile width plus a channel of at least 4.824 um, rounded
up to the grid::

    pitch = ceil((56.16 + 4.824) / 0.192) x 0.192 = 318 x 0.192 = 61.056 um

The channels between tiles are then 61.056 - 56.16 = 4.896 um. Tile 0 sits one
4.824 um channel east of the top region, at x = 58.344 + 4.824 = 63.168 um (329
steps). Tile 7 ends at 63.168 + 7 x 61.056 + 56.16 = 546.72 um. The die width is
that edge plus at least 5 um, rounded up to the grid (2,874 steps, 551.808 um),
which leaves an east channel of 5.088 um. The die height is 640 steps
(122.88 um), the corridor 28 steps (5.376 um), and the tiles' north edges are
122.88 - 5.376 - 116.1 = 1.404 um below the die edge.

=====================  =====================  ====================================================
Region                 Size (um)              Place
=====================  =====================  ====================================================
Die                    551.808 x 122.88
Clock corridor         551.808 x 5.376        South edge, full width
Top region             58.344 x 117.504       West end, above the corridor
Channel to tile 0      4.824                  Between the top region and tile 0
Tile ``k``             56.16 x 116.1          Origin (63.168 + 61.056k, 5.376), orientation R0
Channel                4.896                  Between tiles
East channel           5.088                  East of tile 7, for the tail tie-back
North strip            493.464 x 1.404        Above the channels and tiles, rows 451 to 454
=====================  =====================  ====================================================

The SRAMs are placed in the west part of the top region and mirrored (MY), so
that their pins (all on each macro's west edge in the kit, on M4) face the logic
to their east. The symbol SRAMs and the table sums are stacked on the west edge,
and the error SRAM stands east of the high symbols. The SRAMs block M1 to M4
only, so the west-edge ports beside them are on M6. Their clock pins are on the
top's branch of the ``clk`` tree. The registers that launch into tile 0's west
pins are placed at the east edge of the top region, each level with its pin.
Below the north strip, the channels hold no cells.

North strip
~~~~~~~~~~~

Every ``dac_code`` port has a port buffer of the top (``BUFx4_ASAP7_75t_L``)
in the strip between the tiles' north edges (y = 121.476 um) and the die edge.
The lower rail of row 450 (y = 121.5 um) would lie 0.015 um from the tiles' M1
and M2 obstruction, against a spacing of 0.018 um, so the strip has rows 451 to
454 (y = 121.77 to 122.85 um) across the whole width east of the top region.
The tile pins of one code are 0.576 um apart and a buffer is 0.378 um wide, so
each buffer stands centred over its tile pin, within half a site (0.027 um), in
the lowest row where no tap is in the way. The buffers and their nets are fixed
and kept from repair, and each code runs on M5 from its tile pin past its buffer
to its port. A placement blockage keeps other cells out of the strip until the
buffers stand, and the placement summary and the floorplan check report the
strip apart from the top region.

The tiles' grid halo stops at their north edge, so the strip gets the top's
rails, M5 straps and M6 straps, and the M6 straps land on M7. While the grid is
built, an M5 obstruction 1.2 um wide over each code column keeps the straps off
the codes' path, and it is removed afterwards. The straps that remain join the
rails to M6 in the gaps between codes, and ``flow/top/pdn.tcl`` stops if the
strip over any tile has no such joint on either rail.

Pin plan
~~~~~~~~

=================  ================================================================  ======
Edge               Pins                                                              Layers
=================  ================================================================  ======
Top, west          ``sym_*``, ``lb_*``, ``reg_*``, ``rst_n``, ``reg_clk``,           M4, M6
(top region)       ``reg_rst_n``, scan ports 16 to 18 (203 pins)
Top, west          ``clk``, ``scan_en``, scan ports 0 to 15 (34 pins)                M4
(corridor)
Top, north         ``dac_code[383:0]``, each straight above its tile pin             M5
Tile, west         ``west_sym_in``, ``west_prev_in``, ``west_coef_in``,              M4, M6
                   ``west_rst_in``, ``west_next_out`` (154 pins)
Tile, east         ``east_sym_out``, ``east_prev_out``, ``east_coef_out``,           M4, M6
                   ``east_rst_out``, ``east_next_in`` (154 pins)
Tile, north        ``dac_code[47:0]``, each code above its lane                      M5
Tile, south        ``clk``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``         M5
=================  ================================================================  ======

One pin-order script places the tile's west and east pins, so that each pair
that a channel joins sits at the same y offset on facing edges and crosses the
channel straight. The 7 tail bits of ``east_sym_out`` and the 7 pins of
``east_next_in`` are on M6 next to each other, and the top joins them for tile 7
in the east channel. A tile-to-tile net is then about 4.9 um long, against the
15 um limit.

Clock tree
----------

The clock enters at the west edge and runs along the corridor as a buffered
trunk to the middle of the tile row (x of about 305 um). A three-level balanced
tree then drives the eight tile ``clk`` pins from below. Each tile's clock pin
is at the middle of its south edge, so tile 7's pin lies about 520 um from the
west edge, and every leaf of the balanced tree carries about that much wire.
The top's flops and the SRAM clock pins hang on a branch that is padded to the
mean arrival of the tile flops, at SS and at FF.

================================= ============
Item (SS, 0.63 V, 100 C)          Budget (ps)
================================= ============
``clk`` pin to a tile pin          300
Tile pin to a tile flop            230
Margin                             65
Insertion cap                      595
================================= ============

The 530 ps of tree grow to 557 ps with the 5% late derate, which leaves 38 ps
below the cap. The 300 ps to a tile pin was set for about 450 um of wire to the
far tile, which the wider tile moves to about 520 um.

Tile pins must arrive within 15 ps of each other and the flops of a tile within
40 ps of each other, so all tile flops lie within 55 ps. The top's branch is
matched to their mean, and the whole block then stays within 100 ps of skew as
long as the top's flops widen that span by no more than 45 ps. The port
registers must stay within 30 ps of their mean arrival.

As built
~~~~~~~~

The tile's tree (``flow/tile/cts.tcl``) is built on the free clock only. Every
clock gate is an ICGx4 at the centre of its ten registers and drives them
without a tree of its own, since the tool's trees under the gates cost two
buffer levels. The tool's latency-balancing buffers are taken out. At the top
(``flow/top/cts.tcl``) a BUFx12f repeater every 76 um carries the clock from the
west edge to the root at x = 304.9 um. The root splits three times, at 122.112,
61.056 and 30.528 um on either side, so each tile pin has three buffer levels and
the same wire from the root. The top's branch leaves the third trunk repeater
(x = 228.7 um) and returns west to x = 40 um through three repeaters. Every top
clock gate with more than 16 registers is cloned, one clone for each group of
at most 16 nearby registers, so that the tool builds one tree over the top's
registers and gates. Each SRAM's clock pin hangs on a second-level buffer of
that tree. The figures below are from the routed tile's views and the top after
its tree, before routing (run T5).

================================  ==============  ==============
Arrival of ``clk``                SS (ps)         FF (ps)
================================  ==============  ==============
Root of the tile tree             215             138
Tile pins                         358-360         235-237
Tile registers (views)            474-515         307-334
Top registers                     425-496         273-324
================================  ==============  ==============

Tile-to-tile paths run register to register. Tiles 3 and 4 split at the
root of the tree, where the clock path that two tiles do not share is about
200 ps at FF. Each tile's west and east inputs therefore carry 60 ps of hold
margin at FF, built inside the tile (about 450 hold buffers a tile), and are
also checked at SS. The feeder's outputs to tile 0 get their own hold delay in
the top, because their branch leaves the trunk at the west edge and wire delay
does not shrink at FF.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers. Each port is
driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF.

============================= ============= ============= ============================
Interface                     Input (ps)    Output (ps)   Clock
============================= ============= ============= ============================
Symbols, ``sym_ready``        360           360           ``clk``
Loopback errors               500                         ``clk``
``dac_code``                                400           ``clk``
Register port                 4,000         4,000         ``reg_clk``
Scan (mode ``shift``)         2,000         2,000         both
Scan (mode ``func``)          100           100           both
============================= ============= ============= ============================

The scan ports carry no data in ``func``. They get a nominal 100 ps so that
their paths stay timed in both modes.

Tile budgets
~~~~~~~~~~~~

The tile is timed as a partition with budgets of its own.

================================================ ========== ==========
Tile ports                                       Max (ps)   Min (ps)
================================================ ========== ==========
Neighbour inputs (``west_sym_in``,               350        -60
``west_prev_in``, ``east_next_in``,
``west_coef_in``, ``west_rst_in``)
Neighbour outputs (``east_sym_out``,             653        0
``east_prev_out``, ``west_next_out``,
``east_coef_out``, ``east_rst_out``)
``dac_code``                                     450        0
Scan ports, mode ``func``                        100        0
Scan ports, mode ``shift``                       2,000      0
================================================ ========== ==========

An output delay of 653 ps leaves 903 - 653 = 250 ps, uncertainty included, for
the clock-to-output and the wire to the tile's pin. The output path needs that
much because the own slot's register drives both the east outputs and
``west_next_out``, which leaves on the west edge 56 um away, so one of its pins
is always across the tile. The input and output budgets add up to
350 + 653 = 1,003 ps, which leaves 100 ps over the period for the channel wire
(a few ps over 4.9 um) and the arrival difference between the two tiles'
registers (up to 40 ps). The flat analysis charges the 27 ps setup uncertainty
once where the two budgets charge it twice, so a path that just meets both
budgets still has 127 ps there, which also covers the derate on the clock paths
that the tiles do not share.

A minimum input delay of -60 ps makes each input path 60 ps longer at FF than
its own hold check needs. That covers the 20 ps of derate on about 200 ps of
unshared clock path, the 8 ps hold uncertainty of the flat check, and up to
about 32 ps of arrival difference between the launching and the capturing
register at FF.

``dac_code`` leaves the tile on M5 and runs 1.404 um to the die edge. The top's
400 ps budget leaves the code 903 - 400 = 503 ps from the mean arrival of the
port registers, and the tile's 450 ps leaves it 453 ps from the tile's own mean.
The 50 ps between them covers the stub and the 30 ps window of the port
registers around their mean.

Power
-----

The tile has M1 and M2 rails with M5 and M6 straps, and its supply pins are on
M6. The top adds its own rails and M5 and M6 straps in the top region, the
corridor and the north strip, M7 straps over the whole die that land on the tiles' M6 straps, and an
M8 and M9 mesh. The top's M6 straps follow the tiles' own M6 pattern, so they
line up across the row.

The sources for IR analysis are the bumps. Each rail has 16 um pads on a 40 um
grid, and the VSS grid is offset from the VDD grid by 20 um in x and in y. The
first VDD column stands over the SRAMs. Each bump is given to the analysis as
points along the M9 straps of its rail under its pad, which
``flow/top/sources.tcl`` writes (``make top-sources``).

The 3% static IR budget is split as 0.5% in the tile and 2.5% in the top,
because a tile's drop adds to the top's drop at the tile's supply pins. The
256-word SRAMs draw 3 mW each and the 64x28 draws 1 mW. Their 10 mW in about
5,900 um\ :sup:`2` of the first planned top region make 1.7 W/mm\ :sup:`2`,
which is estimated to take about 1.8% alone at the 40 um bump pitch, so the
top's share cannot be smaller. The wider region of 6,856 um\ :sup:`2` lowers
that density to about 1.5 W/mm\ :sup:`2`.

Scan and clock gating
---------------------

Every flop is a scan flop with a synchronous reset. Every register group with an
enable is clock gated by ``dpd_clock_gate`` (``ICGx1_ASAP7_75t_L``), whose test
enable is ``scan_en``, so the gates pass the clock in shift. The SRAM clock
pins are not gated. Their chip enables are used instead.

The chains are stitched by placement after synthesis, so ``scan_out`` is 0 in
the RTL. No chain ends on the first stage of a synchronizer. The lengths below
are those of the placed design at ``M`` = 5.

============  ===========  ===============================  ==============
Chains        Clock        Contents                         Flops a chain
============  ===========  ===============================  ==============
``2k``,       ``clk``      Tile ``k``, stitched inside the  1,453
``2k+1``                   tile (2,906 scan flops)
16, 17        ``clk``      The top's ``clk`` flops, split   1,339
                           by x
18            ``reg_clk``  The top's ``reg_clk`` flops      106
============  ===========  ===============================  ==============

There are 19 chains in all (8 x 2 + 3), shifted at 100 MHz. The top routes each
tile chain end to its west-edge scan port through the corridor. A full load of
the longest chain takes 1,453 shift cycles (14.5 us).

Estimates
---------

The SRAM macros come with abstract views and a typical-only Liberty (0.7 V,
25 C). The figures that rest on them are estimates: the timing of paths into
and out of the SRAMs at SS and FF, the balance of their clock pins with the
tiles, and the top's IR drop around them. The top's constraints add a 10%
derate on the SRAM cells for this reason.

Measured by the project's own scripts
-------------------------------------

The sign-off command measures most targets. The project's own scripts measure
the rest. ``make check-floorplan`` (``scripts/check_floorplan.py``) checks the
placed tile and top. The other scripts come with the clock tree and routing.

================================================= ================================= ===========================
Target                                            Limit                             Measured by
================================================= ================================= ===========================
Utilization, tile and top region                  58% and 52%                       ``check-floorplan``, ``check-final``
Channel width between tiles                       at most 10 um                     ``check-floorplan``
Tile origins, pitch and orientation               on the 0.192 um grid, R0          ``check-floorplan``
Tile-to-tile pin pairs                            aligned within one track          ``check-floorplan``
Pin sides and layers, SRAM orientation,           as in this plan                   ``check-floorplan``
keep-outs, ``dac_code`` above its tile pin,
routing layers (M6 tile, M7 top)
Scan chains from port to port, by clock           19 chains                         ``check-floorplan``
SLVT share of cells                               at most 25%                       ``check-floorplan``, ``check-final``
Latency from symbol to code                       constant, at most 18 cycles       Bench run ``workload``
Tile-to-tile net length                           under 15 um                       ``check-alignment``
Clock insertion over the flat design              at most 595 ps                    ``flat-timing``
Clock skew over the flat design                   within 100 ps                     ``flat-timing``
Flat timing across the hierarchy                  setup and hold at SS and FF       ``flat-timing``
Scan shift through every chain                    19 chains                         ``scan-shift``
Four-state reset simulation                       no unknown control output         ``reset-xcheck``
================================================= ================================= ===========================

RTL freeze
----------

The RTL is frozen at commit ac12566, whose tile and top are the ones routed
and signed off here, together with the outline above (tile 56.16 x 116.1 um,
die 551.808 x 122.88 um). From now on an RTL change needs a reason from a
report, a review or a failing test, and its commit names that reason. The
scripts and constraints may still change to close the layout.

Release 1.1: DAC polarity inversion
-----------------------------------

Release 1.1 adds one function to the frozen design, a polarity bit that
complements every DAC code, so that a lane whose differential pair is swapped
between the DAC and the modulator is corrected inside the block. It is made as
an ECO: ``rtl/``, ``tb/``, ``model/``, ``constraints/`` and ``flow/`` stay as
release 1.0 has them, so that ``make`` still rebuilds release 1.0, and the
change is the patch ``eco/polarity/polarity.patch``, which ``make`` applies to
a copy under ``build/polarity/src``, and the ECO scripts in ``eco/polarity``,
which edit the routed databases of release 1.0.

The bit is a register of the register map (POLARITY, 0x07F), not an entry of
the coefficient set, so ``COEF_ENTRIES`` and PARAM stay at 86 and the LMS
engine never touches it. A POLARITY write takes the path of a COEF write: the
register file selects the chain for it, the coefficient master sends it on the
write chain at entry 127 (``POLARITY_ENTRY``, outside the set), and keeps the
written bit for read-back. Since the register address ends in the same seven
bits, the entry field of the chain needs no new logic.

Each tile decodes entry 127 in its coefficient bank and holds the bit like a
coefficient: a shadow bit behind its own clock gate, loaded by the write, and
an active bit on the active bank's gated clock, loaded by the commit at edge 10
together with the set. The active bit then travels with the word through the
lane's first and second compute stages, beside their valid bits, and reaches
the output register at edge 13 with the marked word. The output register loads
its old input XOR (bit and not reset), so a reset still loads 128.

===============================  ==========  ===============================================
Register                         Clock       Loads
===============================  ==========  ===============================================
``u_bank.polarity_shadow_reg``   own gate    chain bit 0 on a write to entry 127, 0 in reset
``u_bank.polarity_reg``          active      the shadow bit on a commit, 0 in reset
``first_invert_q_reg``           ``clk``     the active bit, beside ``first_valid_q``
``second_invert_q_reg``          ``clk``     the first stage's bit, beside ``second_valid_q``
===============================  ==========  ===============================================

Synthesis merges the six lanes' copies of the two pipeline bits into one pair,
as it does their valid bits, and the ECO builds that pair.

The ECO scripts find every object by name and query. Each level's script
lifts the fill, adds the new cells at the centre of what they connect to, and
legalizes them with every release 1.0 cell locked. It then repairs slew, setup
and hold with every release 1.0 cell and net dont_touch, so that only new cells
and nets are sized or buffered, and routes again only the nets whose pins
changed. The release 1.0 fill is put back wherever no new cell stands, and the
rest is filled. New flip-flops are scan flip-flops stitched into the nearest
link of their level's chains, each behind a buffer on its scan input, and take
their clock from an existing leaf. Release 1.0 holds no spare cells, so the
change takes new base layers at both levels.
