E7: the ECO with an estimate under the extracted parasitics
===========================================================

Run E7 is ``make eco`` at commit 14744f4 on run R4's routed database in the
flow's own folder (8 threads, nothing else running beside the route), then
``make gds``. It is the first ECO run by the make rule alone, route
sessions and all.

Cause taken up (record E6, run SO4): the ECO read the route's extracted
SPEF and had no estimate for the nets that its repair created or changed,
so it timed them with wire-load models (EST-0027). E6 met setup at +3.5 ps
and hold at +2.2 ps on that view, and routed they read -11.9 and -8.4 ps;
a chain of wire buffers that it judged on no wire read 493 ps of slew.

Changes in ``flow/eco.tcl`` (commit 14744f4):

- After the tree-net edits, every net gets the placement estimate and the
  extracted SPEF is read over it again, so the route's nets keep their
  extraction and a net that the repair makes or changes is estimated. A
  scratch session on R4's route read the same worst slacks both ways
  (-20.3 ps setup at SS, -21.1 ps hold at FF). The estimate has to come
  after the tree-net edits: the first try put it before them, and
  ``repair_design`` stopped on EST-0104 (inconsistent parasitics state).
- Nets whose load pins stay over the slew limit less 5% at SS or FF after
  ``repair_design`` are split: loads by position into groups of at most 12
  behind a buffer each, or one buffer halfway for a net with few loads.
  ``repair_design`` found 30 nets and had left the FF misses alone: SO4
  read 341.5 ps at FF on a ``scan_en`` net that one BUFx24 drives into 81
  word gates (14 ps at the driver, 114 ps of wire delay).
- Each hold endpoint that ``repair_timing`` leaves under the margin gets a
  delay cell in front of its pin, where setup at SS leaves 40 ps for it.
  ``repair_timing`` had added buffers elsewhere for 650 iterations without
  moving ``u_track.g_bank[2].free_list[22]`` (SI) from -2.1 ps. A first
  version of this step read setup slack while it walked the found paths,
  and crashed (signal 11): a query leaves the found paths stale.
- A tree driver goes up one size step and one more for each 5 ps over the
  55 ps target (E6: one step only); setup and hold margins are 6 ps (E6: 3).

.. code-block:: text

   eco: clock net clock_copy_12_net, 70.8 ps, BUFx24_ASAP7_75t_SL now BUFx24_ASAP7_75t_SL, moved 33.1 um
   eco: clock net clknet_4_2_0_clock_root_regs, 69.4 ps, BUFx16f_ASAP7_75t_SL now BUFx24_ASAP7_75t_SL, moved 20.0 um
   eco: clock net clknet_leaf_514_clock_root_regs, 61.9 ps, BUFx12_ASAP7_75t_SL now BUFx24_ASAP7_75t_SL
   eco: clock net clknet_leaf_442_clock_root_regs, 58.8 ps, BUFx12_ASAP7_75t_SL now BUFx16f_ASAP7_75t_SL
   eco: clock net clknet_leaf_362_clock_root_regs, 65.3 ps, BUFx12_ASAP7_75t_SL now BUFx24_ASAP7_75t_SL
   [INFO RSZ-0034] Found 30 slew violations.
   [INFO RSZ-0038] Inserted 19 buffers in 30 nets.
   eco: 8 nets over the slew limit less 5%, 17 buffers
   eco: 0 nets over it after the buffers
   [INFO RSZ-0094] Found 31 endpoints with setup violations.
   [INFO RSZ-0046] Found 878 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: 8 hold endpoints given a delay cell, 0 left for want of setup slack
   eco: 1131 cells new, resized or moved
   eco: 1217 abutting cells, 3987 nets routed again

The route ran in three sessions, as the make rule intends: the first met
three pins without an access point after 837 s, the second a fourth after
1,406 s, and the third routed to 0 violations in 3,273 s (16,967, 1,354,
750, 69, 3, 0). They are the four pins that E5 met and that E6 had been
given up front.

.. list-table:: E6 against E7
   :header-rows: 1

   * - Figure
     - E6
     - E7
   * - ECO's own view after the edits: setup SS / hold FF
     - +3.5 ps / +2.2 ps (new nets on wire-load models)
     - +6.1 ps / +4.5 ps (new nets on the placement estimate)
   * - finish stage, extracted: setup WNS / TNS at SS
     - -11.9 ps / -99.4 ps
     - +3.3 ps / 0
   * - finish stage: hold WNS / TNS at FF
     - -8.4 ps / -96.6 ps
     - -7.4 ps / -69.6 ps
   * - finish stage: hold WNS at SS
     - +5.7 ps
     - +17.6 ps
   * - cells changed, nets routed again
     - 730, 2,563
     - 1,131, 3,987
   * - hold cells (count, share of cell area)
     - 22,412, 6.75% (``make targets``)
     - 22,832, 6.89% (flow's count)
   * - cells, cell area
     - 140,973, 24,117.9 um2
     - 141,376, 24,151.1 um2
   * - time (extraction, edits, route sessions)
     - 77 + 276 + 3,353 s (pins given up front)
     - 71 + 369 + 837 + 1,406 + 3,273 s
   * - route peak memory
     - 47.8 GB
     - 47.8 GB

Setup now meets at SS in the flow's final report. Hold at FF does not,
and the estimate is not what missed it: the worst path (below, from a
session on the final database against one on R4's route) is a scan stage
from ``vs_q2_data[31]`` into a staging word of quadrant 2, and its launch
clock came 10.9 ps earlier than the ECO timed it. The ECO sized
``clkbuf_4_2_0_clock_root_regs`` up and moved it 20 um towards its loads;
routed, its own stage went from 17.3 to 25.0 ps and the next one, into
``clkbuf_5_5_0``, from 34.5 to 15.9 ps. The ECO had timed the nets of that
moved driver on their old extraction, which no longer fitted.

.. code-block:: text

   R4's route (ECO view before the edits), launch clock at FF:
     2   21.6    8.3   17.3  140.3 ^ clkbuf_4_2_0_clock_root_regs/Y (BUFx16f_ASAP7_75t_SL)
     2    6.3   10.7   34.5  174.8 ^ clkbuf_5_5_0_clock_root_regs/Y (BUFx16f_ASAP7_75t_SL)
                10.0    0.6  210.4 ^ vs_q2_data[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   E7's final database:
     2    9.5   11.4   25.0  149.0 ^ clkbuf_4_2_0_clock_root_regs/Y (BUFx24_ASAP7_75t_SL)
     2    6.2    7.6   15.9  164.9 ^ clkbuf_5_5_0_clock_root_regs/Y (BUFx16f_ASAP7_75t_SL)
                10.1    0.6  199.9 ^ vs_q2_data[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     capture clock unchanged (243.2 ps at the word's CLK), slack -7.4 ps (ECO view: +4.5 or more)

E6 had made the same move, and its hold misses were on the same paths.

Two fixes were tried on this finding in scratch sessions of the edits
alone, without a route:

- The nets into and out of a moved trunk driver left out of the SPEF, so
  that they keep the placement estimate. The ECO then saw the launch at
  ``vs_q2_data[31]/CLK`` at 181.8 ps, against 199.9 ps routed and 210.4 ps
  before the move: the estimate errs by 18 ps the other way, early for the
  launch of every path from that subtree. Not taken.
- A second round on E7's routed database and its own extraction, with no
  tree driver moved (commit a4c0426, ``make eco2``). On E7's database its
  edits change 82 cells (45 hold buffers, two setup repairs, one slew
  repair) and 261 nets, and end at +6.2 ps setup at SS and +6.0 ps hold at
  FF on the estimate. The ECO's own record of the tree shows
  ``clknet_leaf_514`` at 57.0 ps, left as it is. Taken; its route is run
  E8.
