# bicm

`bicm` is the two-antenna BICM encoder of a broadcast head-end exciter for T2-Lite and NGH. It takes baseband frames of up to 128 channels from a 64-bit AXI4-Stream, encodes them with the 16,200-bit BCH and LDPC codes, interleaves the bits, maps them to rotated QPSK to 256QAM cells with the cyclic Q delay, precodes each cell pair across the two antennas (eSM), and sends one precoded pair per cycle on a credit-based cell link with its time-interleaver address. A 257-bit DRAM pass-through crosses the block in two register stages, and an 8-bit register ring on its own clock configures it. The block is one flat level in ASAP7 at 943 ps, with 13 SRAM macros.

![placed layout](doc/layout.png)

## Targets and results

Figures come from the runs named in `runs/`. Sign-off is the machine's `signoff` command; only its SIGNOFF PASS counts as signed off. The sign-off figures are from run signoff-run1 (`make signoff` on a clean build of commit `ae65529`, the frozen RTL on the frozen outline).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk_core`, setup at SS with 5% OCV | 943 ps, slack at least 0 | +75 ps (TT +211, FF +259) | signoff-run1 |
| Hold at SS, TT and FF | slack at least 0 | +8.6 ps (FF) | signoff-run1 |
| Shift mode, 100 MHz | slack at least 0 | setup +474 ps, hold +8.6 ps | signoff-run1 |
| Port registers around their mean clock arrival | 30 ps | 21 ps | signoff-run1 |
| Throughput, 16QAM back to back (`frame_cycles`) | at most 2,025 cycles | 2,025 | signoff-run1, testbench `workload` |
| Read-to-output latency (`latency_cycles`) | at most 11 cycles | 10 | signoff-run1, testbench `workload` |
| Static IR drop, 3 mW per SRAM | 3% per rail | 1.38% (estimate: typical SRAM views) | signoff-run1 |
| SLVT share | at most 32% of cells | 4.4% (placed design) | own check, placed build of `5e2d92d` |
| Utilization of the scan-inserted netlist | 48% at freeze | 48.0% | outline derivation in the specification |
| Placed cells | about 46,000 (limit 92,000) | 49,974 | signoff-run1 |
| Router violations, DRC | none beyond a stock block's | 0 router violations; DRC fails on 3 grid rules | signoff-run1 |
| Testbench, coverage, mutants | all runs pass, 90%, 85% and 70% | 8 of 8; lines 97.9%, branches 98.6%; mutants 96.7%, control 75% | signoff-run1 |
| Equivalence, crossings, LVS, gate-level simulation | pass | pass | signoff-run1 |

## Status

The base revision is not signed off. The last whole sign-off (signoff-run1) passed 25 checks and failed drc, slack, clocks and record. slack and clocks failed only on pending rows left from an earlier build, which have since been removed. Open items, each listed in `signoff/pending`:

* DRC: the via stacks of the power grid leave landing pads on M5, M6 and M7 wider than the deck allows (M5.W.3, M6.W.2, M7.W.2, 3,052 markers in all).
* record: no whole run has been made with `--record` yet.

Closed: the specification, interface description and design review; the full RTL at `PARITY_WIDTH` 360, frozen at commit `25b45b6`; the reference model and the self-checking testbench; constraints for `func` and `shift`; synthesis, floorplan, power grid, scan, placement, clock tree, routing and GDS; timing, clocks, electrical rules, equivalence, crossings, LVS, power and IR drop in sign-off.

Also open:

* The NGH profile. Its 16K LDPC tables (EN 303 105) could not be obtained here, so the RTL holds only the T2-Lite codes and rejects NGH frames as unknown codes.
* QPSK is interleaved in 8 columns like the other modulations, so its bit order differs from EN 302 755, which leaves QPSK without a column twist.
* The project's own checks have run on the placed design only (all passed there); on the routed design they run in the next `make signoff`.
* The phase-hopping revision `ph`.

## Building and testing

You need the machine's `signoff` command, Verilator, make and Python 3, and the team's synthesis, place-and-route, simulation and equivalence tools. `tools/README.rst` names them with their versions and says which tool runs each step. Build outputs go to `build/`.

The test command, which CI runs:

    make ci

It checks the LDPC tables, the generated RTL and the reference model, runs sign-off's source checks (lock, design, bench, coverage, mutants), takes the design through global placement with its floorplan and placement checks, proves the placed netlist equal to the RTL and runs sign-off's early checks on the placed layout. It takes about 8 minutes on 4 threads.

Other targets:

| Target | Does |
|---|---|
| `make synth` | synthesis to `build/bicm/synth/bicm.v` |
| `make place` | floorplan, power grid, scan, placement |
| `make checks` | the project's own checks (scan shift, four-state reset, SLVT share, utilization, port clock report) |
| `make -f scripts/bench.mk bench` | every testbench run in Verilator |
| `make signoff` | everything from a clean tree to GDS, then the whole sign-off and the own checks |

## Documents

* `doc/specification.rst`: function, structure, sizes, floorplan and clocking.
* `doc/interface.rst`: ports, ring packets, registers, resets and shared resources.
* `doc/integration.rst`: views, pin order and timing at the top.
* `doc/design_review.rst`: the review cases and what covers them.
* `doc/verification.rst`: the testbench, its runs, the mutant survivors and the known gaps.
* `doc/checks.rst`: the project's own checks.
* `runs/`: the run table and the records of decisive runs.
