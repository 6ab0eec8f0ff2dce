Abancay-DPD runs
================

Every run that decided something is listed here, failed ones too. Timing is at
SS (0.63 V, 100 C) with 5% derates and the specified uncertainty, on placement
parasitics and ideal clocks unless a row says otherwise. The SRAMs have only a
typical timing view, so every top-level figure that crosses an SRAM is an
estimate. Hold, overflow and DRC are not run before the clock tree and routing.
Rows S1 and S2 are whole sign-off runs, whose figures are on extracted
parasitics with propagated clocks.

========  =====  ==========================================  ========  ========  ========  ========  =====  ==================================
Run       Level  Stage reached                               WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area
========  =====  ==========================================  ========  ========  ========  ========  =====  ==================================
R1        tile   synthesis, ``KERNEL_MEMORY`` = 4            n/a       n/a       not run   not run   no     21,103 cells, 2,735 um2
R2        tile   synthesis, ``KERNEL_MEMORY`` = 5            n/a       n/a       not run   not run   no     25,826 cells, 3,274 um2
R3        tile   placement, 46.44 um, no setup repair        -58.7     -3,330    not run   not run   no     3,640 um2, 68%
R4        tile   placement, 46.44 um, rebalanced lane        +0.6      0         not run   not run   no     3,647 um2, 68.0%
R5        tile   placement, 56.16 um                         +2.9      0         not run   not run   no     3,649 um2, 56.2%
R6        top    placement, die 465.408 um                   +1.4      0         -14.6 FF  not run   no     region 58.2%
R7        top    placement, die 551.808 um                   +11.0     0         -14.6 FF  not run   no     region 50.0%
R8        tile   placement, clean rebuild at ac12566         +1.0      0         not run   not run   no     3,639 um2, 56.1%
R9        top    placement, clean rebuild at ac12566         +9.5      0         not run   not run   no     region 49.5%
B1        top    RTL bench, twelve runs                      n/a       n/a       n/a       n/a       n/a    six LMS runs fail
B2        top    RTL bench after the capture fix             n/a       n/a       n/a       n/a       n/a    twelve runs pass
M1        top    mutants                                     n/a       n/a       n/a       n/a       n/a    passed, four survivors
M2        top    mutants after the broadcast rework          n/a       n/a       n/a       n/a       n/a    passed, three survivors
B3        top    broadcast with LOOP_DELAY 0 blocks          n/a       n/a       n/a       n/a       n/a    fails, capture fixed in part
B4        top    broadcast, LOOP_DELAY 0 error level fixed     n/a       n/a       n/a       n/a       n/a    passes, 101 offsets, 78 blocks
R10       tile   clock tree trials on R8's placement         +11.0     0         +10.0 FF  n/a       n/a    flop spread 69, 95, then 42 ps
R11       tile   routed, 56.16 um                            +11.0     0         +10.0 FF  0         0      29,762 instances
S1        tile   sign-off of R11                             +1.1      0         +8.6      0         pass   fails clocks, electrical
R12       tile   routed, gates at their registers            +11.9     0         +9.7 FF   0         0      58.8% of the core
S2        tile   sign-off of R12                             -30.5     -37.3     +3.1      0         pass   fails slack, electrical
E1        tile   the flow's extraction against sign-off's    +69.4     0         -14.2 FF  n/a       n/a    no corner annotated
T1        top    clock tree on the placed tile's views       n/a       n/a       n/a       n/a       n/a    tile pin 883 ps at SS
T2        top    trunk, branch from the root, gated trees    -225.6    n/a       -372.7    n/a       n/a    hold repair out of buffers
T3        top    trunk 100 um steps, gate clones             +11.3     0         +9.1 FF   n/a       n/a    top flops 64 ps late, 2,072 hold buffers
T4        top    branch from trunk repeater 3                +11.2     0         +7.0 FF   0         n/a    top mean 425 ps, tiles 443 ps
R13       tile   routed, 57.456 um, HB cells, ECO            +11.1     0         +5.1 FF   0         0      57.3% of the core
S3        tile   sign-off of R13 before the ECO fix          +11.1     0         +5.1      0         fail   5 opens, GDS without vias
S4        tile   sign-off of R13                             +11.1     0         +5.1      0         pass   26 pass, no record yet
S5        tile   sign-off of R13, recorded                   +11.1     0         +5.1      0         pass   SIGNOFF PASS
T5        top    routed, branch from trunk repeater 3        +23.7     0         +6.9 FF   0         0      region 52.02%
S6        top    sign-off of T5                              +23.7     0         +6.9      0         pass   28 pass, fails electrical
F1        top    flat timing of S5 and S6                    -354.7    n/a       +25.5     n/a       n/a    skew 130.5 ps, insertion 499.6 ps
T6        top    routed, region 58.536 um, branch from root  +29.0     0         +4.4 FF   0         0      region 51.8%
S7        top    sign-off of T6, recorded                    +27.6     0         +5.6      0         pass   27 pass, fails clocks
S8        top    clocks and electrical with pending rows     n/a       n/a       n/a       n/a       n/a    both OPEN
F2        top    flat timing of S5 and S7                    -423.2    n/a       -0.8 FF   n/a       n/a    skew 103.2 ps, insertion 541.1 ps
C1        both   own checks on T6                            n/a       n/a       n/a       n/a       n/a    alignment, scan, reset pass
M3        top    mutant proofs, shorter broadcast run        n/a       n/a       n/a       n/a       n/a    3 survivors proved, bench 32.9 s
S9        tile   sign-off of R13 after an ECO at 12 ps hold  +10.9     0         +11.6     0         pass   SIGNOFF PASS, 3,783 um2 of cells
T7        top    trial tree, corridor nets at double width   n/a       n/a       n/a       n/a       48     stopped: rectangle-only rule
T8        top    trial tree, double spacing, SRAM buffers    +21.8     0         +6.8 FF   0         0      on S5's tile views
S10       top    ``--only timing`` on T8                     +14.1     0         +6.8      n/a       n/a    port skew 10.9 ps, clocks pass
F3        top    flat timing of S5 and S10, both modes       +11.1     n/a       +5.1 FF   n/a       n/a    skew 47.2 ps, insertion 441.4 ps
R14       both   clean rebuild of 2426e4c to sign-off        +13.7     0         +4.7 FF   0         0      1 h 40 min from an empty build
S11       tile   sign-off of R14                             +10.9     0         +11.6     0         pass   SIGNOFF PASS
S12       top    sign-off of R14                             +13.7     0         +4.7      0         pass   fails grid, ir: 768 supply pins
R15       both   ``make signoff`` of 5c01308 in R14's build  +13.7     0         +4.7 FF   0         0      top final stage onward redone
S13       tile   sign-off of R15                             +10.9     0         +11.6     0         pass   SIGNOFF PASS
S14       top    sign-off of R15                             +13.7     0         +4.7      0         pass   SIGNOFF PASS
F4        top    flat timing of S13 and S14, both modes      -42.3     n/a       +4.7 FF   n/a       n/a    skew 50.7 ps, insertion 444.1 ps
C2        both   own checks on R15                           n/a       n/a       n/a       n/a       n/a    all pass but F4's all-path setup
T9        top    views with a 100 ps input slew limit        +26.7     0         +7.7 FF   0         0      flat -64.0 ps: HB1 repeater
T10       top    HB cells for hold repair only               +23.8     0         +7.7 FF   0         0      flat pass; one tile pin 121 ps
========  =====  ==========================================  ========  ========  ========  ========  =====  ==================================

The hold figures of R6 and R7 are the worst FF slack before the clock tree, at
the SRAM inputs (``u_capture.word[77]_reg`` to ``u_capture.u_symbols_high``),
which the tree and hold repair must fix.

R1 and R2: kernel memory from the cell count
--------------------------------------------

The tile was synthesized by ``flow/common/synth.tcl`` at both kernel memories.
At ``M`` = 4 it has 21,103 cells (2,339 flops, 162 clock gates) and at ``M`` = 5
25,826 cells (2,459 flops, 172 clock gates). ``M`` = 5 is the nearer to the
planned 26,000 cells, so ``KERNEL_MEMORY`` was set to 5. The cells average
0.13 um2 against the plan's 0.12 um2, so the tile grows wider than planned (R5).

R3 and R4: first placements of the tile
---------------------------------------

R3 placed the tile in the plan's 46.44 x 116.1 um outline. Every failing path
ended in the lane's first-stage registers after five levels of 3:2 compressors,
while the third stage only saturated::

    Startpoint: g_lane[0].u_lane.symbol_index[15]_reg
    Endpoint: g_lane[5].u_lane.g_second_compressor[1].a[7]_reg
                                 -58.7   slack (VIOLATED)

The lane was rebalanced: stage 1 now stops at eight partial sums, stage 2
reduces them to two, and stage 3 adds, rounds and saturates. The latency stays
13 cycles. R4 added ``repair_timing -setup`` to the placement stage as well.
Setup then closed, with the own slot's feedthrough register to the edge
outputs as the worst paths (172 of 173 ps used to the pin), but the cells
filled 68% of the outline.

================  ========  ========  ===========
Run               WNS (ps)  TNS (ps)  Utilization
================  ========  ========  ===========
R3                -58.7     -3,330    68%
R4                +0.6      0         68.0%
================  ========  ========  ===========

R5: tile outline from the placed area
-------------------------------------

At 68% the tree and hold buffers would push the tile past 70%. The width was
derived again from R4's 3,647 um2: 1,040 sites (56.16 um) give 56.2% after
placement and leave about two points for the tree and about 450 hold buffers
under the 58% target. The neighbour output budget was raised from 200 to
250 ps to the pin (output delay 653 ps, input delay 350 ps), because the own
slot's register drives pins on both edges. R5 met setup with the edge outputs
still the worst paths::

    Startpoint: east_prev_out[8]_reg
    Endpoint: east_prev_out[8] (output port clocked by clk)
                                   2.9   slack (MET)

R6 and R7: the top region
-------------------------

R6 used the plan's 50.28 um top region. The top's own cells (1,946 um2) and the
four SRAMs (1,492 um2) filled 58.2% of it against the 52% target. Tile 0 was
moved to x = 63.168 um, which widens the region to 58.344 um. With the wider
tile of R5 the die becomes 551.808 um long. R7 meets setup and the region is at
50.0%. The worst top path, the LMS table read-modify-write from the 64x28
SRAM's output through a 28-bit add back to its input, rests on the SRAM's
typical view and is an estimate.

=====  ===========  ========  ========  ===========  ========
Run    Die (um)     WNS (ps)  TNS (ps)  Region       Corridor
=====  ===========  ========  ========  ===========  ========
R6     465.408      +1.4      0         58.2%        0.4%
R7     551.808      +11.0     0         50.0%        0.4%
=====  ===========  ========  ========  ===========  ========

B1 and B2: the LMS loop delay
-----------------------------

The first bench run failed six runs, every one that completes an LMS block::

    ERROR @7294000 edge 8077: word 8064 matches neither the old set nor any of
    70 updates of LMS block 0 (starts 6680..6749)

The set that the block wrote matched the update with each word's errors taken
one cycle after its ``LOOP_DELAY``. The capture registered the word one stage
after the port but the error pair only once, so a word entered at edge ``c`` was
paired with the errors sampled at ``c + D + 1``. The error pair now passes two
register stages. B2 passes all twelve runs (25 s under Verilator, 53 s in the
sign-off tool), with 48 symbols a cycle and a constant latency of 13 cycles.

M1: mutants
-----------

The sign-off mutant check passed at the top (7 minutes on 15 cores) and at the
tile (104 s) with four survivors at the top: the constant that a squelch word
carries in place of ``sym_data``, a bit of the LMS rounding constant for some
``MU`` values, the table-sum SRAM control held in its walk setting during the
update, and the engine's output handshake towards the coefficient master.
Better tests for them are listed as open in the README.

M2: the rounding survivor
-------------------------

The ``broadcast`` run was rebuilt to chain 75 blocks with ``MU`` cycled through
0 to 15, each block's ``LOOP_DELAY`` chosen so that the planned COMMIT requests
reach all 101 offsets before a commit (about 96 of 101 in 80 blocks before).
It fails unless every ``MU`` has entries whose update depends on the rounding,
and ``lms`` fails unless some table entry moves by more than one step. The
mutant check then catches the rounding-constant survivor (29 of 30 in the
general draw, 18 of 20 in control logic). The three left cannot be seen at the
ports:

- the constant that a squelch word carries in place of ``sym_data``, since the
  specification makes every use of a squelch word's symbols level 0, its codes
  128, and the LMS walk skips it,
- the table-sum SRAM control held in its walk setting during the update, which
  only writes 0 into entries after they have been read, and the capture clears
  every sum before the next block,
- the engine's write handshake when the coefficient master holds a write back,
  which needs a commit within 10 cycles of the engine's update, while a
  register COMMIT is dropped once the engine is busy and the update comes at
  least 1,280 cycles after the block starts.

The twelve runs take 42 to 49 s in the sign-off tool, over its advice of 40 s.

B3: LOOP_DELAY 0
----------------

With ``+min_delay=0`` the rebuilt ``broadcast`` run failed at block 2, whose
first word was paired with a stale error pair: the capture's input registers
sat behind its clock gate, which opens only when a block starts. They now run
on the free clock, and the ``lms`` run's first block uses ``LOOP_DELAY`` 0, which
fails on the previous capture and passes on the new one. ``broadcast`` with
``+min_delay=0`` still fails, now at block 4::

    ERROR @8979000 edge 9944: word 9931 matches neither the old set nor any of
    50 updates of LMS block 4 (starts 7148..7197)

The cause is not found yet. Whether the fault lies in the RTL or in the run's
own timing of its LMS_CFG writes between chained blocks is open, and the
committed ``broadcast`` run keeps delays from 1. It stays listed in
``signoff/pending``.

R8 and R9: clean rebuild
------------------------

``make ci`` was run in a fresh clone of commit ac12566 with an empty home and
build folder, as CI runs it. It passed in 16 minutes 43 seconds on 15 cores:
the model's tests, bench and mutants at both levels (three survivors, as in
M2), the tile through placement with its constraint checks in both modes, the
top through placement, the floorplan and scan check at both levels and its
run that must fail, and the early sign-off runs of both levels. The placed
figures of that rebuild are R8 and R9, and the README quotes them.

B4: LOOP_DELAY 0, the cause
---------------------------

The ``broadcast`` run with ``+min_delay=0`` failed at block 4, which ran at
``MU`` 15 and ``LOOP_DELAY`` 0. The engine committed every 1,377 + ``LOOP_DELAY``
cycles as specified. Block 4 committed at word 8550, but every error pair it
captured was 0, so its update left the set unchanged and no code showed the
commit. The testbench then took block 5's commit at word 9931 for block 4's.
From ``MU`` 12 up the testbench gives each error the sign of its own symbol. At
``LOOP_DELAY`` 0 that symbol belongs to the word being driven in the same
cycle, which the testbench's history records only at the next edge, so every
error read a level of 0::

    capture stored 256 error pairs, 0 valid and nonzero
    ERROR @8979000 edge 9944: word 9931 matches neither the old set nor any of
    50 updates of LMS block 4 (starts 7148..7197)

The testbench now takes that level from the word it is driving. The run then
reached only 92 of the 101 COMMIT offsets, because a commit whose first word has
equal codes under both sets is seen one word late. It now plans and stops on
the offsets actually covered, and chains its blocks from ``LOOP_DELAY`` 0 by
default. The RTL is unchanged.

==============================================  ====================  ==========================
Run                                             Before                After
==============================================  ====================  ==========================
``broadcast``, ``+min_delay=0``                 fails at block 4      passes, 101 offsets, 8 s
The same on the capture before commit ac12566   fails at block 2      fails at block 2
==============================================  ====================  ==========================

R10: the tile's clock tree
--------------------------

The stock tree builder put the 172 clock gates on a tree of their own, built
two buffer levels under each gate for its ten registers, and then padded the
free registers with three delay buffers to match::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 10 delay buffers

At SS the flops spread from 172 to 241 ps (69 ps). Taking the delay buffers
out left the gated registers late (95 ps of spread). The tree is now built on
the free clock alone (``-clk_nets clk``), so each gate drives its ten
registers directly, and every gate is an ICGx4: the registers then spread from
162 to 204 ps, with the gated ones at 170 to 204 ps. R12 also moves each gate
to the centre of its registers, because S1 found a gate 43 um from them.

R11, S1 and R12, S2: the first routed tiles
-------------------------------------------

R11 routed on M2 to M6 with no global-route overflow and no violation after
64 iterations of detailed routing (27 minutes on 8 threads). Its sign-off run
S1 passed 24 checks, DRC, LVS, IR drop and slack among them, and failed two::

    fail slew/func/TT: 68.971 ps (at most 60), u_bank.g_entry[19].shadow_q[7]_reg/CLK; 21 of 2906 pins over
    fail slew/func/SS: 3082 pins over; worst g_lane[1].u_lane.partial_q[114]_reg/SE 37.64 ns (at most 0.32)

The first was a clock gate placed by its enable logic, 43 um from its ten
registers. The second was ``scan_en``, which drives 3,078 scan-enable pins and
is constant in both modes, so the timer gave it no slew and repair never
buffered it. R12 places every gate at the centre of its registers and repairs
``scan_en`` with its case analysis lifted. Its sign-off run S2 passed the clock
checks and failed on 17 pins at 330 to 344 ps of slew (limit 320) and on setup::

    fail setup/func/SS: -0.030478 ns (at least 0), u_ft.own_q[2]_reg/QN to g_lane[0].u_lane.partial_q[24]_reg/D

The flow read this path at +69 ps (E1), so it had no reason to repair it. R12
also filled 58.8% of the core, over the 58% target, so the tile was widened
from 56.16 to 57.456 um (1,064 sites), and the die from 551.808 to 562.56 um.

E1: extraction in the flow
--------------------------

The flow's own extraction in a session with both corners defined annotated
neither of them, so its timing ran on pin loads alone. It also gave the vias no
resistance. With the SPEF from the same extraction read at each corner, and the
platform's via resistances set first, the flow reads exactly what sign-off
reads:

=========================  ==============  ==============
Figure, R12                Flow, before    Flow, after
=========================  ==============  ==============
Setup at SS                +69.4 ps        -30.5 ps
Hold at FF                 -14.2 ps        +3.1 ps
Sign-off (S2)              -30.5 ps        +3.1 ps
=========================  ==============  ==============

A timing ECO on the routed database (``flow/common/eco.tcl``) now repairs slew
with a 10% margin, setup and hold on these parasitics, and routes the touched
nets again. The tile's views are written from the same extraction.

T1 to T4: the top's clock tree
------------------------------

The top builds its own trunk along the corridor, a three-level tree to the
tile pins, and a branch back to the top region on which the tool builds the
top's tree (``flow/top/cts.tcl``). T1 ran on views of the placed tile, whose
clock pin carried the whole unbuilt clock net (916 fF), and is void. T2, with a
repeater every 60 um, a branch from the root and trees under the large clock
gates, reached the tile pins at about 345 ps but the top's gated registers at
607 ps, and hold repair ran out of buffers. T3 took 100 um steps, cloned every
clock gate into groups of at most 16 registers and ran a two-repeater branch
from the root:

==========================  =========  =========
Arrival of clk              SS (ps)    FF (ps)
==========================  =========  =========
Root of the tile tree       204        132
Tile pins                   342-353    226-236
Tile registers (views)      424-451    274-293
Top registers, T3           489-547    328-356
Top registers, T4           404-486    263-321
==========================  =========  =========

T3's hold repair placed 2,072 buffers, most of them at the SRAM inputs, and the
legalizer moved cells up to 117 um. T4 takes the branch from the third trunk
repeater, which brings the top's mean to 425 ps at SS and 276 ps at FF, against
about 443 and 284 ps for the tiles, and clocks each SRAM from the top tree's
second level. Of T4's 848 hold endpoints (10 ps margin at FF) 579 are scan
inputs and 121 SRAM inputs, and repair placed 1,579 buffers with 10.9 um of
largest displacement. The HB delay cells, which the platform bars, are now
free for hold repair, which cut the wide tile's hold buffers after the tree
from 1,537 to 833.

R13 and S3 to S5: the wide tile
-------------------------------

R13 rebuilt the tile at 57.456 um with the HB delay cells free for hold
repair, which cut the hold buffers after the tree from 1,537 to 833. Detailed
routing ended with no violation. The ECO then read setup at -5.1 ps on the
extracted parasitics and mended it with one threshold swap. Its sign-off run
S3 found five open nets and a GDS without its vias::

    fail opens: 5 of 27215 signal nets open: g_lane[0].u_lane.symbol_triple[7] ...
    fail gds/wires: 656920 wires, vias or pins of the database are missing from the GDS

The ECO's incremental global route had dropped the wires of the five nets
whose driver the swap touched, and the ECO routed only the nets that it had
ripped up itself. It now routes every signal net that has no wires. The GDS had
been streamed with a KLayout technology file copied from another checkout,
whose LEF paths are relative and so pointed nowhere; the flow writes that file
in place. S4 then passed every check but ``record``, which needs a first
recorded run, and S5, run with ``--record``, gave SIGNOFF PASS:

==========================  ==============  ================
Figure (SS unless named)    S2, 56.16 um    S5, 57.456 um
==========================  ==============  ================
Setup slack                 -30.5 ps        +11.1 ps
Hold slack at FF            +3.1 ps         +5.1 ps
Utilization                 58.8%           57.3%
IR drop                     not read        0.41%
Power (TT, workload)        not read        13.3 mW
Verdict                     FAIL            PASS
==========================  ==============  ================

``runs/reports/dpd_tile_signoff.txt`` holds S5's verdict,
``dpd_tile_worst_paths.txt`` its worst setup (SS) and hold (FF) paths, and
``dpd_tile_congestion.txt`` the global-route congestion of R13, each copied from
the run's reports. ``runs/images/tile_route.png`` is written by
``make pictures``.

T5, S6 and F1: the first routed top
-----------------------------------

T5 routed the top to M7 on R13's views, with the branch from the third trunk
repeater, in 16 minutes on 8 threads with no violation left. Its ECO repaired
hold on extracted parasitics and routed 31 nets again (setup +23.7 ps at SS,
hold +6.9 ps at FF). The sign-off run S6 passed 28 checks, ``levels``, ``slack``,
``clocks``, ``ir`` (2.21%), LVS and DRC among them, and failed two::

    fail slew/func/SS: 4 pins over; worst place1020/A 0.3623 ns (at most 0.32)
    fail port_buffers: 384 ports meet logic with no buffer or pad between: dac_code[0] ...

The slew misses are on long corridor nets, which the top now repairs with a
20% slew margin before routing. The DAC codes leave each tile straight north
from a BUFx2 inside the tile, which the command cannot see through the hardened
block; ``scripts/check_port_buffers.py`` stands in and finds that buffer behind
every one of the 384 ports. The floorplan check found the west region filled
to 52.02%, against 52%, so tile 0 moves one grid step east (x = 63.36 um), the
region becomes 58.536 um wide and the die 562.752 um.

F1 timed both levels flat on S5's and S6's netlists and parasitics. Every
tile-to-tile hop and the feeder's paths into tile 0 met setup and hold at SS
and FF, but the clock did not balance::

    clk top                   2572      369.0      439.3       70.3
    clk u_tile0               2906      458.9      490.0       31.1
    insertion 499.6 ps against 595.0, skew 130.5 ps against 100.0

On extracted parasitics the top's registers arrived 60 ps before the tiles',
where the estimate after the tree had put them 18 ps before. The branch is
now taken from the root again. F1's worst path over all paths, -354.7 ps, runs
from ``scan_in[8]`` through the corridor and tile 4's scan-input hold cell to a
chain's first scan input, a path that functional mode does not use.

T6, S7, S8, F2 and C1: the top as it stands
-------------------------------------------

T6 rebuilt the top from its floorplan with tile 0 at x = 63.36 um, a 20% slew
margin on the repairs before routing, and the clock branch from the root with
three repeaters. Its ECO first placed one hold buffer for a 4.4 ps endpoint,
after which detailed routing stopped on a pin it could not reach::

    [ERROR DRT-1231] Pin u_coef_master.g_entry\[77\].entry_value\[1\]_reg/SE does not have access point

Hold at FF already met 0 ps, so the top's ECO now repairs hold to 0 ps and left
the routed database as it was. The sign-off run S7, recorded with
``--record``, passed 27 checks, among them ``slack`` in both modes at every
corner (setup +27.6 ps, hold +5.6 ps), ``levels``, ``crossings``, ``ir``
(2.21%), LVS and DRC, and failed ``clocks``::

    fail port_skew/func/SS/clk: 0.0634 ns (at most 0.04515), u_feeder.in_data[83]_reg/CLK at 0.5063, mean 0.4429; 9 of 118 port registers over

The nine late registers are the feeder's input registers ``in_data[75]`` to
``in_data[83]``, which the tool's tree put on a leaf two levels below the
branch. ``electrical`` failed only on the DAC code ports, which its pending row
marks as a fault of the command. With the pending rows for both, S8 read the two
checks as OPEN.

F2 timed both levels flat on S5's and S7's netlists and parasitics. Every hop
meets setup (+256.6 ps at SS) and hold (+107.1 ps at FF). Insertion is
541.1 ps at SS, and the skew 103.2 ps, 3.2 ps over: the top's registers arrive
at 454 to 541 ps and the tiles' at 438 to 501 ps. Three placements of the
branch (T3 from the root, T5 from the third trunk repeater, T6 from the root
with three repeaters) moved the top's mean to either side of the tiles', but
the top's own tree spreads its registers over 87 ps, which sets the skew.

==============================  ============  ============  ============
Flat figure at SS               T5 (F1)       T6 (F2)       Limit
==============================  ============  ============  ============
Top registers                   369-439 ps    454-541 ps
Tile registers                  443-500 ps    438-501 ps
Skew                            130.5 ps      103.2 ps      100 ps
Insertion                       499.6 ps      541.1 ps      595 ps
==============================  ============  ============  ============

C1 ran the project's other checks on T6 and R13: every one of the 1,085
tile-to-tile pin pairs is at 0 tracks and its net at most 4.968 um long; the 2
tile chains and the 19 top chains shift their reported lengths (1,453, 1,286
and 106 flops) in 4 minutes of Icarus; the three four-state reset cases pass;
every DAC code port meets a BUFx2 inside its tile; and the floorplan check
passes on both routed levels (tile 57.3%, west region 51.8%, SLVT 0.03% and
0.2%). Each of these checks also ran once on a bad input and failed, as its
make target shows.

``runs/reports/abancay_dpd_signoff.txt`` holds S7's verdict,
``abancay_dpd_worst_paths.txt`` the first paths of its setup (SS) and hold (FF)
reports, ``abancay_dpd_congestion.txt`` T6's global-route congestion and
``flat_timing.txt`` F2's tables. ``runs/images/top_route.png`` is written by
``make pictures``.

M3: the three survivors proved, and a shorter broadcast
-------------------------------------------------------

The mutant check left three survivors at the top after M2, and the twelve bench
runs took 40.0 s in sign-off, at the tool's advice of 40 s::

    note: survivor 12 (all): rtl/dpd_feeder.sv:35: bit 87 of a constant inverted in '(sym_valid && sym_ready) ? sym_data : '0', in the logic of u_feeder.in_data
    note: survivor 100 (control): rtl/dpd_lms.sv:281: u_lms.walking stuck at 1 in 'end else if (walking) begin', in the logic of u_lms.u_table_sums.write
    note: survivor 107 (control): rtl/dpd_lms.sv:432: 'entry_3 == sent_count' stuck at 1, in the logic of u_lms.output_accept
    note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow

None of the three can change an output, so no test catches them, and
``proofs/run_proofs.sh`` now proves that on the RTL. Mutant 107 needs the
coefficient master to hold an engine write back during the update. A register
COMMIT is dropped while the engine is busy and the hold-off after the engine's
own commit lasts 10 cycles, so that never happens, and entries leave the update
in order. Mutant 100 then writes 0 into every second table sum in the cycle
that reads it, and no sum is read again before the next capture clears it. Both
are proved by k-induction on the whole top from its first core reset, with the
register port's requests and the SRAM outputs cut free and about 25 invariants
of the engine, coefficient master, register file and capture. Mutant 12 sets
symbol 43 of a squelch word. The feeder proof shows that only symbols of
invalid slots differ, the feedthrough and lane proofs that a tile passes such
symbols on and never lets them reach a code, and a cone on the gate netlist
that the capture, LMS engine, coefficient master and register port never see
the bit.

The ``broadcast`` run chained 75 blocks until its COMMIT writes had met all 101
offsets before a commit. Those offsets were aimed at mutant 107, and after the
first block of each ``MU`` they repeated the same dropped COMMIT. The run now
chains 19 blocks, one for each ``MU`` and four at ``MU`` 6, requires a COMMIT
write in the update of every block, and still requires entries set by the
rounding at every ``MU``. It reaches 34 of the 101 offsets::

    broadcast: COMMIT requests sampled at 34 of the 101 offsets from 0 to 100 cycles before a block's commit, in 19 blocks
    broadcast: MU 3, 1 blocks, 8 entries set by the rounding

=======================================  ============  ============
Figure (sign-off, ``-j 6``)              M2            M3
=======================================  ============  ============
Bench runs, simulation in all            40.0 s        32.9 s
``broadcast`` run                        16.2 s        5.1 s
``broadcast`` blocks, offsets            75, 101       19, 34
Mutants caught, all                      29 of 30      29 of 30
Mutants caught, control                  18 of 20      18 of 20
Survivors without a proof                3             0
Line and branch coverage                 98.4%, 97.5%  98.4%, 97.5%
Mutant check time                        679 s         603 s
=======================================  ============  ============

=======================  =====================================  ======  ======
Proof task               Engine                                 Result  Time
=======================  =====================================  ======  ======
``accept`` (107)         k-induction, depth 3                   pass    11 s
``table`` (100)          k-induction, depth 3                   pass    12 s
``feeder`` (12)          k-induction, depth 12                  pass    1 s
``feedthrough`` (12)     k-induction, depth 3                   pass    1 s
``lane`` (12)            ABC ``pdr``                            pass    47 s
``cone`` (12)            forward cone on the gate netlist       pass    15 s
=======================  =====================================  ======  ======

The four changes that alter the outputs fail as they must: ``bad_accept`` and
``bad_table`` by induction, ``bad_feeder`` with a counterexample at step 11,
and ``bad_cone`` by reaching ``capture_symbols``. A proof of the whole tile
pair with ABC ``pdr``, and one by k-induction with yices, did not finish in 30
minutes, which is why the tile is proved as a feedthrough and a lane. The
sign-off command still lists the three mutants as survivors. Mutant 100 is
proved with ``scan_en`` held at 0, and the proofs cover the RTL only, not the
netlists. The bench times are from one sign-off run on a shared machine, and
the other runs were up to 1.1 s slower each than in M2.

S9: the tile's hold margin for flat timing
------------------------------------------

Flat timing reads hold inside a tile 4 to 6 ps worse than the tile's own
sign-off, and the tile closed at +5.1 ps of hold at FF. The tile's ECO now
repairs hold to 12 ps on the extracted parasitics instead of 5 ps::

    eco: before: setup at SS -5.1 ps (TNS -5.1), hold at FF 5.1 ps, at SS 25.3 ps
    eco: 751 nets ripped up
    eco: after: setup at SS 10.9 ps (TNS 0.0), hold at FF 11.6 ps, at SS 32.1 ps

The tile's sign-off of that database passes every check (SIGNOFF PASS, 28
passed): setup +10.9 ps at SS, hold +11.6 ps at FF, 3,783 um2 of cells and
13.3 mW.

T7 and T8: the top's clock tree
-------------------------------

S7 missed the port-register spread by 18 ps and F2 the flat skew by 3.2 ps.
Tracing the arrivals in S7's database at SS gave three causes:

- The three SRAM clock pins (25 fF each) hung on one buffer of the top tree's
  second level, which then drove 98 fF with a 119 ps ramp. Its twelve leaves
  arrived 495 to 541 ps, against 454 to 475 ps for the others, and the nine
  input registers of S7's miss sat on the last of them.
- The top's branch hung on the root's output, and its wire ran 90 um beside
  the west half of the tile tree on M4. The west half's input ramp was 146 ps
  against 110 ps, and tiles 0 to 3 arrived 22 to 30 ps after tiles 4 to 7.
- The trunk, the branch and the tile tree shared the corridor row at
  y = 2.16 um, so their wires ran on neighbouring tracks.

The fix gives each SRAM a buffer of its own beside its clock pin, fed from the
first buffer of the registers' tree, starts the branch with a buffer of its
own on the root's input, and puts the trunk, the tile tree and the branch in
rows of their own (y = 1.08, 2.7 and 4.32 um). T7 also routed the nets between
corridor buffers at double width and spacing. The detailed router could not
clear 48 markers of the kit's rectangle-only rule at their via landings::

    violation type: Rect Only
    srcs: net:clk_tile_w_e_e_net
    bbox = (278.3880, 4.1160) - (278.4120, 4.1520) on Layer M4

It was stopped after four iterations, and T8 keeps double spacing alone. T8
also breaks every signal wire longer than 200 um in repair: the scan inputs of
tiles 4 to 7 had run 480 um along the corridor on one wire, with a 1.45 ns ramp
at the tile's first hold cell, which failed flat setup in functional mode by
up to 430 ps (F2). T8 was routed in a scratch checkout on S5's tile views and
judged by ``signoff --only timing`` (S10) and the flat script (F3).

==============================  ============  ============  ============
Figure at SS                    S7, F2        S10, F3       Limit
==============================  ============  ============  ============
Port registers from their mean  63.4 ps       10.9 ps       45.15 ps
Top clock skew                  82.9 ps       23.4 ps
Tile clock pins                 310 to 342    266 to 269
Flat skew                       103.2 ps      47.2 ps       100 ps
Flat skew at FF                 81.9 ps       39.7 ps       100 ps
Flat insertion                  541.1 ps      441.4 ps      595 ps
Flat setup, all paths           -423.2 ps     +11.1 ps      0
Flat hold, all paths, FF        -0.8 ps       +5.1 ps       0
Top setup, sign-off             +27.6 ps      +14.1 ps      0
Top hold at FF, sign-off        +5.6 ps       +6.8 ps       0
==============================  ============  ============  ============

F2's flat session also counted the port budgets from the mean of every
register, tiles included. F3 counts them from the top's registers, as the
top's sign-off does, and times both modes. T8's top still failed
``electrical`` on the 384 DAC code ports, which had no buffer of the top.

R14, R15: the clean rebuild
---------------------------

R14 is ``make signoff NUM_THREADS=8`` from a clean clone of commit 2426e4c with
an empty ``build/``. It reached both levels' GDS and sign-off in 1 h 40 min.
The tile passed (S11). The top failed two checks on one cause::

    fail pins: 768 supply pins are on no net of their kind (global_connect ties cells that were added late): output1253/VDD, output1253/VSS, ...
    ir: the current of output1253, output1360, output1361 and 381 more cannot be counted, since their supply pins are on no supply net

The 384 DAC port buffers in the north strip are dont_touch from placement on,
and global_connect skips a dont_touch cell (ODB-0383). Commit 5c01308 connects
their supply pins in the top's final stage and stops there if any supply pin
is left on no net. R15 is ``make signoff`` of 5c01308 in R14's build folder:
the stamps reran the top from its final stage onward, and every tile stage and
every earlier top stage was reused from R14 unchanged. A rebuild of 5c01308
from an empty build folder was started and stopped, for time, before it
finished, so R15 is not a run from a clean checkout in one piece.

In R15 both levels give SIGNOFF PASS with the locked limits compared (S13: 28
passed; S14: 30 passed). The top's port registers lie within 8.1 ps of their
mean at SS and its registers within 24.7 ps, static IR drop is 2.20% in the
top and 0.41% in the tile, and the top draws 132.6 mW on the workload (SRAM
figures are estimates). The own checks (C2) pass except F4's all-path setup:

=================================  ==============  =================  ==========
Own check on R15                   Figure          Limit              Result
=================================  ==============  =================  ==========
Flat insertion, SS                 444.1 ps        595 ps             pass
Flat skew, SS and FF               50.7, 42.8 ps   100 ps             pass
Tile-to-tile hops, setup and hold  +261.3, +126.2  0                  pass
Flat setup, all paths, func SS     -42.3 ps        0                  fail
Flat hold, all paths, FF           +4.7 ps         0                  pass
Shift mode, SS and FF              +389.9 ps       0                  pass
Alignment                          1,085 pairs     one track          pass
Longest tile-to-tile net           4.968 um        15 um              pass
Scan shift                         2 + 19 chains   every chain        pass
Four-state reset                   3 of 3          every case         pass
Floorplan check, both levels       pass            targets            pass
=================================  ==============  =================  ==========

F4's two failing endpoints are the first scan flops of tile 7's chains, fed
from ``scan_in[15]`` and one other scan input along the corridor; T8 met the same
paths at +11.1 ps before the north strip was added. The release runs
(``--release``) and ``--record`` were not run on R15, so ``runs/signoff.csv``
still holds S5's and S7's figures.

T9, T10: the scan inputs of the far tiles
-----------------------------------------

F4's two misses had one cause: slew at the tile pins. The tile's timing view
gives each input pin's setup and hold as single figures, taken at the slew of
the BUFx4 that the tile's SDC drives into the pin, and it had no limit on the
slew at its pins, so the top's repair never looked there. A probe of R15's top
(its final database and SPEF at SS, read with the view) found the slew at
``u_tile7/scan_in[1]`` at 408 ps, at ``u_tile4`` to ``u_tile7``'s other scan
inputs 173 to 275 ps, and at ``u_tile5`` to ``u_tile7``'s ``scan_en``, whose pin
is 32.7 fF, 652 to 1,088 ps. Inside the tile each scan input meets two HB4
hold cells, which took 368 ps and 121 ps at that slew in flat timing. The top's
own sign-off read the view's single figures and passed.

Commit fc9e02c gives every input pin of both levels' views a
``max_transition`` of 100 ps, above the 84.6 ps that a tile's own reset
output gives at its neighbour's pin, and marks the 1,085 tile-to-tile nets
dont_touch, so that no repair buffers a hop. T9 ran the top from placement to
its final stage on R15's tile (whose views only gained the limit), at 8
threads. Flat timing on the flow's own netlists and SPEF at SS and FF::

    func ss worst setup -64.0 ps, 1 endpoints below zero: scan_in[15] -> u_tile7/u_bank.g_entry[67].active_q[1]_reg/SI
       1   13.7  235.1  140.3  959.3 v wire2728/Y (HB1xp67_ASAP7_75t_R)
       1    0.9   41.4  203.7 1163.1 v u_tile7/hold2927/Y (HB4xp67_ASAP7_75t_R)

The ECO's slew repair had put an HB1xp67 on the last wire to tile 7, since the
ECO freed the HB delay cells before slew repair. Commit 877b836 frees them only
for hold repair, in the ECO of both levels and in the top's tree and
global-route stages. The tile's ECO then gave the same database as before, so
the tile stayed R15's. T10 (877b836, 8 threads) passed flat timing in both
modes at SS and FF: setup over all paths +10.9 ps at SS (inside tile 1), hold
+7.8 ps at FF, skew 50.6 ps at SS and 44.4 ps at FF, insertion 444.3 ps. A
slew check of T10's top against the view's limit still found one pin over it::

    u_tile7/scan_in[1]                    100.00  121.41  -21.41 (VIOLATED)

The corridor wire before it ran 135 um, under the 200 um wire limit, and the
ECO's repeater for it was a BUFx2, chosen at the tile's 10% slew margin on its
estimate, which gave 101 ps at its own output after routing. Commit 6233f16
breaks the top's wires at 100 um and gives the top's ECO its own 20% slew
margin. A clean rebuild of 877b836 was started beside T10 and stopped at the
top's ECO on this finding.

