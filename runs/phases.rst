Phase count from trial synthesis
================================

The first synthesis of the full RTL was run with the phase count at 16, 12 and 9, to set
PHASES nearest the planned 50,000 placed cells. The synthesis script was the one in
``flow/synth.tcl`` at commit fd92379 (ABC mapping for delay at 700 ps, no adder map), run by
hand on a copy of the RTL with only the package value changed.

.. list-table::
   :header-rows: 1

   * - PHASES
     - cells
     - area (um², macros included)
   * - 16
     - 61,670
     - 22,996
   * - 12
     - 56,928
     - 22,442
   * - 9
     - 53,567
     - 22,021

Each phase costs about 1,160 cells (nine weights of staging and active registers and their
share of the read multiplexer). The taps, the timing repair and the clock tree add several
thousand cells after synthesis, so even 9 phases lands above 50,000 placed cells, and 9 was
chosen. Commit 8a54df8 set PHASES = 9 and regenerated the test cases.

Later synthesis settings for timing (Booth multipliers and the area-recovering ABC script, see
the placement record) raised the count at 9 phases to 68,982 cells, which is within the
specification's ceiling of 100,000 but well above the planned 50,000. The phase count is
already at its lower bound, so this is recorded and not pursued.
