Integration notes
=================

``bicm`` is hardened as one flat block and handed to chip integration with its layout, netlist and timing views. This page lists what you need to place it, connect it and time it at the top. The ports and registers are in the interface description (Interface of bicm), and the function, floorplan and clocking in the specification (Specification of bicm).

Views
-----

The Makefile builds every view from the repository and the installed tools. Nothing built is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - File under ``build/bicm/``
   * - Gate netlist after synthesis
     - ``synth``
     - ``synth/bicm.v``
   * - Placed database and DEF
     - ``place``
     - ``layout/results/asap7/bicm/base/3_place.*``
   * - Routed database, DEF, netlist and GDS
     - ``final``
     - ``layout/results/asap7/bicm/base/6_final.*``
   * - Constraints by mode
     - (source)
     - ``constraints/bicm_func.sdc``, ``constraints/bicm_shift.sdc``

Parasitics (SPEF), the block's LEF abstract and its Liberty views at the slow and fast corners are written by the sign-off run and the final layout step. A view that is not built yet is listed as open in the README.

Pins
----

Pins sit on the die edge. Along each stretch they follow the order below from west to east (north and south edges) or from the bottom up (west and east edges), lowest bit first, spread evenly over the stretch given as fractions of the die width, and alternate between the two layers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stretch
     - Order
     - Layers
   * - north
     - 0.04 to 0.28
     - ``bb_tdata[0..63]``, ``bb_tvalid``, ``bb_tlast``, ``bb_tuser[0..15]``, ``bb_tready``
     - M5, M7
   * - north
     - 0.49 to 0.51
     - ``clk_core``, ``rst_core_n``
     - M7, M5
   * - north
     - 0.72 to 0.84
     - ``clk_ring``, ``rst_ring_n``, then ``ring_rx_data[0..7]``, ``ring_rx_start``, ``ring_rx_valid``, ``ring_tx_data[0..7]``, ``ring_tx_start``, ``ring_tx_valid``
     - M7, M5
   * - north
     - 0.86 to 0.98
     - ``scan_en``, ``scan_in[0..15]``, ``scan_out[0..15]``
     - M5, M7
   * - west
     - pass-through band
     - ``pt_in_data[0..255]``, ``pt_in_valid``
     - M4, M6
   * - east
     - pass-through band
     - ``pt_out_data[0..255]``, ``pt_out_valid``
     - M4, M6
   * - south
     - 0.62 to 0.86
     - ``cl_valid``, ``cl_data[0..47]``, ``cl_addr[0..27]``, ``cl_chan[0..6]``, ``cl_up``, ``cl_credit``
     - M5, M7

The pass-through band runs from 0.405 to 0.715 of the die height, so that bit ``n`` of ``pt_out_data`` leaves the east edge at the height at which bit ``n`` of ``pt_in_data`` enters the west edge.

Timing at the top
-----------------

Each interface has the same delay on both of its directions, counted from the mean clock arrival at the block's port registers.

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

``rst_core_n`` is asynchronous. The frame builder slots cells at a fixed offset: a pair read in cycle ``t`` leaves in cycle ``t + 10``, in both revisions.

Power
-----

The block's supply pins are the M9 straps of its mesh. The chip's bumps feed them from above. The static drop limit of 3% per rail is the block's whole share, so the chip's own drop down to the M9 straps comes on top and must be budgeted at the top level.

Scan
----

There are 16 chains. Chains 0 to 14 hold the ``clk_core`` flops and chain 15 the ``clk_ring`` flops, so no chain changes clock. The scan flops have only an inverted output, so a chain inverts the data an odd or even number of times by its make-up. The shift simulation reports each chain's length and polarity. ``scan_en`` is held low in functional mode.
