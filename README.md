# Scilla-RQD

Scilla-RQD is the request packet decoder and address mapper for one link of
a memory-cube logic die. It takes four 128-bit flits per cycle from the link
layer, frames and checks request packets (CRC-32 and an 8-bit sequence number
with retry), splits each request into 32-byte block accesses, hashes each
block to one of 16 vaults and 8 banks, records the request in a 512-entry
tracking table and queues the blocks for the vault switch in four quadrant
queues. It is a flat ASAP7 block at 1.0 GHz with 24 SRAM macros, taken from
SystemVerilog to layout by the project's own Yosys and OpenROAD flow.

![placed layout, run P3](doc/images/place_p3.png)

The picture shows run P3 after detailed placement: the four quadrant queues'
macro rows on the south edge and the tracking banks at the east end.

## Status

The design is **not signed off**, and no full `signoff run` has been made:
detailed routing has not yet finished on this machine. The RTL is frozen
(commit bcc4445) with the outline 453.924 x 113.400 um, derived in
[doc/floorplan.rst](doc/floorplan.rst). The last RTL change (commit ed67bf1)
moved the enables of the queues' word clock gates behind registered bus tags,
called for by run G1, where 1,953 such enables missed setup at global route.

The layout figures below are of the RTL before that change (runs C1 and G1
on the placement of run P3). The frozen RTL has been taken through placement
only (run P4).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Standard cells after synthesis | 96,000 planned, 144,000 at most | 113,771 (33,330 flops, 343 clock gates) | P4, ed67bf1 |
| Core | 52% utilisation, strip of about 4:1 | 453.924 x 113.400 um (52.0% of it for the scanned cells and macros after synthesis) | P4, bcc4445 |
| Utilisation after placement | 52% | 52.8% | P4, ed67bf1 |
| SLVT share | at most 25% of cells | 6.5% placed (P4); 8.5% at global route (G1, `make targets`) | P4, ed67bf1; G1, 3327a41 |
| Setup WNS / TNS, SS, func, placed | 0 | -25.4 / -133.0 ps (front end; word-gate enables +224.5 ps) | P4, ed67bf1 |
| Clock skew, all sinks with SRAM pins, SS, placement estimate | 80 ps | 66.4 ps (SRAM pins alone 55.2), `make clock-report` | G1, 3327a41 |
| Insertion delay, SS, placement estimate | at most 350 ps | 305.5 ps at the latest sink | G1, 3327a41 |
| Clock-tree slew, every corner, placement estimate | 60 ps | 66.7 ps, 5 pins over at SS (copies added at global route) | G1, 3327a41 |
| Setup WNS / TNS, SS, after the tree | 0 | -0.7 / -0.7 ps | C1, 2192059 |
| Hold WNS / TNS, FF, after the tree | 0 | -27.2 / -10,778 ps | C1, 2192059 |
| Setup WNS / TNS, SS, global route | 0 | -70.5 / -31,648 ps | G1, 3327a41 |
| Hold WNS, FF / SS, global route | 0 | -65.7 / -34.8 ps | G1, 3327a41 |
| Global routing overflow | 0 | 0 (32.6% of resources) | G1, 3327a41 |
| Hold-buffer area | under 10% of cell area | 3.7% at global route (11,547 cells, 842 of 22,980 um2, `make targets`) | G1, 3327a41 |
| Utilisation at global route | | 56.3% | G1, 3327a41 |
| Throughput (`bench_accept_pct`) | 100 | 100.00 | `test=workload`, ed67bf1 |
| Tail flit to first block access | at most 11 cycles | 10 | `test=latency`, ed67bf1 |
| Tracking read | at most 3 cycles | 3 | `test=latency`, ed67bf1 |
| Coverage, lines / branches | 90% | 99.9% / 99.4% | `signoff --only coverage`, ed67bf1 |
| Mutants, all / control | 85% / 70% | 28 of 30 / 20 of 20 | `signoff --only mutants`, ed67bf1 |
| Detailed-route DRC, extracted timing, IR drop, power, DRC, LVS, equivalence, gate-level simulation | see the specification | not yet measured | |

The runs are recorded in [runs/](runs/), with report excerpts of run G1
(clock report, layer usage, worst setup and hold paths) in
[runs/reports/](runs/reports/). Figures from the macros' Liberty
rest on a typical-only view and are estimates.

Open items:

- Detailed routing. On 12 threads it passed the machine's 47 GB and was
  stopped by the kernel; on 8 threads it needed more than 47 GB and ran about
  two hours without finishing its second pass (run R1). The ECO stage, fill,
  GDS and the first full `signoff run` in both modes follow it, and
  `make signoff` runs them with the project's own scripts.
- Timing on the frozen RTL after the tree and routing: the front-end paths of
  run P4 (-25.4 ps at placement) and the hold misses of scan paths between
  gated and free registers at FF (run C1, G1).
- The clock tree is built on the placement estimate and is less even on the
  routes (run G1, 113 ps between two neighbouring scan stages at FF).
- `repair_timing` crashes in this OpenROAD with its default moves once
  routes exist; the flow uses a fixed move sequence (run G1).
- Two mutants survive: one changes only when the parser's hold rises (a
  throughput difference of one cycle in a burst, with no rule in the
  specification to check it against), and one sits in checker logic that no
  input reaches (the proof did not finish, so it counts as a survivor).
- The trial synthesis at three decode lanes was not made: the RTL is written
  for four lanes, which finding R5 of the design review requires.
- The hand-off LEF and Liberty views are not yet built.

## Using it

Tools: Verilator 5, Yosys with `read_slang`, OpenROAD, Icarus Verilog,
rumur (for `make model` only), and the `signoff` command, which is the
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
| `make gds` | clock tree, routing, ECO, fill and GDS |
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
