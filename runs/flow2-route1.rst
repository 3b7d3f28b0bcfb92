Router violations at the frame store pins
=========================================

Run ``flow2-route1`` routed with 1,467 tracks of overflow against the adjusted capacity at global route (all with
free tracks, 0.2% of the die over 100%) and met setup there, but detailed routing stopped at 871 violations:

.. code-block:: text

   366 Metal Spacing on M4, 165 Lef58SpacingEndOfLine on M4, 128 Lef58EolKeepOut on M4,
   119 Short on M4, 53 Corner Spacing on M4, 10 Lef58EolKeepOut on M5, 4 Cut Spacing on V3, 4 Lef58EolKeepOut on M2
   871 in all after 5 rounds of the router

All M4 markers lay on the pin columns of four frame store macros (x = 56.5, 91.2, 109.9 and 126.0 um), between pin
wires and the macros' own M4 supply bars, which end 48 nm inside the macro edge. The clean macros were those where no
M5 track crosses the 24 nm pin column. Where one does, the router drops a via onto the pin beside the supply bars.

``flow/macro_place.tcl`` now moves each macro right by whole sites (at most seven) until no M5 track crosses its pin
column. The final report also times on global-route estimates (``flow/final_pre.tcl``), because the extractor
refused the shorted layout (RCX-0577) and stopped the stage before the GDS.

============================  ==================  ==================
Figure                        ``flow2-route1``    ``flow2-route2``
============================  ==================  ==================
router violations             871                 0
global route overflow         1,467 tracks        1,376 tracks
worst setup at global route   +23.2 ps            +11.7 ps
design area, utilization      11,308 um2, 49%     11,315 um2, 49%
============================  ==================  ==================
