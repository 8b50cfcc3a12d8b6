# Scilla-RQD

Scilla-RQD is the request packet decoder and address mapper for one link of
a memory-cube logic die. It takes four 128-bit flits per cycle from the link
layer, frames and checks request packets (CRC-32 and an 8-bit sequence number
with retry), splits each request into 32-byte block accesses, hashes each
block to one of 16 vaults and 8 banks, records the request in a 512-entry
tracking table and queues the blocks for the vault switch in four quadrant
queues. It is a flat ASAP7 block at 1.0 GHz with 24 SRAM macros, taken from
SystemVerilog to layout by the project's own Yosys and OpenROAD flow.

![placement and power grid of run R4](doc/images/final.png)

The picture shows the placed cells of run R4's routed layout, its 24 SRAM
macros by unit on the south edge and at the east end, and the M8 and M9
power straps. Signal wires are left out.

## Status

The design is **not signed off**. The closure run of this session took the
RTL of commit 5e6fa21 (push registers by the queue SRAMs, so that no queue
path crosses the strip twice in a cycle) with the flow of commit d054ad9
from synthesis to a clean detailed route (runs S3, P7, C4, G4 and R4) and
through a full `signoff run` in both modes (run SO3 on the finish of the
route, `FINISH_FROM=5_4_route`). The ECO stage repaired the extracted route
on its own estimate (run E4) but its route did not run, so the final
database is the route of run R4. SO3's verdict and every miss are below and
in [signoff/pending](signoff/pending).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Standard cells after synthesis | about 48,000 (estimate in the requirements) | 113,787 (33,562 flops, 343 clock gates); by unit in the specification, Microarchitecture, Size | S3, 5e6fa21 |
| Core | 52% utilisation, strip of about 4:1 | 453.924 x 113.400 um, die 458.244 x 117.720 um | P7, 5e6fa21 |
| Utilisation after placement | 52% +/- 1 | 53.05% (miss) | P7 (`make targets` on SO3) |
| SLVT share | at most 25% of cells | 8.36% (11,865 of 141,928 cells) | SO3 (`make targets`) |
| Hold-buffer area | under 10% of cell area | 6.02% (19,937 repair buffers, 1,453.3 of 24,137.2 um2; `make targets` leaves out the 1,784 endpoint delay cells, with which the flow's report gives 6.59%) | SO3 (`make targets`), R4 |
| Clock skew, all sinks of clk with SRAM pins | 80 ps | 69.4 ps at SS, 55.5 at TT, 47.2 at FF; reg_clk 12.1 ps at SS | SO3 (`make clock-report`, extracted) |
| Insertion delay | at most 350 ps | 343.1 ps at SS, latest sink | SO3 (`make clock-report`) |
| Clock-tree slew | 60 ps | 70.8 ps at SS on 9 tree pins (69.2 at TT, 69.9 at FF) | SO3 (`make clock-report`) |
| Setup WNS / TNS, SS, func | 0 | -20.3 ps / -0.508 ns, 50 endpoints | SO3 |
| Hold WNS, FF / TT / SS, func and shift | 0 | -21.1 / -3.9 / +13.5 ps (253 / 23 / 0 endpoints) | SO3 |
| Data slew | 320 ps | 379.9 ps at SS, 81 pins; 344.7 at TT, 43 pins; 341.8 at FF, 69 pins | SO3 |
| Detailed-route violations | 0 | 0 after 10 passes | R4, d054ad9 |
| Router peak memory | under 40 GB | 46.1 GB on 8 threads | R4, d054ad9 |
| Throughput (`bench_accept_pct`) | 100 | 100 on the workload run; 99.98 to 99.99 on 4 of 20 other seeds (listed miss) | SO3 |
| Power, `test=workload`, TT | | 234.4 mW (SRAMs at their stated figures: an estimate); SO3 had not reported it at landing | SO2 |
| Static IR drop | 3% per rail | VDD 2.17% (15.2 mV), VSS 1.84% (12.9 mV); SO3 had not reported it at landing | SO2 |
| Tail flit to first block access | at most 11 cycles | 11 | SO3 |
| Tracking read | at most 3 cycles | 3 | SO3 |
| Scan shift, 17 chains | every chain | all 17 pass | SO3 (`make scan-shift`) |
| Four-state reset simulation | no unknown control output | passes | SO3 (`make fourstate`) |
| Hand-off views and checks | views built, port budgets, pins | built from the final database of R4; budgets, pins and scan description pass | SO3 (`make handoff`) |
| CI | about 20 minutes | 26 minutes in a clean clone of 693e31d, empty HOME, 6 threads, beside the sign-off run | 693e31d |

SO3 had not ended when this landing was made, after 72 minutes. Its
finished checks: lock, size, design, structure, placement, equivalence,
bench, coverage, grid, gate-level simulation, LVS, crossings, macros, DRC,
mutants, power, parasitics, corners, rtl, sdc, constrained and exceptions
passed; slack, electrical and clocks failed (clock-pin slew at TT, 61.3 ps
on 3 pins against 60; the other figures are in the table); rebuilt, frozen
and antenna were not applicable. IR, routing, goals, record, levels and
faults were still running, so this landing carries no
verdict line of SO3, and `runs/signoff.csv` still holds SO2's figures
(the run writes it at its end). The power and IR figures are SO2's until
then. Timing through the SRAMs rests on their typical-only views and is an
estimate, and so are power and IR drop.

Open items (rows of [signoff/pending](signoff/pending)):

- Setup at SS, -20.3 ps on 50 endpoints: `scan_en` into the SE pins of the
  staging buffers' word gates under its one-cycle max delay, the parser's
  packet state from `showing_head`, and `pkt_header` into the splitter's
  head gate. The ECO's setup repair met them on its estimate with 4 cells
  resized and 3 pin swaps (run E4).
- Hold at FF, -21.1 ps on 253 endpoints, and at TT, -3.9 ps on 23, in both
  modes: the write ports of the queue SRAMs (`push_item` and the staging
  words) and scan stages between staging words. Hold at SS is met (+13.5
  ps). The ECO put 497 hold buffers on them on its estimate (run E4).
- Data slew over 320 ps at every corner (379.9 ps at SS on 81 pins, 341.8
  ps at FF on 69), on nets that the last reroute of global route left over
  the limit and on the `scan_en` distribution in quadrant 3.
- Clock-tree slew, 70.8 ps at SS on 9 pins above the leaf buffers (SO2: 82.1
  on 27), and sign-off's clock check fails on 3 clock pins at TT (61.3 ps
  at `entry_write_data[99]`, against 60). Skew (69.4 ps) and insertion
  (343.1 ps) meet their limits.
- Placed utilisation 53.05% against 52% +/- 1 (`make targets`): the push
  registers added 212 flops to the frozen outline.
- The ECO stage's route has not run on this design: its trial on R3's route
  (E3) reworked the whole die, and its run on R4's route (E4, 519 cells and
  1,840 nets) was stopped beside the sign-off run to keep memory for it.
  `make` finishes from the ECO (`FINISH_FROM=5_5_eco` by default); this
  session finished from the route.
- Router memory peaks at 46.1 GB on 8 threads (record R4). The router keeps
  each batch of workers until the batch ends, so the peak follows the die's
  area; jemalloc did not lower it, and the flow after commit d054ad9 runs the
  router under the default allocator again, so R4 was routed with a flow
  that differs from the head in that alone.
- Release 1.0 (a `make signoff` from a clean checkout) was not run, and no
  capture mode is signed off.

Listed miss of the testbench, not among the CI runs (a failing run there
would stop every landing): `+test=workload +seed=N` accepts 99.98 to
99.99% of quads on 4 of seeds 1 to 20 (seeds 6, 8, 13 and 18; seed 8:
99.98, first edge without a quad 6537). The parser's group hold stopped the
tokens after a burst of blocks into one quadrant filled its command staging
FIFO. Before this session's change 12 of the 20 seeds missed.
`+test=regs` passes on seeds 1 to 20, seed 5 included.

Closed in this session: the queue's pop loop (SO2: -82.6 ps) is gone from
the worst paths at every step (records G4 and SO3); the splitter's room is
exact again; the gate balance works per clock, and reg_clk's gates get no
delay buffers; the clock-tree drivers are sized up before they are
copied; the hold margin after the tree is 10 ps, and endpoints that the
repair leaves get a delay cell of their own before the last global route;
the ECO repairs without margins (E3 against E4: 3,702 against 519 cells).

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
