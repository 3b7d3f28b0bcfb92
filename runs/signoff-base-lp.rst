Sign-off run base-lp: the SRAM clocks gated in a fresh layout of ECO 3's base function
=====================================================================================

``make signoff REV=base-lp THREADS=7 SIGNOFF_ARGS=--record`` ran in a clean clone of commit ``7eb076f`` with the locked limits reachable (run signoff-base-lp), beside the make runs of ``ph-lp`` and of both ECO 3 revisions. It built ``base`` from synthesis and compared it with release 1.0, built ``base-lp`` as a new layout from synthesis with its spare stage, wrote the views, ran the whole sign-off and then the project's checks, in 39 min 48 s. ``signoff run ... --release`` then ran on the same build (run release-base-lp)::

  check-release: the base build equals its release in all 13 files
  SIGNOFF PASS bicm-base-lp: 30 passed; not applicable: antenna, levels, faults, record
  check_floorplan: all checks pass
  macros: all 13 macros keep their names, positions and orientations
  check-scan: all 16 chains shift
  check-xstate: no control output is unknown after reset
  vt_share: PASS 3968 of 53387 cells are SLVT (7.4%), limit 32%
  utilization: PASS 49.9%, limit 52%
  spares: PASS every placed standard cell is within 20 um of a cluster
  check-spares-bad: the reach check fails on a layout with a cluster taken out, as it must
  check-spares-used-bad: the check finds the used spares and fails on the open input and the shorted tie net, as it must
  gated_clocks: all 25 clock pins of 13 macros pass their own port's clock gate
  check-gated-clocks-bad: the check fails on the ungated macro clocks of base-eco3, as it must
  sram_clock: 25 clock pins of 13 macros, ss corner, leads 29.7 to 57.4 ps
  sram_clock: 25 clock pins of 13 macros, ff corner, leads 14.7 to 36.6 ps
  check-gating-bad: the passthrough run fails on a late write gate of the frame store and on a parity read gate that the write enable opens, as it must
  (--release) SIGNOFF PASS bicm-base-lp: 31 passed; not applicable: antenna, levels, faults

A first make run of the same commit lost its sign-off run to the kernel's memory limit after the slack check, with four sign-off runs side by side on the machine. That clone was removed, the ``ph-eco3`` make run was stopped to free memory, and the make run above was made from a new clone. The views of this build equal those committed under ``views/base-lp/``, which came from a development build of the same layout settings.

Power
-----

Sign-off's power check on the workload run gives 57.92 mW, against 125.69 mW for ``base-eco3`` (run power-base-eco3, sign-off's power check alone on a development build of release 1.3, whose power equals that of its record). ``scripts/power_table.py`` splits both, in mW:

.. list-table::
   :header-rows: 1

   * - Part
     - ``base-eco3``
     - ``base-lp``
   * - Internal
     - 79.18
     - 11.56
   * - Switching
     - 5.78
     - 5.62
   * - Leakage
     - 1.74
     - 1.74
   * - Clock tree and clock gates
     - 3.94
     - 3.98
   * - Flops
     - 5.02
     - 5.00
   * - Combinational cells
     - 4.66
     - 4.73
   * - SRAMs, Liberty power
     - 73.07
     - 5.22
   * - SRAMs, 3 mW each
     - 39.00
     - 39.00
   * - Total
     - 125.69
     - 57.92

Each macro's Liberty power beside its ports' duty in the workload run (``make duty``, the same in both revisions):

.. list-table::
   :header-rows: 1

   * - Macros
     - Read duty
     - Write duty
     - ``base-eco3``, each
     - ``base-lp``, each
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
     - 5.844 to 5.849
     - 0.597 to 0.601
   * - State memory
     - 0.09%
     - 0.06%
     - 2.982
     - 0.133

The clock pins' energy scales with the duty (2.85 mW a pin ungated), and what is left of each macro is the power of its data pins. No macro keeps the power of an ungated port. The 25 gates and their 25 buffers take 0.036 mW together. The full tables, by unit too, are in the document Power tables.

Macro clocks
------------

Each of the 25 gates is hung on the register tree so that its macro pin leads the registers that launch its inputs, through the gate and a ``BUFx12f`` beside the pin. ``make sram-clock`` reads the routed layout one corner a session, with extracted parasitics, against the released ``base-eco3`` layout (the same report on the clean rebuild of release 1.3, run rebuild-base-eco3). Times in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base-eco3`` SS
     - ``base-lp`` SS
     - ``base-eco3`` FF
     - ``base-lp`` FF
   * - Lead of the 25 pins over their launching registers
     - 29.2 to 43.7
     - 29.7 to 57.4
     - 16.1 to 21.7
     - 14.7 to 36.6
   * - Gate delay, buffer delay
     - none
     - 33.2 to 42.8, 42.3 to 44.4
     - none
     - 16.5 to 20.3, 19.5 to 20.4
   * - Largest transition at a macro clock pin
     - 57.8
     - 32.2
     - 29.9
     - 17.1
   * - Worst setup, hold into the macros
     - +154.6, +84.1
     - +193.3, +76.3
     - +518.3, +14.3
     - +496.0, +10.9
   * - Worst setup, hold out of the macros
     - +57.3, +102.6
     - +51.7, +78.4
     - +349.5, +146.4
     - +343.8, +129.8
   * - Worst setup, hold of the gates' enables
     - none
     - +293.1, +223.7
     - none
     - +620.6, +105.7

The lead is held more loosely than in release 1.3, because the tree's levels lie some 40 ps apart and a gate is hung late only where no net gives the lead. The worst hold into a macro at FF falls from +14.3 to +10.9 ps, and every path meets timing.

Timing and layout
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base-eco3`` (run signoff-base-eco3)
     - ``base-lp``
   * - Setup slack, func, SS / TT / FF
     - +32.2 / +194.7 / +250.9 ps
     - +24.7 / +200.9 / +251.9 ps
   * - Hold slack, func, SS / TT / FF
     - +16.3 / +12.3 / +7.4 ps
     - +25.6 / +14.9 / +8.2 ps
   * - Shift mode, setup at SS, hold at FF
     - +515 ps, +7.4 ps
     - +480 ps, +8.2 ps
   * - Port registers from their mean clock arrival
     - 17.6 ps
     - 16.8 ps
   * - Static IR drop
     - 1.05%
     - 0.47%
   * - Placed cells, routed utilization
     - 52,753, 53.7%
     - 53,387, 54.0%
   * - Spares
     - 56 clusters
     - 67 clusters, 2,144 spares, every cell within 19.97 um of a cluster
   * - Coverage, lines / branches; mutants all / control
     - 99.3% / 99.5%; 93.3% / 80%
     - 99.3% / 99.5%; 93.3% / 85%

The worst setup path is now ``u_ti_addr.offset[0]`` to ``u_ti_addr.ta_addr[27]`` at SS, and the worst hold a ring input (``ring_rx_data[0]`` into ``u_ring.rx_data[0]``) at FF. The static drop falls with the power, from 1.05% to 0.47%. The spare stage of ECO 2 placed 67 clusters on its lattice here, against 56 in ``base-eco2``, because the cells of the new layout sit differently; most kinds still leave some cell more than 20 um from their nearest spare (up to 29.2 um), as in ECO 2. The frozen check compared the ports, pins, pin order and outline with the routed ``base`` layout and found them unchanged.

Sign-off's control-mutant draw caught 17 of 20 (85%), with number 98 set aside and number 106 shown equivalent. The survivors are 91, 97 and 108, those of ``base-eco3``, whose reasons the verification document gives. No drawn mutant lies in the gates' enables.
