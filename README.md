# Abancay-DPD

Abancay-DPD is the PAM4 transmit predistorter of one lane of an 800G optical DSP,
built on ASAP7 for a 1.107 GHz core clock (903 ps). Every cycle it accepts 48
Gray-coded symbols, corrects each one with a 7-tap linear term, a second-order
Volterra term over five symbols and a 64-entry pattern table, and drives 48
offset-binary 8-bit DAC codes 13 cycles later. An LMS engine in the top adapts
all 86 coefficients from two loopback error samples per cycle, using four
SRAMs. The block is built as eight identical hardened tiles (`dpd_tile`, six
symbols each) in one row east of the top (`abancay_dpd`).

![Placed top: SRAMs and top logic at the west end, eight tiles east of them](runs/images/top_place.png)

The design is **not signed off**. It is placed at both levels with setup met at
SS; the clock trees, routing, GDS and the full sign-off run are the next stage
of work.

## Targets and results

Figures come from a clean rebuild of commit ac12566 by `make ci` (runs R8 and
R9 for placement, M2 for mutants) and from the bench runs B2 and B3, as
recorded in `runs/index.rst`; later commits change only documents. Top-level timing that crosses an SRAM rests on
the SRAMs' typical-only views and is an estimate.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 48 symbols a cycle | 48.0 | R8, `+test=workload` | met on RTL |
| Latency, constant | at most 18 cycles | 13, every word | R8, `+test=workload` | met on RTL |
| Bit-exact codes against the model | every code | 12 of 12 runs pass, `replay` agrees with the Python model; chained LMS blocks at `LOOP_DELAY` 0 fail | R8, B3 | open |
| Mutants | 26 of 30, 14 of 20 | pass at both levels, 29 of 30 and 18 of 20 at the top, 3 survivors not reachable at the ports | M2, R8 | met |
| Core clock, setup at SS | 903 ps | tile +1.0 ps, top +9.5 ps, TNS 0 (placed, ideal clock) | R8, R9 | placed only |
| Hold at FF | 8 ps uncertainty | top -14.6 ps before the tree (SRAM inputs) | R7 | open |
| Clock insertion, skew | at most 595 ps, 100 ps | not built | | open |
| SLVT share | at most 25% of cells | tile 0.0% (1 cell) | R8 | placed only |
| Tile utilization | 58% | 56.1% placed | R8 | placed only |
| Top utilization | 52% | west region 49.5%, corridor 0.4% | R9 | placed only |
| Channels | at most 10 um | 4.824 and 4.896 um, east 5.088 um | R9 | met |
| Tile pin pairs aligned | within one track | 154 pairs at one offset on the 0.192 um grid | R8, `make check-floorplan` | met on pins |
| Tile-to-tile nets routed under 15 um | every net | not routed | | open |
| Static IR drop | 3% (0.5% tile, 2.5% top) | not run | | open |
| DRC, LVS, antennas | sign-off | not run | | open |
| Sign-off at both levels from one rebuild | SIGNOFF PASS | not run | | open |

The design uses `KERNEL_MEMORY` = 5, chosen from the tile's trial synthesis
(21,103 cells at 4, 25,826 at 5, against the planned 26,000). With it the
outline grew: the tile is 56.16 x 116.1 um and the die 551.808 x 122.88 um,
against the plan's 46.44 um and 465.408 um (`runs/index.rst`, R5 to R7).

## Closed and open

Closed: the specification (`doc/interface.rst`), the plan, review table and
integration notes (`doc/`), the full RTL at `KERNEL_MEMORY` = 5, the reference
model, the self-checking bench with its twelve runs, constraints for both
levels and modes, the flow through placement at both levels, and the
floorplan and scan check.

Open:

- Clock trees, hold repair, routing, GDS, parasitics and the full sign-off run
  at both levels, with the flat timing, insertion, scan shift and four-state
  scripts that the plan lists.
- The `broadcast` run with `+min_delay=0`, which chains LMS blocks at
  `LOOP_DELAY` 0, fails at its fourth block; whether the RTL or the run's own
  timing is at fault is open (B3). A single block at `LOOP_DELAY` 0 passes in
  the `lms` run.
- Three mutant survivors at the top that no port can show (M2): the constant a
  squelch word carries in place of `sym_data`, the table-sum SRAM control in the
  update phase, and the engine's write handshake when the coefficient master
  holds a write back.
- Clock insertion to tile 7, whose clock pin is now about 520 um from the west
  edge against the 450 um the 595 ps budget was planned for.
- The locked limits give the planned cells as 52,000 for the tile and 24,000
  for the top, twice the requirements' about 26,000 and 12,000. The sign-off
  size bar therefore follows the locked figures. This stands in
  `signoff/pending` as `lock_planned_cells`.
- The bench's twelve runs take 42 to 49 s in the sign-off tool, over its
  advice of 40 s.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests, the bench and mutants at both levels through `signoff`, the tile flow
through global placement with its constraint checks, the top flow through
placement, the floorplan and scan check (and one run of it that must fail),
and the early sign-off runs of both levels. From a clean checkout it took 17
minutes on 15 cores (R8).

| Target | What it does |
|---|---|
| `make tile-place`, `make tile-views` | tile synthesis to placement, and its LEF and Liberty views (SS, TT, FF) |
| `make top-place`, `make top-sources` | top synthesis to placement, and the bump feed points for IR analysis |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make function` | bench and mutants through `signoff` at both levels |
| `make early` | `signoff run --early` at both levels |

Tools the project needs, as installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator, Python 3 with pytest (installed by `.ci/run`), KLayout, and the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. `build/` holds every
product and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the clock-gate cell and of `fakeram7_64x28` |
| `tb/`, `tests/` | the bench, the model's tests and the vectors it generates |
| `model/` | the Python reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, pins, grid, placement and views by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, plan, review table, integration notes |
| `runs/` | run table, records and layout pictures |
