SRAM clocks on the register tree
================================

The SRAM clock pins are taken off the clock net before the tree is built and hung on the register tree after it
(``flow/clock_tree_pre.tcl`` and ``flow/clock_tree_post.tcl``), so that each macro is clocked about 35 ps ahead of
the registers that launch into it.

In run ``flow2-cts1`` the pins were joined straight to the nearest tree net. Each macro clock pin takes 25 fF, so a
``BUFx2`` leaf driver with two macros on its net took 327 ps:

.. code-block:: text

   clock: slow corner, SRAMs lead the register mean of 318.4 ps by -313.5 to -41.0 ps

In run ``flow2-cts2`` every macro has its own ``BUFx12f`` beside its pins. Its input takes the nearest tree net whose
arrival gives the lead, and up to eight nearby nets are tried and timed. The report is written to
``sram_clock.rpt``.

===========================  ================  ================
Figure (``flow2-cts1/2``)    before            after
===========================  ================  ================
lead at the slow corner      -313 to -41 ps    29 to 43 ps
lead at the fast corner      -136 to -13 ps    8 to 23 ps
hold buffers after the tree  not run           2,204
===========================  ================  ================

The lead shrinks at the fast corner with the tree's own delay, so the SRAM input hold of 50 ps is still partly met by
hold buffers there. The same hook reports the port registers against the mean arrival (``port_clock.rpt``), with
clock gate pins left out as sign-off does. In ``flow2-cts2`` they lay within 14.7 ps of the mean at the slow corner.
In ``flow2-route2`` the tree came out differently and the cell link registers behind ``u_link.u_pair_gate`` lay
90 ps late at the slow corner, which the hook reports but does not mend.
