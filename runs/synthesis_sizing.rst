Synthesis runs s1 to s4: size, clock gating and the parity width
================================================================

These four runs synthesized the full RTL at the slow corner (SS) with the project's synthesis script, 4 threads. The worst slack below is the timer's figure with ideal clocks and fan-out wires, before any repair. The synthesizer's own layout estimate called the clock met in every run.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Setting
     - Cells
     - Registers
     - Area (um2)
     - Clock gates
     - Worst slack (ps)
   * - s1
     - ``3baca92``
     - ``PARITY_WIDTH`` 360
     - 45,137
     - 8,632
     - 10,230
     - 0 inferred
     - -139
   * - s2
     - ``3baca92``
     - ``PARITY_WIDTH`` 180
     - 42,401
     - 8,086
     - 9,797
     - 0 inferred
     - not read
   * - s3
     - ``fefef10``
     - 360, gates from 4 bits
     - 39,966
     - 8,632
     - 9,780
     - 768
     - not read
   * - s4
     - ``fefef10``
     - 360, gates from 16 bits
     - 40,039
     - 8,632
     - 9,696
     - 285
     - not read

s2 was synthesized from a copy of the RTL with the parameter's default set to 180, because the script passes no parameter.

s1 failed on the precoder's multiply stage (``u_precoder.u_x2_q.product_a[28]``, -139 ps). The path started at ``u_mapper.mp_first``, fanned out to 60 loads through a buffer, and selected between the current and the next coefficient set ahead of the multiplier::

  u_mapper.mp_first$_DFF_P_/CLK -> QN     47 ps
  _049014_/A -> Y (BUFx8, fanout 60)   160 ps
  ...
  arrival at product_a[28]/D          1021 ps    required 881 ps

The precoder now switches its set with the last pair of the block ahead and follows the next set while idle, so the multiplier starts at a register (commit ``fefef10``).

s1 also showed that 10,118 of its 45,137 cells were AO32 multiplexers and most of the 8,027 single inverters sat beside them. They hold the enables of registers whose scan flops have only an inverted output. The requirements ask for clock gating throughout, so s3 and s4 let synthesis gate the clocks of enabled register sets. Gates from 4 bits up (s3) made 768 gated nets for 69 cells fewer than gates from 16 bits up (s4), which made 285 and the smaller area. The synthesis script keeps s4's setting.

With gating in, ``PARITY_WIDTH`` 360 gives about 40,000 synthesized cells, and the first placement of s1's netlist added about 4,200 cells of buffers and repair (49,344 placed against 45,137). 360 therefore comes nearest the planned 46,000 placed cells, while 180 would land near 40,000 once gated. ``PARITY_WIDTH`` stays at 360. Both widths pass the testbench (all eight runs, ``frame_cycles`` 2,025).

Not checked in these runs: hold, the shift mode and the placed size of s4's netlist, which the layout runs give.
