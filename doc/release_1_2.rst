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
``eco/recovery/swap.tcl``                   The ladder of cheaper twins, the swap and the give-back
                                            along failing paths, the hold and limit repairs
``eco/recovery/route.tcl``                  Timing lines and the incremental routing of resized cells
``eco/recovery/tile.tcl``, ``top.tcl``      The ECO of each level on its release 1.1 ``final.odb``
``eco/recovery/final.tcl``                  Fill with plain fillers and the final database
``eco/recovery/picture.py``                 The pictures of the swapped cells
``eco/recovery/recovery.mk``                The make rules, included by the ``Makefile``
``eco/recovery/handoff.mk``                 The release 1.2 hand-off rules
``signoff/*_recovery.toml``                 The sign-off configurations of both levels
``scripts/power_breakdown.py``              Power by unit, cell and flavour from a sign-off run
==========================================  ============================================================

Each configuration includes its level's locked limits unchanged and uses the
release 1.1 design files, so the bench, coverage and mutants are those of
release 1.1. Its ``[frozen]`` table starts from the release 1.1 database and
keeps ports, logic (only sizes may differ), the clock tree, placement, pins,
pin order and outline. Its goals are the power target and no added, removed
or moved cell.

In the tile, every logic cell with at least 15 ps of setup slack at SS first
takes its cheapest twin, and cells then step back up along every path under
10 ps. A cell whose drive changed has its nets routed again, and the routed
tile is timed again on its new extraction. The top's own cells take RVT
twins of the same drive only, so no wire of the top changes. The clock tree,
the clock gates, the hold cells and every cell between a port or a macro pin
and its first register keep their masters at both levels.

The GDS of each level changes in its base layers (threshold implants and the
resized cells), and the tile's GDS also in the metal of its rerouted nets.
The chip must take both new GDS files, and the tile's Liberty views of
release 1.2.

Scan chains are unchanged: no register is added, removed or rewired, so the
release 1.1 scan patterns apply.

Rebuilding the release
----------------------

You rebuild the release from a clean checkout with the tools listed in the
README and an empty ``build/`` folder:

1. Run ``make signoff``. It builds releases 1.0 and 1.1 as before, applies
   the recovery to both levels, signs off all six configurations and runs the
   own checks on all three releases. It fails if any of them fails, and
   ``build/status`` holds each one's exit code.
2. Run ``signoff run signoff/dpd_tile_recovery.toml --release --out DIR`` and
   ``signoff run signoff/abancay_dpd_recovery.toml --release --out DIR2``.

``make signoff`` ends with ``make handoff handoff-polarity handoff-recovery``,
which collects release 1.2's views in ``build/handoff_1_2/`` with their
manifest.

Results
-------

The figures come from release 1.2's first build (E16) of commit d77c16a,
on the build of R20, judged with ``--record``. The clean rebuild that decides
the release has not been run yet.

==========================================  ==================  ==========================================
Figure                                      Required            Release 1.2 (release 1.1)
==========================================  ==================  ==========================================
Tile power on the workload at TT            at most 12.0 mW     11.92 mW, S32 (13.29 mW)
Top power on the workload at TT             at most 120.0 mW    121.89 mW, S35 (132.83 mW): missed
Tile cell area                              reported            3,645.8 um2 (3,795.0 um2)
Top's own cell area                         reported            2,096.6 um2 (2,096.6 um2)
Tile sign-off                               SIGNOFF PASS        SIGNOFF PASS, S32, 28 passed
Top sign-off                                SIGNOFF PASS        SIGNOFF OPEN, S35, power goal open
Cells moved, removed or added               none                none at either level
Tile cells resized                                              18,681 (7,286 in drive, 11,395 in flavour)
Setup at SS, tile and top                   at least 0 ps       +5.6 ps, +24.5 ps (+7.7, +24.5)
Hold at FF, tile and top                    at least 0 ps       +10.9 ps, +7.2 ps (+11.6, +7.2)
Port registers near their mean, top         45.15 ps            11.1 ps (11.1 ps)
Flat timing, tile-to-tile paths             setup and hold met  +254.0 ps SS, +120.4 ps FF, F9
Flat timing, all paths, both modes          setup and hold met  +5.6 ps SS, +7.2 ps FF, F9
Clock insertion and skew, flat, SS          595 ps, 100 ps      450.1 ps, 56.3 ps, F9 (450.1, 56.3)
Tile utilization                            58%                 55.5% (57.7%)
Static IR drop, tile and top                0.5% and 2.5%       0.39%, 2.21% (0.41%, 2.21%)
Own checks                                  all pass            all pass, C7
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
The clock leaves, gates and trunk in RVT        -0.06 mW estimated, not tried on the layout
Smaller clock leaves (BUFx4 for BUFx8)          -0.17 mW estimated, not tried: insertion and
                                                skew would move
==============================================  ==============================================

Known limitations
-----------------

Those of release 1.1 stand. The top misses its power target (pending list),
because the SRAMs' 22.4 mW is fixed and the tile's saving stops where the
lanes' paths run out of setup slack. The tile was routed again as a whole,
so its port arcs moved by up to 27 ps at SS (the tile's views report in the
run records), which the top's sign-off and the flat timing measure.
