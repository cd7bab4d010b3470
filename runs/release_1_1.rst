Release 1.1: the saturating counter ECO
=======================================

Release 1.1 makes PROTOCOL_ERRORS and RECORD_ERRORS saturate. It was built as a functional ECO
on release 1.0's final database by ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_CORES=6
SIGNOFF_FLAGS=--record`` in a fresh clone, with a copy of the closure run's flow folder
(release 1.0's database) as its build folder, so that no base stage ran again (their content
stamps were equal). It took three starts. The first, at commit 2f7c70b with
``SIGNOFF_FLAGS="--record --release"``, was stopped after the ECO route, when the route check's
database proved unfit for extraction (below). The second, at 2562171, which added the native
write stage and changed nothing that the earlier stages read, ran that stage and the ECO's
final stage. Its release 1.0 sign-off run had stopped at once with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``, so the make was
stopped during the ECO's GDS stream. The third, at 2562171 with
``SIGNOFF_FLAGS=--record``, streamed the ECO's GDS and ran both sign-off runs and the own
checks. It took 3,640 s, each sign-off run about 3,400 to 3,600 s at ``-j 6`` beside the other.

Release 1.0's run ended in ``SIGNOFF PASS extractor: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record``, and its 18 recorded figures equal release 1.0's
record. Release 1.1's ended in ``SIGNOFF FAIL extractor_eco (not signed off): 26 passed; failed:
routing, drc``. Lock was not applicable in the clone, and ``signoff run --only lock`` passed for
both configurations in the project. The own checks passed on release 1.0's database. On the
ECO's database the area check failed at first, because it read the ECO's synthesized netlist
against the floorplan's record of release 1.0's (9,457.5 against 9,560.5 um2), and
``make eco-checks`` at 0f5a543, which reads release 1.0's netlist there, then passed every own
check. The counter saturation test passed its 63 checks on the patched RTL and on the ECO's
final netlist.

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
     - 635 (634 before a trial route named the held clock net)
     - 414 routed, 1 held net added by the second pass, 220 removed
     - 635

The new cells took the place of 984 of the 37,492 fillers within 10 um of the cones. 163
one-site fillers fill what they left free, and the finishing script filled the removed gates'
sites. The frozen check passed every item (ports, pins, pin order, outline, placement with the
220 listed exceptions, clock tree), and the goals passed.

Stages
------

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

Against release 1.0's timing ECO, whose whole detailed route took 2,961 s and 37.7 GB in the
closure run, the ECO's two route passes took 17 minutes at under 7 GB, and every net outside the
list kept its wires. Pin access over the whole die is most of each pass.

The first pass ended with one short that no iteration could clear::

    Viol/Layer          M2
    Short                1

    violation type: Short
        srcs: net:core_clk_group_68 net:eco_cone_net_124
        bbox = (133.2670, 7.7760) - (133.3040, 7.7940) on Layer M2

(the report lines are from a trial route of the same database, since the second pass writes the
report again). A held clock net's M2 wire passes over the output pin of a new NAND2, and the
router cannot move a held wire. The second pass added that net to the list without its old
wires, and ended clean::

    eco_route_def: 93111 nets held as special wiring (1928991 shapes), 415 nets left to route (1 with their old wiring removed), written to build/eco/flow/7_2_route.work/held.def
    ECO route: 0 violations after detailed routing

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

Sign-off's figures before and after the ECO, from the two runs of the same make:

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
     - +621.7 ps
   * - core_clk insertion and skew at SS (own check)
     - 321.8 and 43.2 ps
     - 321.8 and 43.2 ps
   * - placed cells, SLVT share
     - 91,933, 9.54%
     - 91,995, 9.55%
   * - wire length, vias
     - 600,705 um, 978,743
     - 601,934 um, 979,678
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
     - 13, 6

The worst paths are release 1.0's. In a timing session by hand on the placed cones of a trial
(placement parasitics, not part of the flow), the counters' worst setup was +105.2 ps at SS and
their worst hold +44.8 ps at FF, so no counter path comes near the block's worst.

What was not run or not met
---------------------------

- Routing and DRC fail, and release 1.1 is not signed off. The routing check found 13 corner
  spacing violations (5 on M2, 8 on M3) and the DRC deck 6 markers of the same rule (M2.S.6,
  M3.S.6), every one between a wire that the ECO route drew and a held wire, for example::

      Corner Spacing/M2: _039274_ and eco_cone_net_247 at 124.261 15.795 um
      Corner Spacing/M3: _004113_ and eco_cone_net_272 at 129.447 14.010 um

  The router reported 0 violations, because it sees the held nets as special wiring and does not
  hold new wires to corner spacing against it. They stand in signoff/pending. A third pass by
  hand, outside the flow and on a copy of the same database, added the 12 held nets of these
  violations to the list with their wires removed. The router ended with 0 violations, but
  ``signoff run signoff/extractor_eco.toml --only routing,drc,frozen,goals`` on its layout still
  found 12 corner spacing violations between other pairs (1 on M2, 10 on M3, 1 on M4), for
  example::

      Corner Spacing/M4: eco_cone_net_95 and net21169 at 122.629 6.804 um
      Corner Spacing/M2: _038678_ and _038713_ at 131.322 15.021 um

  So routing the named nets again only moves the violations to their neighbours. The held wires
  near the change must reach the router as wiring that it checks corner spacing against.
- ``signoff run --release`` was not run on the ECO's configuration, since the plain run failed.
- The whole make signoff ran over a copy of the closure run's database rather than from an
  empty build folder (`Repeatable builds <repeatable_builds.rst>`_).
- Sign-off's mutants drew none in the new counter logic, and the saturation is checked by the
  own counter test alone.
