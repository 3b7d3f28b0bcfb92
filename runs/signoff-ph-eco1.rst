Sign-off run ph-eco1: ECO 1 on the routed ph layout
===================================================

``make signoff REV=ph-eco1 THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean clone of commit ``bc31b07``. It removed the build folder, built the routed ``ph`` layout from synthesis, ran the ECO stage (``flow/eco1.tcl``) on its database, wrote the views, resynthesised the patched RTL as the reference of equivalence, and ran the whole sign-off and the project's checks. It took 47 minutes on 8 threads, beside a second such run. Sign-off gave SIGNOFF PASS with 29 checks. ``make check-release`` found the ``ph`` build equal to release 1.0 in all 13 files, and the floorplan check of ``ph`` passed.

The project's checks then stopped at the scan shift, which looked for the stitch report under the ECO revision, where the ECO writes none. The check now reads the start revision's report (commit ``47a6270``), because the ECO adds no flop, and all five checks passed on the same build. The same sign-off configuration with the goal on rerouted nets tightened from 91 to 89 (commit ``5792ef4``) ran with ``--release`` on that build, with the locked limits reachable: SIGNOFF PASS with 31 checks, the lock and the record compared.

::

  SIGNOFF PASS bicm-ph-eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
  PASS  frozen       6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  goals        9 of 9 items passed
  check-release: the ph build equals its release in all 13 files
  check-scan: all 16 chains shift
  check-xstate: no control output is unknown after reset
  vt_share: PASS, 11.0% of the cells are SLVT, limit 32%

The lock check was not applicable, because the clone had no locked limits beside it. The project's limits file is the locked one, and the release run compared it.

A second ``make signoff REV=ph-eco1 THREADS=8`` ran in a clean clone of commit ``731655c``, which holds both fixes, with the locked limits reachable beside the clone (run rerun-ph-eco1). It gave SIGNOFF PASS with 31 checks, the lock and the record compared, and ``make`` ended with every project check passed, in 40 minutes beside a second such run::

  check-release: the ph build equals its release in all 13 files
  SIGNOFF PASS bicm-ph-eco1: 31 passed; not applicable: antenna, levels, faults
  check_floorplan: all checks pass
  check-scan: all 16 chains shift
  check-xstate: no control output is unknown after reset
  port_clock: done

Its views equal the committed checksums, so three builds in different folders gave the same files.

The change
----------

The ECO stage found every object by name: the registers it reads, the count's 16 registers, their clock gate (``clockgate$_144``, reached from the count's clock pins through the clock buffers), ``cfg_rdata[4]`` and ``u_ring.request_wait``. It added 37 gates and moved 19 pins onto their outputs. Every new gate took a run of fill cells next to the mean place of the cells it joins, clear of M1 and M2 signal wiring, and the 39 fill cells of those runs were removed and 57 put back in the sites left over. No slew, capacitance or fanout limit was broken after placement, so repair changed nothing. The router rerouted the 89 nets that the change touches and no other.

::

  pins moved to new nets: 19
  u_cfg.dropped_count\[0\]$_DFFE_PP_/D _13027_ eco1_count_next_0_out
  u_cfg.dropped_count\[1\]$_DFFE_PP_/D _13028_ eco1_count_next_1_out
  u_cfg.dropped_count\[2\]$_DFFE_PP_/D _13030_ eco1_count_next_2_out
  u_cfg.dropped_count\[3\]$_DFFE_PP_/D _13032_ eco1_count_next_3_out
  u_cfg.dropped_count\[4\]$_DFFE_PP_/D _13033_ eco1_count_next_4_out
  u_cfg.dropped_count\[5\]$_DFFE_PP_/D _13035_ eco1_count_next_5_out
  u_cfg.dropped_count\[6\]$_DFFE_PP_/D _13037_ eco1_count_next_6_out
  u_cfg.dropped_count\[7\]$_DFFE_PP_/D _13039_ eco1_count_next_7_out
  u_cfg.dropped_count\[8\]$_DFFE_PP_/D _13042_ eco1_count_next_8_out
  u_cfg.dropped_count\[9\]$_DFFE_PP_/D _13045_ eco1_count_next_9_out
  u_cfg.dropped_count\[10\]$_DFFE_PP_/D _13047_ eco1_count_next_10_out
  u_cfg.dropped_count\[11\]$_DFFE_PP_/D _13050_ eco1_count_next_11_out
  u_cfg.dropped_count\[12\]$_DFFE_PP_/D _13052_ eco1_count_next_12_out
  u_cfg.dropped_count\[13\]$_DFFE_PP_/D _13055_ eco1_count_next_13_out
  u_cfg.dropped_count\[14\]$_DFFE_PP_/D _13058_ eco1_count_next_14_out
  u_cfg.dropped_count\[15\]$_DFFE_PP_/D _13060_ eco1_count_next_15_out
  clockgate$_144/ENA _11961_ eco1_count_enable_out
  u_cfg.cfg_rdata\[4\]$_DFFE_PP_/D _36951_ eco1_rdata_4_out
  u_ring.request_wait$_DFFE_PP_/D _32505_ eco1_wait_next_out

.. list-table:: The frozen check against the routed ``ph`` DEF
   :header-rows: 1

   * - Item or figure
     - Result
     - Goal
   * - ports, pins, pin order, outline, placement, clock tree
     - 0 changes each
     - unchanged
   * - cells added
     - 37
     - at most 40
   * - cells removed, resized, moved
     - 0, 0, 0
     - 0 each
   * - nets rerouted
     - 89
     - at most 89

Fill cells are not counted by the frozen check, so the fill taken out and put back shows in none of its figures.

Changed paths
-------------

``make eco-paths`` timed every path through a new gate at SS and FF, one corner to a session, after placement on the global routes and after routing on extracted wires. The tightest of the 37 gates:

.. list-table::
   :header-rows: 1

   * - Corner and stage
     - Worst setup slack
     - Worst hold slack
   * - SS, placed
     - 63.3 ps (``eco1_rdata_4``)
     - 139.6 ps (``eco1_byte4_taken``)
   * - SS, routed
     - 69.8 ps (``eco1_rdata_4``)
     - 135.8 ps (``eco1_byte4_taken``)
   * - FF, placed
     - 484.5 ps (``eco1_rdata_4``)
     - 59.0 ps (``eco1_byte4_taken``)
   * - FF, routed
     - 487.4 ps (``eco1_rdata_4``)
     - 57.2 ps (``eco1_drop``)

The setup figure of ``rdata_4`` is the slack of the read data path into ``cfg_rdata[4]``, which the new gate lengthens by one OR gate. No changed path is the design's worst, so the block's slack is that of release 1.0.

Before and after
----------------

.. list-table:: Sign-off figures, ``ph`` (run signoff-ph3) and ``ph-eco1``
   :header-rows: 1

   * - Figure
     - ``ph``
     - ``ph-eco1``
   * - Setup slack, func, SS / TT / FF
     - +19.3 / +216.7 / +265.1 ps
     - +19.3 / +215.8 / +265.7 ps
   * - Hold slack, func, SS / TT / FF
     - +19.8 / +12.8 / +5.9 ps
     - +18.3 / +12.0 / +6.6 ps
   * - Port registers around their mean clock arrival
     - 12.5 ps
     - 12.5 ps
   * - Placed cells
     - 52,356
     - 52,393
   * - Utilization, sign-off's, routed
     - 53.7%
     - 53.7%
   * - Wire length
     - 444,712 um
     - 445,142 um
   * - Power at the workload
     - 126.8 mW
     - 126.8 mW
   * - Coverage, lines / branches
     - 97.8% / 98.6%
     - 98.5% / 98.9%
   * - Mutants caught, all / control
     - 93.3% / 85%
     - 93.3% / 85%

Setup at SS, the design's worst path, is unchanged. The other slacks move by at most 1.5 ps, from the extraction of the rerouted nets and the coupling of their new neighbours. Coverage rises with the ``dropped`` run.

Earlier attempts
----------------

* The first version of the ECO built ``ID`` bit 4 as ``address 0`` OR-ed into the D input of ``cfg_rdata[4]``. Sign-off's equivalence (and its RTL check) found that register's next state different from the resynthesised netlist. Reading the RTL showed the case: a setup access that finishes in the same cycle loads ``st_rdata`` over the register value. The gate now takes the RTL's condition exactly (a register read, not a write, while no setup access finishes). That attempt passed slack, routing, LVS and DRC.
* The first instance names of the new gates equalled their output nets' names, which the netlist reader of sign-off refuses. The nets now carry an ``_out`` suffix.
* On ``ph`` the router rerouted 91 nets, two of them neighbours (a scan enable buffer's net and a local logic net) whose M2 wires ran over the fill that a new gate replaced. Holding the other nets by ``dont_touch`` during the detailed route changed nothing. The placement now keeps new gates clear of M1 and M2 signal wiring, and both revisions reroute exactly the 89 nets that the change touches.

Not checked
-----------

* Fill cells are outside the frozen check, and their exchange is seen only in the ECO report.
* The DRC deck ran on sign-off's default 49 of the die's 242 windows. The new gates lie in the middle of the core, and whether a drawn window covers them was not looked up.
* Paths into and out of the SRAMs rest on their typical views at every corner, so the power, the drop and those paths' slack are estimates.
