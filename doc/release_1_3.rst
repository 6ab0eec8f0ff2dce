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

RESULTS

Known limitations
-----------------

Those of release 1.2 stand, but for the top's power.
