Hand-off views
==============

These runs started from the final database of the second whole pass (RTL of a23324b, back end
of 474c2cf). They ran the whole sign-off again under signoff 1.6d, wrote the hand-off views,
extended the own checks, and then redid the ECO stage once to mend the port budgets that it
repaired against.

Sign-off under signoff 1.6d
---------------------------

The installed command was updated from the version of the second pass to 1.6d. The whole run
(``signoff run signoff/extractor.toml --record -j 8``, 44 minutes) ended as before::

   PASS  slack        36 of 36 items passed, 963 s
   PASS  clocks       16 of 16 items passed, 1672 s
   PASS  ir           2 of 2 items passed, 1690 s
   PASS  drc          3 of 3 items passed, 1888 s
   PASS  routing      6 of 6 items passed, 2321 s
   SIGNOFF PASS extractor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal the recorded ones in ``runs/signoff.csv``: setup +5.0 ps at SS
(u_pass1.well[0] to u_pass1.operand_low[73]), hold +1.5 ps at FF (scan_in[6] to a scan input),
port skew 30.6 ps on core_clk at SS, IR drop 2.09% on VDD and 2.77% on VSS, 83.5 mW.

ECO with the parasitics read first
----------------------------------

Sign-off's worst hold path at FF was a scan input, 6 ps below every other endpoint::

   Startpoint: scan_in[6] (input port clocked by core_clk)
   Endpoint: u_pass2.operand_high[49]$_SDFF_PN0_
                                 0.0000    0.1778 v input external delay
                                           0.0015   slack (MET)

The ECO stage had repaired hold to 8 ps at both corners, yet this path was left at 1.5 ps. The
port budgets count from the register nearest the mean clock arrival, which the constraints pick
when they are read, and the ECO read its constraints before the routed parasitics. Sessions on the
routed database before the ECO showed the cause:

.. list-table::
   :header-rows: 1

   * - session order
     - reference register (core_clk)
     - its FF arrival (ps)
     - scan_in[6] hold (ps)
   * - constraints, then parasitics (the ECO as it was)
     - u_pass1.operand_high[43]
     - 184.1
     - +8.8
   * - parasitics, then constraints (as sign-off reads them)
     - u_pass2.operand_low[22]
     - 177.7
     - +2.5

The ECO script now reads the parasitics first. Before repair it then saw hold at -23.2 ps
instead of -14.8 ps, inserted one more cell (63 new or resized cells, 128 nets routed again)
and routed clean in 2,841 s at a peak of 37.9 GB. The earlier stages still read their
constraints before any parasitics, which only moves the port budgets that the ECO repairs last.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - before
     - after
   * - setup at SS
     - +5.0 ps
     - +5.0 ps, same path
   * - hold at FF
     - +1.5 ps (scan_in[6])
     - +7.7 ps (u_pass2.operand_high[86] to u_pass2.g_pair[1].delay[50])
   * - worst input port hold at FF
     - +1.5 ps (scan_in[6])
     - +9.4 ps (scan_in[0]), scan_in[6] at +36.7 ps
   * - DRC, LVS, routing, IR drop, power
     - clean, 2.09% and 2.77%, 83.5 mW
     - unchanged

The whole sign-off run on the new GDS ended in
``SIGNOFF PASS extractor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``, and ``make checks`` passed on the new database with the same clock, slot, area and scan
figures (91,324 placed cells).

Views
-----

``make views`` wrote each timing model and each mode's constraints in a session of its own, in
about two minutes at four threads. The figures below are from the views of the final database
after the ECO. The models were written from the constraints without their input driving cell,
so their slack lines differ a little from sign-off's:

.. list-table::
   :header-rows: 1

   * - view
     - setup WNS (ps)
     - hold WNS (ps)
   * - ``extractor_slow_func.lib`` (SS)
     - +5.0
     - +7.7
   * - ``extractor_fast_func.lib`` (FF)
     - +205.9
     - +1.7

A trial model of the shift mode at SS left ``scan_out[6]`` and seven inputs without any arc,
because OpenSTA passes no edge through a clock gate whose test enable is held at 1. The views
script now writes the shift models with ``scan_en`` left free, so that every clock gate passes
the clock as in shift. On the same final database (``make views`` at two threads, about ten
minutes for all seven sessions) they read:

.. list-table::
   :header-rows: 1

   * - view
     - setup WNS (ps)
     - hold WNS (ps)
   * - ``extractor_slow_shift.lib`` (SS)
     - -2,633.0
     - +7.7
   * - ``extractor_fast_shift.lib`` (FF)
     - -2,450.4
     - +1.7

The setup figure is the path from the freed ``scan_en`` to the AHB slave's registers under the
core-to-fabric crossing bound, which cannot occur in shift, where ``scan_en`` is constant. The
shift models equal the functional ones except for the four arcs of ``scan_en``, and the views
check passed on all four models, each against the constraints that it was written from.

The first abstract marked both clock pins as USE SIGNAL, and its blockages end at the block's last
shape (156.995 um) rather than at the die's north edge (157.680 um). The views script now marks
the clock ports in the abstract, and the views check requires each of M1 to M7 to be blocked from
the west, south and east edges over the whole core.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - views (``make check-views``)
     - both functional models and the abstract read back by OpenROAD. 266 signal pins in the
       DEF, LEF, netlist and both models, every shape equal, every timed port with its arcs
   * - trunk (``make check-trunk``)
     - 197.5 um of core_clk trunk, 99.5% on M6 and M7, 99.5% of its 62.7 um vertical run on M7
   * - clock, shift mode
     - with scan_en released, 8,197 clock pins as in the functional mode: 321.8 ps and 57.6 ps at
       SS, 223.8 ps and 43.9 ps at FF
   * - area
     - die 311.472 x 157.680 um and core 307.152 x 153.360 um, equal to the frozen outline

Each new check failed on its bad input (``tests/checks/bad_inputs.sh clock views trunk``): an
abstract with one pin dropped and one moved 1 um, a model with one output's arcs removed, a model
cut short, a trunk moved to M3 and M4 (34.7% on M6 and M7), a die 30 um wider, and the late
SRAM branch in the shift mode (809.5 ps at SS).

Mutants
-------

The four survivors of sign-off's draw (4, 9, 13 and 19) were simulated against the unmutated RTL
on the twelve bench runs and 48 more runs a mutant, comparing every output in every cycle. No
output differed. Each mutant only adds a macro read whose data no output uses, so no new test
was added. The argument for each is in the specification (Testbench runs, Mutants without an
effect at the ports). The mutant figure stays at 26 of 30, exactly at the bar.
