REL1: release run from a clean checkout, with the route in steps
================================================================

Run REL1 is ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=13
SIGNOFF_FLAGS=--record`` in a fresh clone of commit ea6e720, with an empty
build folder (a link to an empty cache folder), no swap file (``swapon
--show`` printed nothing at the start) and an environment of only ``HOME``
(an empty folder) and ``PATH``. It started at 18:09 UTC. By the end of
the working period it had routed the design clean and finished the first
ECO round, each route under 30 GB without swap, and it was stopped in the
second ECO round.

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

Not done in this run
--------------------

The run was stopped at the end of the working period, in the second ECO
round. The second round's route, the finish stage, the sign-off and the
own scripts have not run here. Since every stage is redone only when the
content of its inputs changes, ``make signoff`` in the same clone goes on
from the last stage written (``5_5_eco.odb``), also after the clone is
brought forward to a later commit whose flow files are the same.
