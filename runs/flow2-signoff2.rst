First whole sign-off of the routed base design
==============================================

Run ``flow2-signoff2`` is ``make signoff`` from a clean build folder: synthesis to GDS in about five minutes, then
``signoff run signoff/bicm.toml`` on the layout of ``flow2-route2`` (0 router violations, 11,315 um2 at 49%).
These lines were read from its report while it ran:

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 141 s
           fail unlisted/func: 118 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to
           u_core_reset_sync.sync_stage[0].flop (clk_core), u_cfg.cfg_ack (clk_core) to u_ring.u_ack_sync...
   PASS  electrical   13 of 13 items passed, 295 s
   FAIL  slack        33 of 36 items passed, 304 s
           fail setup/shift/SS: -2.4659 ns (at least 0), rst_core_n to u_core_reset_sync.sync_stage[0].flop$_DFF_P_/D
   PASS  lvs          7 of 7 items passed, 432 s

Setup and hold in the functional mode pass at all three corners. The one failing path is the core reset in the shift
mode, where the constraints give ``rst_core_n`` 3,000 ps of tester input delay and also bound it to 943 ps. It stands
in ``signoff/pending`` until the shift constraints are mended.

The crossings are now listed in ``signoff/bicm.toml`` (request and acknowledge synchronizers, the two resets, and the
held address, data and read data as qualified by them). ``signoff run signoff/bicm.toml --only crossings`` then
passed 7 of 7 items. The checks that had not finished when this record was written (clocks, routing, drc, ir, power,
mutants and the netlist simulation) are not covered here.
