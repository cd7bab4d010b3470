Repeatable builds
=================

A release is only as good as the database that its commit rebuilds, and release 1.1's ECO starts
from release 1.0's final database. An earlier clean rebuild of commit 63ca328, made with
``make signoff NUM_CORES=8 ROUTE_CORES=12`` into a build folder that is not on this machine,
is reported to have passed sign-off but not to have given back the released layout (its build
folder and logs are not on this machine): setup at SS +7.0 ps against +7.4 ps,
hold at FF +8.2 ps against +6.0 ps, 91,961 placed cells against 91,933, and different GDS,
netlist and LEF digests. Its stage lines agreed through the clock tree and first differed after
global route (setup TNS -4,365.4 ps against -4,378.5 ps).

Second build on this machine
----------------------------

A fresh clone of 63ca328 was built again here with ``make final NUM_CORES=8 ROUTE_CORES=12``
into an empty build folder, and each stage's output was compared with the closure run's build
(834c8a3, whose stage inputs have the same content stamps). Digests are SHA-256 prefixes.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - output
     - closure run
     - second build
     - result
   * - ``1_synth.v``
     - b2fd801d72e1
     - b2fd801d72e1
     - equal
   * - ``2_1_floorplan.odb``, ``2_2_scan.odb``, ``2_3_slice.odb``
     - e96f1e93f404, 032752180cff, 3eee30708651
     - the same
     - equal
   * - ``3_gpl.odb``
     - bf53eeb3e224
     - bf53eeb3e224
     - equal, and equal to CI's at 4 threads
   * - ``3_place.odb``, ``3_1_scan_stitch.odb``, ``scan_chains.tsv``, ``slots.tsv``
     - b0acff164a93, 467d45c0dcfd, f8d26fd3d588, 004eb9b19c71
     - the same
     - equal
   * - ``4_1_cts.odb``, ``4_cts.odb``
     - 59a480abc939, cfe6e703cfa0
     - the same
     - equal
   * - ``5_1_grt.odb``
     - 6fa07775eaa6
     - 7c0645b15e7a
     - 44 bytes shorter from offset 47,860,896 on
   * - ``route.guide``, ``5_1_grt_slow.spef``
     - e1f2a398d257, 351c58091e31
     - the same
     - equal
   * - ``5_2_route.odb`` and later
     - 
     - 
     - not built: the detailed route was killed

The global route database differs in bytes but not in any content that the later stages read.
Written out again, both give the same DEF, the same preferred access point of every pin
(314,975), the same 1,100,689 route guides and congestion markers, and the stage logs agree line
for line but for run times. Run three times from the closure run's ``4_cts.odb`` at 4 threads (the third with the glibc
setting below), the stage's global route gave one database digest (3f0990bfdf0c) and the same
first line::

    Route: after global route setup WNS -41.7 ps TNS -4378.5 ps, hold WNS 7.0 ps TNS 0.0 ps

The second build's detailed route was killed by the kernel's out-of-memory killer after
50 minutes, at 33.9 GB, when an ECO route ran beside it. The build was not restarted, so
detailed route, the timing ECO and the final stage were not compared.

A host's floating point
-----------------------

glibc chooses its ``exp``, ``log``, ``pow`` and ``sin`` code by the processor's features, so the
same binary can give different low bits on a host without FMA or AVX2. A short C program that
hashes 20 million results of these functions gave 4f6ff225553520aa on this machine and
ce28026c6e2677d3 with ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-FMA,-AVX2``. With the same setting,
the global placement of the closure run's ``2_3_slice.odb`` gave ``3_gpl.odb`` bf53eeb3e224
again, and the global route part of the stage gave 3f0990bfdf0c again. Neither stage depends on
that choice, so it does not explain the earlier rebuild's difference. Its cause was not found,
since its machine, tools and build folder could not be examined here.

Third build, of d7d67d3
-----------------------

A fresh clone of d7d67d3, whose base stages have the same content stamps as the closure run's,
was started with ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_CORES=6
SIGNOFF_FLAGS=--record`` into an empty build folder on 2026-12-26. It was stopped during global
route, to free memory for release 1.1's ECO run on the closure database, so its later stages
were not built. Its outputs against the closure run's build:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - output
     - closure run
     - third build
     - result
   * - ``1_synth.v`` to ``4_1_cts.odb``, ``scan_chains.tsv``, ``slots.tsv``
     - as in the table above
     - the same
     - equal
   * - ``4_cts.odb``
     - cfe6e703cfa0
     - c79dbec6aa11
     - one instance differs

Dumped instance by instance (name, master, orientation, location, status) and net by net (the
pins of each net) by a short OpenROAD script outside the repository, the two clock tree
databases differ in one line::

    closure run:  u_pass1.stream\[367\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L MY 193752 39960 PLACED
    third build:  u_pass1.stream\[367\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L R0 193752 39960 PLACED

The stage logs agree line for line but for run times and the two lines of the mirroring step
that ends the stage (``optimize_mirroring`` after ``detailed_placement`` in
``flow/cts_repair.tcl``)::

    closure run:  [INFO DPL-0020] Mirrored 37187 instances   HPWL after 520333.8 u
    third build:  [INFO DPL-0020] Mirrored 37186 instances   HPWL after 520333.5 u

So the first output that differs between two builds of the same stage inputs at the same thread
count is the clock tree repair stage's, and the step that differs is the mirroring of one flop.

The stage was then run twice more by hand, side by side at 8 threads, with the Makefile's
script (``BUILD_DIR=... NUM_CORES=8 openroad -no_init -exit flow/cts_repair.tcl``) on copies of
the closure run's ``4_1_cts.odb``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run of the clock tree repair stage
     - when
     - ``4_cts.odb``
   * - closure run (834c8a3)
     - 2026-12-25 13:34
     - cfe6e703cfa0
   * - second build (63ca328)
     - 2026-12-26 00:12
     - cfe6e703cfa0
   * - third build (d7d67d3)
     - 2026-12-26 05:50
     - c79dbec6aa11
   * - two repeats by hand, side by side
     - 2026-12-26 09:38
     - c79dbec6aa11, c79dbec6aa11

The stage gave one result in the two builds before 2026-12-26 01:00 and another in all three
runs from 05:50 on, with the same input database, scripts and thread count, and the same
OpenROAD version string (the stages' content stamps, which hash ``openroad -version``, agree).
The binary's SHA-256 read 612d115f42d6 on 2026-12-26; no earlier run wrote its digest down, so
that the binary itself was the same is not shown. The machine's uptime runs from 2026-12-24
12:44 throughout. The processor read on 2026-12-26 as a Xeon of family 6, model 85,
stepping 4, with AVX-512, AVX2 and FMA; no earlier run wrote down its own.

Two more runs of the stage, side by side on the same input, masked processor features from
glibc's choice of its CPU-specific routines:

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - setting
     - ``DPL-0020`` mirrored
     - ``4_cts.odb``
   * - none (the three runs above)
     - 37,186
     - c79dbec6aa11
   * - ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX512F,-AVX512VL,-AVX512DQ,-AVX512BW,-AVX512CD``
     - 37,187
     - cfe6e703cfa0
   * - ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-FMA,-AVX2``
     - 37,187
     - cfe6e703cfa0

Either mask gives back the closure run's database byte for byte. The short math program of the
section on a host's floating point (outside the repository) gives 4f6ff225553520aa unmasked and
with AVX-512 masked, as it did on 2026-12-26 at 00:02, ten minutes before the second build's
clock tree repair, and ce28026c6e2677d3 with FMA and AVX2 masked. So FMA and AVX2 were selected
then as now, and the routines that matter are not ``exp``, ``log``, ``pow``, ``sin`` or
``atan``. glibc's other routines chosen by processor features (its string and memory functions
among them) have AVX-512 forms that need AVX2 as well, which fits both masks. So the clock tree
repair stage's result depends on which of glibc's processor-specific routines the machine
selects, which suggests that the earlier builds ran where the AVX-512 forms were not selected.
Which routine and which OpenROAD step depend on it was not traced.

Not done: the flow does not pin that setting, because a change to the base flow's commands
after release needs release 1.0 built and signed off again, which takes longer than the time
left when this was found. With ``GLIBC_TUNABLES`` masking AVX-512 for every tool, a clean build
on this machine is expected to give the closure run's databases, but that was tried for the
clock tree repair stage alone.
The variation was not reproduced by hand, with probe scripts outside the repository: ``optimize_mirroring`` run again on each of the two
databases, twice each in fresh sessions, gave the same result every time for the same input
(9,137 and 9,136 instances mirrored, the flop ending R0 in both), and three runs on a copy of
the closure database with every second instance flipped gave one result (44,807 mirrored, equal
orientations). Its cause was not found, and no base script was changed for it.

What a rebuild gives
--------------------

On this machine, at ``NUM_CORES=8``, a rebuild gives exactly the same synthesized netlist and
the same databases through the clock tree stage. The clock tree repair stage repeats exactly on
one machine, and gives the closure run's database when glibc's AVX-512 routines are masked. The clock tree repair stage gave the closure
run's database in the second build and one flop's orientation apart in the third, and the
second build's global route differed from the closure run's only in 44 bytes that no later
stage reads. The detailed route and later stages were not
repeated. The earlier rebuild met every target but gave its own layout, so
the figures of a rebuild elsewhere hold only within the sign-off limits, and release 1.1 starts
from the closure run's database, copied into its build folder, rather than from a rebuild.
