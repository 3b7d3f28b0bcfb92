Sign-off run 2: SIGNOFF PASS, and the scan chains closed in shift mode
======================================================================

``make signoff`` on a clean build of commit ``6e118d4`` (the power grid with its via stacks held to four columns) gave SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels and faults had nothing to judge. record wrote its first ``runs/signoff.csv``. The whole sign-off took 26 minutes on 8 threads::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS bicm-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The floorplan check passed on the placed design, and the project's scan shift simulation then failed on the routed netlist::

  scan_shift: chain 0 cycle 560: scan_out is x, expected 0
  ERROR: scripts/scan_shift_tb.sv:107: scan_shift: 16 of 16 chains do not shift

A probe of chain 0 found the first unknown register at position 13, ``u_bch.remainder[5]``, the first register behind a clock gate that synthesis inferred. Synthesis ties the test enable (SE) of those 285 gates low, so in shift mode their registers are never clocked. Sign-off compares the netlist only with ``scan_en`` at 0, so no sign-off check could see it. The scan swap after the floorplan now moves each such SE pin to ``scan_en`` and stops if any gate stays closed, so the gates open in shift mode as the RTL's own gates do.

.. list-table:: Figures of this run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +33.9 ps
   * - Hold slack, worst corner
     - +7.3 ps
   * - Cell area
     - 7,384 um2
   * - Power, workload
     - 126 mW
   * - Wire length
     - 388 mm
   * - DRC markers in rules that stock blocks do not break
     - 0 (49 of 242 windows)

The own checks after the scan shift did not run, because make stopped at the first failure of the checks target. Run signoff-run3 repeats the whole sign-off with the gates opened.
