# Scilla-RQD

Scilla-RQD is the request packet decoder and address mapper for one link of
a memory-cube logic die. It takes four 128-bit flits per cycle from the link
layer, frames and checks request packets (CRC-32 and an 8-bit sequence number
with retry), splits each request into 32-byte block accesses, hashes each
block to one of 16 vaults and 8 banks, records the request in a 512-entry
tracking table and queues the blocks for the vault switch in four quadrant
queues. It is a flat ASAP7 block at 1.0 GHz with 24 SRAM macros, taken from
SystemVerilog to layout by the project's own Yosys and OpenROAD flow.

![placement and power grid of run E7](doc/images/final.png)

The picture shows the placed cells of the final layout (run R4's route with
the ECO of run E7), its 24 SRAM macros by unit on the south edge and at the
east end, and the M8 and M9 power straps. Signal wires are left out.

## Status

The design is **not signed off**. The RTL of commit 5e6fa21 went through the
flow of commit d054ad9 to a clean detailed route (runs S3, P7, C4, G4 and
R4), and the ECO stage of commit 14744f4 repaired that route on its
extracted parasitics and routed the change to 0 violations (run E7). The
final database is E7's, and `signoff run` judged it (run SO5, commit
14744f4, `--record`). Every miss is below and in
[signoff/pending](signoff/pending).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Standard cells after synthesis | about 48,000 (estimate in the requirements) | 113,787 (33,562 flops, 343 clock gates); by unit in the specification, Microarchitecture, Size | S3, 5e6fa21 |
| Core | 52% utilisation, strip of about 4:1 | 453.924 x 113.400 um, die 458.244 x 117.720 um | P7, 5e6fa21 |
| Utilisation after placement | 52% +/- 1 | 53.05% (miss) | P7 (`make targets` in SO5) |
| SLVT share | at most 25% of cells | 8.30% (11,875 of 143,041 cells) | SO5 (`make targets`), 14744f4 |
| Hold-buffer area | under 10% of cell area | 6.86% (22,780 cells, 1,660.7 of 24,223.9 um2, the endpoint delay cells counted) | SO5 (`make targets`), 14744f4 |
| Clock skew, all sinks of clk with SRAM pins | 80 ps | 69.4 ps at SS, 55.4 at TT, 47.1 at FF; reg_clk 12.3 ps at SS | SO5 (`make clock-report`, extracted) |
| Insertion delay | at most 350 ps | 343.1 ps at SS, latest sink | SO5 (`make clock-report`) |
| Clock-tree slew | 60 ps | 58.7 ps at SS (SO4: 60.1); 54.2 at TT | SO5 (`make clock-report`) |
| Setup WNS / TNS, SS, func | 0 | +3.3 ps / 0 (SO4: -11.9 / -0.099 ns) | SO5 |
| Hold WNS, FF / TT / SS, func and shift | 0 | -7.4 (19 endpoints) / +1.2 / +17.6 ps (SO4: -8.4 / -1.8 / +5.7) | SO5 |
| Data slew | 320 ps | met: 301.1 ps at SS, 277.9 at TT, 286.0 at FF (SO4: 492.9 ps at SS on 22 pins) | SO5 |
| Output capacitance | Liberty's limit | met: 16.1 fF worst against 23.04 (SO4: one pin over) | SO5 |
| Detailed-route violations | 0 | 0 (route R4, 10 passes; ECO route E7, 6 passes) | R4, E7 |
| Router peak memory | under 40 GB | 46.1 GB (R4), 47.8 GB (E7's route), 8 threads | R4, E7 |
| Throughput (`bench_accept_pct`) | 100 | 100 on the workload run; 99.98 to 99.99 on 4 of seeds 1 to 20 (listed miss) | SO5; the 20 seeds at 5e6fa21 |
| Power, `test=workload`, TT | | 232.4 mW (SRAMs at their stated figures, 170.8 mW of it in SO4: an estimate) | SO5 |
| Static IR drop | 3% per rail | VDD 2.17% (15.2 mV), VSS 1.85% (12.9 mV); an estimate, as power | SO5 |
| Tail flit to first block access | at most 11 cycles | 11 | SO5 |
| Tracking read | at most 3 cycles | 3 | SO5 |
| Scan shift, 17 chains | every chain | all 17 pass | SO5 (`make scan-shift`) |
| Four-state reset simulation | no unknown control output | passes | SO5 (`make fourstate`) |
| Hand-off views and checks | views built, port budgets, pins | built from E7's final database; budgets, pins and scan description pass | SO5 (`make handoff`) |
| CI | about 20 minutes | 19 minutes (1,113 s) in a clean clone of 0c190a3, empty HOME, 8 threads, nothing beside it | 0c190a3 |

SO5's verdict is SIGNOFF FAIL: 26 checks passed, and slack and electrical
failed. Of their failed items, 15 are pending rows with nothing left under
them (slew and capacitance at every corner and mode, setup at SS, hold at
TT), which this landing removes; the one real miss is hold at FF, which
has its pending row. So SO5's results give SIGNOFF OPEN on this database;
no run with the new pending file was made. The checks that passed: lock,
size, structure, design, equivalence, crossings, LVS, bench, placement,
coverage, grid, gate-level simulation, DRC, mutants, power, macros,
parasitics, corners, rtl, IR, exceptions, clocks, constrained, sdc,
routing and goals; frozen, antenna, rebuilt, levels, faults and record were
not applicable (record: this run wrote `runs/signoff.csv`). Timing through
the SRAMs rests on their typical-only views and is an estimate, and so are
power and IR drop.

Open items (rows of [signoff/pending](signoff/pending)):

- Hold at FF, -7.4 ps on 19 endpoints, in both modes: scan stages from the
  vault-switch output registers into staging words of quadrant 2. The ECO
  moved the trunk driver `clkbuf_4_2_0_clock_root_regs` to mend its slew
  and timed its nets on their old extraction, and routed, those registers
  are clocked 10.9 ps earlier than it had timed them (record E7). Hold at
  TT meets by 1.2 ps on the same kind of path.
- The fix is committed (a4c0426) and not signed off: a second ECO round
  (`make eco2`, taken by `make FINISH_FROM=5_6_eco2`) on the routed result
  of the first, on its own extraction, with no tree driver moved. Run E8
  ran it on E7's database in a scratch folder (record E8): 82 cells and 261
  nets, routed to 0 violations. The flow's final report of E8 meets hold at
  FF (+2.4 ps) and misses setup at SS by 4.2 ps on 2 endpoints, the head
  gate's path, which a pin swap of that round took to +6.2 ps on the
  estimate and its new routes made 7.1 ps slower. Since the ECO scripts
  changed, `make` runs the first round again before the second.
- Placed utilisation 53.05% against 52% +/- 1 (`make targets`): the push
  registers added 212 flops to the frozen outline. It needs a new placement
  run.
- Router memory: 46.1 GB for the full route (R4) and 47.8 GB for the ECO's
  route (E7), on 8 threads. The router keeps each batch of workers until the
  batch ends, and the ECO's first pass reworks the whole die, so both
  follow the die's area; on this 48 GB machine E5's route used swap.
- A full run from a clean checkout takes longer than one working day on
  this machine (route about 113 minutes, each ECO round about 100 with its
  retried route sessions, sign-off about 65), so release 1.0 (a `make
  signoff` from a clean checkout) was not run, and no capture mode is
  signed off.

Listed miss of the testbench, not among the CI runs (a failing run there
would stop every landing): `+test=workload +seed=N` accepts 99.98 to
99.99% of quads on 4 of seeds 1 to 20 (seeds 6, 8, 13 and 18; seed 8:
99.98, first edge without a quad 6537). The parser's group hold stopped the
tokens after a burst of blocks into one quadrant filled its command staging
FIFO. `+test=regs` passes on seeds 1 to 20.

Closed since run SO4: the ECO times the nets that it creates or changes on
the placement estimate, with the route's extraction read over it for the
rest (no EST-0027); it splits the nets whose loads stay over the slew limit
at SS or FF after `repair_design`; it gives a delay cell to each hold
endpoint that `repair_timing` leaves; and the make rule's route sessions
found the four pins without access points themselves (E7). Setup, data
slew, capacitance, hold at TT and clock-tree slew now meet their limits.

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
| `make gds` | clock tree, routing, the ECO, fill and GDS (`FINISH_FROM=5_6_eco2` adds the ECO's second round, `FINISH_FROM=5_4_route` leaves the ECO out) |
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
