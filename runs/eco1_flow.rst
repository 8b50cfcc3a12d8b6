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

ECO 1 to sign-off (F3: P15, C7, G7, R9, E14, E15, SO11)
-------------------------------------------------------

Run F3 is ``make signoff ROUTE_THREADS=12`` at commit 38cc29d on an empty
build folder of a new machine (15 cores, 47 GB, no swap), with 8 threads in
every other stage. Its placement met DPL-0036 on ``vs_q2_data[68]`` as CI
did, and the retry at 54 um placed it.

.. list-table:: SS setup and FF hold (ps), ``reports/*_summary.txt`` of F3
   :header-rows: 1

   * - Run
     - stage
     - setup WNS / TNS
     - hold WNS
     - wall time
   * - P15
     - detailed placement
     - -64.1 / -2,333.5
     - not judged
     - 173 s
   * - C7
     - clock tree and its repair
     - +2.9 / 0
     - -16.3
     - 1,466 s
   * - G7
     - input of the detailed route (estimate)
     - -13.5 / -85.3
     - +3.7
     - 2,352 s
   * - R9
     - detailed route, extracted
     - -5.3 / -5.3
     - -0.1
     - 6,016 s, 30.5 GB
   * - E14
     - first ECO round: estimate after repair, then extracted after its route
     - +7.5, then -11.6 / -45.0
     - +6.0, then +2.4
     - 2,310 s, 30.9 GB
   * - E15
     - second ECO round: estimate after repair, then the final extraction
     - +1.3, then -7.9 / -20.3
     - +6.0, then +1.8
     - 2,575 s, 30.5 GB

G7's worst endpoint was new logic of ECO 1: the retry timer's register
``retry_left[1]`` through ``timer_last`` and the quad take into the link
receiver's head clock-gate enable (-13.5 ps on the estimate). R9 routed to
0 violations in 8 passes (41,176 after the first). E14 changed 347 cells and
routed 1,279 nets again; E15 gave one hold delay cell and changed 36 cells
and 106 nets. Each ECO route lost 9 to 19 ps of setup against its
estimate, as in release 1.0. Finish, GDS and picture took 412 s.

Sign-off (SO11) ran beside the own steps, 5,531 s at ``-j 8``:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 2635 s
           fail setup/func/SS: -0.007873 ns (at least 0), u_front.u_link_rx.g_column[0].showing_head$_SDFF_PN0_/QN
           to u_front.g_slot[3].u_crc_slot.term_full[12]$_DFF_P_/D; 5 of 107458 endpoints miss, by 0.02031 ns in all
   FAIL  rtl          5 of 6 items passed, 4535 s
           fail registers: 19861 of 33643 registers' next states differ from the RTL: u_front.g_lane[0].u_crc_lane.tail, ...
           note: 142 registers of the RTL have no partner: u_splitter.stage_entry[5], ...
           note: 78 registers of the final netlist have no partner: g_quad[0].u_queue.bus_hit[0], ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL scilla_rqd_eco1 (not signed off): 27 passed; failed: rtl, slack, record; not applicable: antenna, rebuilt, levels, faults

The 27 checks that passed include frozen (ports, pins, pin order and
outline equal to release 1.0's floorplan), equiv, crossings with the new
reset copies, gatesim, lvs, drc, routing, electrical, clocks, power
(232.4 mW, an estimate) and goals (11 cycles tail to block, 3 for the
tracking read, 100% accepted in the workload). Hold is +1.8 ps at FF. The
worst setup path is the family that closed at +6.3 ps in release 1.0
(SO9). The rtl check passed (7 of 7 items) on the placed database of the same
run, in a run with ``--only`` and its own ``--out`` beside the flow, while
equiv passed on the final netlist against the synthesised one; why it
fails on the final netlist has not been traced. Record needs a run with
``--record``.

Of the own steps, every script and every test on its bad input passed but
two: ``targets`` (placed utilisation 53.18% against 52% +/- 1) and
``handoff`` (in the port-budget check, the models' early clock-to-output
of 42 queue outputs below nominal flat timing, by up to 15.3 ps at SS, 8.5
at TT and 4.6 at FF).

The rtl check alone (V1)
------------------------

Run V1 ran ``signoff run CONFIG --only rtl -j 2`` with its own ``--out``,
each CONFIG a copy of ``signoff/scilla_rqd_eco1.toml`` whose ``odb`` named
one database of F3, four at a time beside the flow:

.. list-table:: rtl alone on F3's databases
   :header-rows: 1

   * - database
     - result
     - time
   * - ``5_2_cts``, ``5_3_2_grt``
     - error: Yosys stops on the written netlist, where a cell and a net
       are both named ``clock_copy_1`` (the finish stage's net renaming
       removes such clashes)
     - 27 s
   * - ``5_4_route``, ``5_5_eco``, ``5_6_eco2``
     - pass, 7 of 7 items; 33,334 of 33,590 registers proved, 256 compare
       points (the CRC slots' ``term_full`` and ``crc_ok``) on 64 random
       runs of 20,000 cycles with no difference
     - 1,217 s, 1,265 s, 1,293 s
   * - F3's ``6_final`` (a copy of the database that SO11 judged)
     - pass, 7 of 7 items, the same counts
     - 1,303 s

So the failure of SO11 does not come from the layout: the same check on
the same database passes. In SO11 the check compared 33,643 registers and
found 142 RTL and 78 netlist registers without a partner, where every run
of V1 compared 33,590 and paired all. ``build/eco1/src``, the patched copy
that the check reads, was made again at 13:05 during SO11 (its RTL read
ran at 12:31 and 13:24), when an own step's ``make`` found a copied file,
the protocol model then being edited, changed. The copy's RTL had the same
content before and after. Whether that rebuild, or the load of the
sign-off run beside the own steps, caused SO11's result was not shown.
No file that ``build/eco1/src`` copies was edited during SO12.

A third post-route ECO round (E16 to E19)
-----------------------------------------

F3's final misses (-7.9 ps) lie on the link receiver's ``showing_head`` of
column 0 into CRC slot 3's ``term_full``: the register's 84 loads are
reached through ``place30923``, ``place30904`` and ``place30903``, and
``place30903`` (52 loads between x = 318 and 356 um) stands at x = 311 um,
so 139 ps of the worst path lie between it and one AND gate's input. Each
ECO round's routes read about 9 ps slower than its estimate on these nets.
A third round, ``make eco3`` (``flow/eco3.tcl`` on E15's route, repair to
12 ps of setup margin), ran in these forms, each on 12 threads:

.. list-table:: third ECO round on F3's E15 (ps)
   :header-rows: 1

   * - Run
     - form
     - estimate after repair
     - extracted after its route and the finish stage
     - time
   * - E16
     - every repair move
     - stopped with RSZ-0074 in a buffering move (a tree from the global
       routes of ``pkt_header[225]``'s net reached 1 of its 2 pins), after
       pin swaps and sizing had reached +5.7
     - none
     - 8 minutes
   * - E17
     - no buffering move (``flow/eco3.tcl`` as committed)
     - setup +5.7, hold +6.0; 24 cells changed, 66 nets routed again to 0
       violations
     - setup -3.5 / TNS -4.6 on 2 endpoints, hold +2.0 at FF; cell area
       24,310.5 um2
     - 2,321 s, 30.9 GB; finish 359 s
   * - E18
     - as E17, and each buffer with 8 or more loads on a path under the
       margin moved to the centre of its loads
     - 15 buffers moved, repair_design's long-wire repeaters among them (up
       to 82 um); stopped before its route
     - none
     - 
   * - E19
     - as E18 with 16 loads or more (commit 57e40f5)
     - 7 buffers moved 11 to 39 um; setup +12.2, hold +6.0; 30 cells
       changed, 89 nets routed again to 0 violations
     - setup -43.1 / TNS -984.4, hold +2.0
     - 2,007 s, 30.7 GB

E17's worst path is F3's, 4.4 ps faster from one size step of
``place30903`` (BUFx10 to BUFx12f); the estimate had read +5.7 ps, so its
route lost 9.2 ps as E15's did. E19's moves timed the moved buffers' nets
on their old extraction (the worst slack read -7.9 ps right after the
moves), and the moved buffers lengthened other paths: E19's worst path runs
from the same register through ``place29839`` and ``place29838`` (both
moved) and ``place25392`` (moved) into column 0's entry 3 clock-gate enable.
The moves are out of ``flow/eco3.tcl`` again. Since neither form met
timing, ECO 1's finish stage still takes E15's database, and ``make
eco1-gds FINISH_FROM=5_7_eco3`` builds E17's. The worst path of each is in
``reports/e17_e19_worst_paths.txt``.

Sign-off of F3's database again (SO12)
--------------------------------------

SO12 is ``make signoff ROUTE_THREADS=12 SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` on F3's build folder, with the finish stage taking
E15's database as before (the final database equals F3's: the same setup,
hold, power and cell figures). The sign-off ran beside the own steps,
4,431 s at ``-j 10``, while no file that ``build/eco1/src`` copies was
edited:

.. code-block:: text

   OPEN  slack        38 of 39 items passed, 1919 s
           fail setup/func/SS: -0.007873 ns (at least 0), ...showing_head$_SDFF_PN0_/QN
           to u_front.g_slot[3].u_crc_slot.term_full[12]$_DFF_P_/D; 5 of 107458 endpoints miss, by 0.02031 ns in all
   OPEN  rtl          5 of 6 items passed, 3243 s
           fail registers: 19860 of 33643 registers' next states differ from the RTL: u_front.g_lane[0].u_crc_lane.tail, ...
           note: 142 registers of the RTL have no partner: u_splitter.stage_entry[5], ...
           note: 78 registers of the final netlist have no partner: g_quad[0].u_queue.bus_hit[0], ...
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row scilla_rqd_eco1:record:run: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL scilla_rqd_eco1 (not signed off): 27 passed; failed: record; open: rtl, slack; not applicable: antenna, rebuilt, levels, faults

The rtl check failed in the whole run as in SO11 (19,860 registers; the
same registers without a partner), on the database on which it passed
alone in V1. So its result depends on how it runs, not on the layout or
on a rebuild of the sources. Run V2 then ran the whole logic group
(``signoff run signoff/scilla_rqd_eco1.toml --only logic -j 10``, own
``--out``) on that database: size, structure, equiv, crossings and frozen
passed, and rtl proved its registers as in V1 (256 compare points on
random cycles, no difference) and failed only on its pending row. Which
part of a whole run changes the result was not found. The record check failed only on its pending row, which SO12's
figures in ``runs/signoff.csv`` make stale; the row is removed. The other
27 checks passed with SO11's figures (setup -7.9 ps, hold +1.8 ps at FF,
232.4 mW). Of the own steps, ``targets`` (placed utilisation 53.18%) and
``handoff`` (early clock-to-output of the models below nominal flat
timing on queue outputs, up to 15.3 ps at SS, 8.5 at TT and 4.6 at FF)
failed as in SO11, and every other step and test passed.
SO12's worst setup path is in ``reports/so12_worst_path.txt``.

The rtl check beside other groups (V3 to V5)
-------------------------------------------

To find which part of a whole run changes the rtl result, the check ran
with other groups on a copy of F3's final database, each run with its own
``--out`` and nothing else beside it:

.. list-table:: rtl with other groups on F3's final database
   :header-rows: 1

   * - Run
     - command
     - result
   * - V3
     - ``--only function,rtl -j 8``
     - design, bench, coverage, mutants (1,601 s) and gatesim (1,739 s)
       pass; rtl passes 7 of 7 items (2,564 s), 33,334 of 33,590 registers
       proved and 256 points on random cycles
   * - V4
     - ``--only rtl -j 2``, a configuration of the sign-off's own name
       ``scilla_rqd_eco1`` naming the copy's folder
     - rtl proves every register, 1,002 s (it failed only on the pending
       row of that time)
   * - V5
     - ``--only power,rtl -j 4``, the same configuration
     - power passes 4 of 4 items (1,053 s); the rtl result was lost with
       the machine

So neither the function group, nor power, nor the configuration's name
changes the result. In the whole runs' rtl folder the miter's netlist side
(``abc.aig``, 193,413 bytes) differed from the run alone (193,225 bytes),
while the RTL side's read logs were equal: the whole run compared the RTL
with a netlist of 33,643 registers, the run alone with one of 33,590. Of
the final netlist's registers, ``bus_hit`` of each quad queue and the top's
``bus_opened`` (with a copy, ``bus_opened[0]$_SDFF_PN0__1546``) carry names
that the RTL does not have, so their partners are found by the check's own
matching. The layout, decks, timing and project groups were not run with
rtl.

Useful skew at the launch register (E20, F5)
--------------------------------------------

Each repair of the data path of F3's last misses lost about 9 ps between
its estimate and its route (E15, E17). The misses all start at one
register, the link receiver's ``showing_head`` of column 0, whose leaf
clock arrived 44 ps after that of the CRC slot 3 registers they end at,
while its own inputs had 321 ps of setup slack. ``flow/eco3.tcl`` (as in
1f65544, whose comment was reworded since) was made a useful-skew round:
each launch register of a setup miss at SS is moved to a clock-tree net
whose driver lies within 20 um and leads its clock by the least gain that
gives 12 ps of margin, its inputs keeping 100 ps; delay cells
(``HB1xp67``) go in front of each pin whose hold path from a moved register
is under 6 ps at either corner; only the new cells are legalised, and only
their nets, their neighbours' and both clock nets are routed again.

Run E20 (``make eco1-eco3 ROUTE_THREADS=12`` on F3's ``5_6_eco2``):

- one register moved: ``showing_head`` of column 0 from
  ``clknet_leaf_285_clock_root_regs`` to ``clknet_leaf_144_clock_root``,
  28.7 ps earlier at the driver; the estimate gained 10.4 ps (the clock
  reconvergence pessimism between launch and capture fell from 12.5 to
  4.5 ps);
- one delay cell, on column 2's ``head[52]/SI`` (the scan stage from the
  moved register, -2.7 ps at FF after the move);
- 9 nets and 12 nets with stale pin access routed again, 0 violations;
- extraction 146 s, the round 455 s (5.6 GB), its route 1,587 s
  (31.0 GB); 2,188 s in all.

F5 is the finish stage from E20's database (``make eco1-gds
ROUTE_THREADS=12``: finish 252 s, GDS 21 s, picture 9 s). Its final
report read setup +1.3 ps at SS (TNS 0; the worst endpoint CRC slot 0's
``crc_ok``, which the round did not touch), ``showing_head`` into
``term_full[12]`` +5.8 ps with the launch clock at 295.9 ps, hold +2.0 ps
at FF and +21.0 ps at SS, 142,978 cells and 24,309.1 um2 of cells.

The hand-off's port-budget check failed on F3's models because
``write_timing_model`` shifts each clock-to-output table so that it gives
the flat arrival at the driver's whole in-block load, while a timer reads
the table at the port's load alone, so the late table lay below flat timing
(23 ps at SS on ``vs_q0_cmd[14]``) and the early table derived from it too.
``flow/handoff.tcl`` now raises each late table that lies below the
nominal flat latest arrival at the port's load to it before deriving the
early one. On F3's database 1,266 SS tables moved, by up to 31.2 ps, and
the budget check passed at every corner, each port within its budget and
each early clock-to-output within 1 ps of flat timing.

Sign-off of F5's database (SO13)
--------------------------------

SO13 (``make signoff ROUTE_THREADS=12 SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` on F3's build folder, the finish stage on E20's
database) was still running when the machine was replaced. Its log,
report and build folder were lost with it, so it has no result: at the
last reading lock, size, structure, placement, design, crossings, frozen,
equiv, bench and grid had passed, and of the own steps the hand-off's pin
check. The figures it wrote to ``runs/signoff.csv`` (setup +1.3 ps, hold
+2.0 ps) were not kept.

ECO 1 from an empty build folder again (F6)
-------------------------------------------

E15's, E20's and F5's databases were lost with SO13's machine, and a first
start of the same run at 1f65544 was lost with the next one during its
detailed route. F6 built ECO 1's layout again on a new machine from an
empty build folder, with the flow of 1f65544 (commit 7ddd3a4, which
changed only records): ``make eco1-final eco1-gds eco1-doc-image
ROUTE_THREADS=12``, 14,712 s (4 h 05 min) to the GDS and picture, with
CI's check of 8867747 (1,276 s), the placement attempt P18 and two
Verilator builds of the bench beside its first 80 minutes. Its last two
targets' makes (GDS and picture) read the make files of 8867747, then
uncommitted, whose only change to the flow's rules is how a stage stamp is
written; no stamp changed and no stage ran again. Its stage
times were: synthesis 146 s, floorplan 14, power grid 90, scan 9, global
placement 336, stitching 15, placement 215, clock tree 592 and its repair
861, global route 914, hold pads 174, global-route repair 729, detailed
route 4,140 (31.3 GB), the three post-route rounds 2,154, 2,161 and 1,840
(each with its extraction and route; peaks 31.4, 31.1 and 30.9 GB), finish
277, GDS 22 and picture 10.

Every stage gave the figures of its run in F3 and F5: placement P19 as
P15 (115,714 cells, 21,430.4 um2, -64.1 ps, 53.18% placed), the tree C8
as C7 (+2.9 ps setup, -16.3 ps hold at FF before the global-route
repair), the global route G8 as G7 (-13.5 ps, TNS -85.3 ps), the detailed
route R10 as R9 (41,176 violations after the first pass, 0 after 8,
extracted -5.3 ps), the rounds E21 and E22 as E14 and E15 (347 and 38
cells changed, 1,279 and 106 nets routed again; -7.9 ps on the
extraction after E22), and the useful-skew round E23 as E20 (the column-0
``showing_head`` register moved to an earlier leaf, one delay cell on
column 2's ``head[52]/SI``, 9 nets and 12 nets with stale pin access
routed again to 0 violations). The finish stage's report read setup
+1.3 ps at SS (TNS 0), hold +2.0 ps at FF and +21.0 ps at SS, 142,978
cells and 24,309.1 um2 of cells, as F5's.

Placed utilisation: three attempts (P16 to P18)
-----------------------------------------------

ECO 1 places at 53.18% of the core (27,372.3 of 51,475.0 um2: 21,430.4 um2
of standard cells, 136.8 of taps, 5,805.2 of macros) against the
specification's 52% +/- 1, on release 1.0's outline, which the ``[frozen]``
table holds. Of the standard-cell area, the 33,557 scan flops
(``SDFHx1``) take 12,231.5 um2 (57%) and the 11,579 buffers 1,081.3 um2.
Global placement's timing-driven repair, in its first iteration at an
overflow of 0.632, inserts 11,749 buffers in 2,269 nets (884.2 um2, 4.03%
of the cell area) and in its second, at 0.194, 304 (15.0 um2); the
placement stage's repair adds 111. The target needs at least 90.6 um2 less.
Each attempt below started from a database of the flow as it stands, in a
scratch folder outside the build, and was judged at detailed placement by
the placement report:

.. list-table:: attempts at the placed utilisation
   :header-rows: 1

   * - Run
     - change
     - result
   * - P16
     - ``repair_timing -recover_power 100`` after detailed placement, on
       the placement stage's database (also with ``-setup_margin 60`` and
       ``-slack_margin 60``, which gave the same result)
     - 8,980 cells sized down, standard cells 21,567.1 to 21,471.7 um2
       (52.99%), but setup at SS from -64.1 ps (TNS -2,333.5 ps) to
       -68.1 ps with a TNS of -320,479 ps: the timing that the later
       stages close is spent
   * - P17
     - the placer's 9,211 repair buffers (893.8 um2) removed from the
       stitched database, then the placement stage's repair and
       legalisation
     - 20,650.7 um2 after the removal, 22,985.3 um2 after the repair
       (about 55.9%), setup -3,739.9 ps at SS, TNS -45.8 us: the repair
       without the placer's view of the wires buffers more than the placer
   * - P18
     - global placement without ``-timing_driven``, then scan stitching,
       the placement stage and ``scripts/targets.py`` (F6's scan database,
       4 threads)
     - the placement stage's repair inserted 19,660 buffers in 2,781 nets:
       23,091.5 um2 of standard cells, 126,052 cells, 56.40%, setup
       -2,596.0 ps at SS, TNS -28.8 us

No attempt meets the target with the timing that the flow needs, so it
stays listed with its best figure, 53.18% (P15, P19), and its cause: ECO
1's logic (113,944 cells and 33,571 flops after synthesis against 113,787
and 33,562) and the buffers of its timing repair on release 1.0's frozen
core, where release 1.0 placed at 52.91%. A larger core would meet it,
but the outline is frozen. P16 and P17 ran on the databases of F6's first
start, whose placement gave P15's figures, and their scripts were lost with
that machine; P18's script is the global placement stage without the one
flag.

Sign-off of F6's database (SO14)
--------------------------------

The rtl check had failed in each whole sign-off run with the own steps
beside the command (SO11, SO12) and passed in every run without them (V1
to V4). ``make signoff`` was changed at 8867747 to run the command first
and alone and then the own steps, in five chains side by side, the steps
that share a folder in one chain; each make now writes a stage stamp
through a temporary file of its own, so that the chains' makes can check
the flow's stamps at once. The chain mechanism was tried on four cheap
steps and a step that does not exist, which it logged as ``FAIL``. 8867747
changes no stage, so SO14 (``make signoff ROUTE_THREADS=12
SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` on F6's build folder) made no
stage again and only signed off:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 35 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 76 s
   PASS  design       14 of 14 items passed, 239 s
   PASS  crossings    5 of 5 items passed, 264 s
   PASS  frozen       4 of 4 items passed, 366 s
   PASS  equiv        6 of 6 items passed, 712 s
   PASS  bench        16 of 16 items passed, 827 s
   PASS  coverage     3 of 3 items passed, 829 s
   PASS  gatesim      24 of 24 items passed, 1331 s
   PASS  lvs          7 of 7 items passed, 1348 s
   PASS  drc          3 of 3 items passed, 1457 s
   PASS  grid         7 of 7 items passed, 1461 s
   PASS  mutants      2 of 2 items passed, 1642 s
   PASS  parasitics   3 of 3 items passed, 1677 s
   PASS  electrical   13 of 13 items passed, 1677 s
   PASS  placement    4 of 4 items passed, 1690 s
   PASS  slack        39 of 39 items passed, 1693 s
   PASS  corners      11 of 11 items passed, 1693 s
   PASS  macros       11 of 11 items passed, 1769 s
   PASS  power        4 of 4 items passed, 1941 s
   PASS  rtl          7 of 7 items passed, 2436 s
   PASS  ir           2 of 2 items passed, 3391 s
   PASS  exceptions   3 of 3 items passed, 3548 s
   PASS  clocks       16 of 16 items passed, 3550 s
   PASS  constrained  19 of 19 items passed, 3550 s
   PASS  sdc          23 of 23 items passed, 3551 s
   PASS  routing      6 of 6 items passed, 4436 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scilla_rqd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is +1.3 ps (CRC slot 0's ``tail_lane[1]`` into ``crc_ok``,
excerpt ``runs/reports/so14_worst_path.txt``), hold +2.0 ps at FF and
+21.0 ps at SS, in func and shift; output setup +166.1 ps at SS and
output hold +31.3 ps at FF; data slew 298.8 ps at SS against 320; port
skew of ``clk`` 28.4 ps at SS against 50; clock-tree slew 46.5 ps at TT;
IR drop 2.17% (VDD) and 1.85% (VSS); power 232.4 mW at TT on the
workload; ports, pins, pin order and outline unchanged against release
1.0's floorplan. rtl passed 7 of 7 items (2,436 s), with the counts of V1:
33,334 of 33,590 registers proved and 256 compare points of the CRC slots
on 64 random runs of 20,000 cycles with no difference. Whether the own
steps beside the command caused SO11's and SO12's rtl failures was not
shown; no run since has put them beside it. Excerpt of the check lines
and items: ``runs/reports/so14_signoff.txt``.

The own steps then ran in their chains:

.. code-block:: text

   ok    make --no-print-directory prove-checker (3 s)
   ok    make --no-print-directory prove-checker-test (2 s)
   ok    make --no-print-directory fourstate (2 s)
   ok    make --no-print-directory fourstate-test (2 s)
   ok    make --no-print-directory reset-async (69 s)
   ok    make --no-print-directory eco1-reset-async-test (70 s)
   ok    make --no-print-directory eco1-test-1.0 (3 s)
   ok    make --no-print-directory throughput (77 s)
   ok    make --no-print-directory eco1-throughput-test (79 s)
   ok    make --no-print-directory clock-report (337 s)
   ok    make --no-print-directory clock-report-test (395 s)
   ok    make --no-print-directory scan-shift (197 s)
   ok    make --no-print-directory scan-shift-test (286 s)
   FAIL  make --no-print-directory targets (11 s)
   ok    make --no-print-directory targets-test (10 s)
   ok    make --no-print-directory handoff (1754 s)
   ok    make --no-print-directory handoff-budgets-test (8 s)
   ok    make --no-print-directory handoff-pins-test (7 s)
   ok    make --no-print-directory handoff-scan-test (8 s)

The own steps took 1,782 s, the hand-off the longest; ``make signoff``
took 6,239 s in all and exited with an error for ``targets`` alone. The
ECO's two Verilator benches had been built in the same build folder
beside F6, so ``throughput`` and ``eco1-test-1.0`` ran without a build. On
F6's database ``targets`` gave SLVT 8.45% (12,079 of 143,031 cells),
hold-buffer area 6.73% (1,637.0 of 24,311.4 um2) and placed utilisation
53.18%, the miss; the clock report (``runs/reports/so14_clock_report.txt``,
extracted) gave skew 51.8 ps at SS over all sinks of ``clk``, insertion
319.2 ps and tree slew 57.9 ps at SS; scan shift passed all 17 chains;
the hand-off's port budgets passed at every corner with each early
clock-to-output within 1 ps of flat timing, as did the models' read-back
(1,627 outputs at each corner within 0.01 ps) and the LEF and GDS pin
check (2,303 of 2,303 shapes). The hand-off's row in
``signoff/pending`` was removed; the utilisation row stays, with the
attempts P16 to P18.

Not covered
-----------

ECO 1 is not signed off: placed utilisation (53.18%) misses its target,
which stands in ``signoff/pending``, though SO14 passed the sign-off
command. SO14 is not a release run. Why the rtl check failed in SO11 and
SO12 was not found: no run since has put the own steps beside the
command. P16 and P17's scripts were not kept.
