P7 and G4: placement and global route with the push registers
==============================================================

Runs S3, P7 and G4 take the RTL of commit 5e6fa21 (push registers by the
queue SRAMs) through synthesis, placement and global route with the flow of
commits 736dcf6 and d054ad9, 8 threads. The clock tree between them is run
C4. The ten worst setup endpoints at each step are in
``reports/g4_worst_paths.txt``.

Synthesis gives 113,787 cells (33,562 flops), 129 more than run S2: the
push registers and the registered consume of four queues. Placement ends at
+3.2 ps of setup at SS on the placement estimate (P6: -23.9 ps), with
115,981 cells at 53.0% utilisation. Its five worst endpoints are front-end
paths from ``showing_head`` into the CRC slots and the parser; no queue path
is among them.

.. code-block:: text

   standard cells      115981
   utilisation         53.0%
   setup wns ps        3.2
   setup tns ps        0.0
   routing usage       29.23%, overflow 0 /  0 /  0 (H / V / total)

The pop loop of runs G3 and SO2 (``entry[50]`` to ``item_count[3]``, -61.7
ps at the input of G3's detailed route) does not appear among the worst
endpoints at any step of this run.

.. list-table:: Global route at SS, func (global-route parasitics)
   :header-rows: 1

   * - Step
     - G3
     - G4
   * - first route after the tree's repair
     - -61.4 ps
     - -58.8 ps / -1.339 ns
   * - after the first repair round and reroute
     - -82.9 ps
     - -72.6 ps / -2.978 ns
   * - after the second round and reroute, input of detailed routing
     - -61.7 ps
     - -19.8 ps / -0.152 ns

The worst paths after the first round run from ``showing_head`` in the link
receiver into the parser's packet state, 990 ps of data with the capture
register clocked 44 ps before the launch on the global-route estimate of
the tree. The second round repairs on the route of the first and leaves
-19.8 ps on the same paths. Global route reads the tree about 30 ps slow
(run SO2), so these figures are estimates.

Between the rounds, the endpoints that the hold repair after the tree left
under its 10 ps margin at FF get a delay cell of their own (record C4), on
the placement estimate:

.. code-block:: text

   hold pads: pass 0, 1736 delay cells
   hold pads: pass 1, 45 delay cells
   hold pads: pass 2, 3 delay cells
   fast  hold wns ps        8.9
   slow  setup wns ps     -23.1
   hold cells       21772  (1586.4 um2, 6.60% of cell area)

Repeaters: the first round found 80 slew misses and 211 long wires (313
buffers in 265 nets), the second 36 and 99 (135 buffers in 118 nets), each
with 15% margin under the slew limit. Its reroute still leaves 14 pins over
320 ps on the estimate, the worst 392.3 ps at ``place27502/A``, and three
of the new delay cells drive over the limit.

The last route has no overflow, at 36.4% of the tracks:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              761435        361367           47.46%             0 /  0 /  0
   M3             1272577        630219           49.52%             0 /  0 /  0
   M4             1284695        587884           45.76%             0 /  0 /  0
   M5             1276226        318687           24.97%             0 /  0 /  0
   M6              881234        375721           42.64%             0 /  0 /  0
   M7              888091         41192            4.64%             0 /  0 /  0

The stage times were: synthesis 175 s, global placement 381 s, placement
186 s, tree 395 s, its repair 529 s, first global route 971 s, delay cells
214 s and second round 1,005 s. The hold
margin of 15 ps, tried first, cost a repair of 24 minutes that stopped at
the buffer limit, and the delay cells first ran in the session of the
second round, where the estimator stopped with EST-0104; they now run in a
session of their own.
