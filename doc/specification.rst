Specification of bicm
=====================

``bicm`` is the two-antenna BICM encoder of a broadcast exciter for T2-Lite and NGH. It takes baseband frames of up to 128 channels from a 64-bit AXI4-Stream, encodes each with the 16,200-bit BCH and LDPC codes, interleaves the codeword bits, maps them to rotated QPSK to 256QAM cells with the cyclic Q delay, precodes each pair of cells across the two antennas, and sends the pair to the frame builder with its address in the time-interleaver cell store. A 257-bit DRAM pass-through crosses the block in two register stages. The host configures the block over an 8-bit register ring on its own clock.

The block is one flat level in ASAP7 at 943 ps. Two revisions are built from one source: ``base``, and ``ph``, which adds phase hopping to the second antenna's stream. The ports, the ring and the registers are given in the interface description (Interface of bicm). This page gives the function that verification needs and the structure that implements it.

Data path
---------

Every frame passes through these steps. The bit and number formats are exact, and the reference model follows them.

BCH
~~~

The BBFRAME bits ``m_0 .. m_{Kbch-1}`` (``m_0`` sent first) are taken as the polynomial ``m(x) = m_0 x^{Kbch-1} + ... + m_{Kbch-1}``. The parity ``d(x)`` is the remainder of ``m(x) x^168`` divided by ``g(x)``, the product of the twelve polynomials of the 16K BCH code (EN 302 755, section 6.1.1, table for Nldpc = 16,200)::

  g1  = 1 + x + x^3 + x^5 + x^14
  g2  = 1 + x^6 + x^8 + x^11 + x^14
  g3  = 1 + x + x^2 + x^6 + x^9 + x^10 + x^14
  g4  = 1 + x^4 + x^7 + x^8 + x^10 + x^12 + x^14
  g5  = 1 + x^2 + x^4 + x^6 + x^8 + x^9 + x^11 + x^13 + x^14
  g6  = 1 + x^3 + x^7 + x^8 + x^9 + x^13 + x^14
  g7  = 1 + x^2 + x^5 + x^6 + x^7 + x^10 + x^11 + x^13 + x^14
  g8  = 1 + x^5 + x^8 + x^9 + x^10 + x^11 + x^14
  g9  = 1 + x + x^2 + x^3 + x^9 + x^10 + x^14
  g10 = 1 + x^3 + x^6 + x^9 + x^11 + x^12 + x^14
  g11 = 1 + x^4 + x^11 + x^12 + x^14
  g12 = 1 + x + x^2 + x^3 + x^5 + x^6 + x^7 + x^8 + x^10 + x^13 + x^14

The BCH codeword, which is the LDPC information ``i_0 .. i_{Kldpc-1}``, is ``m_0 .. m_{Kbch-1}`` followed by the coefficients of ``d(x)`` from ``x^167`` down to ``x^0``.

LDPC
~~~~

The parity bits ``p_0 .. p_{N-K-1}`` (``N`` = 16,200, ``K`` = ``Kldpc``, ``q = (N - K)/360``) start at 0. For each information bit ``i_m`` with ``m = 360 g + s`` and for each address ``x`` in row ``g`` of the code's table, ``p_{(x + s q) mod (N-K)}`` is XORed with ``i_m``. Then ``p_i = p_i XOR p_{i-1}`` for ``i`` = 1 to ``N - K - 1`` in turn. The LDPC codeword is ``i_0 .. i_{K-1}`` followed by ``p_0 .. p_{N-K-1}`` in this natural order.

LDPC codes
~~~~~~~~~~

The tables are the 16K tables of the two standards, typed into the table source and cited there by title and section. ``Kbch = Kldpc - 168``.

.. list-table::
   :header-rows: 1

   * - Profile
     - Rate index
     - Code rate
     - Kldpc
     - q
   * - 0 (T2-Lite)
     - 0
     - 1/2
     - 7,200
     - 25
   * - 0
     - 1
     - 3/5
     - 9,720
     - 18
   * - 0
     - 2
     - 2/3
     - 10,800
     - 15
   * - 0
     - 3
     - 3/4
     - 11,880
     - 12
   * - 0
     - 6
     - 1/3
     - 5,400
     - 30
   * - 0
     - 7
     - 2/5
     - 6,480
     - 27

Every other combination is rejected at the intake, NGH frames (profile 1) included.

NGH profile
~~~~~~~~~~~

The NGH codes are not in the table ROM, because their parity address tables (DVB-NGH physical layer, DVB Document A160 and EN 303 105, annex E) could not be read here. A stored copy of the A160 document was found, but only its title page and contents could be reached, not the annex. No NGH table was typed from any other source, and none was made up.

Adding the NGH codes would change the following, as far as the contents and public summaries of the document show:

* Nine 16K codes of rate 3/15 to 11/15, so q runs from 12 to 36 (12 to 30 for T2-Lite). The parity store already holds 36 rows. The table ROM grows by the nine tables, and the groups of the lower rates carry more entries, so the accumulation of a low-rate frame takes more cycles.
* The mode byte needs rate codes for the nine rates under profile 1, and the BCH and length checks need their ``Kbch`` (``Kldpc - 168`` if the 16K BCH code of T2 is used, which was not confirmed).
* NGH applies parity interleaving to every modulation, QPSK included, and offers non-uniform 64QAM and 256QAM, 4D-rotated QPSK and an I/Q component interleaving (whether it replaces the cyclic Q delay was not confirmed). Each of these would touch the frame store writer, the mapper or the latency budget. Its column twists and demultiplexer tables were not found either.

Bit interleaver
~~~~~~~~~~~~~~~

The bit interleaver applies parity interleaving and then the column twist (EN 302 755, section 6.1.3). Parity interleaving gives ``c_j = i_j`` for ``j < K`` and ``c_{K + 360 t + s} = p_{q s + t}``, so the parity leaves row ``t`` of the parity store after row ``t - 1``, bits ``s`` = 0 to 359 in order. It is applied to 16QAM, 64QAM and 256QAM and, for QPSK, only to the T2-Lite rates 1/3 and 2/5 (EN 302 755, Annex I). Every other QPSK codeword leaves in natural order, ``c_j`` being the LDPC codeword bit ``j``, which is the transpose of the parity rows.

For 16QAM to 256QAM, ``c`` is written column by column into ``Nc`` columns of ``Nr = 16200 / Nc`` rows and read row by row. Bit ``c_j`` goes to column ``k = j div Nr`` at row ``(j mod Nr + tc_k) mod Nr``. Row ``R`` read from left to right gives the bits ``v_{R Nc} .. v_{R Nc + Nc - 1}``. QPSK has no column twist, and ``v_j = c_j``.

.. list-table::
   :header-rows: 1

   * - Modulation
     - Nc
     - Nr
     - Column twist tc_0 .. tc_{Nc-1}
   * - QPSK
     - none
     - none
     - none
   * - 16QAM
     - 8
     - 2,025
     - 0 0 0 1 7 20 20 21
   * - 64QAM
     - 12
     - 1,350
     - 0 0 0 2 2 2 3 3 3 6 7 7
   * - 256QAM
     - 8
     - 2,025
     - 0 0 0 1 7 20 20 21

Demultiplexer
~~~~~~~~~~~~~

The read-out bits form cell words ``y_0 .. y_{eta-1}`` (EN 302 755, section 6.2.1). QPSK cell ``k`` is ``y_0 = v_{2k}``, ``y_1 = v_{2k+1}``. For the other modulations one row gives two 16QAM cells or two 64QAM cells, or one 256QAM cell. Input bit ``b_e`` of a row (``b_e = v_{R Nc + e}``) becomes output bit ``y_d`` of the row's output word, and the output word of width ``Nc`` is split into cells from ``y_0`` upwards. The permutations ``e -> d`` are the standard's for 16,200-bit codes (EN 302 755, section 6.2.1, tables 13(a) and 13(c)):

.. list-table::
   :header-rows: 1

   * - Modulation
     - T2-Lite 1/3
     - T2-Lite 2/5
     - every other code
   * - 16QAM
     - 6 0 3 4 5 2 1 7
     - 7 5 4 0 3 1 2 6
     - 7 1 4 2 5 3 6 0
   * - 64QAM
     - 4 2 0 5 6 1 3 7 8 9 10 11
     - 4 0 1 6 2 3 5 8 7 10 9 11
     - 11 7 3 10 6 2 9 5 1 8 4 0
   * - 256QAM
     - 4 0 1 2 5 3 6 7
     - 4 0 5 1 2 3 6 7
     - 7 3 1 5 2 6 4 0

QPSK has no demultiplexer, so a QPSK cell takes two consecutive bits of the interleaver's output (EN 302 755, sections 6.1.3 and 6.2.1, and Annex I for the rates 1/3 and 2/5). With T2-Lite rates 1/2, 3/5, 2/3 and 3/4 its parity bits therefore leave in natural order, ``p_0`` first, and with rates 1/3 and 2/5 row by row as in the other modulations. NGH codes use the general permutations of the table above.

Mapping and rotation
~~~~~~~~~~~~~~~~~~~~

Each cell word is Gray mapped as in EN 302 755, section 6.2.2: the even bits ``y_0, y_2, ...`` give the integer ``a`` of the I axis and the odd bits ``y_1, y_3, ...`` the integer ``b`` of the Q axis, with ``y_0`` (or ``y_1``) choosing the sign (0 is positive) and the remaining bits the amplitude in the standard's Gray order. ``a`` and ``b`` are odd integers from ``-(2^(eta/2) - 1)`` to ``2^(eta/2) - 1``.

With the block's rotation pair ``C = ROT_C[m]`` and ``S = ROT_S[m]``::

  I = a C - b S
  Q = a S + b C

Cell ``n`` of the block then takes the ``Q`` of cell ``n - 1``, and cell 0 takes the ``Q`` of the block's last cell (EN 302 755, section 6.3). Both parts are rounded to 14 bits, with 1.0 at 2^11::

  r14(v) = clamp((v + 4) >>> 3, -8192, 8191)

Precoding
~~~~~~~~~

The pair ``s1`` (cell ``2k``) and ``s2`` (cell ``2k+1``, or zero for the half pair of 256QAM) is precoded with the block's real coefficients ``P11, P12, P21, P22`` (``PRE[m]``, 1.0 at 2^14), separately on I and Q::

  x1 = r12(P11 s1 + P12 s2)
  x2 = r12(P21 s1 + P22 s2)
  r12(v) = clamp((v + 2^15) >>> 16, -2048, 2047)

The results have 12 bits with 1.0 at 2^9.

Phase hopping (``ph`` revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a block whose channel has ``PH_EN`` set, ``x2`` of pair ``k`` (counted from 0 at the block's first pair, the half pair of 256QAM included) is rotated by ``2 pi (k mod 9) / 9`` with ``W = round(2^11 cos)`` and ``V = round(2^11 sin)`` of that angle::

  I' = r11(I W - Q V)
  Q' = r11(I V + Q W)
  r11(v) = clamp((v + 2^10) >>> 11, -2048, 2047)

The constants of the nine steps are:

.. list-table::
   :header-rows: 1

   * - ``k mod 9``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - ``W``
     - 2048
     - 1569
     - 356
     - -1024
     - -1924
     - -1924
     - -1024
     - 356
     - 1569
   * - ``V``
     - 0
     - 1316
     - 2017
     - 1774
     - 700
     - -700
     - -1774
     - -2017
     - -1316

Step 0 returns ``x2`` exactly, so a block without ``PH_EN`` is computed as step 0 throughout. ``W`` needs 13 bits for the 2048 of step 0, and ``V`` fits in 12. The first of the two stages registers the four products ``I W``, ``Q V``, ``I V`` and ``Q W``, and the second adds, rounds and clamps them. The pair count restarts at every first pair, so it needs no reset. ``x1`` passes through both stages unchanged.

In the ``base`` revision ``x2`` passes unchanged, and the pipeline has the same length.

ECO 1 (``base-eco1`` and ``ph-eco1``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 1 lets the host read ``DROPPED`` in service: a read returns the count and restarts it, as the interface description gives under Reading ``DROPPED``. It is built as a change of the routed ``base`` and ``ph`` layouts, so both revisions keep their placement, clock tree and timing views.

``bicm_cfg`` fetches a register read in the cycle after its capture (``register_done``), which is also the cycle in which it raises ``cfg_ack``. The fetch of ``DROPPED`` restarts the count in that cycle. The count register then takes, in falling priority:

* 0 while the core is in reset;
* ``drop`` (0 or 1) on a fetch of ``DROPPED``, that is ``register_done``, a read, address 2, and neither ``access_abandoned`` nor ``ring_rst_sync``;
* the count plus ``drop`` below 65,535, or the count otherwise.

``cfg_rdata`` takes the count in the same edge, so the value read is the count before the restart and no frame is lost or counted twice. The fetch strobe never crosses a clock domain. Only ``cfg_rdata``, held until the next access, crosses back, as for any read.

In ``bicm_ring`` a read whose request has to wait for the previous handshake (only a cut read can still be running) is dropped from the wait at its byte 4, and ends ``REFUSED`` without a fetch. A request that starts in the cycle of byte 4 has its value in the ring node four ring cycles later (the core acknowledges within six core cycles, well inside one ring cycle, and the acknowledge takes two ring synchronizer stages), while the node decides on the status six ring cycles after byte 4 arrived. So every read that is fetched is also accepted, unless the core is reset meanwhile.

``ID`` gains bit 4, so ``base-eco1`` reads 0x42490011 and ``ph-eco1`` 0x42490012.

The layout change is 37 cells, wired by register name on the routed database (``flow/eco1.tcl``):

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
   * - Address decode (address 0 apart from bit 1)
     - 5
   * - Fetch strobe and its inverse
     - 4
   * - Next count (16 bits) and clock gate enable
     - 17
   * - ``drop`` from its register's inverted output
     - 1
   * - ``ID`` bit 4
     - 5
   * - Wait release at byte 4 in the ring node
     - 5

ECO 2 (``base-eco2`` and ``ph-eco2``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 2 adds spare cells to the routed ``base-eco1`` and ``ph-eco1`` layouts before their base layers are handed off, so that a later change can be made in metal alone. The function, the RTL, the testbench and ``ID`` are those of ECO 1. No start cell moves, and the spares take sites that fill held.

Every placed standard cell lies within 20 um (Manhattan) of a cluster of spares, measured to the cluster's centre, the mean of its cells' centres. The clusters start from a lattice whose rows are one step ``s`` apart, with the points of a row ``2 s`` apart and every other row shifted by ``s``. A place between two rows is then at most ``s`` from a point, because the nearest point of one of the two rows lies at most ``s/2`` across and ``s/2`` up or down from it. The outermost rows lie on the core's edges, so the edges are covered too. The step is the largest that divides the core into whole steps and leaves 2.5 um of the radius for a cluster's centre to lie off its point:

* core height 104.76 um in 6 steps and width 209.52 um in 12 steps, so ``s`` = 17.46 um;
* 7 rows of 7 and 6 points, 46 points, of which 16 lie on a macro or its halo and move just beside it;
* a point that is the nearest to no placed cell is dropped (one in both revisions).

Where fill is scarce or crowded by wiring, as in the pass-through band and beside the macros, a cluster spreads and its centre moves off its point. The stage therefore measures every placed cell against the clusters' centres once they are built, and adds a cluster at the furthest cell until every cell is within the radius. This gave 56 clusters in ``base-eco2`` (11 added) and 64 in ``ph-eco2`` (19 added). In a first layout of ``base-fix`` some cells in the middle of the pass-through band had no run of fill within reach under three or fewer taken M2 tracks, and the clusters added for them spread 50 to 75 um, so the stage reached its limit of twice the lattice's 45 clusters and stopped. In ``base-fix`` an added cluster may therefore take runs under any number of taken M2 tracks, as long as every pin that its tie net reaches still has a free track (``SPARE_ADDED_CROWDED_TRACKS`` in the layout settings), which gave 52 clusters. The lattice and every other revision keep the limit of three. In ``ph-fix`` the higher limit gave 73 clusters against 71 without it, which put the layout 30 placed cells over its size goal.

Each cluster holds the same 25 spares in groups of up to four, with a tie cell in the middle of each group, 32 cells in all. This gives 1,792 cells in ``base-eco2`` and 2,048 in ``ph-eco2``, 3.5% and 3.9% of the placed cells of their start layouts. That is more than the 1% first planned, for two reasons. A cluster must hold at least 18 kinds of cell, and this core with its 13 macros needs at least 45 clusters for the radius, which is already 1.6% of the placed cells. And the mapping of ECO 1 onto the spares (below) asked for more of the gates that a change of a whole register takes.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Reason
   * - ``SDFHx1``
     - 1
     - the design's flop, for a new register (scan pins tied like the others)
   * - ``ICGx1``
     - 1
     - the design's clock gate, for a new enable of a register group
   * - ``AND2x2``
     - 4
     - ECO 1's most used gate (16 of its 37), which gates each bit of a register
   * - ``AND3x1``, ``AND4x1``
     - 2 each
     - address decode and enables, as in ECO 1
   * - ``OR2x2``
     - 2
     - enables and read data, as in ECO 1
   * - ``AND3x2``, ``NAND3x2``, ``NAND3x1``, ``NOR3x1``, ``NOR2x1``
     - 1 each
     - the other gates of ECO 1 (the x2 drives for strobes with a large fanout)
   * - ``AO22x1``, ``OA22x2``
     - 1 each
     - an AND-OR (a two-way select, used in ECO 1) and an OR-AND
   * - ``XOR2xp5``, ``XNOR2xp5``
     - 1 each
     - data path changes (parity, sign, compare)
   * - ``NAND2x1``, ``BUFx2``
     - 1 each
     - general logic, and a buffer to split a load
   * - ``INVx1``
     - 2
     - inversions, as in ECO 1
   * - ``TIELOx1``
     - 7
     - one tie cell for each group of spares

Every cell is RVT, as ECO 1's cells and the design's flops and clock gates are, so the spares add no SLVT cell. Drives follow ECO 1's cells. The x0.5 drives of XOR2 and XNOR2 are the smallest of their kind in the library.

Every spare input is tied low by the tie cell of its group, the flop's clock, data and scan pins and the clock gate's clock, enable and test enable included, so the clock tree gains no sink and no spare toggles. Every output is left open. Cells are named ``spare_cNN_KIND_I`` (cluster ``NN``, kind in lower case, index ``I``), the tie cells ``spare_cNN_tielo_I`` and their nets ``spare_cNN_tie_I``. The spares are marked do-not-touch, so that repair in a later change leaves them alone.

A group takes the run of fill nearest to its cluster's point that is clear of M1 wiring by two sites on each side. A run clear of M2 wiring too is preferred, counting the others as 6 um further away, and those others serve only where at most three of the seven M2 tracks over the run are taken and every pin that the tie net reaches has a free M2 track over it. Before a cluster is built, its point moves up to 6 um in each direction towards fill, clear of M1 wiring, that holds one and a half times the cluster's width within 2.5 um. The router still moves a wire of the start layout now and then to reach a spare's pins. The stage then lists the rows and spans of the groups next to each moved wire, and is run again from the start layout with those places kept free of spares, until the router moves no wire of the start layout. ``base-eco2`` took seven attempts and ``ph-eco2`` four.

Trial of ECO 1 on the spares
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

ECO 1's 37 gates were mapped, without applying it, onto the free spares of the ``base-eco2`` layout as a metal-only change would use them. In the order of their names, each gate takes the free spare of its own cell that is nearest to where ECO 1 placed it, which was the fill nearest to the cells that it joins. The spare-cell report lists every gate with its spare, the distance from its place and the wire that it would add (the distance to each other pin of its nets), and counts the gates whose spare lies beyond the radius.

The first mix held one cell of each kind, two inverters and two ``AND2x2``. Its trial found a spare within 20 um for 17 of the 37 gates, and missed 12 ``AND2x2``, 4 ``AND4x1``, 3 ``AND3x1`` and 1 ``OR2x2``. Those are the gates of the count's restart (16 bits) and of the address decode, which ECO 1 put into an area of about 23 by 33 um. The mix was changed to four ``AND2x2`` and two each of ``AND4x1``, ``AND3x1`` and ``OR2x2``. The grid was not changed, because the misses come from demand in one place and not from a gap in the lattice.

With the final mix the trial finds a spare within the radius for 21 of 37 gates in ``base-eco2`` and for 34 of 37 in ``ph-eco2`` (runs listed in the run records). The misses in ``base-eco2`` are 9 ``AND2x2``, 3 ``AND4x1``, 2 ``AND3x1``, 1 ``AO22x1`` and 1 ``OR2x2``. Within 20 um of ECO 1's count there are only one or two clusters, so no fixed mix of this size can hold 16 gates of one kind there. A change of that kind would take its farther gates from the next clusters, up to the distances that the report gives, or build them from other spares. This is listed as a limit of the spares.

ECO 3 (``base-eco3`` and ``ph-eco3``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 3 adds the ``OVERFLOW`` flag to ``DROPPED`` (bit 16) and sets bit 5 of ``ID``, so ``base-eco3`` reads 0x42490031 and ``ph-eco3`` 0x42490032. The interface description gives the flag's rule under Reading ``DROPPED``. The change is made in metal alone on the routed ``base-eco2`` and ``ph-eco2`` layouts: every gate is a spare of ECO 2, and no cell is added, removed, moved or resized. Fill stays where it is.

The flag register in ``bicm_cfg`` takes, in falling priority:

* 0 while the core is in reset, or on a fetch of ``DROPPED``;
* 1 when a frame is rejected while the count holds 65,535;
* its own value otherwise.

``cfg_rdata`` takes the flag as bit 16 in the fetch edge, together with the count, so the read returns the flag as it stood before the restart.

Gates and spares
^^^^^^^^^^^^^^^^

The stage (``flow/eco3.tcl``) wires the gates by register name and by the names of ECO 1's cells. The count's clock gate opens on reset, on a frame rejected below the limit and on a fetch, so its enable as synthesis wrote it (the first input of ECO 1's OR) is 0 for a frame rejected at the limit. The flag's set term therefore needs no decode of the 16 count bits. The flops have only an inverted output, so the flag is held in true form and inverted once for the read data.

.. list-table::
   :header-rows: 1

   * - Gate
     - Cell
     - Function
   * - ``saturated_n``
     - ``OR2x2``
     - ``drop_n`` OR the count's clock enable, low for a frame rejected at the limit
   * - ``flag_keep``
     - ``NAND2x1``
     - the flag, or a frame rejected at the limit
   * - ``flag_next``
     - ``AND3x1``
     - ``flag_keep`` outside a core reset and a fetch of ``DROPPED``
   * - ``flag``
     - ``SDFHx1``
     - the flag register
   * - ``flag_out``
     - ``INVx1``
     - the flag in true form
   * - ``flag_read``
     - ``AND4x1``
     - a read of address 2 that loads ``cfg_rdata`` (ECO 1's address decode, busy, not a write, no setup access finishing)
   * - ``flag_data``, ``rdata_16_n``, ``rdata_16``
     - ``AND2x2``, ``NOR2x1``, ``INVx1``
     - bit 16 of ``cfg_rdata``'s data, the old data OR the flag on such a read
   * - ``rdata_5``
     - ``OR2x2``
     - bit 5 of ``cfg_rdata``'s data, the old data OR ECO 1's load of ``ID``

All ten gates come from one cluster, the one with a free spare of every kind needed whose centre lies nearest to the start nets that the gates join (``c31`` in ``base-eco3``, ``c57`` in ``ph-eco3``). Within it each gate takes the spare of its kind nearest to those nets, to the register that it drives and to the gates next to it. Bit 16's OR was first an ``AO22x1``, but the cluster's only ``AO22x1`` lies 28 um from the driver of the old data in ``base-eco3``, beyond the 20 um radius. It is built from ``AND2x2``, ``NOR2x1`` and ``INVx1`` of the same cluster instead, all within 13 um. Every gate then lies within 19 um of the nearest cell of each start net that it joins. The stage's report lists each gate with its spare, that distance, the wire of its output and the distance from each pin to the nearest cell on its net.

Each used spare input is lifted off its group's tie net. The used spares stay marked do-not-touch. The change touches 31 nets in each revision: the 10 new output nets, the 7 tie nets whose pins are lifted, and 14 start nets that gain a spare's input (9 nets that the logic reads, the old data of ``cfg_rdata`` bits 16 and 5, the scan net that now feeds the flag, the flag's clock leaf and its branch of ``scan_en``). The touched nets' wiring is removed and routed again, and the router moves no other wire.

The flag's flop
^^^^^^^^^^^^^^^

The count sits behind its own clock gate, which stays closed in the cycle that sets the flag, so the flag cannot share the count's leaf. Its clock comes from the nearest leaf of ``clk_core`` that no clock gate follows, which therefore sees every cycle, those in which the count changes or restarts included. Its reset is the count's, the synchronous ``u_cfg.reset``, through ``flag_next``.

.. list-table:: Clock arrival and slack of the flag, routed, in ps
   :header-rows: 1

   * - Revision
     - Clock leaf
     - Arrival at SS, flag and count
     - Arrival at FF, flag and count
     - Setup at SS, hold at FF into the flag
   * - ``base-eco3``
     - ``clknet_leaf_189_clk_core``
     - 293.3, 282.5 to 283.0
     - 156.8, 148.7 to 149.3
     - +316.6, +34.6
   * - ``ph-eco3``
     - ``clknet_leaf_219_clk_core``
     - 283.8, 286.2 to 286.8
     - 151.5, 157.8 to 158.4
     - +257.0, +41.8

The flag is stitched into the nearest core scan chain in metal, in front of the nearest scan flop on ``clk_core`` (``u_cfg.active_coef[1][0][14]`` in ``base-eco3``, ``u_cfg.active_coef[3][1][9]`` in ``ph-eco3``). It takes that flop's scan input, its inverted output feeds that flop's scan input, and its scan enable joins that flop's branch of ``scan_en``. The chain gains one flop and one inversion, so its polarity changes. ``make eco-paths`` gives setup and hold through every gate at SS and FF, placed and routed.

Reach of each kind
^^^^^^^^^^^^^^^^^^

The 20 um radius of ECO 2 is measured to a cluster's centre, and a cluster spreads by about 5 um in the median and up to 36 um in the pass-through band. A metal-only change needs a spare of the right kind, so the spare report also gives, for each kind, the largest distance from a placed cell to the nearest spare of that kind, over all spares and over the free ones. This is a record, not a limit on ECO 2.

.. list-table:: Largest distance from a placed cell to the nearest spare of a kind, in um
   :header-rows: 1

   * - Kind
     - ``base-eco2``
     - ``ph-eco2``
     - ``base-eco3``, free
     - ``ph-eco3``, free
   * - ``INVx1``
     - 20.33
     - 19.98
     - 32.81
     - 19.98
   * - ``AND2x2``, ``OR2x2``
     - 22.11, 23.30
     - 23.52, 23.41
     - 22.11, 32.70
     - 23.52, 23.73
   * - ``AND3x1``, ``AND3x2``, ``AND4x1``
     - 25.60, 25.84, 27.46
     - 26.41, 26.65, 26.49
     - as ``base-eco2``
     - as ``ph-eco2``
   * - ``NAND2x1``, ``NOR2x1``, ``BUFx2``
     - 29.32, 29.00, 29.24
     - 22.92, 22.98, 22.95
     - 33.45, 33.29, 29.24
     - as ``ph-eco2``
   * - ``NAND3x1``, ``NAND3x2``, ``NOR3x1``
     - 31.35, 25.79, 31.35
     - 27.13, 26.68, 27.11
     - as ``base-eco2``
     - as ``ph-eco2``
   * - ``AO22x1``, ``OA22x2``, ``XOR2xp5``, ``XNOR2xp5``
     - 29.73, 29.73, 27.67, 27.67
     - 28.62, 28.62, 26.70, 26.70
     - as ``base-eco2``
     - as ``ph-eco2``
   * - ``SDFHx1``, ``ICGx1``
     - 29.70, 29.73
     - 28.62, 28.59
     - 34.43, 29.73
     - 28.62, 28.59

Every kind but ``INVx1`` in ``ph-eco2`` leaves some cell more than 20 um from its nearest spare, and the kinds with one spare a cluster reach about 30 um. ECO 3 used the last free ``SDFHx1``, ``NAND2x1`` and ``NOR2x1`` of ``c31`` in ``base-eco3``, so cells around the configuration block now lie up to 34 um from those kinds. A later change there would build a missing gate from the cluster's other free spares, as ECO 3 did for its OR, and take a flop from ``c25`` or ``c32``, about 20 um further. The changed paths of ECO 3 keep at least 84 ps of setup slack at SS in both revisions, which leaves room for such a wire. A change that needs more than the cluster holds, or a layout for later releases, would add spares of the single kinds to the clusters in the pass-through band when the base layers are next opened. The spare report lists the free spares left in each cluster.

Block structure
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Function
     - Memories
   * - ``bicm_intake``
     - AXI4-Stream intake, header and length check, channel enable
     -
   * - ``bicm_bch``
     - 64-bit parallel BCH encoder
     -
   * - ``bicm_ldpc``
     - group assembly, table ROM, rotator, row update with bypass, close, parity transposition for QPSK
     - six ``fakeregfile_64x64`` (P0 to P5)
   * - ``bicm_bil``
     - frame store writer, row reader with column twist, demultiplexer, credit-gated issue, last-cell look-ahead
     - six ``fakeregfile_128x64`` (F0 to F5)
   * - ``bicm_mapper``
     - Gray mapping, rotation, cyclic Q delay, rounding
     -
   * - ``bicm_precoder``
     - eSM precoding, two phase-hopping stages
     -
   * - ``bicm_ti_addr``
     - interleaver addresses and per-channel state
     - one ``fakeram_256x64`` (S)
   * - ``bicm_link``
     - credit count and cell link output registers
     -
   * - ``bicm_ring``
     - ring node on ``clk_ring``
     -
   * - ``bicm_cfg``
     - configuration registers on ``clk_core``
     -
   * - ``bicm``
     - reset synchronizer, the two pass-through stages, unit instances
     -

Memories, clock gates and synchronizers sit behind the wrappers ``bicm_rf64x64``, ``bicm_rf128x64``, ``bicm_sp256x64``, ``bicm_clock_gate`` and ``bicm_sync``.

Memories
~~~~~~~~

The two-port register files (``fakeregfile``) read at the rising edge of ``rclk`` from ``raddr_in`` when ``ren_in`` is high, and ``rdata_out`` holds the word until the next read. They write ``wdata_in`` at the rising edge of ``wclk`` to ``waddr_in`` when ``wen_in`` is high, bit by bit under ``wmask_in``. A read of the word being written in the same edge returns the old word in the project's model. The logic never relies on that. The single-port memory (``fakeram``) reads or writes at the rising edge of ``clk`` when ``ce_in`` is high, and a write leaves ``rd_out`` undefined. Memory contents are undefined at power-up and are kept through every reset.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

A pair read from the frame store in cycle ``t`` shows on the cell link in cycle ``t + 10``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Register loaded at the end of cycle
   * - read from the prefetch registers, demultiplex
     - ``bicm_bil``
     - t
   * - Gray mapping
     - ``bicm_mapper``
     - t + 1
   * - rotation multiply and add
     - ``bicm_mapper``
     - t + 2, t + 3
   * - Q delay pairing and rounding
     - ``bicm_mapper``
     - t + 4
   * - eSM precoding
     - ``bicm_precoder``
     - t + 5, t + 6
   * - phase hopping (registers only in ``base``)
     - ``bicm_precoder``
     - t + 7, t + 8
   * - output register with address and channel
     - ``bicm_link``
     - t + 9

The limit is 11 cycles, so one cycle is spare. A credit that arrives in cycle ``T`` is counted at the end of cycle ``T + 1`` and can be taken by a read in cycle ``T + 2``.

Throughput
~~~~~~~~~~

The link carries one pair per cycle, so a 16QAM block takes 2,025 cycles and a 256QAM block 1,013. The encoder must finish a frame in less than the shortest block, 1,013 cycles. The longest BBFRAME (3/4, 11,712 bits) takes 183 intake cycles. Accumulation runs one table entry a cycle alongside the intake, at most 162 cycles for the 16K tables. Closing takes two passes of ``q`` cycles, at most 72, and writing the codeword into the frame store takes about 7 cycles a group, about 320 cycles in all, most of it alongside the intake. A frame of 16QAM to 256QAM is therefore encoded in under 700 cycles. In simulation the writes of a 256QAM frame end 318 to 356 cycles after the writer takes its first group.

QPSK spreads every group over all eight columns, so its writer takes about 13 cycles a group and sets the pace. With natural-order parity the close is followed by the 30 transposition chunks, at about 12 writes each. From the first group that the writer takes to the end of the frame, the QPSK frames take these times in simulation:

.. list-table::
   :header-rows: 1

   * - Code rate
     - 1/2
     - 3/5
     - 2/3
     - 3/4
     - 1/3
     - 2/5
   * - Parity order
     - natural
     - natural
     - natural
     - natural
     - rows
     - rows
   * - Cycles
     - 706
     - 738
     - 756
     - 773
     - 629
     - 626

The longest, 773 cycles, leaves 240 cycles to the 1,013 of the shortest block.

The writer applies each column's twist as it writes, so the reader takes rows 0 to ``Nr - 1`` in order and every column changes word in the same cycle. Applied as the reader's start offset instead, a twisted column would open a block with a one-bit word (64QAM column 10, twist 7), and the two-word prefetch could not bridge the block boundary without losing pair slots.

The frame store holds two blocks. The writer fills one buffer while the reader drains the other, and the intake stalls through ``bb_tready`` while both are full.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
   * - ``clk_core``
     - 0.943 ns
     - 10 ns
   * - ``clk_ring``
     - 10 ns, asynchronous to ``clk_core``
     - 10 ns

``rst_core_n`` is synchronized by a two-flop synchronizer and then registered once in each unit, so that the core reset is a timed path. A pulse on ``rst_core_n`` shorter than about two core periods can give a reset of a single cycle at the units. A register that takes a port or the other domain in a reset cycle is therefore cleared by the reset, like the credit input of the cell link, or kept through it together with what it answers: the acknowledge of a configuration access stays up through a core reset as the synchronized request does, so an access that the core has answered is not run again when a short reset ends before the ring node drops its request, and no access finishes in a reset cycle. In the repair revisions the core reset reaches the ring node through a four-phase handshake of its own: ``bicm_cfg`` raises ``reset_to_ring`` with the reset and lowers it only once the node's synchronized copy has come back through a second synchronizer (``reset_seen``), so the node sees even a reset of one cycle for at least one ring cycle. A read whose request is up during the reset, or before the node has seen it, is never fetched, and the node drops it when it sees the reset and ends it ``REFUSED``. ``bb_tready`` rises one cycle later than the other ports after a core reset, because a ring write held through the reset reaches ``CH_EN`` only in the second cycle after it, and the first beat taken must already be judged by the new enables. ``rst_ring_n`` is synchronous to ``clk_ring``, registered once and used by the ring node directly, and it reaches ``clk_core`` through a synchronizer. Every flip-flop that needs a reset has a synchronous one.

The configuration registers are cleared only while both domains are in reset. The ring-to-core handshake and the interface description's reset rules follow from that:

* configuration crosses from ``clk_ring`` to ``clk_core`` by a four-phase request and acknowledge over held address and data registers, which have no reset;
* each side sees the other side's synchronized reset. The core side never acknowledges while it is in reset. The ring side holds the request of an accepted write through a core reset and abandons only a read;
* read data crosses back in a held register that the ring side takes only with the acknowledge of its live request.

The pass-through stages and their valid bits have no reset, so the DRAM bus keeps flowing through a core reset.

Sizes and margins
-----------------

Parity store
~~~~~~~~~~~~

A row holds the 360 parity bits ``p_{t + q j}`` of one row index ``t``, 60 bits in each of the six 64-word macros, so a code needs ``q`` words (at most 36). Two frames would need 72 words, so the store is single buffered and the next frame's accumulation waits for the second close pass of the frame before it. That wait is at most 72 cycles and is hidden behind the block on the link. Rows are not cleared between frames. A flag per row marks it as written in the current frame, and a row read before its first write in a frame is taken as zero.

A QPSK frame of rate 1/2 to 3/4 sends its parity in natural order, which is the transpose of the rows. Such a code has ``q`` of at most 25, so words 32 and up are free. The second close pass sends nothing and writes each closed row ``t`` back to word ``32 + t``, with its slice ``s`` (60 bits) in macro ``(s + t) mod 6``. The write goes through the operand register with the old value forced to zero, so the read-modify-write loop is the one that the entries use. A read then gives slice ``s`` of six consecutive rows at once, macro ``m`` reading row ``6k + (m - s) mod 6``. The rotator, which takes the macros' outputs in place of the output register for these reads, moves 12 columns of each of the six rows into fixed lanes, and the lanes are placed into the output register at the code's positions. A chunk of 12 parity columns takes ``ceil(q/6)`` reads and holds ``12 q`` bits, and 30 chunks carry the parity. Because the chunk is built in the output register, the next chunk starts only after the writer has taken it. The next frame waits for the last chunk, since it needs the read port and the output register.

The transposition reads six rows through the full-width rotator, so ``PARITY_WIDTH`` must be 360, and elaboration stops with an error at 180.

Frame store
~~~~~~~~~~~

A column of 2,025 bits takes 32 words of 64 bits and one of 1,350 bits takes 22. Column ``c`` is in bank ``c mod 6``, so a bank holds at most two columns of a block (64 words, or 44 for 64QAM), and two buffers fill at most the 128 words of a bank. A pair reads at most 2 bits of a column (256QAM), so every column needs a new word at most every 32 pairs and a bank at most two refills every 32 pairs. The read port is free for the rest of the time, which is when the next block's last cell is read.

QPSK uses the same 8 columns of 2,025 rows, but column ``e`` at row ``R`` holds ``v_{8R + e}``. The reader then takes the rows in order as for the other modulations, and the block's last cell is still in row 2,024 of columns 6 and 7. The writer gathers bits ``r``, ``r + 8``, ``r + 16`` and so on of a chunk into run ``r`` and writes the run into one column from the chunk's first row, in one or two masked writes, so a chunk takes 8 to 16 writes. A chunk of ``12 q`` parity bits with ``q`` odd can start in the middle of a row. Runs 0 to 3 then go to columns 4 to 7, and runs 4 to 7 to columns 0 to 3 of the next row.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The pipeline is given above: 10 cycles from the read to ``cl_valid``, against the limit of 11. The throughput derivation is in the section on throughput. The testbench measures both in its workload run (``frame_cycles`` 2,025 and ``latency_cycles`` 10 on the RTL of this revision).

Area and outline
~~~~~~~~~~~~~~~~

The area follows from the register count. Synthesis of the full RTL (run s4 of the run table) gives 40,039 cells, of which 8,632 are registers, in 9,696 um2 with the macros. The macros take 3,792 um2 (P 1,405, F 1,685, S 702), so the standard cells take 5,904 um2, about 0.35 um2 a register and 0.09 um2 a logic cell. The register count is above the 5,300 of the first estimate, mostly because of the configuration registers (1,167 in ``bicm_cfg``, among them two coefficient sets of 384 bits), the frame store writer's alignment registers beside the 1,536 prefetch bits (2,496 in ``bicm_bil``) and the pipeline registers of the BCH, mapper and precoder (1,711), which that estimate left out. Scan flops take 0.3645 um2 against 0.2916 um2 for the plain flop, which adds about 630 um2. The core is sized so that the scan-inserted netlist with its macros and taps fills 48% of it at 2:1 (width to height). At RTL freeze that netlist took 10,535 um2 (40,241 cells, 8,632 scan flops, 3,739 taps), so the outline is fixed at:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Core
     - 209.52 x 104.76 um (3,880 sites by 388 rows), 21,949 um2
   * - Die
     - 213.84 x 109.08 um, 23,326 um2

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``25b45b6``, the commit that fixed the outline, with the RTL last changed in ``72b8f07``. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

Floorplan
---------

Data runs from the north pins down through the LDPC to the frame store on the south edge and east to the cell link.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Object
     - Placement
   * - Parity store P0 to P5
     - Along the north edge, centred, in three pairs.
   * - Frame store F0 to F5
     - Along the south edge from the west, in three pairs.
   * - State memory S
     - South-east corner.
   * - Pass-through stage 1 and stage 2
     - In strips beside the west and east pins, with the 256-bit bus in a band across the middle of the die.
   * - Precoder
     - A region in the south-east sized for the phase-hopping drop (2,112 um2), held to 45% by a partial blockage in the base revision. The ``ph`` revision raises the blockage to 80%, above the placement's target density of 60%, so the drop fills the region like the rest of the core (45.9% after placement).
   * - Intake and BCH, ring node and configuration
     - North-west and north-east, beside their pins.

Macros stand in pairs whose pin edges face one shared channel (one macro ``MY``, its partner ``R0``), 12 um wide for the parity store and 16 um for the frame store, with soft blockages at the channel mouths. Only ``R0``, ``MY``, ``MX`` and ``R180`` are used, so the macros' M4 pins stay horizontal. Every macro has a 1 um halo.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - north, west half
     - ``bb_*``
     - M5, M7
   * - north, centre
     - ``clk_core``, ``rst_core_n``
     - M5, M7
   * - north, east half
     - ``clk_ring``, ``rst_ring_n``, ``ring_*``, then ``scan_*`` at the east end
     - M5, M7
   * - west
     - ``pt_in_*``
     - M4, M6
   * - east
     - ``pt_out_*``
     - M4, M6
   * - south, east half
     - ``cl_*``
     - M5, M7

Signals are routed on M1 to M7. Power is a mesh of 1.2 um M9 straps every 5.4 um over the whole core, with 0.6 um M8 straps every 3.6 um over the macros, joined to the M1 and M2 rails by via stacks and to the macros' M4 power pins by M5 straps. Each stack is held to four columns of cuts, so that its landing pads on M5 to M7 stay inside those layers' 640 nm maximum width. The static drop must stay within 3% of the supply on each rail, with 3 mW added for every macro.

Clock tree
----------

The flow's tree builder builds both trees. The SRAM clock pins are taken off the tree before it is built and hung on the register tree afterwards with an early offset of about 30 to 40 ps, which absorbs the 50 ps hold time of the SRAM inputs and gives the read paths the same time back. Every register on a port path sits behind exactly one clock gate at a balanced level of the tree (the pass-through stages behind their valid bit, the baseband capture registers behind a transfer, the cell link registers behind an issued pair), so that all port registers reach the sign-off window around their mean arrival (5% of the period, 47.15 ps at 943 ps). Synthesis adds gates for enabled register sets of 16 bits and more.

Synthesis uses RVT and LVT cells, and SLVT where a path needs it. SLVT cells must stay at or below 32% of all cells.

Power
-----

Sign-off gives the block's power on the workload run (``workload``, 16QAM blocks back to back at 943 ps), simulated on the routed netlist with its extracted parasitics at TT. The figure adds 3 mW for each of the 13 SRAMs to their own Liberty power. The tables below come from sign-off's power check on development builds of release 1.3 whose views equal the release (runs power-base-eco3 and power-ph-eco3), and from ``scripts/power_table.py`` on those runs. The generated tables in full, with those of the power revisions, are in the document Power tables.

.. list-table:: Release 1.3 at the workload
   :header-rows: 1

   * - Part
     - ``base-eco3`` (mW)
     - ``ph-eco3`` (mW)
   * - Internal
     - 79.18
     - 79.85
   * - Switching
     - 5.78
     - 6.25
   * - Leakage
     - 1.74
     - 1.74
   * - Clock tree and clock gates
     - 3.94
     - 4.22
   * - Flops
     - 5.02
     - 5.22
   * - Combinational cells
     - 4.66
     - 5.33
   * - SRAMs, Liberty power
     - 73.07
     - 73.08
   * - SRAMs, 3 mW each
     - 39.00
     - 39.00
   * - Total
     - 125.69
     - 126.85

The SRAMs take 112 mW of the 126. Their views charge 1.345 pJ on every rising and every falling edge of each clock pin, enabled or not, which is 2.85 mW a pin at 943 ps: 5.71 mW for each two-port macro, with its read and write clocks, and 2.85 mW for the state memory. By unit, the frame store's six macros take 35.0 mW and the parity store's six 35.1 mW, and the state memory 3.0 mW. The logic of every unit together takes 13.6 mW. Of that, 5.6 mW (6.1 mW in ``ph-eco3``) is the clock tree and the repair buffers at the top level, 2.1 mW (2.9 mW) the precoder, 1.3 mW the LDPC encoder, 1.3 mW the mapper, 1.2 mW the pass-through and other top-level logic, 1.1 mW the frame store's logic and the rest under 0.4 mW a unit. Cells that synthesis named by number are given the unit that their outputs feed, so the figures by unit are estimates within about 1 mW.

Each SRAM port acts only in the cycles in which its enable is high. The duty below was counted at the wrappers by a probe bound into the testbench's ``workload`` run (``make duty``, 31,748 cycles with the 84 reset cycles), and is the same in both revisions and in the power revisions, whose function is that of ECO 3.

.. list-table:: Duty of each SRAM port in the workload run
   :header-rows: 1

   * - Macros
     - Enable of the read port
     - Enable of the write port
     - Read duty
     - Write duty
   * - Frame store banks 0 and 1
     - ``read_enable[bank]`` of the reader
     - ``write_enable[bank]`` of the writer
     - 2.91%
     - 3.35%
   * - Frame store banks 2 to 5
     - the same
     - the same
     - 1.46%
     - 1.63% to 1.72%
   * - Parity store P0 to P5
     - ``read_enable[macro]``
     - ``write_enable[macro]``
     - 11.31%
     - 4.68%
   * - State memory
     - ``mem_ce`` (chip enable, both directions)
     -
     - 0.09% read
     - 0.06% written

In the workload, banks 0 and 1 are read and written about twice as often as banks 2 to 5. Every port is idle in at least 88% of the cycles, so nearly all of the SRAMs' Liberty power is spent on edges in which no port acts.

Power revisions
~~~~~~~~~~~~~~~

``base-lp`` and ``ph-lp`` gate each of the 25 SRAM clock pins with a kit clock gate (``ICGx1``) in the macro wrappers, whose enable is that port's enable in the table above. A gated port sees a clock edge only in its enabled cycles, in which it acts as before, so the function, every register, ``ID``, the latency and the throughput are those of ECO 3. Scan enable opens every gate in shift mode. Each gate stays between the clock tree and its macro, with a ``BUFx12f`` of its own driving the macro pin, and hangs on the tree early enough that the pin still leads its launching registers by the SRAM clock lead (section Clock tree).

At the measured duty, the clock pins' power falls from 71.3 mW to 3.5 mW (2.85 mW a pin times its duty, summed over the 25 pins), and the rest of the SRAMs' Liberty power, 1.8 mW on their data pins, stays. With the 39 mW of the specification and the 13.6 mW of logic, the expected total is about 58 mW in both revisions, under the goal of 70 mW. A build that left the parity store ungated would draw about 88 mW, and one that left one side of the frame store ungated about 75 mW.

Further power that the breakdown shows, and what it is worth:

* Flops that hold. 1,718 flops sit behind the RTL's clock gates and 4,714 behind the 316 gates that synthesis infers for enabled sets of 16 bits and more, and these draw 1.6 mW together. The 2,352 flops on the free-running tree draw 3.4 mW. Most of them are the pipeline registers of the mapper, precoder and pass-through, which change in nearly every cycle of the workload, so gating the enabled ones among them would save well under 1 mW, with more gates to balance in the tree. It is not done.
* The cell link's free-running registers (``cl_valid``, ``cl_up`` and the credit input). They are a few flops, under 0.01 mW, kept on the free clock for the port window (section Clock tree). Nothing is done.
* The clock tree, 3.9 mW. Its buffers toggle in every cycle, and 25 gates and buffers are added to it. Gating whole branches would need enables that hold for many cycles, which the workload's back-to-back blocks do not give. Nothing is done.

The power revisions' figures, by part and by macro beside their duty, are in the run records of ``base-lp`` and ``ph-lp`` and in the document Power tables.

Speed grade
-----------

The speed grade runs the function of release 2.0 (ECO 3 with the SRAM clocks gated) at a core clock of 833 ps (1.2 GHz) in the same outline, pins and macro places. Its revisions are ``base-fast`` and ``ph-fast``. The RTL is that of ``base-lp`` and ``ph-lp`` without a change, so ``ID``, the latency of 10 cycles and the 2,025 cycles a block stay. The outside delays at the ports stay as at 943 ps, because the chip's wires do, so ``bb_*`` and the other ports keep 380 ps, ``pt_*`` 520 ps and ``cl_*`` 470 ps of the shorter cycle. The ring and shift clocks are unchanged, and the reset and the ring crossings are bounded at one core cycle of 833 ps in both modes.

The period of a revision is chosen once, as ``CORE_PERIOD`` in ``scripts/eco.mk``. Its constraints are copies of the released ones with the core clock and every one-cycle bound at that period (``scripts/period_sdc.py``, which fails where the released period is missing or left over). Synthesis, the layout and its clock tree hook, the views, the port-clock and SRAM-clock reports, the testbench's period and the revision's ``design.json`` all take them, and ``make signoff`` runs the grade's own sign-off configuration (``signoff/bicm-fast.toml``).

Misses of release 2.0 at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed layouts of release 2.0, from a clean build, were timed at SS with extracted wires at 833 ps (``make timing-classes``, which groups the failing endpoints by unit and by the kind of path). ``base-lp`` has 805 failing endpoints, worst -94.6 ps and total -30.4 ns, and ``ph-lp`` 1,275, worst -92.5 ps and total -44.3 ns.

.. list-table::
   :header-rows: 1

   * - Unit and path kind
     - ``base-lp`` count, worst, total
     - ``ph-lp`` count, worst, total
   * - BCH encoder, XOR network into ``remainder``
     - 153, -94.6 ps, -6.47 ns
     - 167, -90.7 ps, -9.23 ns
   * - Time-interleaver address, 28-bit adder into ``ta_addr``
     - 12, -87.9 ps, -0.40 ns
     - 6, -45.3 ps, -0.18 ns
   * - LDPC encoder, column carry (``cw_data`` into ``cw_data``)
     - 137, -85.9 ps, -6.16 ns
     - 180, -85.6 ps, -8.06 ns
   * - Precoder, multiplier into the products
     - 134, -85.1 ps, -7.13 ns
     - 175, -87.0 ps, -8.05 ns
   * - LDPC encoder, rotator (``cw_data`` into ``operand_q``)
     - 132, -80.6 ps, -3.36 ns
     - 246, -64.9 ps, -6.89 ns
   * - LDPC encoder, control (address table decode)
     - 17, -73.6 ps, -0.77 ns
     - 56, -92.5 ps, -1.62 ns
   * - Frame store, writer shift into ``held_data``
     - 64, -72.9 ps, -3.22 ns
     - 64, -76.1 ps, -3.74 ns
   * - Mapper, multiplier
     - 24, -70.8 ps, -0.60 ns
     - 2, -46.6 ps, -0.07 ns
   * - LDPC encoder and frame store, writer control
     - 88, -51.4 ps, -1.75 ns
     - 43, -56.7 ps, -0.99 ns
   * - Clock-gate enables of synthesis's gates
     - 25, -44.2 ps, -0.39 ns
     - 13, -30.5 ps, -0.24 ns
   * - Precoder, adder into ``result``
     - 11, -38.0 ps, -0.17 ns
     - 44, -67.2 ps, -1.71 ns
   * - LDPC encoder, macro read into ``operand_q``
     - 4, -1.9 ps
     - 39, -61.0 ps, -1.20 ns
   * - Ports
     - 2, -9.4 ps
     - 238, -29.2 ps, -2.29 ns
   * - Configuration and mapper control
     - 2, -8.2 ps
     - 2, -5.5 ps

The worst path of each class was read. Three causes run through them:

* Clock skew. At 802 of the 805 failing endpoints of ``base-lp`` the capture clock arrives before the launch clock, by 46 ps on the mean (44 ps in ``ph-lp``). Launch clocks reach their flops after 290 to 330 ps at SS through five buffer levels, a clock gate and a buffer, capture clocks after 242 to 273 ps, and the two branches part near the root, so pessimism removal gives back only 8 to 18 ps. About half of the difference is the 5% derate on these long branches. Without the skew, 479 of the 805 endpoints would meet 833 ps. The clock-gate enables lose 112 to 138 ps to skew.
* Synthesis structure for 943 ps. The BCH and column-carry XOR trees use the full adder's sum as a three-input XOR, 94 to 130 ps at SS with transitions up to 129 ps, and an ``OR2x2`` drives 11 loads at 114 ps. The time-interleaver address is a ripple chain of 8 ``FAx1`` and 6 ``MAJx2`` carries, 536 ps from the register to its last carry, and the multipliers ripple through 7 full-adder carries. The address-table decode of the LDPC starts on nets of fanout 24 to 62.
* Vt. RVT cells carry about a quarter of the delay of the worst paths (a third in ``ph-lp``), and most capture flops are RVT ``SDFH`` with about 40 ps of setup.

The 229 ``pt_data1`` endpoints of ``ph-lp`` are pass-through inputs with no logic and 5 to 7 hold buffers (191 to 223 ps at SS) in front of the first register. The read out of a parity macro, the macro read class, fails in ``ph-lp`` by up to 61 ps, with the SRAM clock leading its launching flops by about 35 ps.

Plan and outcome by class
~~~~~~~~~~~~~~~~~~~~~~~~~

No class needed the RTL. Each was judged on a fresh layout at 833 ps and closed by synthesis, Vt and repair: in ``base-fast`` by the flow alone, and in ``ph-fast`` with one more repair on the routed layout. The plan for each class was:

* XOR networks, adders, multipliers, the address-table decode and the writer control: synthesis at 833 ps, which rebuilds the operators for the shorter clock (faster adders and XOR trees, SLVT where a path needs it) and sizes the high-fanout nets. The synthesis estimate met 833 ps with 42,583 cells in ``base-fast`` and 11% SLVT.
* Clock skew and the clock-gate enables: the tree builder's skew bound of 30 ps stays, and repair at both corners works on the propagated clocks. The grade's timing takes the skew as it comes, because the trial showed it to be spread over every class.
* Macro reads: the SRAM clock lead of each gated pin, chosen from its own paths (section SRAM clock leads below).
* Ports: the hold buffers of the pass-through inputs are repair's. With 313 ps left of the cycle after the 520 ps outside delay, a path of six buffers at SS does not fit, so the layout must meet hold there with fewer buffers.
* What is left after routing: a repair of setup on extracted wires, which routes its own changes (``flow/routed_repair.tcl``, in revisions that list it).

In ``base-fast`` every class closed. At SS with extracted wires, 17 endpoints lie within 50 ps of failing: the time-interleaver adder at +32.0 ps, 12 precoder multiplier endpoints from +44.7 ps, 3 column-carry endpoints from +49.1 ps and one LDPC control endpoint at +49.7 ps (``make timing-classes ENDPOINTS_SLACK_MAX=50``). ``ph-fast`` came out of detailed routing with 21 endpoints short: 6 column-carry endpoints down to -7.6 ps, 14 pass-through inputs down to -5.7 ps and one BCH endpoint at -3.5 ps (total -78 ps). Three changes were tried on top of that layout and each made it worse: a lead of its own for each SRAM pin (-26.1 ps), the same with more repair effort and area (-27.1 ps), and synthesis without full adders (-35.9 ps, with the BCH class closed but the multipliers and the mapper 34 to 36 ps short). A repair of setup on the extracted wires of the routed layout then closed it: sign-off's timing at SS gives +1.6 ps of setup and +9.4 ps of hold at FF, and the project's endpoint report, which reads 2 to 4 ps more pessimistic than sign-off's, one pass-through input at -0.5 ps. With the SRAM clock leads chosen and trimmed on that layout, sign-off gives +3.6 ps of setup at SS (run signoff-ph-fast-2).

SLVT is spent where synthesis and repair put it, on the paths that the classes name: in ``base-fast`` before the SRAM lead trim (run signoff-base-fast; the trim changed 23 cells and the share is 17.9% after it) 17.8% of all cells are SLVT, 42% of the repair buffers at the top level, 40% of the precoder's cells, 21% of the LDPC's and 15% of the BCH's, against 7.4% of all cells in ``base-lp`` (``scripts/vt_units.py`` on the routed netlist).

SRAM clock leads
~~~~~~~~~~~~~~~~

Release 2.0 hangs each of the 25 gated SRAM clock pins for one common lead of 35 ps at SS, which came out at 29.7 to 57.4 ps because the gates hang on tree nets about 40 ps apart. In ``base-fast`` each pin takes a lead of its own at the clock tree (``flow/clock_tree_leads.tcl``). With the common lead in place, the clock tree stage times each pin's paths: the worst setup slack into the pin's own inputs and into its gate's enable, and out of its outputs, at SS, and the worst hold slack into its inputs at FF. The leads that keep every setup slack at 100 ps or more and the hold slack at 10 ps or more form the pin's window. A pin whose common lead lies in its window keeps it. Any other pin is chosen the nearer bound, or, where its window is empty, the lead that balances the setup slacks of both sides above its hold bound. A pin that no tree net near its gate can bring early enough is chosen the longest lead that one gives. The lead is counted, as in the routed SRAM clock report, against the mean clock of the flops that launch the pin's own inputs.

A pin that must lead more has its gate hung on each nearby tree net in turn, and keeps the latest net that does not leave it late. Delay buffers between the gate and its macro buffer, and the sizes of both, then bring it to within 3 ps. These buffers load no tree net, so trimming one pin moves no other. Gates stay off the root and first level of the tree (nets reached in the first 60 ps), since their wire there would move every register.

In ``base-fast`` 15 pins keep their lead: the 12 frame-store pins, the time-interleaver's and the write ports of parity macros 2 and 3, which all have over 100 ps of setup on both sides. The other 10 are chosen by reach. The six parity read ports would need 73 to 83 ps of lead for 100 ps of slack on their reads, and four parity write ports 30 to 45 ps for 10 ps of hold at FF, but the tree nets near their gates give only 21 to 29 ps, and the first level of the tree is kept free of gates. Repair's hold buffers cover the write ports' hold. On the clock tree's estimates every pin is within 3 ps of its choice.

The extracted wires of the routed layout move the pins from the estimates that the tree set them on. In ``base-fast`` 10 of the 25 pins came out of detailed routing more than 5 ps from their choice, from -14.0 ps (parity macro 0's read port) to +9.3 ps (frame store bank 4's write port): the frame store's six write pins led 6.5 to 9.3 ps more than chosen and parity macro 0's pins 10.5 and 14.0 ps less. Trimming the pins again on the global routes had moved the routed leads as far the other way. A stage after detailed routing (``flow/sram_leads_trim.tcl``) therefore measures each pin on extracted wires at SS and trims every pin more than 2 ps off. It takes out the pin's delay cells, adds delay cells between the gate and the macro buffer where the pin leads too much, and chooses the size and Vt of the last delay cell and of the macro buffer, so that steps finer than one cell's delay are available. Each change is sized on estimates by the difference that it makes there, and the changed nets are routed before the pin is measured again. Gates and tree nets are left alone. A first version that also resized gates and hung them on earlier tree nets rerouted those nets, which moved other pins by up to 10 ps and left parity macro 0 21.5 ps late.

A pin that the tree chose by reach is aimed again at its window's lower bound, and one that stays more than 3 ps short after the first round is chosen at the lead that the trim gave it, which is then its reach on the routed layout. In ``base-fast`` an SLVT or LVT macro buffer gives the read ports of parity macros 1 to 5 37.0 to 42.3 ps of lead (21 to 29 ps at the tree) and the write ports of parity macros 1, 4 and 5 their hold bounds of 30.0 to 40.0 ps. Parity macro 0 reaches 27.1 ps on its write port (45 ps wanted) and 27.5 ps on its read port (79 ps wanted). The trim placed 8 delay cells and changed 15 macro buffers. All 25 pins are within -2.0 to +1.7 ps of their choice after the trim and after the spare stage that follows it (``make sram-clock``), and sign-off's setup and hold are as before the trim. The choice of every pin goes to ``sram_clock_leads_routed.txt`` in the revision's reports, beside the tree's ``sram_clock_leads.txt``.

``ph-fast`` keeps release 2.0's common lead at the clock tree, because a lead of its own for each pin set there made three of its layouts miss 833 ps by 26 to 41 ps, a cause that was not isolated. Its leads are chosen instead on the routed layout, after the repair on extracted wires, by the same rule on extracted wires, and set by the same trim. 18 pins keep their lead. Parity macro 2's write port, with 78 ps of setup into its inputs, is chosen 14.1 ps (its upper bound). The six parity read ports would need 77 to 103 ps of lead for 100 ps of setup slack on their reads, and an SLVT macro buffer brings them from 25 to 54 ps to 42.0 to 70.7 ps, where they are chosen by reach. All 25 pins are within -0.5 to +0.4 ps of their choice after routing, and sign-off's setup slack at SS rose from +1.6 to +3.6 ps.

Scan
----

Every flip-flop is on one of 16 scan chains: chains 0 to 14 hold the ``clk_core`` flops, balanced in length, and chain 15 the ``clk_ring`` flops. Flops are swapped to scan flops after the floorplan and stitched by location after the first global placement. Clock gates take ``scan_en`` on their test enable.

Unit interfaces
---------------

Every unit runs on ``clk_core`` except ``bicm_ring``. Each core unit takes ``rst`` (active high, synchronous, from the top's synchronizer) and registers it once before use. Streams use ``valid`` and ``ready`` with the usual rule that a word moves in a cycle in which both are high. In every frame stream the first bit in time is the most significant bit of the word.

Intake to BCH
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Meaning
   * - ``in_valid``, ``in_ready``
     - handshake
   * - ``in_data[63:0]``
     - frame bits as received, the last word with its unused lower bits
   * - ``in_first``, ``in_last``
     - first and last word of the frame
   * - ``in_abort``
     - with ``in_last``: the frame is rejected
   * - ``in_desc``
     - ``frame_desc_t`` of the frame, on every word

Frames with a bad header, an unknown code or a disabled channel never reach the BCH. A frame whose ``bb_tlast`` comes early, or does not come on its last beat, ends with ``in_last`` and ``in_abort`` on the word where that is found.

BCH to LDPC
~~~~~~~~~~~

``bch_valid``, ``bch_ready``, ``bch_data[63:0]``, ``bch_first``, ``bch_last``, ``bch_abort``, ``bch_desc``: the ``Kldpc`` bits of the BCH codeword in ``ceil(Kldpc/64)`` words, the parity following the last message bit without a gap, the last word padded with zeros. An aborted frame ends with ``bch_last`` and ``bch_abort`` and has no parity.

LDPC to frame store
~~~~~~~~~~~~~~~~~~~

``cw_valid``, ``cw_ready``, ``cw_data[359:0]``, ``cw_first``, ``cw_last``, ``cw_abort``, ``cw_desc``: the codeword in 45 groups of 360 bits, in codeword order, bit ``c_{360 g + s}`` of group ``g`` in ``cw_data[359 - s]``. A QPSK frame with natural-order parity sends its information groups and then 30 chunks of ``12 q`` bits, chunk ``n`` holding ``c_{K + 12 q n + i}`` in ``cw_data[359 - i]``. The information groups may leave before accumulation ends. An aborted frame ends with a group marked ``cw_last`` and ``cw_abort`` whose data is ignored, and the frame store then discards the buffer.

Frame store to mapper, link and address generator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Meaning
   * - ``credit_ok`` (from the link)
     - the credit count is not 0
   * - ``issue`` (to the link)
     - a pair is read in this cycle, taking a credit
   * - ``pr_valid``
     - registered read stage: a pair, in cycle ``t + 1``
   * - ``pr_bits[15:0]``
     - cell ``2k`` word in [7:0] and cell ``2k+1`` word in [15:8], ``y_0`` in the lowest bit, unused upper bits 0
   * - ``pr_first``, ``pr_last``
     - first and last pair of the block
   * - ``pr_half``
     - the last pair of a 256QAM block, whose second cell is zero
   * - ``pr_mod[1:0]``, ``pr_chan[6:0]``
     - modulation and channel of the block
   * - ``set_latch``, ``set_mod``, ``set_chan``
     - one cycle: the next block's coefficient set is taken now. Comes before that block's ``la_valid`` and ``blk_next_valid``, and at least 6 cycles after the first ``pr_valid`` of the block before it.
   * - ``la_valid``, ``la_bits[7:0]``
     - one cycle: the cell word of the next block's last cell, at least 2 cycles after ``set_latch`` and at least 4 cycles before that block's first ``pr_valid``
   * - ``blk_next_valid``, ``blk_next_chan``, ``blk_next_mod``
     - one cycle: the next block's channel and modulation, at least 8 cycles before its first ``pr_valid``

Configuration to mapper and precoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One cycle after ``set_latch``, ``bicm_cfg`` gives ``coef_valid`` for one cycle with the set of that block: ``coef_rot_c``, ``coef_rot_s``, ``coef_pre[0:3]`` (16 bits each, for ``set_mod``) and ``coef_ph_en`` (``PH_EN`` of ``set_chan``). A commit that is pending at ``set_latch`` completes in that cycle, and the set given is the new one. The mapper and the precoder keep the set as the next block's and switch to it with the block's first pair at each of their stages.

Address generator
~~~~~~~~~~~~~~~~~

``bicm_ti_addr`` takes ``blk_next_*`` to read the next block's setup and state words ahead, and ``pr_valid``, ``pr_first``, ``pr_last`` and ``pr_chan`` to count pairs. It gives ``ta_addr[27:0]`` in cycle ``t + 9``, beside the precoder's output. It serves ``bicm_cfg``'s setup accesses on the state memory port: ``st_req``, ``st_we``, ``st_chan[6:0]``, ``st_wdata[31:0]`` held until ``st_ack``, which comes with ``st_rdata[31:0]`` for a read. ``chan_restart[127:0]`` from ``bicm_cfg`` pulses the channels whose ``CH_EN`` bit was just set. The first phase of a block is the phase that the channel's last block left, reduced modulo the block's own ``D``, so a setup write that lowers ``D`` below that phase keeps every pair inside the channel's ``D`` x 4,096 area.

Precoder to link
~~~~~~~~~~~~~~~~

``pc_valid``, ``pc_data[47:0]`` (as ``cl_data``), ``pc_chan[6:0]`` in cycle ``t + 9``. ``bicm_link`` registers them with ``ta_addr`` into the ``cl_`` ports.

Ring node to configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_req`` (level), ``cfg_we``, ``cfg_addr[15:0]`` and ``cfg_wdata[31:0]`` from ``clk_ring``, and ``cfg_ack`` (level) and ``cfg_rdata[31:0]`` from ``clk_core``, form the four-phase handshake. ``bicm_cfg`` synchronizes ``cfg_req`` and ``bicm_ring`` synchronizes ``cfg_ack``. ``bicm_cfg`` also takes ``ring_rst_sync`` (the ring reset in ``clk_core``) and ``bicm_ring`` takes ``core_rst_sync`` (the core reset in ``clk_ring``, which the repair revisions take from ``reset_to_ring`` and return to ``bicm_cfg`` as ``reset_seen``). ``bicm_intake`` gives ``drop`` for each rejected frame, and ``bicm_cfg`` gives ``ch_en[127:0]`` to the intake.
