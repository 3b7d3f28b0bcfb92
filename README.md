# bicm

`bicm` is the two-antenna BICM encoder of a broadcast head-end exciter for T2-Lite and NGH. It takes baseband frames of up to 128 channels from a 64-bit AXI4-Stream, encodes them with the 16,200-bit BCH and LDPC codes, interleaves the bits, maps them to rotated QPSK to 256QAM cells with the cyclic Q delay, precodes each cell pair across the two antennas (eSM), and sends one precoded pair per cycle on a credit-based cell link with its time-interleaver address. A 257-bit DRAM pass-through crosses the block in two register stages, and an 8-bit register ring on its own clock configures it. The block is one flat level in ASAP7 at 943 ps, with 13 SRAM macros, and its speed grade runs the same function at 833 ps (1.2 GHz) in the same outline.

![routed base layout, shown as placement density with the macros](doc/layout.png)

## Targets and results

Fourteen revisions share one outline, with the same pins and macro placement. The ones to integrate are `base-fix` and `ph-fix` (release 2.2). `base` and `ph` (phase hopping) are release 1.0. `base-eco1` and `ph-eco1` (release 1.1) are ECO 1 on their routed layouts: a read of `DROPPED` returns the count and restarts it, and `ID` gains bit 4. `base-eco2` and `ph-eco2` (release 1.2) add spare-cell clusters to the ECO 1 layouts. `base-eco3` and `ph-eco3` (release 1.3) are ECO 3, made in metal alone from those spares: `DROPPED` gains its overflow flag in bit 16 and `ID` bit 5. `base-lp` and `ph-lp` (release 2.0) keep the function of ECO 3 and gate the clock of each SRAM port by that port's access enable, in fresh layouts of the same outline, which halves the block's power at the workload. `base-fix` and `ph-fix` (release 2.2) keep that function and repair five faults at the ports: `bb_tready` rises one cycle later after a core reset, so that a `CH_EN` write held through the reset decides the first frame; a core reset of one cycle clears the credit count; a ring access answered before a short core reset is not run again; a ring read that a core reset of any length cuts before its fetch ends `REFUSED`; and a lowered `D` keeps a channel's addresses inside its area. They are fresh layouts of the same outline. `base-fast` and `ph-fast` (release 3.0, the speed grade) lay out the function of release 2.0 afresh at 833 ps and carry those five faults. Each of the first ten and the repair revisions was signed off by `make signoff REV=...` from a clean clone, which gave SIGNOFF PASS from the machine's `signoff` command, and the project's own checks passed on the same builds, except where `doc/release.rst` says otherwise. `base` and `ph` come from commit `68ebe98` (runs signoff-run5 and signoff-ph3), the ECO 1 revisions from commit `731655c` (runs rerun-base-eco1 and rerun-ph-eco1, with the figures recorded by runs signoff-base-eco1 and signoff-ph-eco1 of commit `bc31b07`, whose builds are equal), the ECO 2 revisions from commit `33438c2` (runs signoff-base-eco2 and signoff-ph-eco2) the ECO 3 revisions from commit `3404153` (runs signoff-base-eco3 and signoff-ph-eco3), the power revisions from commit `7eb076f` (runs signoff-base-lp and signoff-ph-lp), and the repair revisions from commit `18f8c19` (runs signoff-base-fix-held and signoff-ph-fix-held). The speed grade is not signed off: its figures come from clean `make signoff` runs of commits `c4ea618` and `2444d14` (runs signoff-base-fast-2 and signoff-ph-fast-2), whose verdicts were SIGNOFF OPEN, for the reasons in the table below and under Status. Figures that rest on the SRAM views are estimates, because those views are typical only.

| Target | Limit | `base` | `ph` | `base-eco1` | `ph-eco1` |
|---|---|---|---|---|---|
| Setup, `clk_core` 943 ps with 5% OCV, SS (TT, FF) | slack at least 0 | +32 ps (+196, +252) | +19 ps (+217, +265) | +32 ps (+195, +250) | +19 ps (+216, +266) |
| Hold, SS (TT, FF) | slack at least 0 | +16.3 ps (+12.3, +9.9) | +19.8 ps (+12.8, +5.9) | +16.3 ps (+12.3, +9.9) | +18.3 ps (+12.0, +6.6) |
| Shift mode, 100 MHz, setup at SS and hold at FF | slack at least 0 | +515 ps, +9.9 ps | +549 ps, +5.9 ps | +515 ps, +9.9 ps | +549 ps, +6.6 ps |
| Port registers around their mean clock arrival | 5% of the period (47.15 ps) | 17.6 ps | 12.5 ps | 17.6 ps | 12.5 ps |
| Throughput, 16QAM back to back (`frame_cycles`) | at most 2,025 cycles | 2,025 | 2,025 | 2,025 | 2,025 |
| Read-to-output latency (`latency_cycles`) | at most 11 cycles | 10 | 10 | 10 | 10 |
| Static IR drop, 3 mW per SRAM | 3% per rail | 1.05% | 1.05% | 1.05% | 1.05% |
| SLVT share | at most 32% of cells | 9.5% | 11.0% | 9.5% | 11.0% |
| Utilization of the scan-inserted netlist | 48% at freeze, about 52% with the drop | 50.0% (52.8% routed) | 50.8% (53.7% routed) | as `base` (52.8% routed) | as `ph` (53.7% routed) |
| Die, the same for all | 23,325 to 23,327 um2 | 213.84 x 109.08 um (23,325.7 um2) | the same, held by the frozen check | the same | the same |
| Placed cells | about 46,000 and about 50,000 (limit 92,000) | 50,924 | 52,356 | 50,961 | 52,393 |
| ECO against its start (frozen check) | no start cell moved; cells and nets as the change needs | | | 37 cells added, 0 moved, removed or resized, 89 nets rerouted | the same |
| Router violations, DRC | none beyond a stock block's | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| Testbench, coverage, mutants | all runs, 90%, 85% and 70% | 11 of 11; lines 98.2%, branches 98.9%; 93.3% and 80% (mutant 98 survives) | 11 of 11; 97.8%, 98.6%; 93.3% and 85% | 12 of 12; 98.9%, 99.2%; 93.3% and 80% to 85% (mutant 98 survives at `bc31b07`, set aside at `731655c`) | 12 of 12; 98.5%, 98.9%; 93.3% and 85% |
| Scan chains in shift simulation | all 16 shift | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 |
| Control outputs after reset, four-state simulation | none unknown | none | none | none | none |
| Equivalence, crossings, LVS, gate-level simulation, views rebuilt | pass | pass | pass | pass | pass |
| Macro placement against `base` | unchanged | | 13 of 13 unchanged | all placement unchanged | all placement unchanged |
| Power at the workload | (recorded) | 126 mW, 112 mW of it in the 13 SRAMs | 127 mW | 126 mW | 127 mW |

The spare and metal-only revisions keep the outline, pins, macros and placement of their ECO 1 layouts; the frozen checks hold them to it.

| Target | Limit | `base-eco2` | `ph-eco2` | `base-eco3` | `ph-eco3` |
|---|---|---|---|---|---|
| Setup, `clk_core` 943 ps with 5% OCV, SS (TT, FF) | slack at least 0 | +32.2 ps (+194.9, +251.2) | +19.2 ps (+215.8, +265.7) | +32.2 ps (+194.7, +250.9) | +19.2 ps (+216.4, +266.2) |
| Hold, SS (TT, FF) | slack at least 0 | +16.3 ps (+12.3, +9.9) | +19.6 ps (+12.0, +6.5) | +16.3 ps (+12.3, +7.4) | +18.8 ps (+12.5, +5.0) |
| Shift mode, 100 MHz, setup at SS and hold at FF | slack at least 0 | not recorded | not recorded | +515 ps, +7.4 ps | +549 ps, +5.0 ps |
| Port registers around their mean clock arrival | 5% of the period (47.15 ps) | not recorded | not recorded | 17.6 ps | 12.6 ps |
| Throughput and latency (`frame_cycles`, `latency_cycles`) | 2,025 and 11 cycles | 2,025, 10 | 2,025, 10 | 2,025, 10 | 2,025, 10 |
| Static IR drop | 3% per rail | not recorded | not recorded | 1.05% | 1.05% |
| SLVT share, utilization (project's checks) | 32%, 52% | 9.2%, 50.0% | 10.6%, 50.8% | 9.2%, 50.0% | 10.6%, 50.8% |
| Placed cells, routed utilization | | 52,753, 53.7% | 54,441, 54.7% | 52,753, 53.7% | 54,441, 54.7% |
| ECO against its start (frozen check) | as the change needs | 1,792 cells added, 0 moved, removed or resized, 392 nets rerouted | 2,048 added, 0 moved, removed or resized, 448 nets | 0 added, moved, removed or resized, base layers kept, 31 nets rerouted | the same |
| Changed masks against release 1.2 | metal and via only | | | M2 to M5, V1 to V4 | M2 to M6, V1 to V5 |
| Testbench, coverage, mutants | all runs, 90%, 85% and 70% | 12 of 12; 99.3%, 99.5%; 93.3% and 85% (mutant 98 set aside) | 12 of 12; 99.3%, 99.5%; 93.3% and 85% | 12 of 12; 99.3%, 99.5%; 93.3% and 80% (mutant 98 survives) | 12 of 12; 99.3%, 99.5%; 93.3% and 90% (mutant 98 set aside) |
| Scan chains in shift simulation | all 16 shift | 16 of 16, 56 spare flops apart | 16 of 16, 64 spare flops apart | 16 of 16, chain 11 571 flops with the flag | 16 of 16, chain 11 577 flops with the flag |
| Equivalence, crossings, LVS, gate-level simulation, views rebuilt | pass | pass | pass | pass | pass |
| Power at the workload | (recorded) | 125.69 mW | 126.85 mW | 125.69 mW | 126.85 mW |

The power revisions are new layouts in the outline of their 1.0 revision, with the 13 macros at their places and the spare clusters of ECO 2. Their release 1.3 figures are those of the ECO 3 columns above.

| Target | Limit | `base-lp` | `ph-lp` |
|---|---|---|---|
| Power at the workload, 3 mW per SRAM included | at most 70 mW (release 1.3: 125.69 and 126.85 mW) | 57.92 mW | 58.35 mW |
| SRAMs' own power, clock tree, flops, combinational cells | (recorded) | 5.22, 3.98, 5.00, 4.73 mW | 5.21, 3.60, 5.16, 5.38 mW |
| Setup, `clk_core` 943 ps with 5% OCV, SS (TT, FF) | slack at least 0 | +24.7 ps (+200.9, +251.9) | +29.3 ps (+200.6, +250.0) |
| Hold, SS (TT, FF) | slack at least 0 | +25.6 ps (+14.9, +8.2) | +26.1 ps (+16.4, +7.9) |
| Shift mode, 100 MHz, setup at SS and hold at FF | slack at least 0 | +480 ps, +8.2 ps | +531 ps, +7.9 ps |
| Gate enables (clock gating checks), setup at SS and hold at FF | slack at least 0 | +293.1 ps, +105.7 ps | +337.2 ps, +132.4 ps |
| SRAM clock lead over their launching registers, SS (FF) | 35 ps at SS (release 1.3: 29.2 to 43.7 ps) | 29.7 to 57.4 ps (14.7 to 36.6 ps) | 34.1 to 58.9 ps (17.2 to 35.7 ps) |
| Gate and buffer delay, transition at the macro clock pins, SS | (recorded; release 1.3: up to 57.8 ps) | 33 to 43 ps and 42 to 44 ps, up to 32.2 ps | 35 to 45 ps and 42 to 48 ps, up to 32.0 ps |
| Port registers around their mean clock arrival | 5% of the period (47.15 ps) | 16.8 ps | 16.7 ps |
| Throughput and latency (`frame_cycles`, `latency_cycles`) | 2,025 and 11 cycles | 2,025, 10 | 2,025, 10 |
| Static IR drop | 3% per rail | 0.47% | 0.44% |
| SLVT share, utilization of the scan-inserted netlist (project's checks) | 32%, 52% | 7.4%, 49.9% | 5.9%, 50.7% |
| Placed cells, routed utilization | limit 92,000; `ph-lp` goals 55,500 and 55.5% | 53,387, 54.0% | 54,993, 54.8% |
| Spares | every placed cell within 20 um of a cluster | 67 clusters, 2,144 spares | 59 clusters, 1,888 spares |
| Macro placement against `base`, clock pins through their gates | unchanged, all 25 | 13 of 13 unchanged, 25 of 25 | 13 of 13 unchanged, 25 of 25 |
| Testbench, coverage, mutants | all runs, 90%, 85% and 70% | 12 of 12; 99.3%, 99.5%; 93.3% and 85% | 12 of 12; 99.3%, 99.5%; 93.3% and 90% |
| Wrong gating designs (`make check-gating-bad`) | both fail | both fail | both fail |
| Scan chains in shift simulation, four-state reset | all 16 shift, none unknown | 16 of 16, none | 16 of 16, none |
| Equivalence, crossings, LVS, gate-level simulation, views rebuilt | pass | pass | pass |


The repair revisions are new layouts of the 1.0 outline like the power revisions, with the mends of release 2.2 and the spare clusters of ECO 2.

| Target | Limit | `base-fix` | `ph-fix` |
|---|---|---|---|
| Sign-off verdict (run) | SIGNOFF PASS | SIGNOFF PASS, 30 checks (signoff-base-fix-held); `--release`: SIGNOFF PASS, 31 checks (release-base-fix-held) | SIGNOFF PASS, 30 checks (signoff-ph-fix-held); `--release`: SIGNOFF PASS, 31 checks (release-ph-fix-held) |
| Power at the workload, 3 mW per SRAM included | at most 70 mW (release 2.0: 57.92 and 58.35 mW) | 57.21 mW | 57.90 mW |
| SRAMs' own power, clock tree, flops, combinational cells | (recorded) | 5.21, 3.30, 4.98, 4.72 mW | 5.22, 3.37, 5.11, 5.19 mW |
| Setup, `clk_core` 943 ps with 5% OCV, SS (TT, FF) | slack at least 0 | +28.6 ps (+208.0, +261.6) | +25.7 ps (+217.1, +262.4) |
| Hold, SS (TT, FF) | slack at least 0 | +19.0 ps (+14.3, +9.3) | +21.3 ps (+15.0, +7.3) |
| Shift mode, 100 MHz, setup at SS and hold at FF | slack at least 0 | +532 ps, +9.3 ps | +523 ps, +7.3 ps |
| SRAM clock lead over their launching registers, SS (FF) | (recorded; release 2.0: 29.7 to 58.9 ps at SS) | 29.9 to 80.9 ps (14.6 to 42.5 ps) | 24.9 to 55.8 ps (14.6 to 35.1 ps) |
| Port registers around their mean clock arrival, SS (sign-off's clock check) | 5% of the period (47.15 ps) | 27.8 ps | 30.3 ps |
| Throughput and latency (`frame_cycles`, `latency_cycles`) | 2,025 and 11 cycles | 2,025, 10 | 2,025, 10 |
| Static IR drop | 3% per rail | 0.44% | 0.60% |
| SLVT share, utilization of the scan-inserted netlist (project's checks) | 32%, 52% | 11.7%, 49.9% | 11.9%, 50.9% |
| Placed cells, routed utilization | limit 92,000; `ph` goals 55,500 and 55.5% | 52,320, 53.6% | 54,743, 54.7% |
| Spares | every placed cell within 20 um of a cluster | 53 clusters, 1,696 spares | 60 clusters, 1,920 spares |
| Macro placement against `base`, clock pins through their gates | unchanged, all 25 | 13 of 13 unchanged, 25 of 25 | 13 of 13 unchanged, 25 of 25 |
| Testbench, coverage, mutants | all runs, 90%, 85% and 70% | 12 of 12 with the six repair cases; 99.3%, 99.5%; 93.3% and 85% | 12 of 12 with the six repair cases; 99.3%, 99.5%; 93.3% and 90% |
| Each repair taken out (`make check-fix-bad`) | its run fails | all five fail | all five fail |
| Scan chains in shift simulation, four-state reset | all 16 shift, none unknown | 16 of 16, none | 16 of 16, none |
| Equivalence, crossings, LVS, DRC, frozen outline, views rebuilt | pass | pass | pass |

![base-fix, the routed layout shown as placement density with the macros (drawn from a development build whose views, DEF and GDS equal those of run signoff-base-fix-held)](doc/base-fix.png)

The speed grade runs the function of the power revisions at a core clock of 833 ps with the grade's locked limits (outside delays at the ports as at 943 ps), in fresh layouts of the 1.0 outline with the macros at their places and the spare clusters of ECO 2. Its analysis, by timing class, is in the specification (section Speed grade) and its run record in `runs/signoff-grade.rst`.

| Target | Limit | `base-fast` | `ph-fast` |
|---|---|---|---|
| Sign-off verdict (run) | SIGNOFF PASS | SIGNOFF OPEN (signoff-base-fast-2): 25 checks passed; the switchover run open | SIGNOFF OPEN (signoff-ph-fast-2): 24 passed; size goals and the switchover run open |
| Setup, `clk_core` 833 ps with 5% OCV, SS (TT, FF) | slack at least 0 | +36.0 ps (+138.0, +174.5) | +3.6 ps (+98.4, +145.5) |
| Hold, SS (TT, FF) | slack at least 0 | +5.1 ps (+8.1, +2.0) | +24.7 ps (+15.6, +9.4) |
| Shift mode, setup at SS and hold at FF | slack at least 0 | +435.6 ps, +2.0 ps | +438.0 ps, +9.4 ps |
| Timing classes of release 2.0 at 833 ps (trial) | none failing | 805 endpoints, -94.6 ps, total -30.4 ns in `base-lp`; all closed | 1,275, -92.5 ps, -44.3 ns in `ph-lp`; all closed after a repair on the routed layout |
| Port registers around their mean clock arrival | 5% of the period (41.65 ps) | 25.0 ps | 27.4 ps |
| Power at the workload at 833 ps | at most 70 mW (release 2.0 at 943 ps: 57.92 and 58.35 mW) | 59.39 mW | 60.93 mW |
| Throughput and latency | 2,025 and 11 cycles | 2,025, 10 | 2,025, 10 |
| Static IR drop | 3% per rail | 0.94% | 0.47% |
| SLVT share (project's check) | at most 32% | 17.9% (release 2.0: 7.4%) | 14.3% (5.9%) |
| Placed cells, utilization by sign-off's count | `ph`: goals 55,500 and 55.5% | 54,101, 54.5% (53,387, 54.0%) | 56,999, 55.9% (54,993, 54.8%), over the goals |
| Utilization of the scan-inserted netlist (project's check) | 52% | 50.3% | 51.5%; the floorplan check reads 52.0% and fails |
| Mean clock arrival at the port registers, SS | (recorded) | 235 ps | 331 ps |
| SRAM clock leads | each pin within 5 ps of the lead chosen from its paths | chosen per pin at the clock tree, trimmed after routing: 25 of 25 within -2.0 to +1.7 ps; 7 pins chosen by reach | chosen per pin on the routed layout and trimmed: 25 of 25 within -0.5 to +0.4 ps; 6 pins chosen by reach |
| Spares | every cell within 20 um of a cluster | 81 clusters, 2,025 spares | 55 clusters, 1,375 spares |
| Testbench | all runs at 833 ps | 11 of 12; `switchover` fails on its own edge test at 833 ps; stand-in passes | the same |
| Coverage and mutants | 90%, 85% and 70% | not measured: sign-off needs every run to pass | not measured |
| Macro placement, gated clocks, wrong gating designs | unchanged, all 25, both fail | 13 of 13, 25 of 25, both fail | 13 of 13, 25 of 25, both fail |
| Equivalence, crossings, LVS, DRC, frozen outline, views rebuilt | pass | pass | pass |

![base-fast with its 9,658 SLVT cells highlighted (layout of run signoff-base-fast-2)](doc/base-fast_slvt.png)

![base-lp with its 25 SRAM clock gates and their buffers highlighted beside the macros' clock pins](doc/lp.png)

![the ten spares of ECO 3 in base-eco3 (highlighted) and their new wires](doc/eco3.png)

On the same builds, `signoff run ... --release` gave SIGNOFF PASS for every revision, with the figures compared to the record (`doc/release.rst`).

![the 37 gates of ECO 1 in base-eco1, highlighted among the cells around them](doc/eco1.png)

## Status

Closed: the specification, interface description and design review; the full RTL at `PARITY_WIDTH` 360, frozen at RTL freeze and changed after review only to write QPSK in the standard's bit order and to leave no unknown value in the equivalence reference (last RTL change in commit `eafdedf`); the phase-hopping revision as a patch in `eco/`; ECO 1 as a patch in `eco/` for the RTL and testbench and a scripted stage on the routed databases of both revisions (`flow/eco1.tcl`), with its own sign-off configurations, frozen checks and goals; the reference model and the self-checking testbench of all four revisions; constraints for `func` and `shift`; synthesis, floorplan, power grid, scan, placement, clock tree, routing and GDS of both 1.0 revisions in one outline, which a clean build reproduces to the released checksums; the whole sign-off of all four revisions and the project's own checks; the hand-off views of all four, with the LEF, Liberty, mode constraints and checksum lists kept in `views/`. Spare cells (ECO 2) in `base-eco2` and `ph-eco2`, and ECO 3 made in metal alone from those spares in `base-eco3` and `ph-eco3` (`flow/eco3.tcl`), each signed off from clean clones. The power revisions `base-lp` and `ph-lp` (release 2.0), a patch on ECO 3 in `eco/` that gates each SRAM port's clock, each laid out afresh in the 1.0 outline with its spare clusters and signed off from a clean clone at 57.92 mW and 58.35 mW against the goal of 70 mW, with the power analysis in the specification (section Power) and the generated power tables. The speed grade `base-fast` and `ph-fast` (release 3.0): the period chosen once for each revision and taken by synthesis, layout, views, reports, testbench and `design.json`; the trial of release 2.0 at 833 ps by timing class and the closure of every class; SRAM clock leads chosen per pin, at the clock tree in `base-fast` and on the routed layout in `ph-fast`, and trimmed to within 5 ps of that choice by a stage on the routed layout of both; a repair stage on the routed layout of `ph-fast`; views and the release note. The repair revisions `base-fix` and `ph-fix` (release 2.2): five mends at the core reset, the credit count, the ring handshake, the core reset as the ring node sees it and the time-interleaver addresses as a patch in `eco/`, testbench cases that fail on the release that each mend repairs and on the RTL with that mend taken out, fresh layouts in the 1.0 outline, signed off from clean clones. The layout stages of the ECO 1, 2 and 3 revisions (`flow/eco1.tcl`, `flow/eco3.tcl`, `flow/eco_paths.tcl`, `scripts/masks.mk` and their checks) have left the build and CI and stay in the tree; they run at commit `6427563`. The open-item list is the testbench's `tb/pending`, which holds the locked line and the grade's open items below.

Open:

* The NGH profile. Its 16K LDPC tables (EN 303 105, DVB Document A160 annex E) could not be read here: a stored copy of A160 was found, but only its title page and contents. The RTL holds only the T2-Lite codes and rejects NGH frames. The specification (section NGH profile) says what adding the codes would change.
* QPSK takes parity interleaving only for the T2-Lite rates 1/3 and 2/5, as the T2-Lite annex of EN 302 755 gives it. The searches reached only the document's contents, which confirm that the standard's bit interleaver leaves QPSK out, and not the annex's text, so that rule stands as read from the annex without a retrieved copy.
* The table check holds the check-irregular rate 1/2 and 3/4 tables to the per-row counts typed in their headers, which catches typing errors but is not an independent check.
* `PARITY_WIDTH` 180 no longer builds, because the QPSK transposition needs the full-width rotator.
* The cell link's free-running registers (`cl_valid`, `cl_up` and the credit input) sit behind no clock gate. Sign-off's port window passes (17.6 ps and 12.5 ps of 47.15).
* Mutants survive that no port stimulus reaches (six in `base`, five in `ph`); `doc/verification.rst` gives each one's reason and the testbench's known gaps.
* Hold at the fast corner is small in `ph` (+5.9 ps on a baseband capture register). Paths into and out of the SRAMs rest on their typical views at every corner.
* ECO 1: a read of `DROPPED` cut after its byte 3 restarts the count and loses its value, as the interface description states. The byte-4 give-up is placed to one ring cycle and fails on designs one cycle early or late. Three mutants of the changed RTL planted by hand survive as unreachable from the ports; the second draw's survivors each have a test or a reason (`doc/verification.rst`). The release 1.1 commit's runs catch 17 of 20 control mutants (85%) in both ECO 1 revisions; in `base-eco1` sign-off set one mutant aside and redrew it, which the run at `bc31b07` (80%) had counted as a survivor.
* ECO 2: spares are 3.5% and 3.9% of cells, above the expected 1%; the trial of ECO 1 finds spares for 21 and 34 of 37 gates; two own checks were fixed after the clean builds and passed on equal development builds (`doc/release.rst`).
* ECO 3: the flag's flop is the block's tightest hold path at FF, on its scan path: +7.4 ps into it in `base-eco3` and +5.0 ps out of it in `ph-eco3` (ECO 2: +9.9 and +6.5 ps elsewhere). Bit 16's OR is built from three spares, because the nearest `AO22x1` lay 28 um from the old data's driver. Most spare kinds leave some cell more than 20 um from their nearest spare, up to 34 um in `base-eco3` after the change (specification, section ECO 3). The reference netlists of ECO 3 are synthesized with the operator choices of their root revision, and `ph-eco3`'s proof takes about half of sign-off's default time-out, which its configuration doubles (`tools/README.rst`). Rows of the ECO 2 columns above that its run record does not give are marked as not recorded.
* Release 2.0: the SRAM clock lead is held more loosely than in release 1.3 (up to 57 ps at SS against 44), and the worst hold into a macro at FF is +10.9 ps in `base-lp` against +14.3 ps in `base-eco3`. `ph-lp`'s size goals are those of `ph` raised by the spares and the ECO logic (55,500 cells and 55.5%, against 52,500 and 54%). A gate held open changes no function, so the testbench cannot see it; the power goal and the table of each macro's power beside its duty catch it. Flops on the free-running tree (3.4 mW), the cell link's free-running registers and the clock tree were not gated further (specification, section Power). The testbench's C++ is now compiled without optimization: a build through make takes about 1.5 minutes instead of 17, and the runs take about four times as long.
* Control mutants in the `base` revisions: sign-off sets mutant 98 (`bicm_mapper.sv:68`, `coef_valid` stuck at 1) aside in some runs and counts it as a survivor in others, so the recorded runs give 80% to 85% for the same RTL and testbench (`doc/verification.rst`).
* Speed grade, testbench: the `switchover` run of the fixed testbench fails at 833 ps on its own edge test, because it times a ring write in core cycles that fit only 943 ps, so sign-off's bench, coverage, mutants and the gate-level switchover runs are open in both grade revisions, and coverage and mutants were not measured at 833 ps. The limits ask for the testbench to run unchanged at 833 ps, which this run cannot do. `make bench-switchover-grade` stands in (verification, section Speed grade).
* Speed grade, SRAM clock leads: every pin is within 5 ps of its choice after routing, but seven pins of `base-fast` and six of `ph-fast` are chosen by reach, below the windows that their paths give: the parity read ports would need 73 to 103 ps of lead for 100 ps of setup slack on their reads and reach 27.5 to 42.3 ps (`base-fast`) and 42.0 to 70.7 ps (`ph-fast`), and parity macro 0's write port in `base-fast` reaches 27.1 ps of the 45 ps that its hold floor wants, because gates stay off the first level of the tree and the trim after routing leaves gates and tree nets alone. The reads meet timing with that. A reach pin is held by the lead check to the lead that the trim gave it.
* Speed grade, size: `ph-fast` has 56,999 placed cells and 55.9% utilization against the drop's goals of 55,500 and 55.5% set at 943 ps, and the floorplan check reads 52.0% against 52% (both on `tb/pending`). It needs a repair on its routed layout to meet 833 ps (7.6 ps short without it), and its setup slack is +3.6 ps. Hold at FF in `base-fast` is +2.0 ps.
* Release 2.2: the short-reset cases rest on a pulse sampled at one edge at 943 ps, and the `COMMIT` case on distances chosen at that period (`doc/verification.rst`, Known gaps and misses). The ring node now sees every core reset for at least one ring cycle, so an access whose byte 1 arrives just after a core reset of a single cycle is refused. The SRAM clock leads spread wider than in release 2.0 (29.9 to 80.9 ps at SS in `base-fix`), with every path meeting timing. The spare stage lets clusters added for far cells sit under more taken M2 tracks in `base-fix` only. `ph-fix` synthesizes four draws and keeps the best by synthesis's own estimate, because a single draw put it 306 placed cells over its size goal of 55,500; it now lies 757 cells under.
* The speed grade carries the five faults that release 2.2 repairs; `base-fast` and `ph-fast` were not rebuilt with the repairs.
* The netlists, DEF, GDS and SPEF of the hand-off are built by `make views` and named with their checksums in `doc/release.rst`, but are not committed, because committed netlists, GDS and SPEF are outside the project's scope. Sign-off therefore compares only the LEF, Liberty and constraint views with a fresh build.
* The DRC deck ran on sign-off's default sample of 49 of the die's 242 windows.
* The scan-inserted base netlist fills 50.0% of the core, not the 48% that fixed the outline at RTL freeze, because the QPSK change added about 1,900 cells in the frozen outline. The project's utilization check reads that netlist's first placement, where the specification states the figure, and passes under its limit of 52%. The drop adds only 2.6% of cells, against the planned 8%, so `ph` reaches 50.8% rather than 52%.

## Building and testing

You need the machine's `signoff` command, Verilator, make and Python 3, and the team's synthesis, place-and-route, simulation and equivalence tools. `tools/README.rst` names them with their versions and says which tool runs each step. Build outputs go to `build/`.

The test command, which CI runs:

    make ci

It checks the LDPC tables, the generated RTL and the reference model, runs sign-off's source checks (lock, design, bench, coverage, mutants) on `base` and `ph`, the testbench of the repair revisions and the lock and design checks of the power and grade revisions, with the model's self-tests of ECO 1 and ECO 3, takes the base design through global placement with its floorplan and placement checks, holds the RTL's equivalence reference free of unknown values, proves the placed netlist equal to the RTL and runs sign-off's early checks on the placed layout. The ECO 1, 2 and 3 revisions are no longer checked there. At commit `2acefa8` it passed in a clean clone with an empty HOME in 14 min 28 s, beside the project checks of the two make signoff runs of the repair revisions (run ci-2acefa8; the later commits change documents and run records only), and at `63f94d3` in 16 min 32 s beside two make signoff runs (run ci-63f94d3). The repair revisions' coverage, mutants, wrong designs and layout run in `make signoff`.

Other targets:

| Target | Does |
|---|---|
| `make synth` | synthesis to `build/bicm/synth/bicm.v` |
| `make place` | floorplan, power grid, scan, placement |
| `make checks` | the project's own checks (scan shift, four-state reset, SLVT share, utilization, port clock report) |
| `make -f scripts/bench.mk bench` | every testbench run in Verilator |
| `make rtl-ph`, `make bench-ph` | the patched sources of the phase-hopping revision, and every testbench run on them |
| `make rtl-base-fix`, `make bench-base-fix` (and any other patched revision) | the same for the other revisions |
| `make views REV=base` | hand-off views of a revision: LEF, Liberty at SS, TT and FF, netlists, DEF, GDS, SPEF and mode constraints, with a checksum list |
| `make signoff` | everything from a clean tree to GDS, then the whole sign-off and the own checks |
| `make signoff REV=ph` | the same for the phase-hopping revision, after the routed base layout that its frozen check starts from |
| `make spares REV=base-fix` | the spare report: clusters, reach of each kind, free spares left, the spares that a change used |
| `make check-overflow-bad REV=base-eco3` | the overflow run on two wrong flags, which it must fail |
| `make signoff REV=base-lp` (or `ph-lp`) | the 1.0 start layouts from a clean tree and their comparison with their release, the power revision as a fresh layout with its spares, views, the whole sign-off and the own checks, the gating checks among them |
| `make check-gated-clocks REV=base-lp`, `make check-gated-clocks-bad` | every macro clock pin of the routed layout through its own port's gate, and the check failing on the ungated `base` |
| `make sram-clock REV=base-lp` (any revision) | each macro clock's arrival, lead, gate and buffer delay, transition and path slack at SS and FF |
| `make check-gating-bad REV=base-lp` | the passthrough run on two wrong gating designs, which it must fail |
| `make duty DUTY_REV=base-lp` | the duty of every SRAM port in the workload run |
| `make picture-gates REV=base-lp` | the layout picture with the SRAM clock gates and buffers highlighted |
| `make check-release REV=base` | a build's views against the checksums of its release |
| `make signoff REV=base-fix` (or `ph-fix`) | the 1.0 start layouts and their comparison with their release, the repair revision as a fresh layout with its spares, views, the whole sign-off and the own checks, `check-fix-bad` among them |
| `make check-fix-bad REV=base-fix` | the resets, credits, ring, switchover and dropped runs on the repaired RTL and on five copies with one repair taken out each, which must fail |
| `make picture-routed REV=base-fix PICTURE=doc/base-fix.png` | the picture of the routed `base-fix` layout above |
| `make signoff REV=base-fast` (or `ph-fast`) | the 1.0 start layouts and their comparison with their release, the speed grade as a fresh layout at 833 ps, views, the grade's sign-off (`signoff/bicm-fast.toml`) and the own checks |
| `make timing-classes REV=base-fast` | failing endpoints at SS by unit and path kind (`ENDPOINTS_DB`, `ENDPOINTS_SLACK_MAX` for another layout or bound) |
| `make bench-switchover-grade REV=base-fast`, `make check-switchover-grade-bad` | the switchover stand-in at the grade's period, and the unchanged run failing |
| `make check-leads-bad REV=base-fast` | the SRAM lead check failing on a chosen lead moved by 30 ps |
| `make picture-slvt REV=base-fast` | the layout picture with the SLVT cells highlighted |

## Documents

* `doc/specification.rst`: function, structure, sizes, floorplan and clocking.
* `doc/interface.rst`: ports, ring packets, registers, resets and shared resources.
* `doc/integration.rst`: pins, clocks and resets, timing at the top, power, scan, the hand-off views and what differs between the revisions.
* `doc/design_review.rst`: the review cases and what covers them.
* `doc/verification.rst`: the testbench, its runs, the mutant survivors and the known gaps.
* `doc/checks.rst`: the project's own checks.
* `doc/power_tables.rst`: sign-off's workload power by part, unit and macro with each port's duty, generated by `scripts/power_table.py`.
* `doc/release.rst`: the release note, with the hand-off files and their checksums.
* `runs/`: the run table and the records of decisive runs.
