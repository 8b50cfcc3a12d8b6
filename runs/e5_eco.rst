E5: the ECO stage on the route of run R4, with the clock-slew mend
==================================================================

Run E5 is ``make eco`` (``flow/eco.tcl``, 8 threads) on run R4's routed
database in the flow's own folder, with nothing else running beside it.
Its ``flow/eco.tcl`` was that of commit d054ad9 with the edits that commit
fcf7984 keeps (below) and d054ad9's route in the same session; that
version was not committed on its own, since its route is the part that
fcf7984 replaces. It differs from E4 in three ways, each from a figure of
run SO3:

- Tree nets that extraction reads over 55 ps at SS are mended before the
  repair: a leaf net's driver is sized up one step
  (BUFx12 to BUFx16f), and a trunk net's driver is sized up where it can
  be and moved halfway towards its loads. SO3's own clock report read 70.8
  ps on a trunk net (``clock_copy_12_net``, a BUFx24 driving two buffers
  75 um away over 2.2 kohm of wire) and up to 65.3 ps on leaf nets of 12
  registers; the tree had been sized for 45 ps (leaves) and 35 ps (trunks)
  on the placement estimate.
- The repair keeps small margins: 5% under the slew limit, 3 ps of setup
  and 3 ps of hold. E4 with none left hold at +0.8 ps and setup at +1.4 ps
  on its estimate, which the new routes of the changed nets can take back.
- The ECO's settings are in ``flow/eco.tcl`` itself, so that changing them
  reruns only this stage.

Before any change the session read SO3's figures on the same extraction
(``reports/eco_before_summary.txt`` of the flow):

.. code-block:: text

   slow  setup wns ps     -20.3
   slow  setup tns ps    -507.9
   slow  hold wns ps       13.5
   fast  hold wns ps      -21.1
   fast  hold tns ps    -1643.0

The clock mend (log lines of the stage):

.. code-block:: text

   eco: clock net clock_copy_12_net, 70.8 ps, BUFx24_ASAP7_75t_SL now BUFx24_ASAP7_75t_SL, moved 33.1 um
   eco: clock net clknet_4_2_0_clock_root_regs, 69.4 ps, BUFx16f_ASAP7_75t_SL now BUFx24_ASAP7_75t_SL, moved 20.0 um
   eco: clock net clknet_leaf_514_clock_root_regs, 61.9 ps, BUFx12_ASAP7_75t_SL now BUFx16f_ASAP7_75t_SL
   eco: clock net clknet_leaf_442_clock_root_regs, 58.8 ps, BUFx12_ASAP7_75t_SL now BUFx16f_ASAP7_75t_SL
   eco: clock net clknet_leaf_362_clock_root_regs, 65.3 ps, BUFx12_ASAP7_75t_SL now BUFx16f_ASAP7_75t_SL
   eco: 5 clock nets mended

.. list-table:: Repair on the extracted routes, E4 against E5 (both on the route of R4)
   :header-rows: 1

   * - Step
     - E4 (no margins)
     - E5 (margins 5%, 3 ps, 3 ps; clock mend first)
   * - ``repair_design``
     - 22 slew misses, 14 buffers, 4 cells resized
     - 30 nets under the 5% margin, 19 buffers, 5 cells resized
   * - ``repair_setup``
     - 50 endpoints; to +1.4 ps, 4 cells resized, 3 pin swaps
     - 61 endpoints under 3 ps; to +3.5 ps, 13 cells resized, 4 pin swaps
   * - ``repair_hold``
     - 294 endpoints under 1 ps; 497 hold buffers, +0.8 ps left
     - 426 endpoints under 3 ps; 691 hold buffers, +2.2 ps left (RSZ-0064)
   * - cells new, resized or moved
     - 519
     - 730
   * - nets routed again
     - 1,840 (with 563 abutting cells)
     - 2,563 (with 793 abutting cells)

The detailed route did not converge. The stage tried it again in the same
session whenever a pin had no access point (DRT-1231), with that pin's net
stripped of its wires:

.. list-table:: Detailed route of E5 (8 threads)
   :header-rows: 1

   * - Attempt
     - What happened
   * - 1
     - stopped at 20% of pass 0 by DRT-1231 on three SE pins of staging and
       item registers (quadrants 1 and 3)
   * - 2
     - stopped at 60% of pass 0, with 5,581 violations counted, by DRT-1231
       on the D pin of ``g_quad[3]...g_row[1].word[44]``
   * - 3
     - counted 5,581 violations already at 20% of pass 0 and ran all 30
       passes: 16,326, 6,324, 5,964, 5,602, then 5,581 unchanged from
       pass 4 to pass 30 (2,438 shorts, 2,172 M2 and M4 end-of-line
       keep-outs, 406 spacing, 256 end-of-line spacing, 248 cut spacing,
       59 cut shorts, 2 corner spacing)

The count that attempt 3 started from is the count at which attempt 2
stopped: the router kept the shapes of the stopped attempt in its own
copy of the design, and no later pass reached them. The stage wrote its
database, and the finish and GDS ran on it, but sign-off was stopped at
once, since a layout with 5,581 violations can't be judged. The stage took
5,851 s and peaked at 47.8 GB (the router's own count), with about 12 GB
of swap in use.

Cause and fix: a stopped ``detailed_route`` can't be tried again in the
same session. The ECO stage is split: ``flow/eco.tcl`` writes the edits
and their global routes (``5_5_eco_grt.odb``), and ``flow/eco_route.tcl``
routes them in a session of its own. A session that meets a pin without an
access point writes the pin to ``5_5_eco_pins.txt`` and ends with exit code
3, and the make rule starts the next session from the edits, which strips
those pins' nets too (run E6).
