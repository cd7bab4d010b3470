Release 1.1: the saturating counter ECO
=======================================

Release 1.1 makes PROTOCOL_ERRORS and RECORD_ERRORS saturate. It is a functional ECO on release
1.0's final database, built by ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_CORES=6
SIGNOFF_FLAGS=--record``. Two such runs were made, each in a fresh clone whose build folder held
a copy of the closure run's flow folder (release 1.0's database), so that no base stage ran
again (their content stamps were equal).

The second run, at commit 79a8b93 on 2026-12-26, is release 1.1's. It ran every ECO stage from
the patched copy on, both sign-off runs and every own check in one start, in 8,194 s, and ended
with exit 0::

    SIGNOFF PASS extractor: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS extractor_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Release 1.0's 18 recorded figures were written again unchanged. Release 1.1's were written to
``runs/signoff.csv`` by the same run's ``--record``, and differ from the first run's rows in two
figures only (wire length 601,926 against 601,934 um, power 84.412 against 84.4117 mW). Lock is
not applicable in a clone; ``signoff run --only lock`` passes for both configurations in the
project. The own checks passed on both databases: slots, area (SLVT 9.55% for release 1.1), the
clock in both modes (core_clk 321.8 ps insertion and 43.2 ps skew at SS, 229.3 and 36.7 ps at
FF), scan shift of 9 chains and 8,263 flops, four-state reset, views and trunk, with the
bad-input tests of the clock, views, trunk and port margin checks. The counter saturation test
passed its 63 checks on the patched RTL and on the ECO's final netlist.

The first run, at 2562171 on 2026-12-25, failed release 1.1 on 13 corner spacing violations
between new and held wires, which its route could not see (below). The second run differs from
it in the ECO route's hold of the nets near the change and in the new window check stage; no
other stage input changed.

Release run
-----------

``signoff run signoff/extractor_eco.toml --release --out build/signoff-eco-release -j 6`` ran in
the project at 9b42df6 (documents changed since 79a8b93, no stage input), with ``build`` linked
to the second run's build folder, beside that run's own sign-off of release 1.1. It ended in::

    SIGNOFF PASS extractor_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with lock 1 of 1 and record 20 of 20 among the passed checks, in 3,706 s at a peak of 15.2 GB.
The record it compared with was ``runs/signoff.csv`` at 9b42df6, whose release 1.1 rows were the
first run's; the second run's ``--record`` rows, written afterwards, differ from them in wire
length (601,926 against 601,934 um) and power (84.412 against 84.4117 mW), within the record's
2%. The release bars failed nothing that the plain run had passed.

Cost
----

The specification derives the cost from the patched synthesis and release 1.0's database
(`Specification <../doc/specification.rst>`_, section Release 1.1 ECO). The ECO stages'
reports and the frozen check agree with it:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - figure
     - derived
     - ECO stages
     - frozen check
   * - cells added
     - 282
     - 282
     - 282
   * - cells removed
     - 220
     - 220
     - 220
   * - cells moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - 635 (634 before a trial route named a held net)
     - 414 routed, 1 held net (``_004400_``) added by the second pass, 220 removed
     - 635

The new cells took the place of 984 of the 37,492 fillers within 10 um of the cones. 163
one-site fillers fill what they left free, and the finishing script filled the removed gates'
sites. In both runs the frozen check passed every item (ports, pins, pin order, outline, placement with the
220 listed exceptions, clock tree), and the goals passed.

Stages of the second run
------------------------

From the run's ``.time`` files (wall time, peak resident memory) and logs:

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - stage
     - wall time
     - peak memory
     - result
   * - synthesis of the patched RTL
     - 225 s
     - 1.5 GB
     - 81,568 cells
   * - cones
     - 13 s
     - 0.2 GB
     - 64 registers, 282 cells, 68 boundary nets
   * - 7_1_cones
     - 99 s
     - 2.1 GB
     - 282 added, 220 removed, 0 moved, 414 nets to route
   * - 7_2_route, pass 1 (10 iterations)
     - 1,805 s
     - 17.5 GB
     - 1 violation (an M2 short), 5,137 nets within 2 um held as fixed regular wiring
   * - 7_2_route, pass 2 (30 iterations at most)
     - 1,703 s
     - 18.0 GB
     - 0 violations, 5,136 nets held as fixed regular wiring and 87,975 as special wiring
   * - 7_2_route_check
     - 60 s
     - 1.2 GB
     - every net wired, every held net equal to the input
   * - 7_3_native
     - 52 s
     - 1.7 GB
     - 415 nets written, 93,526 signal nets equal to the checked route
   * - 7_4_window, release 1.0 and release 1.1
     - 61 s, 62 s
     - 9.6 GB
     - 115 markers before, 119 after, 8 added, 0 between a routed and a held net
   * - final, GDS
     - 376 s, 32 s
     - 3.2 GB
     - ``Finish: setup WNS 7.4 ps TNS 0.0 ps at the slow corner``
   * - sign-off, release 1.0 and release 1.1, ``-j 6`` each
     - 3,811 s, 3,643 s
     - 
     - both SIGNOFF PASS

The first pass's short, on M2, named the held net ``_004400_``, which the second
pass routed again without its old wires. The second pass's routed DEF is byte for byte the one
that the route by hand in `ECO special nets <eco_special_nets.rst>`_ gave from the same input.
Its router log::

    eco_route_def: 5136 nets near the change held as fixed regular wiring, inside (111184 2590) (141590 53300)
    [INFO DRT-0199]   Number of violations = 234.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    ECO route: 0 violations after detailed routing

The window stage's 8 added markers are one net alone (six, on ``eco_cone_net_68``,
``eco_cone_net_198``, ``eco_cone_net_251``) or two routed nets (``_038162_`` and
``eco_cone_net_160``, ``eco_cone_net_198`` and ``eco_cone_net_212``); sign-off's routing and DRC
checks passed with them. The route took 58 minutes at 18 GB in two passes, against 49 minutes
and 37.7 GB for release 1.0's whole-layout ECO stage in the closure run, so the gain is that
every net outside the 415 kept its wires, not time. The fixed neighbours made the first two
router iterations about 9 minutes each.

The first run
-------------

The first run took three starts. The first, at commit 2f7c70b with ``SIGNOFF_FLAGS="--record
--release"``, was stopped after the ECO route, when the route check's database proved unfit for
extraction (below). The second, at 2562171, added the native write stage and ran it and the
ECO's final stage; its release 1.0 sign-off run had stopped at once with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``. The third, at
2562171 with ``SIGNOFF_FLAGS=--record``, streamed the ECO's GDS and ran both sign-off runs and
the own checks, in 3,640 s. Release 1.0 passed again (27 passed). Release 1.1 ended in
``SIGNOFF FAIL extractor_eco (not signed off): 26 passed; failed: routing, drc``. The own checks
of its database passed with ``make eco-checks`` at 0f5a543, after the area check was changed to
read release 1.0's netlist for the floorplan record (it had read the ECO's: 9,457.5 against
9,560.5 um2).

Its stages, with every held net as special wiring:


.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - stage
     - wall time
     - peak memory
     - result
   * - synthesis of the patched RTL
     - 224 s
     - 1.5 GB
     - 81,568 cells
   * - cones
     - 13 s
     - 0.2 GB
     - 64 registers, 282 cells, 68 boundary nets
   * - 7_1_cones
     - 68 s
     - 2.1 GB
     - 282 added, 220 removed, 0 moved, 414 nets to route
   * - 7_2_route, pass 1 (10 iterations)
     - 527 s
     - 6.9 GB
     - 1 violation
   * - 7_2_route, pass 2 (30 iterations at most)
     - 498 s
     - 6.9 GB
     - 0 violations
   * - 7_2_route_check
     - 49 s
     - 1.2 GB
     - every net wired, 93,111 held nets equal to the input
   * - 7_3_native
     - 36 s
     - 1.7 GB
     - 415 nets written, 93,526 signal nets equal to the checked route. Its comparison was
       seen to fail once, by hand, on the cone stage's DEF (415 nets differ).
   * - final, GDS
     - 318 s, 25 s
     - 3.2 GB
     - ``Finish: setup WNS 7.4 ps TNS 0.0 ps at the slow corner``

In that run the two route passes took 17 minutes at under 7 GB. Pin access over the whole die
was most of each pass.

The first pass ended with one short that no iteration could clear::

    Viol/Layer          M2
    Short                1

    violation type: Short
        srcs: net:core_clk_group_68 net:eco_cone_net_124
        bbox = (133.2670, 7.7760) - (133.3040, 7.7940) on Layer M2

(the report lines are from a trial route of the same database, since the second pass writes the
report again). A held clock net's M2 wire passes over the output pin of a new NAND2, and the
router cannot move a held wire. The second pass added that net to the list without its old
wires, and the router ended clean::

    eco_route_def: 93111 nets held as special wiring (1928991 shapes), 415 nets left to route (1 with their old wiring removed), written to build/eco/flow/7_2_route.work/held.def
    ECO route: 0 violations after detailed routing

Sign-off then found 13 corner spacing violations (5 on M2, 8 on M3) and the DRC deck 6 markers
of the same rule (M2.S.6, M3.S.6), every one between a wire that the ECO route drew and a held
wire, for example::

    Corner Spacing/M2: _039274_ and eco_cone_net_247 at 124.261 15.795 um
    Corner Spacing/M3: _004113_ and eco_cone_net_272 at 129.447 14.010 um

The router had reported 0 violations: it checks no corner spacing against special wiring (`ECO
special nets <eco_special_nets.rst>`_). A third pass by hand, on a copy of the same database,
added the 12 held nets of these violations to the list with their wires removed. The router
ended with 0 violations, but ``signoff run signoff/extractor_eco.toml --only
routing,drc,frozen,goals`` on its layout still found 12 corner spacing violations between other
pairs (1 on M2, 10 on M3, 1 on M4), so routing the named nets again only moved the violations to
their neighbours. The second run's hold keeps the held wires near the change as regular wiring,
against which the router checks spacing, and sign-off then found no violation.

The route check's database is unfit for extraction
-------------------------------------------------

The route check writes its database from the spliced DEF. Read from DEF, every via is a path of
its own, and OpenROAD's extraction of such a database differed from release 1.0's for nets
whose wires are identical in DEF. In a trial of the finishing script on it, the core_clk trunk
net core_clk_tree_net_t_1_1 read 2,155 ohms in 24 segments against release 1.0's 2,775 ohms in
39, the whole block gave 558,496 resistor segments against 804,914, and the clock arrived 20 to
26 ps earlier, so the worst setup read +24.7 ps where release 1.0 reads +7.4 ps on the same
path. The native write stage therefore encodes the 415 routed nets into the placed database,
whose held nets keep release 1.0's own wires. Its extraction gave 806,154 segments and the
trunk's 2,775 ohms again.

Timing before and after
-----------------------

Sign-off's figures before and after the ECO, from the two sign-off runs of the second run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0
     - release 1.1
   * - worst setup, functional mode, SS
     - +7.4 ps
     - +7.4 ps
   * - worst hold, functional mode, FF
     - +6.0 ps
     - +6.0 ps
   * - worst setup, shift mode, SS
     - +621.7 ps
     - +621.6 ps
   * - core_clk insertion and skew at SS (own check)
     - 321.8 and 43.2 ps
     - 321.8 and 43.2 ps
   * - placed cells, SLVT share
     - 91,933, 9.54%
     - 91,995, 9.55%
   * - wire length, vias
     - 600,705 um, 978,743
     - 601,926 um, 979,581
   * - static drop (estimate)
     - 1.50%
     - 1.50%
   * - power on the workload (estimate)
     - 84.41 mW
     - 84.41 mW
   * - line and branch coverage
     - 99.66%, 99.54%
     - 99.32%, 99.09%
   * - routing rule violations, DRC markers
     - 0, 0
     - 0, 0

The worst paths are release 1.0's. In a timing session by hand on the placed cones of a trial
(placement parasitics, not part of the flow), the counters' worst setup was +105.2 ps at SS and
their worst hold +44.8 ps at FF, so no counter path comes near the block's worst.

What was not run or not met
---------------------------

- The make signoff ran over a copy of the closure run's database rather than from an empty
  build folder. A clean build of d7d67d3, stopped at global route, matched the closure build
  through the clock tree stage and then differed in one flop's orientation
  (`Repeatable builds <repeatable_builds.rst>`_), so a rebuild does not give back release 1.0's
  database exactly, and the ECO, whose frozen exceptions name release 1.0's removed gates,
  starts from the released database instead.
- Sign-off's mutants drew none in the new counter logic, and the saturation is checked by the
  own counter test alone.
- The window check's own count is no verdict: it gives 115 markers in release 1.0's window,
  which sign-off passes, and it blocks only on markers between a routed net and a held net.
