REL1: release run from a clean checkout, with the route in steps
================================================================

Run REL1 is ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=13
SIGNOFF_FLAGS=--record`` in a fresh clone of commit ea6e720, with an empty
build folder (a link to an empty cache folder), no swap file (``swapon
--show`` printed nothing at the start) and an environment of only ``HOME``
(an empty folder) and ``PATH``. It started at 18:09 UTC on 2026-12-26,
was stopped in the second ECO round at the end of that working period, and
was resumed in the same clone and build folder at commit 908bc61 (below).
It built the final database with every route under 30 GB without swap,
and its sign-off step SO9 gave SIGNOFF PASS. Every own script passed, and
so did the hand-off views' checks. The release bars (run SO10) were then
applied to the same database.

Commit ccf7854 changed one stage for it. The detailed route and each ECO
route run the router's passes in steps on clips of 14 GCells in place of
the router's own 7 (``flow/route_steps.tcl``). Commit ea6e720 only shortened
comments of the route scripts.

Why the clips are larger
------------------------

The detailed router keeps each worker's check data until the worker's
batch ends. A worker's data covers its clip grown by 2 um on every side
(the router's thread-safe margin), and a batch is every fourth clip of the
die, up to 1,024 workers. At the router's 7 GCells (3.99 um) a batch here
is about 870 clips of 8 x 8 um, and that set the peak of 47.8 GB in R5 and
in both ECO routes of E11 (record R4 has the pattern of the resident size
within a pass). At 14 GCells a batch is about 218 clips of 12 x 12 um,
about 56% of that area. ``detailed_route -single_step_dr`` sets the router
up (pin access, track assignment, routing data) and leaves the passes to
``drt::step_dr``, which takes a clip size for each pass.
``flow/route_steps.tcl`` runs the router's own list of passes (its FlexDR
strategy, with the route-shape cost 8 and marker cost 32) with every clip
of 7 and 5 GCells and its offset doubled, stops at the first pass with no
violation, and ends with ``drt::step_end``. As in the router, a full
rip-up is incremental in the first three passes over existing wires, which
is the case of the ECO routes.

A first start of the same route at ccf7854 in the working build folder
(same input, stopped at 30% of its first pass to leave the machine to this
run) showed the effect early: 17.3 GB at 20% of the first pass, where R5
had 30.8 GB.

Stages
------

Every stage up to global routing gave the same database as run F1, byte
for byte (``md5sum`` of ``1_synth.v``, ``4_place.odb``, ``5_1_cts.odb``,
``5_2_cts.odb`` and ``5_3_2_grt.odb``), so the route started from exactly
R5's input.

.. list-table::
   :header-rows: 1

   * - Stage
     - REL1 wall time (peak)
     - F1 wall time (peak)
   * - synthesis to detailed placement
     - 941 s
     - 1,110 s
   * - clock tree and its repair
     - 1,204 s
     - 1,303 s
   * - global route, hold pads and second repair
     - 2,720 s
     - 2,776 s
   * - detailed route
     - 7,735 s (27,967 MB)
     - 7,198 s (47,816 MB, with swap)

Detailed route (R6)
-------------------

.. code-block:: text

   route steps: pass 0 clip 14 offset 0 rip-up mode 1
   [INFO DRT-0199]   Number of violations = 41513.
   [INFO DRT-0267] cpu time = 04:31:37, elapsed time = 00:35:45, memory = 23411.57 (MB), peak = 26245.23 (MB)
   ...
   route steps: pass 5 left 0 violations
   Total wire length = 1318137 um.
   Total number of vias = 1653473.
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Pass
     - R5, clips of 7: violations (time)
     - R6, clips of 14: violations (time)
   * - 0
     - 55,372 (32 min)
     - 41,513 (36 min)
   * - 1
     - 10,879 (35 min)
     - 11,339 (30 min)
   * - 2
     - 8,569 (26 min)
     - 10,727 (30 min)
   * - 3
     - 399 (12 min)
     - 480 (14 min)
   * - 4 and on
     - 5, 0 (2 min)
     - 48, 0 (3 min)
   * - peak memory
     - 47,817 MB (with swap)
     - 27,967 MB (no swap)
   * - wire, vias
     - 1,323,959 um, 1,729,591
     - 1,318,137 um, 1,653,473

The route peaked at 28.0 GB on 8 threads with no swap, against the limit
of 40 GB, and ended with no violation after six passes. It took 9% longer
than R5 (7,735 s against 7,198 s for the stage). The resident size no
longer climbs by batches to the machine's limit: from the end of the first
pass's first batch to the end of the route it stayed between 20.7 and
27.9 GB (samples every 30 s).

First ECO round
---------------

The first ECO round's timing before its repair matches E10's on R5
(``reports/eco_before_summary.txt``): setup -33.4 ps at SS (E10 -32.5) and
hold -14.5 ps at FF (E10 -15.3). The round changed 1,314 cells (E11: 1,065)
and routed 4,791 nets again. Its estimate after the repair was +7.7 ps of
setup at SS and +6.0 ps of hold at FF (E11: +8.0 and +6.0). The search for
wire ends on GCell edges listed 64 pins on 63 nets (E11: 120 on 119), since
the clips of R6 end on every 14th GCell edge.

The round's route ran in one session with the same steps, incremental in
its first three passes, and ended with no violation:

.. list-table::
   :header-rows: 1

   * - Pass
     - E11 round 1, clips of 7: violations (time)
     - REL1 round 1, clips of 14: violations (time)
   * - 0
     - 17,785 (21 min)
     - 12,595 (16 min)
   * - 1
     - 1,301 (22 min)
     - 1,861 (13 min)
   * - 2
     - 751 (5 min)
     - 1,148 (6 min)
   * - 3 and on
     - 30, 0 (3 min)
     - 44, 4, 4, 0 (6 min)
   * - session, peak memory
     - 4,547 s, 47,812 MB (with swap)
     - 3,998 s, 29,670 MB (no swap)

Both pin accesses of the session still took 12.2 and 11.5 minutes.

Extracted after that route (``reports/eco2_before_summary.txt``), setup was
+6.1 ps at SS and hold -0.4 ps at FF on one endpoint, against +6.6 and
-0.3 ps after E11's first round. The second round's repair then changed 49
cells and left 125 nets to route again.

Second ECO round
----------------

The run went on after a stop of the working period: ``make signoff`` with
the same arguments, in the same clone and build folder, brought forward to
commit 908bc61, whose flow, constraints, RTL and check files are those of
ea6e720 (``git diff ea6e720 908bc61`` touches only ``README.md``,
``doc/``, ``runs/`` and ``signoff/pending``). Still without swap, it
extracted the first round's database again, repeated the second round's
repair with the same result (49 cells changed, 125 nets to route again)
and routed it.

.. code-block:: text

   eco: 0 hold endpoints given a delay cell, 0 left for want of setup slack
   eco: 49 cells new, resized or moved
   eco: 47 abutting cells, 125 nets routed again
   eco route: 41 pins on 39 nets with a wire end on a GCell edge away from their access points
   route steps: pass 5 left 0 violations
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Pass
     - E11 round 2, clips of 7: violations
     - REL1 round 2, clips of 14: violations (time)
   * - 0
     - 3,228
     - 621 (14 min)
   * - 1
     - 252
     - 91 (14 min)
   * - 2
     - 138
     - 71 (2 min)
   * - 3 and on
     - 0
     - 7, 7, 0 (7 min)
   * - session, peak memory
     - 4,014 s, 47.8 GB (with swap)
     - 4,166 s, 28,641 MB (no swap)

The session's two pin accesses took 14.6 and 13.9 minutes, so the rest of
the session took about 40 minutes. The flow's final report on the finished
database (``reports/final_summary.txt``, extracted):

.. list-table:: Flow's final report (ps)
   :header-rows: 1

   * - Run
     - setup WNS at SS
     - hold WNS at SS
     - hold WNS at FF
     - cells, cell area
     - hold cells
   * - E11 (route R5, commit 6a33970)
     - +6.5
     - +23.3
     - +2.7
     - 141,707, 24,180.4 um2
     -
   * - REL1 (route R6, commit ea6e720)
     - +6.3
     - +24.1
     - +5.3
     - 141,879, 24,191.7 um2
     - 23,274 (7.01% of cell area)

.. list-table:: Stage times after the first ECO round
   :header-rows: 1

   * - Stage
     - REL1 wall time (peak)
   * - extraction and second ECO repair
     - 133 s and 544 s (5,635 MB)
   * - second ECO route
     - 4,166 s (28,641 MB)
   * - finish, GDS, picture
     - 416 s, 36 s, 15 s

Every route of the run stayed under 30 GB on 8 threads without swap: 28.0 GB
in the detailed route, 29.7 GB and 28.6 GB in the two ECO routes, against the
limit of 40 GB.

Sign-off (SO9)
--------------

``make signoff`` then ran ``signoff run signoff/scilla_rqd.toml -j 13
--record`` on the final database (run SO9, 6,677 s, the last 1,500 s or so
beside the release bars' run below). ``signoff/pending`` still held the
project's own row for the router's memory, which the command does not read.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 2816 s
   PASS  routing      6 of 6 items passed, 6677 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS scilla_rqd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 28 checks that passed are those of SO8. The worst paths of each mode and
corner are in ``reports/so9_worst_paths.txt``.

.. list-table:: Run SO8 (E11's database, commit 166694c) against run SO9 (REL1's database)
   :header-rows: 1

   * - Figure
     - SO8
     - SO9
   * - setup WNS at SS, func
     - +6.5 ps
     - +6.3 ps (``showing_head`` of link column 0 into ``term_full[16]``
       of CRC slot 3)
   * - hold WNS at FF / TT / SS
     - +2.7 / +11.7 / +23.3 ps
     - +5.3 / +13.2 / +24.1 ps (at FF a queue word register into an SRAM's
       ``wdata_in``, an estimate on the SRAM's typical view)
   * - output setup at SS / output hold at FF
     - +218.6 / +33.9 ps
     - +217.9 ps (``trk_rd_data[122]``) / +34.5 ps (``trk_rd_data[250]``)
   * - data slew at SS / TT / FF
     - 302.0 / 290.6 / 287.6 ps
     - 302.1 / 288.1 / 284.8 ps, against 320
   * - capacitance
     - 16.98 fF worst
     - 19.07 fF worst at FF, against 23.04
   * - port skew of clk at SS
     - 29.7 ps
     - 29.6 ps against 50
   * - clock-tree slew at TT (sign-off)
     -
     - 44.7 ps against 60
   * - power at TT, workload
     - 232.6 mW
     - 232.5 mW (an estimate)
   * - IR drop VDD / VSS
     - 2.17% / 1.85%
     - 2.17% / 1.85% (an estimate)
   * - placed cells, cell area (sign-off)
     - 141,760, 24,182.7 um2
     - 141,932, 24,194.1 um2
   * - wire length, vias
     - 1,322,980 um
     - 1,317,717 um, 1,658,894
   * - routing check
     - 0 opens, 0 violations, 0 shorts
     - 0 opens of 144,018 nets, 0 violations, 0 shorts

Own scripts and hand-off
------------------------

The project's own steps of ``make signoff`` ran after the sign-off, one at
a time, each on REL1's final database and each also on its bad input, in
3,637 s. The second part of the run ended with exit status 0 after
15,632 s. Counting each stage once, REL1 took 22,537 s from an empty build
folder to the GDS, 6,677 s for the sign-off and 3,637 s for the own steps
(32,851 s), with a peak of 29.7 GB in the first ECO route.

.. code-block:: text

   ok    signoff run signoff/scilla_rqd.toml -j 13 --record
   ok    make --no-print-directory handoff
   ok    make --no-print-directory prove-checker
   ok    make --no-print-directory fourstate
   ok    make --no-print-directory scan-shift
   ok    make --no-print-directory clock-report
   ok    make --no-print-directory targets
   ok    make --no-print-directory fourstate-test
   ok    make --no-print-directory scan-shift-test
   ok    make --no-print-directory clock-report-test
   ok    make --no-print-directory targets-test
   ok    make --no-print-directory prove-checker-test
   ok    make --no-print-directory handoff-budgets-test
   ok    make --no-print-directory handoff-pins-test
   ok    make --no-print-directory handoff-scan-test

   SCAN SHIFT PASS: 17 chains, 2348 cycles
   FOURSTATE PASS: control outputs known for 200 clk and 30 reg_clk cycles after reset
   handoff budgets: every port meets its budget, and every port group's model slack is within 15 ps of nominal flat timing
   PINS PASS: every pin of the LEF and the GDS is on the final database's layer and place, and neither has another
   SCAN PASS: 17 chains traced, every scan cell on one

``make targets`` gave an SLVT share of 8.48%, a hold-buffer area of 7.00%
(23,231 cells, 1,693.5 of 24,194.1 um2) and a placed utilisation of 52.91%.
The clock report (``reports/rel1_clock_report.txt``) met every limit: skew
of ``clk`` over all 33,525 sinks 59.6 ps at SS, 48.5 at TT and 43.9 at FF,
the latest sink at 333.0 ps at SS, and a worst tree slew of 55.0 ps at SS
(SO8: 63.8, 51.7 and 46.3 ps, 338.5 ps, 59.5 ps). The hand-off views were
written from the final database, and the abstract and GDS carry all 2,303
pin shapes of the 2,263 ports at the database's layer and place.

Release bars (SO10)
-------------------

With the router's memory met, the project's own row left
``signoff/pending``, which was then empty (commit 9661ed9). The clone was
brought forward to that commit, and ``signoff run signoff/scilla_rqd.toml
--release -j 13 --out build/signoff_release`` ran on the same final
database, at first beside the own scripts above.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 6411 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scilla_rqd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars passed every check of SO9 again, and the record check held
the 16 figures that SO9 had written to ``runs/signoff.csv`` to the
measured ones (``report.json``: ``release`` true). It took 6,436 s with a
peak of 17.1 GB.

Not covered by this run
-----------------------

REL1 ran in two parts across a stop of the working period, in one clone
and one build folder, and not as one uninterrupted command. The second
part redid the extraction and repair of the second ECO round, whose first
attempt the stop had cut off, and gave the same edit (49 cells, 125 nets).
The run's figures of time include the stages of both parts once, and leave
out the cut-off attempt (547 s).
