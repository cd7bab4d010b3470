Schedule check: mutants that only add a macro read
===================================================

Cause
-----

Sign-off's mutant draw left four survivors on the testbench of commit 8cdbeba (mutants 4, 9, 13
and 19), so the figure stood at 26 of 30, just over the bar. Each mutant adds a macro read in a
cycle that the schedule leaves free, and no output changes. The buffer units' assertions would
see two of them in the RTL, but sign-off simulates a mutant as a flat netlist without those
assertions, and the testbench watched only the ports. An extra read still costs macro power
that the IR-drop budget does not allow for.

The check
---------

The specification now states every access of the eight macros by row and step, as the schedule
script prints it, and how many times each word is read between two writes (section Memories,
Access schedule). A checker in the testbench compares every chip enable and write enable with
that schedule (specification, section Schedule check). It takes the macro pins from the SRAM
model, which sign-off takes from the ``model`` list of each ``[[macro]]`` in the configuration,
for the bench and for every netlist run. The same check therefore runs on the RTL and on the
mutants' netlists. As a cross-check of the table, a scratch simulation of the heights run
printed the scheduler's step at every macro access. Every access that the RTL made was one that
the schedule script gives for that line count and step.

The first version bound a monitor into the kit's model with ``bind``, and sign-off's design
check refused it:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 10 s
           fail bench/inside: 2 places where the bench reaches inside the design: tb/macro_monitor.sv:32 bind fakeram_256x128, tb/macro_monitor.sv:39 bind fakeram7_256x256

The project's model now samples the pins itself. It writes the new word where the kit's model
ORs it into the old one, and otherwise behaves as the kit's model does. The second version
called the checker's closing task from the bench's finish task. Verilator inlines that task at
every call of the finish task, and the generated C++ grew from 13.5 MB to 69.7 MB. The checker
now closes its rows on a signal from the bench, and the C++ is 14.8 MB.

Mutant score
------------

Both runs are ``signoff run signoff/extractor.toml --only lock,design,bench,coverage,mutants
-j 4`` with signoff 1.6d. The first ran on an export of commit 8cdbeba, and the second on the
work tree that was then committed as ea638ec, which adds the check. Only documents changed
between that run and the commit.

.. code-block:: text

   before  all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 2 set aside)
           control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
           note: survivor 4 (all): rtl/estimate_buffer.sv:50: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_estimate_buffer.request_enable (Yosys's $mux, pin B, bit 0 of 3)
           note: survivor 9 (all): rtl/pixel_line_buffer.sv:91: '(step == 9'd510) ? next_line_row : line_row' stuck at 1, in the logic of u_pixel_line_buffer.read_next
           note: survivor 13 (all): rtl/record_buffer.sv:66: bit 0 of 'line[4:1] % 4'd3' stuck at 1 in 'macro_of(read_line[1]) == 2'(macro)', in the logic of u_record_buffer.request_enable (Yosys's $eq, pin A, bit 0 of 2)
           note: survivor 19 (all): rtl/jacobi_pass.sv:93: bit 1 of 'center + 3'(offset)' stuck at 0 as the condition of 'table_in[other_index]', in the logic of u_estimate_buffer.read (Yosys's $bmux, pin S, bit 1 of 3)
   after   all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 2 set aside)
           control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Mutants 15 and 27 were set aside by rule in both runs, and coverage stayed at 99.659% of lines
and 99.539% of branches. The former survivors failed these runs first, each on its netlist:

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - mutant
     - run
     - first line of the schedule check
   * - 4
     - ``test=edges``
     - ``schedule: estimate macro 0 reads word 0, which was not written since the core reset``
   * - 9
     - ``test=edges``
     - ``schedule: pixel macro 0 reads word 1, which was not written since the core reset``
   * - 13
     - ``test=bubbles,case=markers,seed=6``
     - ``schedule: record macro 1 reads word 0 of row 2 more than the 2 times of the schedule``
   * - 19
     - ``test=edges``
     - ``schedule: estimate macro 0 reads word 0, which was not written since the core reset``

Bad input
---------

Each of the four mutants was also written by hand into a copy of its RTL file outside the
repository, built with the testbench and run through all twelve runs. With the buffer units'
assertions switched off (``+verilator+noassert``), the schedule check alone failed the runs
below, and no output beat differed in any of them. With the assertions on, mutants 9 and 19
stop at those assertions in the RTL before the schedule check reports.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - mutant
     - runs failed
     - runs passed
   * - 4
     - 12 of 12
     -
   * - 9
     - 12 of 12
     -
   * - 13
     - 8 of 12
     - core_reset, both_resets, registers and edges, whose frames never put a line into record
       macro 0
   * - 19
     - 7 of 12
     - workload, fabric_reset, markers and the bubbles runs of the workload and markers cases,
       whose frames never end on a line where the mutant reads

Run time
--------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - before
     - after
   * - twelve bench runs, one after the other
     - 2.6 s
     - 2.9 s
   * - C++ that Verilator writes for the bench
     - 13.5 MB
     - 14.8 MB
   * - sign-off bench check (build and runs), ``--only lock,design,bench``
     - 51 s
     - 51 s
   * - sign-off mutants check, in the two runs above
     - 357 s
     - 289 s

A caught mutant's log ends at its first failing run, while a survivor passes all twelve, which
likely explains the shorter mutants check. Other jobs shared the machine, so every time here may
vary by some seconds.

What was not run
----------------

The lock check failed in the second run, as it did before this change, because the locked
limits now hold an outline goal that ``signoff/extractor.limits.toml`` lacks. The export had no
lock folder beside it, so its lock check read N/A. The netlist simulations of a whole sign-off
(gatesim, from random starts and all ones) and its power run now also use the project's SRAM
model, and neither has run with it yet. The mutants' own netlist runs and their unmutated
reference runs passed with it. The check counts accesses and does not check their steps, and a
row that a core reset cuts short is held only to the rules that need no count.
