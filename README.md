# Abancay-DPD

Abancay-DPD is the PAM4 transmit predistorter of one lane of an 800G optical DSP,
built on ASAP7 for a 1.107 GHz core clock (903 ps). Every cycle it accepts 48
Gray-coded symbols, corrects each one with a 7-tap linear term, a second-order
Volterra term over five symbols and a 64-entry pattern table, and drives 48
offset-binary 8-bit DAC codes 13 cycles later. An LMS engine in the top adapts
all 86 coefficients from two loopback error samples per cycle, using four
SRAMs. The block is built as eight identical hardened tiles (`dpd_tile`, six
symbols each) in one row east of the top (`abancay_dpd`), on a die of
551.808 x 122.88 um, the outline fixed at RTL freeze.

![Placed top: SRAMs and top logic at the west end, eight tiles east of them, DAC port buffers along the north edge](runs/images/top_place.png)

## Release 1.4

Release 1.4 mends two faults of the LMS engine and builds the block on the
outline of RTL freeze again. The RTL stays frozen, so the changes of the RTL,
the reference model and the testbench are a patch (`eco/adapt/adapt.patch`)
that make applies to a copy of the sources after the release 1.1 and 1.3
patches.

- A STATUS read could show `LMS_IDLE` = 1 while `BLOCKS` did not yet count
  the block that had just committed. `BLOCKS` now counts a block at the edge
  at which the engine goes idle.
- With one rounded shift for all 86 entries, no table entry moved at any
  `MU` at which the loop is stable, and each linear tap stopped up to 13 LSB
  short of its target at `MU` = 14. Linear taps now carry the remainder of
  their step into the next block, and table entries take a shift of their
  own, `MU - 11`. The interface specification (LMS engine, Update and
  Choosing MU) gives the rule and the stable range of `MU`.
- The tile is 56.16 x 116.1 um again, tiles stand at x = 63.168 + 61.056k um
  and the die is 551.808 x 122.88 um. Releases 1.0 to 1.3 were built on a
  wider outline (57.456 um tiles, a 562.752 um die), widened after the freeze
  to meet the utilization targets with release 1.0's cells.

The tile is release 1.3's: the patch changes no file of it, so the release
1.3 tile flow builds it from the same sources inside the narrower outline.
The top is laid out by its own flow from the synthesis of the patched
sources. The release note is `doc/release_1_4.rst`.

| Level | Power at TT | Cell area | Setup at SS, hold at FF | Utilization | Sign-off |
|---|---|---|---|---|---|
| Tile | 10.71 mW (S72) | 3,535.7 um2 | +3.5 ps, +12.2 ps | 55.1% of the core (C17) | S72 SIGNOFF PASS (28 passed) |
| Top | 112.17 mW (S73) | 2,104.6 um2 own | +17.8 ps, +5.8 ps | west region 52.0% (3,559 of 6,847 um2) (C17) | S73 SIGNOFF PASS (30 passed) |

Release 1.4 is signed off by R24: one `make signoff NUM_THREADS=8` run of a fresh clone of 0ecad33, with an empty build folder and an empty home, which built both levels from the sources to GDS, ECOs included, ran `signoff` on both and the own checks, collected the hand-off, and exited 0 after 3 h 44 min without a stop: S72 (tile) and S73 (top) SIGNOFF PASS, the own checks C17 and the flat timing F19 all pass. The figures above are R24's. Its layouts equal those of R23r, the earlier clean rebuild, byte for byte (final DEF and Liberty views of both levels), and its figures equal R23r's S69 and S71. The design files are unchanged since 0ecad33. Later commits changed documents and records, and tests: the release 1.4 testbench in its patch now follows a block that leaves several possible sets and gives an `MU` value without a rounding-decided entry more blocks, and CI runs the bench at kernel memories 3 and 4 (`make function-memory`). S72 and S73 ran the bench of 0ecad33. R25, one `make signoff NUM_THREADS=8` run of a fresh clone of 78698f6 with an empty build folder and home, exited 0 after 3 h 57 min: S74 (tile) and S75 (top) SIGNOFF PASS with the new bench, its gate-level runs included, the own checks C18 and flat timing F20 pass, and every figure above equals R24's (run records).

## Releases

| Release | What it is | Built at | Tile sign-off | Top sign-off |
|---|---|---|---|---|
| 1.4 | LMS engine mended, outline of RTL freeze, both levels laid out again | 0ecad33 (R24, one `make signoff` run) | S72 SIGNOFF PASS (28 passed) | S73 SIGNOFF PASS (30 passed) |
| 1.3 | tile implemented again for power | 9a16388 (R22) | S55 PASS, 10.70 mW | S56 PASS, 112.10 mW |
| 1.2 | power recovery by cell swaps | 9a16388 (R21, R22) | S41 PASS, 11.92 mW | S42 OPEN on its 120.0 mW power goal (121.89 mW) |
| 1.1 | DAC polarity inversion, an ECO | 9a16388 (R20 to R22) | S27 PASS | S28 PASS |
| 1.0 | first release | 9a16388 (R18, R21, R22) | S15 PASS | S16 PASS |

`make` and `make signoff` build and judge release 1.4 alone. The make rules,
patches, ECO scripts and sign-off configurations of releases 1.0 to 1.3 stay
in the tree, and they build and sign off those releases at commit 9a16388,
whose README and release notes (`doc/release*.rst`) give their figures. Those
releases are on the wider outline, so their die-area goals stand in
`signoff/pending`, and the sign-off runs listed above predate the locked
die-area limits.

## Targets and results

Release 1.4's figures come from R24, the `make signoff` run of 0ecad33, and the
runs named in each row; release 1.3's from R22 (at 9a16388). Figures that cross an SRAM rest
on the SRAMs' typical-only views and are estimates.

| Target | Required | Release 1.4 | Run | Release 1.3 | State |
|---|---|---|---|---|---|
| Outline | fixed at RTL freeze: die 551.808 x 122.88 um, tile 56.16 x 116.1 um | die 67,806.2 um2, tile 6,520.2 um2 | S72, S73 | 69,151 and 6,670.6 um2 (wider outline) | met (restored) |
| Power on the workload at TT, tile | at most 11.5 mW (release 1.3) | 10.71 mW | S72 | 10.70 mW | met |
| Power on the workload at TT, top | at most 120.0 mW (release 1.3) | 112.17 mW (eight tiles at their own figure, SRAMs an estimate) | S73 | 112.10 mW | met |
| Cell area, tile | at most 3,645.8 um2 (release 1.3) | 3,535.7 um2 | S72 | 3,535.5 um2 | met |
| Throughput, latency | 48 symbols a cycle, constant, at most 18 cycles | 48.0, 13 cycles | S73 (bench `workload`) | same | met |
| Bit-exact codes and LMS updates against the model and the specification | every code and every update | every bench run passes at each level | S72, S73 | same | met |
| LMS engine against the model at kernel memories 3, 4 and 5 | bench at each (design review, DR-4) | all twelve runs pass at each; the LMS window change that only 3 and 4 show fails 6 of 12 at 3 | B8, S75 | at 5 only | met |
| LMS adaptation in closed loop at MU 14 | table within 8 LSB, linear taps within 2 LSB, in 20 blocks | table within 5 LSB, linear taps within 1 LSB (bench `lms`) | S73 | table 64 LSB off (the fault) | met |
| Line and branch coverage | 90% | tile 100% and 100%, top 98.5% and 97.2% | S72, S73 | tile 100%, top 98.5% and 97.6% | met |
| Mutants | 26 of 30, 14 of 20 | tile 30 and 20, top 29 and 18; the same 3 top survivors, each proved harmless on release 1.4's RTL (P2) | S72, S73 | tile 30 and 20, top 29 and 18 | met |
| Core clock, setup at SS | 903 ps, 27 ps uncertainty, 5% OCV | tile +3.5 ps, top +17.8 ps | S72, S73 | +2.9, +17.0 ps | met |
| Hold at FF (and SS) | 8 ps uncertainty | tile +12.2 ps, top +5.8 ps | S72, S73 | +12.0, +7.2 ps | met |
| Port registers near their mean | 45.15 ps (5% of the period) | top 6.6 ps, tile 17.4 ps | S73, S72 | 11.1, 14.5 ps | met |
| Tile-to-tile and feeder-to-tile paths, flat | setup and hold at SS and FF | setup +267.0 ps (SS), hold +112.7 ps (FF) | F19 | +254.4, +125.9 ps | met |
| Flat timing over all paths, both modes | setup and hold at SS and FF | setup +3.5 ps (SS), hold +5.8 ps (FF) | F19 | +2.9, +7.2 ps | met |
| Clock insertion, flat | at most 595 ps | 436.7 ps (SS) | F19 | 450.1 ps | met |
| Clock skew, flat | within 100 ps | 54.8 ps (SS), 40.6 ps (FF) | F19 | 56.7, 41.7 ps | met |
| SLVT share | at most 25% of cells | top 0.2% (25 of 12,879), tile 4.2% (1,131 of 26,756) | C17 | top 0.2%, tile 4.6% | all pass |
| Tile utilization | 58% | 55.1% of the core | C17 | 53.8% of a wider core | all pass |
| Top utilization | 52% | west region 52.0% (51.98%, 3,559 of 6,847 um2) | C17 | 51.7% of a wider region | all pass |
| Channels | at most 10 um | 4.896 um, east 5.088 um | C17 | 4.944, east 5.136 um | all pass |
| Tile pin pairs aligned, tile-to-tile nets | within one track, under 15 um | 1,085 pairs at 0 tracks, longest tile-to-tile net 4.920 um | C17 | 1,085 pairs at 0 tracks, longest 4.968 um | all pass |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.30%, top 2.21% | S72, S73 | 0.28%, 2.21% | met |
| DRC, LVS | sign-off | no marker beyond the stock blocks' rules, LVS clean, both levels | S72, S73 | clean | met |
| Scan shift through every chain | every chain at its length | tile chains of 1,231 and 1,232, top chains of 1,284, 1,285 and 106, all 19 shift | C17 | all 19 pass | all pass |
| Four-state reset | no unknown control output | 3 of 3 cases pass on the release 1.4 RTL | C17 | 3 of 3 | all pass |
| Sign-off of every level from one clean rebuild | SIGNOFF PASS | R24, one `make signoff` run from a clean checkout, exit 0: tile SIGNOFF PASS (S72), top SIGNOFF PASS (S73), own checks all pass (C17) | R24 | R22: PASS at both levels | met |

Size is judged against the requirements' estimates: synthesis gives
25,754 cells a tile against about 26,000, and 11,198 in the top
against about 12,000. The `cells` figure in the locked limits (52,000 and
24,000) is the ceiling of the size check, twice each estimate.

## Closed and open

Closed: the specification, plan, review tables, integration notes, test
scripts and release notes (`doc/`); the RTL at `KERNEL_MEMORY` = 5, frozen at
commit ac12566, and the patches of releases 1.1, 1.3 and 1.4; the reference
model, the self-checking testbench with coverage and mutants in CI, and the
proofs of the top's mutant survivors; constraints for both levels and modes;
the flow of both levels from synthesis to GDS with clock trees, timing ECOs,
fill and hand-off views; releases 1.0 to 1.3 as signed off from R22 at
9a16388; and release 1.4: the two LMS faults mended in its patch, with the specification, model, plan and review table (AD-1 to AD-6); the testbench's new checks, which fail on release 1.3's RTL and pass on release 1.4's; the bench at kernel memories 3 and 4 in CI, with a change to the LMS window that only those memories show, which must fail; the outline of RTL freeze at both levels; and its sign-off by R24, one `make signoff` run from a clean checkout of 0ecad33 that exited 0, with SIGNOFF PASS at both levels (S72, S73), every own check (C17) and the hand-off views in `build/handoff_1_4/`.

Open:

- The top fills 51.98% of its west region (3,559 of 6,847 um2), 1.4 um2 under the 52% target, so any later cell in the top region needs area from elsewhere.
- Releases 1.0 to 1.3, as built at 9a16388, are on the wider outline and miss the locked die-area limits; their rows stand in `signoff/pending`. Release 1.2's top also stays SIGNOFF OPEN on its power (121.89 mW against 120.0 mW), as before.
- Release 1.4 was first built on the wider outline (R23): its tile gave SIGNOFF OPEN on the die area alone (S69w), and its top run was stopped (S70w). That build is not shipped.
- The lockstep comparison of the release 1.1 and 1.3 lanes from release 1.3's review is not kept in the repository.

These weaknesses and limits stand:

- The Volterra terms keep the rounded step, so each stops within about
  3 LSB of its target at `MU` = 14 (design review, AD-1). Carrying their
  remainders too lowered the error of the codes in the model's loop after
  300 blocks, but slowed the table's settling.
- The table shares six directions with `c[-1]`, `c[0]`, `c[1]`, `h[0][0]`,
  `h[0][1]` and `h[1][1]`, so the loop settles on one of many sets with the
  same codes, and with noisy error samples the shared part drifted over a
  million blocks of the model (design review).
- The LMS vector cases are single blocks from reset; the carry across blocks
  is checked by the testbench's own prediction of chained blocks.
- The tile keeps +3.5 ps of setup at SS (S72); its third ECO round repaired -9.8 ps with a 15 ps margin, and routing took most of the margin back.
- The two clock leaves that the tile's ECO splits sit outside the tree
  builder's balancing.
- The SRAMs have typical-only views and no layout, so every figure on a path
  through an SRAM is an estimate, and the top's power may count their 10 mW
  twice (Liberty and the limits' macro figure).
- The timing views give each input pin's setup and hold as single figures,
  valid near a BUFx4's slew; only flat timing checks slews up to the views'
  100 ps limit.
- Mutant 12's proof is in parts, with two steps argued in writing.
- The flat script hides tile registers from `all_registers` while reading the
  SDC, to get the top's port reference.
- Release 1.3's top views are not on the build machine, so the integration
  notes give the change of the top's port slacks from release 1.3 to 1.4 in
  place of a comparison of its Liberty arcs; the tile's arcs are compared.
- The top's own LEF and Liberty are read by no sign-off run; only the pin
  check of the hand-off covers them.
- The testbench's twelve runs took 53 s and 47 s together in R24's sign-off
  runs (S72, S73), and 58 s and 57 s in B9 beside other runs, over the
  sign-off command's 40 s guide, which it reports as a note.
- Release 1.4's bench keeps at most eight possible sets of a block whose
  words do not tell its updates apart, and a set copied from such a block by
  a register write or commit takes the first of them. The frozen bench of
  releases 1.0 to 1.3 still takes the first matching update of such a block;
  it passed at kernel memories 3 and 4 (B7) and at 5 in sign-off.
- CI runs kernel memories 3 and 4 on release 1.4 only, and of the window
  change only the `lms` run; the frozen sources ran in B7 and once through `make
  function-memory-frozen` at 96b4ff7 (12 of 12 at each memory), and all
  twelve runs of the window change once (B8, 6 fail).
- R24's databases were gone from the machine when R25 ran, so R25's
  layouts were compared with R24's by their figures only, not byte for
  byte.

## Building and testing

The test command is `make -j3 ci`, which `.ci/run` calls. It runs the model's
tests (of the frozen model and of release 1.4's), the bench, coverage and
mutants of release 1.4 at both levels through `signoff` on the patched copy
of the sources, release 1.4's bench at kernel memories 3 and 4 with one
change to the LMS window that must fail (`make function-memory`), the equivalence proofs of the top's mutant survivors on that
RTL, the tile flow through global placement with the floorplan and scan
check (and one run of it that must fail), and the early sign-off runs of the
tile on its placed database and of the top on its synthesized netlist. A clean clone of 78698f6, with an empty home and build folder and the tools' variables kept, passed in 13 min 5 s (785 s) beside the first 13 minutes of R25 (one run). Before the kernel-memory runs, a clone of a7be0b7 passed in 648 s with nothing else running. The clones stood where the locked limits are found, and their lock checks passed (none of the 20 locked files missing or changed). Later commits change only documents and records.

`make` builds release 1.4: the patched copy of the sources, the tile through
the release 1.3 tile flow (`eco/lowpower`: synthesis, buffer removal,
placement, clock tree, flavour choice, routing and three ECO rounds), the top
through its own flow with the tile as a hardened block, and the hand-off
views (GDS, LEF, Liberty per corner, netlists, SPEF and SDC) with their
manifest in `build/handoff_1_4/`. `make signoff` does that from a clean
checkout, runs `signoff` on `dpd_tile_adapt` and then `abancay_dpd_adapt`
and the project's own checks, and fails if any of them fails (their exit
codes are in `build/status/`). A verdict of OPEN, whose open item the
pending list names, exits with 0, so read the verdict lines too. R24, the `make signoff` run of release 1.4, took 3 h 44 min on 15 cores at `NUM_THREADS=8` with nothing else but a CI trial beside it: the tile's layout and views 1 h 57 min, the top's 46 min beside the tile's sign-off (20 min), the top's sign-off 44 min (its DRC 43 min), the own checks 18 min, then the hand-off (run records).

| Target | What it does |
|---|---|
| `make adapt-src`, `make adapt-tile`, `make adapt-top` | release 1.4's patched sources, its tile, and its top from synthesis to views |
| `make signoff-tile-adapt`, `make signoff-top-adapt`, `make own-checks-adapt` | `signoff run` of one level, tile first, and the own checks |
| `make function-adapt`, `make early-adapt`, `make check-floorplan-adapt` | bench, coverage and mutants; the early runs; the placed tile's floorplan and scan check |
| `make function-memory`, `make function-memory-frozen` | the top's bench at kernel memories 3 and 4 on release 1.4 (CI, with the window change that must fail) and on the frozen sources |
| `make mutant-proofs` | equivalence proofs of the top's three mutant survivors |
| `make own-checks` | with `OWN_*` set by `own-checks-adapt`: floorplan and scan targets on the routed levels, alignment and net length, flat timing, scan shift and the four-state reset simulation |
| `make handoff-adapt` | the hand-off views and manifest of release 1.4 |

`NUM_THREADS` (8 by default) sets the thread count of every tool run; runs
repeat exactly at a fixed count. `TILE_WIDTH` and `TOP_TILE_ORIGIN_X` set the
outline (56.16 and 63.168 um).

Tools the project needs, as installed on the build machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS is sign-off), OpenROAD and
OpenSTA, Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus
Verilog, KLayout with its Python module, Python 3 with pytest (installed by
`.ci/run`), and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
`build/` holds every product and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, frozen at ac12566 |
| `sim/` | simulation models of the clock-gate cell and of `fakeram7_64x28` |
| `tb/`, `tests/` | the bench, the four-state reset bench, the model's tests, the vectors it generates and the window change of `function-memory` (`tests/cases/`) |
| `model/` | the Python reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, pins, grid, placement, clock trees, routing, ECO, fill, GDS and views by level |
| `eco/adapt/` | release 1.4: the patch of the LMS engine, model and bench, design files, make and hand-off rules |
| `eco/lowpower/` | release 1.3: the lane patch and the tile flow that release 1.4's tile uses |
| `eco/polarity/`, `eco/recovery/` | releases 1.1 and 1.2: the polarity patch, which releases 1.3 and 1.4 build on, and the ECO scripts of both releases |
| `proofs/` | the equivalence proofs of the top's mutant survivors |
| `scripts/` | the project's own checks, the bench at another kernel memory, the power breakdown, the integration tables, the clock what-if and the placed power estimate |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, plan, review tables, integration notes, test scripts, release notes |
| `runs/` | run table, records, report excerpts, layout pictures and the sign-off record |
