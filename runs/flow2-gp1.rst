Scan chains lost flops of the ring node
=======================================

Run ``flow2-gp1`` placed the netlist with clock-gated enables for the first time, and the placement check failed:

.. code-block:: text

   check: FAIL constraints/bicm_func.sdc: check_setup gives 1 warnings, see check_setup.rpt
   Warning: There are 16 unconstrained endpoints.
     u_ring.cfg_wdata[28]$_DFFE_PP_/SI

The 16 SI pins were unconnected. The stitch keeps each synchronizer's first stage ahead of its second stage, and it
took any crossing flop with a single endpoint for a first stage. Without the enable multiplexers, several ring read
registers now reach one ``ring_tx_data`` flop each through logic, so eight of those flops were stitched twice and
other flops were left out of chain 15.

``flow/scan_stitch.tcl`` now pairs two flops only where the second stage has the first as its only start point,
keeps one first stage for each second stage, cuts any loop of such pairs, and stops if the chains do not hold every
flop exactly once.

======================  =========  ==========
Figure                  before     after
======================  =========  ==========
synchronizer pairs      many       5
unconstrained SI pins   16         0
flops in the chains     8,632      8,632
flops stitched twice    8          0
======================  =========  ==========
