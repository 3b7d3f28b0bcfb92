Project checks
==============

Sign-off covers function, timing and layout of ``bicm``. Five short checks of the project cover what it does not measure: the scan chains in shift simulation, unknown control outputs after reset, the SLVT share, the utilization of the core against the plan, and a report of the clock arrival at the port registers. A sixth holds the macro placement of the ``ph`` revision to that of ``base``, and a seventh holds a clean build of ``base`` and ``ph`` to the checksums of release 1.0. Two more serve the spare cells and the metal-only ECO: the spare report, and the comparison of the masks with those of the start layout. Each one prints its progress, ends with a line that names its figure, and fails with a non-zero exit when it misses its limit or cannot run. A missing file, a line that cannot be read and a simulation that does not finish are failures.

The checks take their inputs from make variables, so the same targets run on the placed and on the routed design. By default they read ``3_place`` of the revision that ``REV`` names. For the routed design, set ``CHECK_STAGE=6_final`` and ``CLOCK_STAGE=6_final``. The scripts are in ``scripts/``, and the simulator's command line is in ``tools/checks.mk``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Target
     - Input
     - Passes when
   * - ``check-scan``
     - ``$(CHECK_STAGE).v``, scan report
     - every one of the 16 chains shifts a pattern from ``scan_in`` to ``scan_out``
   * - ``check-xstate``
     - RTL and ``$(CHECK_STAGE).v``
     - no control output is unknown after the resets end
   * - ``check-slvt``
     - ``$(CHECK_STAGE).def``
     - SLVT cells are at most 32% of the standard cells
   * - ``check-utilization``
     - ``$(CHECK_STAGE).def``
     - cells and macros fill at most ``UTILIZATION_LIMIT`` percent of the core
   * - ``port-clock``
     - ``$(CLOCK_STAGE).odb``, SPEF if present
     - the layout has a clock tree and every port register has an arrival at both corners
   * - ``check-macros``
     - ``6_final.def`` of ``REV`` and of ``base``
     - every macro of ``base`` has its namesake in ``REV`` with the same master, position and orientation, fixed, and ``REV`` has no other macro

``make checks`` runs the first five. ``make checks-bad`` runs each on its damaged input from ``tests/cases/`` and passes only when every check fails there with the expected message. The macro comparison has its own pair of targets, ``check-macros`` and ``check-macros-bad``, and ``make signoff REV=ph`` runs the first.

Scan shift
----------

``scripts/scan_chains.py`` follows each chain in the netlist from ``scan_out[i]`` back to ``scan_in[i]`` through the SI pins, buffers and inverters. It counts the flops and the inversions, and it fails when a chain passes through any other cell, when a scan flop is on no chain, or when the chain differs from the scan report that the stitch step writes. Every SDFH inverts because it has only QN, so a chain with an odd number of flops and inverters returns the complement of its input.

The testbench ``scripts/scan_shift_tb.sv`` then simulates the netlist in four states with the kit's cell models, which are read from the platform at run time. The kit has models for RVT cells alone, so a copy of the netlist names the RVT cell in place of each LVT and SLVT cell of the same function. Both clocks run at 10 ns in phase, ``scan_en`` is high, and the resets and functional inputs are held. Each chain takes its own pattern (a flush of ``0011`` and then a pseudo-random sequence), and after its length in cycles ``scan_out`` must give that pattern, inverted where the trace says so, for at least 96 bits. An unknown bit is a mismatch.

The check shows that each chain is connected, has the length of the trace, shifts on its clock with ``scan_en`` high, and has the polarity that the trace gives. Note that it runs without delays, so hold in shift mode is left to timing. It does not show that a chain holds only the flops of one clock. The floorplan check covers that from the netlist.

Reset with unknown start
------------------------

``scripts/xstate_tb.sv`` runs the RTL and then the netlist from an all-unknown start, with the macro models of ``models/``. Every input other than the resets is held at its idle value from time 0 (valid and start bits low, data zero, ``scan_en`` low). Both resets are held low for four ring cycles and end together on a falling edge of ``clk_ring``. After that, ``bb_tready``, ``cl_valid`` and ``cl_up`` are sampled on every falling edge of ``clk_core``, and ``ring_tx_valid`` and ``ring_tx_start`` on every falling edge of ``clk_ring``, for 300 ring cycles. ``pt_out_valid`` is sampled from the second core clock on, even in reset, because the pass-through has no reset. Any X or Z fails the run.

Data outputs and ``scan_out`` are not control outputs and are not sampled.

SLVT share
----------

``scripts/check_vt_share.py`` counts the cells of the DEF by the suffix of their names (``_R``, ``_L``, ``_SL``), with sizes and classes taken from the kit's LEF. Taps, fill and decap cells carry no logic, so they are counted out and their number is printed. Macros are not standard cells. The limit is the specification's Vt mix, at most 32% of the cells (``SLVT_LIMIT``).

Utilization
-----------

``scripts/check_utilization.py`` divides the area of the standard cells and the macros by the core, which is the bounding box of the rows in the DEF. Taps, fill and decap are counted out and printed. The result is printed against the planned figure of the revision (48% for ``base``, about 52% for ``ph``). The check fails above ``UTILIZATION_LIMIT``, which is 52 by default.

The specification states the outline's utilization for the scan-inserted netlist, so the check reads the first placement with the chains stitched (``3_3_place_gp``, set by ``UTILIZATION_STAGE``), whatever stage the other checks read. The clock tree and repair add about 2.5 points after that, and the routed figures are given in the run records. Note that sign-off's own utilization counts the taps as well, so its figure is about 0.5 points higher on this design.

Clock arrival at the port registers
-----------------------------------

``scripts/port_clock_report.tcl`` reads the database at the slow (SS) and fast (FF) corners with propagated clocks, from the SPEF when one is given and from placement estimates otherwise. It collects the flops on the timed paths of each interface (baseband, pass-through and cell link on ``clk_core``, the ring on ``clk_ring``). For each clock and corner it prints the insertion delay over all flops (mean, least and greatest), the arrival at the port flops of each interface, and the port flop farthest from the mean of the port flops. Each arrival is taken midway between its early and late values.

The window itself, 5% of the clock's period (47.15 ps for ``clk_core`` at 943 ps), is judged by sign-off's clock check, not here. The report prints it beside each clock's farthest register. The report is for work on the clock tree before routing. It fails when the layout has no clock tree, which it detects as a clock port that drives more than 8 pins, and when a port register has no arrival.

Macro placement against the frozen layout
------------------------------------------

The ``ph`` revision is built in the outline frozen at RTL freeze, with the macro placement of ``base``. Sign-off's frozen check holds the ports, pins and outline to the routed ``base`` DEF, but it can hold the placement only of every cell at once, and the drop adds and moves standard cells. ``scripts/check_macros.py`` therefore compares the macros alone. It takes the macro masters from the LEF files (class ``BLOCK``), reads the component of each from both DEF files, and prints one line for each macro of ``base``. A macro that is missing, has another master, stands elsewhere, is turned differently or is not fixed fails the check, and so does a macro of the revision that ``base`` does not have. Positions are compared exactly, in database units.

Run it on the routed layouts of both revisions::

  make check-macros REV=ph

Released views of the frozen revisions
--------------------------------------

The power and repair revisions take their outline from the routed ``base`` and ``ph`` layouts, which must stay those of release 1.0. ``make check-release REV=base`` (or ``ph``) builds the revision's views and compares the checksum list of all 13 files (LEF, Liberty, constraints, both netlists, DEF, GDS and the three SPEF files) with ``views/REV/MANIFEST.sha256``, which holds the released checksums. Any difference fails it. ``make signoff`` of a power or repair revision runs it on the 1.0 layouts that it starts from. ``make check-release-bad`` changes one checksum in a copy of the list and passes only when the comparison then fails.

ECO revisions
-------------

The layout stages of the ECO revisions, with ``make eco-paths``, the changed-mask comparison below and the checks of a metal-only change, run at commit ``6427563``. They are kept in the tree, but the build no longer reaches them. There, for ``base-eco1`` and ``ph-eco1``, ``make checks CHECK_STAGE=6_final CLOCK_STAGE=6_final`` reads the ECO layout for the scan shift, the four-state reset (on the patched RTL and the ECO netlist), the SLVT share and the port clock report. The scan shift traces the ECO netlist against the start revision's stitch report, since the ECO adds no flop. The utilization check and the floorplan check read the start revision's placement, because the ECO keeps every cell of it in place and adds only the cells that sign-off's frozen check counts. ``make eco-paths REV=base-eco1`` reports the worst setup and hold path through each new cell at SS and FF, before and after routing, one corner to a session. It is a report and has no limit. Sign-off's timing judges the same paths.

Spare cells
-----------

``scripts/spare_report.py`` reads the routed DEF of a revision that holds spares (``base-eco2`` and ``ph-eco2``, and ``base-eco3`` and ``ph-eco3``, which use them) and writes ``spares.rpt`` into the revision's reports folder::

  make spares REV=base-eco2

The report lists every cluster with its centre, spread and cells. The check fails when a placed standard cell lies more than 20 um (Manhattan, ``SPARE_RADIUS``) from the nearest cluster centre, which is the rule of the specification's ECO 2 section.

The spares are then sorted into free and used ones. A spare is free while all its inputs are on one tie net of its own cluster and its output is open. Any other spare is used, and the report lists it with the net on each of its pins (``open`` for a pin on no net). Tie cells are not counted as spares. A table gives the number of free spares of each kind in each cluster, so you can see what a metal-only change has left. The check fails when a spare input is on no net, because it would float, and when a tie net has a driver other than its own tie cell.

For each kind of spare, the report gives the largest distance from a placed standard cell to the nearest spare of that kind, over all its spares and over the free ones, and names the cell. Spares, fill, decap, taps and macros are not counted as placed cells. Distances are Manhattan, between cell centres. These figures are a record and have no limit. Each kind above 20 um is marked, and most are, because a kind has one or two spares in a cluster and these lie off its centre. The spread of a cluster (its cell furthest from the centre) is about 5 um in the median cluster and up to 36 um where fill was scarce.

Last, the gates of ECO 1 are mapped onto the free spares as a trial of the mix (specification, section ECO 2).

.. list-table:: Largest distance from a placed cell to the nearest spare of each kind, every spare free
   :header-rows: 1
   :widths: 25 25 25 25

   * - Kind
     - In a cluster
     - ``base-eco2`` (um)
     - ``ph-eco2`` (um)
   * - ``AND2x2``
     - 4
     - 22.11
     - 23.52
   * - ``AND3x1``
     - 2
     - 25.60
     - 26.41
   * - ``AND3x2``
     - 1
     - 25.84
     - 26.65
   * - ``AND4x1``
     - 2
     - 27.46
     - 26.49
   * - ``AO22x1``
     - 1
     - 29.73
     - 28.62
   * - ``BUFx2``
     - 1
     - 29.24
     - 22.95
   * - ``ICGx1``
     - 1
     - 29.73
     - 28.59
   * - ``INVx1``
     - 2
     - 20.33
     - 19.98
   * - ``NAND2x1``
     - 1
     - 29.32
     - 22.92
   * - ``NAND3x1``
     - 1
     - 31.35
     - 27.13
   * - ``NAND3x2``
     - 1
     - 25.79
     - 26.68
   * - ``NOR2x1``
     - 1
     - 29.00
     - 22.98
   * - ``NOR3x1``
     - 1
     - 31.35
     - 27.11
   * - ``OA22x2``
     - 1
     - 29.73
     - 28.62
   * - ``OR2x2``
     - 2
     - 23.30
     - 23.41
   * - ``SDFHx1``
     - 1
     - 29.70
     - 28.62
   * - ``XNOR2xp5``
     - 1
     - 27.67
     - 26.70
   * - ``XOR2xp5``
     - 1
     - 27.67
     - 26.70

Both layouts pass the reach check (19.73 um in ``base-eco2`` over 52,753 placed cells, 19.80 um in ``ph-eco2`` over 54,441), and all their spares are free (1,400 and 1,600). Only ``INVx1`` in ``ph-eco2`` stays within 20 um. A change that needs a kind beyond its distance here takes the spare from a farther cluster, or builds the gate from other spares.

``make signoff`` runs ``spares``, ``check-spares-bad`` and ``check-spares-used-bad`` on every revision that holds spares.

Changed masks
-------------

A metal-only ECO must leave every base layer of its start layout as it is. ``scripts/mask_diff.py`` compares the GDS of a revision with the GDS of its start revision (``ECO_START`` in ``scripts/eco.mk``), layer by layer and datatype by datatype, and writes ``masks.rpt`` into the revision's reports folder. Build both layouts first, then run::

  make masks REV=base-eco3

Sign-off's frozen check compares the databases. This check reads the GDS, from which the masks are made.

The layers are named at run time from the kit's layer properties (``asap7.lyp``) and the layer map in its technology file (``asap7.lyt``), both in the platform's ``KLayout`` folder. The metal and via layers M1 to M9 and V0 to V8, with their drawing, pin and label datatypes, may differ. Any other layer that differs fails the check. A file that cannot be read, database units or top cells that do not match, and a layer that cannot be named fail it too. Note that the GDS merge draws the placement blockages and the regions of the DEF on two layers that the kit does not name (31/0 and 32/0 in these layouts). Such a layer is named only when it holds exactly the blockages or the regions of the DEF beside its GDS, and it must not differ either.

The two layouts are first compared cell by cell with KLayout's ``LayoutDiff``. A layer that is equal in every cell and in the placement of every instance is equal when flattened, so it is not flattened. Each other layer is flattened from the top cell in both files and the two are XORed with KLayout's region booleans, in tiles of 50 um on ``THREADS`` threads. Where all differences lie in the top cell, as for new wires or a moved cell, only the boxes of the shapes and instances that differ are read, because nothing outside them can differ. A difference inside another cell reaches every instance of it, so its layers are XORed whole. ``--full`` XORs every layer over the whole layout.

The report lists every layer with its name, its class (metal, base, or other for the DEF's layers) and whether it differs. For a layer that differs it gives the polygons and the area that the ECO adds and removes, counted after merging, and the texts that it adds and removes. The last lines give the verdict and the run time.

.. list-table:: Mask comparison on the ECO 2 layouts, 4 threads
   :header-rows: 1
   :widths: 25 15 45 15

   * - Comparison
     - Result
     - Layers that differ
     - Time
   * - ``base-eco2`` against ``base-eco1``
     - FAIL
     - 10 base layers: well pin, P_SUB pin, Gate, GCut, Active, LIG, LISD, SDT, SLVT, LVT. 10 metal and via layers: V0 to V3, M1 to M4, M1 pin, M2 pin
     - 26 s
   * - ``ph-eco2`` against ``ph-eco1``
     - FAIL
     - the same 20 layers
     - 35 s
   * - ``base-eco2`` against itself
     - PASS
     - none
     - 10 s
   * - a cell of ``base-eco2`` shifted by one site
     - FAIL
     - 14 base layers: well, well pin, fin, P_SUB pin, Gate, GCut, Active, Nselect, Pselect, LIG, LISD, SDT, SLVT, BOUNDARY. V0, M1, M1 pin
     - 8 s

The spare stage of ECO 2 placed cells where fill and decap stood, so its base layers differ, as the first two rows show. The shifted cell is the ``AO32x1`` at (106.812, 54.540) um, and ``make check-masks-bad REV=base-eco2`` took 18 s with the copy written. With ``--full``, the two ECO 2 comparisons and the shifted cell gave the same layers and figures in 167 s, 169 s and 136 s. The comparisons of ``base-eco3`` and ``ph-eco3`` will be the first on a metal-only change.

At commit ``6427563``, ``make signoff`` of ``base-eco3`` and ``ph-eco3`` runs ``masks`` and ``check-masks-bad``.

Gated SRAM clocks
-----------------

In the power revisions, and in the repair and grade revisions built on them, each SRAM clock pin must be driven through its own port's clock gate, which the clock-tree stage keeps between the tree and the macro (specification, section Power). ``scripts/check_gated_clocks.py`` reads the routed DEF and, for each of the 25 clock pins (``rclk`` and ``wclk`` of the twelve register files, ``clk`` of the state memory), follows the pin's net back through buffers alone. The driver it reaches must be the ``GCLK`` pin of that port's gate in the macro's wrapper (``u_read_gate``, ``u_write_gate`` or ``u_gate``). The gate's clock input must be on a net of the tree of ``clk_core``, neither the port itself nor a tie, floating net, its own output or another gate's output, and its enable must be on a net that no tie cell drives. The check prints one line for each pin with its buffers, gate and the gate's clock net, and fails on any pin that misses, or when it finds no macro::

  make check-gated-clocks REV=base-lp
  make check-gated-clocks-bad

``check-gated-clocks-bad`` builds the routed ``base`` layout, or finds it up to date, whose macro clocks come from the tree through buffers alone, and passes only when the check fails there on all 25 pins, with the line that names the state memory's clock.

``make sram-clock REV=...`` reports, on the routed layout of any revision, each macro clock pin's arrival, the mean arrival at the registers that launch its inputs and at those that capture its outputs, its lead, the delay of its gate and buffer, its transition, the worst setup and hold slack into its inputs and out of its outputs, and the setup and hold slack of its gate's enable. Each corner is read in a session of its own, with parasitics extracted at that corner, into ``sram_clock_routed_ss.rpt`` and ``sram_clock_routed_ff.rpt`` of the revision's reports folder. A value that cannot be found stops the report with a failure. On a database with one macro clock pin disconnected it failed with ``no rising clk_core arrival``.

``make check-gating-bad`` builds two wrong designs of the power revision and passes only when the ``passthrough`` run fails on both with a wrong pair at the scoreboard: a frame store whose write gate opens a cycle after the write (``tests/cases/gating_write_late.sed``), and a parity store whose read gate takes the write enable (``tests/cases/gating_parity_read_write.sed``). It first runs ``passthrough`` on the revision itself, which must pass.

``make duty`` counts the cycles in which each SRAM port is enabled in the ``workload`` run, with a probe bound into the macro wrappers of the locked testbench (``scripts/duty_probe.sv``), and ``scripts/power_table.py`` gives sign-off's power of a run by part, kind, unit and macro beside that duty. The table fails when its instances do not add up to the run's ``power_mw``, and the duty run fails unless the workload ends with ``BENCH PASS`` and all 13 macros report.

``make signoff`` of a power or repair revision runs ``check-gated-clocks``, ``check-gated-clocks-bad``, ``sram-clock`` and ``check-gating-bad``, with the spare report and its bad inputs, ``check-macros`` against ``base``, and ``check-release`` of the 1.0 layouts it starts from.

SRAM clock leads of the speed grade
-----------------------------------

In ``base-fast`` the clock tree stage chooses a lead for each gated SRAM clock pin and writes it to ``sram_clock_leads.txt`` in the revision's reports, and in ``ph-fast`` the trim on the routed layout chooses them. The trim writes the choice of every pin, with the reach choices that it made, to ``sram_clock_leads_routed.txt`` (specification, section SRAM clock leads). ``make sram-clock`` then reads the final layout on extracted wires at SS and FF, one corner to a session, and at SS compares each gated pin's lead with that choice. The lead is the mean clock arrival at the flops that launch the pin's own inputs, less the pin's arrival, in both places. Every gated pin must have a chosen lead and every chosen lead a gated pin, and the check fails on any pin more than 5 ps (``SRAM_CLOCK_LEAD_LIMIT``) from its choice, or on a line of the list that it cannot read. It prints one line for each pin with its lead, its choice and the difference. A pin chosen by reach is held to the lead that the trim gave it, so for such a pin the check shows that the spare stage after the trim left it there, and the specification gives how far it stays below its window.

``make check-leads-bad REV=base-fast`` (or ``ph-fast``) adds 30 ps to the first chosen lead of a copy of the list and passes only when the check then names that pin, with its new choice, as over the limit and fails. Before the trim on the routed layout, the check failed on the routed ``base-fast`` layout itself with 10 pins over the limit.

Switchover at the grade's period
--------------------------------

The testbench's ``switchover`` run cannot serve at 833 ps: it issues its second ``COMMIT`` 215 core cycles before a block starts, so that the status byte, which the ring carries at its own clock, leaves just before the block, and at 833 ps the byte leaves 1.5 ns after the block has started, which the run reports as a failure of its own timing before it checks a configuration version. ``make bench-switchover-grade REV=base-fast`` (or ``ph-fast``) stands in. It copies the testbench, changes that count alone to the same time at the revision's period (243 cycles at 833 ps), checks that exactly one line changed, and runs ``switchover`` on the revision's sources at 833 ps, which must pass with every version check. ``make check-switchover-grade-bad`` runs the unchanged testbench's ``switchover`` at 833 ps and passes only when it fails with the edge message.

Repairs taken out
-----------------

``make check-fix-bad REV=base-fix`` (or ``ph-fix``) runs the ``resets``, ``credits``, ``ring``, ``switchover`` and ``dropped`` runs on the repair revision, which must pass, and then each on a copy of its sources with one repair taken out by an edit of ``tests/cases/``: ``bb_tready`` raised in the first cycle after a core reset (``fix_ready_hold_lost.sed``, ``resets``), the credit input kept through a reset cycle (``fix_credit_kept.sed``, ``credits``), a block's first phase left unreduced (``fix_phase_unreduced.sed``, ``ring``), the acknowledge cleared by the core reset (``fix_ack_reset.sed``, ``switchover``) and reads fetched after a core reset that the ring node has not yet seen (``fix_read_unheld.sed``, ``dropped``). Each wrong run must fail with the line that names its fault (verification, section Repair revisions), and the target fails when a wrong run passes, its line is missing or its edit matches nothing. ``make signoff`` of a repair revision runs it.

Running the checks
------------------

Run the checks from the root of the repository::

  make checks
  make checks CHECK_STAGE=6_final CLOCK_STAGE=6_final
  make check-utilization REV=ph
  make checks-bad

Each check writes its logs to ``build/bicm/checks/REV/``. Every run takes less than a minute with four threads.

.. list-table:: Damaged inputs
   :header-rows: 1
   :widths: 25 40 35

   * - Target
     - Damage
     - Expected failure
   * - ``check-scan-bad``
     - ``tests/cases/scan_shift_bad.sed`` ties the scan enable of the first scan flop in the netlist low
     - bits wrong on that flop's chain
   * - ``check-xstate-bad``
     - ``tests/cases/xstate_bad.sed`` removes the reset of ``bb_tready`` in a copy of the RTL
     - ``bb_tready`` unknown after reset
   * - ``check-slvt-bad``
     - ``tests/cases/vt_share_bad.def``, 4 SLVT cells of 10, with 6 taps and 8 fill cells that would hide them if counted
     - 40% SLVT
   * - ``check-utilization-bad``
     - ``tests/cases/utilization_bad.def``, 20 scan flops in a core of 11.7 um2
     - 62.5% utilization
   * - ``port-clock-bad``
     - ``tests/cases/port_clock_bad.tcl`` moves the core flops from the tree onto the clock port
     - no clock tree
   * - ``check-release-bad``
     - the first checksum of ``views/REV/MANIFEST.sha256`` changed in a copy
     - the build differs from its release
   * - ``check-macros-bad``
     - ``tests/cases/macro_moved.sed`` moves the state macro one M4 track up and mirrors the second parity macro in a copy of the revision's routed DEF
     - the state macro at 2.208 um, and the parity macro turned ``FN`` in place of ``N``
   * - ``check-spares-bad``
     - ``tests/cases/spares_remove_cluster.py`` takes out of a copy of the revision's routed DEF the cluster whose loss leaves a cell furthest from the others
     - a placed cell more than 20 um from the nearest cluster
   * - ``check-spares-used-bad``
     - ``tests/cases/spares_use_bad.py`` puts input A of a free ``NAND2x1`` spare on a logic net and its output on a new net, leaves its input B open, and lets a free ``NOR2x1`` spare drive its own tie net
     - the ``NAND2x1`` listed as used with its nets, input B on no net, and a tie net with two drivers
   * - ``check-masks-bad``
     - ``tests/cases/masks_shift_cell.py`` shifts the logic cell nearest the middle of a copy of the revision's GDS by one site (0.054 um) in x
     - base layers that differ, Gate and Active among them

Results on the placed base design
---------------------------------

These figures come from the database of detailed placement. The clock report ran on a clock tree built for the purpose with the tree builder's defaults and placement parasitics, so its figures only show that the report works.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Result
     - Limit
   * - scan shift
     - 16 chains pass, 15 core chains of 560 or 561 flops, ring chain of 228
     - every chain
   * - unknown after reset
     - none, on the RTL and on the netlist
     - none
   * - SLVT share
     - 4.4% (2,177 of 49,344 cells, 3,739 taps counted out)
     - 32%
   * - utilization
     - 48.8% (7,412 um2 of cells and 3,792 um2 of macros in 22,979 um2)
     - 52%, planned 48%
   * - port register arrival, slow corner
     - 12.4 ps from the mean of 699 core port flops, insertion delay 305.6 ps on average
     - sign-off, 47.15 ps
   * - port register arrival, fast corner
     - 10.8 ps from the mean, insertion delay 156.1 ps on average
     - sign-off, 47.15 ps
