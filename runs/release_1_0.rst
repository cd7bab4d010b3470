Release 1.0: release sign-off, hand-off views and a new user's walk
===================================================================

Release 1.0 is the build of the `closure run <closure_run.rst>`_: ``make signoff
NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_FLAGS=--record`` of commit 834c8a3 in a fresh clone with an
empty build folder. No stage input changed after 834c8a3: the later commits change CI's checks,
the own reports and the documents. Before this run every stage's content stamp was computed again
in the project with that build and compared with the stored one, and all 15 were equal, so
``make views`` rebuilt no stage.

Release sign-off
----------------

Run in the project at commit 17bc678, with ``build`` linked to the closure run's build folder,
on 8 cores, from 17:52 to 18:35, with ``make views``, ``make check-views``, the port-margin runs and CI's walk below
beside it::

    signoff run signoff/extractor.toml --release --out build/signoff-release -j 8

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1116 s
   PASS  ir           2 of 2 items passed, 1618 s
   PASS  drc          3 of 3 items passed, 1921 s
   PASS  routing      6 of 6 items passed, 2329 s
   PASS  rtl          7 of 7 items passed, 2561 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS extractor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 2,575 s, with a peak of 12.6 GB in one process, and its report marks the release bars as
applied. The release bars failed nothing that the plain run had passed, and nothing was pending.
Against the closure run's plain sign-off, the lock and record checks now passed instead of
being not applicable: the project lies beside the locked limits, and ``runs/signoff.csv``
already held the closure run's figures, all 20 within their bar. Of the 103 figures in the two
reports, 102 are equal, and the one that differs is the RTL simulation's run time (2.51 s
against 2.85 s). The main ones:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - release sign-off
   * - setup slack at SS
     - +7.4 ps (7.449 ps)
   * - hold slack at FF
     - +6.0 ps (6.044 ps)
   * - timed endpoints
     - 37,725
   * - synthesized cells
     - 82,447
   * - die, core and cell area
     - 49,113, 47,105 and 11,393 um2
   * - power at SS
     - 84.4 mW
   * - pixels a cycle, input stall
     - 4, 0 stall cycles in 18,432 cycles

The not-applicable checks: the configuration freezes nothing (frozen), the kit has no antenna
rules (antenna), no rebuilt view is listed (rebuilt), no macro is a hardened block with a GDS
and no netlist (levels), and no fault is listed for the run (faults).

Release sign-off again, at b6c91bc
----------------------------------

Commit 8ab2f93 gave the GDS stream a content stamp (see the walk below), which changes a rule of
the flow after the run above. The GDS was therefore streamed again on the same build
(``make views NUM_CORES=8`` of b6c91bc, 32 s; no other stage ran, and only the GDS view was
copied again), and the release
sign-off was run again at b6c91bc, from 19:00 to 19:42, with nothing beside it::

    signoff run signoff/extractor.toml --release --out build/signoff-release2 -j 8

.. code-block:: text

   SIGNOFF PASS extractor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 2,502 s, with a peak of 12.4 GB in one process. Of the 103 figures, 102 equal those of
the first release sign-off and of the closure run, and the RTL simulation's run time was 2.39 s.
The new GDS (``2dbfea8a4ea2``) equals the closure run's (``ff77ab287fae``) in all 17,647,900
records but the 147 that hold write dates, read the same way. It is the released GDS, and
``make check-views`` passed on it.

Hand-off views
--------------

``make views`` of 17bc678 in the project found every view up to date. The table lists the
released views (``build/views`` of the closure run's build, with the GDS streamed again at
b6c91bc) with their sizes and the first twelve digits of their SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 46

   * - file
     - bytes
     - SHA-256
     - checked against
   * - ``extractor.gds``
     - 165,387,864
     - 2dbfea8a4ea2
     - equal to ``6_final.gds``, whose digest the second release sign-off lists as its input and
       on which drc, lvs and routing passed
   * - ``extractor.lef``
     - 43,104
     - ec43ae88fc78
     - ``make check-views``: class, size, 268 pins, their shapes, directions and supplies, and
       the blockage on every layer, against the final DEF; read back by OpenROAD
   * - ``extractor_slow_func.lib``
     - 185,457
     - c4db2c371a85
     - ``make check-views``: 266 signal pins against the layout, and each pin's arcs against the
       model's own constraints; read back by OpenSTA
   * - ``extractor_fast_func.lib``
     - 185,066
     - 03c5d4c7d7ce
     - as above
   * - ``extractor_slow_shift.lib``
     - 185,947
     - ba03bf4c24e9
     - as above
   * - ``extractor_fast_shift.lib``
     - 185,554
     - 135c62406ce4
     - as above
   * - ``extractor_func.sdc``
     - 126,790
     - 0f4710d7d3f8
     - ``make port-margins``: with the netlist and SPEF it gives sign-off's worst setup
       (+7.4 ps at SS) and hold (+6.0 ps at FF)
   * - ``extractor_shift.sdc``
     - 742,196
     - 5a74d2ad2d3f
     - ``make port-margins``: +621.7 ps setup at SS, +6.0 ps hold at FF, the shift figures of
       the closure run's record
   * - ``extractor.v``
     - 10,679,944
     - d4709ebfb82e
     - equal to the netlist that sign-off wrote from the final database; ``make check-views``:
       266 ports against the layout
   * - ``extractor.spef``
     - 145,654,100
     - 98dd773eec91
     - equal, but for its date line, to sign-off's SS and FF extractions, which are equal to
       each other
   * - ``slice.tcl``
     - 7,196
     - f88f46e22e3e
     - equal to ``flow/slice.tcl`` of the release commit
   * - ``slots.tsv``
     - 104,242
     - 004eb9b19c71
     - equal to the slot table that the slot check read (1,536 registers, 0.000 um)

``make check-views`` passed (``CHECK views read PASS``, ``CHECK views PASS``). The models'
constraints (``*_model.sdc``) are written beside them and are not hand-off views.

Port margins
------------

``make port-margins``, as committed in 433df7b, timed the views flat, one corner and mode a
session, in 115 s. Its block lines::

    slow   func   block  all  7.4    23.9
    fast   func   block  all  186.8  6.0
    slow   shift  block  all  621.7  23.9
    fast   shift  block  all  731.9  6.0

The port buses' figures are in the integration notes (Timing budgets). The narrowest hold margin
at an input port is 12.0 ps on ``hwdata`` at FF, and the narrowest setup margin 17.7 ps on
``record_tvalid`` at SS. ``tests/checks/bad_inputs.sh ports`` (commit 46ff54f, part of
``make check-tests-final``) ran once on the release build and passed in 69 s: on an empty views
folder the report stopped with ``PORTS ERROR no file``, and with constraints that leave
``record_tvalid`` without an input delay it stopped with ``PORTS ERROR no timed path -from
record_tvalid``.

A new user's walk
-----------------

Two fresh clones of 433df7b were made, each run with an empty HOME and an environment of only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``, and each followed the README.

CI's command, with an empty build folder::

    make ci

It passed in 1,345 s, with a peak of 2.7 GB, beside the release sign-off for its first
17 minutes. Its flow stages took 231 s (synthesis), 132 s (floorplan), 4 s (scan swap), 20 s
(slices) and 780 s (global placement). The aim of 20 minutes was missed by 145 s.

``.ci/run`` of ef40ab8, in a fresh clone with an empty HOME and nothing else running on the
machine, then passed in 1,452 s, 914 s of it in global placement.

The views and the picture, on a copy of the closure run's ``build/flow`` folder and no views::

    make views
    make check-views
    make picture-routed

``make views`` rebuilt no stage before the GDS and wrote every view in 656 s. Every view is
byte for byte equal to the closure run's, except the GDS. ``make check-views`` passed, and
``make picture-routed`` redrew ``runs/routed.png`` in 21 s.

What tripped:

- The GDS stage ran again (28 s). Its rule went by the dates of ``flow/gds.tcl`` and
  ``flow/gds.py``, which a clone makes new. The new GDS is equal to the closure run's in all
  17,647,900 records but the 147 that hold write dates (BGNLIB and BGNSTR), as a short Python
  reading of both files record by record, with the date records' contents left out, found. That
  script is not part of the project. The GDS now has a content stamp like the stages. In the same
  clone, touching both scripts then rebuilt nothing, and a changed ``flow/gds.py`` streamed the
  GDS again. The first ``make`` over a folder built before the stamp existed streams the GDS
  once more, as it did on the release build (see the second release sign-off).
- ``runs/routed.png`` was still the third pass's picture. The picture from the closure run's
  build is now committed.
- The README did not say how to keep a build across clones. It now says to link ``build`` to a
  folder outside the checkout.

Own checks on the release build
-------------------------------

``make checks NUM_CORES=4`` of 433df7b in the project, on the closure run's build, passed in
572 s with the closure run's figures: insertion 321.8 ps and skew 43.2 ps at SS, 229.3 and
36.7 ps at FF, 8,275 of 8,275 registers clocked in both modes, slots 0.000 um over 1,536
registers, SLVT 9.54% of 91,933 cells, scan shift 9 chains and 8,263 flops, four-state reset,
the views, and the trunk (98.3% on M6 and M7). Their bad-input tests were not run again on
this build.
