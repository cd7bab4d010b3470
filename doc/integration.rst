Integration notes
=================

The extractor is handed to the chip top as a hardened block with one outline, one supply pair
and two clocks. You place it as a macro from its abstract, time it from its Liberty models or
flat from its netlist and parasitics, and join its supply pins on M9. The ports and their
protocols are in the interface document, and the plan and its budgets in the specification.

Views
-----

``make views`` writes every view into ``build/views`` from the final database, and
``make check-views`` reads them back and holds them to the layout. ``make eco-views`` and
``make eco-checks`` do the same for release 1.1 into ``build/eco/views``, from the ECO's final
database. Release 1.1 keeps release 1.0's outline, pins, placement outside the change and clock
tree, so its abstract and pin table are release 1.0's, and only its netlist, parasitics, timing
models and GDS are new. All of these are part of ``make signoff``. ``make port-margins`` times the block flat from the views (see Timing
budgets). Release 1.0's views come from the closure run's build, and the release record
(Release 1.0: release sign-off, hand-off views and a new user's walk) lists each file with its
size and what it was checked against.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``extractor.gds``
     - the routed and filled layout, streamed with the kit's layer map. The SRAMs are the kit's
       abstract macros, and their layout is not in the file.
   * - ``extractor.lef``
     - the abstract: a CLASS BLOCK of 311.472 x 157.680 um, its signal pins on M4 and M5 and its
       supply pins on M9, with M1 to M9 blocked over the whole block
   * - ``extractor.v``
     - the scan-inserted netlist of the final database, without fill and tap cells and without
       supply ports
   * - ``extractor.spef``
     - the parasitics of the final database, extracted with the kit's RC rules, for both SS and
       FF: the kit has one set of RC rules, and sign-off's SS and FF extractions equal this file
       but for the date line
   * - ``extractor_slow_func.lib``, ``extractor_fast_func.lib``
     - timing models of the functional mode at SS (0.63 V, 100 C) and FF, each written in a
       session with only its own corner loaded
   * - ``extractor_slow_shift.lib``, ``extractor_fast_shift.lib``
     - timing models of the scan shift mode at SS and FF, written the same way (see Scan)
   * - ``extractor_func.sdc``, ``extractor_shift.sdc``
     - the block's constraints of each mode as the layout resolves them, for flat timing with the
       netlist and parasitics
   * - ``slice.tcl``, ``slots.tsv``
     - the slice script and the slot of every sliced register that it placed

Placement and pins
------------------

The block must be placed in R0 so that its pins keep their edges. The input streams enter on
the west edge, the intensity stream leaves on the east edge, and AHB-Lite, both clocks, both
resets and the scan ports are on the south edge. ``core_clk`` is at the southwest corner, 7.6 um
from the west edge, and comes from the registration block's tree. The macro band lies along the
north edge, so no pin is on that edge. Your routes must not cross the block on any layer.

Every signal pin is 0.096 um from its neighbours, and the positions below are pin centres along
the edge, from the die's southwest corner (y on the west and east edges, x on the south edge).
They were read again from the closure run's final DEF. The floorplan script sets them, so they
are the same in every run since RTL freeze.

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 55 12 10 23

   * - pins
     - edge
     - layer
     - position (um)
   * - ``record_tdata[63:0]``, then tlast, tready, tuser and tvalid
     - west
     - M4
     - 27.084 to 33.516
   * - ``pixel_tdata[47:0]``, then tlast, tready, tuser and tvalid
     - west
     - M4
     - 61.356 to 66.252
   * - ``intensity_tdata[31:0]``, then tlast, tready, tuser and tvalid
     - east
     - M4
     - 38.604 to 41.964
   * - ``core_clk``, ``core_rst_n``
     - south
     - M5
     - 7.596, 7.692
   * - ``haddr``, ``hrdata``, hready, hreadyout, hresp, hsel, ``hsize``, ``htrans``, ``hwdata``, hwrite
     - south
     - M5
     - 108.492 to 116.652
   * - ``fabric_clk``, ``fabric_rst_n``
     - south
     - M5
     - 136.812, 136.908
   * - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - south
     - M5
     - 156.108 to 157.836
   * - ``test_mode``
     - south
     - M5
     - 190.092

The abstract blocks M1 to M9 over the whole outline, so the top must route around the block and
must not drop vias onto it, except onto the M9 supply pins.

Clocks and latency
------------------

Both clocks are propagated inside the block. The models carry the clock tree's latency as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which the top's tree builder and timer
read to balance the block against the registration block.

.. table:: Clock latency in the models of the closure run (rise, ps)

   ==============  ============  ============
   clock           SS min, max   FF min, max
   ==============  ============  ============
   ``core_clk``    240, 292      169, 211
   ``fabric_clk``  42, 49        29, 35
   ==============  ============  ============

The own clock check on the final layout of the closure run measured a core_clk insertion delay
of at most 321.8 ps at SS and 229.3 ps at FF over every flip-flop and SRAM clock pin, against the
cap of 350 ps. That check, not the model, is the figure judged against the cap. The two are
computed differently and are not expected to agree.

Balance the registration block's core_clk sinks against the block's mean arrival, which is also
the reference of the port budgets: the same check measured 299.7 ps at SS and 208.3 ps at FF
from the ``core_clk`` pin, with the sinks within 43.2 and 36.7 ps of each other. fabric_clk
arrives at 78.8 ps at SS and 47.0 ps at FF on average, over 86 pins within 3.8 ps.

Timing budgets
--------------

The ports were closed to the budgets of the specification (Timing budgets), each counted from the
mean clock arrival at the block's registers. The models turn those paths into setup and hold
arcs against the clock ports, so the top's own paths to the block are judged on the models alone.

The reference is the mean arrival of the port's clock at the block's registers: in the block's
constraints each input and output delay is given with ``-reference_pin`` on the clock pin of the
register whose arrival is nearest that mean at every corner. The written constraints
(``extractor_func.sdc``, ``extractor_shift.sdc``) name those registers, so a flat run at the top
uses the same reference.

The models were written from the constraints without their driving cell (BUFx2_ASAP7_75t_R on
every input). A driving cell on the clock ports would otherwise be counted into every arc, and
the top's real drivers would be counted twice. The reset ports have setup arcs only, since each
ends at a two-edge synchronizer in its own domain and has no hold check. ``scan_en`` and
``test_mode`` have no arcs in the functional models, because the mode holds them at 0, and
``test_mode`` has none in the shift models.

.. table:: Port margins from the views of the closure run, function mode (worst over each bus, ps)

   ======================================  ========  =======  ========  =======
   ports                                   SS setup  SS hold  FF setup  FF hold
   ======================================  ========  =======  ========  =======
   ``pixel_tdata``, tlast, tuser           171.0     85.8     324.5     33.8
   ``pixel_tvalid``                        58.7      59.6     246.0     23.1
   ``pixel_tready`` (out)                  239.1     193.4    389.3     101.5
   ``record_tdata``, tlast, tuser          66.9      52.4     233.7     24.6
   ``record_tvalid``                       17.7      74.0     186.8     29.4
   ``record_tready`` (out)                 234.5     189.4    383.9     102.4
   ``intensity_tready``                    45.0      79.1     212.8     38.6
   ``intensity_*`` (out)                   209.6     93.4     371.9     45.4
   AHB-Lite inputs (``h*``)                852.5     35.8     1021.1    12.0
   AHB-Lite outputs                        757.3     97.3     971.8     46.8
   ``scan_in`` (in)                        362.4     45.6     494.1     12.6
   ``scan_out`` (out)                      452.9     99.2     530.0     46.5
   ``core_rst_n``, ``fabric_rst_n``        621.7     none     731.9     none
   ======================================  ========  =======  ========  =======

``make port-margins`` wrote these figures (``build/views/port_margins.tsv``) by timing the block
flat from ``extractor.v``, ``extractor.spef`` and each mode's written constraints, with one corner
loaded a session, against a BUFx2 driver and with minimum input and output delays of 0. The same
runs gave the block's worst setup slack at SS as +7.4 ps and its worst hold slack at FF as
+6.0 ps, sign-off's figures for the closure run. The narrowest hold margins at the ports are ``hwdata`` (12.0 ps) and
``scan_in`` (12.6 ps) at FF. In the shift mode every port but the resets has more than 6 ns of
setup margin, the resets keep their one-period bound, the hold margins are those of the function
mode, and ``scan_en`` has 108.4 ps of hold at SS and 63.3 ps at FF. The top's flat timing can
read a block's inner hold a few picoseconds worse than the block alone, so time hold flat with
the netlist and parasitics before you add skew at the block's clock pins.

Scan
----

.. table:: Scan chains

   ======  ==============  ======
   chain   clock           flops
   ======  ==============  ======
   0       ``core_clk``    1,022
   1 to 7  ``core_clk``    1,023
   8       ``fabric_clk``  80
   ======  ==============  ======

The chains are stitched by location, shift at 100 MHz, and invert, because the scan flops have only
a QN output. ``scan_en`` selects shift and enables every clock gate. ``test_mode`` is read by no
logic.

Hold both reset pins high, released, in shift and in capture, from at least four edges of each
clock before the first shift to the end of the pattern set. The reset synchronizers are plain
flops outside the chains, and they take their state only from the reset pins, so with the pins
held high their outputs stay released and no register is reset in the middle of a pattern. A
pattern that drives a reset pin low resets the domain from the third edge on, as in function.

The shift constraints hold the SE pin of every scan flop at 1 and leave the ``scan_en`` port
free. OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so a case
on the port would leave every gated register unclocked. With the port free, every clock gate
passes the clock as it does in shift, all 8,275 registers are clocked, and ``scan_en`` gets setup
and hold arcs at the clock gates against both clocks. Hold ``scan_en`` at 1 by case analysis at
the top in shift, on the port of the block's model or on the scan flops' SE pins in a flat run.
The shift models are written from these constraints. In the closure run's views they differ from
the functional ones in the ``scan_en`` arcs, and elsewhere only in the clock ports' latency and one
arc of ``record_tvalid`` at FF, each by less than 0.01 ps.

.. table:: ``scan_en`` arcs in the shift models of the closure run (rise, ps)

   ==============  =========  ========  =========  ========
   related clock   SS setup   SS hold   FF setup   FF hold
   ==============  =========  ========  =========  ========
   ``core_clk``    273        120       143        95
   ==============  =========  ========  =========  ========

Only the clock gates' test enables are timed, and every clock gate is in the core_clk domain, so
``scan_en`` has no arcs against ``fabric_clk``. The hold arcs are positive because the enable's
buffer tree is shorter than the clock tree. Launch ``scan_en`` from the tester side late enough,
or time it as a static signal at the top.

Power
-----

VDD and VSS are the block's supply pins, 1.6 um wide vertical straps on M9 at 21.6 um a net, over
the full height of the core. M8 and M9 carry only power. The static drop was judged with each
net fed along all of its M9 pins, at SS with the workload run's activity and 3 mW for each 256x128
and 5 mW for each 256x256 macro. In the closure run it read 1.16% on VDD and 1.50% on VSS. The
limit of 3% per rail is shared with the top, so the top's grid may add at most 1.84% on VDD and
1.50% (9.4 mV) on VSS at the block's pins. You must connect every M9
strap over its length, or give the block more of the limit.

The total power in the workload run was 84.4 mW at SS. Power, drop and the paths through the
SRAMs are estimates, because the SRAM views are typical only.

Slice script
------------

``slice.tcl`` places the read and write registers of the sampler and both passes in bit-ordered
columns beside the SRAM pins that they serve, and writes each register's slot into ``slots.tsv``.
It runs on the scan-swapped floorplan, before global placement. No sliced register is more than
2 um from its slot in the routed database, and the slot check read 0.000 um. If you reroute the
block, keep those registers fixed, or run the slot check again.

Rebuilding the views
--------------------

Every view is rebuilt from a checkout with ``make views`` (add ``NUM_CORES=8`` to match the
closure run's thread count), which first builds every stage that it lacks, from synthesis to the
filled GDS. Each stage is redone only when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - view
     - made by
   * - ``extractor.gds``
     - a copy of ``build/flow/6_final.gds``, which ``flow/gds.tcl`` streams from the final DEF
       through ``flow/gds.py`` (``make gds``)
   * - ``extractor.lef``
     - ``flow/views.tcl`` with ``VIEW=lef``
   * - ``extractor_{slow,fast}_{func,shift}.lib``
     - ``flow/views.tcl`` with ``VIEW=liberty``, ``VIEW_CORNER`` and ``VIEW_MODE``, one session
       each; the model's own constraints are written beside it as ``*_model.sdc``
   * - ``extractor_{func,shift}.sdc``
     - ``flow/views.tcl`` with ``VIEW=sdc`` and ``VIEW_MODE``
   * - ``extractor.v``, ``extractor.spef``
     - copies of ``build/flow/6_final.v`` and ``6_final.spef``, both written by the finish stage
       (``flow/finish.tcl``)
   * - ``slice.tcl``, ``slots.tsv``
     - a copy of ``flow/slice.tcl``, and the slot table that it wrote in the slice stage

``make check-views`` reads the views back and holds them to the final layout, and
``make port-margins`` times them flat. To rebuild only the views from an existing final
database, delete ``build/views`` and run ``make views`` again: no stage runs, except that a
folder built before the GDS stream had its content stamp streams the GDS once more, equal to
the old one but for its write dates.

Estimates and limitations
-------------------------

- The SRAMs' timing and power views are typical only. The constraints derate the macros'
  cells by 10% instead of 5% at both corners, so every path that starts or ends at a macro pin is
  an estimate, as are the block's power (84.4 mW at SS) and its static drop.
- One set of RC rules serves both corners, so the SPEF is the same at SS and FF.
- The kit has no LVS deck, so the layout's metal was traced to the cells' pins and no devices
  were extracted.
