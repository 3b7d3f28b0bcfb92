Verification of bicm
====================

The top-level testbench (``bicm_tb``) drives ``bicm`` at its ports only and checks every output against the reference model in ``tb/model/``. It is written from the specification and the interface description, not from the RTL. A source sends baseband frames with chosen defects and idle beats, a receiver returns credits by the interface's rule and holds a buffer of its own, and a ring master sends packets and checks what the ring forwards. The scoreboard encodes each accepted frame in the model and compares every pair on the cell link (``cl_data``, ``cl_addr`` and ``cl_chan``), the order of the blocks and, where a run asks for it, the absence of gaps between blocks. A pass-through monitor checks ``pt_out_*`` against ``pt_in_*`` two cycles earlier in every cycle of every run.

Configuration changes are dated by the ring events of their packets: the cycle in which byte 1 reaches the node and the cycle in which the status byte leaves it. A block must take one configuration for all of its pairs. It takes the old one if it started on the link before byte 1 arrived, and the new one if an earlier block had already started after the status byte left. Only the first block to start after the status byte, and a block that starts while the packet passes the node, may take either, and once a block has taken the new value no later block takes the old one. The scoreboard records which configuration each block took. A ``CH_EN`` write is dated in the same way against the first beat of each frame. A frame whose first beat was taken between byte 1 and the status byte may be accepted or rejected, and the scoreboard resolves it by the channel of the next block on the link.

Running the testbench
---------------------

You build and run every run in Verilator with::

  make -f scripts/bench.mk bench

The build takes about two minutes on 4 threads and goes to ``build/bench`` unless you set ``BENCH_DIR``. The model's C++ is compiled without optimization, because the testbench's main process becomes one coroutine of about 250,000 lines, which Verilator cannot split and the compiler took about 16 minutes to optimize (60 s at ``-O0``, 845 s at ``-O1``, 958 s at the default ``-Os``). Verilator's splitting options leave that coroutine whole. On ``base-eco3``, with the same sources, the build took 16 min 51 s before the change and 1 min 32 s after it, on a machine shared with other jobs. All twelve runs gave ``BENCH PASS`` on both builds with logs equal apart from their times, and the same figures (2,025 frame cycles, latency 10). The runs are slower unoptimized: all twelve took 95 s against 20 s, ``dropped`` alone 56 s against 11 s. Sign-off builds its own testbench and is not affected. A single run is ``make -f scripts/bench.mk bench-NAME``. Each run writes its log beside the executable, prints its progress with the cycle number, and passes only when its last line is ``BENCH PASS``. A run that stalls is stopped by a watchdog and fails. Sign-off runs the same runs from the plusargs in ``design.json``.

The testbench reads ``ID`` and checks the revision that it finds. You run it on the ``ph`` revision by pointing ``RTL_FILES`` at the patched copy of the sources, for example::

  make -f scripts/bench.mk bench BENCH_DIR=build/bench-ph RTL_FILES="..."

with the file list of the copy's ``design.json``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 62 8 8 8

   * - Run
     - What it covers
     - Blocks
     - Seconds
     - Base RTL
   * - ``workload``
     - 16QAM frames back to back across four channels, then four blocks of one channel, with credit never short and phase hopping on three of the five channels. Measures the throughput and the read-to-output latency.
     - 14
     - 1.23
     - pass
   * - ``modes``
     - Every modulation and every code in the tables, with custom coefficients, phase hopping enabled on some channels, and mode and channel changes between frames. The link must carry a pair in every cycle.
     - 8
     - 0.94
     - pass
   * - ``resets``
     - A core reset in mid-frame (the cut remainder is rejected), a core reset with the frame store full and ring accesses refused during it, the credit count after ``cl_up`` rises, and a ring reset that cuts a read, followed by a start byte in the first ring cycle.
     - 11
     - 1.02
     - pass
   * - ``credits``
     - 255 credits held before any frame, run down to 0 across every modulation, random credit stalls, credit at zero in mid-block, and a slow receiver.
     - 6
     - 0.85
     - pass
   * - ``ring``
     - Reset values, shadow writes and ``COMMIT`` while blocks run, ``CH_SETUP`` and ``PH_EN`` changes on running channels, packets for other nodes and taken packets, a cut packet, two writes without a gap, idle cycles inside a packet, a channel restarted with a new depth, and a write that lands after a core reset.
     - 15
     - 1.38
     - pass
   * - ``review``
     - The cases of the design review: rate 1/2 frames (same-row table entries at distances 1 to 3 and the last entry on row 0), one channel back to back, a ring read in flight at a core reset, a core reset with the receiver buffer part full, and a start byte right after a ring reset.
     - 9
     - 1.15
     - pass
   * - ``rejects``
     - Frames with an early ``bb_tlast``, a missing ``bb_tlast``, a disabled channel, reserved bits set and unknown codes between good frames, one idle beat in five, and ``DROPPED`` read back. Then ``DROPPED`` is driven to 65,534, 65,535 and beyond, a good frame is encoded after that, and a core reset clears the count.
     - 6
     - 5.03
     - pass
   * - ``passthrough``
     - The pass-through through a core reset, a ring reset and both together, and the register reset values after both domains were in reset together.
     - 2
     - 0.36
     - pass
   * - ``qpsk``
     - A QPSK frame of every code rate in the tables, each directly after a 256QAM frame, with credit never short. The link must carry a pair in every cycle, so every QPSK frame is encoded within the 1,013 cycles of the 256QAM block before it.
     - 12
     - 1.15
     - pass
   * - ``switchover``
     - The block at which a ``COMMIT`` applies, with byte 1 arriving a few cycles after a block starts and with the status byte leaving a few cycles before one. ``CH_EN`` writes with a frame's first beat just before byte 1, inside the window and just after the status byte. On an idle link, a ``ROT_C`` write while ``COMMIT`` reads 1, which the first block after it must carry, then ``ROT_C`` and ``PRE`` writes after ``COMMIT`` reads 0, which must wait for the next ``COMMIT``.
     - 24
     - 1.43
     - pass
   * - ``hopping``
     - Phase hopping on two channels, switched on for two more by a ``PH_EN`` write while 16QAM and 256QAM blocks run back to back, then a ``COMMIT`` of new 256QAM coefficients. In the ``ph`` revision at least six blocks must hop, three of them 256QAM blocks with their half pair. In the base revision no block may hop.
     - 12
     - 0.95
     - pass

The times are wall-clock seconds of one run each on the RTL of the base revision, about 16 seconds for all eleven on a machine shared with other jobs, against the 40 seconds that sign-off allows. ``rejects`` is the longest because ``DROPPED`` needs 65,535 rejected frames. The cheapest rejected frame is a single beat with ``bb_tlast`` set, and the intake takes one such frame every two cycles, about 131,000 cycles in all.

Figures
-------

The ``workload`` run prints two figures in each revision, which the specification's limits hold. In the ``ph`` revision three of its five channels hop, so the figures include the hopping stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Limit
     - Base revision
     - ``ph`` revision
   * - ``frame_cycles``
     - Largest spacing in cycles between the first pairs of consecutive 16QAM blocks in the sustained window
     - 2,025
     - 2,025
     - 2,025
   * - ``latency_cycles``
     - Largest read-to-output latency, measured with single credits before and after the window
     - 11
     - 10
     - 10

The run also fails when ``latency_cycles`` is not exactly 10, the figure that the interface states. The ``review`` run prints ``frame_cycles`` for one channel back to back and fails above 2,025.

Mutants that no port stimulus reaches
-------------------------------------

Sign-off's mutant check (default draw) left six survivors on the base revision at its first sign-off. Each was put into a copy of the RTL and run through the eight runs of that time, which passed, with counters in the copy showing that the change was active. The RTL gives the reasons below why no legal stimulus at the ports can make an output differ, so none of them gets a new test.

On the reviewed RTL (runs 5 and ph3) the draw holds six survivors in ``base`` and five in ``ph``. The writer mutant below is no longer drawn, and ``ph`` changes the precoder, so its ``next_pre`` mutant is not drawn there either. One survivor is new, in the table lookup that sizes the QPSK transposition. It was not simulated in a copy; its reason is read from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Why no output can change
   * - ``bicm_bil_reader.sv:85``, ``port[3].any_grant`` stuck at 1
     - Bank 3 then also reads in idle cycles, at the address of the latest refill request, and each such read rewrites column 3's next word and marks it ready. A load waits for every column of the block, whose refills land no earlier than column 3's own refill, and later extra reads return that same word because the writer never writes a buffer that the reader still uses.
   * - ``bicm_cfg.sv:98``, ``access_start`` inverted for ``access_addr``
     - The register then follows ``cfg_addr`` in every cycle but the capture cycle. ``cfg_addr`` changes only at the ring edge that raises ``cfg_req``, at least two synchronizer cycles before the capture, and is held until the handshake ends, so the address is the same whenever the access uses it.
   * - ``bicm_bil_writer.sv:76``, ``group_left != 0`` stuck at 1 in ``writing``
     - While the writer waits for the next group it then issues writes of zero bits, whose mask is all zero and whose counters step by zero. The frame store and the writer's position are unchanged.
   * - ``bicm_bil_issue.sv:197``, ``rst`` stuck at 0 for ``buffer_mod``
     - A ``frame_done`` in a reset cycle can then load a buffer's modulation. The reset clears the full flags, and a buffer's modulation is read only while it is full, after the frame that filled it has loaded it again.
   * - ``bicm_mapper.sv:68``, ``coef_valid`` stuck at 1 for ``next_s``
     - ``next_s`` then reloads ``coef_rot_s`` in every cycle. That value changes only at the end of a ``set_latch`` cycle or while both domains are in reset, and ``coef_valid`` loads it in the next cycle, before the look-ahead cell or the block's first pair uses it.
   * - ``bicm_code_pkg.sv:22``, the match of rate 7 stuck at 1, in the logic of ``u_ldpc.chunk_reads``
     - The lookup then gives the 2/5 code's sizes to every rate after the four natural-order rates in the case. ``chunk_reads`` is used only by the transposition of rates 1/2 to 3/4, whose items come first and still match, and every other rate either keeps the row order or is rejected at the intake before it reaches the LDPC.
   * - ``bicm_precoder.sv:50``, ``coef_valid`` inverted for ``next_pre``
     - ``next_pre`` then takes the block's set one cycle after ``coef_valid`` and keeps it, because ``coef_pre`` holds between ``set_latch`` pulses. The set is first needed by the block's first pair at the precoder, at least six cycles after that.

Switch-over edges
-----------------

The ``switchover`` run places its ring packets against block starts and first beats, and it fails when a packet misses the edge that it is meant to probe. A ``CH_EN`` write leaves a window from byte 1 reaching the node to the status byte leaving it, 15 ring cycles (150 ns, about 159 core cycles) for a packet without idle cycles. Inside it a frame may be accepted or rejected.

.. list-table::
   :header-rows: 1

   * - Probe
     - Placement on the base RTL
     - Required outcome
     - Seen
   * - ``COMMIT``, block started just before byte 1
     - byte 1 23.0 ns after the block's first pair
     - old set, and the block two after the status byte takes the new set
     - as required
   * - ``COMMIT``, block started just after the status byte
     - status byte 22.8 ns before the block's first pair
     - either set for that block, the new set for the next
     - old set, then new
   * - ``CH_EN`` set, first beat before byte 1
     - 3.1 ns before byte 1
     - rejected
     - rejected
   * - ``CH_EN`` cleared, first beat before byte 1
     - 3.6 ns before byte 1
     - accepted
     - accepted
   * - ``CH_EN`` cleared, first beat after the status byte
     - 11.4 ns after the status byte
     - rejected
     - rejected
   * - ``CH_EN`` set, first beat inside the window
     - 65.9 ns after byte 1
     - either
     - rejected
   * - ``ROT_C[3]`` written while a ``COMMIT`` is pending
     - link idle, ``COMMIT`` reads 1 after the write
     - the first block after it carries the ``ROT_C[3]`` write
     - as required
   * - ``ROT_C[3]`` and ``PRE[3][1]`` written after ``COMMIT`` reads 0
     - during the block that took the move, 437 cycles before the next block starts
     - the next three blocks keep the moved set, and the first block after the next ``COMMIT`` carries the writes
     - as required

ECO 1 runs
----------

ECO 1 changes what a read of ``DROPPED`` does. In ``base-eco1`` and ``ph-eco1`` a fetched read returns the count and restarts it, and a read that waits behind a cut read is refused without a fetch unless it has started by its byte 4. The testbench for these revisions is part of the ECO patches, so the frozen testbench stays as it is. ``eco/eco1.patch`` carries the testbench of release 1.1, and ``eco/eco1_bench.patch``, applied after it, adds the cases that space a read's bytes apart, the rounding limits in ``modes`` and the model's self-test of the ECO 1 rule. You build and run it on a revision with ``make bench-base-eco1`` or ``make bench-ph-eco1``, which run every run that the revision's ``design.json`` lists, the ``dropped`` run included.

The ring driver of this testbench can put its own number of idle ring cycles before each byte of a packet, not only the same number between all bytes. The ``dropped`` run uses it to move a read's byte 4 and byte 5 away from its byte 3.

In the ECO revisions ``modes`` ends with two 256QAM blocks at ``ROT_C`` and ``ROT_S`` of 16384 (1.0), about 13 times their values after reset, so that every rounder of the mapper passes both of its 14-bit limits. The scoreboard compares them with the reference model as any block, and the run fails unless the second block carries the new set.

The testbench tells the revisions apart by ``ID``. Bit 4 marks ECO 1, and it selects the rule by which every read of ``DROPPED`` is judged: counted since the core reset (1.0), or since the last fetched read (ECO 1).

Judging a read of ``DROPPED``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fetch cycle of a read is not seen at the ports, so the scoreboard judges each accepted read against a window. Frames that the scoreboard saw rejected before byte 1 of the read reached the node were certainly counted before the fetch, and frames whose first beat came before the status byte left the node may have been. The reference model numbers the rejected frames in order and keeps the range of frames that earlier fetches have taken. An accepted read must return a value that this range allows, and the range then moves to the frames that the read took. A read in a quiet period has a window with no rejection in it, so its value is exact and the values of all reads since the core reset must add up to the frames rejected. A read whose value is lost with its packet (a cut read, or a ring reset after the fetch) moves the range without a value, and a read that may or may not have been fetched widens it. The next read in a quiet period makes the range exact again. A frame rejected in the fetch cycle is counted after the fetch, in the interval of the next read, and a count past 65,535 reads as 65,535.

The window assumes that the intake counts a rejected frame within the two ring cycles between byte 1 and byte 3 of a read. A cut read is taken as fetched within nine ring cycles of its byte 3, the time by which an uncut read must be fetched.

In the ECO revisions the existing runs read ``DROPPED`` by the same rule. ``rejects`` drives the count past 65,535 without reading it, because a read would restart it, and then checks 65,535 and 0 in two reads.

The ``dropped`` run
~~~~~~~~~~~~~~~~~~~

Every case prints a progress line. One-beat frames, rejected at the cost of one cycle each, give the rejections. In ``base`` and ``ph`` the same run checks the 1.0 rule, in which no read changes the count, and does not require the outcomes that only ECO 1 produces.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What is checked
   * - Reads during a burst
     - Reads back to back during 3,000 rejected frames. Each read lies within its window, and the reads and a closing read in a quiet period add up exactly to the frames rejected.
   * - Rejection in the fetch cycle
     - One frame per read, queued 20 to 99 core cycles after the read, so that the frame crosses the fetch cycle. The frame must fall before the fetch for some offsets and after it for others, and the values must add up to the 80 frames.
   * - Write to ``DROPPED``
     - Accepted, and the count is kept.
   * - Read refused behind a pending write
     - A read sent right after a write is refused at byte 1, and the count is kept.
   * - Read refused in a core reset
     - Byte 1 arrives with the core in reset, and the reset ends before byte 3. Six frames are rejected before byte 3 and must all be counted by the next read.
   * - Read cut after byte 3
     - The fetch completes and its value is lost: the next read returns only the frames rejected after the cut.
   * - Read cut before byte 3
     - Not executed, and the count is kept.
   * - Read behind a cut read
     - A read of ``DROPPED`` follows a cut read of ``ID`` or of ``DROPPED`` with 0 to 3 idle ring cycles, 32 trials at drifting clock phases, while 200 frames are rejected. After a cut read of ``ID``, an accepted read and the next quiet read must add up to the frames rejected, and after a refused read the next quiet read must return all of them. After a cut read of ``DROPPED`` the frames before its fetch are lost, and the reads are held to their windows. Both outcomes must occur in the ECO revisions.
   * - Byte 4 of a read behind a cut read
     - A read of ``DROPPED`` right behind a cut read of ``ID``, with 0 to 3 idle ring cycles before its byte 4 and 0 to 2 before its byte 5, in 12 trials while 300 frames are rejected. The cut read's fetch ends in the same ring cycle of every trial, whatever the clock phase, so in the ECO revisions the read must be refused in every trial whose byte 4 arrives before that cycle and accepted in every trial whose byte 4 arrives in it or later. Both outcomes must occur. The values must add up as behind a cut read of ``ID`` above.
   * - Read across a core reset
     - ``rst_core_n`` falls 2 to 9 ring cycles after the read is sent, while the read passes the node. An accepted read must return the count before the reset, and the next read returns only the frames rejected after it. Both outcomes must occur.
   * - Read waiting at a core reset
     - A read of ``DROPPED`` waits behind a cut read of ``ID``, with 8 idle ring cycles before its byte 4. ``rst_core_n`` falls 0 to 20 core cycles after the read's byte 2 reaches the node and stays low for 16 core cycles, so that the node sees the reset while the read waits and sees it end before byte 4. The read must end ``REFUSED``, or ``ACCEPTED`` with the count before the reset, and the next read returns only the frames rejected after the reset.
   * - Ring reset before byte 3
     - The packet is lost without a fetch, and the count is kept.
   * - Ring reset after the fetch
     - The reset comes after byte 4 has left the node with the value. The count has restarted, and the value is lost.
   * - Ring reset one or two ring cycles after byte 3
     - One cycle after byte 3 the reset lands between the request and the fetch, and two cycles after it lands behind the fetch. Either outcome is legal, and the next read must return one of the two counts. The run prints which one it saw.
   * - Read at the limit
     - 65,537 frames, a read that returns 65,535, and a next read that returns only the three frames rejected after it.

Results
~~~~~~~

The ECO columns are runs on the patched copies that ``make rtl-base-eco1`` and ``make rtl-ph-eco1`` build from ``eco/eco1.patch`` and ``eco/eco1_bench.patch`` as committed in ``1aa197c``. Each revision passed all 12 runs in ``make bench-base-eco1`` and ``make bench-ph-eco1``, and the times are wall-clock seconds of one more run of each, on a machine shared with other jobs. The ``ph`` column is ``make bench-ph``, the frozen testbench on the ``ph`` copy, from the runs of commit ``bc31b07``.

.. list-table::
   :header-rows: 1

   * - Run
     - ``base-eco1``
     - ``ph-eco1``
     - ``ph``
   * - ``workload``
     - pass, 1.0 s
     - pass, 1.3 s
     - pass, 0.8 s
   * - ``modes``
     - pass, 0.9 s
     - pass, 1.2 s
     - pass, 1.2 s
   * - ``resets``
     - pass, 0.9 s
     - pass, 0.9 s
     - pass, 1.2 s
   * - ``credits``
     - pass, 0.7 s
     - pass, 0.7 s
     - pass, 0.9 s
   * - ``ring``
     - pass, 1.3 s
     - pass, 1.3 s
     - pass, 1.0 s
   * - ``review``
     - pass, 0.8 s
     - pass, 1.0 s
     - pass, 1.0 s
   * - ``rejects``
     - pass, 4.8 s
     - pass, 5.3 s
     - pass, 3.9 s
   * - ``passthrough``
     - pass, 0.4 s
     - pass, 0.4 s
     - pass, 0.3 s
   * - ``qpsk``
     - pass, 1.1 s
     - pass, 1.1 s
     - pass, 1.8 s
   * - ``switchover``
     - pass, 1.3 s
     - pass, 1.2 s
     - pass, 1.7 s
   * - ``hopping``
     - pass, 0.8 s
     - pass, 0.7 s
     - pass, 0.7 s
   * - ``dropped``
     - pass, 4.2 s
     - pass, 3.3 s
     - not in the frozen testbench

The ``workload`` run prints ``frame_cycles`` 2,025 and ``latency_cycles`` 10 in both ECO revisions, as in 1.0. ``modes`` now checks 10 blocks, and its two blocks at the rounding limits took the new set. The ``dropped`` run takes about 128,000 core cycles, most of them for the 65,537 frames of the limit case. The outcomes were the same in both revisions:

.. list-table::
   :header-rows: 1

   * - Case
     - Seen
   * - Read behind a cut read
     - 24 accepted, 8 refused, the refused ones all with no idle cycle between the packets
   * - Byte 4 of a read behind a cut read
     - refused in all 3 trials with byte 4 five ring cycles after byte 3 of the cut read, accepted in all 9 trials with byte 4 six to eight ring cycles after it, whatever the idle cycles before byte 5. Every accepted read returned 116 or 117 of the 300 frames, so it was fetched at the same time whatever the spacing.
   * - Read across a core reset
     - 4 accepted, 4 refused
   * - Read waiting at a core reset
     - refused in all 11 trials, and the next read returned the 3 frames after the reset each time
   * - Ring reset one or two ring cycles after byte 3
     - one cycle after it kept the count each time, two cycles after it restarted the count each time

The same testbench of release 1.1 was also built on the frozen ``base`` RTL, in a scratch copy, to check the 1.0 rule. There the ``dropped``, ``rejects``, ``resets``, ``ring``, ``review`` and ``switchover`` runs pass. A read behind a cut read was accepted in all 32 trials, as the 1.0 rule allows. That copy was built from the testbench one revision before the timed ring reset above, and the cases of ``eco/eco1_bench.patch`` have not been run on the 1.0 RTL.

Sign-off's source checks ran on each ECO revision with ``signoff run signoff/bicm.toml -D rev=REV -D build=build/bicm --only bench,coverage,mutants -j 3 --out build/signoff-REV-src``, on the copies of commit ``1aa197c``. Both give SIGNOFF PARTIAL, which is the verdict of a run limited by ``--only``. The release column is from the sign-off runs of the release commit ``731655c`` (rerun-base-eco1 and rerun-ph-eco1).

.. list-table::
   :header-rows: 1

   * - Check
     - ``base-eco1``
     - ``ph-eco1``
     - release 1.1, ``base-eco1`` and ``ph-eco1``
   * - bench
     - pass, 12 runs
     - pass, 12 runs
     - pass, 12 runs
   * - Coverage, lines and branches
     - 99.3%, 99.5%
     - 99.3%, 99.5%
     - 98.9%, 99.2% and 98.5%, 98.9%
   * - Mutants caught, all and control
     - 93.3% (28 of 30), 80% (16 of 20)
     - 93.3% (28 of 30), 85% (17 of 20)
     - 93.3%, 80% and 93.3%, 85%

No line or branch of the changed RTL is left uncovered. The waiting read at a core reset (``bicm_ring.sv`` line 263) is now reached, and coverage rises to 99.3% of lines and 99.5% of branches in both revisions. Two branches next to the change are still not reached: a ring reset while the core runs an access (``bicm_cfg.sv`` line 170) and a waiting write (``bicm_ring.sv`` line 281), which no legal stimulus reaches (see the waiting write below).

Wrong designs
~~~~~~~~~~~~~

Two wrong designs were built in scratch copies of release 1.1, with the ECO patch applied and one part of it taken away, and the ``dropped`` run fails on both:

* Without the clear of ``DROPPED`` on a fetch, the first read during the burst fails: ``scoreboard: DROPPED read returned 475, expected 53 to 213 (611 frames rejected since the core reset)``.
* Without the give-up at byte 4 in the ring node, the read behind a cut read is accepted in all 32 trials, and the run fails with ``dropped: the read behind a cut read did not reach both outcomes``. The value returned still adds up, because at this clock ratio the late fetch comes back before byte 4 leaves. So what the run sees is the missing refusal, not a lost count.

These two copies carry the testbench of the first patch revision. The checks that failed there are the same in the final testbench, and the hand-made mutants below, run with a later testbench, fail the same checks for the same two changes.

Three more wrong ring nodes are kept as edits of ``tests/cases/`` and built by make on a copy of the patched sources (``base-eco1`` unless ``REV`` names the other ECO revision). Each target runs the ``dropped`` run on the revision itself, which must pass, and on every wrong design, which must fail with the line below. The wrong runs go on after their first error, so that the check that names the fault is reached. A target fails if a wrong design passes, if its line is missing or if its edit matches nothing.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Target
     - Wrong design
     - Failing line
   * - ``make check-byte4-bad``
     - a waiting read given up at its byte 3 (``ring_giveup_byte3.sed``)
     - ``dropped: byte 4: refused with byte 4 up to 8 ring cycles after the cut read's byte 3, and never accepted``
   * -
     - a waiting read given up at its byte 5 (``ring_giveup_byte5.sed``)
     - ``dropped: byte 4: accepted with byte 4 from 5 ring cycles after the cut read's byte 3, and never refused``
   * - ``make check-wait-reset-bad``
     - a waiting read kept through a core reset (``ring_wait_reset_kept.sed``, the mutant ``bicm_ring.sv:263`` of the second draw)
     - ``dropped: read behind a cut read across a core reset returned 0, expected 4``

The give-up at byte 3 also fails earlier, behind a cut read with one idle cycle. That read's byte 1 arrives in the ring cycle in which the cut read's acknowledge marks the read data valid, so the valid flag survives the clear at byte 1, and a read that never starts ends ``ACCEPTED`` with the cut read's value: ``scoreboard: DROPPED read returned 1112080401, expected 72 to 200`` (the ``ID`` value 0x42490011). In the real ring node such a read always starts by its byte 4, which comes at least three ring cycles after byte 1, and its own fetch replaces the data before byte 4 leaves. The give-up at byte 5 also fails the older case behind a cut read, with all 32 reads accepted (``dropped: the read behind a cut read did not reach both outcomes``), because a read without idle cycles has its byte 4 one ring cycle before the end of the cut read's fetch and its byte 5 at that end. So both wrong designs already fail cases that were in release 1.1. The byte 4 case is the one that pins the step to byte 4, with byte 4 and byte 5 moved apart from the other bytes.

Mutants in the changed RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

Because the default draw holds no mutant in the changed RTL, ten were put into a scratch copy by hand, each switched on by a plusarg, and the ``dropped`` run was run with each. Seven fail it. The three that pass also pass ``ring``, ``resets``, ``review``, ``rejects`` and ``passthrough``, and the RTL gives the reasons below why no port stimulus can make them differ.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Mutant
     - Result
     - Failing check or reason
   * - No clear on a fetch
     - fails
     - first read in the burst above its window
   * - Count restarts at 0, losing a frame rejected in the fetch cycle
     - fails
     - closing read of the burst 16 frames short, one for each read whose fetch met a rejection
   * - Count restarts at 1 always
     - fails
     - closing read of the burst two frames over
   * - Fetch strobe without ``!access_we``
     - fails
     - write to ``DROPPED`` clears the count
   * - Fetch strobe without ``hit_dropped``
     - fails
     - an ``ID`` read clears the count
   * - ``ID`` without bit 4
     - fails
     - the 1.0 rule is applied and a read in the burst is below its window
   * - No give-up at byte 4
     - fails
     - no read behind a cut read is refused
   * - Fetch strobe without ``!access_abandoned``
     - passes
     - ``access_abandoned`` is cleared by the capture and set one cycle after it, so it is always low in the fetch cycle of a register read.
   * - Fetch strobe without ``!ring_rst_sync``
     - passes
     - The ring reset and the request both leave ring registers on ring edges and cross through equal two-stage synchronizers, so the reset reaches the core in the cycle of the capture, where it stops the access, or at least ten cycles after the fetch. It never arrives in the cycle between.
   * - Give-up at byte 4 also for a waiting write
     - passes
     - A write starts at its byte 8, at least nine ring cycles after byte 3 of any earlier read, and the handshake of a read ends six ring cycles after its byte 3 (the byte 4 case above), so a write never waits. Coverage confirms that the waiting branch of a write is never taken.

The second draw
~~~~~~~~~~~~~~~

A second draw of sign-off's mutant check (``--only mutants --seed 2``) on ``base-eco1`` with the testbench of release 1.1 (run ``build/signoff-base0-mut2``, on a copy of the sources with ``eco/eco1.patch`` alone) passes its bars with 27 of 30 mutants (90%) and 16 of 20 control mutants (80%) caught, one more proved equivalent and seven survivors. It draws no mutant in the changed lines. The same draw with ``eco/eco1_bench.patch`` added (run ``build/signoff-base-eco1-mut2``, commit ``1aa197c``) catches 28 of 30 (93.3%) and 17 of 20 control mutants (85%), with one more proved equivalent and five survivors. Each survivor of the first run has a test now or a reason why no port stimulus reaches it:

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Survivor of the second draw
     - Now
     - Test or reason
   * - ``bicm_ring.sv:263``, ``request_wait`` inverted in the clear of a waiting read at a core reset
     - caught by ``dropped``
     - The case "read waiting at a core reset" of the ``dropped`` run. With idle cycles before byte 4 the reset can end while the read would still wait, so the kept read starts after the reset and returns the count of the new interval, 0 instead of 4 (``make check-wait-reset-bad``).
   * - ``bicm_mapper_round.sv:19``, the lower limit of ``u_round_i2`` stuck at 0
     - caught by ``modes``
     - The two 256QAM blocks at ``ROT_C`` and ``ROT_S`` of 16384 at the end of ``modes``. Without the limit a value below -8,192 wraps to a positive one, which the precoder passes on to ``cl_data``.
   * - ``bicm_ring.sv:239``, ``request_write`` stuck at 0
     - survives
     - A write never waits, for the reason given for the waiting write above, so the register is always 0.
   * - ``bicm_rf128x64.sv:15``, the clock inverted at pin ``wclk`` of frame store bank 2
     - survives
     - The bank then writes at the falling edge, half a cycle early, with the address, data and mask that its registers hold for the whole cycle. Only a read of the same word at the next rising edge could tell, and the reader reads a buffer only after the writer has filled it, never the buffer being written.
   * - ``bicm_clock_gate.sv:13``, the clock inverted at pin ``CLK`` of the gate of ``CH_EN`` word 2
     - survives
     - The gate then opens on the falling edge, so a write of ``CH_EN[2]`` lands one core cycle earlier for the intake. The write lands at least seven ring cycles after its byte 1, and the interface lets a ``CH_EN`` write apply to any frame whose first beat comes after byte 1, so both landing cycles give an allowed outcome, and a read of ``CH_EN`` comes in a later access.
   * - ``bicm_bil_writer.sv:186``, ``accept`` stuck at 1 for ``natural_bits``
     - survives
     - ``natural_bits`` then loads whenever ``cw_first`` is high. The LDPC holds ``cw_first`` high, with its frame's description, only from loading a frame's first group (or the abort of a frame) until the frame's next item replaces it, and the writer reads ``natural_bits`` only when it accepts a QPSK parity chunk. Every chunk of the previous frame has been accepted before the next first group can enter the LDPC's one output register, so every chunk reads the value that its own frame's first group loaded.
   * - ``bicm_ldpc.sv:364``, bit 5 of the next ``read_row`` stuck at 0
     - survives
     - ``read_row`` addresses parity rows, 0 to q - 1 with q at most 30 in the tables (rate 1/3), and the close passes step it at most to q. Its bit 5 is therefore always 0. The transposition reads the upper half of the macros through its own address.

Mutant figures of the ECO revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off draws 30 mutants over all modules and 20 in control logic, from the text of each expression. It replaces a mutant that a proof shows to change no output, and sets aside and replaces a survivor whose only change its rule finds harmless (a RAM's idle pins, reads that no output uses, one address bit at every access, or scan mode). Its ``mutants.csv`` numbers the draw (0 to 29 and 90 to 109), the replacements after it, and gives each one's verdict.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - ``base-eco1``, all and control
     - ``ph-eco1``, all and control
   * - sign-off of the ECO patch (signoff-base-eco1, signoff-ph-eco1)
     - ``bc31b07``
     - 28 of 30, 16 of 20 (93.3%, 80%)
     - 28 of 30, 17 of 20 (93.3%, 85%)
   * - release sign-off (rerun-base-eco1, rerun-ph-eco1)
     - ``731655c``
     - 28 of 30, 17 of 20 (93.3%, 85%), number 98 set aside and redrawn
     - 28 of 30, 17 of 20 (93.3%, 85%)
   * - mutant check alone on a clean clone of the release commit (mutants-731-base, mutants-731-ph)
     - ``731655c``
     - 28 of 30, 17 of 20 (93.3%, 85%), number 98 set aside and redrawn
     - 28 of 30, 17 of 20 (93.3%, 85%)

The two commits hold the same RTL and testbench, and the draws hold the same 50 mutants. The figure of ``base-eco1`` changed by one mutant, number 98 (``bicm_mapper.sv:68``, ``coef_valid`` stuck at 1 for ``next_s``). At ``bc31b07`` it was a survivor, which the figures of that run count. In the release runs sign-off set it aside by its rule, without proof, and drew number 111 (``bicm_ldpc.sv:218``, ``start_q`` stuck at 1) in its place, which ``passthrough`` catches; that gives 17 of 20. The run of the mutant check alone at ``731655c`` in this history did the same. Why the rule took the mutant in the later runs and not at ``bc31b07`` was not found: the runs of ``bc31b07`` are not kept beyond their figures, and sign-off's description of its check says that this analysis may not finish on a large design and then leaves the mutant a survivor. The project's own reason why no port stimulus reaches number 98 is given for 1.0 under Mutants that no port stimulus reaches.

In ``ph-eco1`` number 98 stays a survivor in every run, so the mapper's mutant counts there. ``eco/ph.patch`` rewrites ``bicm_precoder.sv``, so the draw of ``ph-eco1`` holds number 108 as ``bicm_ldpc.sv:174`` (``state == IDLE`` stuck at 1 for ``bch_ready``), which ``credits`` catches, in place of the survivor ``bicm_precoder.sv:50`` of ``base-eco1``. Both revisions thus catch 17 of 20 control mutants, with the survivors 91 (``bicm_cfg.sv:101``), 97 (``bicm_bil_issue.sv:197``) and 108 in ``base-eco1`` and 91, 97 and 98 in ``ph-eco1``. In both, number 12 (``bicm_intake.sv:80``) and number 106 (``bicm_bil_writer.sv:137``) were proved equivalent and replaced by 30 and 110. The two survivors over all modules are number 4 (``bicm_bil_reader.sv:85``) and the match of rate 7 in ``bicm_code_pkg.sv:22`` (number 22 in ``base-eco1``, 23 in ``ph-eco1``). Every survivor is one of 1.0's, with the reason given there.

The cases of ``eco/eco1_bench.patch`` leave the default draw's figures as they were, because none of its survivors lies in the ring node's waiting logic or in the mapper's rounding. The sign-off runs of ``base-eco2`` and ``ph-eco2``, which carry that patch, give the same figures and survivors as the release runs above (the run records of ECO 2).

Not covered in the ECO runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The give-up at byte 4 is placed exactly only for the end of a cut read's fetch six ring cycles after its byte 3, the one timing that the node gives at this clock ratio. A design whose handshake took another length would shift the step, which the run would see as a changed position but still accept.
* In the ECO revisions the count is never read at exactly 65,534 or 65,535, because a read would restart it. Only a read past the limit is made, in a quiet period, and no read meets the limit while frames are still rejected. The flag's cases of ECO 3 read both counts and place a frame in the fetch cycle at the limit.
* A read in flight at a core reset is now seen to end ``ACCEPTED`` with its value checked, but only for ``DROPPED`` in the ECO testbench. The frozen testbench still reaches ``REFUSED`` alone for its ``ROT_C`` read.
* A read that waits behind a cut read when the core is reset ends ``REFUSED`` in every trial. Whether the node saw the reset while the read waited is not seen at the ports. Coverage shows that the clear of a waiting read is taken, and the kept wait of ``make check-wait-reset-bad`` fails the run.
* The frozen revisions ``base`` and ``ph`` run the frozen testbench, which has no ``dropped`` run. The 1.0 rule of the new testbench was checked once on the frozen ``base`` RTL in a scratch copy, as stated under Results, before the cases of ``eco/eco1_bench.patch`` existed.

Model self-test
~~~~~~~~~~~~~~~

The revision copies also carry the model's self-test, and ``eco/eco1_bench.patch`` adds the rule of reading ``DROPPED`` to it: exact reads in quiet periods, a read with rejections near its fetch, a lost fetch and a read that may have been fetched, the limit, and the 1.0 rule. ``make ci-model-eco1``, part of ``make ci``, builds and runs it on the ``base-eco1`` copy, where it passes 230 checks. ``make check-model-eco1-bad`` builds it on a copy of the model whose reads keep the count (``tests/cases/model_dropped_kept.sed``), and the self-test fails 9 of the 230 checks, among them ``model_selftest: FAIL second read returns the 8 frames since the first``.

ECO 3 runs
----------

ECO 3 adds bit 16 (``OVERFLOW``) to ``DROPPED``, which reads 1 once a frame has been rejected while the count held 65,535, and bit 5 to ``ID``. ``eco/eco3_bench.patch``, applied after ``eco/eco3.patch``, carries the testbench, reference model and self-test of ``base-eco3`` and ``ph-eco3``. You run it with ``make bench-base-eco3`` or ``make bench-ph-eco3``.

The testbench recognises ECO 3 by bit 5 of ``ID`` and then judges every read of ``DROPPED`` with bit 16 by the model's rule. The model sets the flag in a read's interval when more than 65,535 frames fall in it, and a read of exactly 65,535 with the flag clear fixes the fetch as exactly as a count below the limit. Where ``ID`` lacks bit 5, bits 31:16 must read 0. The reset value check of ``ring`` now reads ``DROPPED`` through the model as well.

Sign-off accepts at most twelve runs, and the ECO revisions have twelve already (a copy of ``base-eco3`` with a thirteenth failed sign-off's design check with ``bench/runs: 13 runs (at most 12)``). So in ``base-eco3`` and ``ph-eco3`` the flag's cases run at the end of ``dropped``, in place of its read at the limit, which they contain. ``+test=overflow`` runs the same cases alone, and ``make check-overflow-bad`` uses it.

Placing a frame in the fetch cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fetch cycle is not seen at the ports, but it lies at a fixed core cycle after the read's packet when the clocks stand in a fixed phase. The run sends each timed read from a ring edge that comes 270 to 389 ps before a core edge, a window that keeps the next 20 ring edges clear of the core edges at 10 ns against 0.943 ns. It queues one frame 20, 21 and so on core cycles later, each time with the count at 0, until the frame first counts after the fetch. One cycle earlier it counts before, so at this offset the frame is rejected in the fetch cycle itself. The run then repeats both offsets four times and fails unless each gives the same outcome. In both revisions the step lies between 63 and 64 cycles.

The ``overflow`` cases
~~~~~~~~~~~~~~~~~~~~~~

One-beat frames give the rejections, one per core cycle, so each case at the limit takes about 65,600 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What is checked
   * - ``ID``
     - 0x42490031 in ``base-eco3`` and 0x42490032 in ``ph-eco3``.
   * - Fetch cycle
     - The offset at which a lone frame is rejected in the fetch cycle, as above.
   * - 65,534 frames
     - The read returns 65,534 with the flag clear.
   * - 65,535 frames and one in the fetch cycle
     - The read returns 65,535 with the flag clear, and the next read returns 1 with the flag clear.
   * - 65,536 frames and one in the fetch cycle
     - A read lost to a ring reset before its byte 3, an ``ID`` read and a write to ``DROPPED`` come between the 65,536th frame and a read with one frame in its fetch cycle. The read returns 65,535 with the flag set, and the next read returns 1 with the flag clear.
   * - 65,537 frames
     - The read returns 65,535 with the flag set, and the next read returns the 3 frames after it with the flag clear (the read at the limit of ``dropped``).
   * - Read cut after byte 3
     - After 65,536 frames the cut read is fetched and its value lost. The next read returns only the 3 frames after the cut, with the flag clear.
   * - Core reset
     - After 65,536 frames and a core reset, the next read returns the 2 frames after the reset with the flag clear.

Results of ECO 3
~~~~~~~~~~~~~~~~

Both revisions pass all 12 runs of ``make bench-base-eco3`` and ``make bench-ph-eco3`` on the copies built with ``eco/eco3_bench.patch`` as committed in ``e7b20d3``. The times are Verilator's wall-clock seconds of those runs, on a machine shared with other jobs.

.. list-table::
   :header-rows: 1

   * - Run
     - ``base-eco3``
     - ``ph-eco3``
   * - ``workload``
     - pass, 1.2 s
     - pass, 0.9 s
   * - ``modes``
     - pass, 0.9 s
     - pass, 1.0 s
   * - ``resets``
     - pass, 1.0 s
     - pass, 0.7 s
   * - ``credits``
     - pass, 0.8 s
     - pass, 0.8 s
   * - ``ring``
     - pass, 1.1 s
     - pass, 1.3 s
   * - ``review``
     - pass, 0.9 s
     - pass, 1.0 s
   * - ``rejects``
     - pass, 5.1 s
     - pass, 4.1 s
   * - ``passthrough``
     - pass, 0.4 s
     - pass, 0.3 s
   * - ``qpsk``
     - pass, 1.3 s
     - pass, 1.0 s
   * - ``switchover``
     - pass, 1.4 s
     - pass, 1.4 s
   * - ``hopping``
     - pass, 0.9 s
     - pass, 0.6 s
   * - ``dropped``
     - pass, 15.8 s
     - pass, 16.5 s

``dropped`` now takes about 484,000 core cycles, 424,000 of them for the flag's cases, and all 12 runs together took 31 s in ``base-eco3`` and 29 s in ``ph-eco3``, where sign-off allows 40 s for all runs together (about 18 s in ``base-eco1``). The ``overflow`` run alone took 13.6 s in ``base-eco3``.

Sign-off's source checks ran on each revision with ``signoff run signoff/bicm.toml -D rev=REV -D build=build/bicm --only lock,design,bench --out build/signoff-src-REV``.

.. list-table::
   :header-rows: 1

   * - Check
     - ``base-eco3``
     - ``ph-eco3``
   * - lock
     - not applicable, as no locked limits were reachable from that checkout
     - not applicable, as for ``base-eco3``
   * - design
     - pass, 14 of 14 items
     - pass, 14 of 14 items
   * - bench
     - pass, 12 runs, 26.8 s of simulation, 202 s with the build
     - pass, 12 runs, 24.9 s of simulation, 212 s with the build
   * - verdict
     - SIGNOFF PARTIAL, the verdict of a run limited by ``--only``
     - SIGNOFF PARTIAL

Both report ``bench_frame_cycles`` 2,025 and ``bench_latency_cycles`` 10.

Wrong designs of ECO 3
~~~~~~~~~~~~~~~~~~~~~~

Two wrong flags are kept as edits of ``tests/cases/`` in the patched ``bicm_cfg.sv`` and built by make on a copy of the sources (``base-eco3`` unless ``REV`` names ``ph-eco3``). ``make check-overflow-bad`` runs ``overflow`` on the revision itself, which must pass, and on each wrong design, which must fail with the line below, in the same way as the wrong ring nodes above. ``check-byte4-bad`` and ``check-wait-reset-bad`` also take ``REV=base-eco3`` and ``REV=ph-eco3``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Wrong design
     - Failing line
   * - the flag set at the 65,535th frame (``overflow_set_early.sed``)
     - ``overflow: 65535 frames and one in the fetch cycle read 65535 with OVERFLOW, expected 65535``
   * - the flag left set by a read (``overflow_read_kept.sed``)
     - ``dropped: after a read at the limit: DROPPED reads 3 with OVERFLOW, expected 3``

``make check-overflow-bad`` passed with ``REV=base-eco3`` and ``REV=ph-eco3``. In each, ``overflow`` passed on the revision and failed on both wrong designs with the same errors in the same cycles in both revisions. The early flag fails first with its line above, and the run ends with 3 errors. The kept flag fails first in the case of 65,535 frames, because without the restart the frame in the fetch cycle sets the flag (``dropped: after 65535 frames and one in the fetch cycle: DROPPED reads 1 with OVERFLOW, expected 1``), and it reaches its line above in the read at the limit, with 13 errors in all. Each target took about 50 minutes, nearly all of it to build the two wrong designs, on a machine shared with other jobs. ``check-byte4-bad`` and ``check-wait-reset-bad`` passed with ``REV=base-eco3`` and ``REV=ph-eco3``, printing the lines of the table above for the ECO 1 ring nodes, so ``dropped`` with the flag's cases still reaches them.

On the same development builds, ``make check-byte4-bad`` and ``make check-wait-reset-bad`` passed with ``REV=base-eco3`` and ``REV=ph-eco3``: the ``dropped`` run passes on each revision and fails on the three wrong ring nodes of ECO 1. Each wrong design takes a testbench build of about 25 minutes through make (sign-off's own build of the same testbench takes about 3, with Verilator's output split into groups), so these checks take about an hour for each revision.

Mutants of ECO 3
~~~~~~~~~~~~~~~~

As for ECO 1, 14 mutants of the changed RTL were put by hand into a scratch copy of ``base-eco3``, each switched on by a plusarg, and ``overflow`` was run with each, stopping at its first error. All 14 fail, and the copy with no mutant on passes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - First failing check
   * - Flag never set
     - read after 65,536 frames without the flag
   * - Set without ``drop`` (at a count of 65,535)
     - read of 65,535 frames with the flag set
   * - Set at a count of 65,534 (one frame early)
     - read of 65,535 frames with the flag set
   * - No restart at the fetch
     - read after 65,535 frames and one in the fetch cycle returns 1 with the flag set, since that frame now sets it
   * - No clear at a core reset
     - read after a core reset flagged (2 with the flag set)
   * - Set before the restart, so a frame in the fetch cycle at the limit sets the flag
     - read after 65,535 frames and one in the fetch cycle returns 1 with the flag set
   * - Cleared by the synchronized ring reset
     - read after the ring reset without the flag
   * - Read data takes the flag with the frame of the fetch cycle
     - 65,535 frames and one in the fetch cycle read with the flag set
   * - Bit 16 of the read data stuck at 0
     - read after 65,536 frames without the flag
   * - ``ID`` without bit 5
     - ``overflow: ID reads 42490011, expected 42490031``
   * - Flag read in bit 17
     - read after 65,536 frames returns 196,607
   * - Restart loads ``drop`` into the flag, as the count's does
     - the step search, where a frame in the fetch cycle leaves the next read at 1 with the flag set
   * - Restart at any register read
     - the ``ID`` read clears the flag before the read at the limit
   * - Restart at a write to ``DROPPED``
     - the write clears the flag before the read at the limit

Set before the restart is the mutant that only a frame in the fetch cycle at the limit can show. A frame after the fetch would meet a count of 0 and set nothing, so its failure in that case shows that the frame lands in the fetch cycle itself.

Model self-test of ECO 3
~~~~~~~~~~~~~~~~~~~~~~~~

The patch adds the flag to the model's self-test: exact reads at 65,534, 65,535, 65,536 and 70,000 frames, values that no count gives (the flag below the limit, bits above 16), a window that holds the 65,536th frame, a lost fetch, a core reset, and bits 31:16 at 0 without ECO 3. ``make ci-model-eco3``, part of ``make ci``, runs it on the ``base-eco3`` copy, where it passes 253 checks. ``make check-model-eco3-bad`` runs it on a model that takes the flag from every frame since the core reset, so that no read clears it (``tests/cases/model_overflow_kept.sed``). The self-test then fails 10 of the 253 checks, among them ``model_selftest: FAIL the read after a flagged one starts again without the flag``.

Sign-off of ECO 3
~~~~~~~~~~~~~~~~~

The clean sign-off runs of commit ``3404153`` (signoff-base-eco3 and signoff-ph-eco3) passed bench, coverage, gate-level simulation and mutants in both revisions. Gate-level simulation ran every run, ``dropped`` with the flag's cases included, on the synthesized and on the routed netlist from three random starts and from all ones, so the function made by hand in metal was simulated as well as proved.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base-eco3``
     - ``ph-eco3``
   * - Coverage, lines and branches
     - 99.3%, 99.5%
     - 99.3%, 99.5%
   * - Mutants, all
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - Mutants, control
     - 16 of 20 (80%)
     - 18 of 20 (90%), number 98 set aside and redrawn
   * - Control survivors
     - 91 (``bicm_cfg.sv:101``), 97 (``bicm_bil_issue.sv:197``), 98 (``bicm_mapper.sv:68``), 108 (``bicm_precoder.sv:50``)
     - 91, 97

``bicm_cfg.sv`` changed, so the control draw differs from that of ECO 1 and 2. Numbers 98 and 108 are the survivors of the earlier draws, with the reasons above. Number 91 inverts the load condition of ``access_addr``, so the register follows ``cfg_addr`` in every cycle but the start of an access; the ring node holds ``cfg_addr`` through the handshake, which is the likely reason that no run sees it. Number 97 holds ``rst`` at 0 for ``buffer_mod`` only, which is written on ``frame_done`` alone, and no frame completes during a reset; this too is a reading of the RTL, not a proof. No drawn mutant lies in the flag's logic; the 14 hand mutants above cover it.

Over the recorded runs, the ``base`` revisions catch 16 or 17 of their 20 control mutants (80% to 85%) for the same RTL and testbench, as sign-off sets number 98 aside in some runs and counts it as a survivor in others. A clean rebuild of release 1.2 also counted it as a survivor (80% in ``base-eco2``), where the run record of that release gives 85%.

Not covered in the ECO 3 runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* That the timed frame lands in the fetch cycle rests on the step search at one phase of the clocks. It is not seen at the ports. The mutant that sets the flag before the restart fails only there.
* A ring reset after the fetch of a read with the flag set is not run. The flag takes the count's fetch strobe, whose ring reset case ``dropped`` covers.
* A read that waits behind a cut read, and a read across a core reset, are not run with the flag set.
* CI runs the testbench of ``base-eco3`` and ``ph-eco3`` (``ci-sources-base-eco3`` and ``ci-sources-ph-eco3``), and leaves their coverage and mutants to the whole sign-off (below).

Power revisions
---------------

The testbench is held fixed for the power revisions. ``tb/`` and the testbench patches of ECO 1 and ECO 3 are those of release 1.3, and ``base-lp`` and ``ph-lp`` run them unchanged: the same twelve runs of their copy's ``design.json``, ``workload`` included. The patch of the power revisions changes RTL alone. The runs judge the gates only by the function that they must leave alone, so a gate that opens late, early or on the wrong enable shows as wrong data at the scoreboard, and a gate that stays open shows only in power, which sign-off's goal of 70 mW judges.

Wrong gating designs
~~~~~~~~~~~~~~~~~~~~

``make check-gating-bad`` builds two wrong designs of ``base-lp`` (or ``ph-lp`` with ``REV=ph-lp``) and runs ``passthrough``, the shortest run whose blocks pass through both stores, on each. Both fail with a wrong first pair at the right address and channel, and the run passes on the revision itself.

.. list-table::
   :header-rows: 1

   * - Wrong design
     - Edit
     - Failing line
   * - Frame store write gate a cycle late
     - ``bicm_rf128x64.sv``: the write gate's enable is the write enable delayed by one register, so the edge of the write cycle is gated away and the next one passes
     - ``scoreboard: block 0 (cycle N) mismatch at pair 0: expected data ... address 0000000 channel 0, got data ...``
   * - Parity store read gate on the write enable
     - ``bicm_rf64x64.sv``: the read gate's enable is ``write_enable``
     - the same line, with other data

``make check-gating-bad`` took 4 min 52 s on ``base-lp`` and 5 min 52 s on ``ph-lp`` on a shared machine, with three testbench builds each. Before ``passthrough`` was chosen, each wrong design was run through the runs from the shortest up: ``passthrough``, ``hopping``, ``credits`` and ``resets`` fail on both, and ``review`` on the late write gate. The two faults differ in their block summaries. The late write gate spoils 48 and 132 of the 1,013 pairs of blocks 1 and 2, and the parity read gate 1,001 and 1,013. The check was also seen to fail when its expected line was replaced by one that never appears.

Mutants of the gate enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each enable of the 25 gates was mutated by hand in the wrapper, five ways: stuck at 1, stuck at 0, swapped for the other port's enable (``we`` for the state memory), delayed by one register, and inverted. Each mutant of ``base-lp`` was built and run through the runs from the shortest up, with ``+verilator+error+limit+1000``, until one failed. These mutants are not committed; the two that ``make check-gating-bad`` keeps are the frame store's late write gate and the parity store's read gate on the write enable.

.. list-table::
   :header-rows: 1

   * - Gate
     - Stuck at 1
     - Stuck at 0
     - Swapped
     - Late
     - Inverted
   * - Frame store read (``u_read_gate``, ``read_enable``)
     - passes every run
     - ``passthrough``
     - ``passthrough``
     - ``passthrough``
     - ``passthrough``
   * - Frame store write (``u_write_gate``, ``write_enable``)
     - passes every run
     - ``passthrough``
     - ``passthrough``
     - ``passthrough``
     - ``passthrough``
   * - Parity store read (``u_read_gate``, ``read_enable``)
     - passes every run
     - ``passthrough``
     - ``passthrough``
     - ``passthrough``
     - ``passthrough``
   * - Parity store write (``u_write_gate``, ``write_enable``)
     - passes every run
     - ``passthrough``
     - ``passthrough``
     - ``passthrough``
     - ``passthrough``
   * - State memory (``u_gate``, ``ce``)
     - passes every run
     - ``credits``
     - ``credits``
     - ``credits``
     - ``credits``

Every frame store and parity store mutant fails at the first pair of block 0 with wrong data at the right address, and every state memory mutant fails in ``credits`` with the right data at a wrong address (block 1 of channel 1 at address 0, where 0123457 was expected). ``passthrough`` does not see the state memory mutants, because it uses channel 0 alone, whose stored base is 0, and the simulator starts the memory at zero. An inverted enable passes only the edges in which the port is idle, so it fails like stuck at 0, with the same wrong data. A swapped frame store enable also fails like stuck at 0, so in these runs no bank is read and written in one cycle.

A gate stuck at 1 passes every edge, which is the ungated macro of ECO 3, and the macro still acts only on its own port enable. These five mutants cannot change the function, so no functional run can catch them. They waste power only, and the sign-off goal of 70 mW and the table of each macro's power beside its duty in the run records are what catch them: a whole store left that way would draw about 75 mW (one side of the frame store) to 89 mW (the parity store). Sign-off's own draws on the power revisions (runs signoff-base-lp and signoff-ph-lp) hold no mutant of the gate enables. They caught 28 of 30 mutants in all and 17 of 20 (``base-lp``, 85%) and 18 of 20 (``ph-lp``, 90%) control mutants, with number 98 set aside in both. The survivors are those of ECO 3, 91, 97 and 108 in ``base-lp`` and 91 and 97 in ``ph-lp``, with the reasons given above. Coverage is 99.3% of lines and 99.5% of branches in both, and gate-level simulation passed every run on the synthesized and the routed netlists from three random starts and from all ones.

Repair revisions
----------------

``base-fix`` and ``ph-fix`` run the testbench of the power revisions with six cases added by ``eco/fix_bench.patch``, each at the end of an existing run, after everything that run checked before, so the twelve runs stay twelve. The model already followed the interface description for these rules and is unchanged. Each case samples the ports on the falling clock edge, so that its own message is the run's first error ahead of the scoreboard's.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Added case
   * - ``resets``
     - A ``CH_EN[1]`` write, with ``rst_core_n`` falling two ring cycles after its byte 1 reaches the node, so that its status byte leaves during the reset. A 256QAM frame of channel 49 is offered from the reset on, or from one cycle after ``bb_tready`` rises, with the write enabling or disabling the channel (four cases). Its first beat must be taken in the first cycle of ``bb_tready`` (or one cycle later), and the new value must decide it: an enabled frame is encoded and checked by the scoreboard, and a disabled one puts no pair on the link, which a frame of channel 0 behind it proves by order.
   * - ``credits``
     - In the middle of a block ``rst_core_n`` falls 100 ps before a rising clock edge and rises 150 ps after it, so that the synchronizer takes it at that edge only. The receiver holds 64 entries for this case. The case checks by the ports that ``cl_up`` is low for exactly one cycle and that a credit was sent in the cycle before it fell, then that the pairs after ``cl_up`` rises never outnumber the credits sent while it is high, and with the credits held back that both are equal.
   * - ``ring``
     - Channels 118 and 119 run five blocks each at ``D`` = 8, which leaves both at phase 5. On an idle link, with both still enabled, ``CH_SETUP`` lowers ``D`` to 1 and to 3, and two more blocks of each follow. Every pair must lie inside the ``D`` x 4,096 area of the old or the new setup, and the scoreboard holds each block to one setup as a whole.
   * - ``dropped``
     - Five reads of ``DROPPED``, each after five rejected frames, with a pulse of one or two core cycles on ``rst_core_n`` 16, 19, 22, 25 or 28 core cycles after byte 3 of the read reaches the node. At 943 ps these land after the core acknowledges the read and before the node drops its request (a window from about 12 to 34 cycles, found by a sweep in steps of two). ``cl_up`` must be low for exactly the pulse's length, byte 4 must leave after the reset, and each read must end ``ACCEPTED`` with 5 or ``REFUSED``, at least one of them accepted. Three more frames must then read 3.
   * - ``dropped``
     - The same read with a pulse of one and of two core cycles at each core cycle from 0 to 15 after byte 3 reaches the node (32 reads), so that the reset also falls before and during the fetch. Each read must end ``ACCEPTED`` with 5 or ``REFUSED``, and three more frames must then read 3. On the repaired RTL offsets 0 to 9 end ``REFUSED`` and 11 to 15 ``ACCEPTED`` with 5 in both revisions (offset 10 either, by pulse length).
   * - ``switchover``
     - Seven trials in which a ``COMMIT`` is answered just before the next block takes its set and a pulse of one or two core cycles follows once that block's pair 0 has left. ``PRE`` coefficient P12 of 256QAM is 0 and each trial writes P11 as 0 or 16,000 in turn, so pair 0's antenna 1 cell shows which set the block took. A trial whose pair 0 carries the new set must read ``COMMIT`` 0 after the reset, one with the old set must read 1, and at least one trial must see the new set. A shadow write after the last reset is then followed by a frame, whose block must keep the committed set. The first pair leaves 34.7 to 40.9 ns after byte 8 of the ``COMMIT`` reaches the node, one core cycle later in each trial, and five of the seven trials see the new set in both revisions.

On the RTL of release 2.0 the first four cases fail with the lines below, and on that of release 2.1 the second ``dropped`` case fails with 17 of its 32 reads ``ACCEPTED`` with 0. The ``switchover`` case guards the release 2.1 repair of the acknowledge, which the read hold of release 2.2 hides from the ``dropped`` cases; it was not run on the RTL of release 2.0. ``make check-fix-bad`` holds this for the repaired RTL: it runs the five runs on ``base-fix``, which must pass, and on five copies with one repair taken out each (edits of ``tests/cases/fix_*.sed``), which must fail with these lines.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Repair taken out
     - Failing line
   * - ``bb_tready`` held low one more cycle
     - ``resets: first frame after a core reset was rejected (frame 16, channel 49, first beat in the first cycle of bb_tready), but CH_EN[1] = 00020000, written before the reset with its status byte leaving during it, enables channel 49``
   * - credit input cleared by the reset
     - ``credits: pair 166 since cl_up rose in cycle 24540 left in cycle 25098 with only 165 credits sent while cl_up was high, so the credit count kept a credit through the core reset``
   * - first phase reduced modulo ``D``
     - ``ring: pair 0 of channel 118 in cycle 42285 at address 195825a lies outside the channel's area (BASE 195325a, D 1, so 195325a to 1954259)``
   * - acknowledge kept through a core reset
     - ``switchover: COMMIT reads 1 after a short core reset that followed its move``
   * - reads held until the ring node has seen a core reset
     - ``dropped: read of DROPPED across a short core reset 9 cycles after byte 3 ended ACCEPTED with 0, expected 5 fetched before the reset or REFUSED``

Verilator stops a run at its first error, so each run shows only its first failing case. In the simulator that goes on after an error, the disabling ``CH_EN`` case and the ``D`` = 3 case fail on the RTL of release 2.0 as well. The cases that offer the first beat one cycle later pass there too, and only guard the rule.

The added cases lengthen ``resets`` from 24,229 to 31,419 core cycles, ``credits`` from 24,060 to 29,182, ``ring`` from 30,157 to 46,477, ``switchover`` from 35,481 to 46,297 and ``dropped`` by about 23,600, of which the second case takes 20,360. In the make build at ``-O0`` all twelve runs of ``ph-fix`` took 114 s of simulation together, 54 s of it in ``dropped``, on a machine shared with other jobs. Sign-off's own build ran all twelve in 19.6 s on ``base-fix`` and 15.9 s on ``ph-fix`` (its figure ``rtl_simulation_s``, runs signoff-base-fix-held and signoff-ph-fix-held), against the 40 s that it allows.

Speed grade
-----------

``base-fast`` and ``ph-fast`` run the testbench of the power revisions unchanged, at 833 ps: their copy's ``design.json`` gives ``clk_core`` 0.833 ns, which the testbench takes as its period, and the ring clock stays at 10 ns. The RTL is that of the power revisions, so no mutant of a changed line exists.

Eleven of the twelve runs pass at 833 ps, with 2,025 cycles a block and a latency of 10 cycles. ``switchover`` fails, by its own test that its packet timing hit the edge it aims at. It issues the second ``COMMIT`` 215 core cycles before a block starts and requires the status byte to leave within 40 ns before that block. The byte travels on the ring at 10 ns a cycle, about 180 ns after the ``COMMIT``, so it leaves 22.8 ns before the block at 943 ps and 1.5 ns after it at 833 ps. The design's behaviour in core and ring cycles is that of release 2.0. This miss stays in as listed, in both revisions and in sign-off's gate-level simulation of both netlists. Because sign-off takes coverage and draws its mutants only when every run passes on the unmutated RTL, neither was measured at 833 ps. The RTL and the other runs are those of release 2.0, where coverage was 99.3% of lines and 99.5% of branches and the control mutants 85% and 90%.

``make bench-switchover-grade`` stands in for the failing run: a copy of the testbench with only that count scaled to 243 cycles (202.4 ns at 833 ps) passes ``switchover`` at 833 ps, with the status byte 28.5 ns before block 6 and every version check of both edges, and the unchanged run fails with its edge message (``make check-switchover-grade-bad``). The stand-in is not sign-off's run: the testbench is held fixed, so sign-off's bench, coverage, mutant and gate-level switchover items stay on the open-item list.

Known gaps and misses
---------------------

The following are not covered by any run:

* Apart from the short resets of the repair revisions' ``dropped`` case, a ring read in flight at a core reset has only been seen to end ``REFUSED``.
* The short-reset cases of ``credits``, ``dropped`` and ``switchover`` rely on the pulse being sampled at one edge without delay and on the 943 ps period. Each checks by ``cl_up`` that its reset was as short as intended, and fails when it was not. The ``switchover`` case places its ``COMMIT`` by distances chosen at 943 ps: at another period it could pass on a design that runs a ``COMMIT`` twice, and no run shows from the ports that its reset came before the node dropped the request.
* Each short-reset read of ``dropped`` is tried once at the ring-to-core phase that the run has reached, and the rule allows either outcome, so a design that refused every such read would also pass.
* The ``COMMIT`` write rule leaves the first block after the status byte free to take either set, and the ``CH_EN`` rule leaves a window of either outcome. The runs check both edges of each and record the outcome inside, but cannot pin the choice there.
* A ``ROT``, ``PRE`` or ``COMMIT`` write that completes in the core cycle of a pending commit's move. The interface states the outcome, but the crossing into the core domain does not let a run place a write on one chosen core cycle, so no run reaches it.
