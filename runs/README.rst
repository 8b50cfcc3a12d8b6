Runs
====

``runs.csv`` has one row for each run that decided something. Timing is at
the SS corner (0.63 V, 100 C) in mode ``func`` with 5% OCV, 10% on the
typical-only SRAM views and 30 ps of setup uncertainty, estimated from
placement parasitics. Hold is not judged before the clock tree. A record
(``.rst``) beside the table gives the cause, the fix and the figures.

``reports/`` holds excerpts of run G1's reports, each headed by the script
that wrote it: the clock report (``scripts/clock_report.py``, placement
estimate, since the database is not yet routed), the usage of each routing
layer, and the worst setup and hold paths.
