P4: placement of the frozen RTL
===============================

Run P4 is the flow of commit ed67bf1 through detailed placement (``make
place``, 4 threads), after the word-gate enables of the quadrant queues were
moved behind registered bus tags (the report lines that call for it are in
run G1). The outline was still derived from the synthesized area, and came
out at the core that commit bcc4445 then fixes. From ``place_summary.txt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - P3
     - P4
   * - cells after synthesis, flops
     - 113,108, 33,270
     - 113,771, 33,330
   * - core
     - 453.276 x 113.400 um
     - 453.924 x 113.400 um
   * - cells, cell area after placement
     - 114,943, 21,216 um2
     - 115,403, 21,261 um2
   * - utilisation
     - 52.8%
     - 52.8%
   * - SLVT share
     - 6.7%
     - 6.5%
   * - setup WNS / TNS, SS
     - +13.4 / 0 ps
     - -25.4 / -133.0 ps
   * - worst path to a word-gate enable
     - +32.6 ps
     - +224.5 ps
   * - routing usage, overflow
     - 30.3%, 0
     - 28.2%, 0

The word-gate enables now start at ``bus_hit``, ``bus_opened``,
``bus_position`` and the queue's own ``entry_last``, about six levels from
the gate, and the worst of them has +224.5 ps. Thirteen endpoints fail, all
in the front end, in logic that the change left alone:

.. code-block:: text

   u_front.u_link_rx.g_column[0].showing_head$_SDFF_PN0_/QN  u_front.u_parser.parsed_spill$_SDFF_PN0_/D  -25.35
   u_front.u_link_rx.g_column[0].showing_head$_SDFF_PN0_/QN  u_front.g_slot[1].u_crc_slot.term_full[29]$_DFF_P_/D  -21.50

Their logic depth equals P3's. The start register moved 64 um east and its
net now runs west and back, so the loss is in wire and buffering. The
placement stage has no setup repair, and the tree stage repairs setup, so
whether this remains after the tree is not known from this run.

Not run on P4: the clock tree, routing and the sign-off. The bench (12 of
12), coverage (99.9% of lines, 99.4% of branches), mutants (28 of 30, 20 of
20), the four-state simulation and the floorplan check pass on this RTL.
