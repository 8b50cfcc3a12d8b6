SO8: sign-off of the final database of run E11
==============================================

Run SO8 is ``signoff run signoff/scilla_rqd.toml -j 13 --record`` at commit
166694c on the final database of run E11 (run F1's route R5 with both ECO
rounds of commit 6a33970, finished from ``5_6_eco2``). Beside it, in other
processes, ran the project's own steps of ``make signoff``: ``make
handoff``, ``prove-checker``, ``fourstate``, ``scan-shift``,
``clock-report``, ``targets`` and each one's test on a bad input. The
sign-off took 4,635 s with a peak of 15.3 GB and wrote ``runs/signoff.csv``.
``signoff/pending`` held only the project's own row for the placed
utilisation, which the command does not read. That row was removed after the run, since
``make targets`` met the limit on this database, and a project row for the
router's peak memory, which this run does not judge, took its place.

Verdict:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1903 s
   PASS  routing      (opens 0 of 143846 signal nets, rules 0 violations, shorts 0)
   SIGNOFF PASS scilla_rqd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 28 checks that passed are lock, size, design, structure, placement,
equiv, crossings, grid, bench, coverage, drc, gatesim, lvs, mutants, macros,
power, electrical, parasitics, slack, corners, rtl, ir, exceptions, clocks,
constrained, sdc, routing and goals. Timing through the SRAMs rests on their
typical-only views and is an estimate, and so are power and IR drop.

The project's own steps, one line a step, and their verdict lines:

.. code-block:: text

   ok    make prove-checker          ok    make fourstate-test
   ok    make fourstate              ok    make scan-shift-test
   ok    make scan-shift             ok    make clock-report-test
   ok    make clock-report           ok    make targets-test
   ok    make targets                ok    make prove-checker-test
   ok    make handoff                ok    make handoff-budgets-test
   ok    make handoff-pins-test      ok    make handoff-scan-test

   SCAN SHIFT PASS: 17 chains, 2348 cycles
   FOURSTATE PASS: control outputs known for 200 clk and 30 reg_clk cycles after reset
   handoff budgets: every port meets its budget, and every port group's model slack is within 15 ps of nominal flat timing
   PINS PASS: every pin of the LEF and the GDS is on the final database's layer and place, and neither has another
   SCAN PASS: 17 chains traced, every scan cell on one

The excerpts are in ``reports/so8_worst_paths.txt`` (the path of least
slack in each setup and hold report, for each mode and corner) and
``reports/so8_clock_report.txt``.

.. list-table:: Run SO6 (E9, commit 2781efd) against run SO8 (E11, commit 166694c)
   :header-rows: 1

   * - Figure
     - SO6
     - SO8
   * - setup WNS at SS, func
     - +2.8 ps
     - +6.5 ps (``tail_lane[1]`` into ``crc_ok`` of CRC slot 0)
   * - hold WNS at FF / TT / SS
     - +2.4 / +12.9 / +22.6 ps
     - +2.7 / +11.7 / +23.3 ps (``block_count[27]`` into the SI of a
       splitter header flop)
   * - output setup at SS / output hold at FF
     - +236.2 / +32.4 ps
     - +218.6 ps (``trk_rd_data[122]``) / +33.9 ps (``vs_q2_data[219]``)
   * - data slew at SS / TT / FF
     - 301.0 / 277.9 / 286.0 ps
     - 302.0 / 290.6 / 287.6 ps, against 320
   * - capacitance
     - 16.1 fF worst
     - 16.98 fF worst at FF, against 23.04
   * - clock skew of clk at SS / TT / FF, insertion (own report)
     - 69.1 / 55.2 / 46.9 ps, 342.8 ps
     - 63.8 / 51.7 / 46.3 ps, 338.5 ps
   * - clock-tree slew at SS (own report)
     - 58.7 ps
     - 59.5 ps at ``sram_clock_buffer_12/A``
   * - port skew of clk at SS (sign-off)
     - 30.0 ps
     - 29.7 ps against 50
   * - power at TT, workload
     - 232.4 mW
     - 232.6 mW (an estimate)
   * - IR drop VDD / VSS
     - 2.17% / 1.85%
     - 2.17% / 1.85% (an estimate)
   * - cells, cell area
     - 143,123, 24,229.9 um2
     - 141,707 (flow's final report), 24,182.7 um2 (sign-off)
   * - SLVT share / hold-buffer area (``make targets``)
     - 8.30% / 6.88%
     - 8.49% / 6.95%
   * - placed utilisation (``make targets``)
     - 53.05% (miss)
     - 52.91% (met, 52% +/- 1)
   * - wire length (sign-off)
     - 1,345,080 um
     - 1,322,980 um

Not covered by this run: the database was built in two parts, F1's stages
at commit d9d3293 up to the route and E11's at commit 6a33970 from there,
in a build folder that was not emptied between them. The flow inputs of the
stages up to the route are equal at both commits, which the stamps of
``build/flow/stamps`` confirm by content, but no single run has built this
database from an empty folder. The routes ran with a swap file made by hand
outside the repository.
