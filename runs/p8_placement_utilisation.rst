P8: the placer's repair kept only below 30% overflow (scratch folder)
=====================================================================

Run P8 is an attempt at the placed utilisation (53.05% in run P7, against
52% +/- 1). It reran global placement, scan stitching, placement and the
placement report from P7's scan database (``4_1_scan.odb``, commit
5e6fa21), in a scratch folder at 4 threads, with one change to
``flow/global_place.tcl``: ``global_placement -timing_driven
-keep_resize_below_overflow 0.3``, so that the repair that the placer runs
at its first timing-driven step (overflow 0.632) is virtual and only the
second step's (overflow 0.194) is kept. The reason: in P7 that first step
inserted 11,592 buffers (771.7 um2, +3.52%) on a placement that was still
spread out, and the second only 43.2 um2 more.

.. code-block:: text

   P7  [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   P7  [INFO GPL-0107] Timing-driven: repair_design delta area: 771.717 um^2 (+3.52%)
   P7  [INFO GPL-0107] Timing-driven: repair_design delta area: 43.171 um^2 (+0.19%)
   P8  [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
   P8  [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   P8  [INFO RSZ-0038] Inserted 14718 buffers in 2548 nets.
   P8  [INFO GPL-0107] Timing-driven: repair_design delta area: 1063.049 um^2 (+4.84%)

.. list-table:: Placement report (placement estimate, SS, func)
   :header-rows: 1

   * - Figure
     - P7
     - P8
   * - standard cells
     - 115,981
     - 118,466
   * - cell area
     - 21,364.7 um2
     - 21,628.9 um2
   * - utilisation
     - 53.0% (53.05% in ``make targets``)
     - 53.6%
   * - setup WNS / TNS
     - +3.2 ps / 0
     - -106.5 ps / -19.837 ns

Without the first step's buffers the placer pulled the logic tighter
(HPWL 739.8 against 821.8 million units at the second step), and the kept
second step then found more long wires and slew misses (2,547 against 108)
and inserted more buffers than P7 had in both steps. The change was not
taken. The buffers are not the lever: the cause of the extra area is
elsewhere (record P9).
