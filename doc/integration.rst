Integration notes
=================

``bicm`` is hardened as one flat block and handed to chip integration with its layout, netlists and timing views. It comes in two revisions. ``base`` is the design frozen at RTL freeze, and ``ph`` adds phase hopping to the precoder. Both are built in the same outline, with the same pins and the same macro placement, so you can swap one for the other at the top without moving anything. This page gives what you need to place the block, connect it and time it. The ports and registers are in the interface description (Interface of bicm), and the function, floorplan and clocking in the specification (Specification of bicm).

Outline
-------

The die is 213.84 x 109.08 um, and the core is 209.52 x 104.76 um, 2.16 um in from each die edge. The die's lower left corner is at the origin of the block. Signals are routed on M2 to M7, and M8 and M9 carry the power grid. The 13 SRAM macros sit inside the core and are covered by the block's obstructions, so nothing at the top needs to know about them.

Pins
----

Signal pins sit on the die edge. Along each stretch they follow the order below from west to east (north and south edges) or from the bottom up (west and east edges), lowest bit first, and they alternate between the two layers of their edge. The pass-through bus enters the west edge and leaves the east edge at the same heights, so that bit ``n`` of ``pt_out_data`` lines up with bit ``n`` of ``pt_in_data`` and a neighbour can run the bus straight through.

The table is generated from the routed layout by ``make pin-table``. Sign-off of ``ph`` holds its ports, pin shapes, pin order and outline to the routed ``base`` layout, so the table is the same for both revisions.

.. include:: pins.rst

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
     - Relation
   * - ``clk_core``
     - 943 ps
     - 10 ns
     - 
   * - ``clk_ring``
     - 10 ns
     - 10 ns
     - asynchronous to ``clk_core``

Each clock port drives a tree of its own inside the block. The uncertainty that the block was signed off with is 30 ps for setup and 8 ps for hold, with 5% on-chip variation on cells and nets.

``rst_core_n`` is asynchronous. You can assert and release it at any time, because it enters a two-flop synchronizer on ``clk_core``. Its path from the pin to the synchronizer is bounded to one core period (943 ps), so the top must deliver it within that. ``rst_ring_n`` belongs to the ring master and must change on ``clk_ring`` edges within the ring's 4 ns budget, because the ring node uses it after one register stage to take a start byte in the first ring cycle after the reset ends.

Either reset can be applied alone while the other domain runs. The configuration is kept through a reset of one domain and cleared only while both are in reset. A core reset that ends less than 20 ns after ``rst_ring_n`` falls may leave the configuration as it was. No port accepts a transfer while its domain is in reset, and each works from its first cycle after its reset ends. The interface description gives the full behaviour (Interface of bicm, section Resets).

Timing at the top
-----------------

Each interface has the same delay on both of its directions. Every budget counts from the mean clock arrival at the block's port registers, so the latency of the block's own tree is already inside it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input and output delay
     - Load
   * - ``bb_*``
     - ``clk_core``
     - 380 ps
     - 5 fF
   * - ``pt_*``
     - ``clk_core``
     - 520 ps
     - 5 fF
   * - ``cl_*``
     - ``clk_core``
     - 470 ps
     - 10 fF
   * - ``ring_*``, ``rst_ring_n``
     - ``clk_ring``
     - 4 ns
     - 5 fF
   * - ``scan_*`` in shift mode
     - both
     - 3 ns
     - 5 fF

The budgets assume that the block's port registers are clocked close together. In ``base`` the ``clk_core`` tree reaches its port registers 324 ps after the clock pin at SS and 171 ps at FF, on the mean, and sign-off finds none more than 17.6 ps from that mean, inside the window that it allows, 5% of the period (47.15 ps at 943 ps). The ``clk_ring`` port registers see 219 ps at SS and 117 ps at FF. In ``ph`` the ``clk_core`` figures are 321 ps and 178 ps, within 12.5 ps of the mean, and ``clk_ring`` reaches its port registers after 190 ps and 102 ps. These are the figures of sign-off runs 5 and ph3, from the project's port clock report. The block's Liberty models carry each revision's own latency in their arcs, so time the block at the top with its models and a propagated clock up to its clock pin, and the budgets above then hold without a latency of your own.

``cl_*`` is the far neighbour's link, and the frame builder slots cells at a fixed offset: a pair read from the frame store in cycle ``t`` leaves in cycle ``t + 10``, in both revisions.

Power
-----

The block's supply pins are its M9 straps, 39 for ``VDD`` and 39 for ``VSS``, each 1.2 um wide and running the height of the core at a pitch of 5.4 um. The chip's grid feeds them from above. Inside the block, via stacks join the straps to the M1 and M2 cell rails, and over each SRAM M8 straps and M5 straps join them to the macro's M4 supply pins.

The static drop limit of 3% per rail is the block's whole share, so the chip's own drop down to the M9 straps comes on top and must be budgeted at the top level. Sign-off found 1.05% on ``VDD`` in both revisions (7.36 mV, runs 5 and ph3), for a workload of 126 mW (``base``) and 127 mW (``ph``) at 943 ps with 3 mW for each SRAM, at the parity macros. Note that this figure is an estimate, because the SRAMs have a typical view only.

Register ring
-------------

The block's configuration registers sit behind the 8-bit register ring on ``clk_ring``. Their map, reset values and access rules are in the interface description (Interface of bicm, section Registers). The map is the same in both revisions. ``ID`` reads 0x42490001 in ``base`` and 0x42490002 in ``ph``, and the ``PH_EN`` bits, which ``base`` stores without effect, switch phase hopping on per channel in ``ph``. Software can tell the revisions apart by ``ID``.

Scan
----

There are 16 chains. Chains 0 to 14 hold the ``clk_core`` flops and chain 15 the ``clk_ring`` flops, so no chain changes clock. ``scan_in[i]`` feeds chain ``i``, and ``scan_out[i]`` ends it. The scan flops have only an inverted output, so a chain inverts the data an odd or even number of times by its make-up. The shift simulation reports each chain's length and polarity. In ``base`` the core chains hold 570 or 571 flops and in ``ph`` 576, and the ring chain holds 228 in both. ECO 3 adds its flag's flop to chain 11 (section ECO 3 at the top level). ``scan_en`` is held low in functional mode and opens every clock gate in shift mode.

Hand-off views
--------------

``make views REV=base`` (or any other revision) builds every view from the routed database of that revision into ``build/bicm/views/REV/``. It writes ``MANIFEST.sha256`` there, the checksum list of all of them, which a release note can name. The LEF abstract, the three Liberty files and the mode constraints are kept in the repository under ``views/REV/`` for each of the eight revisions, and sign-off compares them with a fresh build. Netlists, DEF, GDS and SPEF are not committed.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Committed
   * - ``bicm.lef``
     - abstract with size, pins and their layers, the M9 supply pins and obstructions
     - yes
   * - ``bicm_ss.lib``, ``bicm_tt.lib``, ``bicm_ff.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
     - yes
   * - ``bicm_func.sdc``, ``bicm_shift.sdc``
     - constraints of each mode
     - yes
   * - ``bicm.v``, ``bicm_pg.v``
     - routed netlist, without and with supply connections
     - no
   * - ``bicm.def``, ``bicm.gds``
     - routed layout
     - no
   * - ``bicm_ss.spef``, ``bicm_tt.spef``, ``bicm_ff.spef``
     - extracted parasitics of each corner
     - no

Each timing model is written from the routed design with its extracted parasitics, one corner to a session, from the functional constraints without their driving cells, so that no arc includes the delay of an input buffer. Note that ASAP7 has one set of extraction rules, so the three SPEF files differ only where the extraction depends on the cells of the corner. Paths into and out of the SRAMs rest on their typical view at every corner, so those arcs are estimates.

The mode constraints are the project's constraints as they resolve on the routed layout. Each port delay is written against the register pin whose clock arrival lies nearest the mean of the port registers (``-reference_pin``), so the files read on their own, without the helper that the project's constraints source. They name leaf pins of the routed netlist, so they suit that netlist and not the RTL.

Each committed view starts with a line that names its generator. The GDS is copied with the dates of its library and structure headers cleared. Two builds of the views from the same database give equal files, and so did two clean builds of ``ph``.

Revisions
---------

Everything at the block's boundary is the same in every revision. The differences are inside. ``base`` and ``ph`` are release 1.0. ``base-eco1`` and ``ph-eco1`` are ECO 1 on their routed layouts, ``base-eco2`` and ``ph-eco2`` add spare cells to those, and ``base-eco3`` and ``ph-eco3`` are ECO 3, made in metal from the spares. ``base-lp`` and ``ph-lp`` gate the SRAM clocks, ``base-fix`` and ``ph-fix`` repair four faults at the resets and the addresses, and ``base-fast`` and ``ph-fast`` are the speed grade, each in a fresh layout (sections below).

.. list-table::
   :header-rows: 1

   * - Item
     - ``base``
     - ``ph``
   * - RTL
     - the frozen RTL
     - the frozen RTL with the phase-hopping patch of ``eco/``
   * - Precoder
     - eSM precoding, phase-hopping stages as registers only
     - eSM precoding and a nine-step phase rotation of the second stream, enabled per channel by ``PH_EN``
   * - ``ID`` register
     - 0x42490001
     - 0x42490002
   * - Precoder region
     - partial blockage of 45%
     - partial blockage of 80%
   * - Outline, pins, macro placement
     - frozen at RTL freeze
     - those of ``base``, held by sign-off and ``make check-macros``
   * - Latency, read to ``cl_valid``
     - 10 cycles
     - 10 cycles
   * - Views
     - ``views/base/``
     - ``views/ph/``

.. list-table:: Routed figures
   :header-rows: 1

   * - Figure
     - ``base``
     - ``ph``
     - ``base-eco1``
     - ``ph-eco1``
   * - Placed cells, taps and fill left out
     - 50,924
     - 52,356
     - 50,961
     - 52,393
   * - Core filled by cells and macros, with taps (sign-off's figure)
     - 52.8%
     - 53.7%
     - 52.8%
     - 53.7%
   * - Static drop, ``VDD``
     - 1.05%
     - 1.05%
     - 1.05%
     - 1.05%
   * - Setup slack, func, SS / TT / FF
     - +32.2 / +195.6 / +251.5 ps
     - +19.3 / +216.7 / +265.1 ps
     - +32.2 / +194.9 / +250.3 ps
     - +19.3 / +215.8 / +265.7 ps
   * - Hold slack, func, SS / TT / FF
     - +16.3 / +12.3 / +9.9 ps
     - +19.8 / +12.8 / +5.9 ps
     - +16.3 / +12.3 / +9.9 ps
     - +18.3 / +12.0 / +6.6 ps
   * - ``clk_core`` port registers, farthest from their mean arrival
     - 17.6 ps
     - 12.5 ps
     - 17.6 ps
     - 12.5 ps

The figures come from sign-off runs signoff-run5, signoff-ph3, signoff-base-eco1 and signoff-ph-eco1, and the slack figures from sign-off's timing with extracted parasitics. Paths into and out of the SRAMs are estimates, because their views are typical only.

ECO 1 at the top level
----------------------

``base-eco1`` and ``ph-eco1`` change the block's behaviour at the register ring only:

* A read of ``DROPPED`` returns the frames rejected since the previous read, or since the core reset, and restarts the count. Software that summed the values of 1.0, or read them as a running total, must now add the values up. A host must not cut a read of ``DROPPED``, because a cut read after its byte 3 restarts the count and loses the value.
* ``ID`` reads 0x42490011 in ``base-eco1`` and 0x42490012 in ``ph-eco1``, so software can tell a block with the change by bit 4.
* A read that closely follows a cut read is refused without a fetch when it cannot start by its byte 4. 1.0 refused such a read too, but after fetching it.

The ECO leaves alone everything else at the boundary: the outline, pins and pin order, power pins and grid, macros, placement, clock tree and scan chains (the new gates hold no flop), the port budgets and the latency. The LEF abstract is the same as that of the 1.0 revision apart from its first line, so the top level can keep its abstract. The timing models and mode constraints are written anew from the ECO layout, and they differ from 1.0 in small amounts and in the register named as each port delay's reference pin, so time the ECO revision with its own views from ``views/base-eco1/`` or ``views/ph-eco1/``. The changed paths, all inside the block, have at least +69.8 ps of setup slack at SS and +50.8 ps of hold slack at FF after routing (the run records of the two ECO runs).


Spare cells (ECO 2)
-------------------

``base-eco2`` and ``ph-eco2`` hold 56 and 64 clusters of spare cells on a lattice of 17.46 um over the standard-cell area, clear of the macros, so that every placed cell lies within 20 um of a cluster (specification, ECO 2). Each cluster holds the same 25 spares and 7 tie cells, named ``spare_cNN_KIND_I``. ``scripts/spare_report.py`` lists each cluster's place and contents. A metal-only change takes the nearest free spare of the kind it needs, lifts its input from the tie net and wires its pins in metal; the spares are do-not-touch, and their outputs are open. The block's boundary, timing models and LEF abstract are those of ECO 1 within small amounts.

ECO 3 at the top level
----------------------

``base-eco3`` and ``ph-eco3`` are ECO 3, made in metal alone on the routed ``base-eco2`` and ``ph-eco2`` layouts. They change the block's behaviour at the register ring only:

* ``DROPPED`` bit 16 (``OVERFLOW``) reads 1 when a frame was rejected while the count held 65,535, so software can tell a saturated count from exactly 65,535 rejected frames. The flag restarts with the count, at a core reset and on every fetched read of ``DROPPED``, and a cut read loses it with the count (Interface of bicm, section Reading ``DROPPED``).
* ``ID`` reads 0x42490031 in ``base-eco3`` and 0x42490032 in ``ph-eco3``, so software can tell a block with the flag by bit 5.

Every cell, fill included, keeps its master and place, and the change takes ten spares of one cluster and rewires them on the metal and via layers only. The masks that differ from release 1.2 are listed in the release note. The boundary stays that of ECO 2: outline, pins and pin order, power pins and grid, macros, port budgets and latency. The LEF abstract is the same as that of the ECO 2 revision apart from its first line, so the top level can keep its abstract. Time the ECO 3 revision with its own timing models and mode constraints from ``views/base-eco3/`` or ``views/ph-eco3/``.

The flag's flop joins ``clk_core``'s tree on a free-running leaf and the scan chain of its neighbour (specification, ECO 3). The chain that holds it grows by one flop and changes polarity, so a tester's patterns for that chain must be generated from the ``base-eco3`` or ``ph-eco3`` netlist, not reused from release 1.2:

.. list-table::
   :header-rows: 1

   * - Revision
     - Chain
     - Flops
     - Polarity
   * - ``base-eco3``
     - 11
     - 571 (570 before)
     - inverting (not inverting before)

   * - ``ph-eco3``
     - 11
     - 577 (576 before)
     - inverting (not inverting before)

Power revisions at the top level
--------------------------------

``base-lp`` and ``ph-lp`` have the function of ECO 3 and gate the clock of each SRAM port by that port's access enable, so a macro is clocked only in the cycles in which it reads or writes. Nothing changes at the block's boundary: the outline, pins and pin order, power pins and grid, the 13 macros at their places, the port budgets, the latency of 10 cycles and the throughput of 2,025 cycles a 16QAM block. ``ID`` reads as in ECO 3 (0x42490031 and 0x42490032), since the function is the same, so software cannot tell a power revision from ECO 3, and need not.

Each layout is new, in the outline of its 1.0 revision, so every cell and wire may differ from ECO 3. The LEF abstract equals that of release 1.3 apart from its first line, so the top level can keep its abstract. Time the power revision with its own timing models and mode constraints from ``views/base-lp/`` or ``views/ph-lp/``. The scan chains are stitched afresh, so a tester's patterns must be generated from the ``base-lp`` or ``ph-lp`` netlist.

In shift mode scan enable opens every gate, as it opens the block's other clock gates, so the macros are clocked in every shift cycle as in release 1.3. Their contents are not kept through a scan test in any revision. In capture the gates follow the access enables, as in functional mode.

The workload power falls from 125.7 mW and 126.9 mW in release 1.3 to the figures below, with the specification's 3 mW for each SRAM included. Budget the chip's grid and its drop for the lower figure only where the workload is like the specification's. A block that reads and writes every SRAM in every cycle would draw up to the release 1.3 figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base-lp``
     - ``ph-lp``
   * - Power at the workload
     - 57.92 mW
     - 58.35 mW
   * - SRAMs, Liberty power and 3 mW each
     - 44.22 mW
     - 44.21 mW
   * - Static drop, worst rail
     - 0.47%
     - 0.44%
   * - Worst setup at SS, hold at FF
     - +24.7 ps, +8.2 ps
     - +29.3 ps, +7.9 ps

The figures come from the clean sign-off runs signoff-base-lp and signoff-ph-lp. The port budgets and the clock arrival at the port registers are those of every other revision (16.8 ps and 16.7 ps from their mean, within sign-off's window of 47.15 ps).

Repair revisions at the top level
---------------------------------

``base-fix`` and ``ph-fix`` are the revisions to integrate. They have the function of the power revisions with five faults repaired, and nothing else changes at the block's boundary: the outline, pins and pin order, power pins and grid, the 13 macros at their places, the port budgets, the latency of 10 cycles and the throughput of 2,025 cycles a 16QAM block. ``ID`` reads as in the power revisions (0x42490031 and 0x42490032), so software cannot tell a repaired block by ``ID``. What a host or a receiver sees differently:

* After a core reset ``bb_tready`` first rises one cycle later than before, in the cycle after ``cl_up`` rises. A ``CH_EN`` write held through the reset is then in place before the first beat is judged, as the rule for ``CH_EN`` asks.
* The credit count is 0 after every core reset that ``cl_up`` shows, however short. Before, a credit sent in the last cycle before ``cl_up`` fell could survive a one-cycle reset, and a receiver that returned 255 credits after it wrapped the count to 0 and stalled the link.
* A ``CH_SETUP`` write that lowers ``D`` below a channel's block phase keeps every pair of that channel inside its ``D`` x 4,096 area. Before, the addresses ran past the area into another channel's part of the time-interleaver store.
* A ring access that the core has answered is not run again after a core reset shorter than about one ring cycle. Before, a read of ``DROPPED`` could then return 0 instead of its count, and a ``COMMIT`` could move the set a second time.
* A ring read that a core reset of any length cuts before its value is fetched ends ``REFUSED``. The ring node now sees every core reset for at least one ring cycle, and refuses accesses whose byte 1 arrives in that time. Before, a reset shorter than about one ring cycle went unseen by the node, the read was fetched after the reset, and a read of ``DROPPED`` ended ``ACCEPTED`` with 0.

Each layout is new, in the outline of its 1.0 revision, with the spare clusters of ECO 2. The LEF abstract equals that of release 2.0 apart from its first line, so the top level can keep its abstract. Time each repair revision with its own timing models and mode constraints from ``views/base-fix/`` or ``views/ph-fix/``, and generate scan patterns from its own netlist, because the chains are stitched afresh.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base-fix``
     - ``ph-fix``
   * - Power at the workload, 3 mW a SRAM included
     - 57.21 mW (``base-lp``: 57.92 mW)
     - 57.90 mW (``ph-lp``: 58.35 mW)
   * - Static drop, worst rail
     - 0.44%
     - 0.60%
   * - Worst setup at SS, hold at FF
     - +28.6 ps, +9.3 ps
     - +25.7 ps, +7.3 ps
   * - Mean ``clk_core`` arrival at the port registers, SS
     - 338 ps
     - 330 ps
   * - Port registers around that mean, SS (sign-off's window 47.15 ps)
     - 27.8 ps
     - 30.3 ps

The figures come from the clean sign-off runs signoff-base-fix-held and signoff-ph-fix-held. The block's timing models carry each register's own arrival, so time the block with its views.

Speed grade at the top level
----------------------------

``base-fast`` and ``ph-fast`` run at a core clock of 833 ps (1.2 GHz) with the function, ``ID``, latency and throughput of the power revisions. They carry the five faults that the repair revisions mend. Nothing changes at the block's boundary: the outline, pins and pin order, power pins and grid, the 13 macros at their places, and the LEF abstract, which equals that of release 2.0 apart from its first line. The outside delays that the block was signed off with stay those of 943 ps, because the chip's wires stay: ``bb_*`` and the other ports 380 ps, ``pt_*`` 520 ps and ``cl_*`` 470 ps of the 833 ps cycle, ``ring_*`` 4 ns, and 3 ns for every port in shift. The reset and the ring crossings are bounded at one core cycle, 833 ps, in both modes. Time each grade revision with its own timing models and mode constraints from ``views/base-fast/`` or ``views/ph-fast/``, which are written at 833 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base-fast``
     - ``ph-fast``
   * - Mean ``clk_core`` arrival at the port registers, SS and FF
     - 235 ps, 145 ps
     - 331 ps, 183 ps
   * - Port registers around that mean, SS (window 41.65 ps)
     - 25.0 ps
     - 27.4 ps
   * - Worst setup at SS, hold at FF
     - +36.0 ps, +2.0 ps
     - +3.6 ps, +9.4 ps
   * - Power at the workload at 833 ps, 3 mW a SRAM included
     - 59.39 mW (``base-lp`` at 943 ps: 57.92 mW)
     - 60.93 mW (``ph-lp``: 58.35 mW)
   * - Static drop, worst rail
     - 0.94%
     - 0.47%

The figures come from the clean sign-off runs signoff-base-fast-2 and signoff-ph-fast-2. The slack at the pass-through inputs is small in both (hold +2.0 ps at FF in ``base-fast``, setup +3.6 ps at SS in ``ph-fast``), so leave the top's wires to ``pt_in_data`` no longer than the 520 ps budget, and time the block with its views rather than with a flat netlist of different extraction. The clock latency differs between the two revisions by about 95 ps at SS, so balance the top's tree for the revision that you place.
