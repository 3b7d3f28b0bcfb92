Sign-off run 3: the base revision signed off
============================================

``make signoff BUILD=build/bicm THREADS=8`` with ``--record`` on a clean build of commit ``e612c21`` (every clock gate opened by ``scan_en``) gave SIGNOFF PASS with 28 checks passed, and then the floorplan check and all five of the project's own checks passed on the routed design. The whole make run took about 35 minutes.

::

  SIGNOFF PASS bicm-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  check_floorplan: all checks pass
  scan_shift: chain  0   560 flops  true       97 bits checked  0 wrong
  scan_shift: chain 15   228 flops  true       429 bits checked  0 wrong
  SCAN SHIFT PASS
  XSTATE PASS
  vt_share: PASS 5412 of 48712 cells are SLVT (11.1%), limit 32%
  utilization: PASS 51.1%, limit 52%
  port_clock: slow clk_core farthest from the mean: u_link.cl_up$_DFF_P_/CLK, 18.1 ps (sign-off window 30.0 ps)

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +87.1 / +224.0 / +272.2 ps
   * - Hold slack, func, SS / TT / FF
     - +6.2 / +4.4 / +5.2 ps
   * - Setup slack, shift, SS
     - +443.6 ps
   * - Port registers from their mean arrival
     - 19.0 ps (sign-off), 18.1 ps slow and 8.2 ps fast (own report)
   * - Clock latency and skew, clk_core at SS
     - 327 ps, 68 ps
   * - Static drop
     - 1.05% (7.4 mV)
   * - Power, workload at 943 ps
     - 125.9 mW, 112.0 mW of it in the macros
   * - Placed cells, registers
     - 48,712, 8,632
   * - Cell area, utilization by sign-off
     - 7,418 um2, 51.6%
   * - Router violations, DRC markers judged
     - 0, 0 (49 of 242 windows)
   * - Coverage, lines and branches
     - 97.9%, 98.6%
   * - Mutants caught, all and control
     - 96.7%, 75%
   * - SLVT share
     - 11.1%

The paths into and out of the SRAMs, the macro power and the drop rest on typical-only SRAM views, so those figures are estimates. The DRC deck ran on 49 of the die's 242 windows with the default seed, and a run with ``--seed 2`` on the grid change of run flow4-pdn2 passed 49 others. The rest of the die was not checked by the deck. The fast-corner hold slack of +4 to +6 ps leaves little margin for a change in the SRAM views.
