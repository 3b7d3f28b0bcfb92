Sign-off run ph-eco2: spare cells on the routed ph-eco1 layout
=============================================================

``make signoff REV=ph-eco2 THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean clone of commit ``33438c2`` with the locked limits reachable (run signoff-ph-eco2), beside the ``base-eco2`` run, in 48 minutes. ``signoff run ... --release`` then ran on the same build (run release-ph-eco2)::

  check-release: the ph build equals its release in all 13 files
  check-release: the ph-eco1 build equals its release in all 13 files
  SIGNOFF PASS bicm-ph-eco2: 30 passed; not applicable: antenna, levels, faults, record
  PASS  frozen       8 of 8 items passed
          note: clock_tree: frozen.except allows 128 changes
          note: logic: frozen.except allows 64 changes
  PASS  goals        9 of 9 items passed
  check_floorplan: all checks pass
  scan_chains: FAIL 8868 of 8932 scan flops are on chains
  check-byte4-bad: the dropped run fails on a give-up at byte 3 and at byte 5, as it must
  check-wait-reset-bad: the dropped run fails on a waiting read kept through a core reset, as it must
  spares: PASS every placed standard cell is within 20 um of a cluster
  check-spares-bad: the check passed a layout with a cluster missing
  (--release) SIGNOFF PASS bicm-ph-eco2: 31 passed; not applicable: antenna, levels, faults

The views equal the committed ones. The spare stage took four attempts, as in the development builds.

Two own checks failed in that build. The scan check counted the 64 spare flops among the chain flops, as in ``base-eco2``. And the bad layout of the reach check took out the cluster nearest the core's middle, which in ``ph-eco2`` left every cell within 19.80 um of another cluster, so the check rightly passed that layout and the demonstration failed. Commit ``a4f267e`` counts spare flops apart and takes out the cluster whose loss leaves a cell furthest from the others. The own checks then ran at ``a4f267e`` on the development build of the same layout (run checks-eco2): all 16 chains shift with 64 spare flops apart, no control output is unknown after reset, 10.6% of cells are SLVT, utilization reads ``ph``'s first placement at 50.8%, and without ``spare_c26`` a cell lies 31.21 um from a cluster and the check fails.

Figures
-------

.. list-table:: ``ph-eco1`` (run signoff-ph-eco1) and ``ph-eco2``
   :header-rows: 1

   * - Figure
     - ``ph-eco1``
     - ``ph-eco2``
   * - Clusters, spare cells (with ties), nets added
     - 
     - 64 clusters, 2,048 cells (1,600 spares, 448 ties), 448 tie nets
   * - Frozen check
     - 37 cells added, 89 nets rerouted
     - 2,048 cells added, 0 moved, removed or resized, 448 nets rerouted (the tie nets); goals 2,048 and 448
   * - Setup slack, func, SS / TT / FF
     - +19.3 / +215.8 / +265.7 ps
     - +19.2 / +215.8 / +265.7 ps
   * - Hold slack, func, SS / TT / FF
     - +18.3 / +12.0 / +6.6 ps
     - +19.6 / +12.0 / +6.5 ps
   * - Placed cells, cell area
     - 52,393, 7,882.1 um2
     - 54,441, 8,101.4 um2
   * - Utilization, sign-off's, routed
     - 53.7%
     - 54.7%
   * - SLVT share (project's check)
     - 11.0%
     - 10.6%
   * - Leakage, power at the workload
     - leakage not taken from that run, 126.85 mW
     - 1.743 mW, 126.85 mW
   * - Coverage, lines / branches; mutants all / control
     - 98.5% / 98.9%; 93.3% / 85%
     - 99.3% / 99.5%; 93.3% / 85%

The spares add 219.3 um2 of cells. Power at the workload is unchanged to 0.01 mW. The leakage of ``ph-eco1`` was not taken from its run, so the spares' leakage in ``ph`` is known only by the ``base`` figure, under 0.001 mW for 1,792 cells. Slack moves by at most 1.3 ps, from extraction of the tie nets and their coupling.

Spare report and trial
----------------------

Every one of the 54,441 placed standard cells lies within 19.80 um of a cluster's centre. The trial finds a spare of its kind within 20 um for 34 of ECO 1's 37 gates, and misses 3 ``AND2x2``.
