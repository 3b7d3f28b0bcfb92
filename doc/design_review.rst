Design review
=============

The plan was read against the requirements before any design work. Each case below was worked through the plan step by step, and the plan or the specification was changed where it failed. No requirement was relaxed by any fix. The right column names the test or run that covers the case. The testbench runs are named by their ``+test`` plusarg.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With registered parity macro outputs a row update took three or four edges, so table entries two or three apart that hit one row read the old row. The 16K rate 1/2 table has such a pair in its first group (2386 and 4061, both on row 11).
     - high
     - The read-modify-write loop is one cycle, from ``rdata_out`` through the bypass select and XOR to ``wdata_in``. The bypass covers distance 1 and its select is a registered ROM bit set by the table generator.
     - the rate 1/2 frames of ``review`` and ``modes``, checked against the model; placed timing of the loop at the slow corner
   * - R2
     - Two blocks of one channel back to back: the second block's state read came before the first block's write-back, so addresses repeated. Waiting would cost 2 to 3 cycles a block.
     - high
     - On a match of the next block's channel with the active one, the address generator continues from its live state and discards the memory read.
     - ``review`` (one channel back to back, addresses against the model) and ``workload`` (``frame_cycles``)
   * - R3
     - The first close pass read row 0 in the cycle in which the last entry of rate 1/2 (3450) wrote it.
     - high
     - The close starts only after the last write has landed.
     - 16K rate 1/2 parity in ``review``
   * - R4
     - A core reset cleared the rotation and precoding registers while channel setup stayed, and a ring read in flight could return the cleared read data.
     - high
     - Configuration is cleared only while both domains are in reset. The held crossing registers have no reset, and read data is taken only with the acknowledge of a live request.
     - ``review`` (ring read in flight at a core reset, first frame after it)
   * - R5
     - A receiver that returned its full depth as credits after a core reset could be overrun by the cells it still held.
     - high
     - The cell link rule: no credit while ``cl_up`` is low, then one per entry free when it rises, then one per entry freed.
     - ``review`` (core reset with the receiver part full) and ``resets``, the bench's receiver checking for overflow
   * - R6
     - A two-flop synchronizer on ``rst_ring_n`` left the node blind for two or three ring cycles, so a start byte sent in the first cycle after reset was lost.
     - medium
     - ``rst_ring_n`` is synchronous to ``clk_ring``, registered once and used directly, and synchronized only into ``clk_core``.
     - ``review`` and ``resets`` (start byte in the first ring cycle)
   * - R7
     - Phase hopping adds 3,700 to 4,000 cells to a 5,000-cell precoder, which ten points of density headroom cannot absorb.
     - medium
     - The precoder region is sized for about 9,000 cells at the post-drop density, with the unused part under a partial blockage in ``base``.
     - placement of the ``ph`` revision in the frozen outline (not run yet)
   * - R8
     - Gated baseband capture registers arrived about 74 ps after the mean of the port registers, against sign-off's window of 47.15 ps.
     - medium
     - Every register on a port path sits behind exactly one clock gate at a balanced level of the tree.
     - the clocks check of the sign-off at both corners (not run yet)
   * - R9
     - The area estimate left 0.0875 um2 for each logic cell, less than XOR and AO22 cells take.
     - medium
     - Area is derived from a register count at 0.3645 um2 a scan flop plus about 0.11 um2 a logic cell, about 206 x 103 um until the outline is frozen.
     - the first synthesis' area by unit

Specification review
--------------------

These cases were found by reading the plan and the requirements against the specification as it was being written. Each was settled in the specification before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A frame cut by a core reset, or one that is simply too short, had already been accumulated into the parity rows, and the next good frame would have been sent with wrong parity. The plan gave no outcome for such a frame.
     - high
     - A rejected frame is taken in full, emits no pair and leaves nothing behind. Parity rows are fresh for every frame by a flag per row, so no clearing cycles are needed.
     - ``rejects`` (early and missing ``bb_tlast``) and ``resets`` (the rest of a cut frame), the next frame against the model
   * - S2
     - The per-channel interleaver state had no start value, so the first block of a channel started at whatever the state memory held, and channel setup in a single-port memory cannot be cleared by a reset.
     - high
     - A started flag per channel, cleared by core reset and when the channel is enabled, makes the channel start at phase 0. Channel setup is undefined until the host writes it.
     - ``ring`` and ``resets``, addresses against the model
   * - S3
     - A configuration write sent during a core reset was taken by the ring node and silently lost, because the ring has no flow control and the plan had no status.
     - high
     - The packet carries a status byte. Accesses during a core reset or behind a pending write are refused, and an accepted write is held through a core reset and completed after it.
     - ``resets`` and ``ring``
   * - S4
     - A core reset cleared the pass-through stages and dropped DRAM beats that the sender cannot hold back, because the pass-through has no ready.
     - medium
     - The pass-through stages and their valid bits have no reset and keep flowing through a core reset.
     - ``passthrough``, and every other run, ``resets`` across the reset
   * - S5
     - A rotation or precoding change written as several register writes could take effect in the middle of a block, splitting it between two sets, and the look-ahead cell could use another set than the block.
     - medium
     - Writes go to a shadow set, and a commit moves it to the active set at a block boundary. A block takes its whole set once, before its look-ahead.
     - ``ring`` (commit while traffic runs)
   * - S6
     - The bench cannot see the frame store read, so the read-to-output latency could not be measured at the ports.
     - low
     - The interface fixes the credit-to-read offset at 2 cycles, so the latency is measured on credit-limited pairs.
     - ``workload`` (``latency_cycles``)

Review of the QPSK change
------------------------

Writing QPSK in the standard's bit order changed the LDPC and the frame store writer after the base layout had been signed off. The change was worked through the plan's budgets in the same way before it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - QPSK left in the order of a plain row and column interleaver, so a receiver built to EN 302 755 (section 6.1.3 and the T2-Lite annex) could not decode it.
     - high
     - QPSK rows hold consecutive interleaver bits, and the LDPC sends the parity of rates 1/2 to 3/4 in natural order by writing the closed rows back skewed over the six parity macros and reading them six rows at a time.
     - ``qpsk`` (every code rate against the model), the model's self-test against the standard's serial parity
   * - Q2
     - Natural-order parity is the transpose of the rows. Transposed one row at a time it would take ``q`` reads for each of the 30 chunks, 750 cycles for rate 1/2, on top of the slower QPSK writer, and a QPSK block behind a 256QAM block (1,013 cycles) would leave a gap on the link.
     - high
     - The skewed write-back lets one read return a slice of six rows, so the parity takes 30 chunks of ``ceil(q/6)`` reads and the writer sets the pace. Every QPSK frame is written within 773 cycles of its first group.
     - ``qpsk`` (each QPSK block directly behind a 256QAM block, a pair in every cycle)
   * - Q3
     - The write-back needs free words in the parity store while the rows are still read.
     - medium
     - Only codes with ``q`` of at most 25 use it, so words 32 and up are free. Rates 1/3 and 2/5 (``q`` 30 and 27) keep the row order, which the standard asks for with QPSK.
     - ``qpsk`` (rates 1/3 and 2/5 against the model)
   * - Q4
     - The transposition uses the full-width rotator, so ``PARITY_WIDTH`` 180 no longer builds.
     - low
     - None. The design is built at 360, and elaboration stops with an error at 180, so the setting cannot be taken by mistake.
     - elaboration at 180 (not a run)

Review of ECO 1
---------------

ECO 1 makes a read of ``DROPPED`` restart the count, as a change of the routed layouts of both revisions. Each edge case below was worked through the interface description and the RTL of ``bicm_cfg`` and ``bicm_ring`` before the patch was written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A frame rejected in the core cycle in which the read is fetched. Cleared to 0, it would be lost. Not cleared, it would also be in the value read, and counted twice.
     - high
     - The count restarts at ``drop`` rather than 0, and ``cfg_rdata`` takes the count before that edge, so the frame counts in the new interval only.
     - ``dropped`` (a rejection swept across the fetch cycle, sums checked exactly)
   * - E2
     - A saturated count. A plain increment would wrap to 0 and hide every rejection.
     - medium
     - 65,535 holds until a read, which returns it and restarts the count.
     - ``dropped`` (read at the limit)
   * - E3
     - A read refused at byte 1 (core in reset, or a write pending) must clear nothing.
     - medium
     - None needed. Such a read raises no request, so the core never fetches it.
     - ``dropped`` (both refusals, count kept)
   * - E4
     - A read that follows a cut read waits for the cut read's handshake. Started late, it can be fetched after its byte 4 has left, end ``REFUSED``, and still restart the count, so the frames it fetched are lost.
     - high
     - The ring node gives up a waiting read that has not started by its byte 4, and refuses it without a fetch. A read started by byte 4 has its value in the node two ring cycles before the status is decided.
     - ``dropped`` (a read behind a cut read, swept across the clock phase)
   * - E5
     - A read cut after its byte 3 is fetched, and its value cannot reach the host.
     - low
     - None in the design: the cut is the host's own. The interface description states that the count restarts and the value is lost, and that a host must not cut a read of ``DROPPED``.
     - ``dropped`` (cut after and before byte 3)
   * - E6
     - A ring reset while the read is in the core. Its acknowledge is abandoned, so a restart at the fetch would lose the count.
     - medium
     - The restart takes the same condition as the acknowledge, so a read that the core abandons clears nothing. A ring reset after the acknowledge loses the value with the packet, as the interface description states.
     - ``dropped`` (ring reset around a read)
   * - E7
     - A core reset while the read is in flight.
     - low
     - None needed. The core reset clears the count in every revision, and the read ends ``ACCEPTED`` with the value fetched before the reset or ``REFUSED``.
     - ``dropped`` (read across a core reset)
   * - E8
     - The fetch strobe crossing a clock domain.
     - low
     - None needed. The strobe is built in ``clk_core`` from the synchronized request, and only ``cfg_rdata``, held until the next access, crosses back, as for every read.
     - sign-off's crossing check of each ECO netlist
   * - E9
     - The host cannot tell a block with the change from one without.
     - medium
     - ``ID`` gains bit 4 (0x42490011 and 0x42490012).
     - every run (the testbench selects the rule by ``ID``)


Review of ECO 3
---------------

ECO 3 adds bit 16 (``OVERFLOW``) to ``DROPPED`` and bit 5 to ``ID``. The flag is one register in ``bicm_cfg`` beside the count, set by a frame rejected while the count holds 65,535 and cleared by a core reset and by the count's own fetch strobe. Each case below was worked through the interface description and the RTL of ``bicm_cfg``. The runs named are cases of the ``dropped`` run in ``base-eco3`` and ``ph-eco3``, which ``+test=overflow`` also runs alone.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A frame rejected in the fetch cycle with the count at 65,535. If the set came before the restart, the flag would stay set for an interval that holds one frame.
     - high
     - The restart comes first in the flag's register, as in the count's, and the read data takes the flag before that edge. The read returns the flag as it stands and the flag restarts clear.
     - a frame placed in the fetch cycle after 65,535 frames (flag clear, then 1) and after 65,536 frames (flag set, then 1)
   * - F2
     - The limit itself. 65,535 frames leave the count exactly at its limit, and only a further frame may set the flag.
     - medium
     - The set compares the count with 65,535 in the cycle of the rejection, so the 65,536th frame is the first to set it.
     - reads after 65,534, 65,535, 65,536 and 65,537 frames
   * - F3
     - A read cut after its byte 3 is fetched, and the flag is lost with the value.
     - low
     - None in the design. The flag takes the count's fetch strobe, so both restart together, and the interface description states the loss.
     - 65,536 frames, a read cut after byte 3, then a read of 3 frames with the flag clear
   * - F4
     - A core reset with the flag set.
     - low
     - None needed. The reset clears the flag with the count.
     - 65,536 frames, a core reset, then a read of 2 frames with the flag clear
   * - F5
     - A ring reset with the flag set. Before the fetch it must clear nothing, after the fetch the flag goes with the count.
     - medium
     - None needed. The fetch strobe is gated by the synchronized ring reset, and the flag has no other clear from the ring side.
     - 65,536 frames and a ring reset that loses a read before its byte 3, then a read with the flag set. The ring reset after the fetch is covered for the count alone.
   * - F6
     - A read of another register or a write to ``DROPPED`` while the flag is set.
     - low
     - None needed. The fetch strobe requires a read that hits ``DROPPED``.
     - an ``ID`` read and a write to ``DROPPED`` between the 65,536th frame and the read
   * - F7
     - The host cannot tell a block with the flag from one without.
     - medium
     - ``ID`` gains bit 5 (0x42490031 and 0x42490032).
     - every run (the testbench selects the rule of bit 16 by ``ID``)

The flag is made in metal from a spare flop of ECO 2 (specification, ECO 3). These cases belong to that layout rather than to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The flag's clock. The count's leaf sits behind its clock gate, which stays closed in the cycle that sets the flag, so a flop on that leaf would miss the set.
     - high
     - The flop takes the nearest leaf of ``clk_core`` that no clock gate follows. Its next state holds the flag by logic, so it needs no gate. Its clock arrives within 11 ps of the count's at SS and 9 ps at FF.
     - the ``dropped`` run on the routed ``base-eco3`` and ``ph-eco3`` netlists (sign-off's gate-level simulation), sign-off's equivalence of each register's clock and next state, its clock and slack checks, and ``make eco-paths``
   * - L2
     - The flag's reset. The design's flops have no reset pin, so a spare flop left as it is would come out of reset with any value.
     - high
     - The count's synchronous reset (``u_cfg.reset``) gates the flop's next state through ``flag_next``.
     - the core reset with the flag set in the ``dropped`` run on the routed netlists, sign-off's gate-level simulation from random starts, the four-state reset check of the project, and sign-off's equivalence
   * - L3
     - The flag's scan. A flop outside every chain would be untestable, and one stitched in would change its chain's length and polarity.
     - medium
     - The flop joins chain 11 in front of its nearest core scan flop, on that flop's branch of ``scan_en``. The chain grows by one and inverts once more, which the integration notes list for the tester.
     - the project's scan shift simulation of all 16 chains, which names the joined flop and fails on any other spare on a chain (``make check-scan-joined-bad``), and sign-off's shift-mode timing
   * - L4
     - Hold on the flag's scan path. In ``base-eco3`` the flop's leaf arrives 30 ps after that of the flop before it in the chain at FF, and the scan nets are short.
     - medium
     - None in metal: a hold buffer would be a cell added. The paths keep +7.4 ps (``base-eco3``) and +5.0 ps (``ph-eco3``) at FF, the block's tightest, and are listed as open items.
     - sign-off's hold check in both modes at every corner, and ``make eco-paths``, which reports the flop's scan input

Review of the power recovery
----------------------------

The power revisions ``base-lp`` and ``ph-lp`` keep the function of ECO 3 and gate each SRAM port's clock by that port's access enable (specification, section Power). Before the work started, the requirements, the plan of the change and the project at release 1.3 were read for faults across the whole design. Each finding below changed the plan, and each has the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The released clock-tree stage takes every macro clock pin off its net and hangs it on the register tree through a buffer of its own. Run on a gated design it would bypass each new gate and leave it driving nothing, so power would stay near 126 mW while the equivalence of the placed netlist still passed.
     - high
     - A setting of the power revisions alone (``SRAM_CLOCK_GATES``) makes the hooks take each gate's clock input off the net instead, and hang the gate, not the macro pin, on the tree. The released revisions keep the hooks' old path, and their builds still equal their releases.
     - ``make check-gated-clocks``, which traces every macro clock pin of the routed layout back to its own port's gate and fails on the ungated clocks of the routed ``base-eco3`` layout (``make check-gated-clocks-bad``), and ``make check-release`` of ``base`` and ``ph`` in the clean sign-off runs
   * - P2
     - A gate placed at its macro and driven from a leaf makes the macro pin arrive after its launching registers, where it now leads them by 35 ps. About 1,750 macro inputs would then need hold delay at FF, and read paths such as the transposition read into ``u_ldpc.cw_data`` (+32.2 ps) would lose the lead and the gate's delay at SS.
     - high
     - Each gate is hung on the tree net that makes its macro pin lead the registers that launch its inputs by 35 ps at SS, through the gate and a buffer, and is hung again where later gates on the same net have made it late. The gate's enable is timed against the gate's own, earlier clock.
     - the lead of each gated pin at SS and FF in the clock-tree stage's report and in ``make sram-clock`` on the routed layout, with the worst setup and hold of the paths into and out of each macro, and sign-off's slack check in both modes at every corner
   * - P3
     - ``ICGx1`` alone on a macro clock pin gives about 160 to 185 ps at SS, 2.4 times its FF delay, with a transition near the 320 ps limit, and clock gates are on the don't-use list, so repair cannot size them.
     - medium
     - A ``BUFx12f`` after each gate drives the macro pin, and the gate drives only that buffer's input.
     - the delay of each gate and buffer and the transition at each macro pin at SS and FF (``make sram-clock``), and sign-off's transition check
   * - P4
     - Full gating leaves about 39 mW (3 mW per SRAM), 13.6 mW of logic and a few mW of enabled SRAM cycles, about 60 mW. A goal of 90 mW would still pass with the whole parity store ungated (about 88 mW).
     - high
     - The goal is 70 mW in both sign-off configurations, and each macro's power is given beside its ports' measured duty.
     - sign-off's power goal, and the table of each macro's power and duty in the run records
   * - P5
     - ``make signoff`` built ``base`` first only for ``ph``, and ran the release comparison only for ECO revisions, so a clean ``make signoff REV=base-lp`` would fail on a frozen start that was never built. Giving the power revisions an ECO start would make them ECO stages rather than fresh layouts.
     - high
     - ``make signoff`` of a power revision builds its 1.0 start layouts (``base``, and ``ph`` for ``ph-lp``), compares them with their release, builds the power revision as a fresh layout and compares its macro placement with ``base``.
     - the clean ``make signoff`` runs of both power revisions

The cases below were worked through the wrappers, the kit's clock gate and the macros' behaviour (specification, section Memories).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - An access in the first cycle after reset. A gate whose enable came from logic that is unknown or late after reset would swallow the first edge.
     - medium
     - None needed. Every enable is a register that the core reset clears (``read_enable`` and ``write_enable`` of the frame store and parity store, ``mem_ce`` of the state memory), and the gate's latch follows it while the clock is low, so the first edge after an enable rises is passed.
     - the ``resets`` and ``review`` runs (frames right after a core reset in mid-frame and with the frame store full), run unchanged on both power revisions, and sign-off's gate-level simulation of the routed netlists, which starts from random register values
   * - G2
     - Back-to-back accesses, and an access after a long idle time. A gate that needed a cycle to open would drop the second of two accesses or the first after an idle spell.
     - medium
     - None needed. The gate's latch is transparent while the clock is low, so each edge takes the enable of its own cycle, however long the gate was closed.
     - the ``workload`` run (the frame store written and read in every cycle of a block, the parity store in every cycle of accumulation), the ``credits`` run (reads held off for many cycles by credit stalls, then resumed) and ``rejects`` (long spells of rejected frames with no access); the wrong design whose write gate opens a cycle late fails (``make check-gating-bad``)
   * - G3
     - A read and a write of one word in one cycle. With one gate for both ports, a read would clock the write port too, or the reverse.
     - low
     - Each port has a gate of its own, and a port acts on an edge only while its enable is high, so the result is that of the ungated macro. The logic never relies on the result of such an access (specification, section Memories).
     - the wrong design whose parity read gate takes the write enable fails (``make check-gating-bad``); sign-off's equivalence of the routed netlist with the RTL, which holds the gates
   * - G4
     - Scan shift and capture through the gates. A gate closed in shift would stop nothing that scan needs, since the macros hold no scan flops, but a gate that the constraints left free would leave the macro paths of shift mode untimed or timed against the wrong clock.
     - medium
     - Scan enable drives each gate's test enable, as for the block's other clock gates, so every gate is open in shift, and the shift constraints hold ``scan_en`` at 1. In capture, with scan enable low, each gate follows its enable like in functional mode.
     - sign-off's slack check in ``shift`` at every corner, the project's shift simulation of all 16 chains on the routed netlist, and sign-off's equivalence with ``scan_en`` held at 0
   * - G5
     - A gate's enable at its timing limit. The gate's clock leads the macro pin by the gate and buffer delay, so its enable has less time than the macro's own enable input.
     - medium
     - None needed. Each enable is a register next to its gate, timed as a clock gating check against the gate's clock at every corner, without a timing exception.
     - sign-off's setup and hold checks (gating checks included) in both modes at every corner, and the enable slack of each gate at SS and FF in ``make sram-clock``

No requirement was relaxed by any fix.
