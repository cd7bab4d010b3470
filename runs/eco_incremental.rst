ECO routing: why it stays a whole detailed route
================================================

The ECO stage repairs the routed database, removes the wires of every net whose pins changed and
routes those nets again. In the third pass that was 76 new or resized cells and 160 nets, yet its
detailed route took 28 minutes and 35.9 GB, because it worked the whole layout::

    [INFO DRT-0184] Done with 493685 vertical wires in 11 frboxes and 369273 horizontal wires in 6 frboxes.
    [INFO DRT-0267] cpu time = 02:32:14, elapsed time = 00:14:24, memory = 32179.20 (MB), peak = 35564.43 (MB)

The installed detailed router (OpenROAD 26Q2) has no option to route a list of nets. It routes
every net that has a route guide, and the incremental global route of the ECO writes a guide
for every net. Three ways of narrowing it were tried. None was kept, so the ECO stage is unchanged
and still reroutes the whole layout from the guides.

Tries
-----

The first two were run on the kit's sample design ``gcd`` in ``$FLOW_HOME`` (441 nets), routed
by that flow and then changed by a probe script outside the repository: the output pins of five
NAND2 cells were disconnected and connected again inside ``global_route -start_incremental`` and
``-end_incremental``, and the wires of their two nets removed, as the ECO stage does. The third
was run on the extractor itself, on the third pass's routed database, with the ECO stage's own
repair and a probe option in ``flow/eco.tcl`` that was later removed.

.. list-table::
   :header-rows: 1

   * - try
     - wires given to track assignment
     - detailed route
     - result
   * - guides on every net (the ECO stage as it is), gcd
     - 1,462 + 915
     - 65 s, 4 iterations
     - 0 violations, 433 of 441 nets with the same wires as before
   * - guides cleared on every untouched net, gcd
     - 12 + 6
     - 822 s, 20 iterations
     - 10 violations left, 61 nets changed
   * - as above, untouched wires marked FIXED, gcd
     - 12 + 6
     - 892 s, 20 iterations
     - 10 violations left
   * - guides kept on the touched nets and every net within 3 um of them, extractor
     - 253,240 + 201,186 (34,906 nets kept, 57,836 cleared)
     - stopped at 40% of the first iteration after 9 min 38 s, 33.3 GB
     - no saving over the whole route (40% after 5 min 20 s, 33.9 GB, in the third pass)

With the guides cleared, the router still reads the untouched nets' wires, but it cannot move
them aside, so the short routes of the changed nets keep the same violations through every
iteration. Keeping the neighbours' guides lets them move, but the router still builds its
workers over the whole die, and its memory and time follow the die and not the number of nets.
In the gcd case, the whole route put back 433 of the 441 nets exactly as they were, so the
whole-layout rework costs time but changes little beyond the repaired nets.

What was not tried
------------------

Routing the ECO in a smaller block cut from the layout, and a router other than the installed
one, were not tried. The ECO's detailed route therefore stays at about 30 minutes and 36 GB, and
no other heavy job may run beside it.
