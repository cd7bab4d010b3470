Runs
====

Every run that decided something, in order. Slack is at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV and 30 ps setup uncertainty; hold is at the fast corner (FF) from the clock tree on.
Placement figures use ideal clocks. Area is the standard-cell area, macros excluded.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um²)
     - record
   * - trial synthesis, 16/12/9 phases
     - fd92379
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7,856 (16 phases)
     - `phases <phases.rst>`_
   * - first placement, 16 phases
     - RTL of fcdfb96, flow scripts not yet committed
     - placement
     - -190.5
     - -74,427
     - 
     - 
     - 
     - 
     - `placement <placement.rst>`_
   * - second placement, 9 phases
     - RTL of 8a54df8, flow scripts not yet committed
     - placement
     - -34.8
     - -994.7
     - +4.4
     - 
     - 
     - 
     - `placement <placement.rst>`_
   * - back end A
     - clock-tree scripts not yet committed
     - detailed route (stopped)
     - -94.9
     - 
     - -3.8
     - 0
     - 6,623 (pass 1 at 70%)
     - 
     - `backend <backend.rst>`_
   * - back end B
     - clock-tree scripts not yet committed
     - detailed route (stopped)
     - -17.8
     - -205.6
     - +1.4
     - 0
     - 11,147 (pass 2 at 70%)
     - 
     - `backend <backend.rst>`_
   * - third placement
     - ce40a1a
     - placement
     - -53.9
     - -1,023.7
     - +4.7
     - 
     - 
     - 9,531.8
     - `placement <placement.rst>`_
   * - the same, clock tree and repair
     - ce40a1a
     - clock tree
     - -71.6
     - -1,069.4
     - -23.8
     - 
     - 
     - 
     - `backend <backend.rst>`_
   * - first whole sign-off run
     - ce40a1a (RTL, placement), 1371347 (back end)
     - GDS, sign-off
     - -143.0
     - -1,676
     - -1.3
     - 0
     - 0
     - 9,906
     - `signoff <signoff.rst>`_
   * - fourth placement, frozen RTL
     - a23324b
     - placement
     - -5.0
     - -22.1
     - +4.8
     - 
     - 
     - 11,037
     - `second pass <second_pass.rst>`_
   * - ECO trial on the first routed database
     - ce40a1a (RTL), ECO script not yet committed
     - ECO repair (route not finished)
     - -93.7
     - 
     - +8.0
     - 
     - 
     - 
     - `second pass <second_pass.rst>`_
   * - second whole pass: scripted tree, route, ECO and sign-off
     - a23324b (RTL), 474c2cf (back end)
     - GDS, sign-off
     - +5.0
     - 0
     - +1.5
     - 0
     - 0
     - 11,297
     - `second pass <second_pass.rst>`_
   * - hand-off views and sign-off under signoff 1.6d, on the second pass's database
     - a23324b (RTL), 474c2cf (back end), views of ecd5322
     - views, sign-off
     - +5.0
     - 0
     - +1.5
     - 0
     - 0
     - 11,297
     - `handoff <handoff.rst>`_
   * - ECO again with the parasitics read before the constraints, views and sign-off
     - a23324b (RTL), 474c2cf (back end), a2651c6 (ECO)
     - GDS, views, sign-off
     - +5.0
     - 0
     - +7.7
     - 0
     - 0
     - 11,297
     - `handoff <handoff.rst>`_
   * - power grid probe: M7 straps over the macros, floorplan only
     - 5fb84ad (flow unchanged, three lines in a scratch copy)
     - floorplan, static drop
     - 
     - 
     - 
     - 
     - 
     - 
     - `grid probe <grid_probe.rst>`_
   * - release run: make signoff from a clean checkout
     - 86160fc
     - GDS, sign-off, own checks
     - +5.0
     - 0
     - +7.7
     - 0
     - 0
     - 11,297
     - `release <release.rst>`_
   * - finish stage with the SPEF read back, on the release run's build
     - 0c439b8
     - finish, GDS, sign-off, own checks
     - +5.0
     - 0
     - +7.7
     - 0
     - 0
     - 11,297
     - `release <release.rst>`_
   * - third pass: M7 straps over the macros, from the floorplan on
     - 0e2811b
     - GDS, sign-off, own checks
     - +2.1
     - 0
     - +8.0
     - 0
     - 0
     - 11,301
     - `macro straps <macro_straps.rst>`_
   * - planned size: synthesis at 9, 10 and 12 phases, split by unit
     - 8cdbeba (10 and 12 phases in a copy of the RTL)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 9,560.5 (9 phases)
     - `planned size <planned_size.rst>`_
   * - schedule check: bench, coverage and mutants with every macro access checked
     - ea638ec (8cdbeba before it)
     - sign-off function checks (mutants 30 of 30, 26 of 30 before)
     - 
     - 
     - 
     - 
     - 
     - 
     - `schedule check <schedule_check.rst>`_
   * - shift mode probe on the third pass's routed layout
     - fcadfb8
     - timing (extracted)
     - +617 (shift)
     - 0
     - +8.0 (shift)
     - 
     - 
     - 
     - `shift mode <shift_mode.rst>`_
   * - clock gate copies of 16 flops, on the third pass's placement
     - 834c8a3
     - global route
     - +3.8
     - 0
     - +1.7
     - 0
     - 
     - 
     - `clock gates <clock_gates.rst>`_
   * - ECO with guides on the touched nets and their neighbours
     - 6564e96 with an uncommitted probe option
     - ECO detailed route (stopped)
     - +5.3 (after repair)
     - 0
     - +8.0
     - 
     - 
     - 
     - `ECO routing <eco_incremental.rst>`_
   * - CI in a fresh clone, flow to global placement
     - 4898b45
     - global placement (and placement)
     - 
     - 
     - 
     - 
     - 
     - 
     - `CI time <ci_time.rst>`_
   * - CI in a fresh clone, flow stopped at global placement
     - 23da2e5
     - global placement
     - 
     - 
     - 
     - 
     - 
     - 
     - `CI time <ci_time.rst>`_
   * - closure run: make signoff from a clean checkout
     - 834c8a3
     - sign-off
     - +7.4
     - 0
     - +6.0
     - 0
     - 0
     - 11,392.8
     - `closure run <closure_run.rst>`_
   * - release 1.0 sign-off (--release) on the closure run's build
     - 17bc678 (build of 834c8a3)
     - sign-off, own checks, views
     - +7.4
     - 0
     - +6.0
     - 0
     - 0
     - 11,392.8
     - `release 1.0 <release_1_0.rst>`_
   * - make ci in a fresh clone with an empty HOME
     - 433df7b
     - global placement
     - 
     - 
     - 
     - 
     - 
     - 
     - `release 1.0 <release_1_0.rst>`_, `CI time <ci_time.rst>`_
   * - release 1.0 sign-off again, after the GDS stamp, GDS streamed again
     - b6c91bc (build of 834c8a3)
     - GDS, sign-off, views check
     - +7.4
     - 0
     - +6.0
     - 0
     - 0
     - 11,392.8
     - `release 1.0 <release_1_0.rst>`_
   * - .ci/run in a fresh clone with an empty HOME, idle machine
     - ef40ab8
     - global placement
     - 
     - 
     - 
     - 
     - 
     - 
     - `CI time <ci_time.rst>`_
   * - .ci/run in a fresh clone, flow at 8 threads with release 1.1's function checks, under load
     - 411cf36
     - global placement
     - 
     - 
     - 
     - 
     - 
     - 
     - `CI time <ci_time.rst>`_
   * - release 1.1 counter saturation test on RTL and netlists, ECO sign-off of design, bench
       and mutants
     - 3d3005f
     - ECO synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - `saturating counters <counter_saturation.rst>`_
   * - ECO route of 205 nets, every other net held as special wiring, release 1.0's DEF
     - 785503e
     - ECO detailed route and its check
     - 
     - 
     - 
     - 0
     - 0
     - 
     - `ECO special nets <eco_special_nets.rst>`_
   * - ECO route of two new buffers' 4 nets, held as above
     - 785503e
     - ECO detailed route and its check
     - 
     - 
     - 
     - 0
     - 0
     - 
     - `ECO special nets <eco_special_nets.rst>`_
   * - clean build of 63ca328, compared stage by stage with the closure run's build
     - 63ca328
     - detailed route, killed by the out-of-memory killer
     - 
     - 
     - 
     - 
     - 
     - 
     - `repeatable builds <repeatable_builds.rst>`_
   * - make signoff with --record over the closure run's database: release 1.0 (SIGNOFF PASS,
       27 passed) and release 1.1's ECO (SIGNOFF FAIL, routing and DRC)
     - 2562171
     - release 1.1 GDS and both sign-off runs
     - +7.4
     - 0
     - +6.0
     - 0
     - 13 rule violations, 6 DRC markers (release 1.1)
     - 11,401.9 (release 1.1)
     - `release 1.1 <release_1_1.rst>`_
   * - make eco-checks on release 1.1's database (every own check passed)
     - 0f5a543
     - own checks
     - 
     - 
     - 
     - 
     - 
     - 
     - `release 1.1 <release_1_1.rst>`_
   * - .ci/run in a fresh clone with an empty HOME, under load, with the counter tests
     - ca1c3d9
     - global placement
     - 
     - 
     - 
     - 
     - 
     - 
     - `CI time <ci_time.rst>`_
   * - third ECO route pass by hand, the 12 held nets of the violations routed again, routing
       and DRC checks only
     - 354328a
     - release 1.1 GDS, on a copy of the same database
     - 
     - 
     - 
     - 0
     - 12 rule violations
     - 
     - `release 1.1 <release_1_1.rst>`_
   * - ECO route by hand with the nets within 2 um held as fixed regular wiring, routing, DRC,
       frozen and goals checks only
     - d7d67d3
     - release 1.1 GDS, on a copy of the closure database
     - 
     - 
     - 
     - 0
     - 0 beyond the pending rows
     - 
     - `ECO special nets <eco_special_nets.rst>`_
   * - third clean build, stopped during global route
     - d7d67d3
     - clock tree repair
     - 
     - 
     - 
     - 
     - 
     - 
     - `repeatable builds <repeatable_builds.rst>`_
   * - make signoff with --record over the closure run's database, the ECO route holding the
       nets within 2 um as fixed regular wiring: release 1.0 (SIGNOFF PASS, 27 passed) and
       release 1.1 (SIGNOFF PASS, 28 passed), every own check passed
     - 79a8b93
     - release 1.1 GDS and both sign-off runs
     - +7.4
     - 0
     - +6.0
     - 0
     - 0 (both releases)
     - 11,401.9 (release 1.1)
     - `release 1.1 <release_1_1.rst>`_
   * - signoff run --release of release 1.1 on that build (SIGNOFF PASS, 30 passed)
     - 9b42df6
     - release 1.1 sign-off
     - +7.4
     - 0
     - +6.0
     - 
     - 0
     - 11,401.9
     - `release 1.1 <release_1_1.rst>`_
   * - clock tree repair stage by hand on the closure run's input: two repeats, then with
       glibc's AVX-512 or FMA and AVX2 routines masked
     - 278919a
     - clock tree repair
     - 
     - 
     - 
     - 
     - 
     - 
     - `repeatable builds <repeatable_builds.rst>`_
