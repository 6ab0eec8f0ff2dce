Abancay-DPD integration notes
=============================

Abancay-DPD is a hardened block of 562.752 x 122.88 um on ASAP7 that
predistorts one PAM4 lane. You place one copy per lane, next to the lane's FEC
encoder on its west side and its transmitter along its north edge. It contains
eight copies of the tile ``dpd_tile`` and four kit SRAMs, and it runs on a
1.107 GHz core clock (``clk``) and a 125 MHz register-port clock (``reg_clk``).
Its function, registers and reset behaviour are given in the Abancay-DPD
interface specification, and its internal design in the Abancay-DPD plan. This
page gives what you need to place, connect and time it in the chip.

Hand-off views
--------------

The block is placed at both levels, and routing is the next stage of work. The
views that exist today are those of the placed tile, which the top's flow reads.
The layout, the parasitics, the final netlists and the views of the whole block
come with routing. Every view is built under ``build/``, which is not part of the
checkout, and only the constraints are committed.

.. list-table::
   :header-rows: 1
   :widths: 14 34 34 18

   * - View
     - Tile
     - Top
     - Available
   * - Constraints
     - ``constraints/dpd_tile_func.sdc``, ``constraints/dpd_tile_shift.sdc``
     - ``constraints/abancay_dpd_func.sdc``, ``constraints/abancay_dpd_shift.sdc``
     - Now (committed)
   * - Abstract
     - ``dpd_tile.lef``
     - ``abancay_dpd.lef``
     - Tile now, top with routing
   * - Liberty
     - ``dpd_tile_ss.lib``, ``dpd_tile_tt.lib``, ``dpd_tile_ff.lib``
     - ``abancay_dpd_ss.lib``, ``abancay_dpd_ff.lib``
     - Tile now, top with routing
   * - Layout
     - ``dpd_tile.gds``
     - ``abancay_dpd.gds``, tiles merged
     - With routing
   * - Netlist
     - ``dpd_tile.v``
     - ``abancay_dpd.v``, tiles as ``dpd_tile`` instances
     - With routing
   * - Parasitics
     - ``dpd_tile_ss.spef``, ``dpd_tile_ff.spef``
     - ``abancay_dpd_ss.spef``, ``abancay_dpd_ff.spef``
     - With routing

``make tile-views`` writes the tile's LEF and its Liberty views at SS (0.63 V,
100 C), TT and FF into ``build/dpd_tile/views/`` from the placed tile. They are
timing models of mode ``func`` with placement parasitics and an ideal clock,
so their arcs will change once the tile has its clock tree and routing. Each
Liberty view is written in a session with only its corner loaded, from
constraints without a driving cell on the clock port, so that the FF view keeps
the fast clock-to-output and the arcs carry no driver delay. A Liberty view
leaves out the paths inside the block.

There is no ``make views`` for the top yet. Once routing exists it will build
the top's views into ``build/abancay_dpd/views/`` and the tile's layout,
netlist and parasitics next to the tile's views. For flat timing you will then
read the top and tile netlists, then each SPEF, the tile's once for each copy
with ``-path u_tile0`` to ``-path u_tile7``.

The SRAMs are the kit macros ``fakeram_256x64``, ``fakeram7_256x32`` (two) and
``fakeram7_64x28``. The kit has a LEF and a typical-only Liberty for each, and
no layout. The block's GDS will hold them as empty cells of those names, so you
must merge your own SRAM layouts in their place. Timing figures on paths into
and out of the SRAMs are estimates, because their Liberty is typical-only.

Outline and pins
----------------

==============  =============================================================================
Edge            Pins
==============  =============================================================================
West            ``sym_data``, ``sym_valid``, ``sym_ready``, ``lb_err``, ``lb_valid``,
                the register port, ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``,
                ``scan_en``, ``scan_in``, ``scan_out`` (237 pins on M4 and M6)
North           ``dac_code[383:0]`` on M5. Codes ``6k`` to ``6k+5`` sit above tile ``k``,
                whose origin is at x = 63.36 + 62.4k um.
South, east     No pins
==============  =============================================================================

The west pins above the clock corridor (203) carry the symbols, errors, register
port, ``rst_n`` and scan chains 16 to 18. Those in front of the SRAMs are on M6
and the others on M4. The 34 pins in front of the corridor carry ``clk``,
``scan_en`` and scan chains 0 to 15 on M4. The pins lie on the 0.192 um grid
that M4 to M7 share. Signals are routed up to M7 inside the outline, so you
cannot route over the block.

Power
-----

The supplies are ``VDD`` and ``VSS``. Inside the outline, M8 and M9 carry the
block's mesh, which lands on M7 straps over the whole die. The pins are the
M9 straps. The block's IR analysis assumes 16 um bump pads on a 40 um grid for
each rail, the VSS grid offset from the VDD grid by 20 um in x and y, and the
first VDD column over the SRAMs at the west end (x = 8.36 um). Connect your
bumps or your upper grid to the M9 straps at least that densely. The static IR budget inside the block is 3% of
the supply (0.5% in a tile and 2.5% in the top). Your grid's drop down to the M9
straps comes on top of that.

Clocks
------

The insertion delay from the ``clk`` pin to every flop, tiles included, is
budgeted at most 595 ps at SS, and the skew over all flops within 100 ps. The
clock tree is not built yet, so plan your encoder's and transmitter's flops for
up to 595 ps and balance them to the measured insertion once it is reported.
Tile 7's clock pin is about 520 um from the west edge, which makes it the
longest branch. The block's port registers lie within 30 ps of their mean arrival, and
the port budgets below count from that mean.

``reg_clk`` is asynchronous to ``clk``. All crossings between them are inside
the block, and you need no relation between their phases.

Port budgets
------------

An input budget is the time after the mean clock arrival at the port registers
by which the data must be at the pin. An output budget is the part of the cycle
that the block leaves for the path from its pin to your register. The minimum
is 0 ps on all ports. Timing assumes a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF
load on each port.

==============================================  ============  ===========  =============  ===========
Ports                                           Input (ps)    Output (ps)  Clock          Mode
==============================================  ============  ===========  =============  ===========
``sym_data``, ``sym_valid``, ``sym_ready``      360           360          ``clk``        ``func``
``lb_err``, ``lb_valid``                        500                        ``clk``        ``func``
``dac_code``                                                  400          ``clk``        ``func``
``reg_req``, ``reg_we``, ``reg_addr``,          4,000         4,000        ``reg_clk``    ``func``
``reg_wdata``, ``reg_ack``, ``reg_rdata``
``scan_en``, ``scan_in``, ``scan_out``          2,000         2,000        both           ``shift``
``scan_en``, ``scan_in``, ``scan_out``          100           100          both           ``func``
==============================================  ============  ===========  =============  ===========

The scan ports carry no data in ``func``. Their 100 ps keeps their paths timed,
and you need not meet it while ``scan_en`` is held at 0.

Neighbours
----------

FEC encoder
~~~~~~~~~~~

The encoder presents one 48-symbol word per ``clk`` cycle on ``sym_data`` with
``sym_valid``. A word is taken at an edge where ``sym_valid`` and ``sym_ready``
are both high. The block never stalls, so ``sym_ready`` is low only while the
core or a tile is in reset. A cycle without a taken word becomes a squelch
word, whose 48 codes are 128 exactly 13 cycles later.

Transmitter
~~~~~~~~~~~

``dac_code`` carries 48 offset-binary 8-bit codes per cycle, code ``i`` at
``[8i+7:8i]``, from the output registers of the tiles. The latency from the edge
that takes a word to the edge that drives its codes is 13 cycles for all words.
While the core is in reset every code is 128.

Monitor ADC
~~~~~~~~~~~

The ADC delivers two signed 8-bit error samples per cycle on ``lb_err``, with
``lb_valid`` high when both are valid. Sample 0 (``lb_err[7:0]``) must be the
error of symbol 12 of a word, and sample 1 (``lb_err[15:8]``) that of symbol 36
of the same word. Both must be presented in the same cycle.

You program the loop delay ``D`` in ``LOOP_DELAY`` (LMS_CFG, bits 13:8). ``D`` is
the number of ``clk`` cycles from the edge that takes a word to the edge at
which its error pair is sampled. It is the block's 13 cycles plus the delay of
the transmitter, the optical path, the ADC and your registers. ``LOOP_DELAY`` has
6 bits, so the loop outside the block must not exceed 63 - 13 = 50 cycles
(45.2 ns).

Register port
~~~~~~~~~~~~~

The port is a four-phase request and acknowledge on ``reg_clk``. You raise
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, hold them
until ``reg_ack`` is high, read ``reg_rdata`` while ``reg_ack`` is high, then
lower ``reg_req`` and wait for ``reg_ack`` to fall before the next request.
With both domains out of reset, ``reg_ack`` rises within 16 ``reg_clk`` cycles
(24 when a coefficient write is held back after a commit).

A core reset never lets the port acknowledge an access that the reset has
wiped. The port repeats the access once the core has left reset, so such an
access takes longer, and you need not repeat it. A request made while the core
is in reset waits for the reset to end. A reset of the register port alone
abandons the transfer in progress and may lose a write, so you must repeat the
write after it. The core's registers, the coefficients and the datapath are not
affected by it.

Scan
~~~~

``scan_en`` must be 0 in functional operation. In shift it is 1, the clock
gates pass the clock and the 19 chains shift at up to 100 MHz. Chains 16 to
18 are timed on their own clocks, so both clocks must pulse in shift.

============  ===========  ===============================  ==============
Chains        Clock        Flops                            Length
============  ===========  ===============================  ==============
``2k``,       ``clk``      Tile ``k``                       1,453
``2k+1``
16, 17        ``clk``      The top's ``clk`` flops          1,339
18            ``reg_clk``  The top's ``reg_clk`` flops      106
============  ===========  ===============================  ==============

The lengths are those of the placed design and may change slightly with hold
repair. A full load takes 1,453 shift cycles. After scan test, assert both
resets before functional use, because shift leaves the registers in an
arbitrary state.

Resets
------

Both resets are active low and asynchronous at the pins. You may assert and
release them at any time, but each pulse must last at least the minimum below.

===============  ===============================  ===============================================
Reset            Minimum length                   Note
===============  ===============================  ===============================================
``rst_n``        40 ``clk`` cycles (36.1 ns)      Also long enough for the register port to see
                                                  it (4 ``reg_clk`` cycles). ``sym_ready`` rises
                                                  within 16 cycles of the release.
``reg_rst_n``    4 ``reg_clk`` cycles (32 ns)
===============  ===============================  ===============================================

Both clocks must run while a reset is asserted, because the flops behind the
synchronizers are reset synchronously. At power-up, hold both resets for their
minimum length after both clocks are stable.
