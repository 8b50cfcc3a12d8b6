E6: the ECO stage split in two, on the route of run R4
======================================================

Run E6 is the ECO stage of commit fcf7984 on run R4's routed database in
the flow's own folder (8 threads, nothing else running beside it):
extraction, ``flow/eco.tcl`` (the same edits as E5: the clock mend, then
``repair_design``, ``repair_setup`` and ``repair_hold`` with margins of 5%,
3 ps and 3 ps), and ``flow/eco_route.tcl`` in a session of its own. It was
run by a script that does what the make rule does, with one difference:
the four pins without an access point that E5's route had met were given
to the first route session up front (in ``5_5_eco_pins.txt``), where the
make rule would find them in up to three sessions. The edits are the same
as E5's at a pinned thread count (730 cells, 2,563 nets), so the rule's
sessions would end on the same list.

.. code-block:: text

   eco route: net31210 routed again for g_quad\[3\]...g_row\[1\].word\[7\]$_DFF_P_/SE
   eco route: net31723 routed again for g_quad\[3\]...g_row\[3\].word\[3\]$_DFF_P_/SE
   eco route: net31834 routed again for g_quad\[1\]...entry\[33\]$_DFF_P_/SE
   eco route: g_quad\[3\]...data\[44\] routed again for g_quad\[3\]...word\[44\]$_DFF_P_/D

.. list-table:: Detailed route, E5 (same session) against E6 (session of its own)
   :header-rows: 1

   * - Figure
     - E5
     - E6
   * - violations after each pass
     - 16,326, 6,324, 5,964, 5,602, then 5,581 to pass 30
     - 10,743, 744, 384, 21, 10, 4, 0
   * - time
     - 5,851 s for the stage, 3 route attempts
     - 77 s extraction, 276 s edits, 3,353 s route
   * - peak memory
     - 47.8 GB (about 12 GB of swap in use)
     - 47.8 GB (no swap in use at its end)

Pass 0 reworks the whole die although only 2,563 nets lost their wires,
so the route's time and memory are those of a full route's first passes:
the ECO costs about 56 minutes however small it is.

.. list-table:: Flow's final report (finish stage, extracted, both corners in one session)
   :header-rows: 1

   * - Figure
     - R4 finished without ECO (SO3)
     - E6 finished
   * - setup WNS / TNS, SS
     - -20.3 ps / -507.9 ps
     - -11.9 ps / -99.4 ps
   * - hold WNS / TNS, FF
     - -21.1 ps / -1,643.0 ps
     - -8.4 ps / -96.6 ps
   * - hold WNS, SS
     - +13.5 ps
     - +5.7 ps
   * - cells, cell area
     - 140,263, 24,064.3 um2
     - 140,973, 24,117.9 um2
   * - worst data slew (flow's report)
     - 379.9 ps (sign-off, SS)
     - 492.9 ps at ``place30323/A``, driven by the ECO's ``wire52854``

The ECO's repair left setup at +3.5 ps and hold at +2.2 ps on its estimate;
routed and extracted they read -11.9 and -8.4 ps. The repair times the
nets that it creates or changes with wire-load models (EST-0027: the
session reads the extracted SPEF for the old nets and has no estimate for
new ones), so a buffer that ``repair_design`` puts on a long wire is judged
on no wire at all: the chain ``wire52853`` to ``wire52858`` that it put on
one net reads 380 to 493 ps of slew once routed. The hold buffers on the
queue SRAMs' write data and the setup repairs are judged the same way.

Sign-off of this database is run SO4 (record ``so4_signoff.rst``): setup
-11.9 ps at SS on 15 endpoints, hold -8.4 ps at FF on 21, data slew 492.9
ps at SS on 22 pins, and the clock-pin slew at TT that SO3 failed is met.
