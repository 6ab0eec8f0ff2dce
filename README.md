# Abancay-DPD

Abancay-DPD is the PAM4 transmit predistorter of one lane of an 800G optical DSP,
built on ASAP7 for a 1.107 GHz core clock (903 ps). Every cycle it accepts 48
Gray-coded symbols, corrects each one with a 7-tap linear term, a second-order
Volterra term over five symbols and a 64-entry pattern table, and drives 48
offset-binary 8-bit DAC codes 13 cycles later. An LMS engine in the top adapts
all 86 coefficients from two loopback error samples per cycle, using four
SRAMs. The block is built as eight identical hardened tiles (`dpd_tile`, six
symbols each) in one row east of the top (`abancay_dpd`), on a die of
562.752 x 122.88 um.

![Placed top: SRAMs and top logic at the west end, eight tiles east of them, DAC port buffers along the north edge](runs/images/top_place.png)

## Release 1.3

Release 1.3 is release 1.2 with its tile implemented again for power, in
`eco/lowpower`. Each lane registers four partial sums after its first stage
where it registered eight, and the 16-bit sum after its second where it
registered two 18-bit rows, which takes 447 registers out of the tile. The
tile is then synthesized, placed, clocked and routed again inside release
1.2's outline, pins and pin order: its clock leaves take the smallest drive
within 70 ps of clock slew at SS, and before detailed routing every logic
cell with setup slack takes its cheaper twin, as release 1.2's swap did. The
top is release 1.2's database with the new tiles in its GDS, views and
parasitics. The analysis, the trials (E18 to E29) and the method are in the
power recovery plan (`doc/power_recovery.rst`), and the release note is
`doc/release_1_3.rst`.

The tile flow also removes the synthesis buffers between cells before
placement, so that timing-driven placement's repair does not buffer the same
nets twice, and its second ECO round splits any clock leaf whose registers
see more than 70 ps of clock slew at SS on the routed wires, followed by a
third round.

Release 1.3's figures come from the clean rebuild R22: a fresh clone under
`/work`, an empty build folder and an empty home, `NUM_THREADS=8`. R22
built the layouts of all four releases from dc5f04e; the clone was then
fast-forwarded to 79eb048 (the clock leaf split, which rebuilt the release
1.3 tile from its second ECO round) and to 93dead3 (run records only), and
the same build was judged: S55 (tile) and S56 (top) with `--record`, the
`--release` runs S57 (tile) and S58 (top), and `make signoff` of all eight
configurations with the own checks of all four releases (S59 to S66, C12
to C15). The commits after 93dead3 change only documents and run records.

| Level | Power at TT, release 1.2 | Release 1.3 | Target | Cell area, 1.2 | 1.3 | Sign-off |
|---|---|---|---|---|---|---|
| Tile | 11.92 mW (S41) | 10.70 mW, -10.2% (S55) | at most 11.5 mW, met | 3,645.8 um2 | 3,535.5 um2 (S55), met | S55 SIGNOFF PASS (28 passed); `--release` S57 PASS |
| Top | 121.89 mW (S42) | 112.10 mW, -8.0% (S56) | at most 120.0 mW, met | 2,096.6 um2 own | 2,096.6 um2 own (S56) | S56 SIGNOFF PASS (30 passed); `--release` S58 PASS (31 passed) |

The top meets its power target: eight tiles at 10.70 mW give 85.6 mW, the
four SRAMs a fixed 22.4 mW and the top's own cells 4.1 mW, 112.10 mW in
all. The tile meets its own 11.5 mW and its area goal, with setup +2.9 ps
and hold +12.0 ps, and its clock reaches its registers 157.9 ps after its
pin at SS against 158.9 ps in release 1.2, so the top's clock tree and
balance are kept (top setup +17.0 ps, hold +7.2 ps).

## Release 1.2

Release 1.2 is release 1.1 with less power: the same function, registers,
ports, pins, outline, floorplan, clock tree, latency and scan chains, with
logic cells of the tile swapped in place for cheaper twins of the same
function (the smaller drive in RVT, else the same drive in RVT). It is an
ECO on the routed release 1.1 databases, in `eco/recovery`: the swap keeps
every cell in its place, gives cells back along any path that needs them,
routes the tile again on its placement and restores what the new wires need.
The top's own cells keep their masters, since their swap saves 0.07 mW
(E13); its GDS, views and parasitics take the release 1.2 tiles. The analysis
and the method are in the power recovery plan (`doc/power_recovery.rst`),
and the release note is `doc/release_1_2.rst`.

Release 1.2's figures come from the clean rebuild R21 of commit 3bdb894:
one `make signoff NUM_THREADS=8` of all three releases from an empty build
folder and an empty home, which took 2 h 56 min and ended with exit 0. It
judged release 1.2 by S41 (tile) and S42 (top), F12 (flat timing) and C10
(own checks), and the `--release` runs S44 (tile) and S45 (top) followed.
Every figure of S41 and S42 equals that of the first build (E16, judged by
S32 and S35 with `--record`). The design files and scripts of 3bdb894 are
those of d77c16a.

| Level | Power at TT, release 1.1 | Release 1.2 | Target | Cell area, 1.1 | 1.2 | Sign-off |
|---|---|---|---|---|---|---|
| Tile | 13.29 mW (S27) | 11.92 mW, -10.3% (S41) | at most 12.0 mW, met | 3,795.0 um2 | 3,645.8 um2 (S41) | S41 SIGNOFF PASS, 29 passed; `--release` S44 PASS |
| Top | 132.8 mW (S28) | 121.89 mW, -8.2% (S42) | at most 120.0 mW, **missed** | 2,096.6 um2 own | 2,096.6 um2 own (S42) | S42 SIGNOFF OPEN (30 passed; power goal open); `--release` S45 FAIL on the power goal alone |

The top counts each tile at the tile's own run's figure, so eight tiles at
11.92 mW give 95.4 mW, the four SRAMs a fixed 22.4 mW and the top's own
cells 4.1 mW. 120.0 mW needs tiles of at most 11.68 mW, and the tile's swap
stops at 11.92 mW where the lanes' paths run out of setup slack (every logic
cell swapped with timing ignored would give 11.30 mW). The miss stands in
`signoff/pending` with its figure and cause, so the top's sign-off is OPEN,
not PASS, and release 1.2 is not signed off at the top. Every other release
1.1 target holds on release 1.2: tile setup +5.6 ps and hold +10.9 ps, flat
timing over all paths +5.6 ps (SS) and +7.2 ps (FF), tile-to-tile hops
+254.0 and +120.4 ps, flat insertion 450.1 ps and skew 56.3 ps (F12), and
every scan chain, reset case and floorplan target (C10).

## Release 1.1

Release 1.1 adds a DAC polarity inversion: the register POLARITY (0x07F) makes
every tile drive the complement of each code (255 - code) from the marked word
of the next commit on, so that a lane whose differential pair is swapped
between the DAC and the modulator is corrected inside the block. It is an ECO
on the routed and signed-off databases of release 1.0. Its sources are those
of commit 5732afe, rebuilt in one piece by R20 (`make signoff`, exit 0), with
SIGNOFF PASS for all four configurations of releases 1.0 and 1.1 (S25 to S28)
and for the `--release` runs of release 1.1 (S29, S30). R21 rebuilt releases
1.0 and 1.1 again beside release 1.2 with the same figures and SIGNOFF PASS
(S37 to S40).

## Releases

| Release | Commit of its sources | Rebuild | Tile sign-off | Top sign-off | Own checks |
|---|---|---|---|---|---|
| 1.3, tile implemented again for power | 79eb048 (rebuilt at 93dead3) | R22 | S55 PASS (28 passed), 10.70 mW, 3,535.5 um2; `make signoff` S65 PASS (29 passed); `--release` S57 PASS | S56 PASS (30 passed), 112.10 mW; `make signoff` S66 PASS (31 passed); `--release` S58 PASS (31 passed) | C15, all pass |
| 1.2, power recovery | d77c16a (rebuilt at 3bdb894) | R21, 2 h 56 min; R22 again (S63, S64, C14: same verdicts and figures) | S41 PASS (29 passed), 11.92 mW; `--release` S44 PASS | S42 OPEN (30 passed), 121.89 mW against 120.0; `--release` S45 FAIL on the power goal alone | C10, all pass |
| 1.1, polarity ECO | 5732afe | R20, 2 h 22 min; R21 and R22 again (S61, S62, C13) | S27 PASS (29 passed), `--release` S29 PASS | S28 PASS (31 passed), `--release` S30 PASS | C6, all pass |
| 1.0 | ab76617 | R18, 1 h 35 min; R21 and R22 again (S52, S53, S59, S60, C12) | S15 PASS (28 passed), `--release` S19 PASS | S16 PASS (30 passed), `--release` S20 PASS | C3, all pass |

Release 1.0's figures stand in the run table (`runs/index.rst`, R18, S15 to
S20, F5, C3) and in its release note (`doc/release.rst`).

## Targets and results

Release 1.3's figures come from the clean rebuild R22 (design files of
79eb048) and the runs named in each row (S55, S56, F17, C15); release 1.2's from the
clean rebuild R21 of commit 3bdb894, release 1.1's from the clean rebuild
R20 of commit 5732afe (R21 repeats them), and release 1.0's from R18 of
ab76617 (records in `runs/index.rst`). The state is release 1.3's. Figures
that cross an SRAM rest on the SRAMs' typical-only views and are estimates.

| Target | Required | Release 1.3 | Run | Release 1.2 (R21) | Release 1.1 (R20) | Release 1.0 (R18) | State |
|---|---|---|---|---|---|---|---|
| Power on the workload at TT, tile | release 1.3: at most 11.5 mW | 10.70 mW | S55 | 11.92 mW (S41) | 13.29 mW | 13.27 mW | met |
| Power on the workload at TT, top | release 1.3: at most 120.0 mW | 112.10 mW (eight tiles at their own figure, SRAMs an estimate) | S56 | 121.89 mW (eight tiles at their own figure, SRAMs an estimate) (S42) | 132.8 mW | 132.6 mW | met |
| Cell area, tile | release 1.3: at most 3,645.8 um2 | 3,535.5 um2 | S55 | 3,645.8 um2 (S41) | 3,795.0 um2 | 3,783.2 um2 | met |
| Cell area, top's own cells | reported | 2,096.6 um2 | S56 | 2,096.6 um2 (S42) | 2,096.6 um2 | 2,093.9 um2 | reported |
| Throughput | 48 symbols a cycle | 48.0 | S55, S56 (bench `workload`) | 48.0 (S41, S42 (bench `workload`)) | 48.0 | 48.0 | met |
| Latency, constant | at most 18 cycles | 13, every word | S55, S56 | 13, every word (S41, S42) | 13 | 13 | met |
| Bit-exact codes against the model, polarity included | every code | every bench item passes at each level | S55, S56 | every bench item passes at each level (S41, S42) | same | same | met |
| Line and branch coverage | 90% | tile 100% and 100%, top 98.5% and 97.6% | S55, S56 | tile 100% and 100%, top 98.5% and 97.6% (S41, S42) | tile 100%, top 98.4% and 97.6% | tile 100%, top 98.4% and 97.5% | met, in CI |
| Mutants | 26 of 30, 14 of 20 | tile 30 and 20, top 29 and 18; the same 3 top survivors | S55, S56 | tile 30 and 20, top 29 and 18; the same 3 top survivors (S41, S42) | tile 30 and 20, top 29 and 18 | same | met |
| Core clock, setup at SS | 903 ps, 27 ps uncertainty, 5% OCV | tile +2.9 ps, top +17.0 ps | S55, S56 | tile +5.6 ps, top +24.5 ps (S41, S42) | +7.7, +24.5 | +10.9, +23.3 | met |
| Hold at FF (and SS) | 8 ps uncertainty | tile +12.0 ps, top +7.2 ps | S55, S56 | tile +10.9 ps, top +7.2 ps (S41, S42) | +11.6, +7.2 | +11.6, +7.2 | met |
| Port registers near their mean | 45.15 ps (5% of the period) | top 11.1 ps, tile 14.5 ps | S56, S55 | top 11.1 ps, tile 17.3 ps (S42, S41) | 11.1 ps | 11.2 ps | met |
| Tile-to-tile and feeder-to-tile paths, flat | setup and hold at SS and FF | setup +254.4 ps (SS), hold +125.9 ps (FF) | F17 | setup +254.0 ps (SS), hold +120.4 ps (FF) (F12) | +261.1, +118.6 | +261.1, +121.0 | met |
| Flat timing over all paths, both modes | setup and hold at SS and FF | setup +2.9 ps (SS), hold +7.2 ps (FF) | F17 | setup +5.6 ps (SS), hold +7.2 ps (FF) (F12) | +7.7, +7.2 | +10.9, +7.2 | met |
| Clock insertion, flat | at most 595 ps | 450.1 ps (SS) | F17 | 450.1 ps (SS) (F12) | 450.1 ps | 436.4 ps | met |
| Clock skew, flat | within 100 ps | 56.7 ps (SS), 41.7 ps (FF) | F17 | 56.3 ps (SS), 45.5 ps (FF) (F12) | 56.3, 45.3 ps | 42.6, 37.7 ps | met |
| SLVT share | at most 25% of cells | top 0.2% (23 of 12,768), tile 4.6% (1,239 of 26,756) | C15 `check-final` | top 0.2% (23 of 12,768), tile 0.04% (10 of 27,291) (C10 `check-final`) | same | 0.2%, 0.03% | all pass |
| Tile utilization | 58% | 53.8% of the core | C15 | 55.5% of the core (S41, C10) | 57.7% | 57.5% | met |
| Top utilization | 52% | west region 51.7%, corridor 1.1%, north strip 5.8% | C15 | west region 51.7%, corridor 1.1%, north strip 5.8% (C10) | same | 51.6% | all pass |
| Channels | at most 10 um | 4.944 um, east 5.136 um | C15 | 4.944 um, east 5.136 um (C10) | same | same | all pass |
| Tile pin pairs aligned | within one track | 1,085 pairs at 0 tracks | C15 `check-alignment` | 1,085 pairs at 0 tracks (C10 `check-alignment`) | same | same | all pass |
| Tile-to-tile nets routed under 15 um | every net | longest 4.968 um | C15 `check-alignment` | longest 4.968 um (C10 `check-alignment`) | same | same | all pass |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.28%, top 2.21% | S55, S56 | tile 0.39%, top 2.21% (S41, S42) | 0.41%, 2.21% | 0.41%, 2.21% | met |
| DRC, LVS | sign-off | no marker beyond the stock blocks' rules, LVS clean, both levels | S55, S56 | no marker beyond the stock blocks' rules, LVS clean, both levels (S41, S42) | same | same | met |
| Scan shift through every chain | every chain at its length | tile chains of 1,231 and 1,232, top chains unchanged, all 19 pass | C15 `scan-shift` | tile chains of 1,453 and 1,457, top chains 16 and 17 of 1,287 and 18 of 106, all 19 pass (C10 `scan-shift`) | same | 1,453 and 1,453; 1,286, 1,286, 106 | all pass |
| Four-state reset | no unknown control output | 3 of 3 cases pass on the release 1.3 RTL | C15 `reset-xcheck` | 3 of 3 cases pass on the patched RTL (C10 `reset-xcheck`) | same | 3 of 3 | all pass |
| Frozen parts | release 1.3: the tile's ports, pins, pin order and outline; the top's netlist, placement, clock tree, base layers and pins | kept: tile S55 and top S56 `frozen`; the top's own cells 0 moved, removed or added | S55, S56 | release 1.2: none moved, removed or added, 18,681 tile cells resized (S41, S42) | release 1.1: 0 moved, 76 and 20 added | n/a | met |
| Sign-off of every level from one clean rebuild | SIGNOFF PASS | R22: tile SIGNOFF PASS (S55, `make signoff` S65, `--release` S57), top SIGNOFF PASS (S56, `make signoff` S66, `--release` S58); releases 1.0 to 1.2 again in R22 (S59 to S64, the same verdicts as R21) | S55 to S66 | R21: tile SIGNOFF PASS (S41, `--release` S44), top SIGNOFF OPEN on its power goal (S42, `--release` S45 FAIL on the power goal alone) | R20 and R21: all four configurations | R18, R21: both | met |

Release 1.1's ECO adds to each tile the function's 62 cells (four scan flip-flops, one
clock gate, the address decode and gate enable in four gates, five NOR2 gates
in front of the new flip-flops and for the complement's enable, and 48 XOR2
gates in front of the output registers), a buffer on each new flip-flop's scan
input (4), and what repair added: eight buffers on the complement's enable,
which fans out to 48 gates, and two hold cells (10). The top gains 16 cells
for the function (two scan flip-flops, a clock gate, the POLARITY address
decode in five gates, the chain entry decode in three, the gate enable, the
master copy's input, the select and the read-back in three gates), two scan
input buffers and two hold cells. The ECO rerouted 165 nets in a tile and 72
in the top and left every other wire in place.

Size is judged against the requirements' estimates: synthesis gives 26,798
cells a tile against about 26,000, and 11,180 in the top against about 12,000.
The `cells` figure in the locked limits (52,000 and 24,000) is the ceiling of
the size check, set at twice each estimate because synthesis settings alone
move the count by about half; it is not the planned size.

## Closed and open

Closed: the specification, plan, review table, integration notes, test scripts
and release notes (`doc/`); the RTL at `KERNEL_MEMORY` = 5, frozen at commit
ac12566; the reference model, the self-checking bench with coverage and the
mutant proofs in CI; constraints for both levels and modes; the whole flow of
both levels from synthesis to GDS with clock trees, timing ECOs, fill and
hand-off views (GDS, LEF, Liberty at SS, TT and FF with a 100 ps input slew
limit, netlist, SPEF per corner, SDC, and a manifest); release 1.1's patch,
ECO scripts and sign-off configurations; the sign-off of every level of both
releases from one clean rebuild; and every own check on both releases.
Release 1.2's power analysis, plan, review rows, swap ECO, sign-off
configurations and record (S32, S35), and its clean rebuild R21 with all
three releases: the six sign-off runs (S37 to S42, every verdict PASS but
the release 1.2 top's OPEN on power), the own checks of every release (C8
to C10), the flat timing (F10 to F12), the hand-offs, and the tile's
`--release` run (S44, SIGNOFF PASS). Release 1.3's analysis and plan with
its review rows (LP-1 to LP-7), lane patch with its bench, coverage and
mutants in CI, tile flow, sign-off configurations, first build (E31) and
recorded sign-off runs (S49, S50), own checks (C11) and hand-off rules;
the area attempt that met its goal (synthesis buffers between cells removed,
E32, E33) with the clock leaf split and third ECO round (E34 to E36); and
the clean rebuild R22 of all four releases, with release 1.3's recorded
runs (S55, S56), `--release` runs (S57, S58), `make signoff` (S59 to S66)
and own checks (C12 to C15).

The outline is fixed: the tile is 57.456 x 116.1 um, tiles stand at
x = 63.36 + 62.4k um, and the die is 562.752 x 122.88 um.

Open:

- Release 1.2's top power is 121.89 mW against its target of 120.0 mW (S42
  in R21, SIGNOFF OPEN, listed in `signoff/pending`). Eight tiles at 11.92 mW, the
  SRAMs' fixed 22.4 mW and the top's own 4.1 mW add up to it; the top needs
  tiles of at most 11.68 mW, which the swap did not reach with three
  give-back methods (E9 to E16), and every logic cell swapped with timing
  ignored would give 11.30 mW. A what-if on S41's session (E17, cells
  replaced in the timer only, not built) puts the last lever at 11.69 mW a
  tile: 89 of 93 clock leaves at BUFx4 within 50 ps of clock-pin slew, and
  the clock gates and trunk in RVT, for 21 to 28 ps later clock arrival in
  the tile. Eight such tiles would give about 120.07 mW, still over the
  target, so it was not built. The top's `--release` run S45 gave SIGNOFF
  FAIL on that goal alone (30 passed), since a release run takes no open
  item.
- R21's clone stood where the locked copies were not at hand, so the lock
  check of its first three sign-off runs (S37 to S39, releases 1.0 and 1.1)
  compared nothing; it was run alone on the same clone afterwards (S43) and
  passed. The other three runs compared the lock.
- R22 is one clean build folder but not one uninterrupted command: its clone
  was fast-forwarded twice during the rebuild (to 79eb048, which changed the
  release 1.3 tile's ECO scripts and rebuilt that tile from its second ECO
  round, and to 93dead3, which changed only run records and the pending
  list), and `make signoff` ran last on the build that the earlier commands
  had made. No stage was copied in from another build. A rebuild of 93dead3
  in one command has not been run; R22's commands took 4 h 26 min
  (18:37 to 23:35 by the clock, with the pauses between phases).
- `make signoff` ends with exit 0 while release 1.2's top is SIGNOFF OPEN,
  because the sign-off command exits 0 on an open item that the pending list
  names; the verdict lines in `build/signoff/*/` say which runs are PASS.
- Release 1.2's tile was routed again as a whole, so its port arcs moved (up
  to 27.4 ps of input setup at SS), its worst setup fell to +5.6 ps and its
  FF hold to +10.9 ps; the top and the flat timing pass on the new views.

These weaknesses and limits stand:

- Release 1.3's tile is a new layout, so its view moved at every port group
  (integration notes). The top's scan input to the far tile missed by
  3.6 ps on the first build (S48) until the tile's scan-input hold cells
  took their LVT twins (E31). On R22's tile the same path, `scan_in[14]` to
  `u_tile7/scan_in[0]` in mode `func`, is the top's worst at +17.0 ps.
- Release 1.3's tile keeps +2.9 ps of setup at SS (S55), less than release
  1.2's +5.6 ps. Its worst path runs from `u_ft.own_q[7]_reg` to
  `g_lane[2].u_lane.partial_q[15]_reg`; the third ECO round repaired with a
  15 ps margin and routing took most of it back.
- Release 1.3's clock tree step sizes the leaves on estimated wires, and two
  leaves broke 70 ps at SS once routed (E33); the ECO splits such leaves,
  so the tile has two leaves that the tree builder did not make and that
  its balancing never saw (clock skew 32.4 ps in the tile, S55).
- Release 1.3's repairs took 1,239 SLVT cells in the tile (4.6%), under the 25%
  limit (C15), and its flavour choice swapped 14,521 cells, fewer than
  release 1.2's 18,681, because the four-sum lane has less setup slack.
- Release 1.3's lane was compared with release 1.1's by the locked bench
  at both levels and, during the plan's review, by a lockstep simulation of
  the two lanes over 200,000 cycles that is not kept in the repository.

- The SRAMs have typical-only views and no layout, so every figure on a path
  through an SRAM is an estimate, and the top's power may count their 10 mW
  twice (Liberty and the limits' macro figure).
- The timing views give each input pin's setup and hold as single figures,
  valid near a BUFx4's slew; the views limit input slew to 100 ps, and only
  flat timing checks the effect of slews up to that limit (F5 passes).
- Mutant 12's proof is in parts, with two steps argued in writing.
- The flat script hides tile registers from `all_registers` while reading the
  SDC, to get the top's port reference.
- The top's own LEF and Liberty are read by no sign-off run; only the pin
  check of `make handoff` covers them.
- The ECO's new clock gates add their own delay: the latest register of the
  flat design arrives 13.7 ps later than in release 1.0 (450.1 ps, the top's
  polarity copy behind its gate), and flat skew rose from 42.6 to 56.3 ps at
  SS, both inside their limits.
- The tile's worst setup path, a lane's last stage into an output register,
  lost 45 ps to the complementing XOR and its wiring and now has +7.7 ps.
- The bench's twelve runs took 31 to 44 s together on this machine under
  load, about the sign-off command's 40 s guide, which it reports as a note.

## Building and testing

The test command is `make -j3 ci`, which `.ci/run` calls. It runs the model's
tests; the bench, coverage and mutants at both levels of releases 1.0, 1.1
and 1.3 through `signoff` (releases 1.1 and 1.3 on their patched copies of
the sources), and the lock and design checks of release 1.2's
configurations, whose design files and bench are release 1.1's; the tile
flow through global placement with its constraint checks in both modes; the
floorplan and scan check of the placed tile (and one run of it that must
fail); the early sign-off runs of the tile on its placed database and of the
top on its synthesized netlist, and of the release 1.1 and 1.3 levels on
their synthesized netlists; and the equivalence proofs of the top's mutant
survivors. From a clean clone of commit 7798450 with an empty home and build
folder it passed in 13 minutes 54 seconds on 15 cores with no other run on
the machine (one run); 0711235 passed in 22 minutes 5 seconds while a tile
ECO and a top sign-off ran beside it, and 93dead3 in 15 minutes 28 seconds
beside the last own checks of R22.

`make` builds both levels of release 1.0 to GDS and collects the hand-off
views (GDS, LEF, Liberty per corner, netlists, SPEF and SDC) in
`build/handoff/`. `make polarity` builds release 1.1 from them: the patched
copy of the sources and its synthesis, and the ECO, GDS and views of each
level. `make recovery` builds release 1.2 from release 1.1's databases: the
tile's swap, routing and restore stages, its GDS and views, and the top's GDS
with the new tiles. `make handoff-polarity` and `make handoff-recovery`
collect release 1.1's and 1.2's views, the same kinds as release 1.0's, with
their manifests in `build/handoff_1_1/` and `build/handoff_1_2/`. `make
lowpower` builds release 1.3: its tile from the sources with both patches,
through its own synthesis, placement, clock tree, flavour choice, routing,
two ECO rounds, GDS and views, and the top's GDS with the new tiles; `make
handoff-lowpower` collects its views in `build/handoff_1_3/`. `make
signoff` does all of that from a clean checkout, runs `signoff` on the
eight configurations (`dpd_tile`, `abancay_dpd`, `dpd_tile_polarity`,
`abancay_dpd_polarity`, `dpd_tile_recovery`, `abancay_dpd_recovery`,
`dpd_tile_lowpower`, `abancay_dpd_lowpower`) and the project's own checks
on all four releases, each as soon as its inputs
exist, and fails if any of them fails (their exit codes are in
`build/status/`). A sign-off verdict of OPEN, whose open item the pending
list names, exits with 0, so read the verdict lines too. R21, the run of all
three releases, took 2 hours 56 minutes on 15 cores at `NUM_THREADS=8`
(R18, release 1.0 alone, 1 hour 35 minutes); times depend on what else the
machine runs. `scripts/clock_whatif.sh` replays a tile sign-off run's TT
session with smaller clock leaves and RVT clock cells (E17).

| Target | What it does |
|---|---|
| `make tile-views`, `make tile-gds` | the tile from synthesis to its routed GDS, ECO included, and its views |
| `make top-gds` | the top from synthesis to its routed GDS, with the tile as a hardened block |
| `make signoff-tile`, `make signoff-top` | `signoff run` of one level, tile first |
| `make polarity-tile`, `make polarity-top` | release 1.1: the ECO of one level on its release 1.0 database, with its GDS, views and timing report |
| `make signoff-tile-polarity`, `make signoff-top-polarity`, `make own-checks-polarity` | the same runs for release 1.1 |
| `make recovery-tile`, `make recovery-top` | release 1.2: the tile's swap ECO on its release 1.1 database with its GDS and views, and the top's GDS with the new tiles |
| `make signoff-tile-recovery`, `make signoff-top-recovery`, `make own-checks-recovery` | the same runs for release 1.2 |
| `make lowpower-tile`, `make lowpower-top` | release 1.3: the tile from its own synthesis to GDS and views, and the top's GDS with the new tiles |
| `make signoff-tile-lowpower`, `make signoff-top-lowpower`, `make own-checks-lowpower` | the same runs for release 1.3 |
| `make power-breakdown`, `make power-breakdown-lowpower` | power by unit, cell and flavour of releases 1.1 and 1.2, and of release 1.3, from their sign-off runs |
| `make own-checks` | floorplan and scan targets on the routed levels, tile-to-tile alignment and net length, flat timing in both modes with clock insertion and skew, scan shift and the four-state reset simulation |
| `make mutant-proofs` | equivalence proofs of the top's three mutant survivors |
| `make function`, `make early` | bench, coverage and mutants, and the early runs, through `signoff` (`function-polarity`, `early-polarity` for release 1.1) |
| `make pictures`, `make top-sources` | the layout pictures, and the bump feed points of the top's IR analysis |

`NUM_THREADS` (8 by default) sets the thread count of every tool run; runs
repeat exactly at a fixed count.

Tools the project needs, as installed on the build machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS is sign-off), OpenROAD and
OpenSTA, Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout with its
Python module, Python 3 with pytest (installed by `.ci/run`), and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME`. `build/` holds every
product and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the clock-gate cell and of `fakeram7_64x28` |
| `tb/`, `tests/` | the bench, the four-state reset bench, the model's tests and the vectors it generates |
| `model/` | the Python reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, pins, grid, placement, clock trees, routing, ECO, fill, GDS and views by level |
| `eco/polarity/` | release 1.1: the patch of the RTL, bench and model, the ECO scripts of both levels, their design files and make rules |
| `eco/recovery/` | release 1.2: the swap, routing, restore and fill scripts of the tile, the picture script and make rules |
| `eco/lowpower/` | release 1.3: the lane patch, the tile's clock tree, flavour choice, repair, second ECO round and fill scripts, design files, make and hand-off rules |
| `scripts/` | the project's own checks, the power breakdown, the integration tables, the clock what-if (E17) and the placed power estimate |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, plan, review table, integration notes, test scripts |
| `runs/` | run table, records, report excerpts, layout pictures and the sign-off record |
