E11: both ECO rounds on F1's route, with the search for stale wire ends
=======================================================================

Run E11 is ``make gds`` at commit 6a33970 (8 threads), in the build folder
of run F1: from F1's detailed route (R5, commit d9d3293) it runs both ECO
rounds, the finish stage and the GDS. The stages before the ECO were not
run again, since their inputs have the same content at both commits
(``build/flow/stamps``). Commit 6a33970 adds one thing to F1's flow: before
each ECO route, the nets of pins on which a wire ends on a GCell edge away
from the pin's access points are stripped of their wires and routed again
from their global routes (``flow/stale_access.tcl``). The hand-made swap
file of F1 was present.

The cause of DRT-1231 in the ECO's route
----------------------------------------

Run F1's first ECO round (E10) stopped three times with DRT-1231 ("Pin ...
does not have access point"), each time on another pin of a queue's word
flop, and ``scripts/pin_access_probe.tcl`` had shown that each of those
pins has a preferred access point. The pin's shapes and its net's wires on
E10's edited database (after ``pin_access``, read with odb) show what the
router meets. For the first pin, ``word[15]`` SE (SDFHx1 at 67.608,
39.690 um, flipped), in DBU:

.. code-block:: text

   pin SE:  M2 67819 39906 68837 39924 (a strap across the cell), M1 and V1 at both ends
   net31565 on M2:  67653 39915 -> 67830 39915,  67830 39915 -> 67833 39915
   preferred access point of SE: 67833 39843
   GCell edges every 570 DBU from 0: 67830 = 119 x 570, and 119 = 17 x 7

The route of R5 cut the net's M2 wire at x = 67.830 um, an edge of its
worker boxes (7 x 7 GCells), and the cut lies on the pin's M2 strap. In an
ECO route, which starts from the existing wires, the detailed router finds
a net's pins inside a worker box from the ends of its wires in that box,
and then keeps only those access points of each pin that lie in the box; a
pin with none left stops the route with DRT-1231 (OpenROAD's detailed
router, FlexDRWorker's net initialisation: ``initNets_searchRepair`` and
``initNet_term_helper``). The worker whose box ends at x = 67.830 um holds
the wire end but not the access point 3 nm further east. In a first route
the workers build the nets from their global routes instead, which is why
R5 itself passed.

``flow/stale_access.tcl`` lists every standard-cell pin on which a wire of
its net on M1 or M2 ends on a GCell edge, where a GCell that holds the end
holds none of the pin's preferred access points. That over-counts (a worker
box spans 7 GCells, and a pin may have other access points), and catches
the cut above. ``flow/eco_route.tcl`` now runs ``pin_access`` and the search before the
route and strips the nets that it lists; the pins file of a failed session
stays as a fallback. The fixed list of four pins from runs E7 and E8 is
gone, since the search finds such pins in any layout. On the first round's
edited database, which the round made again exactly as in E10 (1,065 cells
changed, the same edits), the search took 17 s after the pin access and
listed the three pins of E10 among 120 pins on 119 nets (62 scan inputs,
25 scan enables, 32 data pins and one clock pin):

.. code-block:: text

   eco route: wire end of net31565 on a GCell edge at 67.83 39.915 um on g_quad\[0\].u_queue.g_residue\[3\].g_position\[3\].g_row\[2\].word\[15\]$_DFF_P_/SE, away from its access points
   eco route: wire end of net31515 on a GCell edge at 91.77 71.235 um on g_quad\[1\].u_queue.g_residue\[2\].g_position\[3\].g_row\[3\].word\[50\]$_DFF_P_/SE, away from its access points
   eco route: wire end of net36599 on a GCell edge at 128.82 53.037 um on g_quad\[1\].u_queue.g_residue\[0\].g_position\[0\].g_row\[0\].word\[27\]$_DFF_P_/SI, away from its access points
   eco route: 120 pins on 119 nets with a wire end on a GCell edge away from their access points

``scripts/stale_access_probe.tcl`` repeats the search by hand on a round's
edited database and fails if one of E10's three pins is not listed. Run on
the first round's edited database after E11 (665 s on 8 threads, most of it
the pin access), it listed all three and ended with exit code 0:

.. code-block:: text

   probe: 120 pins on 119 nets, 14 s
   probe: listed net31565 {g_quad\[0\].u_queue.g_residue\[3\].g_position\[3\].g_row\[2\].word\[15\]$_DFF_P_/SE} 67830 39915
   probe: listed net31515 {g_quad\[1\].u_queue.g_residue\[2\].g_position\[3\].g_row\[3\].word\[50\]$_DFF_P_/SE} 91770 71235
   probe: listed net36599 {g_quad\[1\].u_queue.g_residue\[0\].g_position\[0\].g_row\[0\].word\[27\]$_DFF_P_/SI} 128820 53037

The search over-counts by design, and it has not been shown to find every
such pin in another layout: a pin that it misses still stops a session,
which the make rule then reruns as before.

First round
-----------

The round's edits are E10's. Its route ran in one session and ended
clean:

.. list-table:: First round's route: E10 and E11
   :header-rows: 1

   * - Run
     - Sessions
     - Wall time
     - Violations by pass
   * - E10
     - 3 stopped on DRT-1231 (972, 1,227 and 3,355 s), the 4th stopped by hand
     - 5,554 s and more
     - pass 2 reached once
   * - E11
     - 1
     - 4,547 s (two pin accesses of 10.5 min each, then 51.7 min of route)
     - 17,785, 1,301, 751, 30, 0

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:08:11, elapsed time = 00:51:43, memory = 44137.55 (MB), peak = 47812.60 (MB)
   Total wire length = 1322888 um.
   [INFO ANT-0002] Found 0 net violations.

The pin access runs twice in each session, once for the search and once
inside ``detailed_route``, which costs 10.5 minutes. The memory in use stood
at 48 GB during the first two passes, with up to 10,244 MB swapped out (``free -m``, every 60 s).

.. list-table:: Flow's figures around the first round (ps)
   :header-rows: 1

   * - Database
     - setup WNS / TNS at SS
     - hold WNS / TNS at FF
     - cells
   * - R5's route, extracted (``eco_before_summary.txt``)
     - -32.5 / -729.8
     - -15.3 / -943.5
     - 140,533
   * - after the edits, on the estimate (``eco_after_summary.txt``)
     - +8.0 / 0
     - +6.0 / 0
     - 141,578
   * - first round's route, extracted (``eco2_before_summary.txt``)
     - +6.6 / 0
     - -0.3 / -0.3
     - 141,578

Second round and finish
-----------------------

The second round mended the last hold endpoints at FF with 108 hold
buffers (103 endpoints), split one net over the slew limit with 6 buffers
and changed 129 cells; it moved no tree driver. The search listed 61 pins
on 60 nets before its route, which again ran in one session:

.. code-block:: text

   eco: 129 cells new, resized or moved
   eco: 141 abutting cells, 518 nets routed again
   eco route: 61 pins on 60 nets with a wire end on a GCell edge away from their access points
   [INFO DRT-0199]   Number of violations = 0.
   (passes: 3,228, 252, 138, 0 violations; 4,014 s; 47.8 GB peak)

.. list-table:: Flow's final report (``final_summary.txt``, extracted, ps)
   :header-rows: 1

   * - Run
     - setup WNS at SS
     - hold WNS at SS
     - hold WNS at FF
     - cells, cell area
     - hold cells
   * - E9 (route R4, commit 2781efd)
     - +2.8
     - 
     - +2.4
     - 143,123, 24,229.9 um2
     - 
   * - E11 (route R5, commit 6a33970)
     - +6.5
     - +23.3
     - +2.7
     - 141,707, 24,180.4 um2
     - 23,084 (6.96% of cell area)

Stage times (``build/flow/reports/runtime.txt``):

.. code-block:: text

   extract_eco 106 s 1040 MB    eco 442 s 5708 MB    eco_route_1 4547 s 47812 MB
   extract_eco2 109 s 1043 MB   eco2 437 s 5698 MB   eco2_route_1 4014 s 47817 MB
   finish 304 s 5236 MB         gds 23 s 1415 MB     image 10 s 1697 MB

Both rounds took 9,655 s, where E10's first round alone had used 6,110 s
when it was stopped. With F1's stages up to the route (5,189 s and 7,198 s),
the flow of the head from an empty build folder to the GDS takes 22,379 s
(6.2 hours) on this machine with 8 threads, of which the detailed route and
the two ECO routes are 15,759 s (4.4 hours); the sign-off comes on top. The pin access inside ``detailed_route`` repeats the one that
the search needs, so each ECO route could be 10.5 minutes shorter if the
router took the access points from the search's session.

Nothing else failed. The router's peak stayed at 47.8 GB in both ECO
routes, over the 40 GB of the specification and within 0.2 GB of the
machine's memory, with the hand-made swap file in use.

Run SO8 signed off this database (SIGNOFF PASS, record SO8).
