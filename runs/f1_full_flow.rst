F1: the whole flow of commit d9d3293 from an empty build folder
===============================================================

Run F1 is ``make grt`` and then ``make gds`` at commit d9d3293 (8 threads,
the committed defaults), in the project's own folder with ``build/`` a link
to an empty folder under ``/var/cache``. It is the first run of the
placement of run P9 (one tie cell per macro and constant) past global
route, and the first full run on a machine whose build folder had been lost
with E9's databases. It reached the first ECO round's route; the second
round, the finish stage and the sign-off were not run, for want of time
before the landing (below). Its stages repeat P9's figures exactly up to
the input of detailed route, which shows that the flow repeats at a fixed
thread count from committed files.

A swap file of 24 GB, made by hand outside the repository, was present
throughout, since the router's peak had come within 0.6 GB of the 48 GB of
memory in earlier runs (records R3 and R4). It was used (below): without it
the route would have been stopped by the kernel.

Stages
------

From ``build/flow/reports/runtime.txt`` (wall time and peak resident size of
each stage, ``/usr/bin/time``):

.. code-block:: text

   synth 194 s 645 MB            floorplan 23 s 932 MB       pdn 159 s 1866 MB
   scan 14 s 678 MB              global_place 429 s 1600 MB  scan_stitch 19 s 869 MB
   place 272 s 2710 MB           cts 556 s 1692 MB           cts_repair 747 s 2908 MB
   grt 1474 s 5002 MB            hold_pads 283 s 2933 MB     grt_repair 1019 s 4964 MB
   route 7198 s 47816 MB         extract_eco 109 s 1040 MB   eco 447 s 5710 MB
   eco_route_1 972 s 47814 MB    (stopped on DRT-1231)
   eco_route_2 1227 s 47768 MB   (stopped on DRT-1231)

From synthesis to the input of detailed route the run took 5,189 s (1 hour
27 minutes), and the detailed route 7,198 s.

.. list-table:: Figures up to the input of detailed route (flow's reports)
   :header-rows: 1

   * - Stage
     - setup WNS / TNS at SS
     - hold WNS at FF
     - cells, cell area
   * - after the tree and its repair (``cts_summary.txt``)
     - +2.4 ps / 0
     - -19.7 ps
     - 138,362, 23,847.4 um2
   * - global route, first repair (``grt_first_summary.txt``)
     - -64.6 ps / -3,861.2 ps
     - -48.3 ps
     - 138,362
   * - global route, second repair with the endpoint delay cells
       (``grt_repair_summary.txt``)
     - -12.3 ps / -19.9 ps
     - -16.4 ps (SS +14.4)
     - 140,533, 24,090.6 um2

These are P9's figures to the digit (record P9). Global route: 0 overflow,
35.80% usage (M2 46.9%, M3 49.9%, M4 45.3%); the clock tree on the
placement estimate: skew 75.7 ps, insertion 368.3 ps, 8 clock pins of
37,613 over 60 ps (82.4 ps worst); these are estimates, which the
extraction of earlier runs read lower (R4's route with the ECO: 69.1 ps,
342.8 ps and 58.7 ps, record SO6).

Placed utilisation
------------------

``scripts/targets.py`` on F1's route and placement (the script of ``make
targets``, run by hand with the route's database, since the final database
was not made):

.. code-block:: text

   PASS  slvt share             8.56%  at most 25%          12036 of 140586 standard cells
   PASS  hold buffer area       6.63%  under 10%            21910 cells, 1597.2 of 24092.9 um2
   PASS  utilisation placed    52.91%  52% +/- 1            27234.1 of 51475.0 um2
         utilisation           58.35%  not judged           30034.9 of 51475.0 um2

The placed utilisation of the flow of commit d9d3293 meets 52% +/- 1
(P7, the placement of E9: 53.05%). The share and area figures here are the
route's; the final database adds the ECO's cells.

Detailed route (R5)
-------------------

.. code-block:: text

   [INFO DRT-0176] GCELLGRID X 0 DO 803 STEP 570 ;
   [INFO DRT-0177] GCELLGRID Y 0 DO 206 STEP 570 ;
   [INFO DRT-0199]   Number of violations = 55372.
   [INFO DRT-0267] cpu time = 03:58:31, elapsed time = 00:32:19, memory = 46369.54 (MB), peak = 47810.90 (MB)
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 13:08:47, elapsed time = 01:47:30, memory = 43103.08 (MB), peak = 47816.99 (MB)
   Total wire length = 1323959 um.
   Total number of vias = 1729591.
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Pass
     - R4 violations (time)
     - R5 violations (time)
   * - 0
     - 56,717 (30 min)
     - 55,372 (32 min)
   * - 1
     - 11,107 (33 min)
     - 10,879 (35 min)
   * - 2
     - 9,129 (23 min)
     - 8,569 (26 min)
   * - 3
     - 429 (13 min)
     - 399 (12 min)
   * - 4 and on
     - 18, 20, 13, 1, 1, 0 (3 min)
     - 5, 0 (2 min)

The route used the swap file: the memory in use (``free``, every 30 s)
stood at 47 to 48 GB from pass 0 on, with up to 7.1 GB swapped out, and the
passes after the first took 2 to 3 minutes longer than R4's. The peak is
the working set of one batch of workers: the router deals its clips of 7 x 7
cells of the grid above (3,450 clips) to four interleaved groups, about 870
to a group, and keeps every worker of a batch until the batch ends; the cap
on a batch is a constant of this router and not a setting of
``detailed_route``, so each group ran as one batch (record R4).

First ECO round (E10)
---------------------

The ECO's extraction of the route read setup at SS -32.5 ps (TNS -729.8 ps)
and hold at FF -15.3 ps (-943.5 ps); R4's, for E7: -20.3 ps and -21.1 ps.
The round mended two clock nets (one trunk driver resized and moved by 5.6
um), split 14 nets over the slew limit with 16 buffers, inserted 459 hold
buffers and two endpoint delay cells, and changed 1,065 cells; its own view
after the edits (``eco_after_summary.txt``, the placement estimate on the
changed nets): setup at SS +8.0 ps, hold at FF +6.0 ps, 141,578 cells.

Its route met DRT-1231 (a pin without an access point) on pins that the
script's list did not hold, each time after the pin access and part of the
first pass, and the make rule started it again with the pin's net stripped:

.. code-block:: text

   eco route: no access point for g_quad\[0\].u_queue.g_residue\[3\].g_position\[3\].g_row\[2\].word\[15\]$_DFF_P_/SE
   eco route, attempt 2: openroad -no_init -no_splash -exit -threads 8 flow/eco_route.tcl
   eco route: no access point for g_quad\[1\].u_queue.g_residue\[2\].g_position\[3\].g_row\[3\].word\[50\]$_DFF_P_/SE
   eco route, attempt 3: openroad -no_init -no_splash -exit -threads 8 flow/eco_route.tcl

Like the four pins that ``flow/eco_route.tcl`` names from runs E7 and E8,
both are scan-enable pins of the queues' word flops, on nets that the
round's edits did not touch. Each failed session cost 16 minutes or more
(attempt 1: 972 s, attempt 2: 1,227 s; the pin access alone takes about 9
minutes of each), and the router's peak was reached before each failure.

A check before the route cannot find these pins. ``scripts/pin_access_probe.tcl``
ran the router's pin access (``pin_access``, 14 threads, 7 minutes) on the
round's edited database (``5_5_eco_grt.odb``) and read each connected pin's
preferred access points:

.. code-block:: text

   probe: ...word\[15\]$_DFF_P_/SE pref 1 wire 1 placed 67608 39690
   probe: ...word\[50\]$_DFF_P_/SE pref 1 wire 1 placed 91530 71010
   probe: ...word\[27\]$_DFF_P_/SI pref 1 wire 1 placed 128250 52920
   probe: 0 of 533354 connected pins without a preferred access point

So every pin, the three that stopped the route among them, has an access
point after pin access, and DRT-1231 arises inside the router's workers on
a net that still has its wires; stripping such a net is what let the next
session pass in runs E7 to E9. Stripping and routing again every net of
the round's neighbourhood from its guides would avoid the failures at the
cost of a larger route, and is not tried yet.

Added after run E11: the conclusion that no check before the route can
find these pins was wrong. Each of the three has a wire of its net that
ends on a GCell edge on the pin, with the pin's access points across that
edge, and a search of the wires after the pin access lists all three
(``flow/stale_access.tcl``, record E11).

Why the run stopped here
------------------------

After the third failed session the first round had used 6,110 s, against
3,323 s for E9's whole first round, and the second round (about an hour),
the finish stage and the sign-off (about 68 minutes) could not end before
the work had to land. The run was stopped during the fourth session of the
first round's route. Nothing of F1 is signed off: the figures above are
the flow's own reports and the targets script.
