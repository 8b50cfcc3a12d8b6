C1: clock tree and post-tree repair
===================================

Run C1 builds the clock tree on the placement of run P3 (``make cts``, commit
f34acf4 with the repair settings of commit 2192059). The ICGs are split into
copies that drive at most 16 registers each, placed at the centre of their
registers; the SRAM clock pins are taken off ``clk`` before the tree is built
and hung on the register tree afterwards, at the tap whose arrival brings the
macro closest to 15 ps before the registers' mean. From
``build/flow/reports/cts_arrival.txt`` (SS, placement parasitics, clock wires
estimated on M5):

.. code-block:: text

   registers   33185 sinks  min  276.0  mean  298.3  max  327.8  skew  51.8 ps
   sram pins      48 sinks  min  263.2  mean  285.4  max  322.9  skew  59.7 ps
   all         33233 sinks  min  263.2  mean  298.3  max  327.8  skew  64.5 ps

The SDC is then read again, so that the port budgets count from the mean
clock arrival, and setup and hold are repaired at SS and FF. From
``cts_summary.txt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (P3)
     - After the tree and repair
   * - setup WNS / TNS, SS
     - +13.4 / 0 ps
     - -0.7 / -0.7 ps
   * - hold WNS / TNS, FF
     - not timed
     - -27.2 / -10,778 ps
   * - hold WNS, SS
     - not timed
     - +4.5 ps
   * - cells
     - 114,943
     - 127,793
   * - cell area
     - 21,216 um2
     - 22,869 um2

Hold repair inserted 11,547 delay cells (``RSZ-0032``) and stopped at its pass
limit with misses left (``RSZ-0064``). The misses are scan paths from a
register behind a word clock gate of a quadrant queue to the next stage of its
chain outside the gate, where the two clocks are up to 60 ps apart at FF:

.. code-block:: text

   g_quad[3].u_queue.g_residue[0].g_position[2].g_row[2].word[19]$_DFF_P_  bus_word[298]$_DFF_P_/SI  -27.20

The worst setup paths end on the enables of the word clock gates. A clock gate
is clocked about 38 ps before the mean of the registers (its own delay to its
registers), so its enable has that much less time than a register path.

Run times on 8 threads: tree 222 s, repair 632 s.
