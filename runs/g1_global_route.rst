G1: global route and its repair
===============================

Run G1 routes the database of run C1 globally (``make grt``, commits 2192059
to 095bdc0) on M2 to M7, clocks on M4 to M7, with a 0.25 adjustment on every
layer. The first route has no overflow (32.4% of the resources in use), and
the tree's nets that route slower than the 50 ps slew target (30 of them) get
a copy of their driver before the repair. From ``grt_first_summary.txt``:

.. code-block:: text

   slow  setup wns ps     -76.6
   slow  setup tns ps  -20258.2
   slow  hold wns ps      -56.0
   fast  hold wns ps      -81.2
   fast  hold tns ps  -21268.1

The clock tree built on the placement estimate (clock wires as M5) is less
even on the routes. A queue word register and the next stage of its scan
chain are 113 ps apart at FF, and the worst setup path launches from a bus
register whose clock arrives 105 ps after that of the clock gate it enables:

.. code-block:: text

   bus_quadrant[0]$_DFF_P_/CLK  clock network delay 332.50
   g_quad[0]...g_row[1].u_word_gate.u_cell_clone3/CLK  clock network delay 226.70
   slack -76.59 (VIOLATED), 15 logic levels between them

Tool faults
-----------

``repair_timing -setup`` stopped the run with signal 11 three times, once
in ``setupMoveSequence`` as soon as it started with its default moves, and
once after its main loop. A test on the same database showed that the moves
``unbuffer sizeup swap buffer`` run, and that leaving out the last-gasp and
critical-path Vt-swap phases lets it finish (``flow/repair_setup.tcl``).

Hold repair on global-route parasitics ran for over 40 minutes, held at
-22.9 ps on ``bus_word[274]$_DFF_P_/SI`` and at -137 ps of TNS while it went on
adding delay cells (1,741 in its last pass), and was stopped. The stage now
leaves hold to the tree stage and the ECO.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - After repair, routed again
   * - setup WNS / TNS, SS
     - -76.6 / -20,258 ps
     - -70.5 / -31,648 ps
   * - hold WNS / TNS, FF
     - -81.2 / -21,268 ps
     - -65.7 / -31,632 ps
   * - hold WNS, SS
     - -56.0 ps
     - -34.8 ps
   * - overflow
     - 0
     - 0 (32.6% in use)
   * - cells, cell area
     - 127,793, 22,869 um2
     - 127,950, 22,908 um2

Setup repair took the worst slack from -76.6 to -30.0 ps on the first route
(1,953 endpoints, nearly all enables of the queues' word clock gates), but the
route made from scratch after legalisation gave -70.5 ps again. The enables
are limited by logic depth, and the clock tree on the routes moves the
gates' arrival by tens of picoseconds from run to run, so repair alone does
not close them. Commit ed67bf1 moves the hit compare and the open count into
the bus register stage, after which the worst enable path has +224.5 ps at
placement (run P4).
