Interface of bicm
=================

This page gives what is seen at the ports and registers of ``bicm``. It is written so that you can verify the block from it alone. Timing budgets are in the specification's limits and are repeated only where the behaviour depends on them.

The description holds for every revision unless it names one. ``base`` and ``ph`` (phase hopping) are the first release. The ECO revisions are all later ones: ``base-eco1``, ``ph-eco1``, ``base-eco2``, ``ph-eco2``, ``base-eco3`` and ``ph-eco3``, the power revisions ``base-lp`` and ``ph-lp``, the repair revisions ``base-fix`` and ``ph-fix``, and the speed grade ``base-fast`` and ``ph-fast``. The revisions from ECO 3 on are the ECO revisions other than ``base-eco1``, ``ph-eco1``, ``base-eco2`` and ``ph-eco2``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - Core clock, 943 ps.
   * - ``rst_core_n``
     - in
     - async
     - Core reset, active low. Synchronized inside.
   * - ``clk_ring``
     - in
     -
     - Register ring clock, 10 ns, asynchronous to ``clk_core``.
   * - ``rst_ring_n``
     - in
     - clk_ring
     - Ring reset, active low, driven on ``clk_ring`` edges by the ring master.
   * - ``bb_tdata[63:0]``
     - in
     - clk_core
     - Baseband frame bits, first bit in bit 63.
   * - ``bb_tvalid``
     - in
     - clk_core
     - AXI4-Stream valid.
   * - ``bb_tlast``
     - in
     - clk_core
     - Last beat of a baseband frame.
   * - ``bb_tuser[15:0]``
     - in
     - clk_core
     - Channel and mode of the frame, read on its first beat.
   * - ``bb_tready``
     - out
     - clk_core
     - AXI4-Stream ready. Driven from a register.
   * - ``ring_rx_data[7:0]``
     - in
     - clk_ring
     - Ring byte from the upstream node.
   * - ``ring_rx_valid``
     - in
     - clk_ring
     - Byte present.
   * - ``ring_rx_start``
     - in
     - clk_ring
     - First byte of a packet.
   * - ``ring_tx_data[7:0]``, ``ring_tx_valid``, ``ring_tx_start``
     - out
     - clk_ring
     - The same to the downstream node, from registers.
   * - ``pt_in_data[255:0]``, ``pt_in_valid``
     - in
     - clk_core
     - DRAM controller bus to the frame builder.
   * - ``pt_out_data[255:0]``, ``pt_out_valid``
     - out
     - clk_core
     - The same bus, two cycles later.
   * - ``cl_valid``
     - out
     - clk_core
     - A precoded cell pair is on the cell link.
   * - ``cl_data[47:0]``
     - out
     - clk_core
     - Antenna 2 cell in [47:24], antenna 1 cell in [23:0]. Each cell holds I in its upper 12 bits and Q in its lower 12 bits.
   * - ``cl_addr[27:0]``
     - out
     - clk_core
     - Address of the pair in the time-interleaver cell store.
   * - ``cl_chan[6:0]``
     - out
     - clk_core
     - Channel of the pair.
   * - ``cl_up``
     - out
     - clk_core
     - High while the core domain is out of reset.
   * - ``cl_credit``
     - in
     - clk_core
     - One credit returned per cycle in which it is high.
   * - ``scan_en``
     - in
     - both
     - Scan shift enable. Held low in functional operation. While high it opens every clock gate, those of the SRAM ports in ``base-lp`` and ``ph-lp`` included, so every macro is clocked in each shift cycle.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - both
     - Scan chains. Chains 0 to 14 are on ``clk_core`` and chain 15 on ``clk_ring``. In the RTL the outputs are tied low and the chains are stitched in the layout.

Every output is driven from a register. ``cl_data``, ``cl_addr`` and ``cl_chan`` are defined only while ``cl_valid`` is high, and ``pt_out_data`` only while ``pt_out_valid`` is high.

Baseband stream
---------------

A baseband frame (BBFRAME) of ``Kbch`` bits is sent as ``ceil(Kbch/64)`` beats. The first bit of the frame is ``bb_tdata[63]`` of the first beat, and bits follow from bit 63 down to bit 0 of each beat. The last beat carries the remaining ``Kbch mod 64`` bits in its upper bits (all 64 when the remainder is 0), and its lower bits are ignored. ``bb_tlast`` marks the last beat. ``Kbch`` is always a multiple of 8.

``bb_tuser`` is read on the first beat and ignored on the other beats.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 6:0
     - Channel, 0 to 127.
   * - 7
     - Reserved, must be 0.
   * - 9:8
     - Modulation: 0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM.
   * - 13:10
     - Code rate index within the profile (table below).
   * - 14
     - Reserved, must be 0.
   * - 15
     - Profile: 0 T2-Lite, 1 NGH.

The codes and their sizes are listed in the specification (section LDPC codes). A frame is accepted when its channel is enabled (``CH_EN``), its reserved bits are 0, its code exists, and ``bb_tlast`` comes exactly on beat ``ceil(Kbch/64)``. Otherwise the frame is rejected. A rejected frame is taken in full (up to and including its ``bb_tlast`` beat), emits no pair, changes no per-channel state and leaves nothing behind in the encoder. ``DROPPED`` counts rejected frames. A frame whose ``bb_tlast`` has not come by its last beat is rejected at that beat, and the following beats are taken and discarded up to and including the next ``bb_tlast``.

``bb_tready`` is low while the core is in reset and while both frame store buffers are full or the encoder cannot take a beat. It is driven from a register, so a beat offered while ``bb_tready`` is high is always taken.

Frames leave the cell link in the order in which they were accepted, whatever their channels.

Cell link
---------

A pair leaves with ``cl_valid`` high for one cycle. Pairs of one block leave in consecutive cycles, pair 0 first, unless credits run out. The receiver controls the flow with credits:

* The block holds an 8-bit credit count. It is 0 while the core is in reset.
* ``cl_credit`` high in a cycle adds one credit. The receiver sends no credit while ``cl_up`` is low. After ``cl_up`` rises it returns one credit for each buffer entry that is free at that moment, and then one for each entry that it frees. The receiver must never hold more than 255 credits outstanding, so the count cannot overflow.
* A pair is read from the frame store only while a credit is held, and that read takes the credit. A pair read in cycle ``t`` appears with ``cl_valid`` in cycle ``t + 10``. A credit that arrives in cycle ``T`` can be used by a read in cycle ``T + 2`` at the earliest, so a credit-limited pair appears in cycle ``T + 12``.
* The pipeline after the read never stalls, so the read-to-output latency is exactly 10 cycles in both revisions.

A cell pair ``k`` of a block is made of cell ``2k`` on antenna 1 and cell ``2k+1`` on antenna 2. A 256QAM block has 2,025 cells, so its last pair carries cell 2,024 on antenna 1 and a zero cell (I = Q = 0 before precoding) on antenna 2.

.. list-table:: Pairs per FEC block
   :header-rows: 1

   * - Modulation
     - Bits per cell
     - Cells
     - Pairs
   * - QPSK
     - 2
     - 8,100
     - 4,050
   * - 16QAM
     - 4
     - 4,050
     - 2,025
   * - 64QAM
     - 6
     - 2,700
     - 1,350
   * - 256QAM
     - 8
     - 2,025
     - 1,013

When credit never runs short and frames are offered back to back, the link carries one pair in every cycle, with no gap between blocks, in every mode.

Time-interleaver addresses
--------------------------

Each channel ``c`` has a setup word ``CH_SETUP[c]`` with a base address ``BASE`` (bits 27:0) and ``DEPTH_M1`` (bits 31:28). ``D = DEPTH_M1 + 1`` is the number of interleaver branches, 1 to 16. Each channel also has a block phase ``j`` (0 to ``D - 1``). Pair ``k`` of a block of channel ``c`` gets the address::

  cl_addr = (BASE + (((j + k) mod D) << 12) + k) mod 2^28

The block phase of the channel then advances to ``(j + 1) mod D`` for the next block of that channel. A channel starts at ``j = 0`` after a core reset and after its ``CH_EN`` bit is written from 0 to 1. Then exactly one block of the channel restarts at ``j = 0``: the first block that starts after the write's status byte has left, or an earlier one that starts after byte 1 arrived. Each later block continues from the one before it. ``CH_SETUP`` is undefined until the host writes it, so the host must write it before it enables the channel, and the channel's first block then uses it. A setup write takes effect at a block boundary of the channel, by the rule for configuration changes below. To be safe, change a channel's setup only while the channel is disabled.

Pass-through
------------

``pt_out_data`` and ``pt_out_valid`` follow ``pt_in_data`` and ``pt_in_valid`` exactly two ``clk_core`` cycles later. The two stages have no reset, so the bus keeps flowing while the core is in reset and no beat is lost. ``pt_out_valid`` is known from the second cycle after the clock starts.

Register ring
-------------

The ring is a daisy chain of nodes clocked by ``clk_ring``. It has no flow control. Every node forwards every byte, with its ``valid`` and ``start`` bits, exactly 8 ring cycles after it received it (a byte on ``ring_rx_*`` in cycle ``n`` is on ``ring_tx_*`` in cycle ``n + 8``), and changes only the bytes listed below. While the ring is in reset, ``ring_tx_valid`` and ``ring_tx_start`` are low and received bytes are neither taken nor forwarded.

A packet is 9 bytes. The first has ``ring_rx_start`` high. Cycles with ``ring_rx_valid`` low may separate its bytes and are forwarded as they are. A packet cut short by a new start byte is not executed. Its bytes that leave the node from the second ring cycle after the new start byte arrived are forwarded unchanged, and those that left earlier keep their changes, read data included.

.. list-table:: Packet
   :header-rows: 1
   :widths: 10 90

   * - Byte
     - Content
   * - 0
     - Hop count. A node that receives a non-zero hop count forwards it decremented by one.
   * - 1
     - Command. Bit 0 is 1 for a write and 0 for a read. Bit 7 (``TAKEN``) is set by the node that executes the packet. Other bits are 0.
   * - 2, 3
     - Register address, bits 15:8 then 7:0.
   * - 4 to 7
     - Data, bits 31:24 first. A read replaces them with the register's value.
   * - 8
     - Status, sent as 0. The executing node sets bit 0 (``ACCEPTED``) or bit 1 (``REFUSED``).

A node executes a packet that it receives with hop count 0 and ``TAKEN`` clear. Other packets pass unchanged apart from the hop count.

A write is accepted when the core is out of reset and no earlier write of this node is still pending when byte 1 arrives. An accepted write is always completed, even if the core is reset before it lands, in which case it completes after that reset ends. A read is accepted when the core is out of reset and no write is pending when byte 1 arrives, and its value has been fetched before byte 4 leaves the node. Otherwise the status is ``REFUSED``, the data bytes of a refused read pass unchanged, and a refused write changes nothing. A read also ends ``REFUSED`` when the core is reset while it is fetched, and when it closely follows a cut read whose fetch has not finished. Because a write is pending from its byte 1 until the core has acknowledged it (about 11 ring cycles), the second of two writes to this node sent without a gap is refused. The host must repeat a refused access.

A start byte sent in the first ring cycle in which ``rst_ring_n`` is sampled high is taken.

A read that has to wait because the core is still fetching a cut read is handled differently in the revisions. In ``base`` and ``ph`` it is fetched once the core is free, and it ends ``REFUSED`` if the value comes after byte 4 has left. In the ECO revisions it is fetched only if the core is free by the time its byte 4 arrives, and is otherwise refused without a fetch, so a read that ends ``REFUSED`` has never been fetched unless the core was reset during the fetch.

Registers
---------

Addresses are in 32-bit words. Unlisted addresses read as 0, and writes to them are accepted and ignored. Coefficients are two's complement.

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 62

   * - Address
     - Name
     - Access
     - Function
   * - 0x0000
     - ``ID``
     - R
     - 0x42490001 in ``base``, 0x42490002 in ``ph``, 0x42490011 in ``base-eco1`` and ``base-eco2``, 0x42490012 in ``ph-eco1`` and ``ph-eco2``, 0x42490031 in ``base-eco3``, ``base-lp``, ``base-fix`` and ``base-fast``, and 0x42490032 in ``ph-eco3``, ``ph-lp``, ``ph-fix`` and ``ph-fast``. Bit 4 is set by ECO 1 and bit 5 by ECO 3.
   * - 0x0002
     - ``DROPPED``
     - R
     - Rejected frames in bits 15:0, saturating. Counted since the last core reset in ``base`` and ``ph``, and since the last read or core reset in the ECO revisions. Bit 16 (``OVERFLOW``), in the revisions from ECO 3 on, reads 1 when a frame was rejected while the count held 65,535. The other bits read 0 (see Reading ``DROPPED``).
   * - 0x0010 + 2m
     - ``ROT_C[m]``
     - RW
     - Rotation cosine of modulation ``m``, 16 bits.
   * - 0x0011 + 2m
     - ``ROT_S[m]``
     - RW
     - Rotation sine of modulation ``m``, 16 bits.
   * - 0x0020 + 4m + i
     - ``PRE[m][i]``
     - RW
     - Precoding coefficient ``i`` (0 ``P11``, 1 ``P12``, 2 ``P21``, 3 ``P22``) of modulation ``m``, 16 bits.
   * - 0x0030
     - ``COMMIT``
     - RW
     - A write moves all ``ROT`` and ``PRE`` registers into the active set at the next block. Bit 0 reads 1 until the move.
   * - 0x0040 + w
     - ``CH_EN[w]``
     - RW
     - Channel enables, channel ``32w + b`` in bit ``b``.
   * - 0x0050 + w
     - ``PH_EN[w]``
     - RW
     - Phase hopping enables, channel ``32w + b`` in bit ``b``. Stored but without effect in the base revision.
   * - 0x1000 + c
     - ``CH_SETUP[c]``
     - RW
     - Setup of channel ``c`` (``DEPTH_M1`` in 31:28, ``BASE`` in 27:0), held in the state memory.

``ROT`` and ``PRE`` are read back as the values last written (16-bit registers sign-extend). Written values wait in a shadow set until a ``COMMIT`` moves them into the active set.

A ``COMMIT`` write leaves the commit pending, and ``COMMIT`` reads 1 from the write until the move. The move happens in the core cycle in which the next block takes its set, which is the block boundary at which the commit applies by the rule below. On an idle link the commit therefore stays pending until the next frame has been encoded. The move copies the shadow set as it stands at the start of that cycle:

* a ``ROT`` or ``PRE`` write that completes before the cycle of the move is moved with the pending commit;
* a ``ROT`` or ``PRE`` write that completes in the cycle of the move or later waits in the shadow set for the next ``COMMIT``;
* a ``COMMIT`` write that completes before the cycle of the move joins the pending commit, and one that completes in that cycle starts a new pending commit for the block after it.

``COMMIT`` still reads 1 in the cycle of the move. A write has completed once a later access to this node is accepted, so a read of ``COMMIT`` that is accepted after a ``ROT`` or ``PRE`` write and returns 1 shows that the write was moved, and a write sent after a read that returned 0 waits for the next ``COMMIT``. If you want a set to take effect unchanged, wait until ``COMMIT`` reads 0 before you write the next set.

A block takes its coefficient set, its ``PH_EN`` bit and its channel's ``CH_SETUP`` once, before its first pair is read, and keeps them for the whole block, its first cell's delayed Q included. So a change made by a commit, a ``PH_EN`` write or a ``CH_SETUP`` write applies at a block boundary, by this rule:

* no block that started on the link before byte 1 of the write arrived at the node uses the new value;
* let B be the first block that starts on the link after the write's status byte has left the node. Every block after B uses the new value, and B uses either the old or the new one;
* once a block has used the new value, every later block does too.

``CH_EN`` applies to frames whose first beat is taken after the write's status byte has left the node, and may apply to frames whose first beat comes earlier, after byte 1 arrived.

.. list-table:: Values after both domains have been in reset together
   :header-rows: 1

   * - Register
     - Value
   * - ``ROT_C``, ``ROT_S`` for m = 0 to 3
     - 10133, 5617; 4960, 1497; 2500, 378; 1254, 78
   * - ``PRE[m]``
     - 16384, 0, 0, 16384 (identity)
   * - ``CH_EN``, ``PH_EN``
     - 0
   * - ``CH_SETUP``
     - undefined

The rotation values are ``round(2^14 cos(phi) / sqrt(E))`` and ``round(2^14 sin(phi) / sqrt(E))`` with the angles phi of 29.0, 16.8, 8.6 and atan(1/16) degrees and the mean energies E of 2, 10, 42 and 170 of the integer constellations.

Reading ``DROPPED``
~~~~~~~~~~~~~~~~~~~

``DROPPED`` rises by one for each rejected frame and holds at 65,535. A frame counts as rejected in the second core cycle after the beat that rejects it is taken: its first beat for a reserved bit, an unknown code or a disabled channel, and otherwise the beat that carries an early ``bb_tlast`` or the last beat without one. In ``base`` and ``ph`` only a core reset clears the count.

In the ECO revisions a read also restarts the count. The core fetches a read's value in one core cycle, the cycle in which it acknowledges the read to the ring node. In that cycle ``DROPPED`` returns the count as it stands and restarts from 0, or from 1 if a frame is rejected in that same cycle. The values of successive accepted reads therefore add up exactly to the frames rejected between them, and no frame is counted twice. A saturated count holds 65,535 until the next read.

.. list-table:: A read of ``DROPPED`` in the ECO revisions
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Accepted read
     - Returns the count and restarts it. A frame rejected in the fetch cycle counts in the new interval.
   * - Read refused at byte 1 (core in reset, or a write pending)
     - Never fetched. The count is kept.
   * - Read that waits behind a cut read and is not started by its byte 4
     - Refused without a fetch. The count is kept.
   * - Packet cut before its byte 3 has arrived
     - Not executed. The count is kept.
   * - Packet cut after its byte 3 has arrived
     - The fetch has started and completes. The count restarts, and the value is lost with the cut packet. A host that needs every rejected frame must not cut a read of ``DROPPED``.
   * - Ring reset before the core fetches the read
     - Not fetched. The count is kept.
   * - Ring reset after the core has fetched the read
     - The count has restarted, and the value is lost with the packet.
   * - Core reset while the read is in flight
     - The read ends ``ACCEPTED`` with the value fetched before the reset, or ``REFUSED``. The reset clears the count in either case, so frames rejected before the reset that no accepted read returned are not reported.

In the revisions from ECO 3 on, bit 16 (``OVERFLOW``) tells a saturated count from exactly 65,535 rejected frames. It is set by a frame rejected while the count holds 65,535, so 65,535 frames since the last restart read 65,535 with the flag clear and 65,536 or more read 65,535 with the flag set. The flag restarts with the count and in the same cycles. A read returns the flag as it stands in the fetch cycle, and a frame rejected in that cycle leaves the flag clear and restarts the count at 1, even with the count at 65,535. In every row of the table above the flag does what the count does.

.. list-table:: ``OVERFLOW`` in the revisions from ECO 3 on
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Flag
   * - 65,535 frames rejected since the last restart
     - Clear. The read returns 0x0000FFFF.
   * - 65,536 frames or more
     - Set. The read returns 0x0001FFFF.
   * - Frame rejected in the fetch cycle of an accepted read
     - The read returns the flag as it stands, not counting that frame. The flag restarts clear, and the next read returns 1 with the flag clear.
   * - Read of another register, write to ``DROPPED``, read refused or not executed
     - Kept.
   * - Packet cut after its byte 3 has arrived
     - Cleared with the count by the fetch, and lost with the cut packet.
   * - Core reset
     - Cleared.
   * - Ring reset before the core fetches a read
     - Kept, as is the count.
   * - Ring reset after the core has fetched a read
     - Cleared with the count, and lost with the packet.

Resets
------

A reset of one domain alone leaves the other running.

Core reset (``rst_core_n`` low):

* ``bb_tready``, ``cl_valid`` and ``cl_up`` are low. The credit count is cleared. Frames being received and blocks in the encoder and frame store are dropped. A source that goes on sending the rest of a cut frame sees those beats taken as a new frame, which is then rejected.
* The configuration registers and ``CH_SETUP`` keep their values. A ring write accepted before or during the reset completes after the reset ends. A ring access that arrives during the reset is refused. The ring node sees the reset from about two ring cycles after ``rst_core_n`` falls until about two ring cycles after the core is out of reset, and for at least one ring cycle however short the reset is, so an access whose byte 1 arrives in that time is refused too.
* Every channel restarts at block phase 0. ``DROPPED`` is cleared, its ``OVERFLOW`` flag included.
* The pass-through keeps flowing.

Ring reset (``rst_ring_n`` low): the ring node stops forwarding and drops any access in progress, whose packet is lost. A write whose byte 8 had arrived may still complete. The core keeps encoding with its configuration. ``DROPPED`` and its flag are kept, unless the core had already fetched a read of it (see Reading ``DROPPED``).

Both in reset together: in addition, the configuration registers take the values in the table above. A core reset that ends less than 20 ns after ``rst_ring_n`` falls may leave the configuration as it was.

After a reset ends, each port works from its first cycle: a beat offered in the first cycle in which ``bb_tready`` is high is taken, a credit sent in the first cycle in which ``cl_up`` is high is counted, and a ring start byte in the first cycle in which ``rst_ring_n`` is sampled high is taken.

Shared resources
----------------

Where requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Resource
     - Outcome
   * - State memory port
     - The block pipeline's reads and write-backs come first. A ring access to ``CH_SETUP`` waits for a free cycle, which comes within 8 cycles, so a read is always fetched in time.
   * - Block phase of a channel with two blocks back to back
     - The second block continues from the live phase of the first, so their addresses never repeat.
   * - Parity store row
     - Table entries that hit the row written by the entry just before use the bypassed value. Rows are fresh for each frame, so a rejected frame leaves nothing behind.
   * - Frame store buffers
     - The writer fills one buffer while the reader drains the other. Frames queue behind a full store through ``bb_tready``.
   * - ``CH_SETUP[c]`` written while a block of channel ``c`` is in flight
     - The block in flight keeps its addresses. The new setup applies from a later block as stated above.
   * - ``COMMIT`` while blocks are in flight
     - Blocks in flight finish with the old set.
   * - ``ROT`` or ``PRE`` written while a ``COMMIT`` is pending
     - Moved with the pending commit or kept for the next one, by the commit rule under Registers.
   * - ``CH_EN`` cleared while a frame of that channel is in flight
     - The frame completes and is sent.
