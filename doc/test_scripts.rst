Abancay-DPD test scripts
========================

Four scripts of the project's own cover what the sign-off command does not
measure. Two are simulations: one shifts a pattern through every scan chain of
the tile and top netlists, and the other starts the RTL with every register
unknown, applies both resets for their minimum lengths and checks that no
output it watches is unknown afterwards. The other two read the routed design:
flat timing across the hierarchy with the clock insertion and skew, and the
alignment and length of every tile-to-tile net. Each prints its progress, ends
with a PASS or FAIL line and returns 1 on a miss and 2 when it cannot run.
``make own-checks`` runs all of them, with the floorplan check on the routed
databases, and each make target also runs one bad input that must fail.

Scan shift simulation
---------------------

``scripts/scan_shift.py`` simulates a gate netlist in mode ``shift``. It holds
``scan_en`` at 1, runs ``clk`` and ``reg_clk`` together at 10 ns, and holds
every other input at 0. For the top you give the top netlist and the tile
netlist, so that ``u_tile0`` to ``u_tile7`` are simulated flat with the top.

The script works in four steps:

1. It traces every chain backwards from its ``scan_out`` bit through scan
   flops, buffers, inverters and tile instances to its ``scan_in`` bit, and
   counts the flops and the inversions on the way. A chain that passes through
   any other cell, or ends on any other port, is broken.
2. It takes the expected length of each chain from the flow's chain report of
   its level (``reports/scan_chains.txt``). A top chain that runs through a
   tile takes the length of that tile chain from the tile's report.
3. It shifts 100 random bits followed by zeros into every chain for the length
   of the longest chain plus 116 cycles, and records every ``scan_out`` bit.
4. For each chain it finds the shortest shift count, and the polarity, with
   which the whole recorded output equals the input.

Every register starts unknown, so a chain's output stays unknown until the
first bit has passed every flop. A chain passes when the measured count, the
traced flop count and the reported length are equal, and the pattern comes back
inverted exactly when the traced chain has an odd number of inversions. The
ASAP7 scan flops (``SDFHx1``) have only a ``QN`` output, so every flop on a
chain inverts.

The cell models are the kit's RVT simulation models, renamed for the ``_L``
and ``_SL`` cells, which have the same functions. The script writes them into
its output folder with a 50 ps delay on each flop output, so that clock buffers
and clock gates, which have no delay in the simulation, cannot race the data
of the next flop. It also copies the SRAM models there without their
``specify`` blocks, which Icarus cannot read.

To run both levels::

    make scan-shift

or one level by hand, for example the tile::

    scripts/scan_shift.py --top dpd_tile --netlist build/dpd_tile/final.v \
        --chains dpd_tile=build/dpd_tile/reports/scan_chains.txt \
        --out build/scan_shift/dpd_tile

For the top, add ``--netlist`` for the tile netlist, ``--chains`` for the top's
report and ``--model`` for each SRAM model.

The figures below come from netlists written from the placed databases
(``3_place.odb`` of the tile and ``4_place.odb`` of the top), before the clock
tree and routing.

==========  =================  ========  ========  ========  ============
Level       Chains             Expected  Measured  Inverted  Result
==========  =================  ========  ========  ========  ============
tile        0, 1               1,453     1,453     yes       pass
top         0 to 15 (tiles)    1,453     1,453     yes       pass
top         16, 17 (``clk``)   1,286     1,286     no        pass
top         18 (``reg_clk``)   106       106       no        pass
==========  =================  ========  ========  ========  ============

The tile took 3 s to compile and 9 to 21 s to simulate 1,569 cycles. The top,
with about 220,000 cells, took 21 to 25 s to compile and 204 to 223 s to
simulate the same number of cycles, about 4 minutes in all.

Four-state reset simulation
---------------------------

``scripts/reset_xcheck.sh`` compiles the RTL with the testbench
``tb/reset_xcheck_tb.sv`` under Icarus (``iverilog -g2012``). It uses the same
models as the main testbench: the clock-gate model, the 64x28 SRAM model and
copies of the kit's other SRAM models with a plain write. Icarus starts every
register and every SRAM word unknown, and the testbench leaves them so.

Each case runs both clocks from time 0 (``clk`` at 903 ps and ``reg_clk`` at
8 ns with a phase of its own) with the inputs idle. ``sym_valid``, ``lb_valid``,
``reg_req`` and ``scan_en`` are 0, and so are the data inputs. After 10 ns both
resets are asserted for the minimum lengths that the interface specification
gives (Resets), which are 36.12 ns for ``rst_n`` and 32 ns for ``reg_rst_n``.
From the moment the later reset is released, the testbench checks these outputs
for any unknown or high-impedance bit, at every clock edge and at every change:

===============  ==========================================================
Output           Reason
===============  ==========================================================
``sym_ready``    Handshake to the encoder. An unknown level can accept or
                 drop words.
``reg_ack``      Four-phase handshake to the requester.
``dac_code``     Drives the transmitter. It shows an unreset register on the
                 datapath or in the coefficient banks once words are valid.
``reg_rdata``    Read data. It shows an unreset control register or
                 coefficient through a read.
===============  ==========================================================

``scan_out`` is not checked. The RTL ties it to 0, because the chains are
stitched after synthesis, and in mode ``shift`` it carries the flops' contents,
which are unknown until a pattern is loaded.

An ``if`` or ``case`` statement in RTL takes its else branch when its condition
is unknown, so an unreset register can reach an output as a known but wrong
value. The testbench therefore also checks the values that the specification
gives after a reset:

- every code is 128 until the first accepted word reaches it, and each code of
  an accepted word is 32, 96, 160 or 224 for levels -3, -1, +1 and +3 until the
  LMS engine commits a new set,
- ``sym_ready`` is high from 16 ``clk`` cycles after ``rst_n`` rises,
- ``reg_ack`` and ``reg_rdata`` are 0 before the first access,
- ID, CTRL, LMS_CFG, STATUS, PARAM, COEF entry 3 (``c[0]``) and COEF entry 85
  read their reset values.

After an idle window, each case sends 64 words of random symbols and error
samples while it reads the registers. The case ``together`` then runs one LMS
block with ``MU`` = 4 over 400 cycles of words, waits for its commit, reads
two coefficients and sends 64 more words, so that the SRAMs' unknown contents
have a path to the outputs.

=================  =========================================================  =======
Case               Resets and timing                                          Time
=================  =========================================================  =======
``together``       Both asserted at 10 ns, ``rst_n`` released last at         79-92 s
                   46.12 ns, 200 idle cycles, one LMS block
``register_last``  ``reg_rst_n`` asserted 20 ns after ``rst_n`` and released  11-14 s
                   last at 62 ns, 200 idle cycles
``traffic_first``  As ``together``, with words and the first read from the    9 s
                   first cycle after the resets end
=================  =========================================================  =======

To run the three cases::

    make reset-xcheck

``XCHECK_RTL`` selects another RTL folder and ``XCHECK_OUT`` another output
folder (``build/reset_xcheck`` by default). Each case's full log, with every
register access, is ``run.NAME.log`` in the output folder.

All three cases pass on the current RTL, in 104 to 114 s in all. The outputs were
already known before the resets were asserted, because the unknown conditions
took their else branches, which is why the reset values are checked too. The
check covers the RTL only, and no four-state simulation of the netlists has
been run.

Flat timing, clock insertion and skew
-------------------------------------

The sign-off command times the top with the tile's Liberty views, so it leaves
out the paths inside the tiles and the arrivals at their registers.
``scripts/flat_timing.py`` reads the top netlist and the tile netlist that the
sign-off runs write (``build/signoff/NAME/layout/final.v``), links the eight
tiles flat under the top, and reads each level's extracted parasitics for the
corner, the tile's once for every instance with ``read_spef -path``. It then
reads the top's functional constraints as after the clock tree, so that clocks
are propagated, and runs one ``sta`` session for each corner: SS with the slow
Liberty and FF with the fast one. The SRAMs have a typical view only, so paths
that cross them are estimates.

Each session reports setup and hold on every tile-to-tile hop and on the
feeder's paths into tile 0, in groups by hop, and the worst setup and hold
slack over all paths. It also takes the latest rising arrival of ``clk`` at
every register's clock pin, tiles included, and judges the insertion (at most
595 ps) and the skew, the spread of those arrivals (at most 100 ps), at SS.
FF is reported for information, as are the SRAMs' clock pins and the
``reg_clk`` registers. A driver with a load but no parasitics fails the run,
which catches a SPEF that does not belong to the netlist.

To run it::

    make flat-timing

Options: ``--corners``, ``--insertion-max``, ``--skew-max``, ``--ideal-clocks``
(before the tree, when insertion and skew cannot be measured and fail) and
``--no-parasitics``. The report is ``build/flat/flat_timing.toml``. The
must-fail run repeats SS with a 1 ps skew limit.

Tile-to-tile alignment and net length
-------------------------------------

``scripts/check_alignment.py`` reads the top's routed database and the tile's
LEF in ``openroad -python``. It first holds the tiles in the database to the
LEF (size and pin shapes), then finds every net between the east pin of tile
``k`` and the west pin of tile ``k+1``, and the tie-back of tile 7's tail to
its own ``east_next_in``. A pair passes when both pins are on one layer and
their centres lie within one track of that layer, and its net passes when its
routed wire is under 15 um. Tile 7's tail and ``east_next_in`` pins alternate on
the same edge, so a tie-back pair passes when its pins are neighbours in the
edge's pin order on one layer. The count of pairs must equal the LEF's 1,085.

To run it::

    make check-alignment

``--pins-only`` checks the pins of a placed database and reports the lengths as
not checked. ``--tracks`` and ``--max-length`` change the limits, and the
must-fail run sets a 4 um length limit.
