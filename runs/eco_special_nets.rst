ECO routing with the held nets as special wiring
================================================

The ECO stage removes the wires of the nets whose pins changed and routes them again, and its
whole detailed route costs about 30 minutes and 37 GB on the extractor's 93,466 nets
(`ECO routing <eco_incremental.rst>`_). The installed detailed router routes every regular net
that has a guide and never moves a special net's wiring. To route only the ECO's nets, you
therefore hold every other net as special wiring in a scratch session, route the listed nets
there, and splice their new wiring into the patched DEF. Every held net keeps its wires exactly,
and the route takes 100 to 450 seconds and under 4 GB.

Running it
----------

Write the patched design as DEF after the wires of the touched nets are removed, and list those
nets one to a line, as DEF names them (``u_x.data\[3\]``; unescaped brackets are accepted). Then
run the route and its check from the checkout::

    BUILD_DIR=build NUM_CORES=4 ECO_DEF=build/eco_patched.def ECO_NETS=build/eco_nets.txt \
      ECO_OUTPUT=build/eco_routed.def openroad -no_init -exit flow/eco_route.tcl
    BUILD_DIR=build NUM_CORES=4 ECO_DEF=build/eco_patched.def ECO_NETS=build/eco_nets.txt \
      ECO_OUTPUT=build/eco_routed.def ECO_DB=build/5_3_eco.odb \
      openroad -no_init -exit flow/eco_route_check.tcl

.. list-table::
   :header-rows: 1

   * - variable
     - meaning
   * - ``ECO_DEF``
     - the patched design, with the listed nets unrouted, written by ``write_def``
   * - ``ECO_NETS``
     - the nets to route, one a line
   * - ``ECO_OUTPUT``
     - the routed DEF; the scratch files go to a folder beside it (``eco_routed.work``)
   * - ``ECO_DB``
     - optional: the check writes the checked layout as a database here
   * - ``BUILD_DIR``, ``NUM_CORES``
     - reports go to ``$BUILD_DIR/reports``; threads of both sessions

``flow/eco_route.tcl`` stops on any error of the helper, and prints the router's violation count
as ``ECO route: N violations after detailed routing``. ``flow/eco_route_check.tcl`` stops with
``FLW-0071`` when a net with two or more pins has no wires, when any held or special net differs
from ``ECO_DEF``, or when a routed net reads back different from what the route wrote.

How it works
------------

``flow/eco_route_def.py hold`` moves every net that is not listed and not a supply net from NETS
to SPECIALNETS and writes each of its shapes as a special path. Special paths state their width
and end flush with their points, while regular wiring takes the layer's width (or the net's
nondefault rule, or the default width after ``TAPER``) and reaches half a width past each point
unless the point gives its own extension. Each wire segment therefore becomes a path that is
extended by hand, each ``RECT`` patch becomes a path along its longer side, each via stays a via
at its point, and a ``VIRTUAL`` point moves the path without a shape. The nets' nondefault rules
are dropped, since SPECIALNETS has no such property.

``flow/eco_route.tcl`` then reads the held DEF with the kit's LEFs, keeps the global route
stage's layers and track reserves (signals M2 to M7, clocks M4 to M7, 25% of every layer, 50% of
M2, 35% of M3), runs ``pin_access``, ``global_route`` and ``detailed_route -no_pin_access
-droute_end_iter 30``, and writes the result. ``splice`` replaces the listed nets' entries in
``ECO_DEF`` with the routed ones and adds any via that the router made, so every other line of
the DEF stays as it was. The check reads the spliced DEF, counts nets without wires, runs
``design_is_routed``, ``check_placement`` and ``check_antennas``, writes the DEF again and
compares every net with ``ECO_DEF`` and the routed entries with the route's output.

Test cases
----------

Both cases start from release 1.0's final DEF (the closure run's ``6_final.def``, with its fill).

- Cone: the 64 nets on the D pins of ``u_register_bridge.counter[128]`` to ``counter[191]``, and
  the 141 input nets of the 64 gates that drive them, leaving out the 9 inputs with ten or more
  pins (outputs of repair's fanout buffers and one shared gate), 205 nets in all. Their wiring was removed from the DEF.
- Buffer: two ``BUFx2_ASAP7_75t_L`` cells (``eco_buffer_0``, ``eco_buffer_1``) placed in
  five-site filler gaps near ``counter[150]`` and ``counter[170]``, in the fillers' rows and
  orientations, each put between a flop's D pin and its driver. The router had to reach the new
  cells' pins on the two split nets and the two new nets (4 nets).

The hold step was checked against OpenROAD's own reading of the wiring. The 93,051 held nets
with wires were read from the cone's patched DEF as regular wiring and from the held DEF as
special wiring, and their shapes were compared (both read with the ``odb`` Python module). Every
wire and via shape was equal, and the special side had 221,130 shapes more, exactly the number
of ``RECT`` patches in those nets, which the wire path reader does not return.

Results
-------

All runs used 4 threads for the route and 2 for the check, beside other sessions' jobs, and were
timed with ``/usr/bin/time -f "%e s %M kB"``.

.. list-table::
   :header-rows: 1

   * - run
     - nets routed
     - wall time
     - peak memory
     - violations
     - held nets equal
   * - cone, pin access run twice (first version)
     - 205
     - 733 s
     - 3.74 GB
     - 0
     - 93,259 of 93,259
   * - cone
     - 205
     - 441 s
     - 3.82 GB
     - 0
     - 93,259 of 93,259
   * - buffer
     - 4
     - 102 s
     - 3.63 GB
     - 0
     - 93,462 of 93,462
   * - check of the cone
     - 
     - 143 s
     - 1.16 GB
     - 
     - passed
   * - check of the buffer
     - 
     - 122 s
     - 1.16 GB
     - 
     - passed

The route and check runs above used the scripts of 785503e and c5c6df3. The buffer case was run
again with those of 2d3d323, which differ only in comments: the route took 115 s at 3.33 GB, the
check passed in 97 s, and the routed DEF was byte-for-byte the same as before.

The cone's route, from its log::

    eco_route_def: 93259 nets held as special wiring (1933488 shapes), 205 nets left to route, ...
    [INFO DRT-0267] cpu time = 00:17:18, elapsed time = 00:04:22, memory = 1716.41 (MB), peak = 1784.24 (MB)
    [INFO GRT-0014] Routed nets: 205
    [INFO DRT-0199]   Number of violations = 80.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:04:05, elapsed time = 00:01:23, memory = 3202.86 (MB), peak = 3732.56 (MB)
    ECO route: 0 violations after detailed routing
    eco_route_def: 205 routed nets spliced and 0 vias added, written to build/case/cone_routed.def

and its check::

    ECO route check: 0 nets with two or more pins have no wires
    [INFO ANT-0002] Found 0 net violations.
    eco_route_def: 93259 held nets compared, 0 differ; 2 special nets compared, 0 differ; 0 of 205 listed nets without wiring
    eco_route_def: 205 of 205 listed nets read back as written
    ECO route check: passed

Pin access takes most of the time: 4 min 22 s for the 148,238 pins of the cell patterns that the
cone's nets touch, against 3 s for the buffer's 10,985. The first version ran it twice, once in
``pin_access`` and again inside ``detailed_route``; with ``-no_pin_access`` the detailed route
takes the access points from the first run, which saved 292 s and also ended with 0 violations.
Of the rest of the cone's time, the hold step took 27 s, reading the DEF about 15 s and the
detailed route 83 s, which leaves 54 s for the global route, writing the DEF and the splice.

The routes differ from release 1.0's. The cone's 205 nets had 252.3 um of wire and 1,257 vias,
on M2 to M7, and now have 257.1 um and 1,250 vias, all on M2 to M4. The buffer case's nets grew
from 1.3 to 3.1 um, with the new cells.

The compare was also seen to fail: one held wire moved by 1 nm gave ``1 differ`` and exit 1, and
the patched DEF compared with itself gave ``205 of 205 listed nets without wiring`` and exit 1.

Corner spacing against special wiring, and the nets near the change
--------------------------------------------------------------------

Release 1.1's first sign-off run found 13 corner spacing violations, each between a wire that
this route drew and a held wire, though the router had reported none
(`Release 1.1 <release_1_1.rst>`_). The router's own rule check (``drt::check_drc``), run by
hand over the box from (110, 0) to (145, 25) um, found no marker at all in that route's scratch
DEF, where the held nets are special wiring, while on the ECO's final database, where they are
regular wiring, it found 55 markers against 46 in release 1.0's final database, and the 13 that
it added are exactly the 13 that sign-off named. The router checks no corner spacing against
special wiring.

Since then ``hold`` takes ``--near D`` (``ECO_ROUTE_NEAR``, 2,000 DEF units, 2 um, in the ECO
flow): every held net with a wire or via inside the box of the listed nets' cells widened by D
stays in NETS with its wiring marked FIXED, and only the nets beyond go to SPECIALNETS. The router
keeps FIXED regular wiring as it is (5,136 nets came out unchanged, below) and checks spacing
against it, as the sign-off result below bears out; that it checks every rule was not shown. Those nets also keep their
nondefault rules. On release 1.1's cone database and the 415 nets of its second pass, a route
by hand at 8 threads gave::

    eco_route_def: 5136 nets near the change held as fixed regular wiring, inside (111184 2590) (141590 53300)
    eco_route_def: 87975 nets held as special wiring (1804582 shapes), 415 nets left to route (1 with their old wiring removed), ...
    [INFO DRT-0199]   Number of violations = 234.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    ECO route: 0 violations after detailed routing

It took 1,764 s at a peak of 17.8 GB: pin access 7 min 1 s, and the first two iterations
9 min 49 s and 9 min 36 s among the fixed neighbours, against 83 s for a whole route without
them.
The 5,136 fixed nets came out of the router's DEF as they went in (compared by a short script
outside the repository), and the route check and the native write passed as in the flow.

The new stage ``7_4_window`` (``flow/eco_window_drc.tcl`` and ``eco_route_def.py window`` and
``markers``) runs the same rule check on release 1.0's final database and on the ECO's native
one, over the listed nets' cells widened by 5 um, and stops on any marker that the ECO added
between a routed net and a held net, the class that the scratch router cannot see. Other added
markers are listed and left to sign-off: markers of one net alone and markers between two
routed nets, which the router checked against each other. The check gives markers in release
1.0's window too (115 there, of five kinds: 82 end-of-line keep-out, 17 metal spacing, 9 end-of-line
spacing, 5 corner spacing, 2 minimum width), which sign-off passes, so its count alone
is no verdict. On the route above it gave::

    eco_route_def: 115 markers in the window before the change, 119 after, 8 added, 0 of them between a routed net and a held net

and on the first sign-off run's layout ``13 added, 13 of them between a routed net and a held
net`` with exit 1, which is the stage's failing case. ``signoff run signoff/extractor_eco.toml
--only routing,drc,frozen,goals`` on the route above (finished and streamed by hand with the
flow's scripts) passed frozen 7 of 7, and routing and DRC failed only on the four pending rows
of the first run, which it asked to remove, so the 8 added markers were not sign-off failures.

What is weak or unchecked
-------------------------

- The global router does not count special wiring against its capacity: it reported the same
  M2 and M3 resources (592,732 and 966,032) as in the global route stage, so it sees an empty die
  and put every route on M2 to M4. The detailed router still avoided every held shape. For a
  larger or more spread ECO the detailed router may have to detour much further than the guides
  plan, and nothing here measures that.
- Held clock nets beyond the near box lose their nondefault spacing in the scratch session, so
  the router only keeps the default spacing from them. In both test cases no routed shape came
  within a rule's spacing of the 18 nets that have one. Nets inside the near box keep their rule
  since the near hold was added. Sign-off notes that it holds nets with a nondefault rule to the
  LEF's spacing, not to the rule's.
- The window stage blocks only on an added marker whose sources name a routed net and a held
  net. A marker between a new wire and a cell's pin or a blockage, whose sources are not both
  nets, is listed and left to sign-off, on the ground that the scratch router sees cells and
  blockages as they are; nothing here tested that ground.
- The near box is the listed nets' cells widened by 2 um, and the window check's box by 5 um. A
  route that detours beyond the near box meets special wiring again, which the window check
  catches only inside its own box.
- The fixed neighbours cost time and memory: about 30 minutes and 18 GB for one pass, against
  release 1.0's whole-layout ECO stage's 2,961 s and 37.7 GB, so the saving is now in the nets kept,
  not much in time.
- Opens are checked by the router's own connectivity check on the routed nets in the scratch
  session, and the spliced nets read back exactly as routed. The check after the splice looks
  for nets without wires, not for breaks inside a net's wiring.
- No whole-design DRC of the router's own was run on the result: the window stage checks the
  change's box only, and sign-off's routing and DRC checks judge the whole layout. The router's
  violation count does not cover corner spacing against held special wiring (above).
  ``detailed_route -droute_end_iter 0`` on the whole spliced DEF (4 threads) cannot serve as
  that check, because the router wants a guide for every net. After 14 min 28 s of pin access
  over all 314,845 pins it stopped::

      [INFO DRT-0157] Number of guides:     0
      [ERROR DRT-0626] Guide loading failed.

  It took 899 s and 1.67 GB. Guides for every net would need a global route of the whole
  design, and the detailed route would then rework every net, as the ECO stage does now. The
  installed OpenROAD has no top-level ``check_drc`` command; its ``drt::check_drc``, used by the
  window stage, was found later.
- Timing was not checked on the rerouted nets, which now take lower layers.
- The check rebuilds the database from DEF, so whatever DEF does not carry (routing guides,
  access points, do-not-touch marks) is not in ``ECO_DB``. The supply pins that DEF lists under
  NETS are read as special connections and are not written there again, so the supply nets are
  compared in SPECIALNETS only.
- The ECO stage (``flow/eco.tcl``) still runs the whole detailed route. The scripts were run on
  release 1.0's final layout with the test cases above, not on a repaired ECO database.
