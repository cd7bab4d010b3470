First whole sign-off run
========================

The placement of commit ce40a1a went on through the scan stitch, the clock tree and repair
(as in the back-end record), global routing with half of M2 and 35% of M3 kept free, detailed
routing, fill and GDS, with the scripts of commit 1371347. ``signoff run`` then judged the
routed GDS in both modes at the SS, TT and FF corners.

Routing
-------

With the freer M2 and M3, detailed routing on 12 threads converged where the earlier runs had
not::

    [INFO DRT-0199]   Number of violations = 14799.    (pass 0)
    [INFO DRT-0199]   Number of violations = 1598.
    [INFO DRT-0199]   Number of violations = 1015.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Route: 0 violations after detailed routing
    5_2_route: 1314.84 s, 29722444 kB peak

Verdict
-------

::

    SIGNOFF FAIL extractor (not signed off): 23 passed; failed: gatesim, slack, clocks,
    electrical, sdc, record

lock, size, structure, design, bench, crossings, equiv, rtl, coverage, mutants, placement,
macros, grid, routing, parasitics, corners, power, ir, drc, lvs, constrained, exceptions and
goals passed. antenna is not applicable (the kit has no antenna rules).

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack, setup/func/SS
     - -143.0 ps, 78 endpoints, TNS -1.676 ns
     - u_pass1.operand_c to u_pass1.pair_sum: two 16 x 8 products and their sum in one stage
   * - slack, hold/func/FF and hold/shift/FF
     - -1.3 ps, one endpoint
     - u_record_buffer.g_column[0].captured[28] to u_pass2.record_stream[28]; no hold repair
       after routing
   * - slack, hold/shift at SS, TT and FF
     - -52.6 ps, reset pin to the first synchronizer stage
     - the shift-mode constraints timed the reset pins as synchronous inputs
   * - electrical, slew
     - 93 pins over 320 ps at SS (worst 394.9 ps), 74 at TT, 154 at FF
     - no design repair after routing
   * - clocks, slew at TT
     - 66.7 ps against 60 ps on one pin, u_estimate_buffer.read_done[1]
     - a leaf of the clock tree
   * - sdc, scan ports in the functional mode
     - no budget, driver or load for scan_in and scan_out
     - the configuration gave none
   * - gatesim
     - 24 of 24 runs fail from random and all-ones starts
     - the AHB slave's address-phase flops have no reset, so a start state that looks like
       an access taken while the ports are blocked holds HREADYOUT low through the fabric reset
   * - record
     - runs/signoff.csv had no row
     - written by the rerun below

The shift-mode constraints now bound the reset pins as asynchronous, as the functional ones
do, and the configuration gives the scan ports their functional budget (30% of the core
period), driver and load. Neither changes the layout, so the timing group was run again on the
same GDS with ``--record``: sdc, constrained and exceptions pass, the reset hold misses are
gone, and the other misses stand as above. They are listed in ``signoff/pending``.

A second whole run on the same GDS, with these constraints, the configuration of commit
f67c352 and the pending list, gave the same figures. Every failing item in it is a pending row
except record's ``listed`` item (11 figures of the function and layout groups missing from
``runs/signoff.csv``, since the recording run took the timing group alone), which was then
added to the pending list as well. No run has been made since, so SIGNOFF OPEN is expected
but not seen.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells, cell area
     - 76,648, 9,906 um²
   * - core, die
     - 299.376 x 149.040 um, 303.696 x 153.360 um
   * - wire length
     - 551.9 mm
   * - power (workload window, SS)
     - 81.6 mW, of which 53.6 mW in the macros (kit model plus 3 and 5 mW each)
   * - static IR drop
     - VDD 1.75% (11.0 mV), VSS 2.61% (16.4 mV), limit 3%
   * - clock latency, skew (signoff, mean over registers; SS)
     - 280.7 ps, 67.1 ps

Own checks on the final database
--------------------------------

All of them pass (``make checks`` targets, run by hand on the same database):

- Clock (``flow/checks/check_clock.tcl``, extracted SPEF): core_clk insertion 343.9 ps and
  skew 73.9 ps at SS, 247.7 ps and 62.4 ps at FF, over 7,879 flop and SRAM clock pins.
- Slots: 1,536 sliced registers, largest distance 0.000 um.
- Area: starting utilization 53.00%, core ratio 2.009, SLVT 19.01% of 76,648 cells.
- Scan shift: 9 chains, 7,944 flops, every chain flushed (983 to 984 flops on core_clk, 79 on
  fabric_clk).
- Four-state reset: every control output known after each reset.

The power and IR figures rest on the kit's typical-only SRAM models and are estimates.
