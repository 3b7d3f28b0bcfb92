Verification of bicm
====================

The top-level testbench (``bicm_tb``) drives ``bicm`` at its ports only and checks every output against the reference model in ``tb/model/``. It is written from the specification and the interface description, not from the RTL. A source sends baseband frames with chosen defects and idle beats, a receiver returns credits by the interface's rule and holds a buffer of its own, and a ring master sends packets and checks what the ring forwards. The scoreboard encodes each accepted frame in the model and compares every pair on the cell link (``cl_data``, ``cl_addr`` and ``cl_chan``), the order of the blocks and, where a run asks for it, the absence of gaps between blocks. A pass-through monitor checks ``pt_out_*`` against ``pt_in_*`` two cycles earlier in every cycle of every run.

Configuration changes are dated by the ring events of their packets. Where the interface lets a block use either the old or the new set, the scoreboard encodes both and accepts either, so these switch-over blocks are checked without pinning the choice.

Running the testbench
---------------------

You build and run every run in Verilator with::

  make -f scripts/bench.mk bench

The build takes a few minutes on 4 threads and goes to ``build/bench`` unless you set ``BENCH_DIR``. A single run is ``make -f scripts/bench.mk bench-NAME``. Each run writes its log beside the executable, prints its progress with the cycle number, and passes only when its last line is ``BENCH PASS``. A run that stalls is stopped by a watchdog and fails. Sign-off runs the same eight runs from the plusargs in ``design.json``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 66 10 10

   * - Run
     - What it covers
     - Blocks
     - Seconds
   * - ``workload``
     - 16QAM frames back to back across four channels, then four blocks of one channel, with credit never short. Measures the throughput and the read-to-output latency.
     - 14
     - 0.56
   * - ``modes``
     - Every modulation and every code in the tables, with custom coefficients, phase hopping enabled on some channels, and mode and channel changes between frames. The link must carry a pair in every cycle.
     - 8
     - 0.55
   * - ``resets``
     - A core reset in mid-frame (the cut remainder is rejected), a core reset with the frame store full and ring accesses refused during it, the credit count after ``cl_up`` rises, and a ring reset that cuts a read, followed by a start byte in the first ring cycle.
     - 11
     - 0.79
   * - ``credits``
     - 255 credits held before any frame, run down to 0 across every modulation, random credit stalls, credit at zero in mid-block, and a slow receiver.
     - 6
     - 0.62
   * - ``ring``
     - Reset values, shadow writes and ``COMMIT`` while blocks run, ``CH_SETUP`` and ``PH_EN`` changes on running channels, packets for other nodes and taken packets, a cut packet, two writes without a gap, idle cycles inside a packet, a channel restarted with a new depth, and a write that lands after a core reset.
     - 15
     - 0.83
   * - ``review``
     - The cases of the design review: rate 1/2 frames (same-row table entries at distances 1 to 3 and the last entry on row 0), one channel back to back, a ring read in flight at a core reset, a core reset with the receiver buffer part full, and a start byte right after a ring reset.
     - 9
     - 0.74
   * - ``rejects``
     - Frames with an early ``bb_tlast``, a missing ``bb_tlast``, a disabled channel, reserved bits set and unknown codes between good frames, one idle beat in five, and ``DROPPED`` read back.
     - 5
     - 0.24
   * - ``passthrough``
     - The pass-through through a core reset, a ring reset and both together, and the register reset values after both domains were in reset together.
     - 2
     - 0.29

The times are wall-clock seconds of one run each on the RTL of the base revision, 4.6 seconds for all eight, against the 40 seconds that sign-off allows.

Figures
-------

The ``workload`` run prints two figures, which the specification's limits hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Limit
     - Base revision
   * - ``frame_cycles``
     - Largest spacing in cycles between the first pairs of consecutive 16QAM blocks in the sustained window
     - 2,025
     - 2,025
   * - ``latency_cycles``
     - Largest read-to-output latency, measured with single credits before and after the window
     - 11
     - 10

The run also fails when ``latency_cycles`` is not exactly 10, the figure that the interface states. The ``review`` run prints ``frame_cycles`` for one channel back to back and fails above 2,025.

Mutants that no port stimulus reaches
-------------------------------------

Sign-off's mutant check (default draw) left six survivors on the base revision. Each was put into a copy of the RTL and run through all eight runs, which passed, with counters in the copy showing that the change was active. The RTL gives the reasons below why no legal stimulus at the ports can make an output differ, so none of them gets a new test.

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
   * - ``bicm_precoder.sv:50``, ``coef_valid`` inverted for ``next_pre``
     - ``next_pre`` then takes the block's set one cycle after ``coef_valid`` and keeps it, because ``coef_pre`` holds between ``set_latch`` pulses. The set is first needed by the block's first pair at the precoder, at least six cycles after that.

Known gaps
----------

The following are not covered by any run:

* The phase-hopping revision (``ph``) is not run. The testbench tells the revisions apart by ``ID``, but it has been run only on the base RTL, so phase hopping and the ``ph`` figures of ``frame_cycles`` and ``latency_cycles`` are not measured.
* ``DROPPED`` is never driven to saturation, because that needs 65,535 rejected frames.
* The block that switches to a new set after ``COMMIT`` is accepted with either set, so the exact switch-over block is not pinned.
* A ``CH_EN`` write that arrives close to a frame's first beat is not tested, so the window in which either outcome is allowed is not probed.
* A ring read in flight at a core reset has only been seen to end ``REFUSED``. The check of the read data that an accepted read would return has not been reached.
