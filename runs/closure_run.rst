Closure run: the whole flow and sign-off from a clean checkout
==============================================================

This run rebuilt every stage from a fresh clone of commit 834c8a3 with an empty build folder,
and rewrote ``runs/signoff.csv`` from its sign-off run::

    make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_FLAGS=--record

It holds every change since the third pass: the outline goal in the locked limits, the shift
mode that clocks every scan flop (`shift mode <shift_mode.rst>`_), the schedule check
(`schedule check <schedule_check.rst>`_), global placement as a stage of its own
(`CI time <ci_time.rst>`_), and clock gate copies of at most 16 flops
(`clock gates <clock_gates.rst>`_). Later commits up to the one that records this run change
only CI's checks and documents, none of them an input of a stage.

It started at 12:55 and ended at 17:22 without an error, after 16,056 s, with a peak of 37.7 GB. Two clock-tree and global-route probes ran beside it
until 13:30, and CI ran beside it twice, first during synthesis and placement and then beside the
sign-off run. Nothing ran beside the detailed route and the ECO.

Result
------

.. code-block:: text

   SIGNOFF PASS extractor: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   PASS  ir           2 of 2 items passed, 1769 s
           note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 15 pin shapes on M9
   PASS  mutants      2 of 2 items passed, 1748 s

Every stage printed its slack lines (placement with ideal clocks)::

    Place: setup_wns_ps 6.2
    Repair: after legalization setup WNS -3.8 ps TNS -3.8 ps, hold WNS 8.7 ps TNS 0.0 ps
    Route: after global route setup WNS -41.7 ps TNS -4378.5 ps, hold WNS 7.0 ps TNS 0.0 ps
    Route: after repair on the global route setup WNS 4.9 ps TNS 0.0 ps, hold WNS 5.4 ps TNS 0.0 ps
    Route: 0 violations after detailed routing
    ECO: routed, extracted setup WNS 2.6 ps TNS 0.0 ps, hold WNS -1.2 ps TNS -1.2 ps, 0 slew and 0 capacitance misses
    ECO: 31 new or resized cells, 0 moved, 67 nets to route again
    ECO: 0 violations after detailed routing
    ECO: after the ECO, extracted setup WNS 7.4 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps, 0 slew and 0 capacitance misses

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - third pass (0e2811b)
     - this run (834c8a3)
   * - setup at SS, functional mode
     - +2.1 ps
     - +7.4 ps (u_pass2.well[0] to u_pass2.stream[352])
   * - hold at FF, both modes
     - +8.0 ps
     - +6.0 ps (u_pass1.pair_sum[55] to u_pass1.stream[617])
   * - setup at SS, shift mode
     - +617.0 ps
     - +621.7 ps
   * - endpoints timed
     - 36,784
     - 37,725
   * - clock skew at SS (sign-off's measure)
     - 53.8 ps
     - 37.4 ps
   * - placed cells
     - 91,354
     - 91,933
   * - cell area
     - 11,300.6 um²
     - 11,392.8 um²
   * - wire length, vias
     - 597,389 um, 968,060
     - 600,705 um, 978,743
   * - power in the workload run at SS
     - 83.5 mW
     - 84.4 mW
   * - static drop, VDD and VSS
     - 1.11%, 1.37%
     - 1.16%, 1.50%
   * - mutants
     - 26 of 30
     - 30 of 30
   * - ECO changes
     - 76 cells, 160 nets
     - 31 cells, 67 nets

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (GB)
   * - synthesis
     - 201
     - 1.5
   * - floorplan, scan swap, slices
     - 123
     - 1.5
   * - global placement
     - 841
     - 2.7
   * - placement with repair
     - 414
     - 2.3
   * - scan stitch, clock tree and repair
     - 824
     - 2.3
   * - global route and repair
     - 2,179
     - 3.6
   * - detailed route and extraction
     - 3,849
     - 33.8
   * - ECO
     - 2,961
     - 37.7
   * - finish and GDS
     - 401
     - 3.2
   * - ``signoff run``, ``-j 8``, with ``--record``
     - 2,795
     - 
   * - own checks, views and bad-input tests
     - 1,462
     - 

The own checks printed::

    CHECK slots PASS
    CHECK area PASS
    PASS slvt_share: 9.54% of 91933 cells, at most 25%
    [slow] PASS insertion core_clk: 321.8 ps, at most 350 ps
    [slow] PASS skew core_clk: 43.2 ps, at most 80 ps
    [slow] PASS registers clocked: 8275 of 8275 registers in the shift mode
    CHECK clock PASS
    SCAN SHIFT PASS: 9 chains, 8263 flops
    RESET FOUR-STATE PASS: every control output known after each reset
    CHECK views PASS
    PASS upper: 98.3% on M6 M7, at least 90%
    CHECK trunk PASS
    Bad-input tests: all passed

Not judged here
---------------

The lock check was not applicable in the clone, which does not lie beside the locked limits.
``signoff run signoff/extractor.toml --only lock`` in the project passed 2 of 2. The record
check was not applicable because the run wrote ``runs/signoff.csv``. The release bars
(``--release``) were not applied in this run.
