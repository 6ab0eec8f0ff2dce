Abancay-DPD test scripts
========================

Four scripts of the project's own cover what the sign-off command does not
measure. Two are simulations: one shifts a pattern through every scan chain of
the tile and top netlists, and the other starts the RTL with every register
unknown, applies both resets for their minimum lengths and checks that no
output it watches is unknown afterwards. The other two read the routed design:
flat timing across the hierarchy with the clock insertion and skew, and the
alignment and length of every tile-to-tile net. Each prints its progress, ends
with a PASS or FAIL line and returns 1 on a miss and 2 when it cannot run.
``make own-checks`` runs all of them, with the floorplan check on the routed
databases, and each make target also runs one bad input that must fail.
``make own-checks-polarity`` runs the same targets on release 1.1: the ECO's
routed levels under ``build/polarity``, their sign-off runs, their chain
reports (which the ECO writes with the new lengths) and the patched RTL, with
their outputs under ``build/polarity``. The
equivalence proofs of the top's mutant survivors (``make mutant-proofs``, in
CI) are described at the end, after the testbench.

Scan shift simulation
---------------------

``scripts/scan_shift.py`` simulates a gate netlist in mode ``shift``. It holds
``scan_en`` at 1, runs ``clk`` and ``reg_clk`` together at 10 ns, and holds
every other input at 0. For the top you give the top netlist and the tile
netlist, so that ``u_tile0`` to ``u_tile7`` are simulated flat with the top.

The script works in four steps:

1. It traces every chain backwards from its ``scan_out`` bit through scan
   flops, buffers, inverters and tile instances to its ``scan_in`` bit, and
   counts the flops and the inversions on the way. A chain that passes through
   any other cell, or ends on any other port, is broken.
2. It takes the expected length of each chain from the flow's chain report of
   its level (``reports/scan_chains.txt``). A top chain that runs through a
   tile takes the length of that tile chain from the tile's report.
3. It shifts 100 random bits followed by zeros into every chain for the length
   of the longest chain plus 116 cycles, and records every ``scan_out`` bit.
4. For each chain it finds the shortest shift count, and the polarity, with
   which the whole recorded output equals the input.

Every register starts unknown, so a chain's output stays unknown until the
first bit has passed every flop. A chain passes when the measured count, the
traced flop count and the reported length are equal, and the pattern comes back
inverted exactly when the traced chain has an odd number of inversions. The
ASAP7 scan flops (``SDFHx1``) have only a ``QN`` output, so every flop on a
chain inverts.

The cell models are the kit's RVT simulation models, renamed for the ``_L``
and ``_SL`` cells, which have the same functions. The script writes them into
its output folder with a 50 ps delay on each flop output, so that clock buffers
and clock gates, which have no delay in the simulation, cannot race the data
of the next flop. It also copies the SRAM models there without their
``specify`` blocks, which Icarus cannot read.

To run both levels::

    make scan-shift

or one level by hand, for example the tile::

    scripts/scan_shift.py --top dpd_tile --netlist build/dpd_tile/final.v \
        --chains dpd_tile=build/dpd_tile/reports/scan_chains.txt \
        --out build/scan_shift/dpd_tile

For the top, add ``--netlist`` for the tile netlist, ``--chains`` for the top's
report and ``--model`` for each SRAM model.

The figures below come from netlists written from the placed databases
(``3_place.odb`` of the tile and ``4_place.odb`` of the top), before the clock
tree and routing.

==========  =================  ========  ========  ========  ============
Level       Chains             Expected  Measured  Inverted  Result
==========  =================  ========  ========  ========  ============
tile        0, 1               1,453     1,453     yes       pass
top         0 to 15 (tiles)    1,453     1,453     yes       pass
top         16, 17 (``clk``)   1,286     1,286     no        pass
top         18 (``reg_clk``)   106       106       no        pass
==========  =================  ========  ========  ========  ============

The tile took 3 s to compile and 9 to 21 s to simulate 1,569 cycles. The top,
with about 220,000 cells, took 21 to 25 s to compile and 204 to 223 s to
simulate the same number of cycles, about 4 minutes in all.

Four-state reset simulation
---------------------------

``scripts/reset_xcheck.sh`` compiles the RTL with the testbench
``tb/reset_xcheck_tb.sv`` under Icarus (``iverilog -g2012``). It uses the same
models as the main testbench: the clock-gate model, the 64x28 SRAM model and
copies of the kit's other SRAM models with a plain write. Icarus starts every
register and every SRAM word unknown, and the testbench leaves them so.

Each case runs both clocks from time 0 (``clk`` at 903 ps and ``reg_clk`` at
8 ns with a phase of its own) with the inputs idle. ``sym_valid``, ``lb_valid``,
``reg_req`` and ``scan_en`` are 0, and so are the data inputs. After 10 ns both
resets are asserted for the minimum lengths that the interface specification
gives (Resets), which are 36.12 ns for ``rst_n`` and 32 ns for ``reg_rst_n``.
From the moment the later reset is released, the testbench checks these outputs
for any unknown or high-impedance bit, at every clock edge and at every change:

===============  ==========================================================
Output           Reason
===============  ==========================================================
``sym_ready``    Handshake to the encoder. An unknown level can accept or
                 drop words.
``reg_ack``      Four-phase handshake to the requester.
``dac_code``     Drives the transmitter. It shows an unreset register on the
                 datapath or in the coefficient banks once words are valid.
``reg_rdata``    Read data. It shows an unreset control register or
                 coefficient through a read.
===============  ==========================================================

``scan_out`` is not checked. The RTL ties it to 0, because the chains are
stitched after synthesis, and in mode ``shift`` it carries the flops' contents,
which are unknown until a pattern is loaded.

An ``if`` or ``case`` statement in RTL takes its else branch when its condition
is unknown, so an unreset register can reach an output as a known but wrong
value. The testbench therefore also checks the values that the specification
gives after a reset:

- every code is 128 until the first accepted word reaches it, and each code of
  an accepted word is 32, 96, 160 or 224 for levels -3, -1, +1 and +3 until the
  LMS engine commits a new set,
- ``sym_ready`` is high from 16 ``clk`` cycles after ``rst_n`` rises,
- ``reg_ack`` and ``reg_rdata`` are 0 before the first access,
- ID, CTRL, LMS_CFG, STATUS, PARAM, COEF entry 3 (``c[0]``) and COEF entry 85
  read their reset values.

After an idle window, each case sends 64 words of random symbols and error
samples while it reads the registers. The case ``together`` then runs one LMS
block with ``MU`` = 4 over 400 cycles of words, waits for its commit, reads
two coefficients and sends 64 more words, so that the SRAMs' unknown contents
have a path to the outputs.

=================  =========================================================  =======
Case               Resets and timing                                          Time
=================  =========================================================  =======
``together``       Both asserted at 10 ns, ``rst_n`` released last at         79-92 s
                   46.12 ns, 200 idle cycles, one LMS block
``register_last``  ``reg_rst_n`` asserted 20 ns after ``rst_n`` and released  11-14 s
                   last at 62 ns, 200 idle cycles
``traffic_first``  As ``together``, with words and the first read from the    9 s
                   first cycle after the resets end
=================  =========================================================  =======

To run the three cases::

    make reset-xcheck

``XCHECK_RTL`` selects another RTL folder and ``XCHECK_OUT`` another output
folder (``build/reset_xcheck`` by default). Each case's full log, with every
register access, is ``run.NAME.log`` in the output folder.

All three cases pass on the current RTL, in 104 to 114 s in all. The outputs were
already known before the resets were asserted, because the unknown conditions
took their else branches, which is why the reset values are checked too. The
check covers the RTL only, and no four-state simulation of the netlists has
been run.

Flat timing, clock insertion and skew
-------------------------------------

The sign-off command times the top with the tile's Liberty views, so it leaves
out the paths inside the tiles and the arrivals at their registers, and it
checks a path into a tile against the view's fixed setup and hold values,
whatever the slew at the tile pin. ``scripts/flat_timing.py`` reads the top
netlist and the tile netlist that the sign-off runs write
(``build/signoff/NAME/layout/final.v``), links the eight tiles flat under the
top, and reads each level's extracted parasitics for the corner, the tile's
once for every instance with ``read_spef -path``. It runs one ``sta`` session
for each mode and corner: ``func`` and ``shift`` at SS with the slow Liberty
and at FF with the fast one, two sessions at a time. The SRAMs have a typical
view only, so paths that cross them are estimates.

Each session reads the top's constraints for its mode
(``constraints/abancay_dpd_func.sdc`` or ``constraints/abancay_dpd_shift.sdc``)
as after the clock tree, and then times as the sign-off sessions do, with
propagated clocks, on-chip variation and the recovery, removal and clock gating
checks. The tile's own constraints add nothing to a flat session. Its clock,
uncertainty and derates are the top's, its port budgets give way to the real
paths, and its case analysis on ``scan_en`` is the top's, which the session
checks at the cells behind every tile's ``scan_en`` pin. No other exception is
added.

Two steps keep the session equal to sign-off:

- The SDC counts its port budgets from the register whose clock arrival is
  nearest the mean over ``all_registers``. In the top's sign-off the tiles and
  SRAMs are macros, so only the top's registers count. While the SDC is read,
  the session leaves the tiles' registers and the SRAMs out of
  ``all_registers``, so that it picks the same reference register. The log and
  the report name it, with the mean of the top's registers.
- OpenSTA drops the rising edge through an ICG cell whose ``SE`` or ``ENA`` is
  held at 1, because the condition on the cell's fall arc then holds. In
  ``shift`` that leaves every register behind a clock gate untimed. The script
  therefore writes the kit's sequential Liberty into its output folder with
  that condition removed, as the sign-off sessions read it, and a session fails
  when any register sees no rising clock.

The session reports the following, and the run passes when every judged figure
is met. A hop is the set of paths through one tile's west or east inputs, from
its neighbour, from the feeder (tile 0) or from its own tail (tile 7).

============================  =============  =====================================
Figure                        Judged in      Limit
============================  =============  =====================================
Setup and hold, all paths     every session  at least 0 ps
Setup and hold, each hop      every session  at least 0 ps on every endpoint
Clock insertion               ``func`` SS    at most 595 ps at the latest register
Clock skew                    ``func`` SS    at most 100 ps over every register
Hold inside one tile          not judged     the tile's own sign-off
Clock arrivals                not judged     for the integration notes
============================  =============  =====================================

Clock arrivals are the late arrival of the rising edge, so derates are
included. They are given as least, latest and mean for the registers of
``clk`` (tiles and top), of ``reg_clk`` and for the tiles' ``clk`` pins, and
the SRAMs' clock pins are listed apart. The hold inside a tile covers paths
that start and end at registers of one tile instance. A driver with a load but
no parasitics fails the session, which catches a SPEF that does not belong to
the netlist.

To run it::

    make flat-timing

Options: ``--modes``, ``--corners``, ``--insertion-max``, ``--skew-max``,
``--threads`` (in all), ``--jobs`` (sessions at once), ``--ideal-clocks``
(before the tree, when insertion and skew cannot be measured and fail) and
``--no-parasitics``. ``FLAT_OUT`` sets the output folder, ``build/flat`` by
default. The report is ``flat_timing.toml`` there, with a table for each mode
and corner (``[func.ss]`` and so on) that holds the figures, the five worst
endpoints of each check, the reference registers and the arrivals. Each
session's log and path reports are in a folder of its own (``func_ss/`` and so
on). The script returns 1 on a miss and 2 when it cannot run, which includes a
line of the annotation report that names no pin, net or port, a session that
ends with an error or without its report, and a report that lacks a section.
The must-fail run repeats ``func`` at SS with a 1 ps skew limit, and must
return 1 with ``clock_skew`` among its failures.

The figures below come from the netlists and parasitics of the sign-off runs
S5 (tile) and S7 (top), in ps. The four sessions took 6 minutes on 8 threads.

=========  =========  ========  =========  ========  =========  =========  ======  ======
Session    All setup  All hold  Hop setup  Hop hold  Tile hold  Insertion  Skew    Result
=========  =========  ========  =========  ========  =========  =========  ======  ======
func SS    -429.9     +14.1     +256.6     +224.5    +25.5      541.1      103.2   fail
func FF    -115.4     +5.1      +544.7     +107.1    +5.1       367.6      81.9    fail
shift SS   +324.4     +14.1     +9353.6    +224.5    +25.5      541.1      103.2   pass
shift FF   +519.8     +5.1      +9641.7    +107.1    +5.1       367.6      81.9    pass
=========  =========  ========  =========  ========  =========  =========  ======  ======

Setup in ``func`` fails on seven scan inputs at SS and three at FF, at worst
from ``scan_in[8]`` to tile 4's first scan flop (``SI``). The top drives
``u_tile4/scan_in[0]`` from a ``BUFx3`` over 480 ps of corridor wire, so the
ramp at the tile pin is 1,453 ps, and the tile's hold cell (``hold2310``,
``HB4xp67``) then takes 556 ps. The tile's sign-off drives the pin from a
``BUFx4``, and the tile's view checks it against a fixed setup time, so neither
level sees the slow ramp. This is a fault of the layout and is fixed there. The
skew misses by 3.2 ps. Hold inside a tile at FF equals the tile's own sign-off
(+5.1 ps, ``u_bank.g_entry[27].shadow_q[5]_reg`` to ``active_q[5]_reg``).

Tile-to-tile alignment and net length
-------------------------------------

``scripts/check_alignment.py`` reads the top's routed database and the tile's
LEF in ``openroad -python``. It first holds the tiles in the database to the
LEF (size and pin shapes), then finds every net between the east pin of tile
``k`` and the west pin of tile ``k+1``, and the tie-back of tile 7's tail to
its own ``east_next_in``. A pair passes when both pins are on one layer and
their centres lie within one track of that layer, and its net passes when its
routed wire is under 15 um. Tile 7's tail and ``east_next_in`` pins alternate on
the same edge, so a tie-back pair passes when its pins are neighbours in the
edge's pin order on one layer. The count of pairs must equal the LEF's 1,085.

To run it::

    make check-alignment

``--pins-only`` checks the pins of a placed database and reports the lengths as
not checked. ``--tracks`` and ``--max-length`` change the limits, and the
must-fail run sets a 4 um length limit.

Testbench
---------

The self-checking testbench ``tb/abancay_dpd_tb.sv`` drives the top through
its ports alone, as the interface specification describes them, and follows
the reference model in a scoreboard of its own. It records every word at the
edge that enters it and requires the codes of that word 13 edges later, under
the coefficient set in force. Around a commit it accepts the old set or the
new one for each word, never a mixture, and once a word uses the new set no
later word may go back. For an LMS block it computes the update for every
start edge that the engine may have taken, keeps the updates that explain the
codes, and reads the whole set back through the register port. The register
port is driven as a four-phase requester on ``reg_clk``, and every read is
held to the register map and every acknowledge to its bound.

The sign-off command runs the twelve runs listed as the bench's plusargs in
``design.json``, and each run ends with a ``BENCH PASS`` or ``BENCH FAIL``
line. To run them outside sign-off, with the kit's SRAM models corrected to a
plain write as sign-off does::

    tb/run_bench.sh                                  # all twelve
    tb/run_bench.sh +test=lms_stop                   # one run
    BENCH_OUT=build/tb_mine tb/run_bench.sh          # another build folder

The script prints each run's result and time, then the total.

===============  ==========================================================  ==============  ========
Run              Cases                                                       Simulated (us)  Time (s)
===============  ==========================================================  ==============  ========
``workload``     Sustained traffic for 3,000 cycles, with 48 symbols a       9               2.1
                 cycle and a latency of 13 on every word, and the activity
                 for power
``squelch``      Gaps of one to three words between bursts, with at least    9               1.9
                 3,000 codes next to a gap
``commits``      Five rounds of COEF writes and commits, writes held back    10              2.5
                 after a commit, a COMMIT while ``COMMIT_BUSY`` is high,
                 and COEF writes that meet three engine commits
``registers``    Reset value of every register and entry, unlisted and       26              4.9
                 read-only addresses, field widths, requests held past the
                 acknowledge, COEF and COMMIT writes while the engine is
                 busy, ``DROPPED`` and one LMS block
``broadcast``    19 chained LMS blocks, one for each ``MU`` and four at      32              5.1
                 ``MU`` 6, with ``LOOP_DELAY`` from 0, and COMMIT writes
                 aimed at the update of every block (34 of the 101 offsets
                 before a commit)
``lms``          Two blocks under gaps, ``MU`` 5 with ``LOOP_DELAY`` 0 and   15              2.7
                 then ``MU`` 7 with ``LOOP_DELAY`` 2
``lms_stop``     ``LMS_ENABLE`` cleared in mid-walk, then a COEF write and   14              2.6
                 a COMMIT, both dropped
``core_reset``   Three core resets in mid-traffic, each with an access in    10              1.7
                 the first ``reg_clk`` cycle after it
``reg_reset``    Register-port resets 1, 3, 5 and 9 cycles into a COEF       10              2.0
                 write, during a commit and during an LMS block
``reset_sweep``  Both resets from a random start state, both together in     9               1.6
                 mid-traffic, and a core reset at 24 offsets across a
                 register transfer
``walk_reset``   A core reset in mid-walk, then a full block from the reset  15              2.7
                 set
``replay``       The model's datapath vectors with their sets, and its two   19              3.2
                 LMS cases
===============  ==========================================================  ==============  ========

The times come from run M3 in sign-off, 32.9 s in all against 40.0 s before.
The ``broadcast`` run used to chain 75 blocks until its COMMIT writes had met
every one of the 101 offsets before a commit, which took 16.2 s. Those offsets
were aimed at a mutant that no test can catch (107, below), and the extra
blocks repeated the same dropped COMMIT, so the run now stops once each ``MU``
has had its block. Every block still gets a COMMIT write in its update, and
the run fails if one does not.

Testbench at kernel memories 3 and 4
------------------------------------

The requirements allow a kernel memory from 3 to 5, and the design uses 5.
The LMS window runs from ``x[n-max(3,M-1)]`` to ``x[n+3]`` (design review,
DR-4), so at ``M`` = 3 and 4 its depth comes from a constant that no run at
``M`` = 5 reaches. ``scripts/memory_bench.sh RELEASE M`` copies the sources
of a release to ``build/memory/RELEASE_mM`` (``adapt``: release 1.4's patched
copy; ``frozen``: the frozen sources), sets ``KERNEL_MEMORY`` to ``M`` in the
copy's package, has the copy's model write the vector cases at that memory,
and builds and runs the bench there: the twelve runs of the release's design
file, or the runs given. It compiles the bench at -O0, which builds the whole
top in under two minutes against over five at Verilator's default, with the
same function. It prints each run's result and time, and returns 0 when every
run passes, 1 when one fails and 2 when the copy, the cases or the build
cannot be made. ``MUTANT=FILE`` first changes one RTL line of the copy, as a
file of ``file:``, ``old:`` and ``new:`` lines gives it, and must match that
line exactly once.

``make function-memory``, in CI, runs release 1.4 at ``M`` = 3 and at
``M`` = 4, and the ``lms`` run at ``M`` = 3 with
``tests/cases/mutant_lms_past.txt``, which keeps two past symbols in the
window in place of three. That run must return 1, and the target fails
otherwise. The three builds run side by side. ``make
function-memory-frozen`` runs the frozen sources at both memories, out of
CI.

=========================================  ==========  ===================  ====
Sources                                    ``M``       Result               Run
=========================================  ==========  ===================  ====
Release 1.4                                3, 4, 5     12 of 12 pass each   B8
Release 1.4, window change                 3           6 of 12 fail         B8
Frozen sources                             3, 4        12 of 12 pass each   B7
Frozen sources, window change              3           7 of 12 fail         B7
=========================================  ==========  ===================  ====

With the window change, ``commits``, ``registers``, ``broadcast``, ``lms``,
``lms_stop`` and ``walk_reset`` fail on both sources, and ``reg_reset`` on the
frozen ones too: each runs an LMS block, and the linear sum of ``c[3]``,
which needs ``x[n-3]``, then reads past the end of the window. The runs at
``M`` = 5 in B8 are the twelve of release 1.4's design file; sign-off runs
them too.

Mutant proofs
-------------

The sign-off command draws 30 mutants over all modules and 20 in control
logic, and three of the top's survive every run. Each of them is proved unable
to change an output, so no test can catch it. ``proofs/run_proofs.sh`` runs
the proofs with SymbiYosys and Yosys on the RTL as it stands, without changing
it.

=======  ====================================  ============================================================
Mutant   Change                                Why no output changes
=======  ====================================  ============================================================
12       ``rtl/dpd_feeder.sv:35``, bit 87 of   Bit 87 is symbol 43 of a squelch word. Every lane masks the
         the squelch word set                  symbols of an invalid word, and the LMS walk reads only
                                               symbols 8 to 15 and 32 to 39.
100      ``rtl/dpd_lms.sv:281``, ``walking``   In the update the SRAM then writes 0 into every second table
         stuck at 1 in the write select of     entry in the cycle that reads it. No entry is read again
         the table-sum SRAM                    before the next capture clears it.
107      ``rtl/dpd_lms.sv:432``, ``entry_3 ==  The coefficient master never holds an engine write back,
         sent_count`` stuck at 1 in            because a register COMMIT is dropped while the engine is
         ``output_accept``                     busy and the hold-off after the engine's own commit ends
                                               long before the next update. Entries therefore leave in
                                               order, and ``entry_3`` equals ``sent_count`` whenever
                                               ``valid_3`` is high.
=======  ====================================  ============================================================

Mutants 100 and 107 are proved on the whole top by ``proofs/lms_update.sv``,
checked from its first core reset with every input free. The run script cuts
the register port's requests into the core and the outputs of the four SRAMs
free, so the proof covers any register access in any cycle and any stored
word. It turns the clock gates into clock enables (``formalff -declockgate``).
For 107 the harness asserts that ``entry_3`` equals ``sent_count`` whenever
``valid_3`` is high, which is the only time the operand matters. For 100 it
keeps a flag for each table entry whose word in the mutant's SRAM may differ,
and one for the last word read, and asserts that such a word is never used by
a walk write or by the update of a valid entry. About 25 further assertions
make the proof inductive. They state that entries leave the update in order,
that the 10-cycle hold-off after a commit ends before any update, that a
register COMMIT is taken only while the engine is idle and not enabled, and
that the capture runs one cycle behind the table clear. Mutant 100 is proved
with ``scan_en`` held at 0, since in the RTL it only opens the clock gates and
shift mode exists only in the netlist. Mutant 107 holds with ``scan_en`` free.

Mutant 12 is proved in four parts, which follow its only two paths:

- ``feeder``: the original feeder against the mutant, on the same inputs.
  Their outputs differ only in symbols of invalid slots, and in bit 87 of the
  word while the word is invalid.
- ``feedthrough``: two tile feedthroughs, the second with free symbols in
  every invalid slot of its inputs. Their outputs differ in the same way only,
  their commit bits and window valid bits are equal, and their window symbols
  are equal wherever the window is valid.
- ``lane``: two lanes, the second with free symbols wherever its window is
  invalid, give equal codes.
- ``cone``: with the tiles as black boxes and each SRAM data bit as a memory
  of its own (``proofs/sram_columns.sv``), the feeder's bit 87 reaches no net
  of the capture's read side, the LMS engine, the coefficient master or the
  register port (``proofs/cone.py`` on the Yosys netlist).

Every tile output comes from a register. By induction over the cycles, each
tile then sees related symbols and equal coefficient writes, so its bank holds
the same set and its lanes give the same codes, and the rest of the top never
sees bit 87.

To run every proof::

    proofs/run_proofs.sh

or some of them by name (``accept``, ``table``, ``squelch``). ``PROOF_OUT``
selects the output folder (``build/proofs`` by default), with a log and the
SymbiYosys folder of each task, and ``PROOF_DESIGN`` the design file whose RTL
is proved (the frozen ``design.json`` by default). ``make mutant-proofs-adapt``
runs ``accept`` and ``table`` on release 1.4's RTL (``eco/adapt/design.json``),
whose LMS engine they cover. On that RTL the whole set passes too, but the
``lane`` step takes about half an hour on the release 1.3 lane (run P2). The script prints each task's progress, ends
with a PASS or FAIL line, and returns 1 when a proof fails and 2 when one
cannot run. An undecided proof or a time-out (30 minutes a task) fails.

===============  ==============================================  ======  =============
Task             Engine                                          Result  Time (run M3)
===============  ==============================================  ======  =============
``accept``       k-induction, depth 3 (yices)                    pass    11 s
``table``        k-induction, depth 3 (yices)                    pass    12 s
``feeder``       k-induction, depth 12 (yices)                   pass    1 s
``feedthrough``  k-induction, depth 3 (yices)                    pass    1 s
``lane``         property-directed reachability (ABC ``pdr``)    pass    47 s
``cone``         forward cone on the gate netlist                pass    15 s
===============  ==============================================  ======  =============

Each proof also has a change that does alter the outputs. Run it by its name
(``proofs/run_proofs.sh bad_feeder``, for example), and it must fail with 1:

==============  ==========================================================  ===============================
Name            Change                                                      Result (run M3)
==============  ==========================================================  ===============================
``bad_accept``  ``entry_3 == sent_count`` stuck at 0 in ``output_accept``   induction fails, 13 s
``bad_table``   the table clear lost from the write select                  induction fails, 13 s
``bad_feeder``  bit 87 of an accepted word inverted                         counterexample at step 11, 1 s
``bad_cone``    the cone of bit 79, inside the window of error sample 1     reaches ``capture_symbols``
==============  ==========================================================  ===============================

The proofs rest on the RTL and on these models: the ICG model in ``sim/``,
whose latch passes the enable while the clock is low, and SRAMs that read the
old word before a write and hold their output while disabled. The sign-off
command still lists the three mutants as survivors, because its own proof on
the whole top gives up after about a minute.
