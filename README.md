# Abancay-DPD

Abancay-DPD is the PAM4 transmit predistorter of one lane of an 800G optical DSP,
built on ASAP7 for a 1.107 GHz core clock (903 ps). Every cycle it accepts 48
Gray-coded symbols, corrects each one with a 7-tap linear term, a second-order
Volterra term over five symbols and a 64-entry pattern table, and drives 48
offset-binary 8-bit DAC codes 13 cycles later. An LMS engine in the top adapts
all 86 coefficients from two loopback error samples per cycle, using four
SRAMs. The block is built as eight identical hardened tiles (`dpd_tile`, six
symbols each) in one row east of the top (`abancay_dpd`), on a die of
562.56 x 122.88 um.

![Routed top: SRAMs and top logic at the west end, eight tiles east of them](runs/images/top_route.png)

The tile is **signed off**: `signoff run signoff/dpd_tile.toml` gives
SIGNOFF PASS in both modes (run S5). The top is **not signed off**. Its run
(S7) passes 27 checks and misses two: `clocks`, where nine input registers sit
63 ps after the port registers' mean at SS against 45 ps, and `electrical`,
where the command cannot see the buffer inside the hardened tile behind each
DAC code port (a `tool:` row). With both listed in `signoff/pending`, those
checks read OPEN (S8). The flat clock skew misses its 100 ps by 3.2 ps. Every
miss stands in `signoff/pending` with its figure.

## Targets and results

Figures come from commit e64d74d, built by `make` and judged by the runs named
in each row (records in `runs/index.rst`). Top-level figures that cross an
SRAM rest on the SRAMs' typical-only views and are estimates.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 48 symbols a cycle | 48.0 | S5, S7 (bench `workload`) | met |
| Latency, constant | at most 18 cycles | 13, every word | S5, S7 | met |
| Bit-exact codes against the model | every code | 12 of 12 runs pass, `replay` agrees with the Python model, chained LMS blocks from `LOOP_DELAY` 0 included | S5, S7, B4 | met |
| Line and branch coverage | 90% | tile 100% and 100%, top 98.4% and 97.5% | S5, S7 | met, in CI |
| Mutants | 26 of 30, 14 of 20 | tile 30 and 20, top 29 and 18 (3 survivors not reachable at the ports) | S5, S7 | met |
| Core clock, setup at SS | 903 ps, 27 ps uncertainty, 5% OCV | tile +11.1 ps, top +27.6 ps | S5, S7 | met |
| Hold at FF (and SS) | 8 ps uncertainty | tile +5.1 ps, top +5.6 ps | S5, S7 | met |
| Tile-to-tile and feeder-to-tile paths, flat | setup and hold at SS and FF | setup +256.6 ps (SS), hold +107.1 ps (FF) on every hop | F2 | met |
| Clock insertion, flat | at most 595 ps | 541.1 ps (SS) | F2 | met |
| Clock skew, flat | within 100 ps | 103.2 ps (SS), 81.9 ps (FF) | F2 | open |
| Port registers near their mean | 45 ps (5% of the period) | 63.4 ps at SS, 9 of 118 registers | S7 | open |
| SLVT share | at most 25% of cells | tile 0.03%, top 0.2% | `check-final` | met |
| Tile utilization | 58% | 57.3% | S5, `check-final` | met |
| Top utilization | 52% | west region 51.8%, corridor 0.7% | `check-final` | met |
| Channels | at most 10 um | 4.824 and 4.944 um, east 5.136 um | `check-final` | met |
| Tile pin pairs aligned | within one track | 1,078 pairs at 0 tracks, and the 7 tie-back pairs side by side on M6 | `check-alignment` | met |
| Tile-to-tile nets routed under 15 um | every net | longest 4.968 um | `check-alignment` | met |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.41%, top 2.21% | S5, S7 | met |
| DRC, LVS | sign-off | no marker beyond the stock blocks' rules, LVS clean, both levels | S5, S7 | met |
| Scan shift through every chain | 19 chains | 2 tile chains of 1,453, 19 top chains, all pass | `scan-shift` | met |
| Four-state reset | no unknown control output | 3 of 3 cases pass | `reset-xcheck` | met |
| Sign-off at both levels from one rebuild | SIGNOFF PASS | tile PASS (S5), top FAIL (S7) | S5, S7 | open |

## Closed and open

Closed: the specification, plan, review table, integration notes and test
scripts (`doc/`); the RTL at `KERNEL_MEMORY` = 5, frozen at commit ac12566 (see
the plan's RTL freeze section: from now an RTL change needs a reason from a
report, a review or a failing test, named in its commit); the reference model
and the self-checking bench with coverage in CI; constraints for both levels
and modes; the whole flow of both levels from synthesis to GDS, with clock
trees, timing ECOs on extracted parasitics, fill and hand-off views; the tile's
sign-off; and the project's own checks.

The outline is fixed: the tile is 57.456 x 116.1 um, tiles stand at
x = 63.36 + 62.4k um, and the die is 562.752 x 122.88 um.

Open (each with its figure in `signoff/pending`):

- The top's sign-off (S7): nine feeder input registers sit 63 ps after the
  port registers' mean at SS, against 45 ps, and the command cannot see the
  buffer behind each DAC code port inside the tile (`tool:`), for which
  `scripts/check_port_buffers.py` stands in and passes.
- Flat clock skew of 103.2 ps against 100 ps at SS, after three placements of
  the top's clock branch; the top's own tree spreads its registers over 87 ps.
- Flat timing over all paths fails on the scan inputs in functional mode
  (-423.2 ps at SS), a path that mode does not use, and by 0.8 ps of hold at
  one symbol input in the flat session. Every tile-to-tile and feeder-to-tile
  path meets setup and hold.
- The locked limits plan 52,000 and 24,000 cells, twice the requirements'
  figures, so the size bar follows the locked numbers (`lock_planned_cells`).
- Three mutant survivors at the top that no port can show (M2), and bench runs
  of 41 to 48 s against the sign-off tool's advice of 40 s.
- The SRAMs have typical-only views, so every figure on a path through an SRAM
  is an estimate.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests; the bench, coverage and mutants at both levels through `signoff`; the
tile flow through global placement with its constraint checks in both modes;
the floorplan and scan check of the placed tile (and one run of it that must
fail); and the early sign-off runs of the tile on its placed database and of
the top on its synthesized netlist. From a clean clone of commit f5b02b5 with an empty home and build folder it took 12 minutes 21 seconds on 15 cores.

`make` builds both levels to GDS and collects the hand-off views (GDS, LEF,
Liberty per corner, netlists, SPEF and SDC) in `build/handoff/`. `make signoff`
does that from a clean checkout, then runs `signoff` on the tile and the top and
the project's own checks (`make own-checks`), and fails if any of them fails.
From the stage times of these runs the whole rebuild should take about two
hours on 15 cores; `make signoff` has not yet been run from a clean checkout in
one piece.

| Target | What it does |
|---|---|
| `make tile-views`, `make tile-gds` | the tile from synthesis to its routed GDS, ECO included, and its views |
| `make top-gds` | the top from synthesis to its routed GDS, with the tile as a hardened block |
| `make signoff-tile`, `make signoff-top` | `signoff run` of one level, tile first |
| `make own-checks` | floorplan and scan targets on the routed levels, tile-to-tile alignment and net length, DAC port buffers, flat timing with clock insertion and skew, scan shift and the four-state reset simulation |
| `make function`, `make early` | bench, coverage and mutants, and the early runs, through `signoff` |
| `make pictures`, `make top-sources` | the routed layout pictures, and the bump feed points of the top's IR analysis |

`NUM_THREADS` (8 by default) sets the thread count of every tool run; runs
repeat exactly at a fixed count.

Tools the project needs, as installed on the build machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS is sign-off), OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its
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
