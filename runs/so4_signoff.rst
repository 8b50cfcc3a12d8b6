SO4: sign-off of the ECO's database
===================================

Run SO4 is ``signoff run signoff/scilla_rqd.toml -j 10 --record`` at commit
fcf7984 on the final database of run E6 (run R4's route with the ECO stage,
finished from ``5_5_eco``), beside the project's own steps of ``make
signoff``, which ran in other processes (``make handoff``,
``prove-checker``, ``fourstate``, ``scan-shift``, ``clock-report``,
``targets`` and each one's test on a bad input), as in SO3. It took 4,336 s
and wrote ``runs/signoff.csv``.

Verdict: SIGNOFF FAIL. 25 checks passed, slack is open (all its misses on
pending rows), electrical failed on one new miss (capacitance at the ECO's
``wire52854/Y``) and clocks failed only on its two pending rows for
clock-pin slew at TT, under which nothing fails any more. The pending file
after this run has rows for the capacitance misses and none for clock-pin
slew.

The excerpts are in ``reports/so4_worst_paths.txt`` (worst setup and hold
path of each mode and corner) and ``reports/so4_clock_report.txt``.

.. list-table:: Run SO3 (route of R4, no ECO) against run SO4 (ECO of E6)
   :header-rows: 1

   * - Figure
     - SO3
     - SO4
   * - setup WNS / TNS at SS, func
     - -20.3 ps / -0.508 ns, 50 endpoints
     - -11.9 ps / -0.099 ns, 15 endpoints
   * - hold WNS at FF / TT / SS
     - -21.1 / -3.9 / +13.5 ps (253 / 23 / 0 endpoints)
     - -8.4 / -1.8 / +5.7 ps (21 / 1 / 0 endpoints)
   * - data slew at SS / TT / FF
     - 379.9 ps, 81 pins / 344.7 ps, 43 pins / 341.8 ps, 69 pins
     - 492.9 ps, 22 pins / 337.0 ps, 9 pins / 341.5 ps, 20 pins
   * - capacitance
     - met
     - 25.6 fF against 23.04 at ``wire52854/Y``
   * - clock-pin slew at TT (sign-off's clocks check)
     - 61.3 ps, 3 pins
     - met
   * - clock-tree slew at SS (own report)
     - 70.8 ps, 9 pins
     - 60.1 ps, 1 pin
   * - clock skew of clk at SS / insertion
     - 69.4 ps / 343.1 ps
     - 68.8 ps / 343.3 ps
   * - power at TT, workload
     - not reached (SO2: 234.4 mW)
     - 232.3 mW
   * - IR drop VDD / VSS
     - not reached (SO2: 2.17% / 1.84%)
     - 2.17% / 1.85%
   * - hold-buffer area (``make targets``)
     - 6.02% (without the endpoint delay cells)
     - 6.75% (with them)

The ECO halved setup and hold and cut the slew misses by three quarters,
but did not close them. The worst setup paths are the parser's packet state
from ``showing_head`` and ``pkt_header[65]`` into the splitter's head gate;
the ``scan_en`` paths to the word gates, SO3's worst, now meet their max
delay. The worst hold paths are scan stages from the vault-switch output
registers into staging words of quadrant 2. The new worst slew, 492.9 ps,
and the capacitance miss are on a chain of wire buffers that the ECO's
``repair_design`` placed: the ECO times the nets that it makes or changes
with wire-load models (EST-0027), so it judged that chain on no wire at all
(record E6).

Own steps: the hand-off (views, port budgets, LEF and GDS pins, scan
description), ``prove-checker``, ``fourstate`` and ``scan-shift`` pass, and
each own check fails on its bad input. ``clock-report`` fails on tree slew
at SS only (60.1 ps on one pin). ``targets`` fails on the placed
utilisation, 53.05% against 52% +/- 1; SLVT share (8.32%) and hold-buffer
area (6.75%) meet their limits.

Run SO4b is ``signoff run signoff/scilla_rqd.toml --only clocks,electrical
-j 12`` (its own output folder) on the same database after the pending
file was brought up to SO4: clocks passed (16 of 16 items), and electrical
was open (every miss on a pending row). With those two checks so, SO4's
other results give the verdict SIGNOFF OPEN on this database; a full run
that shows it was not made.

.. code-block:: text

   OPEN  electrical   1 of 13 items passed, 830 s
   PASS  clocks       16 of 16 items passed, 2288 s
