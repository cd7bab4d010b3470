Power grid probe: the macro band's share of the drop
====================================================

The hand-off run's static drop was 2.09% on VDD and 2.77% on VSS at SS, both worst at the east
estimate macro (``u_estimate_buffer.u_bank2.u_ram``). The limit of 3% per rail is shared with the
chip top, which then has only 0.23% (1.4 mV) of VSS left. This probe looked for the cause in the
grid and measured one fix on the floorplan. The flow was not changed.

Cause
-----

A count of the supply shapes inside that macro's outline on the final database found M5, M6, M8
and M9 shapes of both nets, 327 and 330 vias from M4 to M5 and 48 from M5 to M6, but no M7 shape
and no via to M7. The core grid's M7 straps run at a 21.6 um pitch from 5.0 um into the core, so
the nearest pair lies at about 288 um and the next would lie beyond the core's east edge. The
macro (292.5 to 309.2 um) falls between them. Its whole current therefore leaves on M6 (0.288 um
wide) sideways to the M7 straps west of it, which is a term the specification's estimate
(Power grid and IR drop) did not count. The largest term there, the M5 straps, is not the cause.

.. code-block:: text

   macro 292464 71520 309184 155520 fakeram_256x128 R0
   VSS via VIA45_1_2_58_58 330
   VSS via via5_6_120_288_1_2_58_322 48
   VSS via via8_9_1600_1600_14_14_114_114 4
   VSS wire M5 w=120 3
   VSS wire M6 w=288 16
   VSS wire M8 w=1600 4
   VSS wire M9 w=1600 1

Fix measured
------------

The floorplan script was run into a scratch folder with three lines added to the SRAM grid,
which give every macro its own M7 straps at the M5 pitch and join them to M6 and M8::

    add_pdn_stripe -grid sram -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
    add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid sram -layers {M7 M8}

On the floorplan only the macros draw current, so both floorplans were analysed with 3 mW on
each 256x128 and 5 mW on each 256x256 macro and nothing else, fed along every M9 pin, with the
sheet and via resistances that the sign-off run used (M7 to M9 at 0.401 ohm/sq).
``analyze_power_grid`` gave:

.. list-table::
   :header-rows: 1

   * - floorplan
     - VDD worst drop
     - VSS worst drop
   * - as built (``flow/floorplan.tcl``)
     - 6.28 mV (0.90%)
     - 8.22 mV (1.17%)
   * - with M7 straps over the macros
     - 2.00 mV (0.29%)
     - 3.10 mV (0.44%)

The same analysis on the final database, with default switching activity on the cells and the
macros as above, read 2.10% and 2.78%, within 0.01 point of the sign-off run. The worst node
after the macro in the sign-off run's VSS map was a clock buffer at the west edge at 12.7 mV
(2.02%), and in its VDD map a buffer beside the east macro at 10.3 mV (1.63%). If the macros'
own share falls as in the table, those cell rows would set the worst drop. That figure is an
estimate and was not measured on a routed database.

What was not done
-----------------

The straps take about 12% of the M7 tracks over the macro band, where signals cross the band.
Neither their effect on routing and timing nor the resulting drop on a routed database was
measured, because the change needs the whole flow from the floorplan on. The attempt to rebuild
the grid on the final database in place (``pdngen -ripup`` and the grid again) stopped with
``[CRITICAL ORD-2008] unknown master term type`` before the analysis, and was not pursued.
The change is the first one for the next full pass.

The straps went into the flow in the third pass, whose sign-off run read 1.11% on VDD and
1.37% on VSS (`macro straps <macro_straps.rst>`_).
