E8: the ECO's second round on the routed result of E7 (scratch folder)
======================================================================

Run E8 is the second ECO round of commit a4c0426 on E7's routed database,
run in a scratch folder while run SO5 judged E7 in the flow's own folder.
The commands were the make recipe's (``make eco2``): extraction of
``5_5_eco`` with ``flow/extract.tcl``, ``flow/eco.tcl`` with
``ECO_FROM=5_5_eco ECO_TO=5_6_eco2 ECO_NAME=eco2 ECO_CLOCK_MOVES=0`` (4
threads, beside SO5), then ``flow/eco_route.tcl`` in route sessions and
``flow/finish.tcl`` with ``FINISH_FROM=5_6_eco2`` (8 threads, nothing else
running beside the route but one CI run). ``make`` did not make it, so its
database is not the final one, and sign-off has not judged it.

.. code-block:: text

   eco: clock net clknet_leaf_514_clock_root_regs, 57.0 ps, BUFx24_ASAP7_75t_SL left as it is (largest size, no move in this round)
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0043] Swapped pins on 1 instances.
   [INFO RSZ-0046] Found 85 endpoints with hold violations.
   eco: 0 hold endpoints given a delay cell, 0 left for want of setup slack
   eco: 82 cells new, resized or moved
   eco: 97 abutting cells, 261 nets routed again
   eco route: no access point for g_quad\[3\]...g_row\[1\].word\[7\]$_DFF_P_/SE
   eco route: no access point for g_quad\[1\]...g_row\[1\].entry\[33\]$_DFF_P_/SE
   [INFO DRT-0199]   Number of violations = 0.

The first route session met two of the four pins that E7 met, after 1,043
s (44.1 GB); the second routed to 0 violations in 2,893 s (1,498, 111, 72,
5, 5, 0; 47.8 GB).

.. list-table:: Flow's final report (extracted, both corners in one session): E7 against E8
   :header-rows: 1

   * - Figure
     - E7 (signed off as SO5)
     - E8
   * - ECO's own view after the edits: setup SS / hold FF
     - +6.1 ps / +4.5 ps
     - +6.2 ps / +6.0 ps
   * - setup WNS / TNS at SS
     - +3.3 ps / 0
     - -4.2 ps / -7.6 ps (2 endpoints)
   * - hold WNS at FF / SS
     - -7.4 ps (19 endpoints) / +17.6 ps
     - +2.4 ps / +22.6 ps
   * - cells, cell area
     - 141,376, 24,151.1 um2
     - 141,458, 24,157.1 um2
   * - hold cells (flow's count)
     - 22,832, 6.89%
     - 22,914, 6.91%

The second round closed hold. Setup now misses by 4.2 ps on the path that
was SO5's worst, ``pkt_header[71]`` into the clock-gating check of the
splitter's head gate (``u_cell_clone1/ENA``). Its setup repair had taken
that path from +3.3 to +6.2 ps on the estimate with one pin swap. Routed,
the path is 7.1 ps slower, all of it in one stage: from the OR2x4
``_130583_`` (9 loads) through ``_164818_`` (AND3x1) the arrival went from
702.9 to 709.7 ps. The swap and the new routes of the nets that it changed
cost more than the estimate said, on a path that the route had left with
only the margin.

Next: reach setup with a margin that covers what a new route adds over the
placement estimate on a changed net (here 7 ps on one stage), or hold the
setup repair of this round to moves that keep the routes, such as sizing,
before signing the second round off.
