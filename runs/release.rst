Release run: the whole flow and sign-off from a clean checkout
==============================================================

The hand-off figures came from stages built over several commits: the RTL of a23324b, the
stages up to detailed routing of 474c2cf, and the ECO stage of a2651c6. This run rebuilt every
stage from a fresh clone of commit 86160fc, with an empty build folder on the same machine::

    make signoff NUM_CORES=8 ROUTE_CORES=12

It ran from 00:42 to 04:31 and ended without an error. Nothing else ran beside it until the ECO
stage had finished, and the CI run below then ran beside the sign-off run.

Result
------

.. code-block:: text

   SIGNOFF PASS extractor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   CHECK slots PASS
   CHECK area PASS
   [slow] CHECK clock PASS
   [fast] CHECK clock PASS
   SCAN SHIFT PASS: 9 chains, 8263 flops
   RESET FOUR-STATE PASS: every control output known after each reset
   CHECK views PASS
   CHECK trunk PASS
   Bad-input tests: all passed

The ``record`` check, not applicable in the hand-off run, passed here (20 of 20 items) against
the figures that the hand-off run had recorded in ``runs/signoff.csv``.

The rebuild is exact. Of the 103 figures in sign-off's report, 102 equal the hand-off run's,
and the one that differs is the RTL simulation's run time (2.37 s against 2.45 s). The final DEF
and the routed SPEF equal the hand-off run's except for their date lines, and every stage printed
the same slack lines as before, for example::

    Repair: after legalization setup WNS -25.6 ps TNS -2049.6 ps, hold WNS 6.1 ps TNS 0.0 ps
    Route: after repair on the global route setup WNS 3.9 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps
    Route: 0 violations after detailed routing
    ECO: routed, extracted setup WNS -12.3 ps TNS -145.6 ps, hold WNS -23.2 ps TNS -69.7 ps, 0 slew and 0 capacitance misses
    ECO: 63 new or resized cells, 0 moved, 128 nets to route again
    ECO: after the ECO, extracted setup WNS 5.0 ps TNS 0.0 ps, hold WNS 7.7 ps TNS 0.0 ps, 0 slew and 0 capacitance misses

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (GB)
   * - synthesis
     - 188
     - 1.5
   * - floorplan, scan swap, slices
     - 126
     - 1.5
   * - placement
     - 1,128
     - 2.7
   * - scan stitch, clock tree and repair
     - 754
     - 2.2
   * - global route and repair
     - 1,753
     - 3.6
   * - detailed route and extraction
     - 3,378
     - 33.5
   * - ECO
     - 2,526
     - 37.0
   * - finish and GDS
     - 353
     - 2.7
   * - ``signoff run``, ``-j 8``
     - 2,458
     - 
   * - own checks and bad-input tests
     - about 960
     - 

The flow to GDS took 2 hours 52 minutes and the whole target 3 hours 49 minutes.

Views of the later commits
--------------------------

This run wrote the views of commit 86160fc, which have no shift-mode models. On the same build
folder, ``make views check-views`` of commit 8b13d0a then wrote all four models and passed the
views check, and the views bad-input tests passed.

CI
--
``.ci/run`` of commit 8b13d0a, in a fresh clone with an empty home folder, passed in 28 minutes
27 seconds with the RTL sign-off and the flow in two make jobs, while this run's sign-off step
ran beside it. The CI run before that change had taken 2,231 s without such a neighbour.

Finish stage again, commit 0c439b8
----------------------------------

The finish stage had printed ``Finish: setup WNS 146.9 ps`` at the slow corner. It read the
constraints and reported after ``extract_parasitics`` without reading the SPEF back, and
extraction does not annotate the timer. A session on the final database with the same
constraints read 146.9 ps without parasitics and 5.0 ps once ``6_final.spef`` was read. The
finish script now reads the SPEF back and then the constraints, so that the port budgets also
count from a register picked with its wires.

``make signoff NUM_CORES=8 ROUTE_CORES=12`` of that commit, on this run's build folder, reran
only the finish and GDS stages, the sign-off run, the views and the own checks::

    Finish: setup WNS 5.0 ps TNS 0.0 ps at the slow corner
    SIGNOFF PASS extractor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The final DEF and SPEF were again equal to the hand-off run's except for their date lines, and
sign-off's 103 figures were again equal but for the simulation's run time (2.34 s). The own
checks, the views check and all bad-input tests passed, and the target ended with exit status 0
at 05:47, an hour after it started.

Seen and left
-------------

- ``make signoff`` does not pass ``--record``, so this run recorded no figures.
