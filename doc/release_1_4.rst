Abancay-DPD Release 1.4
=======================

Release 1.4 mends two faults of the LMS engine and puts the block on the
outline fixed at RTL freeze. Its datapath, ports, pins, pin order, latency
(13 cycles), throughput (48 symbols a cycle) and polarity are those of
release 1.3, and its tile is release 1.3's tile, built by the same flow in
the narrower outline. The top is laid out again from the synthesis of the
patched sources.

What changed
------------

=============================  ====================================================================
Item                           Release 1.4
=============================  ====================================================================
BLOCKS                         Counts a block at the edge at which the engine goes idle, so a
                               STATUS read that shows ``LMS_IDLE`` = 1 counts the block that has
                               just committed.
Update of the linear taps      ``S >> MU``, with the remainder carried into the next block's sum,
                               cut to the bits below both blocks' ``MU``.
Update of the table entries    ``(S + r) >> (MU - 11)``, 0 when ``MU`` is 11 or less.
Update of the Volterra terms   Unchanged, ``(S + 2^(MU-1)) >> MU``.
Outline                        Tile 56.16 x 116.1 um at x = 63.168 + 61.056k um, die
                               551.808 x 122.88 um, top region 58.344 um wide.
Tile                           Release 1.3's RTL and tile flow, at the narrower width. The tile's
                               ECO rounds route again when the router stops on a pin without
                               access (DRT-1231).
Top                            The top's own flow from synthesis to GDS and views, with the
                               release 1.3 tile as a hardened block.
=============================  ====================================================================

The interface specification (LMS engine) gives the rule and how to choose
``MU``, the plan (LMS engine) the reasons, and the design review's release
1.4 table the faults found in the change and their fixes.

Sources
-------

==========================================  ============================================================
File                                        Contents
==========================================  ============================================================
``eco/adapt/adapt.patch``                   The LMS engine, the reference model and its tests, and the
                                            testbench, applied after the release 1.1 and 1.3 patches
``eco/adapt/adapt.mk``                      The patched copy, the tile (release 1.3's rules) and the
                                            top's flow on the copy
``eco/adapt/handoff.mk``                    The release 1.4 hand-off rules
``eco/adapt/dpd_tile.json``,                The design files, on the copy with all three patches
``eco/adapt/design.json``
``signoff/*_adapt.toml``                    The sign-off configurations of both levels
``flow/common/route_access.tcl``            Detailed routing that rips up and routes again the nets of
                                            a cell whose pin has no access point
==========================================  ============================================================

Make regenerates the LMS vector cases in the patched copy from the patched
model (``build/adapt/src/tests/cases``), and the patched testbench replays
them. Each configuration includes its level's locked limits unchanged and
keeps release 1.3's targets: 11.5 mW and 3,645.8 um2 for the tile, 120.0 mW
for the top. Neither has a ``[frozen]`` table, since both levels are new
layouts.

Testbench
---------

The testbench predicts every LMS block with the new rule, carrying each
linear tap's remainder from the block that ran. Three checks are new:

- ``lms_stop`` aims STATUS reads at the cycles around each block's marked
  word, and requires ``BLOCKS`` to equal the blocks started whenever
  ``LMS_IDLE`` is 1. On the release 1.3 RTL the read three cycles before the
  marked word shows 0x00020005 with three blocks started.
- ``lms`` ends with the closed loop of the interface specification (LMS
  engine, Choosing MU) at ``MU`` = 14 and ``LOOP_DELAY`` = 20: after 20 blocks
  every table entry must be within 8 LSB of its target and every linear tap
  within 2 LSB. On the release 1.3 RTL the table stays 64 LSB off; on release
  1.4 it comes within 5 LSB and the linear taps within 1 LSB.
- ``broadcast`` holds blocks where ``MU`` rises and the cut of the carried
  bits changes the update, and fails if none does.

Two rules keep the prediction exact at every kernel memory from 3 to 5:

- A block whose matching updates give more than one set, because no word
  under it tells them apart (a differing entry may meet only clamped codes),
  keeps each of them, up to eight, with its linear sums. The next block's
  updates are computed from each of them, and the update that explains the
  next block settles the earlier set; a set read back settles it too. A set
  copied from such a block by a register write or commit takes the first of
  them.
- At ``MU`` 1 the table does not round and the linear taps take the floor,
  and every Volterra sum has the parity of the block's error sum, so a block
  often has no entry that the rounding or the carried bits decide.
  ``broadcast`` gives an ``MU`` value that has none after its sweep up to six
  single blocks more, and still fails if none of them has one.

``make function-memory`` (CI) runs the twelve runs at ``M`` = 3 and 4 on a
copy with ``KERNEL_MEMORY`` set in the package and the LMS cases written by
the model at that memory (test scripts, Testbench at kernel memories 3 and
4).

Rebuilding the release
----------------------

You rebuild the release from a clean checkout with the tools listed in the
README and an empty ``build/`` folder:

1. Run ``make signoff``. It builds the patched copy, the tile, the top and
   the hand-off, signs off ``dpd_tile_adapt`` and ``abancay_dpd_adapt``, and
   runs the own checks. It fails if any of them fails, and ``build/status``
   holds each one's exit code.
2. Run ``signoff run signoff/dpd_tile_adapt.toml --release --out DIR`` and
   ``signoff run signoff/abancay_dpd_adapt.toml --release --out DIR2``.

Releases 1.0 to 1.3 are rebuilt at commit 9a16388.

Results
-------

Release 1.4 is signed off by R24, one ``make signoff NUM_THREADS=8`` run of
a clean checkout of 0ecad33 with an empty build folder and home, which built
both levels to GDS, ECOs included, and exited 0 without a stop: S72 (tile)
and S73 (top) SIGNOFF PASS, the own checks C17 and the flat timing F19 all
pass. The figures come from those runs. Its layouts equal those of the
earlier clean rebuild R23r byte for byte, and its figures equal R23r's
(S69, S71, C16, F18). The testbench in the patch changed after R24 (Testbench, above),
and R25, a second such run of a clean checkout of 78698f6, signed it off
again with that bench, gate-level runs included: S74 and S75 SIGNOFF PASS,
C18 and F20 pass, with every figure below equal to R24's.

==========================================  ==================  ==========================================
Figure                                      Required            Release 1.4 (release 1.3)
==========================================  ==================  ==========================================
Die                                         at most 67,807 um2  67,806.2 um2, S73 (69,151 um2)
Tile outline                                at most 6,521 um2   6,520.2 um2, S72 (6,670.6 um2)
Tile power on the workload at TT            at most 11.5 mW     10.71 mW, S72 (10.70 mW)
Top power on the workload at TT             at most 120.0 mW    112.17 mW, S73 (112.10 mW)
Tile cell area                              at most 3645.8 um2  3,535.7 um2, S72 (3,535.5 um2)
Top's own cell area                         reported            2,104.6 um2 (2,096.6 um2)
Tile sign-off                               SIGNOFF PASS        SIGNOFF PASS (28 passed), S72
Top sign-off                                SIGNOFF PASS        SIGNOFF PASS (30 passed), S73
Tile clock arrival at its registers, SS     reported            159.3 ps mean (157.9 ps)
Clock-pin slew at TT, tile                  at most 60 ps       50.4 ps (52.0 ps)
Setup at SS, tile and top                   at least 0 ps       +3.5 ps, +17.8 ps (+2.9, +17.0)
Hold at FF, tile and top                    at least 0 ps       +12.2 ps, +5.8 ps (+12.0, +7.2)
Port registers near their mean, top         45.15 ps            6.6 ps (11.1 ps)
Flat timing, tile-to-tile paths             setup and hold met  setup +267.0 ps (SS), hold +112.7 ps (FF), F19 (+254.4, +125.9)
Flat timing, all paths, both modes          setup and hold met  setup +3.5 ps (SS), hold +5.8 ps (FF), F19 (+2.9, +7.2)
Clock insertion and skew, flat, SS          595 ps, 100 ps      436.7 ps (SS), 54.8 ps (SS), 40.6 ps (FF), F19 (450.1, 56.7)
Tile utilization                            58%                 55.1%, C17 (53.8% of a wider core)
Top utilization                             52%                 52.0% (51.98%), C17 (51.7% of a wider region)
Static IR drop, tile and top                0.5% and 2.5%       0.30%, 2.21% (0.28%, 2.21%)
Closed loop at MU 14, bench ``lms``         8 LSB, 2 LSB        table 5 LSB, linear taps 1 LSB
Own checks                                  all pass            all pass, C17
==========================================  ==================  ==========================================

Figures on paths through the SRAMs rest on their typical-only views and are
estimates, and so is the SRAMs' share of the top's power.

Known limitations
-----------------

The Volterra terms keep the rounded step and stop within about 3 LSB of
their targets at ``MU`` = 14. The table shares six directions with linear and
Volterra entries, so the loop settles on one of many sets with the same
codes. The top is a new layout and netlist, so its scan chains are new and
the chip's scan patterns for the block must be generated again; its Liberty
arcs moved at every port group (integration notes). The top fills 51.98% of its west region, 1.4 um2 under the 52% target. The tile keeps +3.5 ps of setup at SS, and two of its clock leaves were split by the ECO after the tree was built.
