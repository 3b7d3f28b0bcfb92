Sign-off run ph-eco3: ECO 3 in metal on the routed ph-eco2 layout
=================================================================

``make signoff REV=ph-eco3 THREADS=7 SIGNOFF_ARGS=--record`` ran in a clean clone of commit ``3404153`` with the locked limits reachable (run signoff-ph-eco3), beside the run of the other revision and a CI run. It built ``ph`` from synthesis, ran ECO 1, the spare stage and the ECO 3 stage (``flow/eco3.tcl``), wrote the views, and ran the whole sign-off and the project's checks. ``signoff run ... --release`` then ran on the same build (run release-ph-eco3)::

  check-release: the ph build equals its release in all 13 files
  check-release: the ph-eco2 build equals its release in all 13 files
  eco3: 10 gates from cluster c57
  eco3: 10 spares taken, 23 inputs lifted off 7 tie nets
  eco3: 31 nets touched: 10 new, 7 tie nets, 22 nets with a new load, 3 pins moved
  PASS  frozen       8 of 8 items passed
  PASS  equiv        6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  SIGNOFF PASS bicm-ph-eco3: 30 passed; not applicable: antenna, levels, faults, record
  check-scan: all 16 chains shift
  scan_chains: chain 11 holds spare_c57_sdfhx1_0 ... joined by the change in metal
  vt_share: PASS, utilization: PASS, XSTATE PASS (RTL and netlist)
  spares: PASS every placed standard cell is within 20 um of a cluster
  check-spares-bad: the reach check fails on a layout with a cluster taken out, as it must
  check-spares-used-bad: the check finds the used spares and fails on the open input and the shorted tie net, as it must
  check-scan-joined-bad: the trace fails on a spare flop on a chain that the change did not name, as it must
  masks: PASS only metal and via layers differ
  check-masks-bad: the comparison fails on a cell shifted by one site, as it must
  bench-overflow-real: overflow run on ph-eco3 (passed; the two wrong designs were still building when this record was written)
  (--release) SIGNOFF PASS bicm-ph-eco3: 31 passed; not applicable: antenna, levels, faults

The project's checks ran in the same make run up to the wrong ring nodes of ECO 1 (``check-byte4-bad`` and ``check-wait-reset-bad``). Each wrong design there needs a testbench build of about 25 minutes through make, so that tail was stopped after its first build, and the rest ran as separate make calls in the same clone: the spare report, its two bad inputs, the joined-flop trace, the mask comparison and its bad input in the clone's build, and ``make -j2 check-overflow-bad`` in a build folder of its own. The wrong ring nodes passed on development builds of both ECO 3 revisions (run notes of the verification document) and were not repeated here. ``make check-release REV=ph-eco1`` ran on the same clone and found all 13 files equal to release 1.1.

The views equal those committed from a development build of the same stage, so two builds gave the same files, GDS included.

The change
----------

All ten gates come from cluster ``c57``. The flag's flop takes ``clknet_leaf_219_clk_core``, a free-running leaf of ``clk_core``, and joins scan chain 11 in front of ``u_cfg.active_coef[3][1][9]``. Its clock arrives at 283.8 ps against 286.2 to 286.8 ps at SS, 151.5 ps against 157.8 to 158.4 ps at FF (the count's 16 registers). The stage's report, ``6_0_eco.rpt`` of the revision, lists each gate with its spare, its reach and its wire::

  gate         spare                        cell                   reach (um)  wire (um)  pin:distance to the nearest cell on its net (um)
  saturated_n  spare_c57_or2x2_0            OR2x2_ASAP7_75t_R           12.10      17.14  A:5.9 B:12.1 Y:17.2
  flag_keep    spare_c57_nand2x1_0          NAND2x1_ASAP7_75t_R          0.00       6.05  A:3.5 B:17.2 Y:5.9
  flag_next    spare_c57_and3x1_1           AND3x1_ASAP7_75t_R           8.45      10.77  A:8.5 B:4.8 C:5.9 Y:10.4
  flag         spare_c57_sdfhx1_0           SDFHx1_ASAP7_75t_R           4.48      15.52  CLK:4.5 D:10.4 QN:1.7 SE:1.7 SI:2.7
  flag_out     spare_c57_invx1_1            INVx1_ASAP7_75t_R            0.00       6.61  A:3.5 Y:6.6
  flag_read    spare_c57_and4x1_1           AND4x1_ASAP7_75t_R          13.20       4.32  A:3.0 B:3.0 C:6.6 D:13.2 Y:4.2
  flag_data    spare_c57_and2x2_1           AND2x2_ASAP7_75t_R           0.00       7.36  A:4.2 B:6.6 Y:7.7
  rdata_16_n   spare_c57_nor2x1_0           NOR2x1_ASAP7_75t_R          10.77       0.49  A:10.8 B:7.7 Y:0.7
  rdata_16     spare_c57_invx1_0            INVx1_ASAP7_75t_R            4.10       3.65  A:0.7 Y:4.1
  rdata_5      spare_c57_or2x2_1            OR2x2_ASAP7_75t_R           16.61      14.87  A:16.6 B:14.2 Y:15.4

A reach of 0 marks a gate that joins only other gates of the change. The wire is the routed length of the gate's output net.

The frozen check found ports, pins, pin order, outline, placement, base layers and clock tree unchanged, with the flag's flop the one listed exception, 0 cells added, removed, moved or resized, and 31 nets rerouted, the nets that the change touches. The changed masks (``runs/masks-ph-eco3.rpt``) are M2 to M6 and V1 to V5, and every other layer equals release 1.2.

Figures
-------

.. list-table:: ``ph-eco2`` (run signoff-ph-eco2) and ``ph-eco3``
   :header-rows: 1

   * - Figure
     - ``ph-eco2``
     - ``ph-eco3``
   * - Setup slack, func, SS / TT / FF
     - +19.2 / +215.8 / +265.7 ps
     - +19.2 / +216.4 / +266.2 ps
   * - Hold slack, func, SS / TT / FF
     - +19.6 / +12.0 / +6.5 ps
     - +18.8 / +12.5 / +5.0 ps
   * - Flag's flop, setup at SS / hold at FF into its scan input (``make eco-paths``)
     -
     - +823.6 / +15.2 ps
   * - Scan chain 11
     - 576 flops
     - 577 flops, one inversion more
   * - Power at the workload
     - 126.85 mW (leakage 1.743 mW)
     - 126.85 mW (leakage 1.744 mW)
   * - Coverage, lines / branches; mutants all / control
     - 99.3% / 99.5%; 93.3% / 85%
     - 99.3% / 99.5%; 93.3% / 90%

Setup is unchanged, because every changed path keeps at least 84 ps of slack at SS. The worst hold path at FF is now the flag's scan output into ``u_cfg.active_coef[3][1][9]``, +5.0 ps (ECO 2: +6.5 ps on another path). It is positive and is listed as an open item. The flag adds no measurable power. The control-mutant draw of this revision differs from ECO 2's, because ``bicm_cfg.sv`` changed: its survivors are 91 (``bicm_cfg.sv:101``) and 97 (``bicm_bil_issue.sv:197``), with 98 set aside by sign-off's rule and redrawn. The verification document gives the reasons of the survivors.
