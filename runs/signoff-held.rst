Sign-off runs base-fix and ph-fix: the core reset held towards the ring node
============================================================================

``make signoff REV=base-fix THREADS=7 SIGNOFF_ARGS=--record`` and ``make signoff REV=ph-fix THREADS=6 SIGNOFF_ARGS=--record`` ran side by side in clean clones of commit ``18f8c19`` with the locked limits reachable (runs signoff-base-fix-held and signoff-ph-fix-held). Each built the 1.0 layouts that it starts from and compared them with their release, built the repair revision from synthesis with its spare stage, wrote the views, ran the whole sign-off and then the project's checks. ``signoff run signoff/bicm-fix.toml ... --release`` then ran on each build (runs release-base-fix-held and release-ph-fix-held). ``base-fix`` took 49 min 37 s and ``ph-fix`` 55 min 48 s::

  check-release: the base build equals its release in all 13 files
  SIGNOFF PASS bicm-base-fix: 30 passed; not applicable: antenna, levels, faults, record
  check_floorplan: all checks pass
  macros: all 13 macros keep their names, positions and orientations
  check-scan: all 16 chains shift
  check-xstate: no control output is unknown after reset
  vt_share: PASS 6146 of 52320 cells are SLVT (11.7%), limit 32%
  utilization: PASS 49.9%, limit 52%
  spares: PASS every placed standard cell is within 20 um of a cluster
  gated_clocks: all 25 clock pins of 13 macros pass their own port's clock gate
  check-gated-clocks-bad: the check fails on the ungated macro clocks of base, as it must
  check-gating-bad: the passthrough run fails on a late write gate of the frame store and on a parity read gate that the write enable opens, as it must
  sram_clock: 25 clock pins of 13 macros, ss corner, leads 29.9 to 80.9 ps
  sram_clock: 25 clock pins of 13 macros, ff corner, leads 14.6 to 42.5 ps
  check-fix-bad: the runs fail on each repair taken out, as they must
  (--release) SIGNOFF PASS bicm-base-fix: 31 passed; not applicable: antenna, levels, faults

``ph-fix``, with ``base`` and ``ph`` first::

  check-release: the base build equals its release in all 13 files
  check-release: the ph build equals its release in all 13 files
  SIGNOFF PASS bicm-ph-fix: 30 passed; not applicable: antenna, levels, faults, record
  check_floorplan: all checks pass
  macros: all 13 macros keep their names, positions and orientations
  check-scan: all 16 chains shift
  check-xstate: no control output is unknown after reset
  vt_share: PASS 6496 of 54743 cells are SLVT (11.9%), limit 32%
  utilization: PASS 50.9%, limit 52%
  spares: PASS every placed standard cell is within 20 um of a cluster
  gated_clocks: all 25 clock pins of 13 macros pass their own port's clock gate
  check-gated-clocks-bad: the check fails on the ungated macro clocks of base, as it must
  check-gating-bad: the passthrough run fails on a late write gate of the frame store and on a parity read gate that the write enable opens, as it must
  sram_clock: 25 clock pins of 13 macros, ss corner, leads 24.9 to 55.8 ps
  sram_clock: 25 clock pins of 13 macros, ff corner, leads 14.6 to 35.1 ps
  check-fix-bad: the runs fail on each repair taken out, as they must
  (--release) SIGNOFF PASS bicm-ph-fix: 31 passed; not applicable: antenna, levels, faults

The fault
---------

A read of ``DROPPED`` that a core reset of one or two core cycles cut before its fetch ended ``ACCEPTED`` with 0 in release 2.1. The core reset reached the ring node only through the two-flop synchronizer on ``clk_ring``, which mostly misses a pulse of one or two core cycles, so the node neither dropped its request nor refused the read. ``bicm_cfg`` cleared the running access with the reset, saw the request still up and its acknowledge low when the reset ended, took the same read again and fetched ``DROPPED``, which the reset had just cleared.

``bicm_cfg`` now drives the node's synchronizer from ``reset_to_ring``, a four-phase request that rises with the core reset only while the node's copy, synchronized back into the core (``u_reset_seen_sync``), is low, and falls only once that copy is high. A read whose request is up during the reset or before the node has seen it is held unfetched until the node drops it, which the node does when it sees the reset, and the read ends ``REFUSED``. Writes are not held, so a write held through a core reset still completes after it.

A probe of the ``dropped`` run with its short-reset read at offsets 0 to 15 core cycles after byte 3, with pulses of one and two cycles, ended ``REFUSED`` at offsets 0 to 10 and ``ACCEPTED`` with 5 from 11 on, where release 2.1 had given ``ACCEPTED`` with 0 at 17 of the 32 positions. The testbench took that sweep as its second ``dropped`` case. With reads held, the wrong design whose acknowledge the core reset clears passed every run, because it now repeats only writes: the ``switchover`` run gained a ``COMMIT`` answered just before a short core reset, whose repetition leaves ``COMMIT`` reading 1 after the block has taken the set. Each of the five repairs taken out fails its run (``make check-fix-bad``).

The development layouts of commit ``cb6abd9`` passed sign-off's slack, electrical and clock checks, and the crossings check once the repair revisions had a configuration of their own (``signoff/bicm-fix.toml``): the shared one listed the core's synchronized reset as a crossing into the ring, which no longer exists in them (``fail reset/u_core_reset_sync.sync_stage[1].flop: ... matches no crossing``).

First clean runs
----------------

The first pair of clean runs, of commit ``63f94d3`` (signoff-base-fix-held-1 and signoff-ph-fix-held-1), gave SIGNOFF PASS for ``base-fix`` with 30 checks, and SIGNOFF FAIL for ``ph-fix`` on one goal::

  FAIL  goals        7 of 8 items passed, 0 s
          fail placed_cells/max: 55806 (at most 55500)

The ``base-fix`` make run was stopped during ``make check-fix-bad``, its last project check, by a kill sent to the process group that it shared with the ``ph-fix`` run, so it is kept as a sign-off run only. Its build is byte for byte that of the later run: synthesis at ``18f8c19`` gives the same ``base-fix`` netlist.

``ph-fix``'s netlist had 44,301 cells against 43,444 in release 2.1, with 0.7% more area, for a change of a few registers. The counts of nearly every cell kind had moved (451 more inverters, 262 more ``OA332``, 219 fewer ``AO32``), so synthesis had drawn the netlist anew rather than added logic. Building the operators as the release 2.1 synthesis had built them gave the same 44,314 cells. Four draws of synthesis, of which it keeps the best by its own estimate of timing and area, gave 43,906 cells, and the area goal 43,966. ``ph-fix`` takes the four draws; ``base-fix``, which met its goals, keeps one.

.. list-table:: Layouts, sign-off's figures
   :header-rows: 1

   * - Layout
     - Setup SS (ps)
     - Hold FF (ps)
     - Placed cells
     - Clusters
   * - ``base-fix``, development build of ``cb6abd9``
     - +28.6
     - +9.3
     - 52,320
     - 53
   * - ``ph-fix``, development build of ``cb6abd9``
     - +56.3
     - +9.3
     - 55,806
     - 57
   * - ``ph-fix``, four draws, development build of ``bf3de52``
     - +25.7
     - +7.3
     - 54,743
     - 60
   * - ``base-fix`` (signoff-base-fix-held)
     - +28.6
     - +9.3
     - 52,320
     - 53
   * - ``ph-fix`` (signoff-ph-fix-held)
     - +25.7
     - +7.3
     - 54,743
     - 60

CI passed at ``63f94d3`` in a clean clone with an empty HOME in 16 min 32 s, beside the first pair of runs (ci-63f94d3), and at ``2acefa8`` in 14 min 28 s beside the project checks of the two final runs (ci-2acefa8).

Not checked here: ``base-lp`` and ``ph-lp`` were not built again, since nothing that they read changed apart from the synthesis script, whose new branch is off for them. The speed grade was not rebuilt and carries the five faults.
