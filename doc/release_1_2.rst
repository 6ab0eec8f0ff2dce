Abancay-DPD Release 1.2
=======================

Release 1.2 is release 1.1 with less power. Its function, registers, ports,
pins, outline, floorplan, clock tree, latency (13 cycles) and throughput (48
symbols a cycle) are those of release 1.1, and so are its RTL, bench and
design files. Only cell masters change: logic cells of both levels take
cheaper twins of the same function, in place.

How the change was made
-----------------------

Release 1.2 is an ECO on the routed, signed-off databases of release 1.1. The
power recovery plan gives the analysis behind it and the method. Its sources
are the release 1.1 sources and ``eco/recovery``:

==========================================  ============================================================
File                                        Contents
==========================================  ============================================================
``eco/recovery/swap.tcl``                   Each master's one cheaper twin, the swap, the give-back
                                            along failing paths, the hold and limit restores
``eco/recovery/route.tcl``                  Timing lines, the whole tile's routing and the incremental
                                            routing of restored cells
``eco/recovery/tile.tcl``                   Swap stage: three passes on release 1.1's ``final.odb``
``eco/recovery/tile_route.tcl``             Route stage: the whole tile routed again, the restores
                                            chosen on the new wires
``eco/recovery/tile_limits.tcl``            The drivers of pins over 300 ps of slew, added to the
                                            restores
``eco/recovery/tile_restore.tcl``           Restore stage: the restores made and their nets routed
``eco/recovery/final.tcl``                  Fill with plain fillers and the final database
``eco/recovery/picture.py``                 The picture of the resized cells
``eco/recovery/recovery.mk``                The make rules, included by the ``Makefile``
``eco/recovery/handoff.mk``                 The release 1.2 hand-off rules
``signoff/*_recovery.toml``                 The sign-off configurations of both levels
``scripts/power_breakdown.py``              Power by unit, cell and flavour from a sign-off run
==========================================  ============================================================

Each configuration includes its level's locked limits unchanged and uses the
release 1.1 design files, so the bench, coverage and mutants are those of
release 1.1. Its ``[frozen]`` table starts from the release 1.1 database
(the tile's ``final.odb``, the top's DEF) and keeps ports, logic or netlist
(only sizes may differ), the clock tree, placement, pins and pin order, and
the tile's outline. Its goals are the power target and no added, removed or
moved cell.

In the tile, every logic cell with at least 15 ps of setup slack at SS
takes its one cheaper twin: the smaller drive in RVT where the kit has one,
else the same drive in RVT, never wider. Cells are then restored along every
path under 10 ps, the launching register first, and hold is restored at
the capturing register; the restored cells are offered again in two more
passes. The tile is then routed again as a whole on
its unchanged placement, the restores that the new wires need are chosen and
made, with the drivers of any pin over 300 ps of slew, and their nets are
routed again. The clock tree, the clock gates, the hold cells and every cell
between a port and its first register keep their masters. The top's own
cells keep theirs too: their RVT twins save 0.07 mW on the workload and cost
1.4 ps of the top's worst hold (E13). The top's database is release 1.1's;
its GDS, views and parasitics take the release 1.2 tiles.

The tile's GDS changes in its base layers (threshold implants and the
resized cells) and in the metal of its signal nets, which were routed again.
The top's GDS changes only in the tiles it holds. The chip must take both new
GDS files and the Liberty views of release 1.2.

Scan chains are unchanged: no register is added, removed or rewired, so the
release 1.1 scan patterns apply.

Rebuilding the release
----------------------

You rebuild the release from a clean checkout with the tools listed in the
README and an empty ``build/`` folder:

1. Run ``make signoff``. It builds releases 1.0 and 1.1 as before, applies
   the recovery to both levels, signs off all six configurations and runs the
   own checks on all three releases. It fails if any of them fails, and
   ``build/status`` holds each one's exit code. The top's SIGNOFF OPEN,
   whose open item ``signoff/pending`` lists, exits with 0 (S42 in R21), so
   read the verdict lines, not only the exit code.
2. Run ``signoff run signoff/dpd_tile_recovery.toml --release --out DIR`` and
   ``signoff run signoff/abancay_dpd_recovery.toml --release --out DIR2``.

``make signoff`` ends with ``make handoff handoff-polarity handoff-recovery``,
which collects release 1.2's views in ``build/handoff_1_2/`` with their
manifest.

Results
-------

The figures come from the clean rebuild R21 of commit 3bdb894 (``make
signoff`` from an empty build folder and an empty home, 2 h 56 min, exit 0),
judged by S41 (tile) and S42 (top), the flat timing F12, the own checks C10
and the ``--release`` runs S44 (tile) and S45 (top). Every figure of S41
and S42 equals that of the first build (E16, judged by S32 and S35 with
``--record``), compared figure by figure.

==========================================  ==================  ==========================================
Figure                                      Required            Release 1.2 (release 1.1)
==========================================  ==================  ==========================================
Tile power on the workload at TT            at most 12.0 mW     11.92 mW, S41 (13.29 mW)
Top power on the workload at TT             at most 120.0 mW    121.89 mW, S42 (132.83 mW): missed
Tile cell area                              reported            3,645.8 um2 (3,795.0 um2)
Top's own cell area                         reported            2,096.6 um2 (2,096.6 um2)
Tile sign-off                               SIGNOFF PASS        SIGNOFF PASS, S41, 29 passed
Top sign-off                                SIGNOFF PASS        SIGNOFF OPEN, S42, power goal open
Tile ``--release``                          SIGNOFF PASS        SIGNOFF PASS, S44, 29 passed
Top ``--release``                           SIGNOFF PASS        SIGNOFF FAIL, S45, power goal only
Cells moved, removed or added               none                none at either level
Tile cells resized                                              18,681 (7,286 in drive, 11,395 in flavour)
Setup at SS, tile and top                   at least 0 ps       +5.6 ps, +24.5 ps (+7.7, +24.5)
Hold at FF, tile and top                    at least 0 ps       +10.9 ps, +7.2 ps (+11.6, +7.2)
Port registers near their mean, top         45.15 ps            11.1 ps (11.1 ps)
Flat timing, tile-to-tile paths             setup and hold met  +254.0 ps SS, +120.4 ps FF, F12
Flat timing, all paths, both modes          setup and hold met  +5.6 ps SS, +7.2 ps FF, F12
Clock insertion and skew, flat, SS          595 ps, 100 ps      450.1 ps, 56.3 ps, F12 (450.1, 56.3)
Tile utilization                            58%                 55.5% (57.7%)
Static IR drop, tile and top                0.5% and 2.5%       0.39%, 2.21% (0.41%, 2.21%)
Own checks                                  all pass            all pass, C10
==========================================  ==================  ==========================================

The tile's saving is 1.37 mW (10.3%), nearly all in the lanes, and its
internal power fell by 1.04 mW, its switching power by 0.31 mW and its
leakage by 0.02 mW. The top saves 10.9 mW (8.2%), eight times the tile's
saving. It misses its target by 1.9 mW: eight tiles at 11.92 mW, the SRAMs'
fixed 22.4 mW and the top's own 4.1 mW. A top of 120.0 mW needs tiles of at
most 11.68 mW, and the swap cannot reach it while the lanes' paths keep
their setup slack (11.30 mW with every logic cell swapped and timing
ignored). The miss stands in ``signoff/pending``.

Figures on paths through the SRAMs rest on their typical-only views and are
estimates, and so is the SRAMs' share of the top's power.

What was tried and did not pay
------------------------------

==============================================  ==============================================
Step                                            Outcome
==============================================  ==============================================
A ladder of three twins a cell (E10, E11)       12.34 to 12.45 mW against 12.03 mW for one twin
The top's own cells in RVT (E13)                -0.07 mW, and 1.4 ps off the top's worst hold
Routing only the resized cells' nets (E14)      the router broke untouched nets and crashed
Smaller clock leaves, then the clock gates and  What-if on S41's TT session (E17), not built:
trunk in RVT (E17)                              11.72 mW with 89 of 93 leaves at BUFx4 within
                                                50 ps of clock-pin slew (all at BUFx4: 63.5 ps,
                                                over the 60 ps limit), 11.69 mW with the gates
                                                and trunk in RVT; the tile's clock arrives 21
                                                to 28 ps later at TT. Eight such tiles give a
                                                top of about 120.07 mW, still over 120.0
==============================================  ==============================================

Known limitations
-----------------

Those of release 1.1 stand. The top misses its power target (pending list),
because the SRAMs' 22.4 mW is fixed and the tile's saving stops where the
lanes' paths run out of setup slack. The tile was routed again as a whole,
so its port arcs moved by up to 27 ps at SS (the tile's views report in the
run records), which the top's sign-off and the flat timing measure.
