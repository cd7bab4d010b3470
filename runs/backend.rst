First back end: clock tree and routing
======================================

Two runs took a copy of the second placement (WNS -34.8 ps, see the placement record) through
the clock tree, repair and global routing, and into detailed routing. A third run, on the
placement of commit ce40a1a with its scan chains stitched, is the one that goes on to GDS.

Clock tree
----------

The stock tree builder put the SRAMs on a tree of their own and left the clock gates whole, so
one gate drove up to 1,440 flops across the core. On a test placement it gave 679 ps of
insertion delay and 275 ps of skew at the slow corner, against the specification's 350 ps and
80 ps. ``flow/cts.tcl`` now

- takes the eight SRAM clock pins off core_clk before the tree is built, and afterwards gives
  each its own BUFx12f on the clock input of the nearest clock gate of its register column;
- splits each of the 16 clock gates into local ICGx4 copies of at most 24 flops within 30 um,
  so that a gated flop sits one gate below the tree as an ungated flop sits one leaf buffer
  below it;
- builds a trunk of four SLVT BUFx16f from the southwest pin to the centroid of the clock
  pins, and lets the tree builder build the levels below its end net only.

``flow/checks/check_clock.tcl`` measured, over every flop and SRAM clock pin (ps, latest pin
and skew):

.. list-table::
   :header-rows: 1

   * - tree, parasitics
     - SS insertion
     - SS skew
     - FF insertion
     - FF skew
   * - stock tree, kit's clock-wire estimate
     - 679
     - 275
     - 462
     - 194
   * - own trunk and split gates, global route (run A)
     - 362
     - 85
     - 274
     - 73
   * - the same with renamed trunk nets (run B)
     - 367
     - 87
     - 268
     - 63

Both limits are missed at the slow corner by 17 ps and 7 ps. The global-route parasitics show
why: the tree builder's last level feeds some leaf buffers over unbuffered wires of about
100 um, with 138 to 171 ps of slew and 40 to 56 ps of wire delay, and the trunk itself costs
140 ps. Buffer distances of 40 and 60 um, tighter clustering, repair_clock_nets, BUFx24
buffers and a trunk to the centre of the sink region each made it worse or moved it by a few
picoseconds. The upper levels of the tree have to be built by script, with the tree builder
filling only small regions below them; that is the next change to the clock tree.

Routing
-------

Global routing has no overflow, at 17% of the derated tracks and 628 to 663 mm of wire. Detailed
routing was the problem::

    run B, pass 1: 23.5 min, 22,040 violations (M2 eolKeepOut 5,883, recheck 5,733, short 1,503; M3 next)
    run B, pass 2 at 70%: 11,147 violations, 46 min in, 27.2 GB, stopped

Both runs were stopped. The global router now keeps half of M2 and 35% of M3 free, which moved
about a fifth of the M2 demand upward with no overflow and 1.6% more wire, and detailed routing
is its own stage on 12 threads with at most 30 iterations.

.. list-table::
   :header-rows: 1

   * - run
     - after tree and repair (SS setup, FF hold)
     - after global route and repair
     - detailed route
   * - A
     - -5.3 ps, +8.6 ps (placement estimate)
     - core_clk -94.9 ps, hold -3.8 ps
     - stopped at 70% of pass 1, 6,623 violations
   * - B
     - -7.7 ps, +7.7 ps (placement estimate)
     - core_clk -17.8 ps (TNS -205.6 ps, 30 endpoints), hold +1.4 ps
     - stopped in pass 2, 11,147 violations
