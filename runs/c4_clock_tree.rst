C4: clock tree with the gate balance per clock
==============================================

Run C4 builds the clock tree of the RTL of commit 5e6fa21 (push registers
by the queue SRAMs) with the flow of commit 736dcf6 (``make cts``, 8
threads). It follows run C3, whose tree SO2 judged on the extracted routes:
52.5 ps of skew and 326.3 ps of insertion at SS, but 82.1 ps of slew on 27
tree pins above the leaf buffers, and a reg_clk tree whose gated registers
came 70 ps after its free-running ones.

Two causes were read in run SO2's reports and fixed:

- The gate balance took the mean arrival of clk's free-running registers
  (about 305 ps at SS) as the target for every clock gate, the seven gates
  of reg_clk among them, which then received four delay buffers each. The
  balance now runs once per clock, with each clock's gates and its own
  free-running registers: reg_clk's target is 99.5 ps and its gates need no
  delay buffer.
- The nets above the leaf buffers read about 20 ps more slew extracted than
  on the placement estimate on which their driver copies were made. Nets
  that drive buffers are now held to 35 ps on the estimate (sinks stay at
  45 ps), and a slow driver is first sized up (BUFx12 to BUFx16f to BUFx24)
  and copied only once it is the largest.

.. code-block:: text

   clock slew: pass 0, 7 drivers sized up or split
   clock slew: pass 1, 5 drivers sized up or split
   gate balance: clk pass 0, 2430 gates, target 306.6 ps, 181 delay buffers
   gate balance: clk pass 1, 2430 gates, target 306.6 ps, 36 delay buffers
   gate balance: clk pass 2, 2430 gates, target 306.6 ps, 4 delay buffers
   gate balance: clk pass 3, 2430 gates, target 306.6 ps, 2 delay buffers
   gate balance: reg_clk pass 0, 7 gates, target 99.5 ps, 0 delay buffers

.. list-table:: Sinks of clk at SS, placement estimate (ps)
   :header-rows: 1

   * - Tree
     - Free-running
     - Gated
     - SRAM pins
     - Skew
     - Insertion
     - Worst clock pin slew
   * - C3
     - 290.1 to 323.5
     - 295.4 to 330.0
     - 280.0 to 324.2
     - 50.0
     - 330.0
     - 68.9 (2 pins over 60)
   * - C4
     - 282.8 to 324.1
     - 298.5 to 324.9
     - 286.8 to 329.4
     - 46.5
     - 329.4
     - 58.3 (none over 60)

On the first global route the same tree reads 298.8 to 375.5 ps, 76.7 ps of
skew and 85.2 ps of slew at ``clkbuf_leaf_515_clock_root_regs/A`` (16 pins
over 60 ps). Global route read C3's tree 30 ps slow against its extraction,
so these figures are not judged; the extracted ones are in the record of
the sign-off run.

Repair after the tree
---------------------

Setup repair ends at -0.7 ps at SS. Hold is repaired at FF and SS with
10 ps of margin, up from 5 ps, since SO2's short paths lost up to 25 ps
from the placement estimate to the extracted routes. A first try at 15 ps
put 31,351 endpoints under the margin and stopped after 24,892 hold buffers
at the repair's buffer limit (RSZ-0060). At 10 ps:

.. code-block:: text

   [INFO RSZ-0046] Found 19087 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 19937 hold buffers.
   fast  hold wns ps      -14.8
   fast  hold tns ps    -1134.9
   hold cells       19989  (1456.4 um2, 6.12% of cell area)

The paths left are scan stages from a gated word register of a staging
buffer to a free-running register by the SRAMs (``push_item``,
``vs_qN_data``): at FF the gated register is clocked 46 ps earlier. The
repair had already put a delay cell on the start's net, which also feeds the
write-data select into the SRAMs, and went no further, since more delay
there would cost that path setup. The second stage at global route now
gives each endpoint still under 10 ps at FF, with 60 ps of setup slack at
SS, a delay cell (HB2xp67) of its own, on the placement estimate. On the
C4 database a trial of that step with a 5 ps target took fast hold from
-14.8 to +5.0 ps with 991 cells and left setup unchanged.

The skew between gated and free-running registers differs from corner to
corner, because the gated branches hold more cell delay (the gate and its
delay buffers) and less wire: balanced at SS, a gated group can come early
at FF. Stitching the scan chains after the tree in clock-leaf order, so that
neighbouring stages share a leaf, would remove those stages' exposure; it
was not done.
