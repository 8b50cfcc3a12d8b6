# Scilla-RQD

Scilla-RQD is the request packet decoder and address mapper for one link of
a memory-cube logic die. It takes four 128-bit flits per cycle from the link
layer, frames and checks request packets (CRC-32 and an 8-bit sequence number
with retry), splits each request into 32-byte block accesses, hashes each
block to one of 16 vaults and 8 banks, records the request in a 512-entry
tracking table and queues the blocks for the vault switch in four quadrant
queues. It is a flat ASAP7 block at 1.0 GHz with 24 SRAM macros, taken from
SystemVerilog to layout by the project's own Yosys and OpenROAD flow.

![placement and power grid of run E11](doc/images/final.png)

The picture shows the placed cells of the final database (run F1's route
with both ECO rounds of run E11), its 24 SRAM macros by unit on the south
edge and at the east end, and the M8 and M9 power straps. Signal wires are
left out.

## Status

The design is **signed off**: run SO8 (`signoff run
signoff/scilla_rqd.toml --record`, commit 166694c) gave **SIGNOFF PASS**,
28 checks passed, with no row of the command's checks pending. Every own script of `make signoff`
passed beside it, each also failing on its bad input, and so did `make
handoff` and its checks. Record: [runs/so8_signoff.rst](runs/so8_signoff.rst).

The final database is built by the flow of commit 6a33970 (RTL of 5e6fa21).
Run F1 took it from an empty build folder to a clean detailed route (commit
d9d3293, route R5; [runs/f1_full_flow.rst](runs/f1_full_flow.rst)), and run
E11 ran both ECO rounds, the finish stage and the GDS on that route (commit
6a33970; [runs/e11_eco.rst](runs/e11_eco.rst)). The flow's inputs up to the
route are the same at both commits, and only the ECO route changed between
them. Before each ECO route it now strips and routes again the nets whose
wires end on a GCell edge on a pin away from the pin's access points. Such
pins had stopped every earlier ECO route with DRT-1231, at a cost of 14 to
56 minutes a session. With the change each round routed in one session.

Commit ccf7854 changed the detailed route and the ECO routes after SO8:
they run the router's passes in steps on clips of 14 GCells in place of its
own 7, which bounds the router's memory (`flow/route_steps.tcl`). SO8 signs
off the database of the flow before that change. The first database of the
changed flow is being built by the release run REL1, which has routed the
design clean at 28.0 GB and its first ECO round at 29.7 GB, without swap,
and has not yet reached its sign-off
([runs/rel1_release_run.rst](runs/rel1_release_run.rst)).

Version 1.0 has **not** been released: the release run from a clean checkout
has not finished (see the open items).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Standard cells after synthesis | about 48,000 (estimate in the requirements) | 113,787 (33,562 flops, 343 clock gates); by unit in the specification, Microarchitecture, Size | S3, 5e6fa21 |
| Core | 52% utilisation, strip of about 4:1 | 453.924 x 113.400 um, die 458.244 x 117.720 um | P7, 5e6fa21 |
| Utilisation after placement | 52% +/- 1 | 52.91% | SO8 (`make targets`), 166694c |
| SLVT share | at most 25% of cells | 8.49% | SO8 (`make targets`), 166694c |
| Hold-buffer area | under 10% of cell area | 6.95% (the endpoint delay cells counted) | SO8 (`make targets`), 166694c |
| Clock skew, all sinks of clk with SRAM pins | 80 ps | 63.8 ps at SS, 51.7 at TT, 46.3 at FF | SO8 (`make clock-report`, extracted), 166694c |
| Insertion delay | at most 350 ps | 338.5 ps at SS, latest sink | SO8 (`make clock-report`), 166694c |
| Clock-tree slew | 60 ps | 59.5 ps at SS | SO8 (`make clock-report`), 166694c |
| Setup WNS / TNS, SS, func | 0 | +6.5 ps / 0 | SO8, 166694c |
| Hold WNS, FF / TT / SS, func and shift | 0 | +2.7 / +11.7 / +23.3 ps | SO8, 166694c |
| Output setup / hold | 0 | +218.6 ps at SS / +33.9 ps at FF | SO8, 166694c |
| Data slew | 320 ps | 302.0 ps at SS, 290.6 at TT, 287.6 at FF | SO8, 166694c |
| Output capacitance | Liberty's limit | 16.98 fF worst against 23.04 | SO8, 166694c |
| Port skew of clk | 50 ps | 29.7 ps at SS | SO8, 166694c |
| Detailed-route violations | 0 | 0 (route R5; both ECO routes of E11); 0 in sign-off's routing check; 0 in route R6 and the first ECO route of the changed flow | R5, E11, SO8; R6 and REL1, ea6e720 |
| Router peak memory | under 40 GB without swap | with the steps, no swap, 8 threads: 28.0 GB for the detailed route, 29.7 GB for the first ECO round's route; the second round's not yet measured (47.8 GB in R5 and both ECO routes of E11 before the change, with swap) | R6 and REL1, ea6e720; R5, E11 |
| Throughput (`bench_accept_pct`) | 100 | 100 on the workload run; 99.98 to 99.99 on 4 of seeds 1 to 20 (listed miss) | SO8; the 20 seeds at 5e6fa21 |
| Power, `test=workload`, TT | | 232.6 mW, the SRAMs at their stated figures (an estimate) | SO8, 166694c |
| Static IR drop | 3% per rail | VDD 2.17%, VSS 1.85%; an estimate, as power | SO8, 166694c |
| Cells, cell area after the ECO | | 141,707 (flow's final report), 24,182.7 um2 | E11, SO8 |
| Tail flit to first block access | at most 11 cycles | 11 | SO8 |
| Tracking read | at most 3 cycles | 3 | SO8 |
| Scan shift, 17 chains | every chain | all 17 pass (2,348 cycles) | SO8 (`make scan-shift`), 166694c |
| Four-state reset simulation | no unknown control output | passes | SO8 (`make fourstate`) |
| Hand-off views and checks | views built, port budgets, pins | built from E11's final database; budgets, pins and scan description pass | SO8 (`make handoff`), 166694c |
| Flow run time, 8 threads | | 22,379 s to the GDS from an empty build folder (F1 and E11), sign-off 4,635 s; with the steps, about 12,600 s from an empty build folder through the detailed route | F1, E11, SO8; REL1, ea6e720 |
| CI | about 20 minutes | 26 minutes (1,579 s) in a clean clone of bf48067, empty HOME, 8 threads, beside REL1's second ECO round; 22 minutes (1,335 s) on ee95562 with nothing beside it | bf48067, ee95562 |

SO8's results, by check: lock, size, design, structure, placement, equiv,
crossings, grid, bench, coverage, drc, gatesim, lvs, mutants, macros,
power, electrical, parasitics, slack, corners, rtl, ir, exceptions, clocks,
constrained, sdc, routing and goals passed (28); frozen, antenna, rebuilt,
levels, faults and record were not applicable (record: the run wrote
`runs/signoff.csv`). Timing through the SRAMs rests on their typical-only
views and is an estimate, and so are power and IR drop.

Open items:

- Release 1.0: the release run REL1 (`make signoff` in a clean clone of
  ea6e720 with an empty build folder, no swap file) was stopped at the end
  of the working period in the second ECO round. Its stages up to global
  routing repeat run F1 byte for byte, and its detailed route R6 and its
  first ECO round's route ended with no violation. Left to run: the second
  ECO round, the finish stage, the sign-off and the own scripts, about 3
  hours at E11's and SO8's times. `make signoff` in the same clone goes on from the last stage
  written, since a stage is redone only when its inputs' content changes.
  `signoff run --release` waits for the pending row below.
- Router memory (the project's own row of
  [signoff/pending](signoff/pending)): with the route in steps of clips of
  14 GCells, the detailed route peaked at 28.0 GB on 8 threads without
  swap (R6), against 40 GB, and the first ECO round's route at 29.7 GB
  (REL1). The second round's route uses the same steps but has not yet
  run with them. Before the change the routes peaked at 47.8 GB with a swap
  file made by hand (R5, E11). The router keeps every worker's check data
  until its batch ends, and a batch is every fourth clip of the die, up to
  1,024 workers. Each worker's data covers its clip grown by 2 um a side,
  so at 7 GCells (3.99 um) a batch of about 870 clips held 47.8 GB, and at
  14 GCells a batch of about 218 clips holds about 56% of that area
  (record REL1).
- Each ECO route runs the router's pin access twice, once for the search
  for stale wire ends and once inside `detailed_route` (10.5 minutes each,
  record E11).

Listed miss of the testbench, not among the CI runs (a failing run there
would stop every landing): `+test=workload +seed=N` accepts 99.98 to
99.99% of quads on 4 of seeds 1 to 20 (seeds 6, 8, 13 and 18; seed 8:
99.98, first edge without a quad 6537). The parser's group hold stopped the
tokens after a burst of blocks into one quadrant filled its command staging
FIFO. `+test=regs` passes on seeds 1 to 20.

The runs are recorded in [runs/](runs/) with excerpts in
[runs/reports/](runs/reports/).

## Using it

Tools: Verilator 5, Yosys with `read_slang`, OpenROAD, Icarus Verilog,
KLayout's Python module and ImageMagick (hand-off and picture), SBY with
Z3 (`make prove-checker`), rumur (for `make model` only), and the `signoff` command, which is the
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
| `make gds` | clock tree, routing, both ECO rounds, fill and GDS (`FINISH_FROM=5_5_eco` leaves the second ECO round out, `FINISH_FROM=5_4_route` the whole ECO) |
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
