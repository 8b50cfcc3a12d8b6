E2: ECO with the abutting cells' nets rerouted, stopped
=======================================================

Run E2 is the ECO stage of commit 23028e1 on the route of run R2. Its
repair is the same as run E1's (36 repeaters on 21 long nets, 22 cells
sized up, 3,125 hold buffers). It then destroys the wires of the signal nets
of every cell that abuts a new or resized one as well:

.. code-block:: text

   eco: 3174 cells new, resized or moved
   eco: 2998 abutting cells, 10512 nets routed again

The router went past the point where run E1 stopped, and no pin lacked an
access point (no DRT-1231 in the log). Its first pass, however, left as
many violations as a route from scratch, and took 41 minutes with the
machine in swap beside the sign-off's own scripts:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 36167.
   Short                0   3278    218   4677     92   2909     66    294      9    321      2     10
   eolKeepOut           0   5511      0   2312      0   2241      0    183      0    120      0      3
   [INFO DRT-0267] cpu time = 03:07:47, elapsed time = 00:41:23, memory = 45562.58 (MB), peak = 46852.97 (MB)

The run was stopped at the start of its second pass, since the two full
passes that run R2 needed after its first (about an hour) did not fit the
time left before the results had to be recorded. No ECO database exists.

Rerouting 10,512 nets, with 3,125 new cells pushed into the rows, puts the
router back to the start. The 3,125 hold buffers are most of the change,
and they mend scan paths behind the clock copies that global route makes.
Mending those copies in the tree, and repairing hold before detailed
routing, would leave the ECO a few dozen cells, which is the size at which
it is meant to run.
