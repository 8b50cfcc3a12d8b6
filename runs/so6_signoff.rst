SO6 and SO7: sign-off of both ECO rounds (run E9)
=================================================

Run SO6 is ``signoff run signoff/scilla_rqd.toml -j 10 --record`` at commit
2781efd on the final database of run E9 (run R4's route with both ECO
rounds, finished from ``5_6_eco2``), beside the project's own steps of
``make signoff`` in other processes (``make handoff``, ``prove-checker``,
``fourstate``, ``scan-shift``, ``clock-report``, ``targets`` and each one's
test on a bad input), as in SO5. It took 4,104 s (peak 16.1 GB) and wrote
``runs/signoff.csv``.

Verdict: SIGNOFF FAIL, 27 checks passed. Slack failed on two items only,
the pending rows for hold at FF in func and shift mode, under which nothing
failed any more:

.. code-block:: text

   FAIL  slack        39 of 41 items passed, 1639 s
           fail pending/hold/func/FF: nothing fails under the pending row scilla_rqd:slack:hold/func/FF: remove the row
           fail pending/hold/shift/FF: nothing fails under the pending row scilla_rqd:slack:hold/shift/FF: remove the row
   SIGNOFF FAIL scilla_rqd (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the command met its limits on this database. The two rows
were removed from ``signoff/pending``, and run SO7 judged the same
database again with that file (below).

The excerpts are in ``reports/so6_worst_paths.txt`` (path of least slack
in each setup and hold report, each mode and corner, selected by
``scripts/worst_paths.py``) and ``reports/so6_clock_report.txt``.

.. list-table:: Run SO5 (ECO of E7) against run SO6 (both rounds, E9)
   :header-rows: 1

   * - Figure
     - SO5
     - SO6
   * - setup WNS at SS, func
     - +3.3 ps (``pkt_header[71]`` into the splitter's head gate)
     - +2.8 ps (the same path)
   * - hold WNS at FF / TT / SS
     - -7.4 / +1.2 / +17.6 ps (19 / 0 / 0 endpoints)
     - +2.4 / +12.9 / +22.6 ps (``trk_rd_data_valid[2]`` into the SI of
       ``trk_rd_data[68]`` at FF)
   * - output setup / hold, worst corner
     - met
     - +236.2 ps at SS / +32.4 ps at FF
   * - data slew at SS / TT / FF
     - met: 301.1 / 277.9 / 286.0 ps
     - met: 301.0 / 277.9 / 286.0 ps
   * - capacitance
     - met: 16.1 fF worst
     - met: 16.1 fF worst against 23.04
   * - clock skew of clk at SS / TT / FF, insertion (own report)
     - 69.4 / 55.4 / 47.1 ps, 343.1 ps
     - 69.1 / 55.2 / 46.9 ps, 342.8 ps
   * - clock-tree slew at SS (own report)
     - 58.7 ps
     - 58.7 ps
   * - port skew of clk at SS (sign-off)
     - 30.2 ps against 50
     - 30.0 ps against 50
   * - power at TT, workload
     - 232.4 mW
     - 232.4 mW (170.8 mW in the SRAMs: an estimate)
   * - IR drop VDD / VSS
     - 2.17% / 1.85%
     - 2.17% / 1.85%
   * - cells, cell area (sign-off)
     - 143,041, 24,223.9 um2
     - 143,123, 24,229.9 um2
   * - SLVT share / hold-buffer area (``make targets``)
     - 8.30% / 6.86%
     - 8.30% / 6.88%
   * - placed utilisation (``make targets``)
     - 53.05% (miss)
     - 53.05% (miss, the same placement P7)

The second ECO round closed hold at FF (record E9) without giving back
setup: the head-gate path lost 0.5 ps to the new routes of the hold
buffers' neighbourhood.

Own steps: the hand-off (views, port budgets, LEF and GDS pins, scan
description) passes, and so do ``prove-checker``, ``fourstate``,
``scan-shift`` (17 chains, 2,348 cycles) and ``clock-report``; each own
check fails on its bad input. ``targets`` fails on the placed utilisation
only, 53.05% against 52% +/- 1, as the placement is still P7's (records P8
and P9).

Run SO7 (not completed)
-----------------------

Run SO7 was ``signoff run signoff/scilla_rqd.toml -j 10 --record`` at
commit d9d3293 on the same database (E9's, finished from ``5_6_eco2``),
with the pending file of commit 162bfd7, whose one row is the placed
utilisation of ``make targets`` (a project script, not a check of the
command). It was stopped before its verdict when its machine was shut down,
and E9's databases, which lived in the build folder only, went with it. So
no verdict exists with the current pending file: the expected one, from
SO6's results, is SIGNOFF PASS for the command's checks, with the placed
utilisation still failing in ``make targets``, and that is not a result.
The full flow has to run again from an empty build folder to give one (run
F1).
