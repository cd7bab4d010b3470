Second whole pass: RTL freeze and the scripted back end
=======================================================

The first whole sign-off run missed setup by 143 ps on the passes' pair sums, left 93 slew
misses and one hold miss after routing, and failed gate-level simulation on the AHB slave's
power-up state. This pass changed the RTL once for those findings, built the clock tree by
script, and added an ECO stage on the routed database. Its RTL is the frozen RTL.

RTL change, commit a23324b
--------------------------

The worst paths of the first run ended on ``u_pass1.pair_sum``: two 16 x 8 products and
their sum in one stage, with the sampler's row sums close behind. Each pass now forms the
products of the low and high coefficient nibbles in one stage and adds the four partial
products in the next, and the sampler registers its nine products before the row sums. The
AHB slave now drops an address phase seen in the cycle that its reset synchronizer releases,
so that no start state of the reset-free address flops can hold HREADYOUT low.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (ce40a1a)
     - this pass (a23324b)
   * - synthesized cells
     - 68,982
     - 82,455
   * - synthesized area (um², macros included)
     - 
     - 24,695.8
   * - core, die (um)
     - 299.376 x 149.040, 303.696 x 153.360
     - 307.152 x 153.360, 311.472 x 157.680
   * - starting utilization, core ratio
     - 53.00%, 2.009
     - 52.99%, 2.003
   * - placement WNS, TNS (ideal clocks)
     - -53.9 ps, -1,023.7 ps
     - -5.0 ps, -22.1 ps
   * - placement hold, instances, utilization
     - +4.7 ps, 78,060, 55.8%
     - +4.8 ps, 93,886, 56.1%

Gate-level simulation of the new synthesized netlist passed 12 of 12 runs, from random and
all-ones start states among them, where the old netlist failed all of them. The testbench
passed 16 of 16 tests, with 99.66% line and 99.54% branch coverage and 26 of 30 and 20 of 20
mutants killed.

Clock tree
----------

The back-end record ended with the tree builder's upper levels as the cause of the missed
insertion delay and skew. ``flow/cts.tcl`` now builds them itself::

    Clock tree: 8 SRAM clock pins on buffers of their own
    Clock tree: 16 clock gates split into 470
    Clock tree: 1034 free-running flops on 86 group buffers
    Clock tree: 564 sinks, 3 root buffers, 21 tree buffers, 16 taps, first node at (144.3, 64.2) um

The 564 sinks (split gates, group buffers and SRAM buffers) are clustered into 16 taps of 20
to 51 sinks, which a tree of 21 buffers under three root repeaters reaches in equal levels, and
the tree builder fills only the 16 tap nets. A 117-fanout BUFx24 net in the first scripted tree
read 414 ps of slew and 138 ps of wire delay at FF, so repair now caps fanout at 24 with 20%
slew and 10% capacitance margins.

After the tree, setup and hold repair on the placement estimate gave::

    Repair: after the tree setup WNS -2374.6 ps TNS -889346.5 ps, hold WNS -31.8 ps TNS -20019.9 ps
    Repair: after setup repair setup WNS -26.7 ps TNS -2040.8 ps, hold WNS -31.8 ps TNS -20147.1 ps
    Repair: after hold repair setup WNS -26.7 ps TNS -2040.8 ps, hold WNS 10.0 ps TNS 0.0 ps
    Repair: after legalization setup WNS -25.6 ps TNS -2049.6 ps, hold WNS 6.1 ps TNS 0.0 ps

Every failing path in that report starts at scan_en, which the flow leaves free so that shift
paths get hold repair, and ends on ``u_ahb_slave.access_address`` under the one-period bound on
asynchronous inputs. With scan_en held at 0, as in the functional mode, core_clk met by
+3.2 ps in the trial run of the same tree. The figures before repair were not read path by
path.

ECO on the routed database
--------------------------

The first run's misses after routing (slew, one hold endpoint) had no stage that could repair
them. ``flow/eco.tcl`` reads the routed database with its extracted parasitics at both
corners, runs repair_design, setup repair at the slow corner and hold repair at both, locks
every cell that repair left alone while the new and resized cells are legalized, removes the
wires of every net whose pins changed, and routes those nets again. Extraction runs in a
session of its own (``flow/extract.tcl``), because extract_parasitics drops the router's
patches from the database that it works on.

A trial on the first run's routed database, with the old RTL, gave::

    slew misses at SS            163 -> 0
    setup WNS                    -143.0 ps -> -93.7 ps
    hold WNS                     -1.3 ps -> +8.0 ps
    1572 new or resized cells, 0 moved, 2810 nets to route again

Its detailed route began at 14,499 violations in the first iteration and took about 28 GB,
because the router reworks every tile that a rerouted net crosses. That trial was not followed
to the end, since the RTL change above replaced its netlist.

Routing
-------

Global routing had no overflow, at 19.7% of the derated tracks (M2 36.1%, M3 31.7%) and
729.7 mm of wire. Repair on the global-route estimate took setup from -35.9 ps to +3.9 ps with
hold at +5.2 ps::

    Route: after global route setup WNS -35.9 ps TNS -5223.2 ps, hold WNS 3.9 ps TNS 0.0 ps
    Route: after repair on the global route setup WNS 3.9 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps

Detailed routing on 12 threads converged in eight iterations (15,291, 1,165, 681, 16, 3, 2, 2
and 0 violations), with 595.6 mm of wire, M6 and M3 the busiest, and 966,140 vias::

    Route: 0 violations after detailed routing
    5_2_route: 3783.79 s, 33795620 kB peak

On the extracted routed wires, the ECO stage read::

    ECO: routed, extracted setup WNS -12.3 ps TNS -145.6 ps, hold WNS -14.8 ps TNS -29.2 ps, 0 slew and 0 capacitance misses
    ECO: after repair, before legalization setup WNS 5.2 ps TNS 0.0 ps, hold WNS 8.0 ps TNS 0.0 ps, 0 slew and 0 capacitance misses
    ECO: 62 new or resized cells, 0 moved, 126 nets to route again

These slacks are the flow's, with scan_en free and both corners in one session.

The ECO changed 62 cells and routed 126 nets again. Its detailed route still reworked the
whole layout (iterations at 166, 49, 48 and 0 violations), so the stage took 49.5 minutes and
37.2 GB::

    ECO: 0 violations after detailed routing
    ECO: after the ECO, extracted setup WNS 5.0 ps TNS 0.0 ps, hold WNS 7.7 ps TNS 0.0 ps, 0 slew and 0 capacitance misses
    5_3_eco: 2970.77 s, 37234816 kB peak

The worst setup path after the ECO, from the stage's own report at the slow corner (trimmed),
decodes the well index into the coefficient select of pass 1's low-nibble products. Its launch
clock arrives 40 ps later than its capture clock::

    Startpoint: u_pass1.well[0]$_SDFF_PP0_
    Endpoint: u_pass1.operand_low[73]$_SDFF_PN0_
                          291.1  291.1   clock network delay (propagated)
         15   26.6   82.0   47.0  433.3 ^ place19177/Y (BUFx4_ASAP7_75t_SL)
         24   32.2   72.6   45.1  681.9 v fanout21398/Y (BUFx4f_ASAP7_75t_SL)
                    15.5    0.2 1171.6 ^ u_pass1.operand_low[73]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                          251.0 1211.0   clock network delay (propagated)
                          -30.0 1181.0   clock uncertainty
                           17.3 1198.3   clock reconvergence pessimism
                          -21.7 1176.6   library setup time
                                   5.0   slack (MET)

Sign-off
--------

``signoff run`` on the GDS of this pass, in both modes at SS, TT and FF, passed every check
that it judged. It ended in SIGNOFF FAIL only because each row of the pending list had nothing
left under it::

    FAIL  slack        36 of 38 items passed
            fail pending/setup/func/SS: nothing fails under the pending row extractor:slack:setup/func/SS: remove the row
            fail pending/hold/*/FF: nothing fails under the pending row extractor:slack:hold/*/FF: remove the row
    SIGNOFF FAIL extractor (not signed off): 24 passed; failed: gatesim, slack, clocks, electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

The rows were removed and the whole run was made again on the same GDS with the configuration
of commit 116675b, with the same figures::

    SIGNOFF PASS extractor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - first whole run
     - this pass
   * - setup, func, SS
     - -143.0 ps
     - +5.0 ps, u_pass1.well[0] to u_pass1.operand_low[73]
   * - hold, func and shift, FF
     - -1.3 ps
     - +1.5 ps, scan_in[6] to u_pass2.operand_high[49] (scan input)
   * - slew at SS, worst pin
     - 93 pins over 320 ps
     - 0 over, 255 ps
   * - clock-pin slew at TT
     - 66.7 ps (limit 60)
     - 45.8 ps
   * - clock latency and skew (signoff, SS)
     - 280.7 ps, 67.1 ps
     - 277.1 ps, 52.1 ps
   * - port skew, core_clk (SS, limit 48 ps)
     - 
     - 30.6 ps
   * - gate-level simulation
     - 0 of 24
     - 24 of 24 (12 on the synthesized and 12 on the final netlist)
   * - static IR drop, VDD and VSS
     - 1.75%, 2.61%
     - 2.09%, 2.77%
   * - power (workload window, SS)
     - 81.6 mW
     - 83.5 mW, 53.6 mW of it in the macros
   * - placed cells, cell area, utilization
     - 76,648, 9,906 um²
     - 91,323, 11,297 um², 57.0%
   * - wire, vias
     - 551.9 mm
     - 595.7 mm, 966,384
   * - DRC, LVS, routing
     - clean
     - clean (0 router and deck violations, 0 opens, 0 shorts, no signal above M7)

Own checks
----------

``make checks`` on the final database of this pass passed every check:

- Clock: core_clk insertion 321.8 ps and skew 57.6 ps at SS, 223.8 ps and 43.9 ps at FF, over
  8,197 flop and SRAM clock pins in the functional mode. In the shift mode the check sees
  only the 1,042 free-running pins, because OpenSTA passes no edge through a clock gate whose
  test enable is held at 1, so the gated branches are not measured there.
- Slots: 1,536 sliced registers, largest distance 0.000 um, none missing.
- Area: starting utilization 52.99%, core ratio 2.003, die ratio 1.975, SLVT 8.78% of 91,323
  cells in the final database (11.41% of the synthesized netlist).
- Scan shift: 9 chains, 8,263 flops (1,022 or 1,023 a chain on core_clk, 80 on fabric_clk),
  every chain flushed.
- Four-state reset: every control output known after each reset, alone and together.

RTL freeze
----------

The RTL is frozen at commit a23324b: 82,447 synthesized cells and 24,695.8 um² of synthesized
area, macros included (9,560.5 um² of cells and 15,401.4 um² of macros). At 53% starting
utilization and 2:1, the outline is a core of 307.152 x 153.360 um (ratio 2.003) in a die of
311.472 x 157.680 um, at 52.99%. A later RTL change needs a reason from a report, a review
finding or a failing test.

Left open
---------

- The ECO's detailed route reworks the whole layout even for a few dozen nets, which costs
  about 50 minutes a round.
- The flow's own slack reports start with scan_en paths that the functional mode holds
  constant, so the flow's WNS after the tree (-25.6 ps) is not the functional figure.
- The core_clk trunk is not forced onto M7: the tree builds it with resistance-aware layer
  assignment, and its buffers are placed by script.
