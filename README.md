# bicm

`bicm` is the two-antenna BICM encoder of a broadcast head-end exciter for T2-Lite and NGH. It takes baseband frames of up to 128 channels from a 64-bit AXI4-Stream, encodes them with the 16,200-bit BCH and LDPC codes, interleaves the bits, maps them to rotated QPSK to 256QAM cells with the cyclic Q delay, precodes each cell pair across the two antennas (eSM), and sends one precoded pair per cycle on a credit-based cell link with its time-interleaver address. A 257-bit DRAM pass-through crosses the block in two register stages, and an 8-bit register ring on its own clock configures it. The block is one flat level in ASAP7 at 943 ps, with 13 SRAM macros.

![placed layout](doc/layout.png)

## Targets and results

Figures come from the runs named in `runs/`, on the commit given. Sign-off is the machine's `signoff` command; only its SIGNOFF PASS counts as signed off.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, 16QAM back to back (`frame_cycles`) | at most 2,025 cycles | 2,025 | testbench `workload`, `8440cf9` |
| Read-to-output latency (`latency_cycles`) | at most 11 cycles | 10 | testbench `workload`, `8440cf9` |
| Testbench runs on the RTL | all pass | 8 of 8 | sign-off `bench`, `8440cf9` |
| Line and branch coverage | 90% | passed | sign-off `coverage`, `8440cf9` |
| Mutants caught | 26 of 30 and 14 of 20 | passed, 6 survivors | sign-off `mutants`, `8440cf9` |
| Setup at the slow corner, placed | WNS at least -47 ps (5%) | -16.3 ps | first placement, `5eb92ee` |
| SLVT share | at most 32% | 4.4% (placed) | own check, `5e2d92d` |
| Utilization | 48% at freeze | 48.8% (placed) | own check, `5e2d92d` |
| Synthesized cells, `PARITY_WIDTH` 360 | about 46,000 placed | 40,039 synthesized, 49,344 placed before gating | runs s1 to s4 |
| Static IR drop | 3% per rail | not run yet | |

## Status

Closed:

* The specification, interface description and design review, with every case of the plan's review and of the specification's own review.
* The full RTL at `PARITY_WIDTH` 360, the reference model and the self-checking testbench (eight runs, all passing), coverage and mutants.
* Constraints for `func` and `shift`, synthesis, floorplan, power grid, scan swap and stitch, and placement, with the CI checks on the placed design and equivalence of its netlist with the RTL.

Open:

* The NGH profile. Its 16K LDPC tables (EN 303 105) could not be obtained here, so the RTL holds only the T2-Lite codes and rejects NGH frames as unknown codes.
* QPSK is interleaved in 8 columns like the other modulations, so its bit order differs from EN 302 755, which leaves QPSK without a column twist.
* Clock tree, routing, GDS and the whole sign-off run are in progress, and every miss stands in `signoff/pending`.
* The phase-hopping revision `ph`.

The RTL is not frozen yet.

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
