E3: the ECO stage on the route of run R3
========================================

Run E3 is the first trial of the scripted ECO (``flow/eco.tcl``) on this
design. It ran on run R3's routed database with the flow of the working tree
after commit bd17ace, 8 threads, the router under jemalloc, in a folder of
its own: extraction, then the ECO session. It was stopped in the first pass
of its detailed route.

Before any change the ECO session read the same slack as sign-off run SO2 on
the same routes, so its extraction and corners agree with sign-off's:

.. code-block:: text

   slow  setup wns ps     -82.6
   slow  setup tns ps   -2324.3
   slow  hold wns ps      -12.9
   fast  hold wns ps      -20.6
   fast  hold tns ps    -2891.9

.. list-table:: Repair on the extracted routes
   :header-rows: 1

   * - Step
     - Result
   * - ``repair_design`` (15% slew and 10% capacitance margin)
     - 64 slew misses and 3 long wires; 86 buffers in 66 nets, 1 cell resized
   * - ``repair_setup``
     - -70.7 ps to +1.4 ps on its estimate, 25 cells resized, 3 pin swaps
   * - ``repair_hold`` (5 ps margin)
     - 3,548 endpoints under the margin; 3,595 hold buffers, RSZ-0064
   * - legalisation with the rest locked
     - 3,702 cells new, resized or moved
   * - wires removed
     - 12,103 nets, those of the changed cells and of 3,524 abutting cells

The setup repair shows that the pop loop of SO2 and the other setup misses
give way to resizing once the routes are extracted. The hold repair is the
problem: a 5 ps margin on extracted parasitics put over 3,500 endpoints
under it, where SO2 failed 649 at FF. The detailed route then worked on the
whole die again: its first pass reached 23.8 GB after 2 min 10 s at 10%,
the same course as the first pass of a full route (16.2 GB after 1 min 55
s in run R3), so the ECO's route would have cost about as much as run R3's.
It was stopped there, since a full route of the new RTL had to run next.

Changes that follow from it, for run R4:

- The ECO repairs on extracted parasitics without margins: no slew or
  capacitance margin in ``repair_design`` and 1 ps of hold margin.
- Hold is repaired after the tree with 10 ps of margin in place of 5, so that
  the loss from the placement estimate to the extracted routes (up to 25 ps
  in SO2) leaves few endpoints for the ECO. A first try at 15 ps put 31,351
  endpoints under the margin and stopped at the buffer limit after 24,892
  hold buffers (RSZ-0060); the repair now runs with a buffer limit of 30%.
