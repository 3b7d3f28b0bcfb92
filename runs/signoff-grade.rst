Speed grade at 833 ps: base-fast and ph-fast
============================================

Release 2.0's function was laid out afresh at a core clock of 833 ps in the outline of release 1.0 (specification, section Speed grade). This record gives the timing classes before and after, the attempts on ``ph-fast``, the SLVT share by unit, the clock tree and SRAM leads, the spares, the power beside release 2.0's and the lines of sign-off's report. The clean sign-off runs are signoff-base-fast-2 and signoff-ph-fast-2, and before the SRAM lead trim signoff-base-fast and signoff-ph-fast (section Sign-off below).

Timing classes before and after
-------------------------------

Before: the routed release 2.0 layouts of a clean build (``/var/cache`` clone of commit ``e5902b0``, whose ``base-lp`` and ``ph-lp`` equal their release) timed at SS on extracted wires at 833 ps, run trial-release-2.0 (``make timing-classes REV=base-fast ENDPOINTS_DB=.../base-lp/6_final.odb``, the same for ``ph-lp``). After: the routed grade layouts of development builds equal to the clean ones, run classes-fast. Counts are endpoints under 0 ps before and under +50 ps after, with the worst slack of each class. The project's endpoint report reads 2 to 4 ps more pessimistic than sign-off's timing on these layouts.

.. list-table::
   :header-rows: 1

   * - Class
     - ``base-lp`` at 833 ps
     - ``base-fast``
     - ``ph-lp`` at 833 ps
     - ``ph-fast``
   * - BCH encoder, XOR network
     - 153, -94.6 ps
     - none under +50 ps
     - 167, -90.7 ps
     - met
   * - LDPC encoder, column carry
     - 137, -85.9 ps
     - 3, +49.1 ps
     - 180, -85.6 ps
     - met
   * - LDPC encoder, rotator
     - 132, -80.6 ps
     - none under +50 ps
     - 246, -64.9 ps
     - met
   * - Precoder, multiplier
     - 134, -85.1 ps
     - 12, +44.7 ps
     - 175, -87.0 ps
     - met
   * - Time-interleaver address, adder
     - 12, -87.9 ps
     - 1, +32.0 ps
     - 6, -45.3 ps
     - met
   * - LDPC encoder, control
     - 17, -73.6 ps
     - 1, +49.7 ps
     - 56, -92.5 ps
     - met
   * - Frame store, writer shift and control; LDPC writer control
     - 152, -72.9 ps
     - none under +50 ps
     - 107, -76.1 ps
     - met
   * - Mapper, multiplier
     - 24, -70.8 ps
     - none under +50 ps
     - 2, -46.6 ps
     - met
   * - Clock-gate enables
     - 25, -44.2 ps
     - none under +50 ps
     - 13, -30.5 ps
     - met
   * - Precoder, adder
     - 11, -38.0 ps
     - none under +50 ps
     - 44, -67.2 ps
     - met
   * - LDPC encoder, macro read
     - 4, -1.9 ps
     - none under +50 ps
     - 39, -61.0 ps
     - met
   * - Ports
     - 2, -9.4 ps
     - none under +50 ps
     - 238, -29.2 ps
     - one pass-through input at -0.5 ps by this report
   * - All classes
     - 805, -94.6 ps, total -30.4 ns
     - 0 failing, worst +32.0 ps
     - 1,275, -92.5 ps, total -44.3 ns
     - sign-off +1.6 ps

The worst ``base-fast`` path is the time-interleaver address add, ``u_ti_addr.active_base[0]`` to ``u_ti_addr.ta_addr[27]`` (sign-off: +36.0 ps at SS). Synthesis at 833 ps rebuilt the operators and placed SLVT on them; the layout's fresh clock tree and repair did the rest, with the tree builder's skew bound of 30 ps as in release 2.0.

Attempts on ph-fast
-------------------

``ph-fast`` came out of detailed routing with the flow of ``base-fast`` 7.6 ps short, and three further changes made it worse before a repair on the routed layout closed it. Each row is a whole layout from synthesis (development builds, this project's endpoint report at SS):

.. list-table::
   :header-rows: 1

   * - Layout
     - Failing endpoints, worst, total
     - Classes
   * - Flow of ``base-fast``, common SRAM lead (run grade-ph-a0)
     - 21, -7.6 ps, -78 ps
     - column carry 6 (-7.6 ps), pass-through inputs 14 (-5.7 ps), BCH 1 (-3.5 ps)
   * - A lead of its own for each SRAM pin (grade-ph-a1)
     - 41, -26.1 ps, -220 ps
     - column carry 12 (-26.1 ps), BCH 9 (-13.0 ps), precoder multiplier 19 (-10.5 ps)
   * - The same, with repair effort high, area price 20 and the leads trimmed again on the global routes (grade-ph-a2)
     - 35, -27.1 ps, -209 ps
     - column carry 12 (-27.1 ps), BCH 6 (-11.3 ps), precoder multiplier 16 (-9.5 ps)
   * - The same without the trim on the global routes (grade-ph-a2b)
     - 114, -41.1 ps, -1,360 ps
     - column carry 20 (-41.1 ps), precoder multiplier 78 (-33.7 ps), BCH 10 (-18.2 ps)
   * - Full adders barred from synthesis, with the leads and effort of a2 (grade-ph-a3)
     - 117, -35.9 ps, -1,645 ps
     - mapper 4 (-35.9 ps), precoder multiplier 74 (-34.3 ps), column carry 35 (-30.7 ps); BCH met
   * - Flow of ``base-fast`` and a repair of setup on the routed layout's extracted wires (grade-ph-a4, kept)
     - 1, -0.5 ps
     - one pass-through input; sign-off +1.6 ps setup at SS, +9.4 ps hold at FF

The cause of the larger misses with per-pin leads was not isolated. Those layouts differ from a0 in where nine SRAM gates hang on the tree, and in every later step of placement and repair that follows from it; their failing paths are the same classes with 15 to 35 ps more negative skew. Barring full adders closed the BCH class, whose XOR trees then used two-input XORs, but the multipliers and the mapper's look-ahead lost more than the XOR trees gained, and synthesis gave 46,018 cells against about 44,000. The routed repair (``flow/routed_repair.tcl``) ran one round on 57,476 extracted nets and kept it, with setup at +2.7 ps and hold at +9.6 ps by its own extraction; the spare stage followed.

SRAM clock leads after routing
------------------------------

The clean run at ``c57a371`` (signoff-base-fast) found 10 of the 25 gated SRAM clock pins of ``base-fast`` more than 5 ps from the leads that the clock tree chose, on the routed layout's extracted wires at SS (``make sram-clock``):

.. code-block:: text

  sram_clock: lead u_bil.store[4].u_bank.u_macro/wclk 61.2 ps, chosen 51.9 ps, off +9.3 ps (over 5 ps)
  sram_clock: lead u_ldpc.g_macro[0].u_parity.u_macro/rclk 11.8 ps, chosen 25.8 ps, off -14.0 ps (over 5 ps)
  sram_clock: lead u_ldpc.g_macro[0].u_parity.u_macro/wclk 10.6 ps, chosen 21.1 ps, off -10.5 ps (over 5 ps)
  sram_clock: FAIL 10 gated pins more than 5 ps from their chosen leads

The tree sets the pins on placement estimates, and the routed wires of the tree nets, the gates' clock inputs and the macro buffers' outputs differ from them by that much. A stage on the routed layout (``flow/sram_leads_trim.tcl``, development builds of the same layouts) was added, and three versions were run:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Pins more than 3 ps off after it
   * - lead-trim-1
     - delay cells for pins that lead too much; for pins that lead too little, the macro buffer's size, then the gate's, then an earlier tree net
     - 5, with parity macro 0 at -12.7 and -21.5 ps, after four rounds
   * - lead-trim-2
     - delay cells and the size and Vt of the last delay cell and the macro buffer only; gates and tree nets untouched
     - none, -2.0 to +0.9 ps, after two rounds
   * - lead-trim-3 (kept)
     - as lead-trim-2, and the tree's reach choices aimed again at their windows
     - none, -2.0 to +1.7 ps, after one round

In lead-trim-1 a resized gate, or one moved to another tree net, had its tree net routed again, which moved the registers and other gates on that net: frame store bank 3's read port, 2.6 ps off and untouched, went to -12.3 ps in the next round, and parity macro 0 moved away from its choice in every round. The trials of earlier tree nets for parity macro 0 were all 8 to 44 ps late on estimates, since the earlier nets lie far from its gates. lead-trim-2 left every gate and tree net as it was and met every choice, parity macro 0 with an LVT ``BUFx10`` and an SLVT ``BUFx8``. Its sign-off slack was unchanged (``signoff run --only slack,electrical``: setup +36.0 ps at SS, hold +2.0 ps at FF). In lead-trim-3 an SLVT ``BUFx10`` gives the read ports of parity macros 1 to 5 37.0 to 42.3 ps (chosen by reach on the routed layout; the tree gave 21 to 29 ps), parity macro 0 reaches 27.1 and 27.5 ps, and the write ports of parity macros 1, 4 and 5 their hold bounds of 30.0, 40.0 and 30.6 ps. The trim placed 8 delay cells and changed 15 macro buffers, and sign-off's setup and hold stayed +36.0 and +2.0 ps.

In ``ph-fast`` the clock tree gives the common lead, and the trim chooses the leads on the routed layout after the repair, by the tree's rule on extracted wires (run lead-trim-ph). 18 pins keep their lead; parity macro 2's write port, with 78.4 ps of setup into its inputs, takes a ``BUFx2`` delay cell and a ``BUFx6f`` for 14.1 ps; the six parity read ports, which would need 77 to 103 ps, reach 42.0 to 70.7 ps with an SLVT ``BUFx10``. All 25 are within -0.5 to +0.4 ps of their choice, and sign-off's setup at SS rose from +1.6 to +3.6 ps, hold at FF +9.4 ps as before.

SLVT share by unit
------------------

``scripts/vt_units.py`` on the routed netlists of the clean builds (release 2.0) and the development builds equal to the clean grade builds. Cells named by number are counted with the unit that their outputs feed. Fill, decap and taps are left out, as in the project's SLVT check. Each cell gives the unit's cells and the SLVT share of them.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``base-lp``
     - ``base-fast``
     - ``ph-lp``
     - ``ph-fast``
   * - LDPC encoder
     - 15,516, 7.8%
     - 16,134, 21.4%
     - 15,531, 3.6%
     - 15,397, 17.2%
   * - Top-level clock tree and repair buffers
     - 4,991, 19.9%
     - 6,144, 42.4%
     - 5,207, 18.9%
     - 6,579, 39.4%
   * - Precoder
     - 5,097, 16.6%
     - 5,340, 40.4%
     - 6,771, 13.4%
     - 7,075, 20.8%
   * - BCH encoder
     - 3,731, 10.6%
     - 3,943, 14.6%
     - 3,802, 5.0%
     - 3,912, 13.8%
   * - Frame store
     - 7,156, 3.9%
     - 7,235, 5.4%
     - 7,118, 2.8%
     - 7,244, 7.1%
   * - Mapper
     - 2,836, 6.2%
     - 2,844, 7.8%
     - 2,834, 6.9%
     - 2,912, 6.4%
   * - Time-interleaver address
     - 1,533, 2.5%
     - 1,557, 4.4%
     - 1,533, 4.3%
     - 1,536, 5.1%
   * - Hold buffers
     - 5,467, 0.3%
     - 3,268, 0.7%
     - 5,241, 0.7%
     - 5,631, 0.2%
   * - Spare clusters
     - 2,144, 0%
     - 2,592, 0%
     - 1,888, 0%
     - 1,760, 0%
   * - All cells
     - 53,387, 7.4%
     - 54,093, 17.8%
     - 54,993, 5.9%
     - 56,998, 14.2%

Sign-off
--------

Lines of ``report.json`` of the clean runs (signoff-base-fast-2, then signoff-ph-fast-2 where it differs)::

  sdc target/clk_core: 0.833 ns (at most 0.833), the shortest period of any mode, against the design's target_ns
  sdc period/func, input_delay/func, output_delay/func: holds at 3 corners
  slack setup/func/SS: 0.036047 ns (at least 0), u_ti_addr.active_base[0]$_DFFE_PP_/QN to u_ti_addr.ta_addr[27]$_DFF_P_/D
  slack hold/func/FF: 0.002011 ns (at least 0), pt_in_data[131] to pt_data1[131]$_DFF_P_/D
  slack setup/shift/SS: 0.43564 ns (at least 0), u_ring.cfg_we$_DFFE_PP_/QN to u_cfg.access_wdata[27]$_DFFE_PP_/D
  clocks port_skew/func/SS/clk_core: 0.024955 ns (at most 0.04165), u_link.cl_valid$_DFF_P_/CLK at 0.2104, mean 0.2354; 0 of 715 port registers over
  power total: 59.39 mW on the run test=workload, mode func, corner TT
  power period/clk_core: the workload test=workload runs clk_core at 0.833 ns, and the mode func signs it off at 0.833 ns
  goals power_mw: 59.391 (at most 70)
  SIGNOFF OPEN bicm-base-fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
  slack setup/func/SS: 0.003567 ns (at least 0), pt_in_data[99] to pt_data1[99]$_DFF_P_/D
  slack hold/func/FF: 0.00935 ns (at least 0), pt_out_data[146]$_DFF_P_/QN to pt_out_data[148]$_DFF_P_/SI
  clocks port_skew/func/SS/clk_core: 0.027424 ns (at most 0.04165), u_intake.capture_user[1]$_DFF_P_/CLK at 0.3038, mean 0.3312; 0 of 715 port registers over
  goals placed_cells/max: 56999 (at most 55500); utilisation_pct: 55.875 (at most 55.5); power_mw: 60.93 (at most 70)
  SIGNOFF OPEN bicm-ph-fast (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals

Both make runs also passed the project's SRAM lead check (``sram_clock: 25 gated pins within -2.0 to +1.7 ps of their chosen leads, limit 5 ps``, and ``-0.5 to +0.4 ps`` in ``ph-fast``) and its bad case. ``ph-fast``'s floorplan check failed as before (``check_floorplan: FAIL utilization 52.0% is over 52%``), now on the open-item list. The earlier runs signoff-base-fast (commit ``c57a371``) and signoff-ph-fast (``0114bcd``), before the trim, gave the same figures but for ``ph-fast``'s setup at SS (+1.6 ps), a placed-cell count of 54,093 and 56,998, and the failed lead check of ``base-fast``; the SLVT table above and the power by part below come from them, and the power of the new runs is within 0.01 mW of theirs.

The clock gates' enables are timed as clock gating checks within ``slack`` and are met at every corner; ``report.json`` gives no line of their own for them. Power by part, in mW (``scripts/power_table.py``), beside release 2.0 at 943 ps: clock tree 3.55 and 4.07 (3.98 and 3.60), flops 5.71 and 5.95 (5.00 and 5.16), combinational cells 5.48 and 6.25 (4.73 and 5.38), SRAMs' Liberty power 5.65 and 5.66 (5.22 and 5.21), leakage 1.81 and 1.79, with 39 mW for the 13 SRAMs in all four. The clock tree's insertion delay at the port registers is 235 and 331 ps at SS (release 2.0 about 324 and 320 ps by the port clock report), and sign-off's clock skew 54.2 and 48.6 ps.
