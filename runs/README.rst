Runs
====

``runs.csv`` has one row for each run that decided something. Timing is at
the SS corner (0.63 V, 100 C) in mode ``func`` with 5% OCV, 10% on the
typical-only SRAM views and 30 ps of setup uncertainty, on placement
parasitics up to the clock tree, global-route parasitics at global route,
and extracted ones from the ECO on. Hold is not judged before the clock
tree, and is the worst corner's. A record
(``.rst``) beside the table gives the cause, the fix and the figures.

``reports/`` holds excerpts of reports, each headed by what wrote it: the
clock report of the final database and the worst setup and hold path of
each mode and corner of the full sign-off runs (SO1 to SO6 and SO8), the ten
worst setup endpoints at placement and at each step of global route (G3
and G4), the congestion map of G3, and, from run G1, the clock report on
the placement estimate, the usage of each routing layer and the worst
paths. ``signoff.csv`` holds the main figures of the last full sign-off
run, written by ``signoff run --record``.

Run F1 (``f1_full_flow.rst``) is the whole flow of one commit from an empty
build folder; its detailed route (R5) and first ECO round (E10) have rows
of their own, and it was stopped in that round's route, before sign-off.
Run E11 (``e11_eco.rst``) took F1's route through both ECO rounds, the
finish stage and the GDS, and run SO8 (``so8_signoff.rst``) signed that
database off.

Run F2 (``f2_flow.rst``) repeated the flow of release 1.0 on a new machine
up to the detailed route. Run G5 (``g5_incremental_repair.rst``) tried the
second repair at global route inside an incremental route on its padded
database, and run X1 (``x1_correlation.rst``) compared its global-route
estimate with the extraction of its route after the first pass (R8).

Runs P10 to P14, C5, C6 and G6 (``eco1_flow.rst``) took ECO 1, the patched
copy of release 1.0's RTL, through the flow to the input of the detailed
route, with P12 as release 1.0's placement on the same machine; P14 is
CI's placement of the committed patch, which stopped in legalisation.
Run F3 (P15, C7, G7, R9, E14, E15 and its sign-off SO11, ``eco1_flow.rst``)
took ECO 1 from an empty build folder to GDS and sign-off. Runs V1 and V2 ran
the rtl check alone and the logic group alone on F3's databases, runs E16 to E19 tried a third
post-route ECO round on F3's E15, and SO12 signed F3's final database off
again with ``--record``, which wrote the rows of ``scilla_rqd_eco1`` in
``signoff.csv``. Runs V3 to V5 ran
rtl with the function group, alone under the sign-off's own name, and with
power; run E20 made the third post-route round a useful-skew round on F3's
E15, F5 finished its database, and SO13, its sign-off, was lost with the
machine before it ended.

Runs P16 and P17 tried the placed utilisation on the databases of a first
start of F6, lost with its machine. Run F6 (P19, C8, G8, R10, E21, E22,
E23, ``eco1_flow.rst``) built ECO 1 again from an empty build folder, equal
stage by stage to F3 and F5, and SO14 signed its final database off with
``make signoff``, the command alone and the own steps after it; run P18
tried the placed utilisation on F6's scan database. The rows of
``scilla_rqd_eco1`` in ``signoff.csv`` are SO14's, and
``reports/so14_signoff.txt``, ``reports/so14_worst_path.txt`` and
``reports/so14_clock_report.txt`` are its excerpts.
