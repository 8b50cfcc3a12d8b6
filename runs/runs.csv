run,date,commit,stage reached,setup WNS ps (SS func),setup TNS ps,hold WNS ps,overflow,DRC,cell area um2,cells,record,wall time s,peak memory MB
S1,2026-12-24,5be3512,synthesis,,,,,,17918,110875,p1_first_placement.rst,,
P1,2026-12-24,5be3512,detailed placement,-629.1,-3461820.4,not run,not run,not run,24044,142010,p1_first_placement.rst,,
P3,2026-12-24,508b842,detailed placement,13.4,0.0,not run,0,not run,21216,114943,p3_placement.rst,,
C1,2026-12-24,2192059,clock tree and repair,-0.7,-0.7,-27.2 (FF),not run,not run,22869,127793,c1_clock_tree.rst,,
G1,2026-12-24,3327a41,global route and repair,-70.5,-31647.8,-65.7 (FF),0,not run,22908,127950,g1_global_route.rst,,
P4,2026-12-24,ed67bf1,detailed placement,-25.4,-133.0,not run,0,not run,21261,115403,p4_word_gate_enables.rst,,
R1,2026-12-24,26d2408,detailed route (stopped in pass 2),,,,0 (G1),73985 after pass 1,,,r1_detailed_route.rst,,
P5,2026-12-24,04e3a7c,detailed placement,-16.1,-28.9,not run,0,not run,21300,115803,g2_frozen_rtl.rst,,
C2,2026-12-24,04e3a7c,clock tree and repair,-5.3,-12.5,-16.4 (FF),not run,not run,22977,128175,g2_frozen_rtl.rst,,
G2,2026-12-24,04e3a7c,global route and repair,-225.5,-1490.4,-41.7 (FF),0,not run,23001,128258,g2_frozen_rtl.rst,,
R2,2026-12-24,04e3a7c,detailed route,,,,0 (G2),0 after 8 passes,23001,128258,r2_detailed_route.rst,6338,47815
E1,2026-12-24,8aa1edf,ECO repair (route stopped with DRT-1231),-200.8 before repair,-1083.4 before repair,-40.4 (FF) before repair,,,,,e1_eco.rst,,
SO1,2026-12-25,8aa1edf,full sign-off on the route of R2,-200.8,-1083.0,-40.4 (FF),0 (G2),0 (routing and DRC deck),23073,129923,so1_signoff.rst,,
SO1b,2026-12-25,8641667,sign-off structure and crossings only,,,,,,,,so1_signoff.rst,,
E2,2026-12-25,23028e1,ECO repair and route (stopped in pass 1),,,,,36167 after pass 0,,,e2_eco.rst,,
S2,2026-12-25,4c52009,synthesis,,,,,,18540,113658,g3_global_route.rst,151,636
P6,2026-12-25,915aeef,detailed placement,-23.9,-238.8,not judged,0,,21289,115638,g3_global_route.rst,713,2714
C3,2026-12-25,f77185a,clock tree and its repair,0.4,0.0,-18.3 (FF),,,23133,129120,c3_clock_tree.rst,887,2862
G3,2026-12-25,b60883b,global route with one repair round,-82.9,-1887.7,-27.5 (FF),0,,23206,129386,g3_global_route.rst,940,5055
G3b,2026-12-25,cd64edf,second repair round on the global route,-61.7,-694.1,-23.1 (FF),0,,23231,129475,g3_global_route.rst,711,4952
R3,2026-12-25,a7af47c,detailed route (0 violations after 8 passes),,,,0,0,,,r3_detailed_route.rst,6325,47745
SO2,2026-12-25,6829775,full sign-off on the route of R3 (no ECO),-82.6,-2324.3,-20.6 (FF),0 (G3),0 (routing and DRC deck),23304,131140,so2_signoff.rst,,
E3,2026-12-25,work tree after bd17ace,ECO on the route of R3 (trial; stopped in the first pass of its route),-82.6 before,-2324.3 before,-20.6 (FF) before,,,,,e3_eco.rst,,
S3,2026-12-25,5e6fa21,synthesis,,,,,,18468,113787,g4_global_route.rst,175,641
P7,2026-12-25,5e6fa21,detailed placement,3.2,0.0,not judged,0,,21365,115981,g4_global_route.rst,583,2632
C4a,2026-12-25,work tree after 5e6fa21,repair after the tree at 15 ps of hold margin (stopped by RSZ-0060 after 24892 hold buffers),,,-15.3 (FF),,,,,c4_clock_tree.rst,about 1500,
C4,2026-12-25,736dcf6,clock tree and its repair,-0.7,-0.7,-14.8 (FF),,,23816,138012,c4_clock_tree.rst,924,2920
G4a,2026-12-25,736dcf6,second global-route round with the delay cells in the same session (stopped by EST-0104),,,,,,,,g4_global_route.rst,,
G4,2026-12-25,d054ad9,global route with two repair rounds and the endpoint delay cells,-19.8,-151.6,-16.8 (FF; global-route estimate),0,,24064,140263,g4_global_route.rst,2190,5062
R4,2026-12-25,d054ad9,detailed route (0 violations after 10 passes),,,,0,0,,,r4_detailed_route.rst,6800,46137
E4,2026-12-25,d054ad9,ECO repair on the route of R4 (its route stopped by a memory guard beside SO3),-20.3 before,-507.9 before,-21.1 (FF) before,,,,,e4_eco.rst,,
SO3,2026-12-25,d054ad9,full sign-off on the route of R4 (no ECO),-20.3,-507.9,-21.1 (FF),0 (G4),0 (routing and DRC deck),24064,140263,so3_signoff.rst,,
E5,2026-12-25,d054ad9 with the ECO edits of fcf7984 (not committed on its own),ECO on the route of R4 with the clock mend and margins; route retried in one session kept 5581 violations,-20.3 before,-507.9 before,-21.1 (FF) before,,5581,,,e5_eco.rst,5851,47804
E6,2026-12-25,fcf7984,ECO on the route of R4 with the route in a session of its own (0 violations after 7 passes),-11.9,-99.4,-8.4 (FF),,0,24117.9,140973,e6_eco.rst,3706,47783
SO4,2026-12-25,fcf7984,full sign-off on the ECO of E6 (SIGNOFF FAIL: capacitance at one ECO buffer and two stale pending rows; slack open),-11.9,-99.4,-8.4 (FF),0 (G4),0 (routing and DRC deck),24117.9,140973,so4_signoff.rst,4336,
SO4b,2026-12-25,1ca2b6e,sign-off checks clocks and electrical alone with the pending file of SO4 (clocks pass; electrical open),-11.9,,-8.4 (FF),,,,,so4_signoff.rst,2288,
E7,2026-12-25,14744f4,ECO on the route of R4 with the placement estimate under the extraction; load-slew buffers and endpoint delay cells; route in three sessions by the make rule (0 violations),+3.3,0,-7.4 (FF),,0,24151.1,141376,e7_eco.rst,5956,47815
SO5,2026-12-25,14744f4,full sign-off on the ECO of E7 (SIGNOFF FAIL: 15 pending rows with nothing left under them; hold at FF the one miss),+3.3,0,-7.4 (FF),0 (G4),0 (routing and DRC deck),24151.1,141376,so5_signoff.rst,3863,17720
E8,2026-12-26,a4c0426,second ECO round on the routed result of E7 in a scratch folder (not the final database; not signed off): hold met at FF (+2.4); setup at SS -4.2 on 2 endpoints after one pin swap,-4.2,-7.6,+2.4 (FF),,0,24157.1,141458,e8_eco.rst,4190,47773
E9,2026-12-26,2781efd,both ECO rounds by make on the route of R4 (round 1 byte-equal to E7 in one route session; round 2 repairs setup only where it fails); 0 violations,+2.8,0,+2.4 (FF),,0,24157.1,141458,e9_eco.rst,7548,47656
SO6,2026-12-26,2781efd,full sign-off on both ECO rounds of E9 (SIGNOFF FAIL: only the two pending rows for hold at FF with nothing left under them; every check met its limits),+2.8,0,+2.4 (FF),0 (G4),0 (routing and DRC deck),24229.9,143123,so6_signoff.rst,4104,16061
P8,2026-12-26,5e6fa21,detailed placement in a scratch folder: the placer's timing repair kept only below 30% overflow (not taken),-106.5,-19836.8,not judged,0,,21629,118466,p8_placement_utilisation.rst,725,2724
P9,2026-12-26,5e6fa21,global route with both repair steps (input of detailed route) in a scratch folder from a new placement: one tie cell per macro and constant (placed utilisation 52.91%; not routed),-12.3,-19.9,-16.4 (FF),0,,24090.6,140533,p9_shared_ties.rst,3641,4244
SO7,2026-12-26,d9d3293,full sign-off on the database of E9 with the pending file of 162bfd7 (stopped before its verdict; no figures),,,,,,,,so6_signoff.rst,,
F1,2026-12-26,d9d3293,"whole flow from an empty build folder to the input of detailed route (P9 repeated to the digit; placed utilisation 52.91%, met)",-12.3,-19.9,-16.4 (FF),0,,24090.6,140533,f1_full_flow.rst,5189,5710
R5,2026-12-26,d9d3293,detailed route of F1 (0 violations after 6 passes; hand-made swap file in use),,,,0,0,,,f1_full_flow.rst,7198,47817
E10,2026-12-26,d9d3293,"first ECO round on the route of R5; its route stopped on DRT-1231 at a new pin in each of 3 sessions (972 s, 1227 s, 3355 s) and the run was stopped before the second round",-32.5 before,-729.8 before,-15.3 (FF) before,,,,,f1_full_flow.rst,6110,47830
E11,2026-12-26,6a33970,"both ECO rounds by make on the route of R5 (F1), finish and GDS; each ECO route in one session after the search for wire ends on GCell edges (120 and 61 pins); 0 violations",+6.5,0,+2.7 (FF),,0,24180.4,141707,e11_eco.rst,9655,47817
SO8,2026-12-26,166694c,"full sign-off (signoff run --record) on the final database of E11, beside make handoff and the own scripts: SIGNOFF PASS, 28 checks passed; every own step and its test passed",+6.5,0,+2.7 (FF),0 (F1),0 (routing and DRC deck),24182.7,141707,so8_signoff.rst,4635,14989
R6,2026-12-26,ea6e720,"detailed route of REL1 in steps on clips of 14 GCells (flow/route_steps.tcl): 0 violations after 6 passes, no swap; timing as extracted before the first ECO round",-33.4 before ECO,-492.5 before ECO,-14.5 (FF) before ECO,,0,24090.6,140533,rel1_release_run.rst,7735,27967
REL1,2026-12-27,ea6e720 and 908bc61,"release run (make signoff in a clean clone, empty build folder, no swap, only HOME and PATH), resumed once across a stop at 908bc61 with the same flow files: stages to global routing byte-equal to F1, route R6 and both ECO rounds (E12, E13) clean, sign-off SO9 SIGNOFF PASS, every own script and hand-off check passed; time from an empty folder to the GDS 22,537 s",+6.3,0,+5.3 (FF),0 (F1),0,24194.1,141932,rel1_release_run.rst,32851,29670
E12,2026-12-26,ea6e720,"first ECO round of REL1 on route R6, its route in steps on clips of 14 GCells in one session (64 pins on 63 nets stripped by the search): 0 violations after 7 passes, no swap; slack as extracted before the second round",+6.1,0,-0.4 (FF),,0,24188.2,141830,rel1_release_run.rst,4662,29670
E13,2026-12-27,908bc61,"second ECO round of REL1 (49 cells, 125 nets; 41 pins on 39 nets stripped by the search), its route in steps on clips of 14 GCells in one session: 0 violations after 6 passes, no swap; finish and GDS; flow's final report",+6.3,0,+5.3 (FF),,0,24191.7,141879,rel1_release_run.rst,5310,28641
SO9,2026-12-27,908bc61,"sign-off step of REL1 (signoff run --record -j 13) on its final database: SIGNOFF PASS, 28 checks passed; signoff/pending held only the project's router-memory row",+6.3,0,+5.3 (FF),0 (F1),0 (routing and DRC deck),24194.1,141932,rel1_release_run.rst,6677,
SO10,2026-12-27,9661ed9,"release bars (signoff run --release -j 13, own --out) on REL1's final database with signoff/pending empty: SIGNOFF PASS, 29 checks passed (record among them)",+6.3,0,+5.3 (FF),0 (F1),0 (routing and DRC deck),24194.1,141932,rel1_release_run.rst,6436,17091
F2,2026-12-27,b23d9c0,"flow of release 1.0 on a new machine to the input of detailed route, every stage's figures as REL1's; its route R7 stopped in pass 2",-12.3,-19.9,-16.4 (FF; global-route estimate),0,,24090.6,140533,f2_flow.rst,6542,4999
R7,2026-12-27,b23d9c0,"detailed route of F2, 8 threads beside other work: first pass 3,695 s (R6: 2,145 s) to 41,513 violations as R6, stopped 60 minutes into the second pass",,,,,41513 after the first pass,,,f2_flow.rst,,25201
G5,2026-12-27,10ed545,"second repair at global route inside an incremental route with hold repair (margins 5 ps) on F2's padded database; not routed",+3.9,0,+4.8 (FF; global-route estimate),0 (GRT-0116 would stop it),,24157.9,141445,g5_incremental_repair.rst,1823,
R8,2026-12-27,b23d9c0,"detailed route of F2's database with 12 threads, stopped after its first pass by a copy of flow/detail_route.tcl so that it writes its database (for X1): first pass 2,994 s to 41,513 violations as R6 and R7, beside CI",,,,,41513 after the first pass,,,x1_correlation.rst,4181,27260
X1,2026-12-27,b912dd4,"global-route estimate of F2's 5_3_2_grt.odb against the extraction of R8 (make correlation): setup at SS -34.3 ps on the mean over the 20 worst endpoints, mostly cell delay behind the word clock-gate enables; hold at FF +2.5 ps; layer values not changed",-33.2 (extracted),-552.3 (extracted),-15.0 (FF; extracted),,,,,x1_correlation.rst,,4765
P10,2026-12-28,cd8fd2a with a first ECO 1 patch,"detailed placement of ECO 1 whose retry timer read the parser's find in the take cycle: worst path from the link receiver through the marker find into retry_left (not taken)",-434.4,-29290.1,not judged,0,,21427.0,116050,eco1_flow.rst,,2705
P11,2026-12-28,cd8fd2a with a second ECO 1 patch,"detailed placement of ECO 1 with the parser skipping the timer's last cycle: worst path the parser's framing (parsed_spill), whose logic ECO 1 leaves as it was",-204.3,-13638.2,not judged,0,,21311.0,115140,eco1_flow.rst,222,2712
P12,2026-12-28,cd8fd2a,"detailed placement of release 1.0's RTL on the same machine and flow, for comparison with P11",-50.5,-1122.5,not judged,0,,21292.1,114364,eco1_flow.rst,220,2710
C5,2026-12-28,cd8fd2a with a second ECO 1 patch,"clock tree and its repair on P11 (C4, release 1.0: -0.7 and -14.8 ps)",-1.8,-5.2,-13.6 (FF),,,23864.0,138911,eco1_flow.rst,1303,2934
P13,2026-12-28,f5e08e4 (its ECO 1 patch with one line earlier),"detailed placement of ECO 1 with the staging room that counts certain pops: worst paths the parser's framing, as P11",-137.0,-8622.9,not judged,0,,21319.6,114808,eco1_flow.rst,174,2711
C6,2026-12-28,f5e08e4 (its ECO 1 patch with one line earlier),"clock tree and its repair on P13; worst setup endpoint in the CRC slots as in release 1.0",-3.8,-7.7,-13.0 (FF),,,23875.5,139012,eco1_flow.rst,1242,2928
G6,2026-12-28,f5e08e4 (its ECO 1 patch with one line earlier),"global route with both repair steps (the second inside an incremental route) on C6: the input of the detailed route; worst setup endpoints the quad queues' word clock-gate enables, as in release 1.0; not routed",-17.5,-231.6,+4.9 (FF; global-route estimate),0,,24116.7,141533,eco1_flow.rst,2302,5050
P14,2026-12-28,71c375d (CI),"detailed placement of the committed ECO 1 patch in CI: DPL-0036 on one output register that global placement left inside a queue macro; flow/place.tcl then retries with 54 um of vertical reach (42c4334), which placed it",,,not judged,,,,,eco1_flow.rst,,
P15,2026-12-28,38cc29d,"F3 (make signoff ROUTE_THREADS=12 on an empty build folder of a new machine): detailed placement of ECO 1 as committed; DPL-0036 on vs_q2_data[68] as in CI, placed by the retry at 54 um; worst path the link receiver's showing_head into the parser's frame_left",-64.1,-2333.5,not judged,0,,21430.4,115714,eco1_flow.rst,173,2711
C7,2026-12-28,38cc29d,"F3: clock tree and its repair on P15",+2.9,0,-16.3 (FF),,,24035.2,140134,eco1_flow.rst,1466,2932
G7,2026-12-28,38cc29d,"F3: global route with both repair steps, the input of the detailed route; worst endpoint the link receiver's head clock-gate enable from the retry timer (retry_left to timer_last to the quad take)",-13.5,-85.3,+3.7 (FF; global-route estimate),0,,24280.1,142599,eco1_flow.rst,2352,5016
R9,2026-12-28,38cc29d,"F3: detailed route in steps on 12 threads, 0 violations after 8 passes; extracted -5.3 ps setup at SS and -0.1 ps hold at FF",-5.3 (extracted),-5.3 (extracted),-0.1 (FF; extracted),,0,24280.1,142599,eco1_flow.rst,6016,30533
E14,2026-12-28,38cc29d,"F3: first post-route ECO round, 347 cells changed, 1,279 nets routed again in one session to 0 violations; extracted after its route -11.6 ps setup and +2.4 ps hold",-11.6 (extracted),-45.0 (extracted),+2.4 (FF; extracted),,0,,,eco1_flow.rst,2310,30940
E15,2026-12-28,38cc29d,"F3: second post-route ECO round, 36 cells changed (one hold delay cell), 106 nets routed again to 0 violations; estimate +1.3 ps setup, final extraction -7.9 ps on 5 endpoints",-7.9 (extracted),-20.3 (extracted),+1.8 (FF; extracted),,0,24311.4,143030,eco1_flow.rst,2575,30477
SO11,2026-12-28,38cc29d,"F3's sign-off step (signoff run signoff/scilla_rqd_eco1.toml -j 8) on its final database: SIGNOFF FAIL, 27 passed; failed slack (setup -7.9 ps at SS, showing_head into CRC slot 3's term_full), rtl (19,861 of 33,643 registers' next states differ, where a run on the placed database of the same run passed), record (no --record row yet); own steps: targets (placed utilisation 53.18%) and handoff (early clock-to-output of the FF model 1 to 4 ps under flat timing) fail, the rest pass",-7.9,-20.3,+1.8 (FF),0 (R9),0 (routing and DRC deck),24311.4,143030,eco1_flow.rst,5531,
V1,2026-12-28,02bc38c,"the rtl check alone (signoff run --only rtl -j 2, own --out) on F3's databases: 5_4_route, 5_5_eco, 5_6_eco2 and the 6_final that SO11 judged pass, 7 of 7 items, 1,217 to 1,303 s each; 5_2_cts and 5_3_2_grt stop in Yosys on a cell and a net both named clock_copy_1",,,,,,,,eco1_flow.rst,1303,
E16,2026-12-28,02bc38c and flow/eco3.tcl,"F4: a third post-route ECO round on E15's route with every repair move, to 12 ps of setup margin: stopped with RSZ-0074 in a buffering move after pin swaps and sizing had reached +5.7 ps on the estimate",,,,,,,,eco1_flow.rst,,
E17,2026-12-28,flow/eco3.tcl of the commit after 57e40f5,"F4: the third round without buffering moves, 24 cells changed, 66 nets routed again to 0 violations; estimate +5.7 ps setup, extracted after its route and the finish stage -3.5 ps on 2 endpoints (not signed off)",-3.5 (extracted),-4.6 (extracted),+2.0 (FF; extracted),,0,24310.5,142994,eco1_flow.rst,2321,30908
E18,2026-12-28,57e40f5 with 8 loads,"F4: the third round with buffers of 8 or more loads on failing paths moved to their loads' centre: 15 moved, long-wire repeaters among them; stopped before its route",,,,,,,,eco1_flow.rst,,
E19,2026-12-28,57e40f5,"F4: the third round with buffers of 16 or more loads moved (7, 11 to 39 um), 30 cells changed, 89 nets routed again to 0 violations; estimate +12.2 ps setup on the moved nets' old extraction, extracted -43.1 ps: the moved buffers lengthened other paths; the moves were taken out",-43.1 (extracted),-984.4 (extracted),+2.0 (FF; extracted),,0,24310.4,142994,eco1_flow.rst,2007,30693
SO12,2026-12-28,02bc38c's flow (57e40f5 checked out with the third round unused),"make signoff ROUTE_THREADS=12 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record on F3's build folder, the finish stage again on E15's database: SIGNOFF FAIL, 27 passed; open slack (-7.9 ps, as SO11) and rtl (19,860 of 33,643 registers, as SO11, where the check alone passed in V1); record failed on its stale pending row after the run wrote runs/signoff.csv; own steps: targets and handoff fail as in SO11, the rest pass",-7.9,-20.3,+1.8 (FF),0 (R9),0 (routing and DRC deck),24311.4,143030,eco1_flow.rst,4431,
V2,2026-12-28,d1dece4,"the whole logic group alone (signoff run --only logic -j 10, own --out) on F3's final database: size, structure, equiv, crossings and frozen pass; rtl proves its registers (256 points on random cycles, no difference) and fails only on its pending row",,,,,,,,eco1_flow.rst,1189,
V3,2026-12-28,6c4d015,"the function group and rtl (signoff run --only function,rtl -j 8, own --out) on a copy of F3's final database: design, bench, coverage, mutants and gatesim pass; rtl passes 7 of 7 items, 33,334 of 33,590 registers proved, 256 points on random cycles",,,,,,,,eco1_flow.rst,2564,
V4,2026-12-28,6c4d015,"rtl alone (--only rtl -j 2) with a configuration of the sign-off's own name on the copy's folder: every register proved; failed only on the pending row of that time",,,,,,,,eco1_flow.rst,1002,
V5,2026-12-28,6c4d015,"power and rtl (--only power,rtl -j 4), the same configuration: power passes 4 of 4 items; the rtl result was lost with the machine",,,,,,,,eco1_flow.rst,1053,
E20,2026-12-28,flow/eco3.tcl of 1f65544,"F5: the third round as useful skew on F3's E15: showing_head of column 0 moved to a tree net 28.7 ps earlier, one hold delay cell, 21 nets routed again to 0 violations; estimate gain 10.4 ps",+1.3 (extracted after the finish stage),0 (extracted),+2.0 (FF; extracted),,0,24309.1,142978,eco1_flow.rst,2188,31000
F5,2026-12-28,1f65544's flow,"the finish stage, GDS and picture from E20's database: setup +1.3 ps at SS (CRC slot 0's crc_ok), showing_head into term_full[12] +5.8 ps, hold +2.0 ps at FF and +21.0 ps at SS (flow's final report)",+1.3,0,+2.0 (FF),,,24309.1,142978,eco1_flow.rst,282,
SO13,2026-12-28,1f65544's flow,"make signoff ROUTE_THREADS=12 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record on F3's build folder with the finish stage on E20's database: still running when the machine was replaced; log, report and build folder lost, no result",,,,,,,,eco1_flow.rst,,
P16,2026-12-29,1f65544 and a script outside the repository,"utilisation attempt: repair_timing -recover_power 100 after detailed placement on the placement database of F6's first start (lost with its machine, equal to P15): 8,980 cells sized down, 52.99% placed, but setup -68.1 ps and TNS -320,479 ps at SS; rejected",-68.1,-320479,,,,21471.7,,eco1_flow.rst,,
P17,2026-12-29,1f65544 and a script outside the repository,"utilisation attempt: the placer's 9,211 repair buffers (893.8 um2) removed from the stitched database, then the placement stage's repair and legalisation: 22,985.3 um2 of cells (about 55.9%), setup -3,739.9 ps at SS; rejected",-3739.9,-45800000,,,,22985.3,,eco1_flow.rst,,
P18,2026-12-30,8867747's flow with global placement without -timing_driven (outside the repository),"utilisation attempt on F6's scan database, 4 threads: the placement stage's repair inserted 19,660 buffers in 2,781 nets; 56.40% placed (scripts/targets.py), setup -2,596.0 ps at SS; rejected",-2596.0,-28844495.4,not judged,,,23091.5,126052,eco1_flow.rst,,
P19,2026-12-30,7ddd3a4 (1f65544's flow),"F6 (make eco1-final eco1-gds eco1-doc-image ROUTE_THREADS=12 on an empty build folder of a new machine): detailed placement, equal to P15 in every figure; 53.18% placed",-64.1,-2333.5,not judged,0,,21430.4,115714,eco1_flow.rst,215,2711
C8,2026-12-30,7ddd3a4 (1f65544's flow),"F6: clock tree and its repair on P19, equal to C7",+2.9,0,-16.3 (FF),,,24035.2,140134,eco1_flow.rst,1453,2937
G8,2026-12-30,7ddd3a4 (1f65544's flow),"F6: global route with both repair steps, equal to G7",-13.5,-85.3,+3.7 (FF; global-route estimate),0,,24280.1,142599,eco1_flow.rst,1817,5104
R10,2026-12-30,7ddd3a4 (1f65544's flow),"F6: detailed route in steps on 12 threads, 0 violations after 8 passes (41,176 after the first, as R9); extracted -5.3 ps setup at SS and -0.1 ps hold at FF",-5.3 (extracted),-5.3 (extracted),-0.1 (FF; extracted),,0,24280.1,142599,eco1_flow.rst,4140,31301
E21,2026-12-30,7ddd3a4 (1f65544's flow),"F6: first post-route ECO round, 347 cells changed, 1,279 nets routed again to 0 violations; extracted after its route -11.6 ps setup and +2.4 ps hold (as E14)",-11.6 (extracted),-45.0 (extracted),+2.4 (FF; extracted),,0,24306.5,142944,eco1_flow.rst,2154,31439
E22,2026-12-30,7ddd3a4 (1f65544's flow),"F6: second post-route ECO round, 38 cells changed, 106 nets routed again to 0 violations; estimate +1.3 ps, extracted after its route -7.9 ps on the path of F3's misses (as E15)",-7.9 (extracted),-20.3 (extracted),+1.8 (FF; extracted),,0,24309.0,142977,eco1_flow.rst,2161,31104
E23,2026-12-30,7ddd3a4 (1f65544's flow),"F6: the useful-skew round on E22's route, as E20: showing_head of column 0 moved to a tree leaf 28.7 ps earlier, one hold delay cell, 9 nets and 12 nets with stale pin access routed again to 0 violations",+1.3 (extracted after the finish stage),0 (extracted),+2.0 (FF; extracted),,0,24309.1,142978,eco1_flow.rst,1840,30907
F6,2026-12-30,7ddd3a4 (1f65544's flow),"make eco1-final eco1-gds eco1-doc-image ROUTE_THREADS=12 on an empty build folder of a new machine: P19, C8, G8, R10, E21, E22, E23, finish, GDS and picture, each equal to its stage in F3 and F5; final report setup +1.3 ps at SS, hold +2.0 ps at FF",+1.3,0,+2.0 (FF),0,0,24309.1,142978,eco1_flow.rst,14712,32194
SO14,2026-12-30,8867747 on F6's build folder,"make signoff ROUTE_THREADS=12 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record, the command alone and then the own steps in chains: SIGNOFF PASS, 29 passed, rtl 7 of 7 (4,458 s); own steps all pass but targets (placed utilisation 53.18%), 1,782 s; the handoff passes; make signoff exits with an error for targets",+1.3,0,+2.0 (FF),0 (R10),0 (routing and DRC deck),24311.4,143031,eco1_flow.rst,6239,15718
