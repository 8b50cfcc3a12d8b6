SO3: sign-off of the push-register route
========================================

Run SO3 is ``signoff run signoff/scilla_rqd.toml -j 10 --record`` at commit
d054ad9 on the finish of run R4's route (``FINISH_FROM=5_4_route``: the ECO
stage's route was not run), beside the project's own steps of ``make
signoff``, which ran in other processes (``make handoff``,
``prove-checker``, ``fourstate``, ``scan-shift``, ``clock-report``,
``targets`` and each one's test on a bad input). The own steps ran beside
the command to fit the session, not through ``make signoff``.

SO3 had not ended when this landing was made, after 72 minutes. Its
finished checks: lock, size, design, structure, placement, equivalence,
bench, coverage, grid, gate-level simulation, LVS, crossings, macros, DRC,
mutants, power, parasitics, corners, rtl, sdc, constrained and exceptions
passed; slack, electrical and clocks failed (clock-pin slew at TT, 61.3 ps
on 3 pins against 60; the other figures are in the table); rebuilt, frozen
and antenna were not applicable. IR, routing, goals, record, levels and
faults were still running, so this landing carries no
verdict line of SO3, and ``runs/signoff.csv`` still holds SO2's figures
(the run writes it at its end). The power and IR figures are SO2's until
then. Timing through the SRAMs rests on their typical-only views and is an
estimate, and so are power and IR drop.

The excerpts are in ``reports/so3_worst_paths.txt`` (worst setup and hold
path of each mode and corner) and ``reports/so3_clock_report.txt``.

.. list-table:: Run SO2 against run SO3
   :header-rows: 1

   * - Figure
     - SO2 (RTL 4c52009, route of R3)
     - SO3 (RTL 5e6fa21, route of R4)
   * - setup WNS / TNS at SS, func
     - -82.6 ps / -2.324 ns, 117 endpoints
     - -20.3 ps / -0.508 ns, 50 endpoints
   * - hold WNS at FF / TT / SS
     - -20.6 / -19.2 / -12.9 ps (649 / 86 / 1)
     - -21.1 / -3.9 / +13.5 ps (253 / 23 / 0)
   * - data slew at SS / TT / FF
     - 388.6 ps, 68 pins / 335.6 ps, 1 pin / none
     - 379.9 ps, 81 pins / 344.7 ps, 43 pins / 341.8 ps, 69 pins
   * - clock skew of clk at SS (own report, extracted)
     - 52.5 ps
     - 69.4 ps
   * - skew of reg_clk at SS
     - 74.5 ps
     - 12.1 ps
   * - insertion at SS
     - 326.3 ps
     - 343.1 ps
   * - clock-tree slew at SS
     - 82.1 ps, 27 pins
     - 70.8 ps, 9 pins
   * - hold-buffer area (``make targets``)
     - 3.4% (10,743 cells)
     - 6.0% (19,937 cells), 6.6% with the endpoint delay cells

The pop loop of SO2 is gone: no queue path is among the worst setup paths.
The setup misses left are the ``scan_en`` paths to the SE pins of the
staging buffers' word gates, which its one-cycle max delay bounds, the
parser's packet state from ``showing_head``, and ``pkt_header`` into the
enable of the splitter's head gate, all within 21 ps.

Hold at FF fails on 253 endpoints, mostly the write ports of the queue
SRAMs: ``push_item`` into the command SRAM's ``wdata_in`` (-21.1 ps) and
staging words into the data SRAMs (-15.9 ps). The push registers stand
beside the SRAMs, so the path is short, and the SRAMs' clock pins come late
at FF. The repair after the tree and the endpoint delay cells left these
paths alone, because they met hold on the placement estimate; on the
extracted routes they do not. The ECO's repair put 497 hold buffers on them
(run E4). At SS no hold path fails any more, and the reg_clk chain, whose
gates no longer carry clk's delay buffers, has 12.1 ps of skew.

The data slew misses grew at FF: the ``scan_en`` distribution to the word
gates of quadrant 3 reaches 341.8 ps there. The clock tree's skew at SS grew
from 52.5 to 69.4 ps, within the 80 ps limit, and its insertion to 343.1
ps, within 350; 9 tree pins remain over 60 ps of slew, against 27.

Own steps: the hand-off (views, port budgets, LEF and GDS pins, scan
description), ``prove-checker``, ``fourstate`` and ``scan-shift`` pass, and
each own check fails on its bad input. ``clock-report`` fails on tree slew
only. ``targets`` fails on the placed utilisation, 53.05% against 52% +/- 1,
which the push registers pushed over by 0.05 points; SLVT share (8.36%) and
hold-buffer area (6.02%) meet their limits.

Not done: the ECO's route, and with it the database that would carry E4's
repair, so every miss above stands in ``signoff/pending`` with this run's
figure.
