E4: the ECO stage on the route of run R4
========================================

Run E4 runs the scripted ECO (``flow/eco.tcl`` of commit d054ad9: no
margins in the repair, 1 ps of hold margin) on run R4's routed database, in
a folder of its own, beside the sign-off run SO3 of the same route. Its
repair finished; its detailed route was stopped at the start of its first
pass by a guard that ended it when less than 7 GB of memory remained, so
that the sign-off run could go on.

Before any change the session read the same figures as the finish stage of
the flow on the same extraction:

.. code-block:: text

   slow  setup wns ps     -20.3
   slow  setup tns ps    -507.9
   slow  hold wns ps       13.5
   fast  hold wns ps      -21.1
   fast  hold tns ps    -1643.0

.. list-table:: Repair on the extracted routes, E3 (route of R3) against E4 (route of R4)
   :header-rows: 1

   * - Step
     - E3
     - E4
   * - ``repair_design``
     - 64 slew misses, 86 buffers in 66 nets (15% margin)
     - 22 slew misses, 14 buffers in 22 nets, 4 cells resized (no margin)
   * - ``repair_setup``
     - -70.7 to +1.4 ps, 25 cells resized, 3 pin swaps
     - 50 endpoints; to +1.4 ps with 4 cells resized and 3 pin swaps
   * - ``repair_hold``
     - 3,548 endpoints under 5 ps; 3,595 hold buffers
     - 294 endpoints under 1 ps; 497 hold buffers, +0.8 ps left
   * - cells new, resized or moved
     - 3,702
     - 519
   * - nets routed again
     - 12,103 (with 3,524 abutting cells)
     - 1,840 (with 563 abutting cells)

On its own estimate the ECO meets setup, hold and slew with about a seventh
of E3's changes. The hold endpoints are mostly the write ports of the queue
SRAMs (``push_item`` to the command SRAM, staging words to the data SRAMs)
and scan stages between staging words, the paths that the sign-off run
reports at FF. Whether its detailed route of 1,840 nets converges, and in
what time and memory, was not measured.
