E1: ECO on the routed database, stopped by the router
======================================================

Run E1 is the first run of the ECO stage (``make eco``, ``flow/eco.tcl``)
on the clean route of run R2. It extracts the routes into
``5_4_route.spef``, reads them for both corners, repairs, legalises only the
new and resized cells, destroys the wires of every net whose pins changed
and routes again.

On the extracted routes the design misses setup at SS on the queues' item
and entry counts, and hold at FF on scan paths and the tracking table's
write data (``eco_before_summary.txt``):

.. code-block:: text

   slow  setup wns ps    -200.8
   slow  setup tns ps   -1083.4
   slow  hold wns ps      -24.3
   fast  hold wns ps      -40.4
   fast  hold tns ps   -4941.8

The repair ran in under ten minutes:

.. code-block:: text

   [INFO RSZ-0037] Found 21 long wires.
   [INFO RSZ-0038] Inserted 36 buffers in 39 nets.
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
       final |  0 |  22 |  0 |  0 |  10 |  +0.0% |  -2.449 | ... | g_quad\[1\].u_queue.item_count\[3\]$_SDFF_PN0_/D
   [INFO RSZ-0046] Found 3273 endpoints with hold violations.
       final |  0 | 3125 |  0 | +0.8% | -23.617 | -48.037 | entry_write_data[96]$_DFF_P_/SI
   eco: 3174 cells new, resized or moved
   eco: 3160 nets routed again

Repeaters on the 21 nets over 150 um took the worst setup path from -200.8
to -77.3 ps before the setup repair began. The setup and hold figures after
the repair rest on wire-load models for the nets that the repair made,
since the resizer gives new nets no parasitics once SPEF is read, so they
are estimates.

The detailed route then stopped ten minutes in, at 20% of its first pass
and 45 GB:

.. code-block:: text

   [ERROR DRT-1231] Pin g_quad\[2\].u_queue.g_residue\[0\].g_position\[0\].g_row\[0\].word\[41\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 66 DRT-1231

The scan-enable pin of a queue register next to the new cells lost its
access point. The next attempt must destroy the wires of the nets on the
pins next to each new or resized cell as well, or catch the error and
reroute the named net, before the ECO can finish. No ECO database was
written, so the final stage takes the routed database of run R2
(``FINISH_FROM ?= 5_4_route``) and the setup and hold misses above stand
open.
