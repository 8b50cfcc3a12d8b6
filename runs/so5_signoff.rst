SO5: sign-off of the ECO's database of run E7
=============================================

Run SO5 is ``signoff run signoff/scilla_rqd.toml -j 10 --record`` at commit
14744f4 on the final database of run E7 (run R4's route with the ECO stage,
finished from ``5_5_eco``), beside the project's own steps of ``make
signoff`` in other processes (``make handoff``, ``prove-checker``,
``fourstate``, ``scan-shift``, ``clock-report``, ``targets`` and each
one's test on a bad input), as in SO4. It took 3,863 s (peak 17.7 GB) and
wrote ``runs/signoff.csv``.

Verdict: SIGNOFF FAIL. 26 checks passed. Slack and electrical failed, and
of their failed items all but two are pending rows with nothing left under
them (12 for slew and capacitance, one for setup at SS, two for hold at
TT). The one real miss is hold at FF, -7.4 ps on 19 endpoints, in both
modes, which had a pending row. With those rows removed (the pending file
of this landing), SO5's results give SIGNOFF OPEN on this database. No run
was made with the new pending file: the route of run E8 needed the
machine's memory.

The excerpts are in ``reports/so5_worst_paths.txt`` (path of least slack
in each setup and hold report, each mode and corner) and
``reports/so5_clock_report.txt``.

.. list-table:: Run SO4 (ECO of E6) against run SO5 (ECO of E7)
   :header-rows: 1

   * - Figure
     - SO4
     - SO5
   * - setup WNS / TNS at SS, func
     - -11.9 ps / -0.099 ns, 15 endpoints
     - +3.3 ps (``pkt_header[71]`` into the splitter's head gate)
   * - hold WNS at FF / TT / SS
     - -8.4 / -1.8 / +5.7 ps (21 / 1 / 0 endpoints)
     - -7.4 / +1.2 / +17.6 ps (19 / 0 / 0 endpoints)
   * - data slew at SS / TT / FF
     - 492.9 ps, 22 pins / 337.0 ps, 9 pins / 341.5 ps, 20 pins
     - met: 301.1 / 277.9 / 286.0 ps
   * - capacitance
     - 25.6 fF against 23.04 at ``wire52854/Y``
     - met: 16.1 fF worst
   * - clock-pin slew at TT (sign-off's clocks check)
     - met
     - met, 54.2 ps
   * - clock-tree slew at SS (own report)
     - 60.1 ps, 1 pin (miss)
     - 58.7 ps (met)
   * - clock skew of clk at SS / insertion
     - 68.8 ps / 343.3 ps
     - 69.4 ps / 343.1 ps
   * - port skew of clk at SS (sign-off)
     - met
     - 30.2 ps against 50
   * - power at TT, workload
     - 232.3 mW
     - 232.4 mW
   * - IR drop VDD / VSS
     - 2.17% / 1.85%
     - 2.17% / 1.85%
   * - SLVT share / hold-buffer area (``make targets``)
     - 8.32% / 6.75%
     - 8.30% / 6.86%

The ECO of E7 closed setup, slew, capacitance and tree slew. Hold at FF is
left on the paths of SO4: scan stages from the vault-switch output
registers into staging words of quadrant 2. Record E7 traces them to the
ECO's move of the trunk driver ``clkbuf_4_2_0_clock_root_regs``, whose
registers are clocked 10.9 ps earlier than the ECO timed them. Hold at TT
meets by 1.2 ps on the same kind of path.

Own steps: the hand-off (views, port budgets, LEF and GDS pins, scan
description), ``prove-checker``, ``fourstate``, ``scan-shift`` and
``clock-report`` pass, and each own check fails on its bad input.
``targets`` fails on the placed utilisation only, 53.05% against 52% +/- 1.
