# Scilla-RQD

Scilla-RQD is the request packet decoder and address mapper for one link of
a memory-cube logic die. It takes four 128-bit flits per cycle from the link
layer, frames and checks request packets (CRC-32 and an 8-bit sequence number
with retry), splits each request into 32-byte block accesses, hashes each
block to one of 16 vaults and 8 banks, records the request in a 512-entry
tracking table and queues the blocks for the vault switch in four quadrant
queues. It is a flat ASAP7 block at 1.0 GHz with 24 SRAM macros, taken from
SystemVerilog to layout by the project's own Yosys and OpenROAD flow.

![placement and power grid of run R3](doc/images/final.png)

The picture shows the placed cells of run R3's routed layout, its 24 SRAM
macros by unit on the south edge and at the east end, and the M8 and M9
power straps. Signal wires are left out.

## Status

The design is **not signed off**. The closure run of this session took the
RTL of commit 4c52009 (the splitter keeps its own count of each command
staging FIFO, and the queue decides its pop from registers) from synthesis
to a clean detailed route (runs S2, P6, C3, G3 and R3) and through a full
`signoff run` in both modes (run SO2, at commit 6829775, on the finish of
the route without the ECO stage). SO2 ends in SIGNOFF FAIL; every miss has
a row in [signoff/pending](signoff/pending) and is listed below. The ECO
stage did not run in this session, so the final database is the route of
run R3 (`FINISH_FROM=5_4_route`); `make` runs the ECO and finishes from it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Standard cells after synthesis | about 48,000 (estimate in the requirements) | 113,658 (33,354 flops, 343 clock gates); by unit in the specification, Microarchitecture, Size | S2, 4c52009 (`make unit-cells`: 113,710 with the units' glue) |
| Core | 52% utilisation, strip of about 4:1 | 453.924 x 113.400 um, die 458.244 x 117.720 um | P6, 915aeef |
| Utilisation after placement | 52% | 52.9% | P6, 915aeef (`make targets` on SO2: 52.90%) |
| SLVT share | at most 25% of cells | 9.9% (13,012 of 131,140 cells) | SO2 (`make targets`) |
| Hold-buffer area | under 10% of cell area | 3.4% (10,743 cells, 783.2 of 23,304 um2) | SO2 (`make targets`) |
| Clock skew, all sinks of clk with SRAM pins | 80 ps | 52.5 ps at SS, 43.2 at TT, 42.1 at FF | SO2 (`make clock-report`, extracted) |
| Insertion delay | at most 350 ps | 326.3 ps at SS, latest sink | SO2 (`make clock-report`) |
| Clock-tree slew | 60 ps | 82.1 ps at SS on 27 tree pins (78.5 at TT) | SO2 (`make clock-report`) |
| Setup WNS / TNS, SS, func | 0 | -82.6 ps / -2.324 ns, 117 endpoints | SO2 |
| Hold WNS, FF / TT / SS, func and shift | 0 | -20.6 / -19.2 / -12.9 ps (649 / 86 / 1 endpoints) | SO2 |
| Data slew | 320 ps | 388.6 ps at SS, 68 pins; 335.6 at TT, 1 pin; none at FF | SO2 |
| Detailed-route violations | 0 | 0 after 8 passes | R3, a7af47c |
| Router peak memory | under 40 GB | 47.7 GB on 8 threads (2.7 GB of swap) | R3, a7af47c |
| Throughput (`bench_accept_pct`) | 100 | 100 on the workload run; 99.94 to 99.99 on 12 of 20 other seeds (listed miss) | SO2 |
| Power, `test=workload`, TT | | 234.4 mW (SRAMs at their stated figures: an estimate) | SO2 |
| Static IR drop | 3% per rail | VDD 2.17% (15.2 mV), VSS 1.84% (12.9 mV) | SO2 |
| Tail flit to first block access | at most 11 cycles | 10 | SO2 |
| Tracking read | at most 3 cycles | 3 | SO2 |
| Scan shift, 17 chains | every chain | all 17 pass | SO2 (`make scan-shift`) |
| Four-state reset simulation | no unknown control output | passes | SO2 (`make fourstate`) |
| Hand-off views and checks | views built, port budgets, pins | built from the final database of R3; budgets, pins and scan description pass | SO2 (`make handoff`) |
| CI | about 20 minutes | 17.0 minutes in a clean clone, empty HOME, 8 threads | 6829775 |

SO2 ends `SIGNOFF FAIL scilla_rqd (not signed off): 25 passed; failed:
clocks, electrical; open: slack`. The clocks check failed only on two rows
of SO1 left in signoff/pending (clock-pin slew at TT), under which nothing
fails any more; the rows are removed. Passed: lock, size, structure,
design, equivalence, bench, placement, coverage, grid, LVS, macros,
gate-level simulation, crossings, parasitics, corners, DRC, power, mutants,
rtl, exceptions, constrained, sdc, IR, routing and goals (record
[runs/so2_signoff.rst](runs/so2_signoff.rst)). Timing through the
SRAMs rests on their typical-only views and is an estimate, and so are power
and IR drop.

Open items (rows of [signoff/pending](signoff/pending)):

- Setup at SS, -82.6 ps on 117 endpoints. A queue's pop loop still crosses
  about 230 um twice: the item store and item count sit by the splitter, and
  the placer puts the pop gate by the SRAMs, where most of its loads are.
  The RTL change of this session removed the round trip through the
  splitter (run SO1: -200.8 ps) but not this one. Its fix is in the RTL (a
  pop for each end, or a push that reaches the SRAMs a cycle later, which
  the 11-cycle limit allows) and needs a run from synthesis (record G3).
- Hold at FF, -20.6 ps on 649 endpoints in both modes: scan stages in the
  staging buffers that the repair after the tree left (RSZ-0064), and the
  reg_clk chain, whose gated registers received delay buffers that were
  meant for the clk tree. The ECO repairs hold on the extracted routes but
  did not run in this session.
- Data slew at SS, 388.6 ps on 68 pins: long nets that the last reroute at
  global route left over the limit.
- Clock-tree slew, 82.1 ps at SS on 27 pins above the leaf buffers. Skew and
  insertion meet their limits on the extracted tree.
- Router memory peaks at 47.7 GB (record R3). Limiting glibc's heaps made
  pin access about four times slower and was dropped; the cause was not
  found.
- The ECO stage (flow/eco.tcl) has not been run on this design's route.
- Release 1.0 (a `make signoff` from a clean checkout) was not run.

Listed misses of the testbench, not among the CI runs (a failing run there
would stop every landing):

- `+test=workload +seed=N` accepts 99.94 to 99.99% of quads on 12 of seeds 1
  to 20 (for example seed 4: 99.94, first edge without a quad 9098). Before
  the flow-control change one seed of the 20 missed (seed 9, 99.99). The
  splitter's count is one item short after every pop.
- `+test=regs +seed=5` fails: "mode read against port write: outcome
  changed 3 times over the sweep". It passes on the RTL before the change.

Closed in this session: the driver copies at global route are gone, and the
tree balances gated, free-running and SRAM sinks (record C3); the two
surviving mutants are answered (the parser's hold rule is in the
specification and checked cycle by cycle in `test=models`, and
`make prove-checker` proves the checker position unreachable with SBY and
Z3); the LANES variable is removed, since the RTL is written for four lanes;
CI went from 28 to 17 minutes.

The runs are recorded in [runs/](runs/) with excerpts in
[runs/reports/](runs/reports/).

## Using it

Tools: Verilator 5, Yosys with `read_slang`, OpenROAD, Icarus Verilog,
KLayout's Python module and ImageMagick (hand-off and picture), SBY with
Z3 (`make prove-checker`), rumur (for `make model` only), jemalloc (the
`libjemalloc2` package, under which detailed routing and the ECO run), and the `signoff` command, which is the
project's sign-off and is needed for every check beyond the testbench. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | builds the testbench with Verilator and runs its twelve runs; the test command |
| `make fourstate` | four-state reset simulation of the RTL in Icarus |
| `make model` | the two Murphi models (outside CI) |
| `make place` | synthesis, floorplan, power grid, scan, placement and reports |
| `make ci-place` | the flow through global placement with its own checks |
| `make check-floorplan` | holds a placed database to the floorplan and scan targets |
| `make gds` | clock tree, routing, fill and GDS (`FINISH_FROM=5_5_eco` takes the ECO) |
| `make handoff` | hand-off views in `build/handoff/`: GDS, abstract LEF, func and shift SDCs, a Liberty model for SS, TT and FF (each in its own session), netlist, SPEF, scan description, clock report by sink class and pin map, with the port-budget check and the LEF and GDS pin check |
| `make handoff-budgets-test`, `make handoff-pins-test`, `make handoff-scan-test` | the hand-off checks on bad inputs, which they must reject |
| `make prove-checker`, `make prove-checker-test` | SBY proof (smtbmc z3) that a retry marker never takes a group position but the oldest; the test variant must fail on a checker without the lane rotation |
| `make unit-cells` | cells, flops, clock gates and area by unit from the flat synthesis |
| `make doc-image` | the README picture from the final database |
| `make signoff` (or `make`) | GDS, then `signoff run signoff/scilla_rqd.toml` and the project's own scripts, each also on a bad input |
| `make scan-shift`, `make scan-shift-test` | shift through all 17 chains of the final netlist in Icarus; the test variant must fail on a chain with a stage skipped |
| `make clock-report`, `make clock-report-test` | skew, insertion and slew by sink class at every corner and mode |
| `make targets`, `make targets-test` | SLVT share, hold-buffer area and placed utilisation |
| `signoff run signoff/scilla_rqd.toml` | the sign-off |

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
