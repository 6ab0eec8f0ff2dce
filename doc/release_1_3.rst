Abancay-DPD Release 1.3
=======================

Release 1.3 is release 1.2 with a tile implemented again for power. Its
function, registers seen at the ports, ports, pins, pin order, outline,
floorplan, latency (13 cycles) and throughput (48 symbols a cycle) are those
of release 1.2, and the top's own cells, placement, clock tree and wires are
release 1.2's. Inside the tile, each lane registers fewer bits between its
compute stages, and the tile is synthesized, placed, clocked and routed again
with a clock tree and a choice of cell flavours made for power.

What changed
------------

=============================  ====================================================================
Item                           Release 1.3
=============================  ====================================================================
Lane pipeline                  The first stage ends at four partial sums in place of eight, and the
                               second stage registers the 16-bit sum in place of two 18-bit rows.
                               Saturation, squelch and polarity move to the third stage.
                               447 registers fewer a tile (2,463 against 2,910 at synthesis).
Clock leaves                   Each leaf takes the smallest LVT drive within 70 ps of clock slew
                               at SS. The clock gates and the trunk keep their masters.
Cell flavours                  At global route, every logic cell with 15 ps of setup slack takes
                               its cheaper twin (release 1.2's swap), with give-back to 10 ps of
                               setup and 12 ps of hold, before detailed routing.
ECO                            The tile's timing ECO runs twice, the second round with 15 ps of
                               setup margin and the scan inputs' hold cells in LVT.
Top                            Release 1.2's database, with the release 1.3 tiles in its GDS,
                               views and parasitics.
=============================  ====================================================================

The power recovery plan gives the analysis and the trials behind each
change (E18 to E27), and the design review's release 1.3 table the faults
found in the plan and their fixes.

Sources
-------

==========================================  ============================================================
File                                        Contents
==========================================  ============================================================
``eco/lowpower/lowpower.patch``             The lane pipeline, applied after the polarity patch
``eco/lowpower/lowpower.mk``                The make rules of the tile flow and the top
``eco/lowpower/cts.tcl``                    The tile's clock tree with leaves sized by slew
``eco/lowpower/route_global.tcl``           Global route, repair and the flavour choice
``eco/lowpower/route_repair.tcl``           Global route and repair on the final masters
``eco/lowpower/eco.tcl``                    The second ECO round, with the scan inputs' hold cells
``eco/lowpower/final.tcl``                  Fill and the final database
``eco/lowpower/handoff.mk``                 The release 1.3 hand-off rules
``eco/lowpower/dpd_tile.json``,             The design files, on the copy of the sources with both
``eco/lowpower/design.json``                patches
``signoff/*_lowpower.toml``                 The sign-off configurations of both levels
``scripts/placed_power.tcl``                Power estimate of a placed or clocked tile
==========================================  ============================================================

The other stages are the tile's own flow scripts (``flow/tile``), run on the
release 1.3 sources in ``build/lowpower``. The flavour choice reuses the swap
procedures of release 1.2 (``eco/recovery/swap.tcl``).

Each configuration includes its level's locked limits unchanged. The tile's
design file runs the locked bench on the release 1.3 RTL, and its coverage
and mutants are measured there. Its ``[frozen]`` table starts from release
1.2's tile database and keeps its ports, pin shapes, pin order and outline.
Its goals are 11.5 mW and a cell area of at most 3,645.8 um2. The top's
configuration keeps release 1.2's frozen table (netlist, placement, clock
tree, base layers, pins and pin order, from release 1.1's DEF) and its goal
of 120.0 mW.

Rebuilding the release
----------------------

You rebuild the release from a clean checkout with the tools listed in the
README and an empty ``build/`` folder:

1. Run ``make signoff``. It builds releases 1.0 to 1.2 as before and the
   release 1.3 tile from its own synthesis, signs off all eight
   configurations and runs the own checks on all four releases. It fails if
   any of them fails, and ``build/status`` holds each one's exit code.
2. Run ``signoff run signoff/dpd_tile_lowpower.toml --release --out DIR`` and
   ``signoff run signoff/abancay_dpd_lowpower.toml --release --out DIR2``.

``make handoff-lowpower`` collects release 1.3's views in
``build/handoff_1_3/`` with their manifest, and ``make signoff`` ends with it.

Results
-------

The figures come from release 1.3's first build at commit 0711235: the
tile E31, built by ``make`` in ``build/lowpower`` at ``NUM_THREADS=8``,
judged by S49 (tile) and S50 (top) with ``--record``, the flat timing F13
and the own checks C11. The clean rebuild of all four releases and the
``--release`` runs have not been run yet.

==========================================  ==================  ==========================================
Figure                                      Required            Release 1.3 (release 1.2)
==========================================  ==================  ==========================================
Tile power on the workload at TT            at most 11.5 mW     11.32 mW, S49 (11.92 mW)
Top power on the workload at TT             at most 120.0 mW    117.09 mW, S50 (121.89 mW)
Tile cell area                              at most 3645.8 um2  3,663.8 um2 (3,645.8 um2)
Top's own cell area                         reported            2,096.6 um2 (2,096.6 um2)
Tile sign-off                               SIGNOFF PASS        OPEN on the area goal (27 passed), S49
Top sign-off                                SIGNOFF PASS        OPEN via the tile (29 passed), S50
Tile registers                              reported            2,463 (2,910)
Clock leaves                                reported            74 BUFx4, 2 BUFx5 (93 BUFx8)
Tile clock arrival at its registers, SS     reported            159.4 ps mean (158.9 ps)
Clock-pin slew at TT                        at most 60 ps       49.3 ps (42.4 ps)
Setup at SS, tile and top                   at least 0 ps       +13.4 ps, +24.5 ps (+5.6, +24.5)
Hold at FF, tile and top                    at least 0 ps       +12.0 ps, +7.2 ps (+10.9, +7.2)
Port registers near their mean, top         45.15 ps            11.1 ps (11.1 ps)
Flat timing, tile-to-tile paths             setup and hold met  +253.8 SS, +120.3 FF, F13 (+254.0, +120.4)
Flat timing, all paths, both modes          setup and hold met  +13.4 SS, +7.2 FF, F13 (+5.6, +7.2)
Clock insertion and skew, flat, SS          595 ps, 100 ps      450.1 ps, 53.2 ps, F13 (450.1, 56.3)
Tile utilization                            58%                 55.7% (55.5%)
Static IR drop, tile and top                0.5% and 2.5%       0.30%, 2.21% (0.39%, 2.21%)
Own checks                                  all pass            all pass, C11
==========================================  ==================  ==========================================

The tile's saving is 0.60 mW on release 1.2 (5.0%) and 1.95 mW on
release 1.1 (14.7%). Its lane registers draw 1.27 mW where they drew
2.23 mW, and its clock tree 1.00 mW where it drew 1.39 mW
(``runs/reports/lowpower_tile_power.txt`` against
``runs/reports/recovery_tile_power_after.txt``). The top's figure is eight
tiles at their own 11.32 mW, the SRAMs' fixed 22.4 mW and its own 4.1 mW.
The tile's cell area misses its goal by 18.0 um2 (0.5%), which the pending
list names with its cause, so the tile's sign-off is OPEN.

Figures on paths through the SRAMs rest on their typical-only views and are
estimates, and so is the SRAMs' share of the top's power.

Known limitations
-----------------

Those of release 1.2 stand, but for the top's power. The tile's cell area
is over its goal (pending list), and the clean rebuild that decides the
release has not been run. The tile is a new layout and netlist, so its
Liberty arcs moved at every port group (integration notes), its scan chains
are new, and the chip's scan patterns for the tiles must be generated
again. The flavour choice leaves 1,137 SLVT cells in the tile (4.0%), which
repair took where a path needed them.
