Abancay-DPD Release 1.1
=======================

Release 1.1 adds a DAC polarity inversion to release 1.0. Writing 1 to
POLARITY (0x07F) and committing makes every tile drive ``255 - code`` in place
of each code, from the marked word of that commit on, so that a lane whose
differential pair is swapped between the DAC and the modulator is corrected
inside the block. While the core is in reset every code is still 128. The
interface specification gives the register, the switch on the marked word and
the outcomes where a POLARITY write meets the LMS engine or a commit.

Nothing else changes at the ports: the pins, the pin order, the outline, the
latency (13 cycles), the throughput (48 symbols a cycle), the capture memories
and the LMS engine are those of release 1.0, and the loopback errors stay
referred to the signal after the swap that the polarity corrects.

How the change was made
-----------------------

Release 1.1 is an ECO on the routed, signed-off databases of release 1.0. Its
sources are the release 1.0 sources and ``eco/polarity``:

==========================================  ============================================================
File                                        Contents
==========================================  ============================================================
``eco/polarity/polarity.patch``             Changes to the RTL, the bench and the model, which ``make``
                                            applies to a copy under ``build/polarity/src``
``eco/polarity/tile.tcl``, ``top.tcl``      The ECO of each level on its release 1.0 ``final.odb``
``eco/polarity/edit.tcl``, ``repair.tcl``,  Shared edit, repair, routing and fill steps, the final
``final.tcl``, ``report.tcl``               database, and the timing report before and after
``eco/polarity/polarity.mk``                The make rules, included by the ``Makefile``
``eco/polarity/handoff.mk``                 The release 1.1 hand-off rules
``eco/polarity/*.json``                     The design files of the changed levels, which name the
                                            patched copy
``signoff/*_polarity.toml``                 The sign-off configurations of the changed levels
==========================================  ============================================================

Each configuration includes its level's locked limits unchanged, and has a
``[frozen]`` table whose ``start`` is the release 1.0 database and whose
``keep`` list is ports, placement, pins, pin order and outline. Its own goals
allow no moved and no removed cell, and no more added cells than the ECO
needs: 76 in a tile and 20 in the top, as the README counts them. The ECO
scripts place the new cells in free sites with every release 1.0 cell locked,
repair only new cells and nets, and route again only the nets whose pins
changed. Release 1.0 holds no spare cells, so the change takes new base
layers at both levels: the GDS of each level changes in its base layers and in
the metal of the rerouted nets, and the chip must take both new GDS files.

Registers and scan
------------------

Each tile gains four scan flip-flops (the shadow and active polarity and its
two pipeline stages) and one clock gate. The top gains two scan flip-flops
(the POLARITY decode and the master copy) and one clock gate. The new
flip-flops join the existing chains, which changes their lengths:

======================  =============  =============
Chain                   Release 1.0    Release 1.1
======================  =============  =============
Tile chain 0            1,453          1,453
Tile chain 1            1,453          1,457
Top chains 16 and 17    1,286 each     1,287 each
Top chain 18            106            106
======================  =============  =============

So each scan chain ``2k+1`` of the block, through tile ``k``, is four flops
longer, and the chip's scan patterns must be generated again from the
release 1.1 netlists.

Rebuilding the release
----------------------

You rebuild the release from a clean checkout of the commit below, with the
tools listed in the README and an empty ``build/`` folder:

1. Run ``make signoff``. It builds release 1.0 as before, signs it off, applies
   the ECO to both levels, signs off ``dpd_tile_polarity`` and
   ``abancay_dpd_polarity``, and runs the own checks on both releases. It fails
   if any of them fails, and ``build/status`` holds each one's exit code.
2. Run ``signoff run signoff/dpd_tile_polarity.toml --release --out DIR`` and
   ``signoff run signoff/abancay_dpd_polarity.toml --release --out DIR2``. The
   top's run reads the tile's run of step 1 under ``build/signoff``.

The release bars allow no open item, so each ``--release`` run must end in
SIGNOFF PASS. ``make signoff`` ends with ``make handoff handoff-polarity``,
which collects release 1.1's views (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF per corner and SDC of each level) in ``build/handoff_1_1/`` with
a manifest of their sizes, SHA-256 and the sign-off runs that read them.

Results of the rebuild
----------------------

==========================================  ==================  =====================================
Figure                                      Required            Rebuild
==========================================  ==================  =====================================
Commit                                                          5732afe (rebuild R20)
Release 1.0 sign-off, tile and top          SIGNOFF PASS        SIGNOFF PASS, S25 and S26
Tile sign-off, ``--release``                SIGNOFF PASS        SIGNOFF PASS, S29 (S27 in the rebuild)
Top sign-off, ``--release``                 SIGNOFF PASS        SIGNOFF PASS, S30 (S28 in the rebuild)
Release 1.0 cells moved or removed          none                none, both levels (S27, S28)
Cells added                                 76 tile, 20 top     76, 20
Nets rerouted                                                   165 tile, 72 top
Setup at SS, tile and top                   at least 0 ps       +7.7 ps, +24.5 ps (S27, S28)
Hold at FF, tile and top                    at least 0 ps       +11.6 ps, +7.2 ps (S27, S28)
Clock insertion over the flat design, SS    at most 595 ps      450.1 ps, F8
Clock skew over the flat design, SS         within 100 ps       56.3 ps (45.3 ps at FF), F8
Flat timing, tile-to-tile paths, SS and FF  setup and hold met  +261.1 ps, +118.6 ps, F8
Flat timing, all paths, both modes          setup and hold met  +7.7 ps (SS), +7.2 ps (FF), F8
Static IR drop, tile and top                0.5% and 2.5%       0.41%, 2.21% (S27, S28)
Power on the workload at TT                                     tile 13.29 mW, top 132.8 mW
Own checks, both releases                   all pass            all pass, C5 and C6
Rebuild time                                                    2 h 22 min, 15 cores, 8 threads
==========================================  ==================  =====================================

The rebuild's time is one run's, on a machine that also ran the tile's
release run for its last nine minutes.

Figures on paths through the SRAMs rest on their typical-only views and are
estimates.

Known limitations
-----------------

Those of release 1.0 stand (README, Closed and open). The new clock gates add
their own delay, so the latest register of the flat design arrives 13.7 ps
later than in release 1.0 and the flat skew is 56.3 ps, both inside their
limits. The tile's worst setup path, a lane's last stage, now has +7.7 ps.
