Sign-off run base-eco3: ECO 3 in metal on the routed base-eco2 layout
=====================================================================

``make signoff REV=base-eco3 THREADS=7 SIGNOFF_ARGS=--record`` ran in a clean clone of commit ``3404153`` with the locked limits reachable (run signoff-base-eco3), beside the run of the other revision and a CI run. It built ``base`` from synthesis, ran ECO 1, the spare stage and the ECO 3 stage (``flow/eco3.tcl``), wrote the views, and ran the whole sign-off and the project's checks. ``signoff run ... --release`` then ran on the same build (run release-base-eco3)::

  check-release: the base build equals its release in all 13 files
  check-release: the base-eco2 build equals its release in all 13 files
  eco3: 10 gates from cluster c31
  eco3: 10 spares taken, 23 inputs lifted off 7 tie nets
  eco3: 31 nets touched: 10 new, 7 tie nets, 22 nets with a new load, 3 pins moved
  PASS  frozen       8 of 8 items passed
  PASS  equiv        6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  SIGNOFF PASS bicm-base-eco3: 30 passed; not applicable: antenna, levels, faults, record
  check-scan: all 16 chains shift
  scan_chains: chain 11 holds spare_c31_sdfhx1_0 ... joined by the change in metal
  vt_share: PASS, utilization: PASS, XSTATE PASS (RTL and netlist)
  spares: PASS every placed standard cell is within 20 um of a cluster
  check-spares-bad: the reach check fails on a layout with a cluster taken out, as it must
  check-spares-used-bad: the check finds the used spares and fails on the open input and the shorted tie net, as it must
  check-scan-joined-bad: the trace fails on a spare flop on a chain that the change did not name, as it must
  masks: PASS only metal and via layers differ
  check-masks-bad: the comparison fails on a cell shifted by one site, as it must
  bench-overflow-real: overflow run on base-eco3 (passed; the two wrong designs were still building when this record was written)
  (--release) SIGNOFF PASS bicm-base-eco3: 31 passed; not applicable: antenna, levels, faults

The project's checks ran in the same make run up to the wrong ring nodes of ECO 1 (``check-byte4-bad`` and ``check-wait-reset-bad``). Each wrong design there needs a testbench build of about 25 minutes through make, so that tail was stopped after its first build, and the rest ran as separate make calls in the same clone: the spare report, its two bad inputs, the joined-flop trace, the mask comparison and its bad input in the clone's build, and ``make -j2 check-overflow-bad`` in a build folder of its own. The wrong ring nodes passed on development builds of both ECO 3 revisions (run notes of the verification document) and were not repeated here. ``make check-release REV=base-eco1`` ran on the same clone and found all 13 files equal to release 1.1.

The views equal those committed from a development build of the same stage, so two builds gave the same files, GDS included.

The change
----------

All ten gates come from cluster ``c31``. The flag's flop takes ``clknet_leaf_189_clk_core``, a free-running leaf of ``clk_core``, and joins scan chain 11 in front of ``u_cfg.active_coef[1][0][14]``. Its clock arrives at 293.3 ps against 282.5 to 283.0 ps at SS, 156.8 ps against 148.7 to 149.3 ps at FF (the count's 16 registers). The stage's report, ``6_0_eco.rpt`` of the revision, lists each gate with its spare, its reach and its wire::

  gate         spare                        cell                   reach (um)  wire (um)  pin:distance to the nearest cell on its net (um)
  saturated_n  spare_c31_or2x2_1            OR2x2_ASAP7_75t_R           18.95       8.06  A:13.5 B:19.0 Y:7.9
  flag_keep    spare_c31_nand2x1_0          NAND2x1_ASAP7_75t_R          0.00       6.75  A:4.8 B:7.9 Y:6.8
  flag_next    spare_c31_and3x1_1           AND3x1_ASAP7_75t_R          11.56      10.28  A:9.3 B:11.6 C:6.8 Y:9.9
  flag         spare_c31_sdfhx1_0           SDFHx1_ASAP7_75t_R          14.26      16.33  CLK:3.6 D:9.9 QN:1.6 SE:1.6 SI:14.3
  flag_out     spare_c31_invx1_1            INVx1_ASAP7_75t_R            0.00       1.48  A:4.8 Y:1.8
  flag_read    spare_c31_and4x1_1           AND4x1_ASAP7_75t_R           8.45       1.53  A:6.6 B:8.0 C:7.3 D:8.5 Y:1.5
  flag_data    spare_c31_and2x2_0           AND2x2_ASAP7_75t_R           0.00       3.65  A:1.5 B:1.8 Y:3.9
  rdata_16_n   spare_c31_nor2x1_0           NOR2x1_ASAP7_75t_R          12.99       0.49  A:13.0 B:3.9 Y:0.7
  rdata_16     spare_c31_invx1_0            INVx1_ASAP7_75t_R           11.12      11.27  A:0.7 Y:11.1
  rdata_5      spare_c31_or2x2_0            OR2x2_ASAP7_75t_R           14.09      12.59  A:10.9 B:14.1 Y:13.0

A reach of 0 marks a gate that joins only other gates of the change. The wire is the routed length of the gate's output net.

The frozen check found ports, pins, pin order, outline, placement, base layers and clock tree unchanged, with the flag's flop the one listed exception, 0 cells added, removed, moved or resized, and 31 nets rerouted, the nets that the change touches. The changed masks (``runs/masks-base-eco3.rpt``) are M2 to M5 and V1 to V4, and every other layer equals release 1.2.

Figures
-------

.. list-table:: ``base-eco2`` (run signoff-base-eco2) and ``base-eco3``
   :header-rows: 1

   * - Figure
     - ``base-eco2``
     - ``base-eco3``
   * - Setup slack, func, SS / TT / FF
     - +32.2 / +194.9 / +251.2 ps
     - +32.2 / +194.7 / +250.9 ps
   * - Hold slack, func, SS / TT / FF
     - +16.3 / +12.3 / +9.9 ps
     - +16.3 / +12.3 / +7.4 ps
   * - Flag's flop, setup at SS / hold at FF into its scan input (``make eco-paths``)
     -
     - +832.6 / +7.3 ps
   * - Scan chain 11
     - 570 flops
     - 571 flops, one inversion more
   * - Power at the workload
     - 125.69 mW (leakage 1.740 mW)
     - 125.69 mW (leakage 1.740 mW)
   * - Coverage, lines / branches; mutants all / control
     - 99.3% / 99.5%; 93.3% / 85%
     - 99.3% / 99.5%; 93.3% / 80%

Setup is unchanged, because every changed path keeps at least 84 ps of slack at SS. The worst hold path at FF is now the scan path from ``u_ti_addr.started[58]`` into the flag's scan input, +7.4 ps (ECO 2: +9.9 ps on another path). It is positive and is listed as an open item. The flag adds no measurable power. The control-mutant draw of this revision differs from ECO 2's, because ``bicm_cfg.sv`` changed: its survivors are 91 (``bicm_cfg.sv:101``), 97 (``bicm_bil_issue.sv:197``), 98 (``bicm_mapper.sv:68``) and 108 (``bicm_precoder.sv:50``). The verification document gives the reasons of the survivors.
