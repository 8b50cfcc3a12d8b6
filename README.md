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
state the changed rules. **ECO 1 is not signed off**, although its layout
passes the sign-off command. The layout is a new run of the patched RTL
through the same flow on release 1.0's floorplan (configuration
`signoff/scilla_rqd_eco1.toml`, whose `[frozen]` table holds the ports,
pins, pin order and outline to release 1.0's floorplan). Run F6 (commit
7ddd3a4, whose flow is that of 1f65544, from an empty build folder) built
it to GDS with a clean detailed route and three post-route rounds, the
last a useful-skew move of one launch register, and its sign-off SO14
(`make signoff SIGNOFF_FLAGS=--record` at commit 8867747 on F6's build
folder) gave **SIGNOFF PASS**, 29 checks passed, none of them pending.
Every own script of `make signoff` passed, each also failing on its bad
input, but one: targets, where utilisation after placement is 53.18%
against 52% +/- 1. Three attempts at placement did not meet it, so the
miss stands in `signoff/pending` with its cause, and ECO 1's five faults
stay open (section [ECO 1](#eco-1)). Release 1.0 stays the only
signed-off version.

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

![placement and power grid of ECO 1, run F6](doc/images/eco1_final.png)

ECO 1's final database from run F6 (`make eco1-final eco1-gds
eco1-doc-image ROUTE_THREADS=12` at commit 7ddd3a4, whose flow is that of
1f65544, on an empty build folder), drawn by `make eco1-doc-image`, and
its sign-off SO14 (`make signoff ROUTE_THREADS=12 SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--record` at 8867747 on F6's build folder, which only signed
off: 8867747 changes no stage). F6 went through placement P19, clock
tree C8, global route G8, detailed route R10, the two repair rounds E21
and E22 (`flow/eco.tcl`) and the useful-skew round E23 (`flow/eco3.tcl`),
and each stage gave the figures of the same stage in the earlier runs F3
and F5 (record [runs/eco1_flow.rst](runs/eco1_flow.rst)):

| Figure | Limit | ECO 1, F6 and SO14 | Release 1.0, REL1 |
|---|---|---|---|
| Setup WNS / TNS at SS, func (sign-off) | 0 | +1.3 ps / 0, CRC slot 0's `tail_lane[1]` into `crc_ok` | +6.3 ps / 0 |
| Hold WNS at FF / SS, func and shift (sign-off) | 0 | +2.0 ps / +21.0 ps | +5.3 / +24.1 ps |
| Output setup / hold (sign-off) | 0 | +166.1 ps at SS / +31.3 ps at FF | +217.9 ps / +34.5 ps |
| Data slew (sign-off) | 320 ps | 298.8 ps at SS, 284.8 at TT, 297.0 at FF | 302.1, 288.1, 284.8 ps |
| Output capacitance (sign-off) | Liberty's limit | 15.55 fF worst against 23.04 | 19.07 fF |
| Port skew of clk (sign-off) | 50 ps | 28.4 ps at SS | 29.6 ps |
| Clock-tree slew (sign-off) | 60 ps | 46.5 ps at TT | 44.7 ps |
| Clock skew, all sinks of clk with SRAM pins (own report, extracted) | 80 ps | 51.8 ps at SS, 41.2 at TT, 37.1 at FF | 59.6, 48.5, 43.9 ps |
| Insertion delay (own report) | at most 350 ps | 319.2 ps at SS, latest sink | 333.0 ps |
| Clock-tree slew (own report) | 60 ps | 57.9 ps at SS | 55.0 ps |
| Detailed-route violations | 0 | 0 after R10 (8 passes) and each post-route route (E21, E22, E23); sign-off's routing (0 opens, violations and shorts), drc and lvs pass | 0 |
| Router peak memory | under 40 GB | 31.4 GB (E21), 12 threads, no swap file | 28.0 GB, 8 threads |
| Cells, cell area | | 142,978, 24,309.1 um2 (flow's final report) | 141,932, 24,194.1 um2 |
| Utilisation after placement | 52% +/- 1 | **53.18%** (P19; three attempts, below) | 52.91% |
| SLVT share | at most 25% of cells | 8.45% | 8.48% |
| Hold-buffer area | under 10% of cell area | 6.73% | 7.00% |
| Static IR drop (sign-off, an estimate) | 3% per rail | VDD 2.17%, VSS 1.85% | 2.17%, 1.85% |
| Power, `test=workload`, TT (an estimate) | | 232.4 mW | 232.5 mW |
| Boundary against release 1.0's floorplan (`[frozen]`) | unchanged | ports, pins, pin order and outline: 0 changes | |
| rtl (sign-off) | pass | 33,334 of 33,590 registers proved, 256 compare points of the CRC slots on 64 random runs of 20,000 cycles with no difference | pass |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, SO14: 29 passed; antenna, rebuilt, levels, faults and record not applicable (record wrote `runs/signoff.csv`) | SIGNOFF PASS |
| Own scripts | pass | all pass but targets (placed utilisation): prove-checker, fourstate, scan-shift (all 17 chains), clock-report, handoff (views built; port budgets, the models' read-back, LEF and GDS pins and scan tracing pass), the reset bench, the throughput over seeds and timings, and each one's test on its bad input or on release 1.0, as it must | all pass |
| Run time | | F6: 14,712 s from an empty build folder to the GDS and picture (detailed route 4,140 s, routes on 12 threads; CI and a placement attempt beside its first 80 minutes); SO14: the command 4,458 s at `-j 14` alone, then the own steps 1,782 s (the hand-off 1,754 s); 6,239 s in all | 22,537 s; 6,677 s |

The third post-route round, `flow/eco3.tcl`, takes F6's misses after the
second round (-7.9 ps at SS on 5 endpoints, all launched by the link
receiver's `showing_head` of column 0 into CRC slot 3's `term_full`) by
useful skew: each launch register of a setup miss moves to a clock-tree
leaf whose driver lies within 20 um and leads its clock by the least gain
that gives 12 ps of margin, its own inputs keeping 100 ps; a delay cell
goes in front of each pin whose hold from a moved register falls under
6 ps; only the new cells are legalised and only their nets and both clock
nets are routed again. In F6 (run E23) it moved that one register to a
leaf 28.7 ps earlier (its inputs had 321 ps of slack), added one delay
cell and routed 21 nets again, to 0 violations. Repairs of the data path
of the same misses had each lost about 9 ps between their estimate and
their route (E15, E17).

Placed utilisation misses its target: 53.18% against 52% +/- 1 on
release 1.0's frozen core, where release 1.0 placed at 52.91%. Three
attempts at placement missed it or gave up the timing that the later
stages close: power recovery after placement (P16: 52.99%, but setup
-68.1 ps and TNS -320 ns at SS), removing the placer's 9,211 repair
buffers before the placement stage's repair (P17: about 55.9%,
-3,739.9 ps) and global placement without its timing-driven repair (P18:
56.40%, -2,596.0 ps). The figure stands with its cause, ECO 1's logic and
its timing repair on the frozen outline, in `signoff/pending`.

ECO 1's synthesis in F6 gives 114,310 standard cells and 33,571 flops
(release 1.0: 113,787 and 33,562). At the input of the detailed route its worst setup endpoints are
the link receiver's head clock-gate enable from the retry timer and the
quad queues' word clock-gate enables, whose logic ECO 1 does not change;
the post-route rounds repair them. The placement stage tries a failed
legalisation again with twice the vertical reach, since global placement
can leave an output register inside a 28 um tall queue macro (DPL-0036).

The flow's two post-route repair rounds (`flow/eco.tcl`) repair what the
extraction of the route leaves, and run on ECO 1's route as they did on
release 1.0's; the useful-skew round runs only where setup misses remain
after them. No metal change was written for one database alone, so none
is set aside.

Open items of ECO 1:

- ECO 1 is not signed off: placed utilisation (53.18%) misses its target,
  which stands in `signoff/pending`. SO14 is one sign-off run, not a
  release run, and ECO 1 has no hand-off of its own beyond the views that
  `make signoff` builds and checks in `build/eco1/handoff`.
- The worst setup endpoint after the last round is CRC slot 0's `crc_ok`
  (+1.3 ps at SS), which no round touched; the useful-skew move gave the
  link receiver's `showing_head` of column 0 28.7 ps of launch clock, and
  the path family of release 1.0's worst path now has +5.8 ps on the
  flow's own report.
- Setup (+1.3 ps at SS) and hold (+2.0 ps at FF) close with thin margins.
- The rtl check failed in F3's sign-offs with the own steps running beside
  the command; its cause was not found, and `make signoff` no longer runs
  them side by side.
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
| `make signoff` runs the sign-off command first and alone, then the own steps in five chains side by side (the steps that share a folder in one chain, each step's verdict and time in the log); each make writes a stage stamp through a temporary file of its own, since the chains' makes ask at once | SO14 on ECO 1's final database: the command 4,458 s at `-j 14`, SIGNOFF PASS with rtl passing; the own steps after it 1,782 s in five chains, every step run and each verdict logged; CI of 8867747 passed (1,276 s, beside the flow) | SO14, 8867747 |
| The third post-route round (`flow/eco3.tcl`, `make eco3`) clocks each launch register of a remaining setup miss from a nearby leaf of the tree that leads its clock (useful skew), with hold delay cells where a moved register's hold falls under 6 ps; ECO 1's finish stage takes it (`FINISH_FROM=5_7_eco3` in its make settings), release 1.0's does not | on ECO 1: one register moved 28.7 ps earlier, one delay cell, 21 nets routed again to 0 violations; setup at SS from -7.9 ps to +1.3 ps in sign-off | E20, E23, SO14 |
| The hand-off models' late clock-to-output tables that lie below nominal flat timing at the port's load are raised to it before the early tables are derived | the port-budget check passes at every corner on ECO 1's final database, each early clock-to-output within 1 ps of flat timing, and the models' read-back passes | F3 (outside a sign-off), SO14 |
| Each output of the hand-off models carries an earliest clock-to-output beside the latest; the budget check holds it to flat timing and a read-back in sta requires hold to take it | all 1,627 outputs at SS, TT and FF within 0.01 ps, and each check fails on its bad input, on a clock-tree stand-in database | stand-in, not a final database |
| `+test=errors` checks how each retry hunt ends, and the model drops markers parsed before a hunt; its 48 cases run from one table, so the bench builds about as fast as before (11:13 against 11:27 for `make bench` on a loaded machine; 25:53 with one task per case) | 12 of 12 runs pass; the mutants check still kills 29 of 30 (mutant 30, below) and all 20 of the control draw | CI of b912dd4 |
| `make correlation` compares the global-route estimate with the extraction of the detailed route | on 1.0's database, setup at SS lost 34.3 ps on the mean over the 20 worst extracted endpoints, mostly as cell delay (+21.0 ps) and wire delay (+16.3 ps) behind the quad queues' word clock-gate enables; hold at FF moved by +2.5 ps; the layer values that would fit the extraction are listed but not applied | X1 (R8, the route after its first pass at 12 threads) |
| CI runs ECO 1: the sign-off front checks and the bench of the patched copy, its flow through detailed placement, the floorplan and scan check on that placement and on settings that route on M8, which it must reject, and the early sign-off on that placement | passed in every run; 1,110 s to 1,435 s (18.5 to 23.9 minutes) over the three runs of this set of checks, each in a clean clone with an empty HOME, 8 threads and nothing else running: 1,435 s at 42c4334, 1,146 s at 9eb2021 and 1,110 s at d1dece4. The aim of about 20 minutes is **missed** in the longest run, where the mutant check alone took 1,432 s. The placement retried its legalisation once (DPL-0036, as in P14), the floorplan and scan check passed and rejected the M8 settings, and the early sign-off passed placement (taps), exceptions, constrained and sdc | 42c4334, 9eb2021, d1dece4 |

Open items:

- The whole runs since REL1 are ECO 1's F6 (from an empty build folder to
  the GDS, 14,712 s with the routes on 12 threads) and its sign-off SO14
  (`make signoff` on F6's build folder). Release 1.0's sources have not
  been run through the changed flow to the end.
- The detailed route's thread count: `ROUTE_THREADS` is 8 by default, and
  ECO 1's figures come from 12 (R10: 4,140 s, 31.3 GB).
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
| `make gds` | clock tree, routing, the post-route rounds, fill and GDS; the finish stage takes the second round's database (`FINISH_FROM=5_6_eco2`) for release 1.0 and the third, useful-skew round's (`FINISH_FROM=5_7_eco3`, `make eco3`) for ECO 1; `FINISH_FROM=5_5_eco` leaves out all but the first round and `FINISH_FROM=5_4_route` every round |
| `make handoff` | hand-off views in `build/handoff/`: GDS, abstract LEF, func and shift SDCs, a Liberty model for SS, TT and FF (each in its own session, with a late and an early clock-to-output at every output), netlist, SPEF, scan description, clock report by sink class and pin map, with the port-budget check, the models' read-back in sta and the LEF and GDS pin check |
| `make handoff-budgets-test`, `make handoff-pins-test`, `make handoff-scan-test` | the hand-off checks on bad inputs, which they must reject (`handoff-budgets-test` runs `handoff-budgets-early-test` and `handoff-models-test` too) |
| `make correlation` | the global-route estimate against the extraction of the detailed route: the worst setup endpoints at SS and hold endpoints at FF on both, the difference by cause, and per-layer values fitted to the extraction (`CORRELATION_GRT`, `CORRELATION_ROUTE` and `CORRELATION_DIR` name other databases and a folder) |
| `make prove-checker`, `make prove-checker-test` | SBY proof (smtbmc z3) that a retry marker never takes a group position but the oldest; the test variant must fail on a checker without the lane rotation |
| `make unit-cells` | cells, flops, clock gates and area by unit from the flat synthesis |
| `make doc-image` | the README picture from the final database |
| `make signoff` (or `make`) | ECO 1: release 1.0's floorplan (the `[frozen]` start), then ECO 1's GDS, then `signoff run signoff/scilla_rqd_eco1.toml` alone, then the project's own scripts, each also on a bad input, in chains side by side (output in `build/eco1/signoff_all_chainN.log`, verdicts in `build/eco1/signoff_all.txt`) |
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
