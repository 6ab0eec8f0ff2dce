Abancay-DPD Release 1.0
=======================

Abancay-DPD is the PAM4 transmit predistorter of one 800G lane, built on ASAP7
for a 1.107 GHz core clock as eight hardened tiles (``dpd_tile``) in a row east
of the top (``abancay_dpd``), on a die of 562.752 x 122.88 um. Release 1.0 is
the repository at the commit that records it, whose RTL, constraints, flow and
sign-off configuration equal those of commit ab76617, and the views that a
clean rebuild of that commit produces. Its figures come from the rebuild R18
of ab76617 (Abancay-DPD run table).

Contents
--------

=======================  ============================================================
Item                     Where
=======================  ============================================================
RTL and testbench        ``rtl/``, ``tb/``, with the reference model in ``model/``
Constraints              ``constraints/``, modes ``func`` and ``shift`` for each level
Flow                     ``flow/``, from synthesis to GDS, ECO and views, under make
Sign-off configuration   ``signoff/``, with the locked limits and the open items
Documents                ``doc/``: interface specification, plan, design review,
                         integration notes, test scripts and this note
Run records              ``runs/``: the run table, records and the sign-off figures
Hand-off views           ``build/handoff/``, written by the rebuild and not committed
=======================  ============================================================

For each level the hand-off holds the GDS, the LEF abstract, Liberty at SS, TT
and FF, the final netlist, SPEF at SS, TT and FF, and the SDC of both modes.
``build/handoff/manifest.toml`` gives each file's size and SHA-256, the commit,
and the database and stage that wrote it. The integration notes describe each
view, how it was checked and what the chip must provide.

Rebuilding the release
----------------------

You rebuild the release from a clean checkout of the commit above, with the
tools listed in the README and an empty ``build/`` folder:

1. Run ``make signoff``. It builds both levels from synthesis to GDS, the ECOs
   included, writes the hand-off views, runs the sign-off command on the tile
   and then on the top, runs the project's own checks and writes the manifest.
   It fails if any of them fails.
2. Run ``signoff run signoff/dpd_tile.toml --release``.
3. Run ``signoff run signoff/abancay_dpd.toml --release``. The top's run reads
   the tile's run, so it must come second.
4. Run ``make check-alignment``, which checks that every tile-to-tile pin pair
   is aligned within one track and every such net is routed under 15 um.
5. Run ``make handoff`` once more, so that the manifest also records which
   views the release runs read.

The release bars allow no open item, so each ``--release`` run must end in
SIGNOFF PASS. Compare the SHA-256 of each view with the manifest of the release
to confirm that your rebuild gives the same files.

Results of the rebuild
----------------------

==========================================  ==================  =====================================
Figure                                      Required            Rebuild
==========================================  ==================  =====================================
Commit                                                          ab76617 (rebuild R18)
Tile sign-off, ``--release``                SIGNOFF PASS        SIGNOFF PASS, S19
Top sign-off, ``--release``                 SIGNOFF PASS        SIGNOFF PASS, S20
Setup at SS, tile and top                   at least 0 ps       +10.9 ps, +23.3 ps (S15, S16)
Hold at FF, tile and top                    at least 0 ps       +11.6 ps, +7.2 ps (S15, S16)
Clock insertion over the flat design, SS    at most 595 ps      436.4 ps, F5
Clock skew over the flat design, SS         within 100 ps       42.6 ps (37.7 ps at FF), F5
Flat timing, tile-to-tile paths, SS and FF  setup and hold met  +261.1 ps, +121.0 ps, F5
Flat timing, all paths, both modes          setup and hold met  +10.9 ps (SS), +7.2 ps (FF), F5
Tile pin pairs aligned                      within one track    1,085 pairs at 0 tracks, C3
Longest tile-to-tile net                    under 15 um         4.968 um, C3
Static IR drop, tile and top                0.5% and 2.5%       0.41%, 2.21% (S15, S16)
Power on the workload at TT                                     tile 13.27 mW, top 132.6 mW
Own checks (``make own-checks``)            all pass            all pass, C3
Rebuild time                                                    1 h 35 min, 15 cores, 8 threads
==========================================  ==================  =====================================

Figures on paths through the SRAMs rest on their typical-only views and are
estimates. After the rebuild, refresh the figure tables of the integration
notes with ``make integration-figures``, naming the rebuild's runs.

Known limitations
-----------------

The SRAMs are kit macros with a typical-only Liberty and no layout, so the
chip must merge its own SRAM layouts into the block's GDS. The top's own LEF
and Liberty are read by no sign-off run. The constraints take their port
delays from the sign-off command's SDC procedures. The integration notes list these
and every item that was still open at the rebuild.
