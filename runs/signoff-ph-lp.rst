Sign-off run ph-lp: the SRAM clocks gated in a fresh layout of ECO 3's phase-hopping function
=============================================================================================

``make signoff REV=ph-lp THREADS=7 SIGNOFF_ARGS=--record`` ran in a clean clone of commit ``7eb076f`` with the locked limits reachable (run signoff-ph-lp), beside the make runs of ``base-lp`` and of both ECO 3 revisions. It built ``base`` and ``ph`` from synthesis and compared them with release 1.0, built ``ph-lp`` as a new layout from synthesis with its spare stage, wrote the views, ran the whole sign-off and then the project's checks, in 47 min 4 s. ``signoff run ... --release`` then ran on the same build (run release-ph-lp)::

  check-release: the base build equals its release in all 13 files
  check-release: the ph build equals its release in all 13 files
  SIGNOFF PASS bicm-ph-lp: 30 passed; not applicable: antenna, levels, faults, record
  check_floorplan: all checks pass
  macros: all 13 macros keep their names, positions and orientations
  check-scan: all 16 chains shift
  check-xstate: no control output is unknown after reset
  vt_share: PASS 3227 of 54993 cells are SLVT (5.9%), limit 32%
  utilization: PASS 50.7%, limit 52%
  spares: PASS every placed standard cell is within 20 um of a cluster
  check-spares-bad: the reach check fails on a layout with a cluster taken out, as it must
  check-spares-used-bad: the check finds the used spares and fails on the open input and the shorted tie net, as it must
  gated_clocks: all 25 clock pins of 13 macros pass their own port's clock gate
  check-gated-clocks-bad: the check fails on the ungated macro clocks of base-eco3, as it must
  sram_clock: 25 clock pins of 13 macros, ss corner, leads 34.1 to 58.9 ps
  sram_clock: 25 clock pins of 13 macros, ff corner, leads 17.2 to 35.7 ps
  check-gating-bad: the passthrough run fails on a late write gate of the frame store and on a parity read gate that the write enable opens, as it must
  (--release) SIGNOFF PASS bicm-ph-lp: 31 passed; not applicable: antenna, levels, faults

The views of this build equal those committed under ``views/ph-lp/``, which came from a development build of the same layout settings.

Power
-----

Sign-off's power check on the workload run gives 58.35 mW, against 126.85 mW for ``ph-eco3`` (run power-ph-eco3, sign-off's power check alone on a development build of release 1.3, whose power equals that of its record). ``scripts/power_table.py`` splits both, in mW:

.. list-table::
   :header-rows: 1

   * - Part
     - ``ph-eco3``
     - ``ph-lp``
   * - Internal
     - 79.85
     - 11.74
   * - Switching
     - 6.25
     - 5.89
   * - Leakage
     - 1.74
     - 1.73
   * - Clock tree and clock gates
     - 4.22
     - 3.60
   * - Flops
     - 5.22
     - 5.16
   * - Combinational cells
     - 5.33
     - 5.38
   * - SRAMs, Liberty power
     - 73.08
     - 5.21
   * - SRAMs, 3 mW each
     - 39.00
     - 39.00
   * - Total
     - 126.85
     - 58.35

Each macro's Liberty power beside its ports' duty in the workload run (``make duty``, the same in both revisions):

.. list-table::
   :header-rows: 1

   * - Macros
     - Read duty
     - Write duty
     - ``ph-eco3``, each
     - ``ph-lp``, each
   * - Frame store banks 0 and 1
     - 2.91%
     - 3.35%
     - 5.835
     - 0.309
   * - Frame store banks 2 to 5
     - 1.46%
     - 1.63% to 1.72%
     - 5.835
     - 0.218 to 0.220
   * - Parity store P0 to P5
     - 11.31%
     - 4.68%
     - 5.846 to 5.850
     - 0.596 to 0.600
   * - State memory
     - 0.09%
     - 0.06%
     - 2.982
     - 0.133

The clock pins' energy scales with the duty (2.85 mW a pin ungated), and what is left of each macro is the power of its data pins. No macro keeps the power of an ungated port. The 25 gates and their 25 buffers take 0.036 mW together. The clock tree's share falls by 0.6 mW against ``ph-eco3``, because the macro clocks now branch off behind gates. The full tables, by unit too, are in the document Power tables.

Macro clocks
------------

Each of the 25 gates is hung on the register tree so that its macro pin leads the registers that launch its inputs, through the gate and a ``BUFx12f`` beside the pin. ``make sram-clock`` reads the routed layout one corner a session, with extracted parasitics, against the released ``ph-eco3`` layout (the same report on a development build that equals release 1.3 in all 13 files). Times in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ph-eco3`` SS
     - ``ph-lp`` SS
     - ``ph-eco3`` FF
     - ``ph-lp`` FF
   * - Lead of the 25 pins over their launching registers
     - 27.0 to 46.9
     - 34.1 to 58.9
     - 4.9 to 25.3
     - 17.2 to 35.7
   * - Gate delay, buffer delay
     - none
     - 35.3 to 44.6, 41.6 to 47.5
     - none
     - 17.2 to 21.1, 19.3 to 21.4
   * - Largest transition at a macro clock pin
     - 58.2
     - 32.0
     - 30.2
     - 16.8
   * - Worst setup, hold into the macros
     - +219.5, +86.5
     - +174.4, +86.6
     - +538.5, +12.8
     - +504.6, +14.9
   * - Worst setup, hold out of the macros
     - +66.9, +111.5
     - +49.0, +82.5
     - +342.1, +148.3
     - +335.0, +131.5
   * - Worst setup, hold of the gates' enables
     - none
     - +337.2, +274.9
     - none
     - +645.9, +132.4

The lead is held more loosely than in release 1.3 at SS and more tightly at FF, because the tree's levels lie some 40 ps apart and a gate is hung late only where no net gives the lead. The worst hold into a macro at FF rises from +12.8 to +14.9 ps. Every path meets timing.

Timing and layout
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ph-eco3`` (run signoff-ph-eco3)
     - ``ph-lp``
   * - Setup slack, func, SS / TT / FF
     - +19.2 / +216.4 / +266.2 ps
     - +29.3 / +200.6 / +250.0 ps
   * - Hold slack, func, SS / TT / FF
     - +18.8 / +12.5 / +5.0 ps
     - +26.1 / +16.4 / +7.9 ps
   * - Shift mode, setup at SS, hold at FF
     - +549 ps, +5.0 ps
     - +531 ps, +7.9 ps
   * - Port registers from their mean clock arrival
     - 12.6 ps
     - 16.7 ps
   * - Static IR drop
     - 1.05%
     - 0.44%
   * - Placed cells, routed utilization
     - 54,441, 54.7%
     - 54,993, 54.8%
   * - Spares
     - 64 clusters
     - 59 clusters, 1,888 spares, every cell within 19.29 um of a cluster
   * - Coverage, lines / branches; mutants all / control
     - 99.3% / 99.5%; 93.3% / 90%
     - 99.3% / 99.5%; 93.3% / 90%

The worst setup path is now in the BCH encoder (``u_bch.previous_data[31]`` to ``u_bch.remainder[105]``) at SS, and the worst hold a scan path (``u_ldpc.state[0]`` into the scan input of ``u_ldpc.place_last``) at FF. The static drop falls with the power, from 1.05% to 0.44%. The spare stage of ECO 2 placed 59 clusters on its lattice here, against 64 in ``ph-eco2``; most kinds still leave some cell more than 20 um from their nearest spare (up to 31.2 um), as in ECO 2. The frozen check compared the ports, pins, pin order and outline with the routed ``ph`` layout and found them unchanged. Both size goals of ``ph-lp`` are those of ``ph`` raised by the spares and the logic of ECO 1 and ECO 3 (its sign-off configuration gives the reason), and both pass: 54,993 placed cells against at most 55,500, and 54.8% of the core against 55.5%.

Sign-off's control-mutant draw caught 18 of 20 (90%), with number 98 set aside and number 106 shown equivalent. The survivors are 91 and 97, those of ``ph-eco3``, whose reasons the verification document gives. No drawn mutant lies in the gates' enables.
