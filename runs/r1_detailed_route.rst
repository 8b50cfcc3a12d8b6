R1: detailed route, stopped
===========================

Run R1 routes the database of run G1 in detail (``make route``, commit
26d2408) on M2 to M7 with OpenROAD's detailed router. It did not finish.

On 12 threads the first pass reached 70% with 31,918 violations and 40.8 GB
of memory, and the kernel stopped the process when the machine's 47 GB ran
out (``Out of memory: Killed process ... openroad.bin``). On 8 threads
(``ROUTE_THREADS``, now the default) pin access took 13 minutes and the first
pass 37 minutes, with a peak of 47.8 GB that a swap file carried:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 73985.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      387      0   1783      0   3729      0   1102      0     46      0    130      0      3
   Short                0      1   7039    264   2118    103   1687     54    179     51    343     16     41
   eolKeepOut           0      0  20712      0   3188      0   3850      0    222      0     42      0      6
   [INFO DRT-0267] cpu time = 04:39:57, elapsed time = 00:36:44, memory = 46474.37 (MB), peak = 47836.79 (MB)
   Total wire length = 1362819 um.

The second pass stood at 56,538 violations at 40%, after 17 minutes, when
the run was stopped to keep the session's time for the records. At that rate
the route would have needed about two more hours, and the sign-off another
hour after it.

Most violations are end-of-line keep-outs and shorts on M2, beside the cell
pins, where the placement is densest (56% of the core at global route).
Both the memory and the time are the next run's first subject. The router
was also writing its maze log (``-output_maze``), which this flow does not
need.

Not run: the rest of the route, the ECO, fill, GDS and the sign-off.
