Planned size by unit
====================

The specification still planned about 50,000 cells and took PHASES = 9 as the value nearest to
it, from the trial synthesis with the first synthesis settings (run records, phase count from
trial synthesis). The frozen RTL synthesizes to 82,447 cells at that phase count, which is
already the smallest that the specification allows. This run measured the size at 9, 10 and 12
phases and split it by unit, and the specification's section Size now gives the planned size
from these figures.

Synthesis
---------

PHASES = 9 is the committed value, synthesized by the flow of commit 8cdbeba::

    make synth NUM_CORES=4

    1_synth: 230.16 s, 1497412 kB peak
        82455 2.47E+04 cells
       Chip area for module '\extractor': 24695.809920

The netlist is byte for byte the one of the third pass (SHA-256 b2fd801d...). For 10 and 12
phases, ``rtl/`` and the flow's synthesis and settings scripts were copied outside the checkout,
only PHASES in the package was changed, and the copy was run as make runs it,
``BUILD_DIR=out yosys -c flow/synth.tcl``::

    PHASES = 10:  84158 2.49E+04 cells
                  Chip area for module '\extractor': 24868.787040
    PHASES = 12:  86039 2.51E+04 cells
                  Chip area for module '\extractor': 25137.131940

The stat line counts the eight macros as cells, and its area counts them at their Liberty area
(15,135.4 um²). The table gives the standard cells alone.

.. list-table:: Flat synthesis
   :header-rows: 1

   * - PHASES
     - cells
     - flip-flops
     - cell area (um²)
     - run time, peak memory
   * - 9
     - 82,447
     - 8,275
     - 9,560.5
     - 230 s, 1.5 GB
   * - 10
     - 84,150
     - 8,455
     - 9,733.4
     - 243 s, 1.5 GB
   * - 12
     - 86,031
     - 8,815
     - 10,001.8
     - 245 s, 1.6 GB

Each phase adds exactly 180 flip-flops, nine 10-bit weights in the staging and in the active
table. The whole block grew by 1,195 cells a phase from 9 to 12 phases, and by 1,703 from 9 to 10.

Split by unit
-------------

The flow synthesizes flat, so the units were split in the flat netlist. A script walks back from
every flip-flop, clock gate, macro input and output port through the combinational cells, and
counts each cell in the unit of the endpoints that it reaches. A flip-flop's unit is the first
part of its instance name, which synthesis takes from the register. A cell that reaches several
units (1,331 of them at 9 phases) is shared evenly between them. The phase selection is the one
exception. Its multiplexers lie in the weight table's RTL but feed only the sampler's
``weight_selected`` register, so their cones are counted in the weight table. The split adds up
exactly to the flat count.

As a check, the same synthesis script was run with the hierarchy kept (no ``-flatten`` and no
final ``flatten``) and a ``stat -top extractor`` per module. Its units add up to 91,047 cells at 9
phases and 95,745 at 12, 10.4% and 11.3% more than the flat netlist, with the same 8,275
flip-flops at 9 phases. The passes agree with the flat split within 1.4% and 2.9%. The sampler
and the weight table are 14% larger on their own and the smaller units 23% to 60%, because ABC
maps each unit's ports against the script's driving cell and 4 fF load (for example the 648
outputs of the record columns). With the
hierarchy kept, only the weight table changed with the phase count (13,819 to 18,558 cells, 1,580
a phase), apart from the register bridge (−34) and the record input (−7).

.. list-table:: Cells by unit in the flat netlist
   :header-rows: 1

   * - unit
     - 9 phases
     - 10 phases
     - 12 phases
     - flip-flops at 9
     - alone, 9 phases
   * - ``u_pass1``
     - 23,848
     - 24,626
     - 24,113
     - 1,535
     - 24,176
   * - ``u_pass2``
     - 23,239
     - 22,502
     - 23,062
     - 1,472
     - 23,924
   * - ``u_sampler``
     - 12,249
     - 12,476
     - 11,990
     - 648
     - 14,018
   * - ``u_weight_table``
     - 12,091
     - 13,616
     - 15,868
     - 1,630
     - 13,819
   * - ``u_register_bridge``
     - 2,380
     - 2,349
     - 2,333
     - 468
     - 3,116
   * - ``u_estimate_buffer``
     - 2,109
     - 2,127
     - 2,112
     - 420
     - 3,032
   * - ``u_record_buffer``
     - 1,977
     - 1,982
     - 2,038
     - 897
     - 3,154
   * - ``u_pixel_line_buffer``
     - 1,755
     - 1,657
     - 1,736
     - 571
     - 2,176
   * - ``u_record_input``
     - 683
     - 682
     - 682
     - 191
     - 949
   * - ``u_pixel_input``
     - 579
     - 575
     - 549
     - 160
     - 798
   * - ``u_line_scheduler``
     - 576
     - 595
     - 589
     - 86
     - 751
   * - ``u_output_stream``
     - 490
     - 490
     - 491
     - 107
     - 690
   * - ``u_ahb_slave``
     - 308
     - 309
     - 306
     - 86
     - 379
   * - port logic and ``u_core_reset_synchronizer``
     - 163
     - 164
     - 162
     - 4
     - 65
   * - total
     - 82,447
     - 84,150
     - 86,031
     - 8,275
     - 91,047

The weight table grew by 3,777 cells from 9 to 12 phases, 1,259 a phase, which leaves 760 cells
that do not depend on the phase count. All other units together changed by +0.25% at 10 phases
and −0.27% at 12, so they are taken as fixed at their 9-phase counts. That gives 71,116 cells
plus 1,259 a phase.

Placed cells
------------

The placed count is that of the third pass, read from its final database against the
synthesized netlist by instance name. The area check of that run printed::

    Area: 91354 standard cells, 11300.6 um2, and 662258 fill, decap and tap cells left out
    Area: 4506 of the netlist's cells are not in the database

and its floorplan stage::

    [INFO TAP-0004] Inserted 3032 endcaps.
    [INFO TAP-0005] Inserted 2160 tapcells.

.. list-table:: From synthesized to placed cells, third pass
   :header-rows: 1

   * - cells
     - count
   * - synthesized
     - 82,447
   * - synthesis buffers and the one tie cell, no longer in the database
     - −4,506
   * - repair buffers and clones
     - +10,954
   * - hold buffers
     - +1,574
   * - clock gate copies
     - +454
   * - clock tree buffers
     - +229
   * - tie cells, one a load
     - +184
   * - scan port buffers
     - +18
   * - placed standard cells
     - 91,354
   * - tap cells at the row ends and in the rows, not counted above
     - 5,192

The README's cells row had said that the placed count included the taps, and now gives them apart.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - specification before
     - specification now
   * - planned synthesized cells
     - about 50,000
     - 71,116 + 1,259 a phase
   * - cells a phase
     - about 1,160 (first synthesis settings)
     - 1,259, all in the weight table
   * - reason for PHASES = 9
     - nearest to 50,000 cells
     - smallest value allowed (9 to 16)

Not run
-------

- 11 and 13 to 16 phases were not synthesized. The 91,260 cells at 16 phases are an estimate,
  71,116 + 16 x 1,259.
- No other phase count was placed, so the back end's share of a phase was not measured.
- The split is an attribution. Single units moved by up to 3.3% between builds (``u_pass1``
  +778 and ``u_pass2`` −737 cells at 10 phases), because ABC maps the flat module as a whole.
  From 9 to 10 phases the weight table grew by 1,525 cells, 266 above the figure used.
- The splitting script and the copy of the synthesis script with the hierarchy kept are not in
  the repository.
- Nothing after synthesis was rerun. The placed figures are the third pass's.
