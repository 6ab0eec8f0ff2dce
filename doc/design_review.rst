Abancay-DPD design review
=========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Every fault below has its failing case, its
severity, the fix now in the plan and in the Abancay-DPD interface
specification, and the test or check that covers it. Rows DR-1 to DR-10 come
from the review of the plan. Rows SR-1 to SR-4 are a second set of cases and
their fixes.

Bench runs are named by their plusarg (``+test=...``). The twelve runs of the
committed bench pass under Verilator and in the sign-off's design and bench
checks at both levels, at the chosen ``M`` = 5. The scoreboard compares every
code of every run with the model, so codes 45 to 47 are checked across word
boundaries in each run. ``M`` = 3 and ``M`` = 4 have been run only in the tile
author's own self-check, which is not part of the committed bench. Results are kept in the README and under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Both coefficient banks are clock gated by their write select and the
       commit, so the synchronous reset never reaches them. After power-up the
       active bank stays unknown and every code is X until the first commit. A
       core reset in mid-traffic leaves the old set active.
     - critical
     - Every clock gate's enable includes its group's synchronous reset.
     - ``core_reset``, codes and registers after a core reset in mid-traffic.
       Four-state reset simulation (``reset-xcheck``, three cases pass, and
       an RTL copy without this reset fails).
   * - DR-2
     - Tiles 3 and 4 split at the root of the clock tree, with about 200 ps of
       unshared clock path at FF. Derate, hold uncertainty and the arrival
       window need 51 to 60 ps of hold margin against the 30 ps first planned.
       The feeder's paths to tile 0 need about 83 ps, because their branch
       leaves the trunk at the west edge.
     - critical
     - Tile west and east inputs carry 60 ps of hold margin at FF (input
       minimum -60 ps), built inside the tile and checked at SS too. The feeder's
       outputs get their own hold delay. The top's branch is matched at SS and FF.
     - Flat timing at SS and FF on every tile-to-tile and feeder-to-tile path
       (run F2: hold +107.1 ps at FF, setup +256.6 ps at SS on every hop).
   * - DR-3
     - Tile 7 ended 0.02 um inside the die's east edge. Its tail outputs must be
       tied to its own ``east_next_in``, but the tile blocks M1 to M6 over its
       pins, so the nets cannot be routed and codes 45 to 47 use wrong next
       symbols.
     - major
     - A 5.136 um channel east of tile 7. The tail bits and ``east_next_in`` are
       on M6, next to each other.
     - Every bench run checks codes 45 to 47 across word boundaries.
       ``check-floorplan`` checks the pin layers. ``check-alignment`` finds the
       seven tie-back nets routed, the longest 0.576 um.
   * - DR-4
     - At ``M`` = 5 the entries ``h[i][4]`` need ``x[n-4]``, but the LMS window
       started at ``x[n-3]``, so five of fifteen Volterra entries never adapted.
     - major
     - The window runs from ``x[n-max(3,M-1)]`` to ``x[n+3]``.
     - ``lms`` and ``replay`` against the model at the chosen ``M`` = 5, which
       uses ``x[n-4]``. ``make function-memory`` (CI) runs release 1.4's
       twelve bench runs at ``M`` = 3 and 4 against the model at that
       memory, and requires ``lms`` at ``M`` = 3 to fail when the window
       keeps two past symbols in place of three.
   * - DR-5
     - The 64x28 SRAM has no reset, and the table sums were cleared only after
       an update. The first block after power-up, after a reset in mid-walk or
       after scan shift adds its errors to stale contents and drives table
       entries toward saturation.
     - major
     - The 64 sums are cleared during each block's capture, while that SRAM is
       idle.
     - ``walk_reset``, a full block after a core reset in mid-walk, read back
       against the model.
   * - DR-6
     - The previous-symbol bundle carried symbols only. After a squelch word,
       tile 0 took level -3 for ``x[n-1]`` to ``x[n-3]`` of the next word where the
       model takes 0, so codes 0 to 2 differed after every gap. The capture
       stored squelch words as data.
     - major
     - The word valid bit travels with the boundary symbols and the tail. The
       error SRAM keeps ``sym_valid`` and ``lb_valid``, and the walk skips
       invalid samples.
     - ``squelch``, gaps of one to three words. ``lms``, blocks with gaps.
   * - DR-7
     - Software clears ``LMS_ENABLE`` during a walk, writes ``c[0]`` = 100 and
       commits. The engine finishes the walk, overwrites ``c[0]`` with an update
       from errors measured with the old set and commits without a flag.
     - major
     - The engine is busy from the start of a block until it has committed.
       COEF writes while it is busy are acknowledged, dropped and set
       ``DROPPED``. ``LMS_IDLE`` shows when it is idle.
     - ``lms_stop``, ``LMS_ENABLE`` cleared in mid-walk, then a write to
       ``c[0]`` and a commit.
   * - DR-8
     - The four SRAMs draw 10 mW in about 5,900 um\ :sup:`2`
       (1.7 W/mm\ :sup:`2`). They alone take about 1.8% of drop at a 40 um bump
       pitch, which left little of the top's first 2.0% for its logic.
     - major
     - The 3% budget is split as 0.5% in the tile and 2.5% in the top. Bumps
       are 16 um pads on a 40 um grid for each rail, VSS offset by 20 um in x
       and y, with the first column over the SRAMs. Each bump is given as
       points along the M9 straps under its pad.
     - Sign-off ``ir`` at both levels: 0.41% in the tile (S5) and 2.21% in the
       top (S7). ``make top-sources`` writes the bump feed points.
   * - DR-9
     - At 0.12 um\ :sup:`2` a cell, 26,000 cells fill 59.2% of a 45.36 x 116.1
       um tile before hold buffers and scan growth, and ``M`` = 5 needs about
       65%.
     - major
     - The tile width is derived from the placed area of the chosen ``M``, with
       room for the tree and hold buffers under 58%. At ``M`` = 5 the tile is
       57.456 um wide.
     - ``check-floorplan``, placed utilization of the tile and the top region.
       Routed: 57.3% in the tile and 51.8% in the west region (``check-final``).
   * - DR-10
     - Tiles at y = 5.4 um sat half an M4 track off the top's grid, and origins
       at 55 + 50.36k missed the M5 grid on six tiles, so every channel net and
       DAC stub had to jog.
     - minor
     - Tile origins and pitch lie on the 0.192 um grid of M4 to M7 (y = 5.376 um,
       x = 63.36 + 62.4k).
     - ``check-floorplan``, origins, pitch and pin pairs on the grid. Routed
       nets under 15 um (``check-alignment``: at most 4.968 um).
   * - SR-1
     - The plan did not say which symbols the two error samples belong to, so
       the model and the engine could pair an error with different windows.
     - major
     - Sample 0 is symbol 12 and sample 1 is symbol 36 of their word. Their
       windows (``x[n-4]`` to ``x[n+3]`` at most) stay inside the word, so no
       window leaves the capture.
     - ``lms`` and ``replay`` against the model.
   * - SR-2
     - With the input squelched and ``lb_valid`` = 1, a constant error drove
       table entry 0 to saturation.
     - major
     - Every sample of a squelched word is skipped. The window lies inside its
       word, so no counted sample touches a squelched symbol.
     - ``lms``, blocks with gaps in the traffic.
   * - SR-3
     - A register-port COMMIT during the engine's broadcast activated a set that
       was only partly updated.
     - critical
     - COMMIT while the engine is busy is acknowledged, dropped and sets
       ``DROPPED``.
     - ``broadcast``, COMMIT writes aimed at the cycles of the broadcast.
   * - SR-4
     - A core reset alone let the register port acknowledge an access that the
       reset had wiped.
     - major
     - ``rst_n`` is synchronized into ``reg_clk``. The port waits three
       ``reg_clk`` cycles after sampling the core's answer and repeats the access
       if a core reset appeared. The minimum ``rst_n`` is 40 ``clk`` cycles, more
       than 4 ``reg_clk`` cycles.
     - ``reset_sweep``, a core reset starting at 24 offsets across a register
       transfer.

Release 1.1: DAC polarity inversion
-----------------------------------

The plan of the polarity inversion, a functional ECO on the release 1.0
layout, was reviewed by reading it against the requirements, the interface
specification and the RTL as built. Four faults were found and fixed in the
plan before work began.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - The active polarity bit loads with the coefficient bank at edge 10,
       three edges before the output registers. Fed straight to the
       complementing gates, it complemented the two words before the marked
       word in every tile.
     - critical
     - The bit travels with the word through the lane's two compute stages,
       registered beside their valid bits, so the marked word is the first one
       switched.
     - ``workload``: a commit that makes the polarity active under load, with
       the two words before the marked one, the marked word and the next one
       checked in all eight tiles.
   * - ECO-2
     - The synchronous reset to 128 is logic in the output register's input
       cone. With the complement after it and the bit still 1 on the first
       reset edge, the register loaded 127.
     - major
     - The output register loads its old input XOR (bit and not reset), so every
       code is 128 in reset whatever the bit held.
     - ``core_reset``: core resets while the polarity is 1, every code checked
       into and out of reset. The four-state reset simulation on the patched
       RTL.
   * - ECO-3
     - Made entry 86 of the coefficient set, the bit was adapted by the LMS
       engine like a table entry (its pattern index wraps to 0), rewritten in
       each block, and PARAM changed.
     - major
     - The bit is the register POLARITY (0x07F), outside the set. It is sent at
       chain entry 127, ``COEF_ENTRIES`` and PARAM stay at 86, and the engine
       never reads or writes it. A POLARITY write that meets a busy engine is
       dropped and flagged like a COEF write.
     - ``lms``: adaptation with the polarity active. ``lms_stop``: a POLARITY
       write while the engine is busy. ``registers``: read-back, PARAM, and
       writes to 0x156 to 0x17F (entries 86 to 127) with a commit, which change
       nothing.
   * - ECO-4
     - The new sign-off configurations had no row in the run record, so their
       ``record`` check failed on the first clean rebuild, and the top's
       ``levels`` check failed with the tile's.
     - major
     - The changed levels are recorded from a first build, and the record is
       committed before the clean rebuild that decides the release.
     - The clean rebuild's sign-off of both changed configurations.

Release 1.2: power recovery
---------------------------

The power recovery plan, an ECO on the release 1.1 layout, was reviewed once
by reading it, with the ECO scripts and the release 1.1 sign-off reports,
against the requirements and the release 1.1 targets. Seven faults were
reported. Six were fixed in the plan and the scripts before the first build,
and one (RC-5) did not hold when checked.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RC-1
     - The top counts each tile at the tile's own figure, so 120.0 mW at the
       top needs a tile of at most 11.70 mW, tighter than the tile's target of
       12.0 mW. A trial of the swap with plain give-back reached 12.04 mW, which
       misses both.
     - critical
     - The plan derives the tile figure that the top needs. Trials of the
       give-back are compared by their power at TT before any routing (E9 to
       E12). The chosen one restores a path's launching register first, and
       the restored cells are offered again in two more passes. A miss at
       either level goes to the pending list with its figure.
     - ``power_mw`` goals of both sign-off configurations.
   * - RC-2
     - The give-back ran on the start's wires, then the nets of several
       thousand resized cells were routed again and the database was written
       with no new timing. Paths left at 10 to 12 ps could end below 0 ps.
     - major
     - After routing, the tile is extracted again, the give-back and the
       hold and limit repairs run on the new parasitics, and any net that they
       change is routed again.
     - The timing lines of the ECO log; ``slack`` in both sign-off runs.
   * - RC-3
     - The platform bars ``xp`` drives from repair. Several of them have pins
       of one narrow shape (XNOR2xp5 pin B is 18 nm wide), and thousands
       arriving at once invite pin-access failures in the router.
     - major
     - The ladder overrides the bar on purpose and the first build's router
       log and markers are read before any other step. The fallback is the
       flavour swap at the same drive for the masters whose pins the router
       cannot reach.
     - ``routing`` and ``drc`` in the tile's sign-off run.
   * - RC-4
     - The narrower cells leave gaps of one to six sites, and the release 1.1
       fill step places decap cells after routing, which can break spacing to
       wires.
     - major
     - The ECO's own fill step places plain fillers only, then connects the
       supplies and checks the placement.
     - ``placement``, ``grid`` and ``drc`` in both sign-off runs.
   * - RC-5
     - The slew and capacitance repair passes report names such as
       ``u_bank.g_entry[24].active_q[6]_reg/QN`` to ``get_pins``, which could
       read the brackets as a pattern and skip a miss at any register pin.
     - minor
     - Checked in the ECO's session: ``get_pins`` finds such a name as
       written, so no miss was skipped. Names are escaped anyway, and a name
       that matches nothing is printed.
     - ``electrical`` in both sign-off runs.
   * - RC-6
     - In the ECO's session an ICG with SE held at 1 passes no clock edge, so
       the pass with ``scan_en`` at 1 does not time the 1,722 gated registers
       of a tile, and a smaller load speeds its driver, which restoring the
       capturing register never undoes.
     - minor
     - Left to sign-off, which times the gated registers in shift mode at SS
       and FF. A hold miss there is mended on the launching net's downsized
       loads.
     - ``slack`` in shift mode in both sign-off runs.
   * - RC-7
     - The port-path marking keeps the cells between a port and its first
       register, but other loads on a port register's output are swapped, so
       the register's clock-to-output at the port moves slightly (about 1 ps).
     - minor
     - The plan says that the tile's port timing is measured again, not that
       it is unchanged. The top's sign-off reads the release 1.2 views and the
       flat timing reads both netlists.
     - ``slack`` of the top's sign-off; flat timing on release 1.2.

Release 1.3: the tile implemented again for power
-------------------------------------------------

The plan for release 1.3 (power recovery plan, release 1.3 section), with its
lane patch and tile flow scripts, was reviewed once by reading it against the
requirements, the release 1.2 records and the E20 trial build, and by a
lockstep simulation of the release 1.1 and 1.3 lanes over 200,000 cycles
with random data, saturation at both ends, resets and a polarity changed
every cycle, which found no difference. Two major and five minor faults were
reported and fixed in the plan or scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LP-1
     - The plan said that six partial sums keep the first stage at three
       compressor levels and that the table term enters at the second. With
       a kernel memory of five the first stage reduces 24 terms, so six
       partial sums take four levels, and the table still enters at the
       first. E20 placed at -5.5 ps where release 1.0 placed at +5.4 ps.
     - major
     - The plan and the patch comment state the added levels (the release
       takes four partial sums, five levels, after E27). The term order of
       release 1.1 is kept, since moving the table term changed nothing at
       this kernel memory. The first stage's slack is judged after the tree
       and at global route, and the flavour choice gives back on it.
     - Setup at SS in the tile's sign-off run.
   * - LP-2
     - The flavour choice gives back to 10 ps on global-route parasitics, and
       routing costs this tile about 16 ps. Only the post-route ECO then
       repairs setup, which takes some of the saving back and routes again,
       against the plan's "no second route".
     - major
     - The plan states the post-route repair and that the sign-off power
       measures what it takes back. The ECO stage's repairs and the power
       before and after are recorded.
     - ``power_mw`` and setup in the tile's sign-off run; the tile's run
       record.
   * - LP-3
     - Release 1.0's tile grew 144 um2 from placement to sign-off, so the
       3,645.8 um2 goal rests on the flavour choice's narrower cells.
     - minor
     - The area goal is in the tile's sign-off configuration and measured
       there.
     - ``cell_area_um2`` goal of the tile's sign-off run.
   * - LP-4
     - The plan quoted the clock shift from the earliest register only. The
       latest moves 13 ps at SS and 10 ps at FF.
     - minor
     - The plan gives both.
     - Flat timing: insertion and skew.
   * - LP-5
     - The trials that decide the plan (E18, E20, E21, E22) had no row or
       record in the run table.
     - minor
     - They are recorded with the release's runs.
     - The run table.
   * - LP-6
     - The tile flow's make comment said that it maps to RVT first, while it
       maps to LVT.
     - minor
     - The comment states the LVT mapping and why.
     - Reading ``eco/lowpower/lowpower.mk``.
   * - LP-7
     - The synthesis script that releases 1.0 to 1.2 share gained a flavour
       setting, so their synthesis runs again on the next build.
     - minor
     - The setting defaults to LVT, and the netlists of releases 1.0 to 1.2
       are compared with those of R21 after the clean rebuild.
     - The clean rebuild's sign-off of releases 1.0 to 1.2 (``record``).

Release 1.4: the LMS engine's update rule and BLOCKS count
----------------------------------------------------------

The release 1.4 change to the LMS engine (interface specification, LMS
engine, and the reference model) was reviewed once, after the specification
and the model were written and while the RTL was being written. The review
read it against the requirements and the plan, computed the loop's modes
from all 4^8 windows of equally likely symbols, and ran closed loops of the
model at M = 3, 4 and 5 with gains from 1/8 to 1/2. It did not run the RTL,
and it judged the BLOCKS change by reading. Three major and three minor
faults were reported.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AD-1
     - The Volterra terms keep the rounded step, so at MU = 14 and g = 1/4 a
       diagonal term stops up to 3 LSB and an off-diagonal one up to 2 LSB
       short of its target. A target with h[2][3] = 2 leaves 2.6 LSB rms of
       code error after 40 blocks.
     - major
     - None in the rule. Carrying the Volterra remainders as well lowered
       that error to 0.3 to 0.6 LSB rms after 300 blocks, but the coarse
       Volterra step (up to 9 LSB of the sum) then dithered and the table
       settled later: its largest error after 20 blocks was 5 to 12 LSB
       over six seeds, against 5 LSB over four seeds with the linear carry
       alone. The
       specification states the 3 LSB.
     - The specification (LMS engine, Choosing MU).
   * - AD-2
     - The stable range took the diagonal Volterra mode alone. Once the
       table adapts, its common part moves with that mode, whose factor at
       M = 5, MU = 14 and g = 1/4 is -0.34, not -0.10, and the bound is
       2^MU > 43,800 g at M = 5 (37,400 g at M = 4, 31,100 g at M = 3). At
       M = 4, MU = 13, g = 1/4 the loop oscillated.
     - major
     - The specification gives the joint mode, its factor and the bounds.
       MU = 14 at g = 1/4 and M = 5 holds under both.
     - The closed loop of the testbench and of the model's tests at MU = 14.
   * - AD-3
     - The convergence figure (table within 8 LSB, linear taps within 2 LSB,
       in 20 blocks) held only for the test's target. The table shares six
       directions with c[-1], c[0], c[1], h[0][0], h[0][1] and h[1][1], so a
       target of 20 x[n+1] in the table gave exact codes with c[-1] 3 LSB
       off.
     - major
     - The specification states the figure for the test's target alone and
       says that those six entries share directions with the table.
     - The closed loop of the testbench (run ``lms``).
   * - AD-4
     - The carry was the previous block's sum cut to the bits below the new
       MU, so when MU rose, bits already applied as a step were counted
       again (MU 2, 2, then 3 with a sum of 3 each: c[0] -2 against -1).
     - minor
     - The carry is the previous block's remainder cut to the bits below
       both MU values, in the specification, the model and the RTL.
     - Model test ``test_lms_linear_carry``; the testbench's chained blocks
       with a rising MU.
   * - AD-5
     - The LMS vector cases are single blocks from reset, so they never
       exercise the carry.
     - minor
     - The testbench predicts every chained block with the carry of the
       block that ran, bit for bit.
     - The testbench's runs that chain blocks.
   * - AD-6
     - The reset MU of 8 is unstable at g = 1/4 (factor about -69).
     - minor
     - The reset value is the interface's and stays. The specification says
       to write MU before setting LMS_ENABLE.
     - The specification (LMS engine, Choosing MU).

Checked and found sound: the factor table's arithmetic; squelch gaps and
invalid samples, which only slow each mode; the step formulas of the
specification against the model, including the rounding constants at T = 0
and MU = 0; the carry's range (below 2^MU, within the 19-bit linear sums)
across COEF writes, saturation, LMS_ENABLE falling and rising and a core
reset in mid-walk; and the BLOCKS change against the register map, the
requests that meet and the capture rule. Left open: with noise on the error
samples, the six shared directions have no restoring force, and over a
million blocks of the model they drifted (c[0] by 4 LSB, a table entry by
24 LSB) while the codes stayed right.
