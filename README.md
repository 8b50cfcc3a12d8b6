# Scilla-RQD

Scilla-RQD is the request packet decoder and address mapper for one link of
a memory-cube logic die. It takes four 128-bit flits per cycle from the link
layer, frames and checks request packets (CRC-32 and an 8-bit sequence number
with retry), splits each request into 32-byte block accesses, hashes each
block to one of 16 vaults and 8 banks, records the request in a 512-entry
tracking table and queues the blocks for the vault switch in four quadrant
queues. It is a flat ASAP7 block at 1.0 GHz with 24 SRAM macros, taken from
SystemVerilog to layout by the project's own Yosys and OpenROAD flow.

![placement and power grid of run E9](doc/images/final.png)

The picture shows the placed cells of the last finished layout (run R4's
route with both ECO rounds of run E9), its 24 SRAM macros by unit on the
south edge and at the east end, and the M8 and M9 power straps. Signal
wires are left out.

## Status

The design is **not signed off**. The last finished layout is run E9's: the
RTL of commit 5e6fa21 through the flow of commit d054ad9 to a clean
detailed route (runs S3, P7, C4, G4 and R4), then both ECO rounds of commit
2781efd on that route, each routed again to 0 violations (run E9). Run SO6
(`signoff run --record`, commit 2781efd) judged it: **every check of the
command met its limits**, and its verdict was SIGNOFF FAIL only because the
two pending rows for hold at FF had nothing left under them (removed in
162bfd7). Of the project's own scripts, all pass but `make targets`, whose
placed utilisation of 53.05% misses 52% +/- 1. A sign-off with the current
pending file (run SO7) was stopped before its verdict, and E9's databases
were lost with the build folder, so no SIGNOFF PASS or OPEN has been given.

Commit d9d3293 changes global placement (one tie cell per macro and
constant, run P9: 52.91% placed) to close the utilisation. From it `make`
builds every stage from global placement on again, so E9's figures describe commit
2781efd, not the head of the branch. Run F1 (commit d9d3293, an empty build
folder, 8 threads; [runs/f1_full_flow.rst](runs/f1_full_flow.rst)) repeated
P9's figures to the digit up to the input of detailed route, met the placed
utilisation (52.91% against 52% +/- 1, `scripts/targets.py`), and routed to
0 violations (run R5: 7,198 s, 47.8 GB peak, with a swap file made by hand
in use). The route of its first ECO round then stopped three times on
DRT-1231, a pin without an access point, each time at a pin that no earlier
session had met (after 16, 20 and 56 minutes), and the run was stopped
there: the second ECO round, the finish stage and the sign-off of the head
were not run, and the head has no final database.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Standard cells after synthesis | about 48,000 (estimate in the requirements) | 113,787 (33,562 flops, 343 clock gates); by unit in the specification, Microarchitecture, Size | S3, 5e6fa21 |
| Core | 52% utilisation, strip of about 4:1 | 453.924 x 113.400 um, die 458.244 x 117.720 um | P7, 5e6fa21 |
| Utilisation after placement | 52% +/- 1 | 53.05% (miss); 52.91% with the placement of d9d3293 (met; routed in R5, not finished or signed off) | SO6 (`make targets`), 2781efd; F1 (`scripts/targets.py`), d9d3293 |
| SLVT share | at most 25% of cells | 8.30% | SO6 (`make targets`), 2781efd |
| Hold-buffer area | under 10% of cell area | 6.88% (the endpoint delay cells counted) | SO6 (`make targets`), 2781efd |
| Clock skew, all sinks of clk with SRAM pins | 80 ps | 69.1 ps at SS, 55.2 at TT, 46.9 at FF | SO6 (`make clock-report`, extracted), 2781efd |
| Insertion delay | at most 350 ps | 342.8 ps at SS, latest sink | SO6 (`make clock-report`), 2781efd |
| Clock-tree slew | 60 ps | 58.7 ps at SS | SO6 (`make clock-report`), 2781efd |
| Setup WNS / TNS, SS, func | 0 | +2.8 ps / 0 | SO6, 2781efd |
| Hold WNS, FF / TT / SS, func and shift | 0 | +2.4 / +12.9 / +22.6 ps | SO6, 2781efd |
| Output setup / hold | 0 | +236.2 ps at SS / +32.4 ps at FF | SO6, 2781efd |
| Data slew | 320 ps | 301.0 ps at SS, 277.9 at TT, 286.0 at FF | SO6, 2781efd |
| Output capacitance | Liberty's limit | 16.1 fF worst against 23.04 | SO6, 2781efd |
| Port skew of clk | 50 ps | 30.0 ps at SS | SO6, 2781efd |
| Detailed-route violations | 0 | 0 (route R4, 10 passes; ECO routes of E9, 6 passes each) | R4, E9 |
| Router peak memory | under 40 GB | 46.1 GB (R4), 47.7 and 46.1 GB (E9's two ECO routes), 8 threads (miss) | R4, E9 |
| Throughput (`bench_accept_pct`) | 100 | 100 on the workload run; 99.98 to 99.99 on 4 of seeds 1 to 20 (listed miss) | SO6; the 20 seeds at 5e6fa21 |
| Power, `test=workload`, TT | | 232.4 mW (170.8 mW of it in the SRAMs at their stated figures: an estimate) | SO6, 2781efd |
| Static IR drop | 3% per rail | VDD 2.17%, VSS 1.85%; an estimate, as power | SO6, 2781efd |
| Cells, cell area after the ECO | | 143,123, 24,229.9 um2 | SO6, 2781efd |
| Tail flit to first block access | at most 11 cycles | 11 | SO6 |
| Tracking read | at most 3 cycles | 3 | SO6 |
| Scan shift, 17 chains | every chain | all 17 pass (2,348 cycles) | SO6 (`make scan-shift`), 2781efd |
| Four-state reset simulation | no unknown control output | passes | SO6 (`make fourstate`) |
| Hand-off views and checks | views built, port budgets, pins | built from E9's final database; budgets, pins and scan description pass | SO6 (`make handoff`), 2781efd |
| CI | about 20 minutes | 19 minutes (1,113 s) in a clean clone of 0c190a3, empty HOME, 8 threads, nothing beside it | 0c190a3 |

SO6's results, by check: lock, size, structure, design, equivalence,
crossings, LVS, bench, placement, coverage, grid, gate-level simulation,
DRC, mutants, power, macros, parasitics, corners, rtl, IR, exceptions,
clocks, constrained, sdc, routing, goals and electrical passed (27); slack
failed only on the two stale pending rows; frozen, antenna, rebuilt, levels, faults and record
were not applicable (record: the run wrote `runs/signoff.csv`). Timing
through the SRAMs rests on their typical-only views and is an estimate, and
so are power and IR drop. Record: [runs/so6_signoff.rst](runs/so6_signoff.rst).

Open items:

- Placed utilisation (row of [signoff/pending](signoff/pending)): 53.05%
  on E9's placement. The placement of d9d3293 meets it (52.91%, runs P9
  and F1) and has been routed (R5), but not finished and signed off.
- The ECO's route stops on DRT-1231 at pins whose nets the edits did not
  touch: the make rule strips the named pin's net and starts the route
  again, and F1's first round met a new pin in each of three sessions
  (scan-enable and scan-input pins of the queues' word flops), at a cost of
  16 to 56 minutes each. After the router's pin access every connected pin
  has an access point, those three among them, so a check before the route
  does not find them (record F1).
- Router memory: 46.1 GB for the full route (R4) and 47.7 GB for the first
  ECO round's route (E9), on 8 threads, against 40 GB; the machine has
  48 GB; F1's route peaked at 47.8 GB with up to 7.1 GB swapped out.
  The router holds every worker of a batch until the batch ends,
  and a batch here is a quarter of the die's workers: the router deals its
  clips of 7 x 7 global-route cells to four interleaved groups and caps a
  batch at a size that is a constant of the router, not a setting of
  `detailed_route`. At the global router's fixed cell of 15 track pitches
  (a grid of 803 x 206 cells of 0.57 um, `DRT-0176` and `DRT-0177`, run
  F1) the die has 3,450 clips, about 870 to a group, and run R4's memory
  fell back only at a quarter, a half and three quarters of each pass (record
  R4), so each group ran as one batch. No setting of this router lowers the
  peak. Each ECO round's first pass reworks the whole
  die. The routes ran with a swap file made by hand, outside the
  repository.
- A full run from an empty build folder takes about six and a half hours
  on this machine without failed ECO route sessions (to the input of
  detailed route 87 minutes in F1, detailed route 120, each ECO round about
  65, sign-off about 68), so the release run of 1.0 has not been made, and
  no capture mode is signed off.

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
