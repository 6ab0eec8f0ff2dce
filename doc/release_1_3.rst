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
Synthesis buffers              Removed before placement where both nets of a buffer stay inside
                               the tile (1,909 of 2,113); the 204 on port nets are kept.
ECO                            The tile's timing ECO runs three times. The second round, with
                               15 ps of setup margin, first gives the scan inputs' hold cells
                               their LVT twins and splits any clock leaf whose registers see more
                               than 70 ps at SS on the routed wires; the third repairs on the
                               second's extraction.
Top                            Release 1.2's database, with the release 1.3 tiles in its GDS,
                               views and parasitics.
=============================  ====================================================================

The power recovery plan gives the analysis and the trials behind each
change (E18 to E36), and the design review's release 1.3 table the faults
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
``eco/lowpower/unbuffer.tcl``               The removal of the synthesis buffers between cells
``eco/lowpower/eco.tcl``                    The second ECO round, with the scan inputs' hold cells
                                            and the clock leaf split
``eco/lowpower/eco3.tcl``                   The third ECO round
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

The figures come from the clean rebuild R22 (design files of 79eb048, an
empty build folder and home, ``NUM_THREADS=8``): the tile E36, judged by
S55 (tile) and S56 (top) with ``--record``, the ``--release`` runs S57 and
S58, ``make signoff`` (S65 and S66 for release 1.3), the flat timing F17 and
the own checks C15. R22 was run in phases on one build folder, with its
clone fast-forwarded between them (run records).

==========================================  ==================  ==========================================
Figure                                      Required            Release 1.3 (release 1.2)
==========================================  ==================  ==========================================
Tile power on the workload at TT            at most 11.5 mW     10.70 mW, S55 (11.92 mW)
Top power on the workload at TT             at most 120.0 mW    112.10 mW, S56 (121.89 mW)
Tile cell area                              at most 3645.8 um2  3,535.5 um2, S55 (3,645.8 um2)
Top's own cell area                         reported            2,096.6 um2 (2,096.6 um2)
Tile sign-off                               SIGNOFF PASS        PASS (28 passed), S55; ``--release`` S57 PASS
Top sign-off                                SIGNOFF PASS        PASS (30 passed), S56; ``--release`` S58 PASS (31 passed)
Tile registers                              reported            2,463 (2,910)
Clock leaves                                reported            74 BUFx4, 2 BUFx8, 1 BUFx6f (93 BUFx8)
Tile clock arrival at its registers, SS     reported            157.9 ps mean (158.9 ps)
Clock-pin slew at TT                        at most 60 ps       52.0 ps (42.4 ps)
Setup at SS, tile and top                   at least 0 ps       +2.9 ps, +17.0 ps (+5.6, +24.5)
Hold at FF, tile and top                    at least 0 ps       +12.0 ps, +7.2 ps (+10.9, +7.2)
Port registers near their mean, top         45.15 ps            11.1 ps (11.1 ps)
Flat timing, tile-to-tile paths             setup and hold met  +254.4 SS, +125.9 FF, F17 (+254.0, +120.4)
Flat timing, all paths, both modes          setup and hold met  +2.9 SS, +7.2 FF, F17 (+5.6, +7.2)
Clock insertion and skew, flat, SS          595 ps, 100 ps      450.1 ps, 56.7 ps, F17 (450.1, 56.3)
Tile utilization                            58%                 53.8%, C15 (55.5%)
Static IR drop, tile and top                0.5% and 2.5%       0.28%, 2.21% (0.39%, 2.21%)
Own checks                                  all pass            all pass, C15
==========================================  ==================  ==========================================

The tile's saving is 1.22 mW on release 1.2 (10.2%) and 2.59 mW on
release 1.1 (19.5%). Its lane logic draws 6.83 mW, its lane registers
1.28 mW and its clock tree 1.03 mW (``runs/reports/lowpower_tile_power.txt``
against ``runs/reports/recovery_tile_power_after.txt``). The top's figure is
eight tiles at their own 10.70 mW, the SRAMs' fixed 22.4 mW and its own
4.1 mW. The first build (E31, S49 and S50: 11.32 mW, 3,663.8 um2, 117.09
mW) missed the tile's area goal by 0.5%; removing the synthesis buffers
between cells met it.

Figures on paths through the SRAMs rest on their typical-only views and are
estimates, and so is the SRAMs' share of the top's power.

Known limitations
-----------------

Those of release 1.2 stand, but for the top's power. The tile keeps only
+2.9 ps of setup at SS, and two of its clock leaves were split by the ECO
after the tree was built, outside the tree builder's balancing. The tile is a new layout and netlist, so its
Liberty arcs moved at every port group (integration notes), its scan chains
are new, and the chip's scan patterns for the tiles must be generated
again. The flavour choice leaves 1,239 SLVT cells in the tile (4.6%), which
repair took where a path needed them.
