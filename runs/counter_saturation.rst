Release 1.1: saturating error counters
======================================

Cause
-----

Release 1.1 makes PROTOCOL_ERRORS and RECORD_ERRORS saturate at 0xFFFF_FFFF, and leaves the other
four counters wrapping (design review, DR-25). The RTL change is ``eco/rtl.patch``. No run of the
testbench comes near 2\ :sup:`32` events, so the change got a testbench of its own that preloads
the counters by force and does everything else through the ports (specification, section Counter
saturation test). The model's counters saturate and wrap in the same way (``eco/model.patch``).

Problems on the way
-------------------

- Icarus 13 cannot elaborate the patched register bridge, which indexes its counter sums by a loop
  variable::

     build/eco/src/rtl/register_bridge.sv:226: error: A reference to a net or variable (`i') is not allowed in a constant expression.

  The RTL therefore runs on Verilator 5.046, with a small model of the kit's clock gate cell, and
  netlists on Icarus as before.
- The first netlist runs read every counter as X. With hready looped back from hreadyout, the
  unknown hreadyout of power-up fed the slave through the whole fabric reset. The testbench now
  gives hready high while its bus reset is asserted, as a bus does.
- Reads into an array of two packed dimensions gave wrong words in Icarus (WELLS_OUT read the
  value forced into RECORD_ERRORS, the others X), while Verilator read them right. The testbench
  keeps its counts in flat vectors and unpacked arrays.
- Two netlist runs started together wrote the same cell model folder, and one failed to compile.
  Each run now writes its models into its own folder.

Results
-------

All runs below are of commit 9e18d18's sources (the patches as committed), made by
``make eco-counter-test NETLIST=build/eco/flow/1_synth.v`` and
``make eco-counter-test-bad NETLIST=/var/cache/clean/build/flow/6_final.v``. The ECO's netlist
came from ``make eco-synth`` (261 s), and release 1.0's final netlist from a release 1.0 build
outside this checkout. Each run makes 63 checks: 24 preload, 3 stimulus, 16 count, 6 saturate,
8 wrap and 6 reset. Verilator simulates the RTL in 0.03 s, and Icarus takes 2 to 3 minutes for a
netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 12 30 18

   * - design
     - simulator
     - result
     - time, all in
   * - patched RTL (``build/eco/src/rtl``)
     - Verilator
     - 63 of 63 pass
     - 11 to 16 s, the Verilator build
   * - ECO synthesis (``build/eco/flow/1_synth.v``, 81,568 cells)
     - Icarus
     - 63 of 63 pass
     - 153 s
   * - release 1.0 RTL (``rtl``), with ``-wraps``
     - Verilator
     - the 6 saturate checks fail, 57 pass: bad-input test passes
     - 11 to 16 s, the Verilator build
   * - release 1.0 final netlist (``6_final.v``), with ``-wraps``
     - Icarus
     - the 6 saturate checks fail, 57 pass: bad-input test passes
     - 183 s

On release 1.0 both designs read the same wrapped values:

.. code-block:: text

   CHECK saturate pair from 0xfffffffe: FAIL (PROTOCOL_ERRORS) 0xfffffffe + 2 events reads 0x00000000, expected 0xffffffff
   CHECK saturate pair from 0xffffffff: FAIL (PROTOCOL_ERRORS) 0xffffffff + 2 events reads 0x00000001, expected 0xffffffff
   CHECK saturate frame from 0xffffffff: FAIL (PROTOCOL_ERRORS) 0xffffffff + 2 events reads 0x00000001, expected 0xffffffff
   CHECK saturate frame from 0xffffffff: FAIL (RECORD_ERRORS) 0xffffffff + 1 events reads 0x00000000, expected 0xffffffff
   CHECK saturate snapshot while saturated: FAIL (PROTOCOL_ERRORS) 0xffffffff + 3 events reads 0x00000002, expected 0xffffffff
   CHECK saturate snapshot while saturated: FAIL (RECORD_ERRORS) 0xffffffff + 1 events reads 0x00000000, expected 0xffffffff
   COUNTER SATURATION FAIL: 6 of 63 checks failed

In the frame step the testbench counted 512 wells, 1 frame, 24 input stall cycles and 8 output
stall cycles at the ports, and the four wrapping counters read 0x1FF, 0, 0x17 and 7 from
0xFFFF_FFFF on every design.

Three changes of the patched RTL were also tried by hand, in copies outside the repository, and
each failed the test: an error counter that saturates only when it already reads 0xFFFF_FFFF
failed the pair from 0xFFFF_FFFE (read 0), PROTOCOL_ERRORS left wrapping failed its four saturate
checks, and all six counters saturating failed the eight wrap checks.

The patched model passes its 38 unit tests and agrees with the five cases
(``make eco-model-test``). Its two new tests failed on a copy whose error counters wrap.

Sign-off on the patched RTL
---------------------------

``signoff run signoff/extractor_eco.toml --only lock,design,bench,mutants --out
build/signoff-eco-function -j 4`` (signoff 1.6d, commit 3d3005f):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 19 s
   PASS  bench        16 of 16 items passed, 56 s
   PASS  mutants      2 of 2 items passed, 229 s
           note: all: set aside by rule, without proof, and redrawn: 15, 27. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

Mutants are 30 of 30 and 20 of 20, as in release 1.0. None of the 50 drawn lies in the new
counter logic, and sign-off's mutants do not run the counter saturation test, so this score says
nothing about the saturation. ``signoff run signoff/extractor.toml --only lock,design,bench
--out build/signoff-bench10 -j 4`` passed release 1.0's testbench on release 1.0's RTL (16 of 16
items, 43 s).

Not run
-------

- The ECO's final netlist did not exist yet. ``make eco-counter-test NETLIST=`` with it is still
  to be run.
- Coverage was not run on the patched RTL. The saturating branch of the counters is not reached
  by the testbench's twelve runs.
- No netlist simulation of the twelve runs (sign-off's gatesim) and no equivalence check of the
  ECO were run here.
