R4: detailed route of the push-register RTL
===========================================

Run R4 routes the database of run G4 in detail (``make route`` at commit
d054ad9, 8 threads, M2 to M7). It ends with no violation after ten passes
in 1 hour 43 minutes of routing (6,800 s for the stage), and the router's
antenna check finds nothing.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 56717.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0      0   2853      0    435      0    442      0     32      0     12      0      2
   Metal Spacing      549      0   1081      0   2742      0    898      0     67      0    126      0      9
   Short                0      1   3115     95   1200     70   1180     31    230     35    394      5     23
   eolKeepOut           0      0  17892      0   1483      0   2485      0    175      0     51      0      6
   [INFO DRT-0267] cpu time = 03:46:27, elapsed time = 00:29:53, memory = 4841.86 (MB), peak = 46137.90 (MB)
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Pass
     - R3 violations (time)
     - R4 violations (time)
   * - 0
     - 55,784 (27 min)
     - 56,717 (30 min)
   * - 1
     - 10,876 (31 min)
     - 11,107 (33 min)
   * - 2
     - 9,507 (22 min)
     - 9,129 (23 min)
   * - 3
     - 315 (12 min)
     - 429 (13 min)
   * - 4 and on
     - 3, 0 (1 min)
     - 18, 20, 13, 1, 1, 0 (3 min)

The routed wire is 1,345,238 um with 1,740,244 vias, on 140,263 cells
(R3: 1,334,204 um on 131,140 cells; the difference is mostly the hold
cells). 2,022 nets that carried the name of an instance were renamed before
the database was written.

Memory
------

The router peaked at 46.1 GB (``/usr/bin/time``: 46,137 MB; R3: 47,745 MB)
against the aim of 40 GB. This run tested the cause that run R3 left open.
The router's progress lines and samples of its resident size show the
pattern: within a pass its memory climbs by about 100 MB a second while a
batch of workers routes, and drops when the batch ends (pass 0 of this run:
15.8 GB at 10%, 29.2 GB at 20%, 10.1 GB at 30%, 37.5 GB at 50%, 6.2 GB at
100%). The router keeps every worker of a batch until the batch is
committed, so the peak is the working set of the largest batch, which
follows the die's area and the routing grid, not the thread count.

Under glibc the freed pages stayed with the process, so it held its
highest batch to the end (45.8 GB after pass 0 of R3). Under jemalloc,
which this run used (``LD_PRELOAD``), they go back between batches, but the
largest batch still reaches 46.1 GB. A trial of pass 0 on R3's database
under jemalloc (stopped at 80%) had peaked at 43.0 GB. The allocator
therefore does not lower the peak, and the flow of later commits goes back
to the default one. The batch size is not a setting of this OpenROAD's
``detailed_route``, so the peak stays an open item; the route ran with the
hand-made swap file present.

Not measured here: timing on the routes (run SO3 extracts them), and the
ECO stage, which was not run: the trial E3 showed that its route works on
the whole die when the repair touches thousands of cells, which would
have cost another route of this length before the sign-off run. The finish
stage took the route directly (``FINISH_FROM=5_4_route``).
