Abancay-DPD integration notes
=============================

Abancay-DPD is a hardened block of 551.808 x 122.88 um on ASAP7 that
predistorts one PAM4 lane. You place one copy per lane, with the lane's FEC
encoder and monitor ADC on its west side and the transmitter along its north
edge. The block contains eight copies of the tile ``dpd_tile`` and four kit
SRAMs, and it runs on a 1.107 GHz core clock (``clk``) and a 125 MHz
register-port clock (``reg_clk``). Its ports, registers and resets are
specified in the Abancay-DPD interface specification, and its internal design
in the Abancay-DPD plan. This page gives what you need to place, connect and
time the block in the chip.

The figures below come from the runs named in each table, which are listed in
the Abancay-DPD run table. Release 1.4, the current release, mends the LMS
engine (Abancay-DPD Release 1.4) and lays out both levels again on the
outline of RTL freeze: the tile from release 1.3's sources and tile flow,
the top from the synthesis of the patched sources. Its ports and pin order
are release 1.3's; its DAC pins move west (Outline and pins). It is
signed off by R24, one ``make signoff`` run from a clean checkout, and the
figure tables below come from that run's S72 (tile) and S73 (top), both
SIGNOFF PASS, and its flat timing F19, as their header names them. Release 1.3 is release 1.2 with its tile implemented again for
power (Abancay-DPD Release 1.3), built by the clean rebuild R22 (S65, S66,
F17). Release 1.2 is release 1.1 with less power (Abancay-DPD Release 1.2):
logic cells of the tile take cheaper twins of the same function in place,
and the tile is routed again on its placement; its figures come from its
clean rebuild R21 (S41, S42, F12). R21 rebuilt and signed off releases
1.0 (S37, S39) and 1.1 (S38, S40) too. Release 1.1 adds the DAC polarity
inversion to release 1.0 as an ECO (Abancay-DPD Release 1.1) and was first
built by the clean rebuild R20 (release 1.0: S25 and S26; release 1.1: S27
and S28). Release 1.0 was first built by the clean rebuild R18 (S15, S16,
F5). The tables of views and checks name the
runs that first read each view (S5 and S7); the runs of R18 read the same
kinds of view, rebuilt. The open items are
listed at the end of this page.

Hand-off views
--------------

``make`` builds both levels of release 1.4 and collects their views in
``build/handoff_1_4/``, one folder for each level. Nothing under ``build/`` is committed, so every view
comes from your own build of the commit that you take. A level's views are all
written from its final routed database (``final.odb``), the one that its
sign-off run reads.

.. list-table::
   :header-rows: 1
   :widths: 12 22 26 20 20

   * - View
     - Tile (``dpd_tile/``)
     - Top (``abancay_dpd/``)
     - Written by
     - Read by sign-off
   * - Layout
     - ``dpd_tile.gds``
     - ``abancay_dpd.gds``, tiles merged, SRAM cells empty
     - KLayout, from the final DEF
     - Tile: S5, and S7 as the tile's macro. Top: S7
   * - Abstract
     - ``dpd_tile.lef``
     - ``abancay_dpd.lef``
     - ``write_abstract_lef``
     - Tile: S7. Top: none
   * - Timing
     - ``dpd_tile_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``abancay_dpd_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``write_timing_model``, mode ``func``
     - Tile: S7. Top: none
   * - Netlist
     - ``dpd_tile.v``
     - ``abancay_dpd.v``, tiles and SRAMs as instances
     - ``write_verilog``
     - Each run writes its own from the database
   * - Parasitics
     - ``dpd_tile_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``abancay_dpd_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - OpenRCX
     - Each run extracts its own
   * - Constraints
     - ``dpd_tile_func.sdc``, ``dpd_tile_shift.sdc``
     - ``abancay_dpd_func.sdc``, ``abancay_dpd_shift.sdc``
     - Committed
     - S5 and S7

Each Liberty view and each SPEF is written in an OpenROAD session that loads
only its own corner. With several corners loaded, a timing model gets the slow
corner's clock-to-output at every corner, and extraction annotates no corner at
all. The kit has one set of extraction rules, so the three SPEF files of a level
differ only in their date line. The timing models are read from the
functional constraints without a driving cell on the clock ports, because
``write_timing_model`` would add the driver's delay to every arc. A timing model
leaves out the paths inside the block, and its clock pins carry the block's
minimum and maximum clock tree path.

The setup and hold of each input pin in a timing model are single figures,
taken at the slew that a BUFx4 gives into the pin, and they hold only near that
slew. Each input pin of both levels' Liberty views therefore carries a
``max_transition`` of 100 ps (``flow/common/view_limit.tcl``), so that repair
at the next level up drives every pin within it and a slew check reads it
there. Drive the block's inputs within 100 ps. Without the limit, the top had
driven tile 7's scan inputs at up to 410 ps and its ``scan_en`` at 1.1 ns, and
flat timing, with the cells inside the tile, missed setup by 42.3 ps while the
top's own sign-off passed (F4).

``build/handoff/manifest.toml`` lists every view with its size, its SHA-256, the
build file it was copied from, the stage that wrote it and the database that the
stage read, together with the commit and whether the working tree was clean.
For each sign-off report found under ``build/signoff/`` it also records which
views that run read (by hash), and whether a netlist or SPEF equals the one that
the run wrote for itself. For the databases of S5 and S7, and again for R18
(S15 and S16), every hand-off netlist and SPEF equals the sign-off run's own.

What was checked on each view:

- The GDS of both levels passed the sign-off DRC and LVS checks in S5 and S7,
  and again in S15 and S16, the tile's also merged into the top.
- In the macro check of S7 and of S16, the tile's LEF equalled the one that the top's
  layout was made with, and its Liberty and RTL showed no difference from it.
- ``make handoff`` checks that each level's LEF, three Liberty views and netlist
  have the same signal pins (362 for the tile and 621 for the top), and fails
  if one differs. This is the only check on the top's own LEF and Liberty, which
  no sign-off run reads.

For a flat analysis of the whole block in OpenSTA, read both netlists, link
``abancay_dpd``, read the top's SPEF, and read the tile's SPEF once for each copy
with ``-path u_tile0`` to ``-path u_tile7``. The SRAMs need the kit's Liberty of
``fakeram_256x64``, ``fakeram7_256x32`` and ``fakeram7_64x28``.

The SRAMs are kit macros that come with a LEF and a typical-only Liberty, and
with no layout. The block's GDS holds them as empty cells of those names, so you
must merge your own SRAM layouts in their place. Every figure on a path into or
out of an SRAM, and the SRAMs' share of power and IR drop, is an estimate.

Outline and pins
----------------

The outline is the one fixed at RTL freeze. The top's logic and SRAMs fill the
west 58.344 um above a 5.376 um clock corridor that runs along the whole south
edge. Tile ``k`` stands at x = 63.168 + 61.056k um, y = 5.376 um, in
orientation R0, and is 56.16 x 116.1 um. Releases 1.0 to 1.3 were built on a
wider outline (die 562.752 x 122.88 um, tiles 57.456 um wide at
x = 63.36 + 62.4k um), so a chip floorplan made for them must take the DAC
pins from this release's LEF: they move west by 0.384 to 10.944 um, the most
in tile 7.
The tiles' north edges lie 1.404 um below the block's north edge.

==================  ======  ===========  ====================================================
Edge                Layer   Pins         Ports, north to south or west to east
==================  ======  ===========  ====================================================
West, top region    M6      164          Register port (``reg_clk``, ``reg_rst_n``,
                                         ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``,
                                         ``reg_ack``, ``reg_rdata``), ``sym_valid``,
                                         ``sym_ready``, ``sym_data[95:15]``,
                                         y = 31.3 to 122.3 um
West, top region    M4      39           ``sym_data[14:0]``, ``lb_valid``, ``lb_err``,
                                         ``rst_n``, scan ports 16 to 18,
                                         y = 6.5 to 30.8 um
West, corridor      M4      34           Scan ports 0 to 7, ``clk``, ``scan_en``, scan ports
                                         8 to 15, y = 0.3 to 5.1 um
North               M5      384          ``dac_code[383:0]``, x = 66.24 to 555.1 um
East, south         none    0
==================  ======  ===========  ====================================================

Every pin lies on the 0.192 um grid that the M4 to M7 tracks share. The ports
in front of the SRAMs are on M6, because the SRAMs block M1 to M4. Each
``dac_code`` pin takes the x and the width of the tile pin that drives it, so
the code leaves the tile and the block straight north on M5. Codes ``6k`` to
``6k+5`` (bits ``48k`` to ``48k+47``) sit above tile ``k``.

The block routes signals on M1 to M7 and carries its supply mesh on M8 and M9,
and its abstract blocks M1 to M9 over the whole outline. You cannot route over
the block, and you connect to it only at its pins. Inside the outline, the
channels between the tiles hold no cells, and the corridor holds only clock
buffers, repeaters and their routing.

Clocks
------

``clk`` enters at the west edge and runs as a buffered trunk along the corridor
to a balanced tree below the tiles. The top's own registers and the SRAM clock
pins hang on a branch that is matched to the tiles. ``reg_clk`` clocks only the
register port and is asynchronous to ``clk``. All crossings between the two are
inside the block, and you need no relation between their phases. Outside a
reset, ``clk`` may stop at any time and ``reg_clk`` while no transfer is in
progress. The block keeps its state and goes on when the clock runs again.

The table gives the arrival of each clock in ps, from the block's clock pin,
at the registers at SS and FF. The sign-off runs count a register's arrival as
the mean of its early and late arrival with 5% derates. Flat timing counts the
late arrival of the rising edge at every register of the block, tiles included.
The requirement is at most 595 ps of insertion and 100 ps of skew over all
registers at SS. Every port budget counts from the mean arrival over the top's
own registers, so clock the registers of the FEC encoder and the transmitter
at that mean to balance them with the block.

.. include:: integration_figures.rst
   :start-after: .. clock-arrival-start
   :end-before: .. clock-arrival-end

Port budgets
------------

An input budget is the time after the mean clock arrival over the top's own
registers by which the data must be at the pin. An output budget is the part of the cycle
that the block leaves for the path from its pin to your register. The minimum
delay is 0 ps on every port. Timing assumes a ``BUFx4_ASAP7_75t_L`` driver and
a 5 fF load on each port. The table gives, for each interface, the budget in ps
and the slack in ps that the top's sign-off run left on it with the budget
applied, as the worst over the endpoints whose worst path starts at the
interface's inputs or ends at its outputs.

.. include:: integration_figures.rst
   :start-after: .. port-timing-start
   :end-before: .. port-timing-end

The scan ports carry no data in mode ``func``, where they get a nominal 100 ps
that you need not meet while ``scan_en`` is held at 0. The resets are
asynchronous at the pins and bounded only inside the block.

The constraints count the port delays from the mean clock arrival through the
sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``). Without them, give
each delay a ``-reference_pin`` at a register whose arrival is near that mean.

The sign-off figures of both levels, in ps, are:

.. include:: integration_figures.rst
   :start-after: .. signoff-start
   :end-before: .. signoff-end

Power
-----

The supplies are ``VDD`` and ``VSS`` at 0.7 V. Inside the outline M8 and M9
carry the block's mesh, which lands on M7 straps over the whole die, and the
supply pins are the M9 straps. The abstract also lists the lower supply
shapes as pin geometry, so connect on M9 only.

The block's IR analysis feeds each rail from bumps with 16 um pads on a 40 um
grid, the VSS grid offset from the VDD grid by 20 um in x and y. The first VDD
column stands over the SRAMs (x = 8.36 um), and the VDD rows are at
y = 11.44, 51.44 and 91.44 um. That gives 36 VDD and 33 VSS bumps, each given
to the analysis as points 2 um apart along every M9 strap of its rail under its
pad (672 points per rail). Connect your bumps or your upper grid to the M9
straps at least that densely. The static IR budget inside the block is 3% of
the supply, 0.5% in a tile and 2.5% in the top, and your grid's drop down to the
M9 straps comes on top of it.

Power is that of the bench's sustained workload at TT. Each tile counts at its
own run's figure, and the SRAMs at what the kit's Liberty and the sign-off
configuration state for them (3 mW for each 256-word SRAM and 1 mW for the
64x28), so their share is an estimate.

.. include:: integration_figures.rst
   :start-after: .. power-start
   :end-before: .. power-end

Resets
------

Both resets are active low and asynchronous at the pins. You may assert and
release them at any time, but each pulse must last at least the minimum below.
Both clocks must run while a reset is asserted, because the flops behind the
synchronizers are reset synchronously. At power-up, hold both resets for their
minimum length after both clocks are stable.

===============  ===============================  ===============================================
Reset            Minimum length                   Note
===============  ===============================  ===============================================
``rst_n``        40 ``clk`` cycles (36.1 ns)      Also long enough for the register port to see
                                                  it (4 ``reg_clk`` cycles). ``sym_ready`` rises
                                                  within 16 cycles of the release.
``reg_rst_n``    4 ``reg_clk`` cycles (32 ns)     Resets the register port alone. Repeat a write
                                                  that was in progress.
===============  ===============================  ===============================================

What each reset clears, and how the register port behaves across a reset, is
given in the interface specification, section Resets.

Register port
-------------

The register port is a four-phase request and acknowledge on ``reg_clk``. You
raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, hold
them until ``reg_ack`` is high, read ``reg_rdata`` while ``reg_ack`` is high,
then lower ``reg_req`` and wait for ``reg_ack`` to fall. With both domains out
of reset, ``reg_ack`` rises within 16 ``reg_clk`` cycles (24 when a coefficient
write is held back after a commit). The register map, the commit of a
coefficient set and the LMS engine's controls are given in the interface
specification, sections Register port, Commit and LMS engine. From release 1.1
the map holds POLARITY (0x07F): write 1 and commit if the lane's differential
pair is swapped between the DAC and the modulator (interface specification,
section Polarity). It is 0 after a core reset, so your start-up sequence must
write it before the first commit, together with the coefficients.

You program the loop delay in ``LOOP_DELAY`` (LMS_CFG, bits 13:8) as the
number of ``clk`` cycles from the edge that takes a word to the edge at which
its error pair is sampled on ``lb_err``. It covers the block's 13 cycles and
the transmitter, optical path, ADC and your registers, so the loop outside the
block must not exceed 50 cycles (45.2 ns).

Scan
----

``scan_en`` must be 0 in functional operation. In shift it is 1, every clock
gate passes the clock, and the 19 chains shift at up to 100 MHz on ``clk`` and
``reg_clk``, which must both pulse. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``. The lengths are those of the routed levels, which the scan
shift simulation shifted in runs C4, C6, C11, C15, C16 and C17. Release 1.1 added four
flops to each tile's second chain and one to each of the top's ``clk``
chains. Release 1.2 kept release 1.1's chains, and release 1.3's tile has
447 registers fewer and chains of its own. Release 1.4 stitches both
levels' chains again from their new layouts (C16, C17): the tile's keep release
1.3's lengths in a new order, and the top's ``clk`` chains are new.

============  ===========  ===============================  ===========  ===========  ===========  ===========
Chains        Clock        Flops                            Release 1.4  Release 1.3  Release 1.1  Release 1.0
============  ===========  ===============================  ===========  ===========  ===========  ===========
``2k``        ``clk``      Tile ``k``                       1,231        1,231        1,453        1,453
``2k+1``      ``clk``      Tile ``k``                       1,232        1,232        1,457        1,453
16            ``clk``      The top's ``clk`` flops          1,284        1,287        1,287        1,286
17            ``clk``      The top's ``clk`` flops          1,285        1,287        1,287        1,286
18            ``reg_clk``  The top's ``reg_clk`` flops      106          106          106          106
============  ===========  ===============================  ===========  ===========  ===========  ===========

A full load takes 1,457 shift cycles (14.6 us) in releases 1.1 and 1.2,
1,287 (12.9 us) in release 1.3 and 1,285 (12.85 us) in release 1.4. Shift leaves every register in
an arbitrary state, so assert both resets before functional use.

Known limitations and open items
--------------------------------

``make handoff-adapt``, which ``make`` runs, collects release 1.4's views in
``build/handoff_1_4/``, with the same names and kinds as release 1.0's and a
manifest that names its sign-off runs. Both levels are new layouts and
netlists, so take the views of both levels of release 1.4 together, and never
mix them with views of an earlier release. Both levels' scan chains are
stitched again (Scan), so generate the chip's scan patterns for the block
again from release 1.4's netlists.

The tile's LEF has the narrower outline and the same pins in the same order.
Its Liberty arcs change at every port group, against release 1.3's tile as
rebuilt in R23 (its sign-off figures equal R22's to the digit). At SS the
symbol inputs' setup falls by up to 101.9 ps, the coefficient chain's by up
to 109.0 ps and the scan inputs' by up to 8.0 ps, and the east neighbour
inputs' rises by up to 64.3 ps. The symbol outputs' clock-to-output falls by
up to 53.1 ps and the east neighbour outputs' by up to 19.6 ps; the
coefficient chain's rises by up to 33.7 ps, the west neighbour outputs' by up
to 37.8 ps, the reset chain's by up to 45.2 ps, the scan outputs' by up to
28.1 ps and the DAC codes' by up to 18.1 ps (at FF the DAC codes' falls by
up to 11.3 ps). The top's sign-off (S73) and the flat timing (F19) read
the new views and netlist. ``runs/reports/adapt_tile_views.txt`` gives every
port group at SS and FF. The tile's clock arrives at its registers 159.3 ps after its pin at
SS on average (S72), against 157.9 ps in release 1.3 (S55), and its clock
pin's tree arcs moved by under 8 ps (7.3 ps at SS, 5.0 ps at FF).

Release 1.3's top views are not on the build machine (that top is release
1.0's database with the ECOs of releases 1.1 to 1.3, built at 9a16388), so
the top's arcs were not compared view to view. Under the same budgets, the
slack that the top's sign-off left at each port group moved from S66 to S73
as follows, setup at SS and hold at FF, in ps: symbols in +66.8 and -2.1,
``sym_ready`` +1.3 and -2.7, loopback errors -6.7 and -0.9, DAC codes
+5.4 and -3.8, register port in +11.8 and +0.9, register port out -37.1 and
+2.1, scan in +19.8 and +5.9, scan out -5.9 and -4.7. The mean clock arrival
at the top's own registers is 396.2 ps at SS, against 394.5 ps.

Both levels of releases 1.0 and 1.1 are signed off in the clean rebuild R21
(release 1.0: S37 and S39; release 1.1: S38 and S40), as they were in R20,
and every own check passes on all three releases (C8, C9, C10), flat timing
over all paths in both modes at SS and FF included (F10, F11, F12).

Release 1.3 is signed off at both levels in the clean rebuild R22: the
tile by S55 (SIGNOFF PASS, 10.70 mW, 3,535.5 um2) and its ``--release`` run
S57, the top by S56 (SIGNOFF PASS, 112.10 mW against 120.0 mW) and its
``--release`` run S58 (SIGNOFF PASS, 31 passed). ``make signoff`` in the same build
judged all eight configurations again (S59 to S66) and ran the own checks
of all four releases (C12 to C15).

At commit 9a16388, ``make handoff-lowpower`` collects release 1.3's views in
``build/handoff_1_3/``, with the same names and kinds as release 1.0's and a
manifest that names its sign-off runs. The chip must take the new tile GDS,
LEF, Liberty, netlist and SPEF together with the new top GDS and Liberty,
because the tile is a new layout and netlist. Its outline, pin shapes and
pin order are release 1.2's (``frozen`` in S55), so the LEF abstract is
unchanged in its pins. Its Liberty arcs change at every port group: at SS
the symbol inputs' setup falls by up to 81.6 ps and the coefficient
chain's rises by up to 94.8 ps, the scan inputs' by up to 81.7 ps, and the
symbol outputs' clock-to-output rises by up to 100.1 ps while the DAC
codes' falls by up to 28.0 ps. Every
change stays inside the tile's port budgets, and the top's sign-off and the
flat timing read the new views and netlist. ``runs/reports/lowpower_tile_views.txt``
gives every port group at SS and FF. The tile's clock arrives at its
registers 157.9 ps after its pin at SS on average (S55), against 158.9 ps in
release 1.2 (S41), and its clock pin's tree arcs moved by under 9 ps (6.8 ps
at SS, 8.3 ps at FF), so the top's clock tree is unchanged.

The tile's scan chains are new: 1,231 and 1,232 flops where release 1.2 had
1,453 and 1,457, so the chip's scan patterns for the tiles must be
generated again from the release 1.3 netlist. The top's chains are
unchanged.

Release 1.2 is not signed off at the top. Its tile passes in R21 (S41,
11.92 mW against 12.0 mW, and ``--release`` S44), but the top takes
121.89 mW against 120.0 mW (S42), which ``signoff/pending`` lists with its
cause. Every other check of S42 and every own check (C10) passes.

At commit 9a16388, ``make handoff-polarity`` and ``make handoff-recovery``
collect release 1.1's and release 1.2's views in ``build/handoff_1_1/`` and ``build/handoff_1_2/``,
with the same names and kinds as release 1.0's below and a manifest that
names each release's sign-off runs. Take the views of the release that your
chip uses, and never mix a tile of one release with a top of another. At
later commits the rules of releases 1.0 to 1.3 build on the outline of RTL
freeze, which those releases don't have, so rebuild them at 9a16388 only
(README).

Release 1.2 changes the tile's Liberty views at its ports, because the tile
was routed again. At SS the symbol inputs' setup rises by up to 27.4 ps and
their hold falls by as much, the symbol outputs' clock-to-output rises by up
to 13.3 ps and the DAC codes' by up to 5.3 ps (at FF: 12.6, 11.5 and 4.1 ps).
``scripts/compare_views.py`` gives the change of every port group, and the
run records keep its report. The tile's clock pin and clock tree arcs moved
by under 1.5 ps.

These limits hold for every build:

- The SRAMs have a typical-only Liberty and no layout, so their timing, power
  and IR figures are estimates and their layouts are yours to merge.
- The top's own LEF and Liberty are read by no sign-off run. Only the pin check
  of ``make handoff`` covers them.
- The constraints need the sign-off command's SDC procedures for their port
  delays.
