Releases
========

Release 2.2
-----------

Release 2.2 repairs one more fault at the ports, in both revisions: ``base-fix`` and ``ph-fix`` keep the function of release 2.1 with this change, and are the revisions to integrate. They replace the ``base-fix`` and ``ph-fix`` of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Fault in release 2.1
     - Repair
   * - A ring read that a core reset of one or two core cycles cuts before its fetch is fetched again after the reset, because the ring node's synchronizer misses so short a reset, and a read of ``DROPPED`` ends ``ACCEPTED`` with 0.
     - The core holds its reset towards the ring node until the node's copy has come back, so the node sees every core reset for at least one ring cycle, and the core fetches no read whose request was up during the reset or before the node saw it. The node then ends such a read ``REFUSED`` (``bicm_cfg``, ``bicm``).

The RTL is release 2.0's with ``eco/fix.patch``, which now holds all five repairs. The testbench gains two cases (``eco/fix_bench.patch``, verification, section Repair revisions): reads of ``DROPPED`` with a short core reset at each core cycle from byte 3 to 15 cycles after it, and a ``COMMIT`` answered just before a short core reset, which must not leave a commit pending after its move. ``ID``, the latency of 10 cycles, the 2,025 cycles a block and the port budgets are those of release 2.0. A ring access whose byte 1 arrives in the ring cycle or so after a core reset of a single cycle is now refused (integration notes, Repair revisions at the top level). Each revision is a new layout in the outline of ``base`` and ``ph``, with the same pins, pin order and macro places, and carries the spare clusters of ECO 2. The repair revisions have a sign-off configuration of their own (``signoff/bicm-fix.toml``), because their core reset reaches the ring node through a handshake of its own. ``ph-fix`` is synthesized in four draws, of which synthesis keeps the best by its own estimate, because a single draw put it over its size goal. Releases 1.0 to 2.0 stay as they are. The speed grade of release 3.0 carries the five faults and was not rebuilt.

Release 2.2 is built from commit ``18f8c19``. ``make signoff REV=base-fix`` and ``REV=ph-fix`` in clean clones of that commit, side by side with ``--record`` and 7 and 6 threads, gave SIGNOFF PASS with 30 checks in both modes, the frozen check of the outline, the power goal of 70 mW and every other goal included, and the project's own checks passed in the same make runs (runs signoff-base-fix-held and signoff-ph-fix-held). ``signoff run ... --release`` on the same builds gave SIGNOFF PASS with 31 checks, the lock and the record compared (runs release-base-fix-held and release-ph-fix-held). Each make run first built the 1.0 layouts that it starts from, which equal their released checksums in all 13 files, then the repair revision as a fresh layout from synthesis. Its views equal those committed under ``views/`` in all 13 files. ``make check-fix-bad`` showed each of the five runs failing with one repair taken out. The make runs took 49 min 37 s (``base-fix``) and 55 min 48 s (``ph-fix``). The commits after ``18f8c19`` change documents and run records only.

Hand-off files
~~~~~~~~~~~~~~

The LEF abstract of each repair revision is that of release 2.1, so the top level can keep its abstract. The timing models and mode constraints are written anew from the new layouts; time each revision with its own views. The scan chains are stitched afresh, so patterns of release 2.1 do not apply.

``base-fix``::

  977b53b3ba9619cbaa4e891e05131b40ad45bb3603e0165f0ee8e2c05bc40364  bicm.lef
  ebb42d5fcfb2b6eb398d9d1cff382414e22d674e5826fea0b9c66aa4d18e2f5f  bicm_ss.lib
  a5d0c970223f22496d9355f2be52bbf5b33ff7754687783a1befec360c169dff  bicm_tt.lib
  b15961e0c7ec9b1a9a6453e1deae86e557fc1305a60f15225ef886d7913de402  bicm_ff.lib
  0c0a78dc6808723c4f2c46de35077e50fd6f9c020f2a84711c9eacf9d4b1849a  bicm_func.sdc
  ef819afb566f98c1c3dec10bb3490269f25e6cd2287e6f3b442eb140996b2c4c  bicm_shift.sdc
  2fce9eeb96da2f74a2d24f32eabe37b819fc3b019234119826b68cd2ec791979  bicm.v
  ed707ddb0cba630d055b326282b395e878c4ea1e3f06f911f048c5fe6083b475  bicm_pg.v
  d1c127cd5c744130c6433fd0d3eb76cea9908fa8bd5eea26fd174e2d0a1fe7bd  bicm.def
  83c451e10e436c4ee76e043e60c4a3d1c57758de76d67cb00f5d162af21ecf20  bicm.gds
  5d42bb4a2035abad881e386959a3035e6d5d503e5454f827562d32b2e006c69c  bicm_ss.spef
  c1bdf0c9a5510070c908b3f043f0c3a41d54eb9d6960ca19cb104a8d5a150267  bicm_tt.spef
  2542e37905b61459c89b90927af908ce13904dc1095804aca850ed25c722e961  bicm_ff.spef

``ph-fix``::

  af1eac30e7efae04a5646be161c3f5458db07a4d69b05d47fec4728a4a30bbce  bicm.lef
  2b6116bebd0ed3f61e1a89f9f8b567410a154adcdeff724992e732f868b12108  bicm_ss.lib
  cddcf124d365b05e24a5a8ca7bf830f1b92aa45dfd92455373cae54573ba4989  bicm_tt.lib
  99f4e777721e302734f87cdc3fdafad43d59050a9ceb3a9da02757e3a677e963  bicm_ff.lib
  0284fbc2e520c93fb745e7f8ce2c7c9e65a842530b4453fce7d24c2bee54417d  bicm_func.sdc
  9a507686f14ba76e27316e01d3b03f54eba27a92e23a281dcd2d110b923f0d7a  bicm_shift.sdc
  fcda5d4f5b8a5c307782b99018a850d5cc7d26761f06dc7c4d848f0f5968f88e  bicm.v
  2d031ac0c1ff7ada70f7d974ce8a4019e5eb1cc7c84cdf6a78495c847af81e58  bicm_pg.v
  0e5eb2e9cae41581814395f86a9b722a8de310197a99ccd7dad0c1fe520610a6  bicm.def
  16ca27747bd6e41a4e7509b7c5cc1bba07f150c7be33d8008b915e0c1684043b  bicm.gds
  da2ba9a25476d82c33b8bdb887a92b519c3b94d9a4e0999134a814db4d39a049  bicm_ss.spef
  441b705f05782480e2a5ffc0b6ffe4f653e400cd196fc8a880c25500fa18d694  bicm_tt.spef
  031c622d0c792fa1b061b0d4b8c0ef35590efd757fb43015e88f8dcc6dc255ca  bicm_ff.spef

Open items
~~~~~~~~~~

Every open item of release 2.0 stands for 2.2 as well. The repairs leave these:

* The short-reset cases of the credit, ``DROPPED`` and ``COMMIT`` repairs depend on pulses sampled at one clock edge without delay and on the period of 943 ps, and the ``COMMIT`` case places its write by distances chosen at that period. Each checks through ``cl_up`` that its reset was as short as intended.
* The SRAM clock leads spread wider than in release 2.0: 29.9 to 80.9 ps at SS in ``base-fix`` and 24.9 to 55.8 ps in ``ph-fix``, against 29.7 to 57.4 ps in ``base-lp``. Every path into and out of the macros meets timing at every corner.
* The spare stage lets a cluster added for a far cell sit under more taken M2 tracks in ``base-fix``, because a first layout of it in release 2.1 found no room within reach of some cells of the pass-through band (specification, ECO 2). ``ph-fix`` keeps the limit of the other revisions and has 60 clusters.
* ``ph-fix`` meets its size goal of 55,500 placed cells only with the four draws of synthesis (54,743 placed cells); its single draw gave 55,806.

Release 2.1
-----------

Release 2.1 repairs four faults that the ports of release 2.0 show, in both revisions: ``base-fix`` and ``ph-fix`` keep the function of ``base-lp`` and ``ph-lp`` with these changes. They carry one more fault, which release 2.2 repairs: a read of ``DROPPED`` that a core reset shorter than about one ring cycle cuts before its fetch ends ``ACCEPTED`` with 0. Release 2.2 replaces them.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Fault in release 2.0
     - Repair
   * - A ``CH_EN`` write held through a core reset lands one cycle after the first beat that the intake can take, so that frame is judged by the old value.
     - ``bb_tready`` stays low for one more cycle after the reset (``bicm_intake``).
   * - A core reset of one cycle keeps a credit sent in the cycle before ``cl_up`` fell, so the link sends one pair more than the receiver has room for, or stalls when the count wraps.
     - The credit input is cleared with the count (``bicm_link``).
   * - A ring access that the core has answered is run again after a core reset of one or two cycles that ends before the ring node drops its request: a read of ``DROPPED`` returns 0, and a ``COMMIT`` moves the set twice.
     - The acknowledge is kept through a core reset, and no access finishes in a reset cycle (``bicm_cfg``).
   * - After a ``CH_SETUP`` write lowers ``D`` below a channel's block phase, the addresses leave the channel's ``D`` x 4,096 area.
     - The first phase of a block is reduced modulo its own ``D`` (``bicm_ti_addr``).

The RTL is release 2.0's with ``eco/fix.patch``, and the testbench gains one case for each repair (``eco/fix_bench.patch``, verification, section Repair revisions). ``ID``, the latency of 10 cycles, the 2,025 cycles a block and the port budgets are those of release 2.0. ``bb_tready`` now first rises one cycle later after a core reset (integration notes, Repair revisions at the top level). Each revision is a new layout in the outline of ``base`` and ``ph``, with the same pins, pin order and macro places, and carries the spare clusters of ECO 2. Releases 1.0 to 2.0 stay as they are. ``base`` and ``ph`` build to their released checksums from commit ``19b8fcd``, and so do ``base-lp`` and ``ph-lp`` (``make check-release`` on a development build of the same flow). The layouts of the ECO 1, 2 and 3 revisions build at commit ``6427563``, because their stages have left the build. The speed grade of release 3.0 carries the four faults and was not rebuilt.

Release 2.1 is built from commit ``19b8fcd``. ``make signoff REV=base-fix`` and ``REV=ph-fix`` in clean clones of that commit, side by side with ``--record`` and 7 threads each, gave SIGNOFF PASS with 30 checks in both modes, the frozen check of the outline, the power goal of 70 mW and every other goal included, and the project's own checks passed in the same make runs (runs signoff-base-fix and signoff-ph-fix). ``signoff run ... --release`` on the same builds gave SIGNOFF PASS with 31 checks, the lock and the record compared (runs release-base-fix and release-ph-fix). Each make run first built the 1.0 layouts that it starts from, which equal their released checksums in all 13 files, then the repair revision as a fresh layout from synthesis. Its views equal those committed under ``views/`` in all 13 files. ``make check-fix-bad`` showed each of the four runs failing with one repair taken out. The commits after ``19b8fcd`` change documents and run records only.

The four verdicts:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff REV=base-fix``, with ``--record`` (signoff-base-fix)
     - SIGNOFF PASS bicm-base-fix, 30 checks; the project's checks passed
   * - ``make signoff REV=ph-fix``, with ``--record`` (signoff-ph-fix)
     - SIGNOFF PASS bicm-ph-fix, 30 checks; the project's checks passed
   * - ``signoff run ... --release`` on the ``base-fix`` build (release-base-fix)
     - SIGNOFF PASS bicm-base-fix, 31 checks
   * - ``signoff run ... --release`` on the ``ph-fix`` build (release-ph-fix)
     - SIGNOFF PASS bicm-ph-fix, 31 checks

Hand-off files
~~~~~~~~~~~~~~

The LEF abstract of each repair revision is the same as that of release 2.0 apart from its first line, which names the generator, so the top level can keep its abstract. The timing models and mode constraints are written anew from the new layouts; time each revision with its own views. The scan chains are stitched afresh, so patterns of release 2.0 do not apply.

``base-fix``::

  977b53b3ba9619cbaa4e891e05131b40ad45bb3603e0165f0ee8e2c05bc40364  bicm.lef
  82d38bfd196a54e110999a67b3ba8833c6b866c392e9432b61ce0feeb6941210  bicm_ss.lib
  0d0af9ad375d4c1cc4b7393c7596a384b62c99cfcb984eb011fd12e5c81804b8  bicm_tt.lib
  c50450dba443c445e11c06bdec7427a9b48a175f7a3f980dd3100716aea987d5  bicm_ff.lib
  aa7af4ad7b407cfe95493186291bedd6f48987a4b8d9fa309b9da5cc98db746d  bicm_func.sdc
  29f76c2d2e5975bf00b6c983009daea7beded397c24b22949e2a88bed87e792c  bicm_shift.sdc
  f586fa0d8ba7e0b811edcc0949bf0f65964e3f7a405b1be3835642306cb6d480  bicm.v
  33c39a224df56c47243df023c538a71a11797e8dc5a54cfa0d49d3488b392a04  bicm_pg.v
  0237a82f712dbd0c93a894bbdad060df920ab63fc9226a1a8352e9dcd8b40c25  bicm.def
  c305092e88368d10fe763a0819bfa7fea25f231362c0164c374229ef6ecaa206  bicm.gds
  62252712f2bafbbd047765b7bdea56bf033a839a13367d2d84ac5e1e6971e043  bicm_ss.spef
  52d46218c6e6a94ddd118fa08438dd9764e5cd1daa9dd195f83e3385a29c059f  bicm_tt.spef
  e0f2a48020f692f3dbfb5be35c2cb31156e5b26e4956f214a295501b854a8568  bicm_ff.spef

``ph-fix``::

  af1eac30e7efae04a5646be161c3f5458db07a4d69b05d47fec4728a4a30bbce  bicm.lef
  6275e9cc1c6494d6a018597bb43ff963465f68509410efa8a9db7842e39849df  bicm_ss.lib
  1d56255ace5199cf6b9e591a0734d7ac50b58db2b42b7e2728636b26087ed7c7  bicm_tt.lib
  2fba4c48b5ed3516286edcefb3d8c8727c2d92615c1313eaf545cdbd1766b1c5  bicm_ff.lib
  cce82ce5d2564f70751913b0618eb47073343769f07f19bea02192fcd5b9d474  bicm_func.sdc
  935503faca4f20c7b48a5abec4216efa66a48976dfe0d6c25cd6bcff77ed02e7  bicm_shift.sdc
  fd8dfba6e82c6fb66a85cc7a178ed6fda65d287bf2a49dcdd590adb137d3be0f  bicm.v
  4ba0436dfa92440b7880079e54fe63a7d7dea6939c0b18248863cd57664e76cb  bicm_pg.v
  4cb465e863a1bd232e9826576dbe7a19b13f1f56042daefe9bf22076f9e073af  bicm.def
  3a5b7ceb35c258abc5b38fb2a0934fddf1dadffd61bb5684c18ee1c7f7241a4e  bicm.gds
  643384e24a1f13c9ba7129035838e6ccef53fd5502c1641eb28860a3912cb267  bicm_ss.spef
  79c53c8b65422ea26e8ecfd81f093d1de524b02f659e48eed3618b0ede0c9324  bicm_tt.spef
  a008d9904d6a74599222d42d96de53be79ac811cf9140ffdb189e1e044e0b61a  bicm_ff.spef

Open items
~~~~~~~~~~

Every open item of release 2.0 stands for 2.1 as well. The repairs leave these:

* The cases of the credit and ``DROPPED`` repairs depend on pulses sampled at one clock edge without delay and on the period of 943 ps. Each checks through ``cl_up`` that its reset was as short as intended.
* The SRAM clock leads spread wider in ``base-fix`` than in release 2.0: 16.5 to 64.5 ps at SS, against 29.7 to 57.4 ps in ``base-lp`` (``ph-fix``: 32.7 to 48.0 ps). Every path into and out of the macros meets timing at every corner.
* The spare stage lets a cluster added for a far cell sit under more taken M2 tracks in ``base-fix``, because a first layout of it found no room within reach of some cells of the pass-through band (specification, ECO 2). ``ph-fix`` keeps the limit of the other revisions and has 71 clusters, which leaves it 34 placed cells under its size goal of 55,500.


Release 3.0
-----------

Release 3.0 is the speed grade: ``base-fast`` and ``ph-fast`` run the function of release 2.0 at a core clock of 833 ps (1.2 GHz), in fresh layouts with the outline, pins, pin order and macro places of release 1.0 and the spare clusters of ECO 2 (specification, section Speed grade). The RTL, ``ID`` (0x42490031 and 0x42490032), the latency of 10 cycles and the 2,025 cycles a block are those of release 2.0, and the outside delays at the ports stay as at 943 ps. Releases 1.0 to 2.0 stay as they are.

Release 3.0 is built from commit ``c4ea618``. ``make signoff REV=base-fast`` ran in a clean clone of that commit and ``make signoff REV=ph-fast`` in one of ``2444d14``, each with ``--record`` and 8 threads (runs signoff-base-fast-2 and signoff-ph-fast-2). The commits between them change documents, run records and the tool notes only, no file that a build reads. Each run built ``base`` (and ``ph``) first, which equal their release in all 13 files, then the grade from synthesis, its views, which equal those committed under ``views/`` in all 13 files, the whole sign-off and the project's checks. ``make check-release`` on clean clones of commit ``ee980c8``, which builds as ``c4ea618`` does, found ``base-lp``, ``ph-lp``, ``base-eco3`` and ``ph-eco3`` equal to their releases in all 13 files (the make includes and a comment of a hook that their builds read had changed). ``signoff run ... --release`` was not run on the grade's builds, because items are open and the release bars allow none. The earlier runs signoff-base-fast and signoff-ph-fast, of commits ``c57a371`` and ``0114bcd`` before the SRAM clock leads were trimmed on the routed layout, are kept in the run table.

The four verdicts:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff REV=base-fast``, with ``--record`` (signoff-base-fast-2)
     - SIGNOFF OPEN bicm-base-fast: 25 passed, open bench, coverage, mutants and gate-level simulation (the switchover run); every project check passed, the SRAM lead check, its bad case and the switchover stand-in included
   * - ``make signoff REV=ph-fast``, with ``--record`` (signoff-ph-fast-2)
     - SIGNOFF OPEN bicm-ph-fast: 24 passed, open goals (placed cells and utilization, on the open-item list), bench, coverage, mutants and gate-level simulation; the project's floorplan check failed on utilization (52.0% against 52%, on the open-item list); every other project check passed, the SRAM lead check, its bad case and the switchover stand-in included
   * - ``--release`` on the ``base-fast`` build
     - not run: items are open
   * - ``--release`` on the ``ph-fast`` build
     - not run: items are open

Sign-off's timing passed in both modes and at every corner, with the locked limits of the grade:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base-fast``
     - ``ph-fast``
   * - Setup at SS, TT, FF (``func``)
     - +36.0, +138.0, +174.5 ps
     - +3.6, +98.4, +145.5 ps
   * - Hold at SS, TT, FF (``func``)
     - +5.1, +8.1, +2.0 ps
     - +24.7, +15.6, +9.4 ps
   * - Shift mode, setup at SS, hold at FF
     - +435.6 ps, +2.0 ps
     - +438.0 ps, +9.4 ps
   * - Port registers around their mean clock arrival, SS (limit 41.65 ps)
     - 25.0 ps
     - 27.4 ps
   * - Power at the workload, run at 833 ps (goal 70 mW)
     - 59.39 mW
     - 60.93 mW
   * - Static drop, worst rail
     - 0.94%
     - 0.47%
   * - Placed cells, utilization by sign-off's count
     - 54,101, 54.5%
     - 56,999, 55.9% (goals 55,500 and 55.5%)
   * - SLVT share (project's check, limit 32%)
     - 17.9%
     - 14.3%

Hand-off files
~~~~~~~~~~~~~~

The LEF abstract of each grade revision is the same as that of release 2.0 apart from its first line, which names the generator, so the top level keeps its abstract. The timing models and mode constraints are written at 833 ps from the new layouts; time each revision with its own views. The scan chains are stitched afresh. The first 16 hex digits of each file's SHA-256 (the full sums are in ``views/base-fast/MANIFEST.sha256`` and ``views/ph-fast/MANIFEST.sha256``):

.. list-table::
   :header-rows: 1

   * - File
     - ``base-fast``
     - ``ph-fast``
   * - ``bicm.lef``
     - ``ec77486d27fa45bb``
     - ``3542b0f31f95fbe4``
   * - ``bicm_ss.lib``
     - ``dae9136b01e9c479``
     - ``b0f616cbd7f277b8``
   * - ``bicm_tt.lib``
     - ``56290a040fe1444b``
     - ``6db321f65a081a98``
   * - ``bicm_ff.lib``
     - ``47f6e14088add7ca``
     - ``a00c2ab1478a8eec``
   * - ``bicm_func.sdc``
     - ``d5e2b75705fa6fd5``
     - ``2d509d975ea901ca``
   * - ``bicm_shift.sdc``
     - ``22a4b75ddda69eaa``
     - ``cbdef0c7478ddab8``
   * - ``bicm.v``
     - ``80e435fe8e450de4``
     - ``29187c987b3b31c5``
   * - ``bicm_pg.v``
     - ``db05d68c0e20dcf0``
     - ``8f0d803f3eb29815``
   * - ``bicm.def``
     - ``dc2eb9e1023e260e``
     - ``ef7e6733a469ca87``
   * - ``bicm.gds``
     - ``6ce13b2de4588f0a``
     - ``051907f604076386``
   * - ``bicm_ss.spef``
     - ``4a5f44c2b53e0ed6``
     - ``a5119a2103061804``
   * - ``bicm_tt.spef``
     - ``4fff151434aaaabe``
     - ``7bfa49f4b50067ab``
   * - ``bicm_ff.spef``
     - ``73a9976373486457``
     - ``7d6c29eef6124784``

Open items
~~~~~~~~~~

Every open item of release 2.0 stands for 3.0 as well. The grade adds these:

* The testbench's ``switchover`` run fails at 833 ps on its own edge test: it places the second ``COMMIT`` 215 core cycles before a block, which puts its status byte, carried at the ring clock, 1.5 ns after the block start instead of before it. The testbench is held fixed, so sign-off's bench, coverage, mutant and gate-level switchover items stay on the open-item list in both revisions, and coverage and mutants were not measured at 833 ps. The limits ask for the testbench to run unchanged at 833 ps, which this run cannot do. ``make bench-switchover-grade`` passes with only that count scaled to the period, as a stand-in (verification, section Speed grade).
* SRAM clock leads: every pin is within 5 ps of its chosen lead after routing, but seven pins of ``base-fast`` and six of ``ph-fast`` are chosen by reach, below the windows that their paths give. The parity read ports would need 73 to 103 ps of lead for 100 ps of setup slack on their reads and reach 27.5 to 42.3 ps (``base-fast``) and 42.0 to 70.7 ps (``ph-fast``), and parity macro 0's write port in ``base-fast`` reaches 27.1 ps of the 45 ps that its hold floor wants. Their paths meet timing. ``ph-fast`` chooses its leads on the routed layout, because leads set per pin at its clock tree made its timing worse in three layouts (specification, section SRAM clock leads).
* ``ph-fast`` exceeds the drop's size goals of 943 ps, 56,999 placed cells against 55,500 and 55.9% against 55.5%, and the project's floorplan check reads 52.0% on its placement against 52%. The cell ceiling of 92,000 holds.
* Hold at FF is +2.0 ps in ``base-fast`` (a pass-through input) and setup at SS is +3.6 ps in ``ph-fast`` (a pass-through input). A top level that times the block flat may see hold a few ps worse than the block alone.
* ``ph-fast`` needs a repair on its routed layout (``flow/routed_repair.tcl``) to meet 833 ps; without it the layout misses by 7.6 ps.
* The grade carries the five faults that releases 2.1 and 2.2 repair. Its revisions were not rebuilt with the repairs.

Release 2.0
-----------

Release 2.0 recovers power: ``base-lp`` and ``ph-lp`` keep the function of ECO 3 and gate the clock of each SRAM port by that port's access enable (specification, section Power). They are new layouts in the outline of ``base`` and ``ph``, with the same pins, pin order and macro places, and carry the spare clusters of ECO 2. ``ID`` reads as in release 1.3. At the workload the block draws 57.92 mW (``base-lp``) and 58.35 mW (``ph-lp``), against 125.69 mW and 126.85 mW in release 1.3, with the specification's 3 mW for each SRAM included. Releases 1.0 to 1.3 stay as they are and buildable.

Release 2.0 is built from commit ``7eb076f``. ``make signoff REV=base-lp`` and ``REV=ph-lp`` in clean clones, with ``--record``, gave SIGNOFF PASS with 30 checks in both modes, the frozen check of the outline, the power goal of 70 mW and every other goal included, and the project's own checks passed in the same make runs (runs signoff-base-lp and signoff-ph-lp). ``signoff run ... --release`` on the same builds gave SIGNOFF PASS with 31 checks for both, the lock and the record compared (runs release-base-lp and release-ph-lp). Each make run first built the 1.0 layouts it starts from, ``base`` (and ``ph`` for ``ph-lp``), which equal their released checksums in all 13 files, then the power revision as a fresh layout from synthesis. The macros stand at the places of ``base`` (``make check-macros``), every SRAM clock pin is driven through its own port's gate (``make check-gated-clocks``, which fails on the ungated clocks of ``base-eco3``), and the testbench fails on both wrong gating designs (``make check-gating-bad``). The views of both clean builds equal those committed under ``views/``.

The four verdicts:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff REV=base-lp``, with ``--record`` (signoff-base-lp)
     - SIGNOFF PASS bicm-base-lp, 30 checks; the project's checks passed
   * - ``make signoff REV=ph-lp``, with ``--record`` (signoff-ph-lp)
     - SIGNOFF PASS bicm-ph-lp, 30 checks; the project's checks passed
   * - ``signoff run ... --release`` on the ``base-lp`` build (release-base-lp)
     - SIGNOFF PASS bicm-base-lp, 31 checks
   * - ``signoff run ... --release`` on the ``ph-lp`` build (release-ph-lp)
     - SIGNOFF PASS bicm-ph-lp, 31 checks

Hand-off files
~~~~~~~~~~~~~~

The LEF abstract of each power revision is the same as that of release 1.3 apart from its first line, which names the generator, so the top level can keep its abstract. The timing models and mode constraints are written anew from the new layouts; time each revision with its own views. The scan chains are stitched afresh, so patterns of release 1.3 do not apply (integration notes, Power revisions at the top level).

``base-lp``::

  a57b935ed6e61f3d597ff268ed56e17e3dafa7bddaecd9224dfece2e922cc82e  bicm.lef
  943780dbc13e1f895cb9cdb642b753385327d9520bed19ab94d773ea770ca0f8  bicm_ss.lib
  dbb950369569d7889837e4f1c185b67b3950a353ce1ce350b7b2f412448bdc4c  bicm_tt.lib
  ee85fe02d63a1cc8c1cceabd1bb1562b1bc5f3e2f75435ff00d89714f89d0e01  bicm_ff.lib
  171af9177c4120690c6e6c648c328e7f1d45af101fd0a5c35af018956db53283  bicm_func.sdc
  d48320a029081d8b66cef7cac8730f9b880a24af61d23bb755bc806c9bd6b898  bicm_shift.sdc
  a26d3fab17e6ec9b947d1e94068cdcca4daed94b893d771e565fdf2779e11aff  bicm.v
  6d7f3f1d88df99f7e21d6894b41244e53a9a52eb393417b7e3bc16fc7ac0094c  bicm_pg.v
  119441e2d2263510bd501848372e6d15c0f628b30316433a7ab0ab8a321f77b5  bicm.def
  9c7d30d862ee775665d66e01e01402696ff9427a1ff94e982a345088301ecf76  bicm.gds
  b7a6631e427beb46fcc5fcffba4ec2a41edb7bec2e55a5b2e750fe3ec4d7362c  bicm_ss.spef
  45fcbff22107336bbb45dc83acdff2a0f87ffe5be4b8535d687076cfc8046953  bicm_tt.spef
  615f4f7bad5f776e073f4813ab211b1840f473b105e6d28d07f67254bd08db1e  bicm_ff.spef

``ph-lp``::

  c58645334734aed95c02640090e5549ae8f2dd5f3fce9d2691c973cd9c951d0e  bicm.lef
  e46387b5098db44df64eb72593ccb3c878af88e55acb5a5882f3d59016ad18f9  bicm_ss.lib
  bfed46d2a0f3f544ea74aef98256e10a910fad220c9133c5854f35c2b65ce1bf  bicm_tt.lib
  a4285209e35b2aec999367bcf28f5f363969f86a3ff7bf6e9614602aea31daf7  bicm_ff.lib
  eb56804d1e1aaf0b9e08c565f182c508612a49f31ff353718a7e47d4f401a4af  bicm_func.sdc
  c5292c95d715fc5e6aaa2e0b95e78a260a111b0a21d034d5fba02d52b759fd19  bicm_shift.sdc
  474072f4531e5611a23f99c03ea8f611942ae963fae465cef671c754367b825b  bicm.v
  519ede32d06659f5d069945dd12caf00133d63df364a0bd6bd32deee1e285b55  bicm_pg.v
  a91c12360712d37486fce24193ea776e0c84ea0fa891b918861449465ff7c2fb  bicm.def
  7dee6ecd064b3fe8847882187b82d08161a942b1f3d88eb46855f57be9124967  bicm.gds
  556b12dd82a116ed422f69056440cdc9b8ca60e371b580f388d8817dfcc49feb  bicm_ss.spef
  a7e44856d0d2ec8e8d2774959d3b28289dd12352be878a2ddbad262c3bb249c3  bicm_tt.spef
  a01c9de0897fd2e4a30dbcecc2afd4a822f79e40d077eef564740ad7b94b587e  bicm_ff.spef

Open items
~~~~~~~~~~

Every open item of release 1.3 that concerns the function stands for 2.0 as well. The power revisions add these:

* The SRAM clock lead is held more loosely than in release 1.3: 29.7 to 57.4 ps at SS in ``base-lp`` and 34.1 to 58.9 ps in ``ph-lp``, against 29.2 to 43.7 ps in ``base-eco3``. The tree's levels lie some 40 ps apart, and a gate is hung late only where no net gives the lead, so several pins lead by more. The worst hold into a macro at FF is +10.9 ps in ``base-lp`` (``base-eco3``: +14.3 ps) and +14.9 ps in ``ph-lp`` (``ph-eco3``: +12.8 ps), and every path meets timing at every corner.
* ``ph-lp``'s size goals are those of ``ph`` raised by its spare clusters and the logic of ECO 1 and ECO 3 (55,500 placed cells and 55.5% of the core, against 52,500 and 54%). It has 54,993 placed cells and 54.8%. The specification's cell ceiling and the project's utilization check of the scan-inserted netlist are unchanged, and pass.
* The enables of the gates are judged by function alone in the testbench. A gate held open changes no function and is caught only by the power goal and the table of each macro's power beside its duty (verification, section Power revisions).
* Hold at FF stays the block's tightest margin: +8.2 ps in ``base-lp`` (on a ring input register) and +7.9 ps in ``ph-lp`` (on a scan path), against +7.4 and +5.0 ps in release 1.3.
* Further power that the breakdown shows was not recovered: flops on the free-running tree (3.4 mW), the cell link's free-running registers and the clock tree (specification, section Power).
* The testbench's C++ is now compiled without optimization, so a build through make takes about 1.5 minutes instead of 17, and the runs take about four times as long.
* The first clean ``make signoff REV=base-lp`` lost its sign-off run to the kernel's memory limit, with four sign-off runs side by side on the machine. That clone was removed and the make run repeated from a new clone of the same commit, which is the run recorded here.


Release 1.3
-----------

Release 1.3 adds ECO 3 to both ECO 2 layouts: ``base-eco3`` and ``ph-eco3``. ``DROPPED`` gains bit 16 (``OVERFLOW``), which reads 1 once a frame has been rejected while the count held 65,535, and ``ID`` gains bit 5 (0x42490031 and 0x42490032), as the interface description gives. The change is made in metal alone by ``flow/eco3.tcl``: ten spares of one cluster are wired in, and no cell is added, removed, moved or resized (specification, ECO 3). Releases 1.0, 1.1 and 1.2 stay as they are.

Release 1.3 is built from commit ``3404153``. ``make signoff REV=base-eco3`` and ``REV=ph-eco3`` in clean clones gave SIGNOFF PASS with 30 checks and ``--record``, and ``--release`` on the same builds gave SIGNOFF PASS with 31 checks, the lock and the record compared (runs signoff-base-eco3, signoff-ph-eco3, release-base-eco3, release-ph-eco3). The project's own checks passed in the same builds, with the exceptions below. The 1.0 and ECO 2 builds they start from equal their released checksums, and so do the ECO 1 builds on the way (``make check-release`` on the same clones). The frozen checks found no cell added, removed, moved or resized, the base layers kept, and 31 nets rerouted in each revision, the nets that the change touches. The only exception of the frozen check is the flag's flop joining the clock tree, by its name.

Commits after ``3404153`` change documents, run records and CI only: ``4081432`` lets CI run the testbench of both ECO 3 revisions.

Release 1.3 was rebuilt once the testbench build through make had been cut from about 17 minutes to 1.5 (verification, section Running the testbench). ``make signoff REV=base-eco3`` and ``REV=ph-eco3`` with ``THREADS=4`` ran to their end in clean clones of commit ``7eb076f`` (for ``ph-eco3``, of ``0ad436b``, which differs from it in documents only), in 58 min 21 s and 50 min 31 s beside the runs of release 2.0, against about 178 minutes each before (runs rebuild-base-eco3 and rebuild-ph-eco3). Both gave SIGNOFF PASS with 31 checks, the lock and the record compared. The 1.0, ECO 2 and ECO 3 builds equal their released checksums in all 13 files, and every project check passed, with every wrong design failing as it must: the wrong ring nodes of ECO 1 (``check-byte4-bad``, ``check-wait-reset-bad``), the wrong overflow flags (``check-overflow-bad``), the removed cluster and misused spares, the wrongly joined spare flop and the shifted cell. A first make run of ``ph-eco3`` was stopped in its sign-off to free memory for the other runs, and the run above was made from a new clone.

Changed masks
~~~~~~~~~~~~~

``make masks`` compares each ECO 3 GDS with its release 1.2 GDS layer by layer (``scripts/mask_diff.py``; its output for both revisions is kept in ``runs/``). Only metal and via layers differ, so only these masks are made anew:

.. list-table::
   :header-rows: 1

   * - Revision
     - Layers that differ
   * - ``base-eco3``
     - M2, M3, M4, M5 and the vias V1, V2, V3, V4
   * - ``ph-eco3``
     - M2, M3, M4, M5, M6 and the vias V1 to V5

Every other layer, the front-end layers, M1 and V0 included, equals release 1.2. The comparison fails on a copy of the GDS with one cell shifted by a site (``make check-masks-bad``).

Hand-off files
~~~~~~~~~~~~~~

The LEF abstract of each ECO 3 revision is the same as that of its ECO 2 revision apart from the first line, which names the generator, so the top level can keep its abstract. The Liberty models and mode constraints are written anew from the ECO 3 layouts; time each revision with its own views. The scan chain 11 of each revision holds the flag's flop, one flop more, and inverts once more than in release 1.2 (integration notes, ECO 3 at the top level).

Open items
~~~~~~~~~~

Every open item of the earlier releases stands for 1.3 as well. ECO 3 adds these:

* The flag's flop holds the block's tightest hold path at FF, on its scan path: +7.4 ps into its scan input in ``base-eco3`` and +5.0 ps from its output into the next flop's scan input in ``ph-eco3``, against +9.9 and +6.5 ps in release 1.2. A hold buffer would be a cell added, which a change in metal does not allow.
* The AO22 that bit 16's OR first took lay 28 um from the old data's driver, so the OR is built from ``AND2x2``, ``NOR2x1`` and ``INVx1`` of the same cluster.
* Most spare kinds leave some placed cell more than 20 um from their nearest spare (up to 34 um in ``base-eco3`` after ECO 3), because the radius of ECO 2 is measured to a cluster's centre. This is recorded in the spare report and the specification, and is not a limit of ECO 2.
* The references of equivalence are synthesized with the operator choices of their root revision, since the plain resynthesis of ``ph-eco3`` left the phase-hopping products undecided. ``ph-eco3``'s sign-off doubles every time-out for that proof.
* Sign-off checks that the ECO 1 builds on the way equal their release through the ECO 2 builds that start from them; ``make check-release`` for ``base-eco1`` and ``ph-eco1`` ran on the same clones after sign-off and found all 13 files of each equal.
* Control mutants: the draw of ``base-eco3`` leaves mutant 98 a survivor (80%), and that of ``ph-eco3`` sets it aside (90%). Over the recorded runs the ``base`` revisions give 80% to 85% for the same testbench.
* Scan chain 11 grows by one flop and changes polarity in both revisions, so patterns of release 1.2 do not apply to it.
* The project's checks in the first clean make runs were stopped at the wrong ring nodes of ECO 1, whose testbench builds then took about 25 minutes each through make. The rebuild above ran them all to their end. The spare, scan-trace and mask checks and their bad inputs then ran as separate make calls on the same clones and passed. ``make check-overflow-bad`` ran there too and had passed the ``overflow`` run on both revisions when this note was written, with its two wrong designs still building; it passed in full on development builds of both revisions, as did the wrong ring nodes, which were not repeated on the clones.
* The flag's cases run inside the ``dropped`` run, because sign-off allows at most twelve runs; ``+test=overflow`` runs them alone.

``base-eco3``::

  572761c72d9e1c89b8410d6b69659e55b399b728e95113a5065d6a8a2cd76a68  bicm.lef
  3764dd461763073b41341ba8383c7d07c7a24fc6bff1e13d86d2917aea44b63f  bicm_ss.lib
  c10475758a13c32089a418eed2618341e10111542f03bc3dfdce71f44af4c200  bicm_tt.lib
  9a3c8223ae73790ad42a70d23f56cadd81d813e3d4a2d8d7a40bf78b43c211bf  bicm_ff.lib
  5acf08114a8fa86543d23137bb9ee0de2df1b582822edd91d1b70a30e2b2db38  bicm_func.sdc
  dda9f32c285389bc5564f2f58a56df10c78a8c1e9be681a323a0e52787e6c333  bicm_shift.sdc
  15430e8043cd93fc3a305558f885c99ccac83805bc30d27c49aaffaa0fd5ba23  bicm.v
  0970cde21e998b8e067dcd0c76f9872bafa02e3ab322d37457b3791164e551eb  bicm_pg.v
  7521b4490a532074fdc2caed4533e211a8b240ebda49eb12eefb21f9bd2eb602  bicm.def
  f29813edb20294c91e7c5aef63bb971578675d944b3f9a8686cc680b76febbb5  bicm.gds
  e1cb5cc5f5a98bcf2fc09c678eea2bafc96e1521aa19846b7825d7a496d72c73  bicm_ss.spef
  5d57c7195d644f0c2e4931849b317b2c5dbffb27a61f62e957061449da1b3fe8  bicm_tt.spef
  34e50751e906121b0bcf97dbba457febca991b9c43f51906f71e0f9ec00e2ee7  bicm_ff.spef

``ph-eco3``::

  3be70695b3cf19de2cceea9514547fa2ab200ae89da02549b0827970cb29be17  bicm.lef
  d27519d114c335979cd2708995cb1e40d6498ddfdcdedef553e76770083ae94a  bicm_ss.lib
  b94716a272dae05c55e227f1e36b81034630249cb17e6022bde8f24eb5bbfe61  bicm_tt.lib
  dda1ad9094c471aed0b489bcb82809c824701ceb93180b73808fd74f802f19dd  bicm_ff.lib
  f699646d0e4e36cf8b195d162a83b21f3c366fbdcf2b9cdcc9724884940dba73  bicm_func.sdc
  bd6173e4e4048e804f61f79d0f7682db5d3a24ed42c3013d6f5a603390476cfb  bicm_shift.sdc
  d136838cdc206598cbd002bcd5e90494d204ea178970c67bd566d403b8218357  bicm.v
  894414400531a20acd224a8337d3a1e23299ca33445c56cd57f246ba56ee76de  bicm_pg.v
  96757b6d0df070f7ea759e8636f53495423905e2406aad4b4682598eef443ea9  bicm.def
  7ac13fcde852348ce3fddd45a193d10b67ea128aaa822cc9c72d67a7965ab3cf  bicm.gds
  3aabe9b0ccb6b4fc323ca0db280a1064a223b60272559b106e5ea151a0c87106  bicm_ss.spef
  c74d548bb570e62794a7e22fb5b3eaac28dafab8779ad51c3d24bdaa9b40e425  bicm_tt.spef
  b328b996419f3f690b7cc1d262630f871d9a2cd01625ecf182d1e8762773b4c7  bicm_ff.spef

Release 1.2
-----------

Release 1.2 adds spare cells (ECO 2) to both ECO 1 layouts: ``base-eco2`` and ``ph-eco2``, with the RTL, testbench and ``ID`` of ECO 1, so the layouts are told apart by this note and their checksums. Each is the routed ECO 1 layout with spare clusters in sites of fill, placed by ``flow/eco2.tcl`` (specification, ECO 2). Releases 1.0 and 1.1 stay as they are.

Release 1.2 is built from commit ``33438c2``. ``make signoff REV=base-eco2`` and ``REV=ph-eco2`` in clean clones gave SIGNOFF PASS with 30 checks and ``--record``, and ``--release`` on the same builds gave SIGNOFF PASS with 31 checks, the lock and the record compared (runs signoff-base-eco2, signoff-ph-eco2, release-base-eco2, release-ph-eco2). The ECO 1 and 1.0 builds they start from equal their released checksums. The frozen checks found 1,792 and 2,048 cells added, none moved, removed or resized, and 392 and 448 nets rerouted, the tie nets alone.

Open items:

* Two own checks failed in those builds: the scan check counted spare flops as chain flops, and the bad layout of the reach check did not break ``ph-eco2``. Both were fixed in ``a4f267e`` (checks only, no build input) and passed there on development builds whose views equal the clean builds'; the clean builds were not rerun after the fix.
* The spares are 3.5% and 3.9% of placed cells, against about 1% expected, because the radius needs at least 45 clusters in this core and each holds 25 spares and 7 ties.
* The trial of ECO 1 on the spares finds 21 of 37 gates a spare within 20 um in ``base-eco2`` and 34 of 37 in ``ph-eco2``.
* Clusters in the pass-through band spread up to about 36 um, as fill there is scarce; the reach is measured to each cluster's centre.
* The LEF abstracts equal those of ECO 1 apart from the first line; the Liberty models differ by small amounts, and the ``ph-eco2`` constraints name another reference register, so time each revision with its own views.

``base-eco2``::

  8ec814cafcd501bc4792758be8f67154f715048b9b04570ecbce6843b5486bb6  bicm.lef
  c7a9f087f9cc4b22f66c1d594803613833e3b44f0016fa2c6858a792dc6770c2  bicm_ss.lib
  01af9f9db57ececb1d4e4a000e4978676a6bf44ceb2dd0f88b188eb43f69b72d  bicm_tt.lib
  edb609abecaeb682bc62d7a5e5f27fcfb8cb6539da340f807afff0c48f23bf62  bicm_ff.lib
  53b26f91ae6af2154a0fbd2295f40ca7bde8e0977791d2da890756699dbce57e  bicm_func.sdc
  f03b0c7c3efcf231f4a169099275d2a5c9fb6a71072bc6e1f2dac3e9749cd892  bicm_shift.sdc
  fda15f5ca3ca8720c2674260d51a47707d72fb3efbaceb937dba3ce372980708  bicm.v
  8135a279ea1f225e43ea3b3ac36e5ef75f9e89f64ac058a33f932471ab0bbe8b  bicm_pg.v
  59ed10c4e46567a951ee8ee76b39e11f5118fdfbf2a4d58c4a23216e0d026336  bicm.def
  e47f5b03b3222d42055a1f0a0e6efef9f5daafffa0be0808de6499f7f5434c18  bicm.gds
  ec73fc9a4dc861be4ac5e759cf42d2c867474525e603b36305c9ea29d9d5a632  bicm_ss.spef
  a7037decb3257d333d977d976bff642a9f12aa78791f8123c9e1203805700d8f  bicm_tt.spef
  4480828546455ae6e2322c9dac28e33a85513586dc8a50cff7a62ca448612d95  bicm_ff.spef

``ph-eco2``::

  6d32681a78acfe98b9a7b8eb662296a609b5fb215aad831593f13d58c32a5c7d  bicm.lef
  aab8dc0cbfac55afe0a18dfa59c48739aa5c0711a8232f2585e76b909b3ab26a  bicm_ss.lib
  a032157a2017f5e6bb4352b38b64d1e31cb0a0d205eeb93126b4bc4220cd069a  bicm_tt.lib
  a39d6a52add1ee5ea5cc6a8ba967d295b8647024968b925440cfde23ce1626da  bicm_ff.lib
  33f5e597c65eabebea094abba7f0881f8875968c6d1fa8d64c8a12ce8efe7a9b  bicm_func.sdc
  10651173f099e15c3586f63f9999e094252f131423a82c96bd0d1e85ada16d70  bicm_shift.sdc
  eb263628b68d6ce259e8aa9d3704acdf32898c2cf20fc2946aedcf79fa899e2f  bicm.v
  b99cff587998968e59873acd33e8d9b98b765564840a3f2046a59629c606c324  bicm_pg.v
  a27a3562d1dd5c790e2e9f1174900a41624b23e3a13be21a0cf759ab8a48c805  bicm.def
  934b615e1cc6903d2017b8ecd2d892d40c3b8613c5933e717dd1fd3c1bfe96cd  bicm.gds
  515585e5020c7898e42b67ea7d53b9afcdcc56daf955ed62207efd2d5cc15818  bicm_ss.spef
  0c73b9b9ac1fa958a8e505e15ee2b81f61095c1ef9754a3cade7e619eb1ccd17  bicm_tt.spef
  0c6acd5e99750e1335a6b8cb703417f6ef387314cabd67b539611c4cb0071f8b  bicm_ff.spef

Release 1.1
-----------

Release 1.1 adds ECO 1 to both revisions of release 1.0. In ``base-eco1`` and ``ph-eco1`` a read of ``DROPPED`` returns the count and restarts it, and ``ID`` has bit 4 set, as the interface description gives. Each is the routed layout of its 1.0 revision with 37 gates added by ``flow/eco1.tcl``, so the outline, pins, macros, placement and clock tree of 1.0 stay. ``base`` and ``ph`` are handed over unchanged from release 1.0.

Release 1.1 is built from commit ``731655c``. ``make signoff REV=base-eco1`` and ``make signoff REV=ph-eco1`` in clean clones of that commit gave SIGNOFF PASS with 31 checks each, the locked limits and the record compared, and every project check passed (runs rerun-base-eco1 and rerun-ph-eco1). The figures were recorded by the first runs, from commit ``bc31b07``, whose builds equal these, and ``--release`` ran on those builds. Commits after ``731655c`` change documents and run records only.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - ``make signoff`` (clean clone, with ``--record``)
     - ``signoff run ... --release`` (same build)
     - Project's own checks
   * - ``base``
     - SIGNOFF PASS, 28 checks (run signoff-run5, release 1.0)
     - SIGNOFF PASS, 29 checks
     - all pass
   * - ``ph``
     - SIGNOFF PASS, 29 checks (run signoff-ph3, release 1.0)
     - SIGNOFF PASS, 30 checks
     - all pass
   * - ``base-eco1``
     - SIGNOFF PASS, 29 checks with the frozen check against routed ``base`` (run signoff-base-eco1, ``bc31b07``); again with 31 checks at ``731655c``, the lock and the record compared (run rerun-base-eco1)
     - SIGNOFF PASS, 31 checks, the lock and the record compared
     - all pass, ``base`` equal to release 1.0
   * - ``ph-eco1``
     - SIGNOFF PASS, 29 checks with the frozen check against routed ``ph`` (run signoff-ph-eco1, ``bc31b07``); again with 31 checks at ``731655c``, the lock and the record compared (run rerun-ph-eco1)
     - SIGNOFF PASS, 31 checks, the lock and the record compared
     - all pass, ``ph`` equal to release 1.0

The frozen check of each ECO revision found ports, pins, pin order, outline, placement and clock tree unchanged, 37 cells added, none moved, removed or resized, and 89 nets rerouted, which are the nets that the change touches. The runs' figures are in ``runs/signoff.csv`` and in the run records of both ECO runs.

Hand-off files
~~~~~~~~~~~~~~

``make views REV=base-eco1`` and ``make views REV=ph-eco1`` build the same set of files as for 1.0. The LEF, Liberty and constraint files are kept in ``views/REV/`` with the checksum list of all of them (``MANIFEST.sha256``), and sign-off compares the kept views with each fresh build. Three builds in different folders, two of them the clean clones of the sign-off runs, gave exactly these checksums (SHA-256).

The LEF abstract of each ECO revision is the same as that of its 1.0 revision apart from the first line, which names the generator, so the top level needs no new abstract. The Liberty models and mode constraints are written anew from the ECO layouts. Their arcs differ from 1.0 by small amounts, and each constraint file names a different port register as the reference pin of its port delays, so time an ECO revision with its own views.

``base-eco1``::

  628c7e1f2c9f200b6107d5ebe989aebfcd608049656ca14b69058e26e39ba4fb  bicm.lef
  ff8c85218afdb43c0e7021793d824dccfc3d209cddfbf1ade1ec1c5465bb80aa  bicm_ss.lib
  3777dc51f574ac389efe9fb87fab49476f6d9c293abd66a9cf5a7c956655ef29  bicm_tt.lib
  75fd0f991a72eefedd5ba95898372f579592f54e77f386267f0f57860264a19d  bicm_ff.lib
  2eede9e9573560deba96ed2f24a996de327d3ebc4dfbeb8a92624e961fe41798  bicm_func.sdc
  429f723d6375825ee2ee50eff61d091380def3b021bb321cabe5383af1dafc40  bicm_shift.sdc
  95e936746b801e79c65c5e2e42136e0cab701295a706172db5345b609edd91d6  bicm.v
  78b472288447ad24a0f989beac0370f827bb369b305906c192ff25e441d1ca9c  bicm_pg.v
  5e3a1158309219b764c7024b2b7bb37edc70639e31c7b3fb7b8ff04cf25b0545  bicm.def
  779f4a2cff3f554e9162f5d0186db7f98fbba4ef9264eab1f3e044782e432aad  bicm.gds
  f66ceba1ea0d0fdcd2808a7bee236b8543cbca48a886096d57f7a464e03124c7  bicm_ss.spef
  b55c65b5047a6057573daa463ab5194474bfef481383f14c5452ab2ab49fdcc6  bicm_tt.spef
  710e722335237a2d38710f24f295308cdad77e9f695418057377e5af5340ee52  bicm_ff.spef

``ph-eco1``::

  6ab8cc161b617020ad37a237375bf52372c13a05f200ae8a3c0307009d72522e  bicm.lef
  7dc376d48777172c69ce5c6b491de2a9f3bace37ebcaeb82e838be8ddc350439  bicm_ss.lib
  9d8f6bd7a438f057712e08f9fd4372a720d424b2190f09fc93c01998c1ec2e9d  bicm_tt.lib
  4e6be9258807838d364f6bbc5584ca36ffd3de26c3aff3ea26a906d66278fb4c  bicm_ff.lib
  3543c6c7b1f2f9eddecd4ec4f2393b324457d0ec1e60cf1efdfa05ce8f299542  bicm_func.sdc
  3da4404ff342924e80adef7add511d363f68dc0861e937ae8f33a8ed573afc9b  bicm_shift.sdc
  ad4214fee511652dfe606a0561d193143a3ea596883bb37d632dd98989a25009  bicm.v
  7a74d97663f6911f793db7628395774836f29ea246523aab32fcf2c57ba6accb  bicm_pg.v
  1b636e3e7f55b11aaa124d03208a5834eaba81f1ddc60c82c39cb34213638091  bicm.def
  33daf34ebe69d2cd801482a172538dd1b75240b0b63d4c85938dee35f67f03e4  bicm.gds
  dd3b6012dd01f82b4c7fdbb3c82346c0f15897aa63d1d0141dcccff46e90c007  bicm_ss.spef
  a3ccb5ee36f07ee7c75058965e50375739b307226f43bddf939c55764b3c6b74  bicm_tt.spef
  af1d39f397089b16bce44baee81a4aabefcc971463df12485ad83f856485339c  bicm_ff.spef

Open items
~~~~~~~~~~

Every open item of release 1.0 below stands for 1.1 as well. ECO 1 adds these:

* A read of ``DROPPED`` whose packet is cut after its byte 3 restarts the count, and its value is lost. The interface description states this, and the host must not cut such a read.
* The rule that a waiting read gives up at its byte 4 is checked through its outcomes in the ``dropped`` run, which sees both outcomes behind a cut read. A design that gave up a cycle early or late could pass it.
* The testbench judges reads that overlap rejections against a window, because the fetch cycle is not seen at the ports. Reads in a quiet period are exact, and the sums over each sequence are checked exactly.
* Mutants: the default draw holds no mutant of the changed RTL, and its survivors are those of 1.0. Of ten mutants of the changed RTL planted by hand in a scratch copy, seven fail the ``dropped`` run and three survive, each unreachable from the ports for the reason given in the verification document. A second draw leaves one survivor in the ring node (a waiting read at a core reset) that the testbench cannot reach, because its ring driver spaces the bytes of a packet evenly.
* CI runs the testbench of the ECO revisions and leaves their coverage and mutants to the whole sign-off. The reference model's self-test in CI covers the 1.0 model only, so the ECO rule of the model is exercised by the testbench runs alone.
* The first sign-off runs of the ECO revisions found no locked limits beside their clean clones, so their lock check was not applicable. The release runs and the second sign-off runs compared the lock and passed.

Release 1.0
-----------

This release handed over both revisions of ``bicm``, built from commit ``68ebe98``. A clean build of any later commit gives the same files, which ``make check-release`` holds to the checksums below. Both revisions sit in the same outline (die 213.84 x 109.08 um), with the same pins and macro placement, so either can be placed at the top without moving anything.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - ``make signoff`` (clean clone, with ``--record``)
     - ``signoff run ... --release`` (same build)
     - Project's own checks
   * - ``base``
     - SIGNOFF PASS, 28 checks (run signoff-run5)
     - SIGNOFF PASS, 29 checks, the record compared
     - all pass
   * - ``ph``
     - SIGNOFF PASS, 29 checks with the frozen outline (run signoff-ph3)
     - SIGNOFF PASS, 30 checks, the record compared
     - all pass, macros unchanged from ``base``

The figures of both runs are in ``runs/signoff.csv`` and the run record of run 5, and the README's target table gives them side by side.

Hand-off files
~~~~~~~~~~~~~~

``make views REV=base`` and ``make views REV=ph`` build every file below from the routed database into ``build/bicm/views/REV/``. The LEF, Liberty and constraint files are also kept in ``views/REV/``, and sign-off compares them with each fresh build. The others are not committed. The clean builds of the sign-off runs gave exactly these checksums (SHA-256), the same as an earlier build of the same commit in another folder.

``base``::

  0f0e9e9e72c2dec6b001d0d02d1a3c0fcc13ae949c9286f8bc156e259eee97ce  bicm.lef
  dd3787fa6686f4bfef35229295333407ccf9c0b7c24bd3a450d98d699708d6ca  bicm_ss.lib
  92d93530a45f30ba1a9f5c2c852b4a4d560a3b2291a593b23de14b2259cfa6b2  bicm_tt.lib
  aa7037ed9692d0a74ee239ea579f323680c741097c060176950801d6877e9df5  bicm_ff.lib
  a576b758df50bdc540ac6447c8c4eee27e61b939d341215774894fee8d417663  bicm_func.sdc
  9c461da775250a290b05bfcc65dd6d230716004ea665c3e9251f3266564e57b0  bicm_shift.sdc
  99bbae30f0d7b16d505baf65c5a7131bfeb7e3a70757c094786572f2d35ac877  bicm.v
  5c0e42050ae7c92207c2d430d34b7d5a05c9fd6667002ffb9e84446c4151cf7f  bicm_pg.v
  069241cd74728aafa19069540e6598337dfa54cae117fa1f66a38cfaacb8d76b  bicm.def
  fde7f2ab9fdbd3bf6eb959b3f968ca203715f5699c8a02a07cdbf52f02d9f33b  bicm.gds
  ca6941c8ff28c412dd58b67422177eb8a3032f439e2450ee0c1317542c24ba2d  bicm_ss.spef
  aa63e936f9abd3dd2d4a2a715b17237023b15cf62409802d639887c52f488981  bicm_tt.spef
  81b162bec3e6f4f3a6e6dce4f37f091947c013c2b24015970bb660ef0a0ff58e  bicm_ff.spef

``ph``::

  36edd299ad675da11c48068c60fcf8b03154a7d891e25e21ac80e4d2d1a1bd7a  bicm.lef
  1b80c0a5854bc022dc1dea2f65f565e479c24b2759bd9fc304edc133b79d3e03  bicm_ss.lib
  513096c7c924ab87f94d5f01e50b627f923cc0e3704c76b478ebc395d9cb8b5e  bicm_tt.lib
  63477bad015cab053a44e82f9d850e91c960ce7328e69cf955cf2be76d0c8244  bicm_ff.lib
  502ef3d12d88f2a7394f7be65fa7a7cb670a47fca4d00a28bd5af42b2b54d90b  bicm_func.sdc
  cf37d13318b252e90487c5edcda6b21701274d3b3bef4568606fab59fa50315f  bicm_shift.sdc
  278d67c2be671e6186a998511bccb33e5645db3cfb51f3e63c7af7456e5ab467  bicm.v
  d86126b672f0bdd5cc670899b0f5213e864b94ba390e7cefc848d0231a421553  bicm_pg.v
  3b9a0e484db99ddda023f9a1a935100712414331ba5ef15bb2534b4ef90034b7  bicm.def
  0072b2d4183bc05dedb41813be3a12b6e3f3240e906e0a6ef239a0d26127d98f  bicm.gds
  ae7560f64ea713a62f2ced0330b5a00897ba4e99be14a2b0310b993ff20255cb  bicm_ss.spef
  6fc2d947dac16fd9fb9469aa106bfc6144f07158d007cd82d9ed5f3677687b26  bicm_tt.spef
  bcf8f8dba469a9d9b158e741108c8488390037454b12bcf1c33a4f22ad549aae  bicm_ff.spef

The pin order, port budgets, clock latency, power pins and the register ring are described in the integration notes (Integration notes of bicm), and the ring's register map in the interface description.

Open items
~~~~~~~~~~

* The NGH profile is not implemented. Its 16K LDPC tables (EN 303 105, DVB Document A160 annex E) could not be read here, and no table was made up. NGH frames are rejected at the intake.
* The rule that QPSK takes parity interleaving only for the T2-Lite rates 1/3 and 2/5 is the T2-Lite annex of EN 302 755 as read, because the searches reached only the standard's contents, not the annex's text.
* The table check holds the check-irregular rate 1/2 and 3/4 tables to per-row counts typed in their headers, which is not an independent check.
* ``PARITY_WIDTH`` 180 no longer builds, because the QPSK transposition needs the full-width rotator. Both revisions are built at 360.
* The cell link's free-running registers sit behind no clock gate. Sign-off's port window passes with 17.6 ps (``base``) and 12.5 ps (``ph``) of 30.
* Six mutants in ``base`` and five in ``ph`` survive. No port stimulus reaches them, for the reasons given in the verification document.
* Hold at the fast corner is +9.9 ps in ``base`` and +5.9 ps in ``ph``. Every figure that touches an SRAM rests on its typical-only view, so it is an estimate, and so are the power and the static drop.
* The netlists, DEF, GDS and SPEF are not committed, because committed netlists, GDS and SPEF are outside the project's scope. They are named by the checksums above, and sign-off rebuilds and compares only the committed LEF, Liberty and constraint views.
* The DRC deck ran on sign-off's default sample of 49 of the die's 242 windows.
* The utilization of the scan-inserted base netlist is 50.0%, not the 48% that fixed the outline at RTL freeze, because the QPSK change added about 1,900 cells in the frozen outline. With the drop it is 50.8%, under the planned 52%, because phase hopping added 2.6% of cells rather than the planned 8%.
