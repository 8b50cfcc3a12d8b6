ECO 1: the patched RTL through the flow
=======================================

ECO 1 is built as a new run of release 1.0's flow on the patched copy of
the RTL in ``build/eco1/src`` (``make eco1-grt`` and the other ``eco1-``
targets), with 8 threads, beside the testbench and model work of the same
period. The runs below decided the form of the retry timer's mend and show
where the patched design stands against release 1.0 at each stage.

Placement of the first mend (P10)
---------------------------------

The first form of the timer's mend held the repeat while the parser's find
in the take cycle, or a marker in the parser's output register or the end
stage, was on its way. The find in the take cycle put the parser's framing
of the quad in front of the checker's timer in one cycle. At detailed
placement that path was the worst of the block by far:

.. code-block:: text

   Startpoint: u_front.u_link_rx.g_column[0].showing_head$_SDFF_PN0_
   Endpoint: u_front.u_checker.retry_left[11]$_SDFFE_PN0P_
     ... 70 ps to the link receiver's output, 630 ps through the marker find to
     marker_coming, 670 ps through repeat_due, request and the timer's next state
                               -434.39   slack (VIOLATED)

Fix: the checker holds the repeat only on markers in the parser's output
register and the end stage, both registers, and the parser takes no quad
while hunting in the timer's last cycle (``timer_last``, decoded from the
timer's register), so that no marker can be taken in the cycle in which the
timer decides. Counted at the link port, the boundary between the running
hunt and the repeat's hunt moves from the edge of the repeat to the edge
before it, which the specification and the protocol models (doc/models.rst)
state.

Placement and clock tree of the second mend (P11, C5)
-----------------------------------------------------

With the skip, the timer's paths left the worst list. The worst paths at
placement were then the parser's framing (``parsed_spill``, ``owed``),
whose logic ECO 1 does not change, at -204.3 ps. Release 1.0's RTL through
the same flow on the same machine (P12) placed at -50.5 ps, its worst paths
from the same start point into the CRC slots. The difference lies in the
buffering of the link receiver's select (``showing_head``), which took 500 ps
to reach its loads in P11. The clock tree and its repair (C5) recovered it
as they did for release 1.0:

.. list-table:: SS setup and FF hold (ps)
   :header-rows: 1

   * - Run
     - stage
     - setup WNS / TNS
     - hold WNS
     - cells
   * - P12 (release 1.0's RTL)
     - detailed placement
     - -50.5 / -1,122.5
     - not judged
     - 114,364
   * - P11 (ECO 1, second mend)
     - detailed placement
     - -204.3 / -13,638.2
     - not judged
     - 115,140
   * - C4 (release 1.0, from the runs table)
     - clock tree and repair
     - -0.7 / -0.7
     - -14.8
     - 138,012
   * - C5 (ECO 1, second mend)
     - clock tree and repair
     - -1.8 / -5.2
     - -13.6
     - 138,911

C5 was stopped in global routing when the room of the command staging
FIFOs was added to ECO 1.

ECO 1 as committed (P13, C6, G6)
--------------------------------

The run of the patch as committed went through the same stages. Its RTL
differs from the committed patch in one line only: the room's four cases
were then selected by indexing a packed array with the two flags, which
Icarus cannot elaborate, and the patch selects them with nested
conditionals, the same logic.

.. list-table:: SS setup and FF hold (ps)
   :header-rows: 1

   * - Run
     - stage
     - setup WNS / TNS
     - hold WNS
     - cells
   * - P13
     - detailed placement
     - -137.0 / -8,622.9
     - not judged
     - 114,808
   * - C6
     - clock tree and repair
     - -3.8 / -7.7
     - -13.0
     - 139,012
   * - G6, first global route and repair
     - global route
     - -54.2 / -2,225.9
     - -32.3
     - 139,215
   * - G6, second repair inside an incremental route
     - input of the detailed route
     - -17.5 / -231.6
     - +4.9
     - 141,533
   * - G5 (release 1.0's database, the same second repair)
     - input of the detailed route
     - +3.9 / 0
     - +4.8
     - 141,445

At placement the worst paths are again the parser's framing. After the
first global route the worst setup path runs from the core reset
synchronizer's output (``u_core_reset_sync.u_stage1``) to the enable of a
tracking bank's free-list clock gate (``u_track.g_bank[2].u_free_gate``),
the enable that ``core_reset_n`` forces on, whose logic ECO 1 does not
change.

The second repair ended its setup pass at -7.3 ps and the incremental
route of its changes left -17.5 ps. The worst endpoints are then the quad
queues' word clock-gate enables, from ``bus_position``:

.. code-block:: text

   Startpoint: bus_position[9]$_DFF_P_
   Endpoint: g_quad[3].u_queue.g_residue[2].g_position[3].g_row[3].u_word_gate.u_cell_clone2
                                   -17.53   slack (VIOLATED)

These are the endpoints that lost most between the estimate and the
extraction of release 1.0's route (run X1), and ECO 1 does not change their
logic. The route had no overflow on any layer (1,604,622 um of wire), and
held 22,417 hold cells, 6.77% of the cell area. The clock tree on this
estimate reads 63.5 ps of skew and 359.9 ps of insertion with 8 clock pins
over 60 ps, less than release 1.0's database read on the same estimate
(G5: 78.8 ps, 371.6 ps, 14 pins); the estimate reads the tree slow, and
only the extraction of the routed tree is judged against the limits.

CI's placement of the committed patch
-------------------------------------

CI's run of the committed patch, whose synthesis differs from P13's by that
one line, stopped in detailed placement:

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  vs_q2_data\[68\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

Global placement had left that output register at (230.0, 3.2) um, inside
the queue macro ``g_quad[2].u_queue.g_word[0].u_data_ram`` (224.5 to 232.8
by 2.2 to 30.2 um). The macro is 28 um tall and the channels beside it take
no cells, so no legal row lay within the legaliser's default reach of 27 um.
``flow/place.tcl`` now tries a failed legalisation again with a vertical
reach of 54 um; on CI's database that placed every cell and passed the
placement and supply checks. A placement that succeeds the first time, as
P12 and P13 did, is unchanged.

Not covered
-----------

G6 was not routed, so neither the detailed route, the post-route ECO nor
the sign-off of ECO 1 has run. Release 1.0 entered the detailed route at
-12.3 ps and closed at +6.3 ps after its two post-route ECO rounds; whether
ECO 1 closes the same way from -17.5 ps is not known. The stage times were
measured beside the testbench builds and runs of the same period.
