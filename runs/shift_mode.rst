Shift mode: every scan flop clocked
===================================

The shift-mode constraints held ``scan_en`` at 1 at the port. OpenSTA passes no clock edge
through a clock gate whose SE pin is held at 1, so every register behind a clock gate had no
clock in that mode. Sign-off's shift-mode setup and hold therefore covered only the free-running
flops, and the clock check and the shift views had to release ``scan_en`` to see the gated ones.

Change
------

``constraints/shift.sdc`` now holds the SE pins of the scan flops at 1, found by their cell
(``SDF*``), and leaves the port free. The clock gates then see ``scan_en`` as a timed input and
pass the clock as they do on the tester. The netlist before scan insertion has no scan flops and
gets no case. The clock check no longer releases ``scan_en`` in the shift mode. It counts the
registers that get a clock edge in each mode and fails when that count is below the netlist's
flop count. The views script writes the shift models from the same constraints, without
editing them. The comment that ``test_mode`` keeps the reset synchronizers released was wrong,
since no logic reads ``test_mode``. The integration notes now say how the tester holds the reset
pins.

Runs
----

All figures below come from the third pass's routed database (commit 0e2811b) and its extracted
parasitics, read with commit fcadfb8's scripts. A probe script outside the repository counted,
for each scan flop, whether its SI pin had a finite hold slack.

.. list-table::
   :header-rows: 1

   * - shift constraints
     - scan flops with a checked SI pin
     - gated scan flops unchecked
     - registers clocked (clock check)
   * - ``scan_en`` held at the port
     - 1,029 of 8,263
     - 7,155 of 7,155
     - fails: 7,155 clock pins without an edge
   * - scan flops' SE pins held
     - 8,263 of 8,263
     - 0
     - 8,275 of 8,275

The 8,275 registers are the 8,263 scan flops and the 12 synchronizer stages that stay off the
chains. With every flop clocked, the shift mode reads at SS::

    PROBE slow setup_wns 6.169980082404436e-10 hold_wns 2.2508162000889342e-11

and at FF::

    PROBE fast setup_wns 7.313644689865839e-10 hold_wns 8.004208407186297e-12

so shift hold at FF is +8.0 ps, the same path as the functional mode's worst hold, and the worst
scan-input hold at SS is +22.5 ps (``u_pass1.stream_last[21]``). The clock check in both modes
printed::

    [slow] PASS registers clocked: 8275 of 8275 registers in the func mode
    [slow] PASS registers clocked: 8275 of 8275 registers in the shift mode

The bad-input test of the clock check appends ``set_case_analysis 1 [get_ports scan_en]`` to the
shift constraints. The check then fails as it should::

    CHECK clock FAIL: slow: 7155 clock pins of core_clk get no clock edge in the shift mode at the slow corner; ...

Not done here
-------------

The shift views and sign-off's shift-mode timing were not rerun on this database. Both come from
the next whole run, whose record gives them.
