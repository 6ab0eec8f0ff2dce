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
