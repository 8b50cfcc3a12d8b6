SO1: first full sign-off, on the route of run R2
================================================

Run SO1 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 8aa1edf: the
final stage fills and extracts the routed database of run R2
(``FINISH_FROM=5_4_route``, since the ECO of run E1 did not finish), streams
the GDS, and runs ``signoff run signoff/scilla_rqd.toml`` in both modes,
then the project's own scripts and each script's failing case. The sign-off
took 69 minutes on 8 cores, most of it in the crossings search (18 minutes),
timing and the port-skew audit of the clocks check (51 minutes).

.. code-block:: text

   figures: bench_accept_pct=100 bench_tail_to_block_cycles=10 bench_trk_read_cycles=3 synth_cells=1.1377e+05
   die_area_um2=53944 core_area_um2=51475 cell_area_um2=23073 wire_length_um=1.3188e+06 power_mw=227.88
   period_ns=1 setup_slack_ns=-0.20082 hold_slack_ns=-0.040436 timed_endpoints=1.8073e+05 ...
   SIGNOFF FAIL scilla_rqd (not signed off): 23 passed; failed: structure, crossings, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, size, design, bench, placement, coverage (99.9% of lines,
99.4% of branches), equiv, gatesim (twelve tests on the synthesised and the
final netlist, from three random starts and from all ones), lvs, grid, drc
(258 rules, no marker of a class beyond a stock block's), corners, power
(227.9 mW at TT on ``test=workload``, 100% of pins annotated), mutants, rtl,
ir (VDD 2.17%, VSS 1.85% against 3%), exceptions, constrained, sdc, routing
(no open, short or rule violation) and goals.

Failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - structure
     - ``reg_addr[1:0]`` unread
     - the registers are word-aligned; no ``[[allow]]`` entry said so
   * - crossings
     - 4,032 crossings unlisted
     - the ``qualified`` entry named the register port's request registers
       by RTL names, which the final netlist gives as the nets
       ``port_write``, ``port_address`` and ``port_wdata``
   * - slack
     - setup -200.8 ps at SS (26 endpoints); hold -40.4 ps at FF (898),
       -34.5 at TT (125), -24.3 at SS (17), in both modes
     - the item-count paths across the strip (run G2); scan stages behind
       the clock copies made at global route
   * - clocks
     - slew 95.4 ps at TT on 16 clock pins, against 60
     - leaf nets of the clock copies
   * - electrical
     - slew 507.7 ps at ``place26620/A`` at SS (47 pins), against 320
     - the two 175 um nets of the item-count paths

The first two were faults of the configuration. An ``[[allow]]`` entry for
the two address bits and the netlist's names in the ``qualified`` entry
mend them (commit 8641667), and ``signoff run --only structure,crossings`` (run SO1b, its own
``--out``) passes both:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 55 s
   PASS  crossings    5 of 5 items passed, 115 s

The rest stand in ``signoff/pending``, one row for each failing item.

Own scripts, in the same ``make signoff``:

.. code-block:: text

   FOURSTATE PASS: control outputs known for 200 clk and 30 reg_clk cycles after reset
   SCAN SHIFT PASS: 17 chains, 2334 cycles
   MISS  SS func: skew of clk 84.0 ps over 80
   MISS  SS func: 25 tree pins over 60 ps of slew, worst vs_q1_data[185]$_DFF_P_/CLK 100.6 ps
   PASS  slvt share             8.39%  at most 25%          10903 of 129923 standard cells
   PASS  hold buffer area       3.44%  under 10%            10898 cells, 794.5 of 23073.3 um2
   PASS  utilisation placed    52.92%  52% +/- 1            27242.3 of 51475.0 um2
   FOURSTATE FAIL: 197 unknown control output samples after reset
   four-state simulation: fails on the patched design, as it must

``make signoff`` then fails on two of its nine steps, as
``build/signoff_all.txt`` lists:

.. code-block:: text

   FAIL  signoff run signoff/scilla_rqd.toml -j 8 --record
   ok    make --no-print-directory fourstate
   ok    make --no-print-directory scan-shift
   FAIL  make --no-print-directory clock-report
   ok    make --no-print-directory targets
   ok    make --no-print-directory fourstate-test
   ok    make --no-print-directory scan-shift-test
   ok    make --no-print-directory clock-report-test
   ok    make --no-print-directory targets-test

The clock report (``reports/so1_clock_report.txt``) reads the latest sink
at 343.3 ps, within 350. It finds skew and slew misses that the tree did
not have on the placement estimate it was built on (run C2: 54.7 ps): the
registers on the free tree spread from 267.2 to 343.3 ps at SS, and the
latest ones hang on driver copies that global route added where a tree
net routed slower than its slew target. ``reports/so1_worst_paths.txt``
holds the worst setup and hold paths of the run.

``make handoff`` (commit 23028e1) then wrote the hand-off views from the
same final database. Its SS and FF sessions, each with only its own corner
loaded, read the sign-off's worst slacks (setup -200.81 ps at SS, hold
-24.27 ps at SS and -40.44 ps at FF).

Not judged in this run: the ECO, which did not finish (runs E1 and E2).
