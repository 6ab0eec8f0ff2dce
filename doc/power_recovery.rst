Power Recovery Plan
===================

Release 1.2 takes power and cell area out of release 1.1 without changing its
function, interface, floorplan, clock tree or targets. Its targets are a tile
of at most 12.0 mW and a top of at most 120.0 mW, as ``power_mw`` of the
sign-off run on the bench's ``workload`` at TT, with every release 1.1 target
measured again.

The chip carries eight tiles, and the top counts each at its own sign-off
figure, so a tile's saving is worth eight times as much at the top:

.. code-block:: text

   top power = top's own cells + SRAMs + 8 x tile power
   release 1.1: 132.83 = 4.09 + 22.43 + 8 x 13.29 mW   (S27, S28)

The SRAMs' 22.43 mW is fixed. With the top's own cells unchanged, 120.0 mW at
the top needs a tile of at most 11.68 mW, which is 12% below release 1.1 and
tighter than the tile's own target. The top's own cells could give back at most
0.14 mW of it.

Where the power goes
--------------------

The figures below are those of the release 1.1 sign-off runs S27 (tile) and
S28 (top) on the workload at TT. ``scripts/power_breakdown.py`` splits each
run's ``power/instances.tsv`` by unit: a register belongs to the unit that its
name gives, a logic cell to the unit of the first register downstream, and a
buffer or inverter that a register drives through buffers only to that
register's broadcast net.

=================================  ============  =========  ==========  =========
Tile, release 1.1 (S27)            Internal      Switching  Leakage     Total
=================================  ============  =========  ==========  =========
Sign-off groups                    7.02 mW       6.23 mW    0.031 mW    13.29 mW
=================================  ============  =========  ==========  =========

========================================  =======  ========  =======
Tile unit (S27)                           Cells    mW        Share
========================================  =======  ========  =======
Lanes, logic (adder trees, round)         20,917   7.89      59.4%
Lanes, registers                          1,023    2.33      17.5%
Clock tree and clock gates                285      1.40      10.5%
Feedthrough, symbol broadcast buffers     536      1.00      7.5%
Feedthrough, registers and logic          602      0.59      4.5%
Coefficient bank, all                     3,832    0.05      0.4%
========================================  =======  ========  =======

The coefficient bank, its clock gates and its broadcast nets draw almost
nothing on the workload: the set is loaded once, and both banks then sit
behind their gates with constant outputs. The lanes take a new word every
cycle of the workload, so every lane register and adder tree switches every
cycle, and no gating or operand isolation in the RTL can save power on this
run. The lanes' logic and registers, 77% of the tile, are where the power is.

By cell, 2,908 SDFHx1 take 2.71 mW, 3,112 XNOR2x2 take 1.94 mW, the 93
BUFx8 clock leaves 1.10 mW and 975 XOR2x2 0.46 mW. Every logic cell is LVT:
synthesis mapped to LVT first, and the platform's list of cells that repair
may not use bars every ``xp`` drive, so the XNOR2, XOR2, NAND2 and NOR2 gates
sit at drives of x1 or x2 where xp5 or xp67 twins exist.

At the top, the own cells draw 4.09 mW: the feeder's registers 1.26 mW, the
clock tree 1.11 mW, the capture's registers 0.44 mW and the feeder's logic
0.35 mW. The LMS engine, the register port and the coefficient master are
idle on the workload.

Leakage and threshold flavour
-----------------------------

Leakage is 0.031 mW of the tile's 13.29 mW (0.2%) at TT, so a swap from LVT
to RVT for its leakage alone is not worth doing. It pays for another reason.
An RVT cell has less internal power and lower input capacitance than its LVT
twin. Swapping every logic cell of the tile to RVT at the same drive, with no
regard to timing, gives 12.46 mW (-0.82 mW), and every cell to RVT at its
smallest drive gives 11.30 mW (-1.99 mW), of which leakage is 0.027 mW. Both
figures come from the TT power session of S27 with the cells replaced and the
activity and parasitics unchanged, so they are bounds, not results.

Slack to give
-------------

At SS, with the sign-off constraints and parasitics of S27, the tile's logic
cells have this much setup slack through them:

================  =======  ============
Worst slack       Cells    Their power
================  =======  ============
under 25 ps       193      0.15 mW
25 to 50 ps       1,424    0.72 mW
50 to 100 ps      6,701    3.03 mW
100 to 200 ps     10,001   4.15 mW
200 ps and more   8,571    3.84 mW
================  =======  ============

The table leaves out the clock tree, the clock gates and the fill.

Most of the power sits in cells with 50 ps or more to give. An RVT twin or a
smaller drive costs a stage about 5 to 20 ps at SS, so most cells can take
one, but not every cell on one path.

Method
------

The recovery is an ECO on the routed release 1.1 databases, since the
analysis finds nothing that new RTL would save on the workload. Each level's
ECO swaps cells for cheaper twins of the same function, in place:

1. Every logic cell with at least 15 ps of setup slack at SS is swapped for
   its cheaper twin: the smaller drive in RVT where one exists (XNOR2x2 to
   XNOR2xp5, NAND2x1 to NAND2xp5, BUFx5 to BUFx3), else its own drive in
   RVT. A twin is never wider than the cell, so every cell keeps its origin
   and no cell moves.
2. Along every path under 10 ps of setup slack at SS, swapped cells are
   restored until the path meets 10 ps: the launching register first, since
   a register's twin saves little and slows every path that leaves it, then
   the logic cells, slowest stage first.
3. A slower cell only adds hold slack, but an RVT register needs a different
   hold time. The capturing register of any hold path under 12 ps at FF, in
   either case of ``scan_en``, is restored. Drivers of any pin that breaks a
   slew or capacitance limit are restored too, and step 2 runs again.
   The cells restored so far are then offered again where they have the
   slack, in two more passes in which only they can be restored.
4. A swap between flavours keeps every pin shape, so those cells keep their
   wires. The nets of every cell whose drive changed lose their wires and are
   routed again incrementally.
5. The routed tile is extracted again, and steps 2 and 3 run once more on the
   new parasitics. Any net that they change is routed again.
6. The gaps that the narrower cells leave are filled with plain fillers, since
   a decap placed beside routed wires can break their spacing.

The trials behind these choices (E9 to E12 in the run records) showed that a
ladder of twins (smaller drive in RVT, then in LVT, then own drive in RVT)
saves less than a plain restore, because a cell left half way saves less than
the cell that a restore would have left swapped.

The platform keeps ``xp`` drives out of repair to ease routing, and several
of them have pins of one narrow shape. The ECO uses them on purpose, because
they hold most of the saving, and the router's markers and the sign-off
``routing`` and ``drc`` checks judge the result.

These cells keep their masters: the clock tree and the clock gates, because
insertion, skew and the tile-to-tile hold rest on them and their RVT twins
would save only 0.06 mW a tile (93 leaves, 172 gates and 11 trunk buffers,
same TT session), the hold cells, and every cell
between a port and its first register, that register included. Other loads
on a port register's output can still change, which moves its
clock-to-output by about 1 ps, so the tile's views are written again and the
top's port budgets, port-register skew and tile-to-tile hold are measured
again on them.

The top's own cells keep their masters. Every one of them in RVT at the same
drive would save 0.14 mW with no regard to timing, and a trial of the swap
and give-back on the top saved 0.07 mW and took 1.4 ps off the top's worst
hold at FF, which is already the design's tightest at +7.2 ps. Release 1.2's
top is therefore the release 1.1 database with the release 1.2 tiles: the
top's views and parasitics are written again with the new tile views, and
its GDS takes the new tile GDS.

Expected recovery and checks
----------------------------

================================  ================  ===================================
Step                              Expected          Checked by
================================  ================  ===================================
Tile swap and give-back           -1.2 to -1.6 mW   ``power_mw`` of the tile's sign-off
Top, eight tiles                  -10 to -13 mW     ``power_mw`` of the top's sign-off
================================  ================  ===================================

Every release 1.1 target is measured again by the sign-off runs of both
levels, the flat timing script and the other test scripts. The frozen check
holds each level to its release 1.1 database, with ports, placement, pins,
pin order and outline kept. The tile's keeps its logic but for sizes and its
clock tree, and the top's keeps its netlist and base layers. The goals allow
no added, removed or moved cell.

Release 1.3: a tile implemented again for power
------------------------------------------------

Release 1.2's top draws 121.89 mW (S42) against 120.0 mW, so it needs tiles
of at most 11.68 mW, and the swap stopped at 11.92 mW (S41). Release 1.3
implements the tile again, from new RTL to a new layout, inside release
1.2's outline, pins and pin order, and places it in release 1.2's top. Its
targets are a tile of at most 11.5 mW, which leaves the top 1.5 mW under
120.0 mW, and a tile cell area of at most 3,645.8 um2 (S41), with every
release 1.1 and 1.2 target held.

Where release 1.2's tile power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/power_breakdown.py`` on S41 gives the split below
(``runs/reports/recovery_tile_power_after.txt``). Register lines are summed
from S41's ``power/instances.tsv`` by register name.

========================================  =======  ========  =======
Tile unit (S41)                           Cells    mW        Share
========================================  =======  ========  =======
Lanes, logic (adder trees, round)         20,917   6.70      56.2%
Lanes, registers                          1,023    2.23      18.7%
Clock tree and clock gates                285      1.39      11.7%
Feedthrough, symbol broadcast buffers     536      0.93      7.8%
Feedthrough, registers and logic          602      0.59      4.9%
Coefficient bank, all                     3,832    0.05      0.4%
========================================  =======  ========  =======

================================================  =========  ========
Register group (S41)                              Registers  mW
================================================  =========  ========
First-stage partial sums (``partial_q``)          762        1.669
Second-stage pair (``pair_q``)                    204        0.459
Feedthrough east bus (``east_sym_out``)           109        0.238
DAC codes (``dac_code``)                          48         0.085
================================================  =========  ========

Each lane register that takes a new value every cycle draws about 2.2 uW,
and the 93 BUFx8 leaves that clock them draw 1.09 mW. The lanes' first
stage registers eight partial sums of 18 bits, and the second registers two
rows of 18 bits ahead of the final add, so the lane pipeline holds 161 bits
a lane where the result is an 8-bit code.

Levers
~~~~~~

Each lever is given with the report line behind it and a saving estimated
before any routing. Placement and clock-tree estimates come from
``scripts/placed_power.tcl``: the stage database at TT with placement
parasitics and the workload activity of a sign-off activity run on the same
netlist. They leave out routed wire, so they read lower than sign-off (the
release 1.0 tile: 13.08 mW after its tree against 13.27 mW in S37).

**Lane pipeline.** The first stage ends at four partial sums in place of
eight, and the second stage ends after the final add, so it registers the
16-bit sum in place of the two rows. The saturation, the squelch and the
polarity move to the third stage, ahead of the output register. Latency
stays 13 and the function is unchanged. With a kernel memory of five the
first stage reduces 24 terms, so four partial sums take five compressor
levels where eight took three. Trial synthesis gives 2,463 registers against
2,910 (420 partial-sum bits against 762 and 96 sum bits against 204), an
estimated -1.0 mW at 2.2 uW a register before the clock leaves that they no
longer load. The 16-bit sum holds every reachable result: the largest sums
are +80,385 and -80,382, or 20,096 in magnitude after the shift.

The cut was chosen in three steps. Registering the saturated code in the
second stage missed by 76 ps at SS before repair (E18), so the sum is
registered instead. Six partial sums (E20, E25, E26) gave a routed tile of
11.66 mW (S46) against the 11.5 mW target. Four partial sums placed at
-7.6 ps against +1.5 ps for six (E25), which placement repair and the
tree's repairs can take, and the placed estimate fell from 11.33 to
10.78 mW (E27).

**RVT-first mapping.** The same RTL mapped to RVT and placed (E21) left
repair to reach 903 ps with RVT cells, which are about 40% slower at SS. It
took the tile to 30,752 cells, 3,964 um2 (59.7% of the core, over the 58%
limit and the area goal), 8.2% SLVT and -14.4 ps, and its placed estimate is
12.19 mW, and 13.72 mW after its tree. Mapped to LVT (E20), the tile has
26,556 cells, 3,613 um2 and -5.5 ps at placement, and its estimates are
11.27 mW placed and 12.45 mW after its tree. The release maps
to LVT and chooses flavours once the tree and global routes are in.

**Flavour choice before detailed routing.** After global routing and its
repairs, every logic cell with 15 ps of setup slack at SS takes its cheaper
twin, and cells are given back along paths under 10 ps and at registers
under 12 ps of hold at FF, in three passes, as in release 1.2's swap. The
choice reads the global-route estimate back as a SPEF, because replacing a
cell drops the estimated parasitics of its nets (E23). The tile is then
routed globally again and repaired for setup, hold and slew in a session
of its own. Run before detailed routing, the choice is routed once with the
rest, and the router wires the final masters. Routing costs this tile some 16 ps of setup (release
1.0: +11.1 ps at global route, -5.1 ps routed), so the flow's post-route ECO
repairs what the routed wires miss, by resizing and flavour, and routes the
nets that it changes. The sign-off power shows what that repair takes back.
The clock tree, the clock gates, the hold cells and the port paths keep
their masters. Release 1.2's swap took 1.37 mW off a tile of the same
structure (S38 to S41), which had more slack than this one.

**Clock leaves.** Each leaf takes the smallest LVT drive (BUFx4, BUFx5,
BUFx6f or BUFx8) whose registers see at most 70 ps of clock slew at SS,
about 50 ps at TT, against the 60 ps limit at TT. E17 estimated -0.20 mW
for this on S41, and the new tile's clock tree (E20) has 80 of its 83
leaves at BUFx4. The clock gates and the trunk keep their LVT masters:
in RVT they would save 0.03 mW and make the tile's clock arrive 16 to 22
ps later at TT (E17), which the top's tree, balanced to release 1.2's tile,
would have to absorb.

**Synthesis buffers between cells.** Timing-driven global placement's
repair buffers the same nets again, and with them took the four-sum tile
from 2,113 synthesis buffers to 3,471 (E30), which left its cell area
0.5% over the goal. The flow removes every synthesis buffer whose input and
output nets touch no port (1,909 of 2,113) after the scan swap, and keeps
the 204 on port nets, since removing those joined both scan outputs on one
tie net (E28). E32 placed the tile at 3,511 um2 and 10.20 mW estimated,
against 3,638 um2 and 10.78 mW.

**Clock leaves on routed wires.** The tree step sizes each leaf on
estimated wires. With the buffers removed (E33), one leaf's registers
spread over 47 um and the farthest saw 64.1 ps at TT, over the 60 ps limit.
The second ECO round therefore splits any leaf whose registers see more
than 70 ps at SS on the routed parasitics: its far group moves to a new
BUFx4, driven from the leaf's own input net, and a third round repairs
the timing that this moves (E34, E35).

**Not changed.** The symbol window's broadcast buffers (0.93 mW) feed the
six lanes from the feedthrough registers. A register copy of the window in
each lane would need a pipeline stage, and latency stays 13. The
coefficient bank draws 0.05 mW on the workload. The sign extension of the
compressor tree's terms was not changed in this release.

Expected result and checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ======================  =========================================
Step                                Estimate                Measured by
==================================  ======================  =========================================
Six partial sums and clock leaves   12.45 mW after the      ``scripts/placed_power.tcl`` (E20)
                                    tree (13.08 for
                                    release 1.0, E22)
Six partial sums, routed, no        12.70 mW                sign-off power of E24
flavour choice
Six partial sums with the flavour   11.66 mW                S46 (E26)
choice
Four partial sums                   -0.55 mW placed (E27)   ``scripts/placed_power.tcl``
Tile                                about 11.1 mW           11.32 mW, S49 (E31)
Top, eight tiles                    about 115.5 mW          117.09 mW, S50
Synthesis buffers between cells     10.20 mW placed, about  10.70 mW and 3,535.5 um2, S55 (E36,
removed                             3,540 um2 (E32)         clean rebuild R22)
Top, eight such tiles               about 111 mW            112.10 mW, S56
==================================  ======================  =========================================

The tile's sign-off holds it to the locked limits, to 11.5 mW and to
3,645.8 um2, and its ``[frozen]`` table to release 1.2's ports, pins, pin
order and outline. The top keeps release 1.2's database and takes the new
tile's views, GDS and parasitics. After its tree the new tile's clock
reaches its earliest register 5 ps and its latest 13 ps later than release
1.0's at SS (146 and 209 ps against 142 and 196 ps), which leaves the flat
insertion and skew well inside 595 and 100 ps, so the top's tree is expected
to stay balanced. Flat timing
measures the insertion, skew and tile-to-tile hold again, and the top's
sign-off the port-register skew and its hold, its tightest at +7.2 ps.
