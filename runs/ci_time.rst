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

Pinned threads and release 1.1's function checks
-------------------------------------------------

Release 1.1 adds function checks that CI must run on the patched copy of the sources, and CI
was still 252 s over its aim. CI ran its flow at the default 4 threads and gave make two jobs,
so the RTL sign-off and the flow shared them, and the steps after global placement waited for
each other.

Where the time goes
~~~~~~~~~~~~~~~~~~~

In the run of ef40ab8 the flow was the critical path, and the RTL sign-off finished in 232 s
beside synthesis and floorplan. Global placement wrote ``3_gpl.odb`` 779 s into its 914 s, and
spent the last 135 s on the grid check of its legalized copy. After it, ``signoff --early``
took 177 s at ``-j 4``: its six timing sessions ran in two rounds, 75 s in all, and then the
audits of both modes at SS took 92 s.

To see how global placement divides its time, the stage (``flow/global_place.tcl`` of
e17100a) was run again outside make on that run's ``2_3_slice.odb`` at 8 threads, with a time
put on every log line, beside other flows' runs and the release 1.1 function checks (load
average 10 to 19). It took 939 s, and its ``3_gpl.odb`` has the same SHA-256 as that of the CI
run at 4 threads and that of the closure run at 8 threads (``bf53eeb3…``).

.. list-table::
   :header-rows: 1

   * - part of global placement, 8 threads
     - s
   * - reading, tie cells and port buffers
     - 19
   * - initial placement
     - 26
   * - placement to the first timing-driven iteration (iteration 269)
     - 67
   * - first timing-driven iteration: repair, then the buffer pass over 79,747 pins
     - 491
   * - placement and the routability check
     - 42
   * - second timing-driven iteration
     - 143
   * - placement to iteration 440, checks and database write
     - 21
   * - legalized copy and the grid check of VDD and VSS
     - 129

The buffer pass of the first timing-driven iteration alone ran from 249 s to 591 s::

      249.4         0 |     +0.0% |       0 |        0 |     79747
      497.0     71100 |     +1.5% |    4480 |     9488 |      8647
      590.9     final |     +1.2% |    5545 |    10193 |         0

The two timing-driven iterations (634 s) and the grid check (129 s) take 763 s of the 939 s.
Up to the database write the stage took 779 s at 4 threads on the idle machine and 810 s at 8
threads under load, and the grid check 135 s and 129 s, so twice the threads bought little
there. These parts belong to the frozen flow, whose script and output stay as they are, so CI
cannot shorten them.

Change
------

``make ci`` now runs ``make --jobs=6`` with ``NUM_CORES=8`` for the flow, the count that built
release 1.0, so that CI's global placement repeats the released one at a fixed thread count.
The function checks of release 1.0 (``-j 4``) and of release 1.1 (``-j 3``) take the other 7
of the machine's 15 cores. Release 1.1's checks are two new targets on the patched copy that
``make eco-src`` builds from every ``eco/*.patch``:

- ``make eco-model-test`` runs the copy's model tests and checks its cases against its model;
- ``make eco-function`` runs ``signoff run signoff/extractor_eco.toml --only
  lock,design,bench,mutants`` into ``build/signoff-eco-bench``.

The slot and area bad-input tests need only the sliced floorplan, so they now start during
global placement. ``signoff --early`` runs at ``-j 8``. ``.ci/run`` also installs tcl, time
and patch, which the scan shift test, the stage runs and ``make eco-src`` use.

Run
---

``.ci/run`` of 411cf36 passed in 1,381 s, timed by ``/usr/bin/time``, in a fresh clone under
``/var/cache`` with an empty build folder outside the clone and an empty HOME. It was measured
under load: the one-minute load average, CI's own jobs included, was 7.3 to 19.3 over the
run, beside other flows' OpenROAD runs (placement, clock-tree repair, ECO routing and global
routing), gate-level simulations and compiles. The run of ef40ab8 had the machine to itself.

.. list-table::
   :header-rows: 1

   * - part of CI
     - ef40ab8, idle machine (s)
     - 411cf36, under load (s)
   * - synthesis
     - 173
     - 227
   * - floorplan, scan swap, slices
     - 140
     - 147
   * - global placement
     - 914
     - 839
   * - after global placement (``signoff --early`` and the checks beside it)
     - 177
     - 163
   * - release 1.0 function checks, beside synthesis and floorplan
     - 232
     - 285
   * - release 1.1 function checks, beside synthesis and floorplan
     - 
     - 305
   * - whole CI run
     - 1,452
     - 1,381

The lines of the new checks in the run::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 119 s
    PASS  mutants      2 of 2 items passed, 305 s
    SIGNOFF PARTIAL extractor_eco (not signed off): 3 passed; not applicable: lock; ...

Both function checks ended before global placement began, 291 s and 311 s into the run. Global
placement at 8 threads gave the same ``3_gpl.odb`` as before. ``signoff --early`` at ``-j 8``
ran its six timing sessions in one round of about 58 s, and its two audits then took 95 s.

What is still over the aim
~~~~~~~~~~~~~~~~~~~~~~~~~~

CI is 181 s over the 20-minute aim in this run. The critical path is synthesis (one thread),
floorplan, global placement and the audits of ``signoff --early``. What remains of it can be
shortened only by changing the frozen flow's placement or the sign-off command.
Synthesis was 54 s slower than in the idle run, which is put down to the load, since its
script and inputs were the same. No run of this commit was made on an idle machine.

In the clone, ``lock`` was not applicable in all three sign-off runs ("nothing was compared"),
because signoff finds no locked files beside a clone in that folder, so the locked limits were
not compared in this run, as in the earlier CI runs. The testbench of release 1.1 reads ``tests/cases`` of the checkout
and not of the patched copy, since its plusargs give no ``+cases``, so a patch to the cases
would not reach it.

Final commit of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` of ca1c3d9, which adds the counter tests on the patched RTL to CI, passed in a fresh
clone with an empty HOME in 1,425 s. An ECO route, the finishing stage and a sign-off run of
the ECO ran beside it, so it was measured under load too, and it is still over the aim.

Release 1.1 signed off
~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` of 67134a0 passed in a fresh clone with an empty HOME in 1,625 s (``/usr/bin/time``),
with no other job of the project on the machine. Synthesis took 247 s, the floorplan 140 s and
global placement 1,034 s at 8 threads, while the function checks ran beside them; CI is still
over the 20-minute aim, and global placement is still most of it.
