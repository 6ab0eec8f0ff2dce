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

## Release 1.0

Release 1.0 is this repository at the commit that adds these records; its RTL,
constraints, flow and sign-off configuration are those of commit ab76617,
which R18 rebuilt from an empty build folder with `make signoff
NUM_THREADS=8`, in one piece, in 1 hour 35 minutes on 15 cores. On R18:

- `signoff run` gives **SIGNOFF PASS** for `dpd_tile` (S15, 28 passed) and
  `abancay_dpd` (S16, 30 passed), with the locked limits compared.
- The `--record` runs (S17, S18) wrote `runs/signoff.csv`, and the release
  runs with the release bars (`--release`, S19 and S20) give SIGNOFF PASS for both levels (S19, S20).
- Every own check passes (C3): flat timing over all paths in both modes at SS
  and FF, clock insertion and skew, tile-to-tile alignment and net length,
  the floorplan targets, scan shift through every chain and the four-state
  reset.

`signoff/pending` holds no open item.

## Targets and results

Figures come from R18 (commit ab76617), judged by the runs named in each row
(records in `runs/index.rst`). Figures that cross an SRAM rest on the SRAMs'
typical-only views and are estimates.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 48 symbols a cycle | 48.0 | S15, S16 (bench `workload`) | met |
| Latency, constant | at most 18 cycles | 13, every word | S15, S16 | met |
| Bit-exact codes against the model | every code | 16 of 16 bench items pass at each level | S15, S16 | met |
| Line and branch coverage | 90% | tile 100% and 100%, top 98.4% and 97.5% | S15, S16 | met, in CI |
| Mutants | 26 of 30, 14 of 20 | tile 30 and 20, top 29 and 18; the 3 top survivors proved unobservable | S15, S16, M3 | met |
| Core clock, setup at SS | 903 ps, 27 ps uncertainty, 5% OCV | tile +10.9 ps, top +23.3 ps | S15, S16 | met |
| Hold at FF (and SS) | 8 ps uncertainty | tile +11.6 ps, top +7.2 ps | S15, S16 | met |
| Port registers near their mean | 45.15 ps (5% of the period) | 11.2 ps | S16 | met |
| Tile-to-tile and feeder-to-tile paths, flat | setup and hold at SS and FF | setup +261.1 ps (SS), hold +121.0 ps (FF) | F5 | met |
| Flat timing over all paths, both modes | setup and hold at SS and FF | setup +10.9 ps (SS), hold +7.2 ps (FF) | F5 | met |
| Clock insertion, flat | at most 595 ps | 436.4 ps (SS) | F5 | met |
| Clock skew, flat | within 100 ps | 42.6 ps (SS), 37.7 ps (FF) | F5 | met |
| SLVT share | at most 25% of cells | top 0.2% (23 of 12,748 cells), tile 0.03% (9 of 27,215) | C3 `check-final` | met |
| Tile utilization | 58% | 57.5% of the core | S15, C3 | met |
| Top utilization | 52% | west region 51.6%, corridor 1.1%, north strip 5.8% | C3 | met |
| Channels | at most 10 um | 4.944 um, east 5.136 um | C3 | met |
| Tile pin pairs aligned | within one track | 1,085 pairs at 0 tracks | C3 `check-alignment` | met |
| Tile-to-tile nets routed under 15 um | every net | longest 4.968 um | C3 `check-alignment` | met |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.41%, top 2.21% | S15, S16 | met |
| DRC, LVS | sign-off | no marker beyond the stock blocks' rules, LVS clean, both levels | S15, S16 | met |
| Scan shift through every chain | every chain | 2 tile chains of 1,453 and 19 top chains, all pass | C3 `scan-shift` | met |
| Four-state reset | no unknown control output | 3 of 3 cases pass | C3 `reset-xcheck` | met |
| Sign-off at both levels from one clean rebuild | SIGNOFF PASS | both PASS on R18, from an empty build folder | S15, S16 | met |

Power on the workload at TT: tile 13.27 mW, top 132.6 mW with the eight tiles
counted at their own run's figure (S15, S16; the SRAM share is an estimate).

Size is judged against the requirements' estimates: synthesis gives 26,798
cells a tile against about 26,000, and 11,180 in the top against about 12,000.
The `cells` figure in the locked limits (52,000 and 24,000) is the ceiling of
the size check, set at twice each estimate because synthesis settings alone
move the count by about half; it is not the planned size.

## Closed and open

Closed: the specification, plan, review table, integration notes, test scripts
and release note (`doc/`); the RTL at `KERNEL_MEMORY` = 5, frozen at commit
ac12566; the reference model, the self-checking bench with coverage and the
mutant proofs in CI; constraints for both levels and modes; the whole flow of
both levels from synthesis to GDS with clock trees, timing ECOs, fill and
hand-off views (GDS, LEF, Liberty at SS, TT and FF with a 100 ps input slew
limit, netlist, SPEF per corner, SDC, and a manifest); the sign-off of both
levels from one clean rebuild; and every own check.

The outline is fixed: the tile is 57.456 x 116.1 um, tiles stand at
x = 63.36 + 62.4k um, and the die is 562.752 x 122.88 um.

Open: no design miss. These weaknesses and limits stand:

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

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests; the bench, coverage and mutants at both levels through `signoff`; the
tile flow through global placement with its constraint checks in both modes;
the floorplan and scan check of the placed tile (and one run of it that must
fail); and the early sign-off runs of the tile on its placed database and of
the top on its synthesized netlist, and the equivalence proofs of the top's
mutant survivors. From a clean clone of commit ab76617 with an empty home and
build folder it passed in 13 minutes 18 seconds on 15 cores, beside a rebuild.

`make` builds both levels to GDS and collects the hand-off views (GDS, LEF,
Liberty per corner, netlists, SPEF and SDC) in `build/handoff/`. `make signoff`
does that from a clean checkout, then runs `signoff` on the tile and the top and
the project's own checks (`make own-checks`), and fails if any of them fails.
From an empty build folder R18 took 1 hour 35 minutes on 15 cores at
`NUM_THREADS=8`, to the end of its own checks.

| Target | What it does |
|---|---|
| `make tile-views`, `make tile-gds` | the tile from synthesis to its routed GDS, ECO included, and its views |
| `make top-gds` | the top from synthesis to its routed GDS, with the tile as a hardened block |
| `make signoff-tile`, `make signoff-top` | `signoff run` of one level, tile first |
| `make own-checks` | floorplan and scan targets on the routed levels, tile-to-tile alignment and net length, flat timing in both modes with clock insertion and skew, scan shift and the four-state reset simulation |
| `make mutant-proofs` | equivalence proofs of the top's three mutant survivors |
| `make function`, `make early` | bench, coverage and mutants, and the early runs, through `signoff` |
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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, plan, review table, integration notes, test scripts |
| `runs/` | run table, records, report excerpts, layout pictures and the sign-off record |
