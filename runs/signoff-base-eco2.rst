Sign-off run base-eco2: spare cells on the routed base-eco1 layout
=================================================================

``make signoff REV=base-eco2 THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean clone of commit ``33438c2`` with the locked limits reachable (run signoff-base-eco2). It built ``base`` from synthesis, ran ECO 1 (``flow/eco1.tcl``) and the spare stage (``flow/eco2.tcl``), wrote the views, and ran the whole sign-off and the project's checks, in 48 minutes on 8 threads beside the ``ph-eco2`` run. ``signoff run ... --release`` then ran on the same build (run release-base-eco2)::

  check-release: the base build equals its release in all 13 files
  check-release: the base-eco1 build equals its release in all 13 files
  SIGNOFF PASS bicm-base-eco2: 30 passed; not applicable: antenna, levels, faults, record
  PASS  frozen       8 of 8 items passed
          note: clock_tree: frozen.except allows 112 changes
          note: logic: frozen.except allows 56 changes
  PASS  goals        9 of 9 items passed
  check_floorplan: all checks pass
  scan_chains: FAIL 8783 of 8839 scan flops are on chains
  check-byte4-bad: the dropped run fails on a give-up at byte 3 and at byte 5, as it must
  check-wait-reset-bad: the dropped run fails on a waiting read kept through a core reset, as it must
  spares: PASS every placed standard cell is within 20 um of a cluster
  check-spares-bad: the reach check fails on a layout with a cluster taken out, as it must
  (--release) SIGNOFF PASS bicm-base-eco2: 31 passed; not applicable: antenna, levels, faults

The views equal the committed ones, which came from a development build, so two builds gave the same files. The spare stage took seven attempts, as in the development builds.

The project's scan check failed: it counted the 56 spare flops, which are tied off and belong on no chain, among the flops that must be on chains, and so the other own checks did not run in that build. Commit ``a4f267e`` counts spare flops apart (and fails if a chain holds one). That build was lost before the checks ran again, so the own checks ran at ``a4f267e`` on the development build of the same commit's layout (run checks-eco2), whose views equal the clean build's: all 16 chains shift with 56 spare flops apart, no control output is unknown after reset, 9.2% of cells are SLVT, and utilization reads ``base``'s first placement at 50.0%.

Figures
-------

.. list-table:: ``base-eco1`` (run signoff-base-eco1) and ``base-eco2``
   :header-rows: 1

   * - Figure
     - ``base-eco1``
     - ``base-eco2``
   * - Clusters, spare cells (with ties), nets added
     - 
     - 56 clusters, 1,792 cells (1,400 spares, 392 ties), 392 tie nets
   * - Frozen check
     - 37 cells added, 89 nets rerouted
     - 1,792 cells added, 0 moved, removed or resized, 392 nets rerouted (the tie nets); goals 1,792 and 392
   * - Setup slack, func, SS / TT / FF
     - +32.2 / +194.9 / +250.3 ps
     - +32.2 / +194.9 / +251.2 ps
   * - Hold slack, func, SS / TT / FF
     - +16.3 / +12.3 / +9.9 ps
     - +16.3 / +12.3 / +9.9 ps
   * - Placed cells, cell area
     - 50,961, 7,693.1 um2
     - 52,753, 7,885.0 um2
   * - Utilization, sign-off's, routed
     - 52.8%
     - 53.7%
   * - SLVT share (project's check)
     - 9.5%
     - 9.2%
   * - Leakage, power at the workload
     - 1.739 mW, 125.69 mW
     - 1.740 mW, 125.69 mW
   * - Coverage, lines / branches; mutants all / control
     - 98.9% / 99.2%; 93.3% / 80%
     - 99.3% / 99.5%; 93.3% / 85%

The spares add 191.9 um2 of cells and take sites of fill. Their inputs are tied low and nothing toggles, so they add leakage alone, which sign-off's power check gives as less than 0.001 mW; the power at the workload is unchanged to 0.01 mW. The project's utilization check reads ``base``'s first placement, as for every later revision, so it stays at 50.0%. The spares are RVT, so the SLVT share falls. Coverage and mutants rise with the testbench patch of ECO 1 that this revision carries (the verification document).

Spare report and trial
----------------------

Every one of the 52,753 placed standard cells lies within 19.73 um of a cluster's centre. Taking out the cluster whose loss leaves a cell furthest from the others (``spare_c24``) leaves a cell 34.67 um away, and the check then fails (run checks-eco2). The trial maps ECO 1's 37 gates onto the free spares: 21 find a spare of their kind within 20 um, and 9 ``AND2x2``, 3 ``AND4x1``, 2 ``AND3x1``, 1 ``AO22x1`` and 1 ``OR2x2`` do not, because ECO 1 put 16 gates of the count into one place that only one or two clusters reach. The specification gives the mix, the change it took after the first trial and the reason.
