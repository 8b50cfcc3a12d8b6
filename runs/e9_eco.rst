E9: both ECO rounds by make, the second repairing setup only where it fails
===========================================================================

Run E9 is ``make eco2`` at commit 2781efd in the flow's own folder (8
threads), then ``make gds``: the first ECO round on run R4's route and the
second round on the first's routed result, both by the make rule alone. Run
SO6 signs it off.

Causes taken up:

- E8 (the second round in a scratch folder) met hold at FF but missed setup
  at SS by 4.2 ps on the splitter's head-gate path: that round's setup
  repair took the path from +3.3 ps, met on extraction, to +6.2 ps on the
  estimate with a pin swap, and the new routes of the swapped cell's nets
  made one stage 7.1 ps slower.
- Every ECO route so far (E5, E7, E8) stopped on DRT-1231 at the same
  pins, on nets that the edits had not touched, and the make rule's next
  session routed them again: E7 lost 837 s and 1,406 s to two failed
  sessions, E8 1,043 s to one.

Changes (commit 2781efd):

- ``flow/eco.tcl``: the margin to which setup is repaired is a setting of
  the round (``ECO_SETUP_MARGIN``): 6 ps in the first round, 0 in the
  second, so the second round leaves a path that extraction meets to its
  routes. Hold repair keeps 6 ps of setup slack in both rounds.
- ``flow/eco_route.tcl``: the four pins that met DRT-1231 in every ECO route
  so far have their nets stripped and routed globally again from the first
  session; a pin that a session still finds is added after them, as before.
- ``mk/backend.mk``: the finish stage takes the second round's database
  (``FINISH_FROM`` defaults to ``5_6_eco2``).

The first round's script and settings are as in E7, and its four pins are
the ones that E7's third session stripped, so the first round's single
route session is E7's third: ``5_5_eco.odb`` came out byte for byte equal
to E7's (``cmp``), in one session of 3,323 s against E7's three of 5,516 s.

.. code-block:: text

   eco: 1131 cells new, resized or moved
   eco: 1217 abutting cells, 3987 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   (round 1: 16,967, 1,354, 750, 69, 3, 0 violations by pass; 47.7 GB peak)

   eco: clock net clknet_leaf_514_clock_root_regs, 57.0 ps, BUFx24_ASAP7_75t_SL left as it is (largest size, no move in this round)
   [INFO RSZ-0046] Found 85 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 45 hold buffers.
   eco: 0 hold endpoints given a delay cell, 0 left for want of setup slack
   eco: 82 cells new, resized or moved
   eco: 97 abutting cells, 261 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   (round 2: 1,488, 123, 78, 5, 5, 0 violations by pass; 46.1 GB peak)

The second round found no setup endpoint under its margin of 0 and changed
no cell for setup (E8: one pin swap); its 45 hold buffers and the cells
that legalisation moved for them make the 82 changed cells. Neither route
met a pin without an access point.

.. list-table:: Flow's final report (extracted, both corners read): E7, E8 and E9
   :header-rows: 1

   * - Figure
     - E7 (SO5)
     - E8 (scratch)
     - E9
   * - ECO's own view after the second round's edits: setup SS / hold FF
     -
     - +6.2 ps / +6.0 ps
     - +3.3 ps / +6.0 ps
   * - setup WNS at SS
     - +3.3 ps
     - -4.2 ps (2 endpoints)
     - +2.8 ps
   * - hold WNS at FF / SS
     - -7.4 ps / +17.6 ps
     - +2.4 ps / +22.6 ps
     - +2.4 ps / +22.6 ps
   * - cells, cell area
     - 141,376, 24,151.1 um2
     - 141,458, 24,157.1 um2
     - 141,458, 24,157.1 um2

.. list-table:: Wall time and peak memory (runtime report of the flow folder)
   :header-rows: 1

   * - Step
     - E9
   * - extraction, round 1 edits
     - 81 s, 403 s
   * - round 1 route (one session)
     - 3,323 s, 47,656 MB
   * - extraction, round 2 edits
     - 84 s, 355 s
   * - round 2 route (one session)
     - 3,300 s, 46,131 MB
   * - both rounds (make eco2)
     - 7,548 s
   * - finish, GDS, picture
     - 300 s

The router's peak stays over the 40 GB limit (46.1 and 47.7 GB on 8
threads); that item is open.
