Sign-off runs base-fix and ph-fix: four repairs of release 2.0 in fresh layouts
================================================================================

``make signoff REV=base-fix THREADS=7 SIGNOFF_ARGS=--record`` and ``make signoff REV=ph-fix THREADS=7 SIGNOFF_ARGS=--record`` ran side by side in clean clones of commit ``19b8fcd`` with the locked limits reachable (runs signoff-base-fix and signoff-ph-fix). Each built the 1.0 layouts that it starts from and compared them with their release, built the repair revision from synthesis with its spare stage, wrote the views, ran the whole sign-off and then the project's checks. ``signoff run ... --release`` then ran on each build (runs release-base-fix and release-ph-fix). ``base-fix`` took 39 min 3 s and ``ph-fix`` 41 min 6 s::

  check-release: the base build equals its release in all 13 files
  SIGNOFF PASS bicm-base-fix: 30 passed; not applicable: antenna, levels, faults, record
  check_floorplan: all checks pass
  macros: all 13 macros keep their names, positions and orientations
  check-scan: all 16 chains shift
  check-xstate: no control output is unknown after reset
  vt_share: PASS 3934 of 52566 cells are SLVT (7.5%), limit 32%
  utilization: PASS 50.1%, limit 52%
  spares: PASS every placed standard cell is within 20 um of a cluster
  gated_clocks: all 25 clock pins of 13 macros pass their own port's clock gate
  check-gated-clocks-bad: the check fails on the ungated macro clocks of base, as it must
  check-gating-bad: the passthrough run fails on a late write gate of the frame store and on a parity read gate that the write enable opens, as it must
  sram_clock: 25 clock pins of 13 macros, ss corner, leads 16.5 to 64.5 ps
  sram_clock: 25 clock pins of 13 macros, ff corner, leads 15.0 to 38.0 ps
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
  vt_share: PASS 3967 of 55466 cells are SLVT (7.2%), limit 32%
  utilization: PASS 50.8%, limit 52%
  spares: PASS every placed standard cell is within 20 um of a cluster
  gated_clocks: all 25 clock pins of 13 macros pass their own port's clock gate
  sram_clock: 25 clock pins of 13 macros, ss corner, leads 32.7 to 48.0 ps
  sram_clock: 25 clock pins of 13 macros, ff corner, leads 14.6 to 31.4 ps
  check-fix-bad: the runs fail on each repair taken out, as they must
  (--release) SIGNOFF PASS bicm-ph-fix: 31 passed; not applicable: antenna, levels, faults

Sign-off's goals in ``ph-fix``: 55,466 placed cells against at most 55,500, 54.9% of the core against 55.5%, and 58.32 mW against 70 mW. Its clock check puts the ``clk_core`` port registers of ``base-fix`` within 43.0 ps of their mean arrival at SS (``u_ldpc.operand_q[107]``), inside its window of 47.15 ps (5% of the period), and those of ``ph-fix`` within 23.3 ps. The project's port clock report, on its own register set and without extracted wires, reads 20.2 ps and 34.0 ps (``u_link.cl_valid``).

The views of both clean builds equal those committed under ``views/base-fix/`` and ``views/ph-fix/`` in all 13 files, which came from development builds of the same commit's sources and settings.

Repairs and their cases
-----------------------

Each testbench case was written from the interface description on a copy of the testbench and run on the RTL of release 2.0, where it fails, and on the repaired RTL, where it passes. A reading of every register of the RTL for values that a reset of one or two cycles leaves behind, with a sweep of 450 reset instants on a probe bench, found the repeated ring access; the other registers it listed are cleared by the reset or qualified by a register that is. The same sweep found that a read cut by such a reset before its fetch is fetched again after it and ends ``ACCEPTED`` with 0, in the repaired RTL as in release 2.0, because the ring node does not see so short a reset. That is listed as open.

.. list-table:: The four cases, on the RTL of release 2.0 and on the repaired RTL
   :header-rows: 1

   * - Run
     - Release 2.0
     - Repaired
   * - ``resets``
     - first frame after a core reset was rejected ... enables channel 49
     - all four cases decided by the new ``CH_EN`` value
   * - ``credits``
     - pair 166 since cl_up rose ... with only 165 credits sent while cl_up was high
     - 165 pairs for 165 credits
   * - ``ring``
     - pair 0 of channel 118 ... at address 195825a lies outside the channel's area
     - every pair inside the area of its block's setup
   * - ``dropped``
     - read of DROPPED across a short core reset 16 cycles after byte 3 ended ACCEPTED with 0
     - five reads, each accepted with 5

Layouts
-------

A first layout of ``base-fix``, with three of the four repairs, stopped in its spare stage: some cells in the middle of the pass-through band, near (93.5, 62.5) um, had no run of fill within reach under three or fewer taken M2 tracks, so every cluster added for them spread 50 to 75 um and landed 20 to 46 um away, until the stage reached its limit of 90 clusters. The fill was there (810 um of fill width in a box of 25 by 22 um around them, as in ``ph-fix``), but crowded by the band's M2 wiring. Letting an added cluster sit under any number of taken tracks, as long as each pin of its tie net has a free track, gave 61 clusters, every cell within 19.97 um. The repair revisions take that setting; the lattice keeps the limit of three, and ``base-lp`` and ``ph-lp`` still build to their released checksums with the changed stage (``make check-release`` on development builds). A first try that widened the search for a roomy place did not help, because the capacity it counts ignores M2 wiring, and was taken out.

.. list-table:: Development builds and the clean runs, sign-off's slack in ps
   :header-rows: 1

   * - Layout
     - Setup SS
     - Hold FF
     - Clusters
   * - ``base-fix``, three repairs, spare stage stopped
     - 
     - 
     - 91, not placed
   * - ``base-fix``, three repairs
     - +21.7
     - +7.3
     - 61
   * - ``ph-fix``, three repairs
     - +31.4
     - +6.9
     - 55
   * - ``base-fix``, four repairs (signoff-base-fix)
     - +25.1
     - +7.9
     - 52
   * - ``ph-fix``, four repairs, first clean run
     - +21.8
     - +8.7
     - 73
   * - ``ph-fix``, four repairs (signoff-ph-fix)
     - +21.8
     - +8.7
     - 71

A first pair of clean runs, of commit ``3923b6c`` (signoff-base-fix-1 and signoff-ph-fix-1), gave SIGNOFF PASS for ``base-fix`` (30 checks, 41 min 28 s, every project check passed, the build equal to the one above) and SIGNOFF FAIL for ``ph-fix`` on one goal::

  FAIL  goals        7 of 8 items passed, 0 s
          fail placed_cells/max: 55530 (at most 55500)

``ph-fix`` then had 73 spare clusters (2,336 spares) against 59 in ``ph-lp``: 28 clusters were added after the lattice, 17 of them aimed at three points around (88, 62) um in the pass-through band, each landing 15 to 25 um south of its point. Its logic has 89 cells more than ``ph-lp`` (53,194 against 53,105), so the spares made the difference. With the crowding limit of the lattice the same layout gets 71 clusters (2,272 spares, 55,466 placed cells), two fewer than with the higher limit, which ``ph-fix`` therefore does not take. The runs above are of the commit that makes that change. The first pair's clones were removed before ``signoff run ... --release`` had finished on the ``base-fix`` build.

The SRAM clock leads spread wider than in release 2.0 (16.5 to 64.5 ps at SS in ``base-fix``, against 29.7 to 57.4 ps in ``base-lp``), with every path into and out of the macros meeting timing at every corner. They are recorded, not limited, in these revisions.
