# Scilla-RQD

Scilla-RQD is the request packet decoder and address mapper for one link of
a memory-cube logic die. It takes four 128-bit flits per cycle from the link
layer, frames and checks request packets (CRC-32 and an 8-bit sequence number
with retry), splits each request into 32-byte block accesses, hashes each
block to one of 16 vaults and 8 banks, records the request in a 512-entry
tracking table and queues the blocks for the vault switch in four quadrant
queues. It is a flat ASAP7 block at 1.0 GHz with 24 SRAM macros, taken from
SystemVerilog to layout by the project's own Yosys and OpenROAD flow.

![placement and power grid of run REL1](doc/images/final.png)

The picture shows the placed cells of the final database (release run
REL1: route R6 with the ECO rounds E12 and E13), its 24 SRAM macros by unit
on the south edge and at the east end, and the M8 and M9 power straps.
Signal wires are left out. It is drawn by `make doc-image` (`flow/image.tcl`).

## Status

The design is **signed off** and released as version 1.0 (commit b23d9c0).
The release run REL1, `make signoff` in a clean clone with an empty build
folder and no swap file, built the final database and gave **SIGNOFF PASS**
in its sign-off step, run SO9 (28 checks passed, none of the command's
checks pending). Every own script of `make signoff` passed, each also
failing on its bad input, and so did `make handoff` and its checks. With
`signoff/pending` empty, `signoff run signoff/scilla_rqd.toml --release` on
the same database gave **SIGNOFF PASS** with the release bars, 29 checks
passed (run SO10). Record:
[runs/rel1_release_run.rst](runs/rel1_release_run.rst).

ECO 1 is a functional change on release 1.0 for five faults: a retry
livelock, a group-store overflow when a hunt starts while the parser is
held, a torn register access at either reset's assertion, 12 edges of
latency for a group with several multi-block requests, and throughput below
a quad every cycle. Its RTL, property harness and testbench changes are
patches in [eco/eco1/](eco/eco1/), which `make` applies to a copy of the
frozen sources in `build/eco1/src`, so release 1.0's RTL and scripts are
unchanged. `make signoff-1.0` builds and signs off release 1.0's RTL with
the current flow, and commit b23d9c0 rebuilds the release itself. The specification, the
interface, the integration notes, the protocol models and the design review
state the changed rules. **ECO 1 is not signed off.** Its layout is a new
run of the patched RTL through the same flow on release 1.0's floorplan
(`make signoff`, configuration `signoff/scilla_rqd_eco1.toml` with a
`[frozen]` table that holds the ports, pins, pin order and outline to
release 1.0's floorplan). Run F3 (`make signoff` at commit 38cc29d, empty
build folder) built it to GDS with a clean detailed route and two ECO
rounds. Its sign-off SO11 and a second sign-off of the same database,
SO12 (`make signoff SIGNOFF_FLAGS=--record` with 02bc38c's flow, the
third ECO round added since taking no part, which
wrote `runs/signoff.csv`), gave **SIGNOFF FAIL**: 27 checks passed in
each; slack (setup -7.9 ps at SS on 5 endpoints) and rtl are open in
`signoff/pending`, and record failed in SO12 only on its pending row,
which SO12's figures made stale and which is now removed. Of the own
scripts, targets and handoff failed (section [ECO 1](#eco-1)).

## Release 1.0

REL1 ran at commit ea6e720 up to the first ECO round and was resumed
after a stop of the working period at commit 908bc61, in the same clone
and build folder. The two commits differ only in `README.md`, `doc/`,
`runs/` and `signoff/pending`, and `make` redoes a stage only when its
inputs' content changes, so the second part went on from the first ECO
round's database. Every stage up to global routing gave the same database
as the earlier run F1, byte for byte. The detailed route (R6) and both ECO
routes (E12, E13) ran the router's passes in steps on clips of 14 GCells
(`flow/route_steps.tcl`), which kept every route under 30 GB on 8 threads.

The figures below come from REL1 unless the run column names another run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Standard cells after synthesis | about 48,000 (estimate in the requirements) | 113,787 (33,562 flops, 343 clock gates); by unit in the specification, Microarchitecture, Size | SO9 (REL1), ea6e720; S3, 5e6fa21 for the breakdown |
| Core | 52% utilisation, strip of about 4:1 | 453.924 x 113.400 um, die 458.244 x 117.720 um | SO9 (REL1), ea6e720 |
| Utilisation after placement | 52% +/- 1 | 52.91% | REL1 (`make targets`), ea6e720 |
| SLVT share | at most 25% of cells | 8.48% | REL1 (`make targets`), ea6e720 |
| Hold-buffer area | under 10% of cell area | 7.00% (the endpoint delay cells counted) | REL1 (`make targets`), ea6e720 |
| Clock skew, all sinks of clk with SRAM pins | 80 ps | 59.6 ps at SS, 48.5 at TT, 43.9 at FF | REL1 (`make clock-report`, extracted), ea6e720 |
| Insertion delay | at most 350 ps | 333.0 ps at SS, latest sink | REL1 (`make clock-report`), ea6e720 |
| Clock-tree slew | 60 ps | 55.0 ps at SS (own report); 44.7 ps at TT (sign-off) | REL1 (`make clock-report`), SO9, ea6e720 |
| Setup WNS / TNS, SS, func | 0 | +6.3 ps / 0 | SO9, ea6e720 |
| Hold WNS, FF / TT / SS, func and shift | 0 | +5.3 / +13.2 / +24.1 ps | SO9, ea6e720 |
| Output setup / hold | 0 | +217.9 ps at SS / +34.5 ps at FF | SO9, ea6e720 |
| Data slew | 320 ps | 302.1 ps at SS, 288.1 at TT, 284.8 at FF | SO9, ea6e720 |
| Output capacitance | Liberty's limit | 19.07 fF worst against 23.04 | SO9, ea6e720 |
| Port skew of clk | 50 ps | 29.6 ps at SS | SO9, ea6e720 |
| Detailed-route violations | 0 | 0 after the detailed route (R6) and each ECO route (E12, E13); 0 opens, violations and shorts in sign-off's routing check | R6, E12, E13, SO9, ea6e720 |
| Router peak memory | under 40 GB without swap | 28.0 GB in the detailed route, 29.7 and 28.6 GB in the two ECO routes, 8 threads, no swap file | R6, E12, E13, ea6e720 |
| Throughput (`bench_accept_pct`) | 100 | 100 on the workload run; 99.98 to 99.99 on 4 of seeds 1 to 20 (listed miss) | SO9; the 20 seeds at 5e6fa21 |
| Power, `test=workload`, TT | | 232.5 mW, the SRAMs at their stated figures (an estimate) | SO9, ea6e720 |
| Static IR drop | 3% per rail | VDD 2.17%, VSS 1.85%; an estimate, as power | SO9, ea6e720 |
| Cells, cell area after the ECO | | 141,932 placed, 24,194.1 um2 (sign-off) | SO9, ea6e720 |
| Tail flit to first block access | at most 11 cycles | 11 | SO9 |
| Tracking read | at most 3 cycles | 3 | SO9 |
| Scan shift, 17 chains | every chain | all 17 pass (2,348 cycles) | REL1 (`make scan-shift`), ea6e720 |
| Four-state reset simulation | no unknown control output | passes | REL1 (`make fourstate`) |
| Hand-off views and checks | views built, port budgets, pins | built from REL1's final database; budgets, pins and scan description pass | REL1 (`make handoff`), ea6e720 |
| Flow run time, 8 threads | | 22,537 s from an empty build folder to the GDS, 12,600 s of it through the detailed route; sign-off 6,677 s | REL1, ea6e720 |
| CI | about 20 minutes | 24 minutes (1,423 s) in a clean clone of 6d6ab35, empty HOME, 8 threads, nothing beside it (28 minutes, 1,672 s, on 8793d7d before the testbench and the front checks ran side by side) | 6d6ab35, 8793d7d |

SO9's results, by check: lock, size, design, structure, placement, equiv,
crossings, grid, bench, coverage, drc, gatesim, lvs, mutants, macros,
power, electrical, parasitics, slack, corners, rtl, ir, exceptions, clocks,
constrained, sdc, routing and goals passed (28); frozen, antenna, rebuilt,
levels, faults and record were not applicable (record: the run wrote
`runs/signoff.csv`). Timing through the SRAMs rests on their typical-only
views and is an estimate, and so are power and IR drop.

Version 1.0 is commit b23d9c0. Its RTL, constraints, flow and check files
are those of ea6e720, on which the release run REL1 started.

| Item | Result | Run |
|---|---|---|
| `make signoff NUM_THREADS=8 SIGNOFF_JOBS=13 SIGNOFF_FLAGS=--record`, clean clone, empty build folder, no swap, only `HOME` (empty) and `PATH` set | every step passed | REL1 (ea6e720, resumed at 908bc61) |
| Sign-off | SIGNOFF PASS, 28 checks passed | SO9 |
| Release bars, `signoff run signoff/scilla_rqd.toml --release` | SIGNOFF PASS, 29 checks passed (the 28 of SO9 and record, which holds the figures to `runs/signoff.csv`); frozen, antenna, rebuilt, levels and faults not applicable | SO10 (9661ed9, `signoff/pending` empty) |
| Own scripts | prove-checker, fourstate, scan-shift, clock-report and targets pass, and each one's test fails on its bad input, as it must | REL1 |
| Hand-off views and checks | GDS, abstract LEF, func and shift SDCs, SS, TT and FF Liberty, netlist, SPEF, scan description, clock report and pin map built from the final database; port budgets, LEF and GDS pins (2,303 of 2,303 shapes) and scan tracing pass, and each check fails on its bad input | REL1 |

## ECO 1

Each fault has a test in the project's own testbench that fails on release
1.0 and passes on ECO 1 (`make eco1-test-1.0` runs the ECO's bench on release
1.0's RTL and requires those runs to fail). The twelve runs of `make test`
pass on ECO 1.

| Fault | Change | Test |
|---|---|---|
| A link layer whose marker is taken just before the retry timer runs out livelocks the link: each repeated request drops the marker that answers the last | The timer holds at its last count while a marker that the hunt found is between the parser and the check stage, and the parser takes no quad while hunting in the timer's last cycle, so every marker found before the timeout ends the error state | `test=errors`: answer times 56 to 66 at `RETRY_TIMEOUT` 64 (60 to 62 fail on 1.0) and 4 to 13 at 16 behind a backlog (8 to 10 fail); `test=models`: T1 and T4; `make model`: the pipeline model with fixed answer times, and a variant for each rule put back |
| A hunt that starts with a packet open while the parser is held closes it into a group that the hold has not budgeted, so the group FIFO overflows | A hunt waits for a cycle in which `front_hold` is low, so every group is made in such a cycle | `test=backpressure`: the hunt under the hold after 14 to 37 quads (24 overflows on 1.0); `make model`: variant `pipeline_hunt_while_held` |
| Either reset's asynchronous assertion reaches the register port's access strobe, so a register write or the read data can be torn | The registers, the strobe and the core half of the handshake take each reset's assertion through two-stage copies in `clk` | `make eco1-reset-async` (Icarus, 204 cases of each reset asserted in 0.1 ns steps around the strobe; 184 fail on 1.0, `make eco1-reset-async-test`) |
| A group with several multi-block requests and no contention takes 12 edges | The arrival test counts the group's items in each quadrant exactly | `test=latency`: the quad of the fault, a quad with two 64-byte reads, 40 random quads (12 edges on 1.0), and groups of eight items in one quadrant |
| The workload accepts fewer quads than one a cycle | The room of each command staging FIFO counts the pops that the block queue is certain to take | `make eco1-throughput`: the workload over seeds 1 to 48 and five neighbour timings (credits 1 to 4 cycles, reads 5 to 40 cycles after readable, and the four corners of those ranges), 17,800 cycles measured after cycle 200: all 240 runs accept 100% of quads; release 1.0 gives 37 of 48 seeds at 100%, worst 99.966% (`make eco1-throughput-test`), and the mended arrival test alone 44 to 47, worst 99.983% |

The changed rules went through the design review (rows E1 to E10 of
[doc/design_review.rst](doc/design_review.rst)) and the protocol models
([doc/models.rst](doc/models.rst), findings M1, M2, M6 and M8). `make model`
passes on both models, the pipeline model in 171 s on 8 threads (337 s on 4,
past the five minutes that a model may run, so the models now run on 8),
and each of the 14 variants of `make model-variants` fails with its
message, searched on one thread so that the first failure found does not
depend on the threads' timing. The review
found one fault beyond the five: a repeated request that crosses the marker
answering the last one lets the block accept a replay in full, and the link
layer's answer to the repeat then resends packets already acknowledged. The
interface now requires the link layer never to send again a packet that
`lnk_ack_seq` has covered ([doc/interface.rst](doc/interface.rst), Retry),
and the bench's link layer follows it. An integrator must check this rule of
the link layer.

![placement and power grid of ECO 1, run F3](doc/images/eco1_final.png)

ECO 1's final database from run F3 (commit 38cc29d), drawn by
`make eco1-doc-image`. F3's figures (record
[runs/eco1_flow.rst](runs/eco1_flow.rst), runs P15, C7, G7, R9, E14, E15,
SO11, SO12):

| Figure | Limit | ECO 1, F3 | Release 1.0, REL1 |
|---|---|---|---|
| Setup WNS / TNS at SS, func (sign-off) | 0 | **-7.9 ps / -20.3 ps**, 5 endpoints, `showing_head` into CRC slot 3's `term_full[12]` | +6.3 ps / 0 |
| Hold WNS at FF (sign-off) | 0 | +1.8 ps | +5.3 ps |
| Detailed-route violations | 0 | 0 after R9 (8 passes), E14 and E15; sign-off's routing, drc and lvs pass | 0 |
| Router peak memory | under 40 GB | 30.9 GB, 12 threads, no swap | 28.0 GB, 8 threads |
| Cells, cell area | | 143,030, 24,311.4 um2 | 141,932, 24,194.1 um2 |
| Utilisation after placement | 52% +/- 1 | **53.18%** | 52.91% |
| Boundary against release 1.0's floorplan (`[frozen]`) | unchanged | ports, pins, pin order and outline unchanged | |
| Sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, SO11 and SO12: 27 passed; slack and rtl open; record failed (SO11: no row; SO12: its stale pending row) | SIGNOFF PASS |
| Own scripts | pass | all pass but targets and handoff (the models' early clock-to-output below nominal flat timing on 42 queue outputs, by up to 15.3 ps at SS, 8.5 at TT, 4.6 at FF); each test on a bad input fails as it must (SO11, SO12) | all pass |
| Flow to GDS, sign-off | | about 15,900 s from the start of `make signoff` (route and ECO routes on 12 threads); 5,531 s at `-j 8` (SO11), 4,431 s at `-j 10` (SO12) | 22,537 s; 6,677 s |

The rtl check fails in the whole sign-off runs (SO11 and SO12: 19,860 of
33,643 registers' next states differ, with 142 RTL and 78 netlist
registers without a partner), but passed, 7 of 7 items, when it ran alone
(`signoff run --only rtl`, run V1) on the same final database and on F3's
routed and ECO databases, and again with the whole logic group
(`--only logic`, run V2); equiv proved the final netlist equal to the
synthesised one in both whole runs, and gatesim passed on it. What in a
whole run changes the rtl result has not been found, so the item stays
open.

A third post-route ECO round, `make eco1-gds FINISH_FROM=5_7_eco3`
(`flow/eco3.tcl`: the repair to 12 ps of margin without buffering moves, on
E15's route), took the worst setup slack from -7.9 to -3.5 ps on its
extraction (run E17, 2 endpoints, TNS -4.6 ps, hold +2.0 ps at FF); its
estimate had read +5.7 ps. A form that also moved high-fanout buffers on
the failing paths to their loads read -43.1 ps (run E19). Neither meets
timing, so the finish stage of ECO 1 still takes E15's database, and E17's
result has not been signed off (record
[runs/eco1_flow.rst](runs/eco1_flow.rst)).

The earlier runs of ECO 1's layout went through global routing, with the patch
of commit f5e08e4 except one line that then selected the staging room's
cases by indexing and now does so with nested conditionals, the same logic
(record [runs/eco1_flow.rst](runs/eco1_flow.rst)):

| Stage | ECO 1 | Release 1.0 | Runs |
|---|---|---|---|
| Standard cells, flops after synthesis | 113,944, 33,571 | 113,787, 33,562 | synthesis of P13 and P12 |
| Setup WNS at SS after detailed placement | -137.0 ps (the parser's framing, unchanged by ECO 1) | -50.5 ps on the same machine and flow | P13, P12 |
| Setup at SS and hold at FF after the clock tree and its repair | -3.8 ps, -13.0 ps | -0.7 ps, -14.8 ps | C6, C4 |
| Setup at SS and hold at FF at the input of the detailed route (global-route estimate) | -17.5 ps (TNS -231.6), +4.9 ps; no overflow | +3.9 ps, +4.8 ps with the same second repair | G6, G5 |
| Cells, hold cells at that point | 141,533, 22,417 (6.77% of cell area) | 141,445, 22,844 | G6, G5 |

CI's placement of the committed patch then stopped on one output register
that global placement had left inside a 28 um tall queue macro (DPL-0036,
run P14); the placement stage now tries a failed legalisation again with
twice the vertical reach, and CI's placement passes.

The worst setup endpoints at the input of the detailed route are the quad
queues' word clock-gate enables, as in release 1.0, whose logic ECO 1 does
not change. The first form of the retry timer's mend, which read the
parser's find in the take cycle, placed at -434.4 ps on a path from the
link receiver into the timer (P10) and was replaced by the parser's skip of
the timer's last cycle.

The flow's two post-route ECO rounds (`flow/eco.tcl`) repair what the
extraction of the route leaves, and run on ECO 1's route as they did on
release 1.0's; no metal change of release 1.0 was written for its database
alone, so none is set aside.

Open items of ECO 1:

- ECO 1 is not signed off. The setup miss (-7.9 ps) and the rtl failure
  of SO11 and SO12 stand in `signoff/pending`, with the own scripts
  targets (53.18% placed utilisation) and handoff (port budgets of the
  models' early clock-to-output). E17's third ECO round (-3.5 ps on its
  extraction) has not been signed off, and no release run or hand-off of
  ECO 1 has been made.
- G7's worst endpoint was new logic: the retry timer's `timer_last`
  through the quad take into the link receiver's head clock-gate enable;
  the post-route rounds repaired it, and the final misses lie on the path
  family of release 1.0's worst path.
- The reset bench looks inside the design and runs in Icarus outside the
  sign-off bench, since a zero-delay simulation at the ports cannot show a
  torn access.
- Several of the new bench cases sweep around a fault's boundary and pass
  on release 1.0 as well; the cases that fail there are named in the table
  above.
- The bench's link layer does not use a token in the cycle in which it is
  on `lnk_token`, which the interface allows, so the throughput figures are
  for a link layer one cycle slower to reuse a token.
- The room of the staging FIFO (E8 to E10) and the register port's reset
  copies have no formal proof; they rest on the RTL's assertions in every
  bench run and on the design review's exhaustive search, which is not
  kept.

## Flow changes since release 1.0

These flow changes have landed since 1.0. Each was tried as its run says,
and none has yet been through a release run.

| Change | Result | Run |
|---|---|---|
| The second repair at global route runs inside an incremental route and repairs hold as well as setup, with 5 ps margins | on REL1's padded database, +3.9 ps setup at SS and +4.8 ps hold at FF on the final global-route estimate, where 1.0 entered the detailed route at -12.3 and -16.4 ps; 893 hold buffers more (22,844 in all) | G5 (10ed545); not routed |
| The ECO route runs the router's pin access once (`detailed_route -no_pin_access` after the session's `pin_access`) | byte-equal routes and access points on small ASAP7 ECOs (up to 7,887 cells), one pin access a session; not yet run on this design, where each pin access took about 14 minutes | small designs outside the repository |
| An ECO round that changes no cell keeps its routed database | not yet exercised | |
| `make signoff` runs the sign-off command beside the own steps and logs each step's verdict and time | ran on ECO 1's final database in F3 (SO11, 5,531 s at `-j 8`) and in SO12 (4,431 s at `-j 10`); the rtl check's failure in SO11 did not repeat when the check ran alone on the same database (V1) | SO11, SO12, V1 |
| Each output of the hand-off models carries an earliest clock-to-output beside the latest; the budget check holds it to flat timing and a read-back in sta requires hold to take it | all 1,627 outputs at SS, TT and FF within 0.01 ps, and each check fails on its bad input, on a clock-tree stand-in database | stand-in, not a final database |
| `+test=errors` checks how each retry hunt ends, and the model drops markers parsed before a hunt; its 48 cases run from one table, so the bench builds about as fast as before (11:13 against 11:27 for `make bench` on a loaded machine; 25:53 with one task per case) | 12 of 12 runs pass; the mutants check still kills 29 of 30 (mutant 30, below) and all 20 of the control draw | CI of b912dd4 |
| `make correlation` compares the global-route estimate with the extraction of the detailed route | on 1.0's database, setup at SS lost 34.3 ps on the mean over the 20 worst extracted endpoints, mostly as cell delay (+21.0 ps) and wire delay (+16.3 ps) behind the quad queues' word clock-gate enables; hold at FF moved by +2.5 ps; the layer values that would fit the extraction are listed but not applied | X1 (R8, the route after its first pass at 12 threads) |
| CI runs ECO 1: the sign-off front checks and the bench of the patched copy, its flow through detailed placement, the floorplan and scan check on that placement and on settings that route on M8, which it must reject, and the early sign-off on that placement | passed in every run; 1,110 s to 1,435 s (18.5 to 23.9 minutes) over the three runs of this set of checks, each in a clean clone with an empty HOME, 8 threads and nothing else running: 1,435 s at 42c4334, 1,146 s at 9eb2021 and 1,110 s at d1dece4. The aim of about 20 minutes is **missed** in the longest run, where the mutant check alone took 1,432 s. The placement retried its legalisation once (DPL-0036, as in P14), the floorplan and scan check passed and rejected the M8 settings, and the early sign-off passed placement (taps), exceptions, constrained and sdc | 42c4334, 9eb2021, d1dece4 |

Open items:

- The one whole run of `make signoff` since REL1 is ECO 1's F3 (about
  15,900 s from an empty build folder to the GDS with the routes on 12
  threads, then 5,531 s of sign-off beside the own steps). Release 1.0's
  sources have not been run through the changed flow to the end.
- The detailed route's thread count: `ROUTE_THREADS` is 8 by default, and
  ECO 1's figures come from 12 (R9: 6,016 s, 30.5 GB).
  The two counts have not been timed on one database on a quiet machine.
  The route's stamps hold the count, so every later target on the same
  build folder needs the same `ROUTE_THREADS`, or the detailed route is
  made again.
- The margins of the repair at global route are a first setting and have
  not been derived from the comparison with the extraction, whose setup
  loss on the clock-gate enables (up to 45.9 ps on one endpoint) is larger
  than any margin yet tried. The estimate's layer values are unchanged.
- Mutant 30 of the sign-off command's draw (`rtl/rqd_checker.sv` line
  156, line 158 in ECO 1's copy, `check_marker[i] && marker_allowed` stuck
  at 0 for `i = 2`, the third packet of a group) survives every bench run,
  and the mutants check passes with 29 of 30 killed, on release 1.0 and on
  ECO 1 (CI of 42c4334). The mutant changes no output: `make
  prove-checker` proves that `check_marker[2] && marker_allowed` never
  holds after reset, since a marker that ends a hunt is always the oldest
  packet of its group, as the specification requires. The command's own
  proof does not decide it within its time on the whole design, so it is
  counted as a survivor, and no test can kill it.
- The model's rule for markers parsed before a hunt counts in sample edges
  and takes the request edge from the port, which stands for the parse
  edge only while the input buffer is empty, as in the hunt tests.
- No capture mode is signed off: the timing modes are func and shift, as
  the integration notes say.
- The step mode of the route leaves out the router's automatic growth of
  clips in its DRC passes, which use a fixed 14 GCells. Every route of REL1
  still ended at 0 violations.

Release 1.0's workload accepts 99.98 to 99.99% of quads on 4 of seeds 1 to
20 (seeds 6, 8, 13 and 18; seed 8: 99.98, first edge without a quad 6537),
which ECO 1 mends (section [ECO 1](#eco-1)).

The runs are recorded in [runs/](runs/) with excerpts in
[runs/reports/](runs/reports/).

## Using it

Tools: Verilator 5, Yosys with `read_slang`, OpenROAD, Icarus Verilog, GNU patch,
KLayout's Python module and ImageMagick (hand-off and picture), SBY with
Z3 (`make prove-checker`), rumur (for `make model` only), and the `signoff` command, which is the
project's sign-off and is needed for every check beyond the testbench. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | builds the testbench of ECO 1 (release 1.0's sources with the patches in `eco/eco1/`, in `build/eco1/src`) with Verilator and runs its twelve runs; the test command |
| `make test-1.0` | the same for release 1.0's own sources |
| `make eco1-TARGET` | any target below on ECO 1, in `build/eco1` (as `make eco1-place`, `make eco1-grt`, `make eco1-check-floorplan`); `make eco1-file FILE=build/eco1/...` builds one file |
| `make eco1-reset-async`, `make eco1-reset-async-test` | Icarus bench that asserts each reset in 0.1 ns steps around register accesses; the test variant must fail on release 1.0's register port |
| `make eco1-throughput`, `make eco1-throughput-test` | the workload over seeds 1 to 48 and five neighbour timings, which must accept every quad; the test variant must fall short on release 1.0 |
| `make eco1-test-1.0` | the bench of ECO 1 on release 1.0's RTL, whose runs with the new cases must fail |
| `make fourstate` | four-state reset simulation of the RTL in Icarus |
| `make model`, `make model-variants` | the two Murphi models (outside CI), and each variant that puts a rule back, which must fail |
| `make place` | synthesis, floorplan, power grid, scan, placement and reports |
| `make ci-place` | the flow through global placement with its own checks |
| `make check-floorplan`, `make check-floorplan-test` | holds a placed database to the floorplan and scan targets; the test variant must reject settings that route on M8 |
| `make gds` | clock tree, routing, both ECO rounds, fill and GDS (`FINISH_FROM=5_5_eco` leaves the second ECO round out, `FINISH_FROM=5_4_route` the whole ECO, and `FINISH_FROM=5_7_eco3` adds a third round, `make eco3`) |
| `make handoff` | hand-off views in `build/handoff/`: GDS, abstract LEF, func and shift SDCs, a Liberty model for SS, TT and FF (each in its own session, with a late and an early clock-to-output at every output), netlist, SPEF, scan description, clock report by sink class and pin map, with the port-budget check, the models' read-back in sta and the LEF and GDS pin check |
| `make handoff-budgets-test`, `make handoff-pins-test`, `make handoff-scan-test` | the hand-off checks on bad inputs, which they must reject (`handoff-budgets-test` runs `handoff-budgets-early-test` and `handoff-models-test` too) |
| `make correlation` | the global-route estimate against the extraction of the detailed route: the worst setup endpoints at SS and hold endpoints at FF on both, the difference by cause, and per-layer values fitted to the extraction (`CORRELATION_GRT`, `CORRELATION_ROUTE` and `CORRELATION_DIR` name other databases and a folder) |
| `make prove-checker`, `make prove-checker-test` | SBY proof (smtbmc z3) that a retry marker never takes a group position but the oldest; the test variant must fail on a checker without the lane rotation |
| `make unit-cells` | cells, flops, clock gates and area by unit from the flat synthesis |
| `make doc-image` | the README picture from the final database |
| `make signoff` (or `make`) | ECO 1: release 1.0's floorplan (the `[frozen]` start), then ECO 1's GDS, then `signoff run signoff/scilla_rqd_eco1.toml` beside the project's own scripts, each also on a bad input |
| `make signoff-1.0` | the same for release 1.0's sources and `signoff/scilla_rqd.toml` |
| `make scan-shift`, `make scan-shift-test` | shift through all 17 chains of the final netlist in Icarus; the test variant must fail on a chain with a stage skipped |
| `make clock-report`, `make clock-report-test` | skew, insertion and slew by sink class at every corner and mode |
| `make targets`, `make targets-test` | SLVT share, hold-buffer area and placed utilisation |
| `signoff run signoff/scilla_rqd_eco1.toml` | the sign-off of ECO 1 (`signoff/scilla_rqd.toml` for release 1.0) |

Flow and check targets without the `eco1-` prefix work on release 1.0's
sources in `build/flow`, while `make test` and `make signoff` work on ECO 1.
`build/` holds every result; it may be a link to a cache folder.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with pipeline, clocks,
  resets and memories
- [doc/interface.rst](doc/interface.rst): ports, formats and the outcome
  where requests meet
- [doc/floorplan.rst](doc/floorplan.rst): outline derivation, columns, pins,
  wiring and power grid
- [doc/models.rst](doc/models.rst): the protocol models and their findings
- [doc/design_review.rst](doc/design_review.rst): review findings and the
  tests that cover them
- [doc/integration.rst](doc/integration.rst): what an integrator needs:
  outline, pins, views, clocks, resets, neighbours, scan, power and open
  items
