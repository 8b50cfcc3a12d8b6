R2: detailed route, clean
=========================

Run R2 routes the database of run G2 in detail (``make route``, commit
04e3a7c) on M2 to M7 with 8 threads. It ends clean after eight passes in
1 hour 46 minutes, where run R1 was stopped in its second pass after about
two hours.

Two of the three changes made after run R1 act here: the cells are spread
to a lower local density, and global route holds back half of M2 and 0.4 of
M3, so the guides ask less of the layers that carry the cells' pin access.
The third, dropping the maze log, did not lower the memory: the router
again peaked at 47.8 GB, carried by a swap file on this 47 GB machine.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 55212.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   2802      0    445      0    417      0     34      0      5      0      7
   Metal Spacing      537   1033      0   2638      0    849      0     65      0     65      0      8
   Short                0   3131    104   1158     68   1121     43    194     40    363     14     22
   eolKeepOut           0  17460      0   1515      0   2342      0    148      0     15      0     21
   [INFO DRT-0267] cpu time = 03:58:04, elapsed time = 00:31:36, memory = 46378.65 (MB), peak = 47640.73 (MB)
   ...
   [INFO DRT-0195] Start 7th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 13:09:46, elapsed time = 01:45:38, memory = 42946.44 (MB), peak = 47814.98 (MB)
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Pass
     - R1 violations (time)
     - R2 violations (time)
   * - pin access
     - (13 min)
     - (11 min)
   * - 0
     - 73,985 (37 min)
     - 55,212 (32 min)
   * - 1
     - 56,538 at 40%, stopped
     - 10,746 (35 min)
   * - 2
     -
     - 8,627 (24 min)
   * - 3
     -
     - 359 (13 min)
   * - 4 to 7
     -
     - 12, 8, 8, 0 (3 min)

The routed wire is 1,318,800 um with 1,665,438 vias. The router's antenna
check finds nothing. 45 nets that carried the name of their driving
instance (clock copies and port buffers) were renamed before the database
was written, so that the extracted SPEF reads back whole.

Not measured in this run: timing on the routes, which the extraction of the
ECO stage and of the final stage gives.
