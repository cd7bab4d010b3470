Placement at 960 ps
===================

Three placement runs decided the synthesis settings and showed where the RTL is tight. All
three are timed at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5% OCV on cells and
nets, 10% on the SRAMs and 30 ps of setup uncertainty, with scan flops and clock gates in.

First placement, 16 phases
--------------------------

The first netlist, mapped by ABC for delay without the kit's adder cells, placed with 8,589
failing endpoints. Repair reached only part of the way::

    Iter | ... |    WNS   |   StTNS    | ... | Worst
       0 | ... | -302.385 |   -87296.5 | ... | u_sampler.assembly[126]/D
   final | ... | -190.510 |   -74426.7 | ... | u_sampler.row_sum[23]/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

The worst paths were the sampler's row sums (three 12 x 10 products and their sum in one stage)
and the passes' pair sums (two 16 x 8 products and their sum). ABC built the products as long
carry chains. Synthesis now maps multipliers with Booth encoding (``synth -booth``) and runs the
flow's area-recovering ABC script, which maps for delay first. That took both stages from about
-190 ps to met with wires ignored, for about 20% more cell area.

Second placement, 9 phases
--------------------------

With PHASES = 9 and the new synthesis settings, placement ended at WNS -34.8 ps and TNS
-994.7 ps, with hold at +4.4 ps, 77,104 instances and 55.8% utilization.

Third placement, commit ce40a1a
-------------------------------

This run includes the AHB slave change that drives HREADYOUT and HRESP from flops only. The
raw fabric_rst_n pin reached both outputs before, and that path missed the one-period bound on
asynchronous inputs by 383 ps, because the 1.25 ns AHB output delay is subtracted from it. It
now ends at the first synchronizer stage::

    core_clk_wns_ps -53.9
    fabric_clk_wns_ps 843.0
    setup_tns_ps -1023.7
    hold_wns_ps 4.7
    instances 78060
    utilization 0.5588

The worst path is the pass-1 pair sum, which is all SLVT after repair, about 36 cells deep::

    u_pass1.operand_c[27]/CLK -> ... (Booth select, partial products, adder) ... -> u_pass1.pair_sum[47]/D
    data arrival 946.5 ps, required 892.7 ps, slack -53.9 ps

The sampler's row sums follow at -40 ps. Both sit at the limit of what one stage of about
700 ps holds, and the pass cannot take another stage because of its nine-cycle bound. The
placement target of the specification's plan (within about 5% of the period, -48 ps) is missed
by 6 ps here, after two earlier runs met it (-34.8 ps and -27.5 ps); the spread comes from
synthesis and repair, not from the floorplan. Repair with the clock tree built recovers this
(see the back-end record), so the RTL was left as it is. Pre-encoding the coefficients in the
operand stage would take the Booth select out of this path if more margin is needed.

Layout
------

.. image:: place.png
   :width: 600

The eight macros stand in the north band in the planned order, the pairs face each other, and
the 1,536 sliced column registers (green) stand in the channels beside the SRAM data pins. The
logic fills the south half.
