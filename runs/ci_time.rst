CI stopped at global placement
==============================

CI's flow ran through the whole placement stage, whose timing repair and legalization CI does
not need: the requirements ask CI for the flow through global placement. CI passed in 1,650 s
on commit 0e2811b, 1,122 s of it in placement.

Change
------

Global placement is now a stage of its own, ``make gpl`` (``flow/global_place.tcl``), which
writes ``3_gpl.odb``. It keeps every check that the placement stage made for CI: it stops on a
constraint that names a missing object and on an unconstrained endpoint, checks the macros
(inside the core, fixed, not overlapping) and every supply pin, and runs the power grid check
on a legalized copy that it does not write. ``make place`` goes on from ``3_gpl.odb`` with the
repair and legal placement. CI runs ``signoff --early`` and the floorplan check on
``3_gpl.odb``. The floorplan check legalizes the cells in its own session before it judges the
macro keep-outs, since a global placement leaves cells inside the halos. The bad-input test of
the scan shift check stitches a copy of the global placement in a folder of its own.

Runs
----

Each CI run below ran in a fresh clone with an empty HOME, and each passed. All but the run of
433df7b were ``.ci/run``; that one was ``make ci``, as a new user would follow the README. The
runs of 4898b45 and 23da2e5 ran beside the whole flow run of commit 834c8a3 (eight threads), the
first during its synthesis and placement and the second beside its sign-off run, so their times
are longer than on an idle machine. The run of 433df7b ran beside the release sign-off (eight
threads) for its first 17 minutes (`release 1.0 <release_1_0.rst>`_). The run of ef40ab8 ran on
an otherwise idle machine.

.. list-table::
   :header-rows: 1

   * - stage
     - 0e2811b (s)
     - 4898b45 (s)
     - 23da2e5 (s)
     - 433df7b (s)
     - ef40ab8 (s)
   * - synthesis
     - 173
     - 225
     - 227
     - 231
     - 173
   * - floorplan, scan swap, slices
     - 149
     - 185
     - 162
     - 157
     - 140
   * - global placement
     - 
     - 915
     - 1,099
     - 780
     - 914
   * - placement with repair (only for the scan shift test in 4898b45)
     - 1,122
     - 489
     - 
     - 
     - 
   * - whole CI run
     - 1,650
     - 2,042
     - 1,721
     - 1,345
     - 1,452

In the run of 4898b45 the full placement still ran, because the scan shift check's bad-input
test read the stitched placement. Commit 23da2e5 gave that test its own stitched copy of the
global placement, which takes 10 s, and the run of 23da2e5 stopped at global placement.

Global placement alone took 915, 1,099, 780 and 914 s in these CI runs, the last with nothing
beside CI, and 841 s in the closure run itself. It runs two timing-driven passes that repair the
design on the estimated wires, but how its time divides between them and the placement was not
measured. It is the flow's own placement and is kept as it is, so CI stays above the 20-minute
aim. On an otherwise idle machine CI took 1,452 s, so the load beside the earlier runs does not
explain the miss. CI's own RTL sign-off runs beside its flow, and that was not changed.
