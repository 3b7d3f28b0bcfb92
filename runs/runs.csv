run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
s1,3baca92,synthesis,-139,-8827,,,,10230,45137,PARITY_WIDTH 360 without inferred clock gates; worst path the precoder's coefficient select ahead of the multiplier
s2,3baca92,synthesis,,,,,,9797,42401,PARITY_WIDTH 180 from a copy of the RTL
s3,fefef10,synthesis,,,,,,9780,39966,clock gates inferred from 4 bits: 768 gates
s4,fefef10,synthesis,,,,,,9696,40039,clock gates inferred from 16 bits: 285 gates; kept
s5,51a9671,synthesis,-155,,,,,9720,40241,RTL before the QPSK bit order change; estimate met with 2 ps
s6,341455c,synthesis,-100,,,,,9951,42021,QPSK bit order; rotator input select second latest in the estimate (3.5 ps)
s7,fbdb7c9,synthesis,-84,,,,,9943,41814,rotator input select in six copies; estimate met with 2 ps; latest paths in the precoder and BCH
flow1-place,3baca92,place,-16.3,-66,20.2,,,,49344,first placement of s1's netlist with the flow scripts later committed as 5eb92ee; 8 endpoints in the precoder's multiply stage
flow2-gp1,5eb92ee,globalplace,,,,,,,47045,placement check failed on 16 unconstrained SI pins of the ring chain
flow2-place1,5eb92ee+,place,-27.2,-181,18.2,,,,44374,slow corner only; estimate before the clock tree
flow2-place2,5eb92ee+,place,5.7,0,18.4,,,10840,44352,slow and fast corners; estimate before the clock tree
flow2-cts1,5eb92ee+,cts,,,,,,,,SRAM clock pins straight on tree nets arrived 41 to 313 ps after their launching registers
flow2-cts2,5eb92ee+,cts,18.8,0,10.0,,,10969,,one buffer per SRAM; lead 29 to 43 ps (slow); port registers within 14.7 ps of the mean
flow2-route1,5eb92ee+,route,0.0,0,,1467,871,11308,,871 router violations on M4 at four frame store pin columns; GDS written without extraction
flow2-signoff1,5eb92ee+,signoff,-2456.9,,,,871,11308,,whole sign-off on flow2-route1 stopped after slack; shift-mode reset bound fails
flow2-route2,5eb92ee+,final,11.3,0,,1376,0,11315,48784,macros moved so that no M5 track crosses a pin column; cell link registers 90 ps late (slow)
flow2-signoff2,5eb92ee+,signoff,-2465.9,,,1376,0,11315,48784,whole sign-off after make signoff on a clean build; func setup and hold met at SS TT FF; shift reset bound fails; crossings listed afterwards
signoff-run1,ae65529,signoff,75.2,0,8.6,,3052,11331,49974,whole sign-off on the frozen outline; drc fails on power via-stack pads (M5.W.3 M6.W.2 M7.W.2); record missing; slack and clocks failed only on stale pending rows
flow3-cts0,25b45b6,globalroute,9.9,0,10.1,1284,,,,committed flow rebuilt; cell link branch 27.8 ps after the register mean (slow); port registers 25.1 ps from their mean
flow3-cts1,25b45b6+,cts,,,,,,,,gates of port registers moved after the tree; cell link branch +5.7 ps before repair and +27.8 ps after it under a skew bound of 30 ps
flow3-cts2,25b45b6+,cts,18.3,0,10.0,,,,,skew bound 0; port registers 20.1 ps from their mean (slow); SRAM lead 29.9 to 49.2 ps (slow)
flow3-route0,25b45b6,final,10.1,0,10.1,1284,0,11439,49987,committed flow routed; port registers 21.2 ps (slow) and 14.7 ps (fast) from their mean on extraction; setup +70.0 ps (slow) there
flow3-route1,25b45b6+,final,10.3,0,10.2,1331,0,11289,48810,skew bound 0 with port gates and registers moved and SRAM buffers sized; port registers 19.6 ps (slow) and 12.5 ps (fast) from their mean; SRAM lead 29.1 to 38.8 ps; setup +16.3 ps (slow) on extraction; not adopted, the committed tree passes the clock window with more setup slack
flow4-pdn1,ae65529+,signoff,,,,,0,11267,,drc grid ir power routing only; core stacks held to four columns and SRAM stacks to five rows under 1.6 um M8 straps; M5.W.3 M6.W.2 M7.W.2 cleared; IR drop rose to 2.52% (VDD) and 2.07% (VSS) at the parity SRAMs
flow4-pdn2,ae65529+,signoff,,,,,0,11315,,drc grid ir power routing only; M8 straps over the SRAMs 0.6 um wide every 3.6 um; M5.W.3 M6.W.2 M7.W.2 cleared; IR drop 1.05% (VDD) and 1.03% (VSS)
signoff-run2,6e118d4,signoff,33.9,0,7.3,,0,11176,,SIGNOFF PASS with 28 checks; own scan shift simulation failed: inferred clock gates had SE tied low
signoff-run3,e612c21,signoff,87.1,0,4.4,,0,11210,48712,SIGNOFF PASS with 28 checks; floorplan check and all five own checks pass on the routed design; figures recorded in runs/signoff.csv
flow5-ph1-place,221370b,place,-5.0,-8,20.4,,,,45221,ph revision in the frozen outline with the precoder blockage at 80%; utilization 50.1%; precoder region 45.9%; 3 endpoints in the eSM multiply stage
flow5-ph1,221370b,final,38.1,0,7.2,1059,0,11415,50199,ph routed; sign-off slack SS TT FF met; frozen ports pins pin order and outline unchanged; 13 macros in place; project utilization 52.004% over its limit of 52
signoff-ph1,a44d66f,signoff,38.1,0,7.2,,0,11415,50199,make signoff REV=ph on a clean build: SIGNOFF PASS bicm-ph with 29 checks; own checks pass but utilization at 52.004% against 52; views rebuilt equal; figures recorded in runs/signoff.csv
signoff-run4,02a3c71,signoff,31.2,0,8.4,,0,,,SIGNOFF PASS bicm-base with 28 checks on the reviewed RTL; superseded by the scan input hold margin of run 5
signoff-ph2,02a3c71,signoff,,,-1.2,,0,,,FAIL slack: hold at FF 1.2 ps short from scan_in[5] to a chain head SI pin; scan inputs given 15 ps of extra hold margin in repair
slack-run5,68ebe98,signoff,32.2,0,9.9,,,,,timing-only sign-off of the rebuilt base layout: slack and electrical pass
slack-ph3,68ebe98,signoff,19.3,0,5.9,,,,,timing-only sign-off of the rebuilt ph layout: slack and electrical pass
signoff-run5,68ebe98,signoff,32.2,0,9.9,,0,11482,50924,SIGNOFF PASS bicm-base with 28 checks from a clean clone; all own checks pass; figures recorded
signoff-ph3,68ebe98,signoff,19.3,0,5.9,,0,11671,52356,SIGNOFF PASS bicm-ph with 29 checks from a clean clone; frozen outline and macros kept; all own checks pass; figures recorded
release-base,68ebe98,signoff,32.2,0,9.9,,0,11482,50924,signoff --release on the build of signoff-run5: SIGNOFF PASS bicm-base with 29 checks; record compared
release-ph,68ebe98,signoff,19.3,0,5.9,,0,11671,52356,signoff --release on the build of signoff-ph3: SIGNOFF PASS bicm-ph with 30 checks; record compared
eco1-try2,4944ca0,signoff,32.2,0,9.9,,0,11485,50958,base-eco1 (34-cell first version) on a copy of the 1.0 build without the function checks: equivalence and RTL check fail on cfg_rdata[4]; slack routing LVS and DRC pass
eco1-ph-nets,550edd2,eco,,,,,,,,ph-eco1 frozen check on a copy of the 1.0 build: 91 nets rerouted of which 2 neighbours; gates now placed clear of M1 and M2 wiring and 89 rerouted
signoff-base-eco1,bc31b07,signoff,32.2,0,9.9,,0,11485,50961,SIGNOFF PASS bicm-base-eco1 with 29 checks from a clean clone; frozen: 37 cells added and none moved removed or resized and 89 nets rerouted; base equals release 1.0; own checks pass after the scan report fix
signoff-ph-eco1,bc31b07,signoff,19.3,0,6.6,,0,11674,52393,SIGNOFF PASS bicm-ph-eco1 with 29 checks from a clean clone; frozen: 37 cells added and none moved removed or resized and 89 nets rerouted; ph equals release 1.0; own checks pass after the scan report fix
release-base-eco1,5792ef4,signoff,32.2,0,9.9,,0,11485,50961,signoff --release on the build of signoff-base-eco1 with the lock reachable: SIGNOFF PASS bicm-base-eco1 with 31 checks; lock and record compared
release-ph-eco1,5792ef4,signoff,19.3,0,6.6,,0,11674,52393,signoff --release on the build of signoff-ph-eco1 with the lock reachable: SIGNOFF PASS bicm-ph-eco1 with 31 checks; lock and record compared
rerun-base-eco1,731655c,signoff,32.2,0,9.9,,0,11485,50961,make signoff REV=base-eco1 from a clean clone with the lock reachable: SIGNOFF PASS with 31 checks (lock and record compared); base equals release 1.0; all own checks pass; views equal the committed checksums
rerun-ph-eco1,731655c,signoff,19.3,0,6.6,,0,11674,52393,make signoff REV=ph-eco1 from a clean clone with the lock reachable: SIGNOFF PASS with 31 checks (lock and record compared); ph equals release 1.0; all own checks pass; views equal the committed checksums
signoff-base-eco2,33438c2,signoff,32.2,0,9.9,,0,11677,52753,make signoff REV=base-eco2 from a clean clone with the lock reachable: SIGNOFF PASS with 30 checks and --record; frozen: 1792 cells added and none moved removed or resized and 392 nets rerouted; base and base-eco1 equal their releases; spares 19.73 um and trial 21 of 37; own checks stopped at the scan check (spare flops counted as chain flops)
signoff-ph-eco2,33438c2,signoff,19.2,0,6.5,,0,11893,54441,make signoff REV=ph-eco2 from a clean clone with the lock reachable: SIGNOFF PASS with 30 checks and --record; frozen: 2048 cells added and none moved removed or resized and 448 nets rerouted; ph and ph-eco1 equal their releases; spares 19.80 um and trial 34 of 37; own checks stopped at the scan check and check-spares-bad passed a layout with a cluster missing
release-base-eco2,33438c2,signoff,32.2,0,9.9,,0,11677,52753,signoff --release on the build of signoff-base-eco2: SIGNOFF PASS bicm-base-eco2 with 31 checks; lock and record compared
release-ph-eco2,33438c2,signoff,19.2,0,6.5,,0,11893,54441,signoff --release on the build of signoff-ph-eco2: SIGNOFF PASS bicm-ph-eco2 with 31 checks; lock and record compared
checks-eco2,a4f267e,checks,,,,,,,,own checks of base-eco2 and ph-eco2 after the scan and reach-check fixes on the development builds (views equal to the clean builds): scan check passes with the spare flops apart; check-spares-bad fails the check on both layouts
mutants-731-base,731655c,mutants,,,,,,,,signoff --only mutants for base-eco1 on a clean clone of the release 1.1 commit: 28 of 30 and 17 of 20 caught; number 98 set aside by rule and redrawn as 111
mutants-731-ph,731655c,mutants,,,,,,,,signoff --only mutants for ph-eco1 on a clean clone of the release 1.1 commit: 28 of 30 and 17 of 20 caught; number 98 a survivor
lay-base-eco3,4cca7f7,signoff,32.2,0,7.4,,0,11677,52753,development build of the ECO 3 stage: signoff --only logic layout decks timing rebuilt goals passed frozen (after its exception) equiv rtl drc lvs slack; power and ir failed as the testbench did not yet know ID bit 5
lay-ph-eco3,4cca7f7,signoff,19.2,0,5.0,,0,11893,54441,development build of the ECO 3 stage: as lay-base-eco3 but equiv left 225 registers of the phase-hopping products undecided at its time-out against the plain resynthesis
eq5-ph-eco3,68c429f,signoff,,,,,,,,signoff --only equiv on the development build with the reference synthesized like the ph synthesis: PASS in 392 s with 5 min 20 s in ABC
fn-base-eco3,d9ee3c1,signoff,,,,,,,,signoff --only lock design bench coverage mutants gatesim power ir on the development build with the ECO 3 testbench: all passed; coverage 99.3% and 99.5%; mutants 93.3% and 80%
signoff-base-eco3,3404153,signoff,32.2,0,7.4,,0,11677,52753,make signoff REV=base-eco3 from a clean clone with the lock reachable: SIGNOFF PASS with 30 checks and --record; frozen: 0 cells added removed moved or resized and base layers kept and 31 nets rerouted; base and base-eco2 equal their releases; masks M2 to M5 and V1 to V4 only
signoff-ph-eco3,3404153,signoff,19.2,0,5.0,,0,11893,54441,make signoff REV=ph-eco3 from a clean clone with the lock reachable: SIGNOFF PASS with 30 checks and --record; frozen: 0 cells added removed moved or resized and base layers kept and 31 nets rerouted; ph and ph-eco2 equal their releases; masks M2 to M6 and V1 to V5 only
ci-4081432,4081432,ci,,,,,,,,.ci/run in a clean clone with an empty HOME: passed in 39 minutes beside both sign-off runs
release-base-eco3,3404153,signoff,32.2,0,7.4,,0,11677,52753,signoff --release on the build of signoff-base-eco3: SIGNOFF PASS bicm-base-eco3 with 31 checks; lock and record compared
release-ph-eco3,3404153,signoff,19.2,0,5.0,,0,11893,54441,signoff --release on the build of signoff-ph-eco3: SIGNOFF PASS bicm-ph-eco3 with 31 checks; lock and record compared
lay-lp1,364d28f,signoff,36.2,0,3.5,,0,11523,51545,first development layouts of base-lp and ph-lp: gates hung once on the tree with a delay guess of 70 ps and macro pins leading by 13 to 44 ps at SS; no spare stage yet; base-lp signoff passed every check but rebuilt and record at 57.913 mW (ph-lp 58.397 mW)
power-base-eco3,66d4468,signoff,,,,,,,,signoff --only power on a development build of base-eco3 that check-release found equal to release 1.3 in all 13 files: 125.692 mW as recorded; the source of the release 1.3 power tables
power-ph-eco3,66d4468,signoff,,,,,,,,signoff --only power on a development build of ph-eco3 that check-release found equal to release 1.3 in all 13 files: 126.850 mW as recorded
duty-lp,39b40cc,bench,,,,,,,,make duty on base-eco3 ph-eco3 base-lp and ph-lp: workload BENCH PASS in 31748 cycles; the four duty files byte for byte equal; parity store read 11.31% written 4.68%; frame store 1.46% to 3.35%; state memory 0.15%
lay-lp3,dd0c0a6,signoff,24.7,0,8.2,,0,11747,53387,development builds at the layout settings of release 2.0 (gates hung again where later gates made them late; spare stage on the routed layout): base-lp all checks passed but record; ph-lp failed only its size goals of ph (54993 cells and 54.82%) and record; views committed from these builds
signoff-base-lp,7eb076f,signoff,24.7,0,8.2,,0,11747,53387,make signoff REV=base-lp from a clean clone with the lock reachable in 39 min 48 s: base equal to release 1.0; SIGNOFF PASS with 30 checks and --record; 57.92 mW; project checks and gating checks passed; a first clone's sign-off run had been killed for memory with four sign-off runs side by side
signoff-ph-lp,7eb076f,signoff,29.3,0,7.9,,0,11925,54993,make signoff REV=ph-lp from a clean clone with the lock reachable in 47 min 4 s: base and ph equal to release 1.0; SIGNOFF PASS with 30 checks and --record; 58.35 mW; project checks and gating checks passed
rebuild-base-eco3,7eb076f,signoff,32.2,0,7.4,,0,11677,52753,make signoff REV=base-eco3 from a clean clone to its end in 58 min 21 s with the faster testbench build: SIGNOFF PASS with 31 checks (record compared); base and base-eco2 and base-eco3 equal their releases; every project check and wrong design failed or passed as required
release-base-lp,7eb076f,signoff,24.7,0,8.2,,0,11747,53387,signoff --release on the build of signoff-base-lp: SIGNOFF PASS bicm-base-lp with 31 checks; lock and record compared
release-ph-lp,7eb076f,signoff,29.3,0,7.9,,0,11925,54993,signoff --release on the build of signoff-ph-lp: SIGNOFF PASS bicm-ph-lp with 31 checks; lock and record compared
rebuild-ph-eco3,0ad436b,signoff,19.2,0,5.0,,0,11893,54441,make signoff REV=ph-eco3 from a clean clone to its end in 50 min 31 s with the faster testbench build: SIGNOFF PASS with 31 checks (record compared); ph and ph-eco2 and ph-eco3 equal their releases; every project check and wrong design failed or passed as required; a first clone's run was stopped in its sign-off to free memory
ci-abefefd,abefefd,ci,,,,,,,,.ci/run in a clean clone with an empty HOME: passed in 14 min 35 s beside one sign-off run and one make signoff run
trial-release-2.0,e5902b0,timing,-94.6,-30443,,,,,53387,release 2.0 base-lp (clean build) timed at 833 ps at SS on extracted wires: 805 failing endpoints; ph-lp: 1275 endpoints; worst -92.5 ps; total -44265 ps (make timing-classes)
grade-ph-a0,de39462,route,-7.6,-78,,,,,,ph-fast with the flow of base-fast and the common SRAM lead: 21 endpoints (column carry; pass-through inputs; BCH) by the project's endpoint report at SS
grade-ph-a1,e4033c4,route,-26.1,-220,,,,,,ph-fast with a lead of its own for each SRAM pin: 41 endpoints
grade-ph-a2,e4033c4,route,-27.1,-209,,,,,,ph-fast with per-pin leads; repair effort high and area price 20; leads trimmed on the global routes: 35 endpoints
grade-ph-a2b,8a6b206,route,-41.1,-1360,,,,,,ph-fast as a2 without the trim on the global routes: 114 endpoints
grade-ph-a3,e4033c4,route,-35.9,-1645,,,,,56998,ph-fast as a2 with full adders barred from synthesis: 117 endpoints; BCH class met
grade-ph-a4,51e7d81,route,-0.5,0,,,,,56998,ph-fast as a0 with the repair on the routed layout: one pass-through input at -0.5 ps by the project's report; sign-off +1.6 ps
signoff-base-fast,c57a371,signoff,36.0,0,2.0,,0,8060,54093,make signoff REV=base-fast from a clean clone with --record in 43 min: SIGNOFF OPEN (25 passed; switchover run open in bench; coverage; mutants; gatesim); base equals its release; SRAM lead check failed (10 of 25 pins over 5 ps)
signoff-ph-fast,0114bcd,signoff,1.6,0,9.4,,0,8365,56998,make signoff REV=ph-fast from a clean clone with --record in 49 min: SIGNOFF FAIL (24 passed; goals placed_cells and utilisation failed and are now open; switchover run open); base and ph equal their release; floorplan check failed at 52.0%
check-release-fast,51e7d81,check-release,,,,,,,,make check-release in clean clones: base-lp; ph-lp; base-eco3 and ph-eco3 equal their releases in all 13 files
ci-ca67851,ca67851,ci,,,,,,,,.ci/run in a clean clone with an empty HOME: passed in 16 min 31 s beside two make signoff runs
ci-d390ea0,d390ea0,ci,,,,,,,,.ci/run in a clean clone with an empty HOME: passed in 14 min 59 s with no other run beside it
lead-trim-1,3ee78c3,route,,,,,,,,a first version of the lead trim on top of this commit (not committed): base-fast SRAM clock leads trimmed on the routed layout with gates resized and hung on earlier tree nets: 5 of 25 pins still more than 3 ps off (parity macro 0 at -12.7 and -21.5 ps)
lead-trim-2,50f6cf5,route,36.0,0,2.0,,,,,base-fast leads trimmed by delay cells and macro buffers alone: all 25 pins within -2.0 to +0.9 ps; sign-off slack unchanged
lead-trim-3,c4ea618,route,36.0,0,2.0,,,,,base-fast as lead-trim-2 with the tree's reach choices aimed at their windows: parity read ports 27.5 to 42.3 ps; all 25 within -2.0 to +1.7 ps
lead-trim-ph,c4ea618,route,3.6,0,9.4,,,,,ph-fast leads chosen on the routed layout and trimmed: 18 kept; one write port 14.1 ps; six read ports by reach 42.0 to 70.7 ps; all within -0.5 to +0.4 ps; sign-off setup +3.6 ps
check-release-fast-2,ee980c8,check-release,,,,,,,,make check-release in clean clones: base-lp; ph-lp; base-eco3 and ph-eco3 equal their releases in all 13 files
ci-2444d14,2444d14,ci,,,,,,,,.ci/run in a clean clone with an empty HOME: passed in 19 min 15 s beside two make signoff runs and two check-release runs
signoff-base-fast-2,c4ea618,signoff,36.0,0,2.0,,0,8061,54101,make signoff REV=base-fast from a clean clone with --record in 36 min: SIGNOFF OPEN (25 passed; switchover run open in bench; coverage; mutants; gatesim); base equals its release; every project check passed with the SRAM leads within -2.0 to +1.7 ps
signoff-ph-fast-2,2444d14,signoff,3.6,0,9.4,,0,8365,56999,make signoff REV=ph-fast from a clean clone with --record in 34 min: SIGNOFF OPEN (24 passed; goals placed_cells and utilisation open; switchover run open); base and ph equal their release; SRAM leads within -0.5 to +0.4 ps; floorplan check failed at 52.0% (open)
ci-6ed6ef4,6ed6ef4,ci,,,,,,,,.ci/run in a clean clone with an empty HOME: passed in 16 min 52 s with only a picture run beside it
fix-dev-1,,final,,,,,,,,development layout of base-fix with three repairs: the spare stage stopped at its limit of 90 clusters; clusters added near (93.5; 62.5) um in the pass-through band spread 50 to 75 um
fix-dev-2,,final,21.7,0,7.3,,,,,development layouts with three repairs and added clusters under up to seven taken M2 tracks: base-fix 61 clusters (setup +21.7 ps SS; hold +7.3 ps FF); ph-fix 55 clusters (+31.4; +6.9)
check-release-lp-fix,,check-release,,,,,,,,make check-release on development builds with the changed spare stage: base-lp and ph-lp equal their releases in all 13 files
ci-3923b6c,3923b6c,ci,,,,,,,,.ci/run in a clean clone with an empty HOME: passed in 15 min 22 s beside a make signoff run
signoff-base-fix-1,3923b6c,signoff,25.1,0,7.9,,0,7900,52566,make signoff REV=base-fix from a clean clone with --record in 41 min 28 s: SIGNOFF PASS (30 passed); base equals its release; every project check passed; build equal to signoff-base-fix
signoff-ph-fix-1,3923b6c,signoff,21.8,0,8.7,,0,8160,55530,make signoff REV=ph-fix from a clean clone with --record: SIGNOFF FAIL on goals placed_cells 55530 over 55500 (73 spare clusters; 2336 spares); every other check passed
signoff-base-fix,19b8fcd,signoff,25.1,0,7.9,,0,7900,52566,make signoff REV=base-fix from a clean clone with --record in 39 min 3 s beside ph-fix: SIGNOFF PASS (30 passed); base equals its release; views equal the committed ones; every project check passed; check-fix-bad fails each run on its repair taken out
signoff-ph-fix,19b8fcd,signoff,21.8,0,8.7,,0,8153,55466,make signoff REV=ph-fix from a clean clone with --record in 41 min 6 s beside base-fix: SIGNOFF PASS (30 passed); base and ph equal their release; views equal the committed ones; 71 spare clusters; every project check passed; check-fix-bad fails each run on its repair taken out
ci-19b8fcd,19b8fcd,ci,,,,,,,,.ci/run in a clean clone with an empty HOME: passed in 11 min 38 s beside the project checks of two make signoff runs
release-base-fix,19b8fcd,release,25.1,0,7.9,,0,7900,52566,signoff run --release on the build of signoff-base-fix: SIGNOFF PASS (31 passed; the lock and the record compared)
release-ph-fix,19b8fcd,release,21.8,0,8.7,,0,8153,55466,signoff run --release on the build of signoff-ph-fix: SIGNOFF PASS (31 passed; the lock and the record compared)
ci-fa85f2f,fa85f2f,ci,,,,,,,,.ci/run in a clean clone with an empty HOME: passed in 13 min 33 s with nothing beside it
signoff-base-fix-held-1,63f94d3,signoff,28.6,0,9.3,,0,7862,52320,make signoff REV=base-fix from a clean clone with --record beside ph-fix: SIGNOFF PASS (30 passed); the make run was stopped in check-fix-bad by a kill sent to the process group that it shared with the ph-fix run; its build equals that of signoff-base-fix-held
signoff-ph-fix-held-1,63f94d3,signoff,56.3,0,9.3,,0,8237,55806,make signoff REV=ph-fix from a clean clone with --record: SIGNOFF FAIL on the goal placed_cells (55806 against at most 55500); one synthesis draw gave 44301 cells against 43444 in release 2.1
ci-63f94d3,63f94d3,ci,,,,,,,,.ci/run in a clean clone with an empty HOME: passed in 16 min 32 s beside two make signoff runs
signoff-base-fix-held,18f8c19,signoff,28.6,0,9.3,,0,7862,52320,make signoff REV=base-fix from a clean clone with --record and 7 threads in 49 min 37 s beside ph-fix: SIGNOFF PASS (30 passed); base equals its release; views equal the committed ones; 53 spare clusters; every project check passed; check-fix-bad fails each of the five runs on its repair taken out
signoff-ph-fix-held,18f8c19,signoff,25.7,0,7.3,,0,8102,54743,make signoff REV=ph-fix from a clean clone with --record and 6 threads in 55 min 48 s beside base-fix: SIGNOFF PASS (30 passed); four synthesis draws; base and ph equal their release; views equal the committed ones; 60 spare clusters; every project check passed; check-fix-bad fails each of the five runs on its repair taken out
ci-2acefa8,2acefa8,ci,,,,,,,,.ci/run in a clean clone with an empty HOME: passed in 14 min 28 s beside the project checks of two make signoff runs
release-base-fix-held,18f8c19,release,28.6,0,9.3,,0,7862,52320,signoff run signoff/bicm-fix.toml --release on the build of signoff-base-fix-held: SIGNOFF PASS (31 passed; the lock and the record compared)
release-ph-fix-held,18f8c19,release,25.7,0,7.3,,0,8102,54743,signoff run signoff/bicm-fix.toml --release on the build of signoff-ph-fix-held: SIGNOFF PASS (31 passed; the lock and the record compared)
