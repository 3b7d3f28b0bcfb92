Sign-off run 1: first clean build on the frozen outline
=======================================================

``make signoff BUILD=build/bicm THREADS=8`` rebuilt the base revision from a clean tree at commit ``ae65529`` (synthesis to GDS in about 4 minutes) on the outline fixed at RTL freeze, 209.52 x 104.76 um, and ran the whole sign-off (29 minutes). The verdict was SIGNOFF FAIL with 25 checks passed and four failed: drc, slack, clocks and record.

Two of the failures were stale pending rows. The shift-mode bound of ``rst_core_n`` had been fixed in the constraints before the run, and the cell link registers behind ``u_link.u_pair_gate``, which the flow's own report of run flow2-route2 had placed 90 ps after the mean, passed sign-off's clock window::

  FAIL  slack   fail pending/setup/shift/*: nothing fails under the pending row bicm:slack:setup/shift/*: remove the row
  FAIL  clocks  fail pending/*: nothing fails under the pending row bicm:clocks:*: remove the row

Both rows were removed. record failed because no whole run has been made with ``--record`` yet. drc failed on three rules of the power grid, all at the landing pads that the via stacks leave on the signal layers::

  fail rule/M5.W.3: 38 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
  fail rule/M6.W.2: 43 of 'Max. vertical width of M6 : 640nm'
  fail rule/M7.W.2: 2971 of 'Max. horizontal width of M7 : 640nm'

The M7 markers repeat every 0.54 um in y, at every cell rail under an M9 strap, so they come from the M2 to M9 stacks under the 1.2 um M9 straps. The M6 markers lie along the bottom edge of the parity SRAMs, under the 1.6 um M8 straps of the macro grid.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +75 / +211 / +259 ps
   * - Hold slack, func, SS / TT / FF
     - +17 / +14 / +9 ps
   * - Setup slack, shift, SS
     - +474 ps
   * - Port register skew
     - 21 ps (window 47.15 ps)
   * - Clock latency, clk_core at SS
     - 334 ps
   * - Static drop
     - 1.38% (9.6 mV)
   * - Power, workload at 943 ps
     - 126 mW, of which 112 mW the 13 macros at 3 mW each plus their Liberty
   * - Placed cells
     - 49,974, 8,632 registers
   * - Cell area, macro area
     - 7,539 um2, 3,792 um2
   * - Die, core
     - 213.84 x 109.08 um, 209.52 x 104.76 um
   * - Router violations, DRC markers judged
     - 0, 3,052
   * - Line and branch coverage
     - 97.9%, 98.6%
   * - Mutants caught, all and control
     - 96.7%, 75%

The figures that rest on the SRAMs (the paths into and out of them, macro power and the drop) are estimates, because their Liberty is typical only. The project's own checks in the same make run were not valid: an edit to the flow settings during the run made ``check-floorplan`` rebuild the placement, so its scan report no longer matched the routed netlist. They are run again on the next clean build.
