P5, C2, G2: the frozen RTL through global route
===============================================

Runs P5, C2 and G2 take the frozen RTL (commit bcc4445) from synthesis to
global route in one ``make grt`` (commit 04e3a7c). Two settings changed
against runs P3 to G1, both for the detailed route of run R1, which left
20,712 end-of-line keep-outs and 7,039 shorts on M2 after its first pass:

- Placement aims at a local density of about 0.64 (a share of 0.25 of the
  free area above the uniform density) in place of 0.71. Timing-driven
  placement raised the target to 0.683 on its own.
- Global route holds back 0.5 of M2 and 0.4 of M3, and 0.25 of M4 to M7, in
  place of 0.25 on every layer.

Placement (P5) is 9 ps better than run P4 on the same RTL, and the clock
tree (C2) meets its skew on the placement estimate:

.. code-block:: text

   setup wns ps        -16.1
   setup tns ps        -28.9
   routing usage       29.01%, overflow 0 /  0 /  0 (H / V / total)

   registers   33245 sinks  min  294.7  mean  316.3  max  341.4  skew  46.6 ps
   sram pins      48 sinks  min  286.7  mean  304.1  max  323.1  skew  36.4 ps
   all         33293 sinks  min  286.7  mean  316.3  max  341.4  skew  54.7 ps

Global route (G2) has no overflow, with M2 at 46.7% of its reduced
resources. Its repair brought setup to -25.7 ps on its own estimate, and the
route that follows the repair left -225.5 ps on the paths from a queue's
entry registers to the item counts of the splitter (``grt_setup.txt``):

.. code-block:: text

   place26622/Y (BUFx12f_ASAP7_75t_SL)      51.83 fF       28.50   511.73
   place26620/Y (BUFx12f_ASAP7_75t_SL)       6.53 fF      266.05   777.78
   place24722/Y (BUFx6f_ASAP7_75t_SL)       49.71 fF       26.40   896.97
   place24720/Y (BUFx12f_ASAP7_75t_SL)       3.02 fF      189.41  1086.38
   g_quad[0].u_queue.item_count[3]$_SDFF_PN0_/D                  1448.40
   slack -225.53 (VIOLATED)

The item counts of all four quadrants sit beside the splitter (x = 367 to
384 um), while quadrant 0's queue control is at x = 89 um, so the path
crosses the strip twice. The two nets run 175 um each and routed with
266 and 189 ps of wire delay, about 48 ohm/um, which is the resistance of
the lower layers. The route after the repair puts them there, and the
repair's own estimate did not. The ECO stage now adds repeaters to nets over
150 um on the extracted routes. A limit of 100 um (1,139 nets) cost 50 ps on
placement parasitics in a trial, and the resizer puts the best repeater
distance at 141 um.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (C2)
     - First route (G2)
     - After repair, routed again (G2)
   * - setup WNS / TNS, SS
     - -5.3 / -12.5 ps
     - -110.3 / -1,149 ps
     - -225.5 / -1,490 ps
   * - hold WNS / TNS, FF
     - -16.4 / -1,462 ps
     - -57.3 / -18,689 ps
     - -41.7 / -4,374 ps
   * - hold WNS, SS
     - +6.3 ps
     - -30.0 ps
     - -27.4 ps
   * - cells / cell area
     - 128,175 / 22,977 um2
     - 128,175 / 22,977 um2
     - 128,258 / 23,001 um2
   * - run time (8 threads)
     - 214 + 493 s
     - 447 s
     - 817 s

The stage times fell against runs C1 and G1 (630 s for the tree's repair,
about 30 minutes for the route's repair), since far fewer endpoints failed.
The worst hold paths at FF at global route are scan paths between
neighbouring stages and the tracking table's write data, left to the ECO.
