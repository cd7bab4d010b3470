Release notes
=============

Release 1.1
-----------

Release 1.1 makes the two error counters, PROTOCOL_ERRORS and RECORD_ERRORS, saturate at
0xFFFF_FFFF instead of wrapping, so that a long run of faults can never read back as a small
count. WELLS_OUT, FRAMES, INPUT_STALL and OUTPUT_STALL still wrap, and reset, SNAPSHOT and the
access rules are as in release 1.0 (`Extractor interface <interface.rst>`_, section Register
map).

The change is a functional ECO on release 1.0's final database. Release 1.0's RTL, testbench,
model and flow scripts are unchanged, so make still builds release 1.0. The RTL, testbench and
model changes are the patches in ``eco/``, and the ECO stages are in ``flow/eco_*`` and
``flow/def_nets_equal.py`` (`Specification <specification.rst>`_, section Release 1.1 ECO).
The ECO's sign-off configuration is ``signoff/extractor_eco.toml``, with the same locked limits,
a frozen table that holds ports, pins, pin order, outline, placement and clock tree to release
1.0's, and the cost of the change as its own goals.

What changed
~~~~~~~~~~~~

- RTL: the register bridge forms a 33-bit sum for each counter, and an error counter whose sum
  carries out of bit 31 loads 0xFFFF_FFFF (``eco/rtl.patch``).
- Model: the two error counters saturate, with unit tests (``eco/model.patch``).
- Testbench: an own counter saturation testbench preloads the counters by force, sends the
  errors through the ports and reads the counts after a SNAPSHOT, on the patched RTL and on a
  netlist (``eco/bench.patch``, ``make eco-counter-test``). Release 1.0 is its bad input.
- Layout: the 64 counter flops' fan-in cones from the patched synthesis replace the old ones in
  release 1.0's final database. The new cells are placed with every other cell locked, and only
  the changed nets are routed, with every other net held as it is: inside the box of the
  changed nets' cells widened by 2 um as fixed regular wiring, which the router checks spacing
  against, and beyond it as special wiring, against which it checks no corner spacing. A window stage stops on any rule marker that the ECO adds between a routed and a held
  net.
- CI runs the flow at 8 threads and adds release 1.1's model tests, sign-off of design, bench
  and mutants on the patched RTL, and the counter test on the patched RTL.

Figures and status
~~~~~~~~~~~~~~~~~~

Release 1.1 is signed off at commit 79a8b93. ``make signoff NUM_CORES=8 ROUTE_CORES=12
SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` at 79a8b93, over a copy of release 1.0's database, gave
``SIGNOFF PASS extractor_eco: 28 passed`` for release 1.1 and ``SIGNOFF PASS extractor: 27
passed`` for release 1.0 in one start, with nothing pending
(`Release 1.1 <../runs/release_1_1.rst>`_). Frozen passed 7 of 7, and the goals: 282 cells
added, 220 removed, 0 moved and 635 nets rerouted, as the specification derives them. Worst
setup at SS (+7.4 ps), worst hold at FF (+6.0 ps), clock insertion and skew and static drop
(1.50%) are release 1.0's. The ECO's own checks and the counter test passed. ``signoff run
signoff/extractor_eco.toml --release`` on the same build, at 9b42df6, gave ``SIGNOFF PASS
extractor_eco: 30 passed``, with lock and record 20 of 20.

An earlier make signoff, at 2562171, failed release 1.1 on 13 corner spacing violations between
new wires and held wires, which the route then held as special wiring only; the route's hold of
the nearby nets as regular wiring is the fix.

Not run for release 1.1: coverage of the saturating logic by the sign-off bench (which cannot
reach a saturated counter), and a rebuild of release 1.0 from an empty build folder
(`Repeatable builds <../runs/repeatable_builds.rst>`_). The base stages did not rerun: release
1.1's make signoff started from a copy of the closure run's database.

Release 1.0
-----------

Release 1.0 is the extractor at PHASES = 9 as built by the flow of commit 834c8a3, from the RTL
frozen at commit a23324b. The layout, netlist, parasitics and views are those of the closure run
(``make signoff`` of 834c8a3 in a fresh clone with an empty build folder), and its release
sign-off (``signoff run signoff/extractor.toml --release``) ran on that build at commit b6c91bc
and passed. The GDS was streamed again there, and equals the closure run's but for its write
dates. The run records are `Closure run <../runs/closure_run.rst>`_ and
`Release 1.0 <../runs/release_1_0.rst>`_.

What changed since RTL freeze
-----------------------------

The RTL, the testbench's stimulus and the reference model's arithmetic are unchanged since
a23324b. The testbench gained the schedule check (with the access schedule in
``model/schedule.py``) and the project's SRAM model. Every change below is in the constraints,
the flow, the checks or the documents.

Layout and timing

- Every SRAM macro has its own M7 straps. Static drop at sign-off fell from 2.09% to 1.11% on
  VDD and from 2.77% to 1.37% on VSS
  (`Third pass: M7 straps over the macros <../runs/macro_straps.rst>`_), and read 1.16% and
  1.50% in the closure run.
- Clock gates are split into local copies of at most 16 flops, in place of 24. Against the
  third pass, skew at SS fell from 60.8 to 43.2 ps, insertion delay from 330.1 to 321.8 ps, and
  worst setup at SS rose from +2.1 to +7.4 ps
  (`Clock gate copies of 16 flops <../runs/clock_gates.rst>`_).
- The ECO stage reads the routed parasitics before the constraints, so that its port budgets
  count from the register that the wired clock tree picks. Hold at FF at sign-off rose from
  +1.5 to +7.7 ps (`Hand-off views <../runs/handoff.rst>`_), and read +6.0 ps in the closure run.
- The finish stage reads the final SPEF back before its report.
- Global placement is a stage of its own (``make gpl``, database ``3_gpl.odb``), where CI's flow
  stops.

Constraints

- The shift mode holds the SE pins of the scan flops at 1 and leaves the ``scan_en`` port free,
  so that every clock gate passes the clock. All 8,275 registers are clocked in both modes.
- The outline is frozen at the locked goal of at most 49,113 um2 (49,112.9 um2 built).

Views and checks

- ``make views`` writes the hand-off views (GDS, abstract LEF, SS and FF models of both modes,
  netlist, SPEF, both modes' constraints, slice script and slot table), each model in a session
  with one corner loaded and from constraints without input drivers. ``make check-views`` holds
  them to the layout.
- ``make port-margins`` times the block flat from its netlist, SPEF and constraints, one corner
  and mode a session, and tabulates the margin of every port bus.
- The testbench checks every macro's chip and write enables against the access schedule of the
  specification, through the project's SRAM model, which sign-off's simulations also use.
  Mutants caught: 30 of 30 (26 before).
- The clock check counts the registers that each mode clocks and fails on an unclocked one.
- The floorplan check judges the keep-outs on a legalized copy of the global placement.
- Each stage, the GDS stream too, is redone when the content of its inputs changes, through
  content stamps.

Documents

- The planned size is 71,116 fixed cells and 1,259 a phase, from synthesis by unit.
- The integration notes give the pin table, blockages, clock latency, port margins, the static
  drop left to the top, scan and reset handling in shift and capture, and how to rebuild each
  view.

Known limitations
-----------------

- The SRAM views are typical only, so power, static drop and every path through a macro are
  estimates. The macros are derated by 10% instead of 5%.
- The kit has no LVS deck and no antenna rules: sign-off's LVS traces the layout's metal to the
  cells' pins, and no antenna check is made.
- One set of RC rules serves both corners, so one SPEF serves SS and FF.
- ``test_mode`` is read by no logic in this release.
