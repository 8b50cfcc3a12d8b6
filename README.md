# Scilla-RQD

Scilla-RQD is the request packet decoder and address mapper for one link of
a memory-cube logic die. It takes four 128-bit flits per cycle from the link
layer, frames and checks request packets (CRC-32 and an 8-bit sequence number
with retry), splits each request into 32-byte block accesses, hashes each
block to one of 16 vaults and 8 banks, records the request in a 512-entry
tracking table and queues the blocks for the vault switch in four quadrant
queues. It is a flat ASAP7 block at 1.0 GHz with 24 SRAM macros, taken from
SystemVerilog to layout by the project's own Yosys and OpenROAD flow.

![placement and power grid of run E6](doc/images/final.png)

The picture shows the placed cells of the final layout (run R4's route with
the ECO of run E6), its 24 SRAM macros by unit on the south edge and at the
east end, and the M8 and M9 power straps. Signal wires are left out.

## Status

The design is **not signed off**. The RTL of commit 5e6fa21 went through the
flow of commit d054ad9 to a clean detailed route (runs S3, P7, C4, G4 and
R4), and the ECO stage of commit fcf7984 repaired that route on its
extracted parasitics and routed the change to 0 violations (run E6). The
final database is E6's, and `signoff run` judged it (run SO4, commit
fcf7984, `--record`). Every miss is below and in
[signoff/pending](signoff/pending).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Standard cells after synthesis | about 48,000 (estimate in the requirements) | 113,787 (33,562 flops, 343 clock gates); by unit in the specification, Microarchitecture, Size | S3, 5e6fa21 |
| Core | 52% utilisation, strip of about 4:1 | 453.924 x 113.400 um, die 458.244 x 117.720 um | P7, 5e6fa21 |
| Utilisation after placement | 52% +/- 1 | 53.05% (miss) | P7 (`make targets` in SO4) |
| SLVT share | at most 25% of cells | 8.32% (11,864 of 142,638 cells) | SO4 (`make targets`), fcf7984 |
| Hold-buffer area | under 10% of cell area | 6.75% (22,412 cells, 1,633.7 of 24,190.7 um2, the endpoint delay cells counted) | SO4 (`make targets`), fcf7984 |
| Clock skew, all sinks of clk with SRAM pins | 80 ps | 68.8 ps at SS, 54.9 at TT, 46.7 at FF; reg_clk 12.3 ps at SS | SO4 (`make clock-report`, extracted) |
| Insertion delay | at most 350 ps | 343.3 ps at SS, latest sink | SO4 (`make clock-report`) |
| Clock-tree slew | 60 ps | 60.1 ps at SS on 1 pin (SO3: 70.8 on 9); 56.8 at TT, 55.6 at FF | SO4 (`make clock-report`) |
| Setup WNS / TNS, SS, func | 0 | -11.9 ps / -0.099 ns (SO3: -20.3 / -0.508) | SO4 |
| Hold WNS, FF / TT / SS, func and shift | 0 | -8.4 / -1.8 / +5.7 ps (SO3: -21.1 / -3.9 / +13.5) | SO4 |
| Data slew | 320 ps | 492.9 ps at SS, 22 pins (SO3: 379.9, 81); 337.0 at TT, 9 pins; 341.5 at FF, 20 pins | SO4 |
| Output capacitance | Liberty's limit | 25.6 fF against 23.04 at one ECO wire buffer | SO4 |
| Detailed-route violations | 0 | 0 (route R4, 10 passes; ECO route E6, 7 passes) | R4, E6 |
| Router peak memory | under 40 GB | 46.1 GB (R4), 47.8 GB (E6's route), 8 threads | R4, E6 |
| Throughput (`bench_accept_pct`) | 100 | 100 on the workload run; 99.98 to 99.99 on 4 of seeds 1 to 20 (listed miss) | SO4; the 20 seeds at 5e6fa21 |
| Power, `test=workload`, TT | | 232.3 mW (SRAMs at their stated figures, 170.8 mW of it: an estimate) | SO4 |
| Static IR drop | 3% per rail | VDD 2.17% (15.2 mV), VSS 1.85% (12.9 mV); an estimate, as power | SO4 |
| Tail flit to first block access | at most 11 cycles | 11 | SO4 |
| Tracking read | at most 3 cycles | 3 | SO4 |
| Scan shift, 17 chains | every chain | all 17 pass | SO4 (`make scan-shift`) |
| Four-state reset simulation | no unknown control output | passes | SO4 (`make fourstate`) |
| Hand-off views and checks | views built, port budgets, pins | built from E6's final database; budgets, pins and scan description pass | SO4 (`make handoff`) |
| CI | about 20 minutes | 19 minutes in a clean clone of 1ca2b6e, empty HOME, 8 threads, beside run SO4b | 1ca2b6e |

SO4's verdict is SIGNOFF FAIL: 25 checks passed; slack is open (every
miss on a pending row); electrical failed on a new miss, one output over
its capacitance limit (now a pending row); and clocks failed only because
its two pending rows for clock-pin slew at TT had nothing left under them
(now removed). The checks that passed: lock, size, design, structure,
equivalence, placement, bench, coverage, crossings, LVS, gate-level
simulation, power, DRC, mutants, parasitics, grid, corners, rtl, macros,
exceptions, constrained, sdc, IR, routing and goals; frozen, antenna,
rebuilt, levels, faults and record were not applicable (record: this run
wrote `runs/signoff.csv`). A run of the clocks and electrical checks alone
with the new pending file (run SO4b, commit 1ca2b6e) passed clocks and
left electrical open, so SO4's results give SIGNOFF OPEN on this database;
no full run showed it. Timing through the SRAMs rests on
their typical-only views and is an estimate, and so are power and IR drop.

Open items (rows of [signoff/pending](signoff/pending)):

- Setup at SS, -11.9 ps: `showing_head` into the parser's packet state and
  `pkt_header[65]` into the splitter's head gate.
- Hold at FF, -8.4 ps, and at TT, -1.8 ps, in both modes: scan stages from
  the vault-switch output registers into staging words of quadrant 2, and
  `entry_write_data` into the tracking free list. Hold at SS is met.
- Data slew over 320 ps (492.9 ps at SS on 22 pins, 341.5 ps at FF on 20)
  and one output over its capacitance limit: a chain of wire buffers that
  the ECO's `repair_design` put on one long net, and the `scan_en`
  distribution to the word gates of quadrant 3.
- All three have one cause in the ECO (record E6): its repair times the
  nets that it creates or changes with wire-load models (EST-0027), since
  the session reads the extracted SPEF for the old nets and has no estimate
  for new ones. It met setup at +3.5 ps and hold at +2.2 ps on that
  estimate, and the routed result reads -11.9 and -8.4 ps.
- Clock-tree slew, 60.1 ps at SS on one leaf pin, by 0.1 ps. Skew (68.8 ps)
  and insertion (343.3 ps) meet their limits.
- Placed utilisation 53.05% against 52% +/- 1 (`make targets`): the push
  registers added 212 flops to the frozen outline.
- Router memory: 46.1 GB for the full route (R4) and 47.8 GB for the ECO's
  route (E6), on 8 threads. The router keeps each batch of workers until the
  batch ends, and the ECO's first pass reworks the whole die, so both
  follow the die's area; on this 48 GB machine E5's route used swap.
- The ECO route of E6 was given the four pins without access points that
  E5 had met (record E6); the make rule finds them itself, in up to three
  route sessions.
- Release 1.0 (a `make signoff` from a clean checkout) was not run, and no
  capture mode is signed off.

Listed miss of the testbench, not among the CI runs (a failing run there
would stop every landing): `+test=workload +seed=N` accepts 99.98 to
99.99% of quads on 4 of seeds 1 to 20 (seeds 6, 8, 13 and 18; seed 8:
99.98, first edge without a quad 6537). The parser's group hold stopped the
tokens after a burst of blocks into one quadrant filled its command staging
FIFO. `+test=regs` passes on seeds 1 to 20.

Closed since run SO3: the ECO stage routes its change in sessions of its
own, which start again from the edits when a pin has no access point (E5
tried again in one session and kept 5,581 violations); the ECO mends tree
nets that extraction reads over 55 ps (tree slew 70.8 to 60.1 ps, and
sign-off's clock-pin slew at TT meets its limit in SO4); `make targets` counts the
endpoint delay cells as hold buffers.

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
