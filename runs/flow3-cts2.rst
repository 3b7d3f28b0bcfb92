Port registers and the skew limit of the tree
=============================================

In ``flow2-route2`` the cell link registers behind ``u_link.u_pair_gate`` arrived about 90 ps after the register
mean at the slow corner, about twice the 47.15 ps that sign-off allows. Run ``flow3-cts0`` built the committed flow again
at ``25b45b6`` and showed the same fault in a smaller measure:

.. code-block:: text

   port_clock: slow   clk_core  all flops        8404    345.5    326.3    376.6      31.1
   port_clock: slow   clk_core  cell-link          86    373.3    333.9    376.6      39.3
   port_clock: slow   clk_core  port flops        699    351.5    333.1    376.6      25.1
   port_clock: slow clk_core farthest from the mean: u_link.cl_data[15]$_DFF_P_/CLK, 25.1 ps (sign-off window 30.0 ps)

The tree builder holds back about 50 ps of the skew limit for what cells, legalization and routing may add, and its
log of both runs states that this reserve takes up the whole limit of 30 ps. A skew bound of 30 ps therefore bound nothing,
and the tree and the repair after it were free to move branches. In ``flow2-route2`` the tree builder itself left
113.6 ps of skew. In ``flow3-cts1`` the hook measured the cell link branch at +5.7 ps from the register mean straight
after the tree, and at +27.8 ps after repair. No path through the cell link registers needed that skew, since the
worst path into them had 707 ps of slack and the worst path out 130 ps. In ``flow2-route2`` the buffer below the gate
also stood 45 um from it, at the east edge of the precoder region, because the link registers lie on both sides of
that region and the region keeps other cells out.

Fix
---

The tree builder's skew bound is set to 0, which builds the tree without skew on purpose and keeps repair off it. After the
tree, ``flow/clock_tree_post.tcl`` takes every port register, groups it by the clock gate in front of it, and moves a
gate whose registers lie more than ``PORT_CLOCK_TOLERANCE`` (8 ps) from the register mean to the nearby tree net that
brings them closest. Free-running port registers are moved the same way by their own clock pin. In ``flow3-route1``
this moved ``u_pt_gate1`` (+10.5 to +7.9 ps) and ``u_capture_gate`` (+10.2 to +7.1 ps), and four free-running
registers (``pt_out_valid`` and three of the cell link). The link gate itself stayed, at +1.6 ps.

The tree without skew on purpose has 234 nets in place of 415, with few between trunk and leaves. In ``flow3-cts2``
the SRAM clocks came out 29.9 to 49.2 ps ahead of their launching registers, because the nearest net in the window
could miss by 15 ps and the SRAM buffers' own wires delay the trunk nets by up to 12 ps once all are hung. The hook
now sizes each SRAM buffer for the lead after every macro hangs on the tree (``BUFx16f`` to ``BUFx4f``, about 10 ps a
step). Eight of the thirteen buffers changed size.

Results
-------

Both runs start from the committed RTL and floorplan. ``flow3-route0`` is the committed flow, and ``flow3-route1``
adds the changes above. Port register figures come from ``make port-clock``, against the mean of the port registers,
with placement estimates at the tree and at global route and with extracted parasitics on the routed layout.
Timing of the routed layout is read one corner at a time on the same extraction.

==============================================  ==================  ==================
Figure                                          ``flow3-route0``    ``flow3-route1``
==============================================  ==================  ==================
cell link branch against the register mean      +27.8 ps            -5.4 ps
port registers from their mean, tree, SS        25.1 ps             16.9 ps
port registers from their mean, tree, FF        11.6 ps             6.7 ps
port registers from their mean, global route    25.0 / 11.7 ps      17.1 / 6.8 ps
port registers from their mean, routed          21.2 / 14.7 ps      19.6 / 12.5 ps
SRAM lead at SS                                 20.7 to 40.2 ps     29.1 to 38.8 ps
SRAM lead at FF                                 10.7 to 25.9 ps     13.9 to 20.8 ps
setup, routed, SS / FF                          +70.0 / +257.9 ps   +16.3 / +256.6 ps
hold, routed, SS / FF                           +16.9 / +8.9 ps     +11.0 / +7.2 ps
setup and hold in the flow's final report       +10.1 / +10.1 ps    +10.3 / +10.2 ps
router violations                               0                   0
clock tree stage                                66 s                78 to 90 s
==============================================  ==================  ==================

The pairs give the slow and the fast corner. The cell link branch is measured at the tree and at the slow corner.
The routed layout keeps its farthest port registers in the cell link's free-running registers (``cl_up``,
``credit_in``, ``cl_valid``), about 20 ps early at the slow corner, because they sit behind no gate. Without the skew
on purpose, setup at the slow corner reads 54 ps lower on the extraction. It stays met, and the flow's own estimate at
global route rose from +9.9 to +11.5 ps.

Not checked
-----------

Sign-off's clock check was not run on ``flow3-route1``, so the figures above are the project's report only. The gate
step found no gate to move far in this placement, and the case of ``flow2-route2``, where the branch below the gate
was displaced by the precoder region, was not built again to see it mended.

Decision
--------

The change was not adopted. Sign-off's clock check passed on the committed tree in run signoff-run1, with the port registers 21 ps from their mean, and the committed tree keeps 54 ps more setup slack at the slow corner. The hook and the setting stay as committed, and this record keeps the figures for the case that the window is missed again.
