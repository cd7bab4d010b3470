===========================
Cluster intensity extractor
===========================

The extractor turns one color channel of a 2,048-pixel strip of the flowcell scan into one
intensity per nanowell. It samples every well from a 3x3 pixel window with weights chosen by the
well's subpixel phase, and then removes the crosstalk of the six neighbouring wells with two Jacobi
passes. The block takes four 12-bit pixels and one well record in every cycle of a 960 ps core
clock (1.042 GHz), which is the strip's camera rate of 4.17 Gpixel/s, and gives one 32-bit result
per well. It is built flat in ASAP7 with about 91,000 placed standard cells and eight SRAM macros,
and it is one of four instances in the sequencer's image-analysis ASIC.

This document is the block's specification, floorplan and clocking plan. The ports, stream
formats and registers, and every outcome at the boundary that a test needs, are given in the
extractor interface specification. Figures that include an SRAM pin rest on the kit's
typical-only SRAM model and are estimates.


Well grid
=========

A frame is R rows of 2,048 pixels, sent as 512 beats of four pixels a row. The wells form a
centred rectangular lattice, which has the connectivity of a hexagonal grid. There is one well
line per pixel row, with 512 wells at a pitch of four pixels, and odd lines are shifted by two
pixels. Well (h, m) sits on pixel row h + 1 at column c = 4m + 2(h mod 2), and its record's phase
gives the subpixel offset from there. Line h needs pixel rows h to h + 2, so a frame of R rows
has R − 2 well lines (0 to R − 3). R runs from 3 to 65,535.

The six neighbours of (h, m), in coefficient order, are:

- n = 0: (h − 2, m)
- n = 1 and 2: the left and right wells on line h − 1
- n = 3 and 4: the left and right wells on line h + 1
- n = 5: (h + 2, m)

Left and right are m − 1 and m on an even line h, and m and m + 1 on an odd line. A neighbour
counts only if its mask bit is set, its index lies in 0 to 511, and its line is a line of the same
frame (0 to R − 3 of that frame). Any other neighbour contributes nothing, whatever its mask bit
says.


Arithmetic
==========

Every product and sum is exact, and the results match the reference model
(``model/extractor_model.py``) bit for bit.

Sampling
   Pixels are 12-bit unsigned and weights are unsigned Q0.10 (10 bits). The window of (h, m) is
   pixel rows h + dr and columns c − 1 + dc for dr, dc = 0 to 2, and weight index k = 3·dr + dc
   selects one of the nine weights of the record's phase. A window pixel left of column 0 reads
   as 0, which happens only at m = 0 on even lines. The sum S = Σ w·p fits 26 bits, and the raw
   value is y = (S + 512) >> 10, rounded half up. y never exceeds 36,819.

Phases
   PHASES sets the size of the weight table and may be set from 9 to 16 without any change to
   throughput. The reference model refuses a value outside that range, and the testbench fails
   when STATUS reports one. This build uses PHASES = 9, the smallest allowed, because every
   further phase only adds cells (see Size). A record used for a well with a phase of PHASES or
   more counts one record error and is weighted as phase 0.

Jacobi passes
   Each pass forms T = Σ c_n·x_n over the neighbours that count, with c_n in Q0.8, and
   x = (256·y − T + 128) >> 8 with an arithmetic shift, saturated to 0 to 65,535. Pass 1 takes
   x_n = y_n and pass 2 takes x_n from the results of pass 1. T fits 27 bits and the difference
   needs 28 bits with sign. Because T is never negative, x never exceeds y, so the saturation at
   65,535 cannot be reached from the ports and only the saturation at 0 is exercised.

Output
   Each well leaves with its raw value y and its pass-2 result x2.


Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - unit
     - function
   * - ``pixel_input``, ``record_input``
     - AXI4-Stream slaves with three-entry input buffers at the west pins, position counters and
       marker checks
   * - ``pixel_line_buffer``
     - two 256x128 SRAMs holding the two previous pixel rows, eight pixels a word, and the window
       assembly
   * - ``weight_table``
     - PHASES x 9 staging and active weight registers in the core domain, read by phase
   * - ``sampler``
     - nine 12 x 10 products, adder tree and rounding, five stages
   * - ``record_buffer``
     - three 256x256 SRAMs, four records a word
   * - ``estimate_buffer``
     - three 256x128 SRAMs, eight 16-bit estimates a word, fixed access schedule
   * - ``jacobi_pass``
     - six 16 x 8 products, subtraction, rounding and saturation (``u_pass1``, ``u_pass2``)
   * - ``output_stream``
     - AXI4-Stream master with a three-entry skid buffer at the east pins
   * - ``line_scheduler``
     - timeline, line count, frame start and drain, the global advance and the clock-gate
       enables
   * - ``ahb_slave``, ``register_bridge``
     - AHB-Lite slave on fabric_clk, the handshake crossing into core_clk, counters and
       snapshots
   * - wrappers
     - ``sram_256x128``, ``sram_256x256``, ``clock_gate``, ``synchronizer``,
       ``reset_synchronizer``

The core datapath moves in lockstep. A registered advance signal enables every pipeline group
through its clock gate. It is high while a pixel beat is waiting (or the scheduler is draining a
frame), a record is waiting whenever the sampler needs one, and the output skid buffer has room for
everything in flight. With every stream valid and ready, advance never falls inside a frame or
between back-to-back frames, so the block sustains one well a cycle.

Each pass is at most nine cycles deep from the read of its record word to the write-back of the
estimate word that it completes. The passes share the estimate buffer at a fixed offset, so deeper
pipelining cannot absorb wire delay, and timing must be met by placement.

Counters
--------

The register bridge keeps the six 32-bit event counters in the core domain and adds each cycle's
events to them. PROTOCOL_ERRORS takes a pixel error and a record error in the same cycle, so its
increment is 0, 1 or 2, and every other counter's is 0 or 1. A SNAPSHOT copies all six into their
read registers in the cycle in which the core applies it.

In release 1.1 the two error counters, PROTOCOL_ERRORS and RECORD_ERRORS, saturate. Each counter
forms the 33-bit sum of its value and its increment, and an error counter whose sum carries out of
bit 31 loads 0xFFFF_FFFF. The carry also catches an increment of two from 0xFFFF_FFFE. WELLS_OUT,
FRAMES, INPUT_STALL and OUTPUT_STALL keep the low 32 bits and wrap, as all six do in release 1.0.
Reset, SNAPSHOT and the access rules are the same in both releases (extractor interface
specification, section Register map).


Size
====

At PHASES = 9 the block synthesizes to 82,447 standard cells, 8,275 of them flip-flops. The
timing repair, the clock tree and the hold repair bring the routed block to 91,354 cells, with
5,192 tap cells besides (run records, third pass).

Only the weight table grows with the phase count. Each phase adds nine 10-bit weights to the
staging and the active table (180 flip-flops), their write decode, and one more input to the
read-back and the phase-selection multiplexers. Every other unit is fixed, so the block
synthesizes to 71,116 + 1,259 x PHASES cells, about 91,300 at 16 phases.

.. list-table:: Synthesized cells by unit
   :header-rows: 1
   :widths: 52 24 24

   * - unit
     - fixed
     - per phase
   * - ``u_pass1`` (``jacobi_pass``)
     - 23,848
     -
   * - ``u_pass2`` (``jacobi_pass``)
     - 23,239
     -
   * - ``sampler``
     - 12,249
     -
   * - ``weight_table``
     - 760
     - 1,259
   * - ``register_bridge``
     - 2,380
     -
   * - ``estimate_buffer``
     - 2,109
     -
   * - ``record_buffer``
     - 1,977
     -
   * - ``pixel_line_buffer``
     - 1,755
     -
   * - ``record_input``
     - 683
     -
   * - ``pixel_input``
     - 579
     -
   * - ``line_scheduler``
     - 576
     -
   * - ``output_stream``
     - 490
     -
   * - ``ahb_slave``
     - 308
     -
   * - port logic and the core reset synchronizer
     - 163
     -
   * - total
     - 71,116
     - 1,259

The two passes take 57% of the cells and the sampler another 15%. The counts come from the flat
netlist. Each cell is counted in the unit whose flip-flops, macro pins or output ports it feeds,
and a cell that feeds several units is shared evenly between them. The phase selection is counted
in the weight table, although the sampler registers its output. The per-phase figure is the
weight table's growth from 9 to 12 phases, over which the other units together changed by less
than 0.3% (run records, planned size).


Timeline
========

Frames and drain
----------------

The datapath runs on one timeline of rows, each 512 advance cycles long. A timeline row is either
a pixel row of a frame or a drain row without pixels. At a frame's timeline row t the sampler
computes line t − 2, one well a cycle, so the frame's rows 0 and 1 produce no line. Pass 1 runs two
lines and DELTA wells behind the sampler, and pass 2 two lines and DELTA wells behind pass 1, with
DELTA = 64 wells. Pass 2 therefore finishes a line four rows and 128 wells after the sampler, plus
the pipeline depth and a few cycles of schedule skew.

A frame's first pixel beat is accepted only at a row boundary of the timeline, while CTRL.ENABLE
is set and no frame is in progress. That edge is the frame start. When a frame's last row has been
taken, the scheduler runs drain rows, which advance the whole timeline, sampler included, in whole
rows without pixels, until pass 2 has written the frame's last line. The sampler computes the last
line in the frame's last row, and pass 2 finishes it four rows and 128 wells later, inside the
fifth row after the frame, so DRAIN_ROWS = 5. If the next frame's first beat is waiting at a row boundary, its rows take the place of the
remaining drain rows and no cycle is lost. The previous frame's last lines then advance with the
new frame's rows, so they wait while its pixels stall. A frame that arrives after the timeline has
stopped starts within two cycles, and a frame that arrives during a drain waits for the end of
the current drain row (at most 511 cycles).

Advance and stalls
------------------

In a frame's rows, a bubble on the pixel input, or on the record input while the sampler needs a
record, stops the whole timeline. Drain rows wait for neither input. A drop of intensity_tready
stops the timeline once the output skid buffer can take no further result, so a stall while no
result is leaving delays nothing. Advance is registered, so the output skid buffer holds the beats
that are in flight when the sink stops. A gap between frames moves nothing, because the passes keep
their fixed offset on the stopped timeline.

Line count and line slots
-------------------------

One line count n advances at every timeline row, counting leading rows and drain rows as well as
well lines. It runs on across frames and is cleared only by the core reset. It counts modulo 24,
which covers both the macro rotation of six lines and the descriptor ring of eight. Line n uses
record and estimate macro (n / 2) mod 3 and line slot n mod 2 within it. The sampler writes line
slot n while the passes read older slots, and because the count never restarts, one frame's last
lines are not overwritten by the next frame's first, whatever the frame heights.

A ring of eight line descriptors, indexed by n mod 8, is written as each row starts. A descriptor
holds valid (a well line, not a leading or drain row), a frame tag that toggles at each frame
start, the line's parity and a first-line flag. A pass counts a neighbour line only if both
descriptors are valid and carry the same tag, and it sets tuser from the first-line flag, never
from the active R. Frames of different heights can therefore follow each other back to back.

Record buffer frame
-------------------

A record word holds four records, so each stream of record accesses needs one word every four
cycles. The record buffer runs a fixed four-cycle frame in which the writer, the pass-1 read and
the pass-2 read each own one phase. No record macro can see two accesses in one cycle, even when
the writer and a late pass-2 read fall on the same macro during the first 2·DELTA wells of an
even line.

Estimate buffer schedule
------------------------

An estimate word holds eight estimates, so the estimate buffer runs a fixed eight-cycle schedule.
It holds y for lines S − 4 to S and pass-1 results for lines S − 6 to S − 2, where S is the
sampler's line count. Near a line start all 12 line slots are in use. No estimate macro gets more
than five accesses in eight cycles or more than one in a cycle. The older pixel macro takes a read
and a write in every two beats and has no free slot, so no further access may be scheduled on the
pixel macros.

Slot table
~~~~~~~~~~

The tables below come from the schedule script, ``model/schedule.py``, which reads the schedule
constants from the RTL package, checks them against every line state, and prints the slots. They
are copied from its output and not edited by hand. Assertions in the buffer units check the
schedule that they state in every RTL run, and the testbench's schedule check holds every macro
access to it in the RTL and the netlist runs (see Verification plan). The same script prints the
access table of section Memories.

.. begin generated slot table

Printed by ``python3 model/schedule.py`` from ``rtl/extractor_pkg.sv``. A slot is the pass-1 well index mod 8 in the cycle of the access, and
a stream named +d or −d reads line h + d or h − d around the pass's line h.

.. table:: Estimate buffer slots

   ====  ==========================================================
   slot  accesses
   ====  ==========================================================
   0     none
   1     pass 2 reads −2, 0 and +2
   2     sampler y write, pass 1 write
   3     pass 1 reads −1 and +1
   4     none
   5     pass 1 reads −2, 0 and +2
   6     none
   7     pass 2 reads −1 and +1
   ====  ==========================================================

.. table:: Record buffer phases

   =====  ===============
   phase  access
   =====  ===============
   0      pass 2 read
   1      pass 1 read
   2      record write
   3      none
   =====  ===============

Accesses that share a slot fall on different macros, because lines two apart, and the two lines
either side of a line, never share a macro. The script checks every line state of the six-line
rotation: at most five accesses per estimate macro in eight cycles, no macro with two accesses in
a cycle or two reads in consecutive cycles, and every read finding the word it needs.

.. end generated slot table


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - instance
     - macro
     - contents
   * - ``u_pixel_line_buffer/u_row0/u_ram``, ``u_row1/u_ram``
     - 256x128
     - pixel rows r − 1 and r − 2, one row a macro, eight 12-bit pixels in bits 95:0 of a word;
       per two beats one read from each and one write of the new row into the older one
   * - ``u_record_buffer/u_bank0/u_ram`` to ``u_bank2``
     - 256x256
     - two line slots of 128 words a macro, four records a word, 54 bits each (coefficients
       and mask; the phase is used by the sampler and not stored)
   * - ``u_estimate_buffer/u_bank0/u_ram`` to ``u_bank2``
     - 256x128
     - two y line slots and two pass-1 line slots of 64 words a macro, eight 16-bit estimates a
       word

All macros are single-port. The kit's behavioural model drives X on rd_out in every cycle
without a read, so every read column loads on its own enable, one cycle after the read,
independent of advance, and holds its value through stalls. Because the schedule is fixed, a
macro's chip enable is raised only in its own slots and never speculatively, which is the energy
argument of enabling only the array that holds the data (The low-power cache design for embedded
systems, section 2; Selective way precharging for data cache energy, section 3.1). Every read
also costs macro power, which the IR-drop budget counts at 3 mW for each 256x128 and 5 mW for
each 256x256 macro, so no access may be added to the schedule below.

The kit's model ORs a write into the old word. The testbench and every simulation of sign-off
use the project's SRAM model (``tb/sram_model.sv``, behind ``tb/fakeram_256x128.sv`` and
``tb/fakeram7_256x256.sv``), which writes the new word, reads the old one in a write cycle,
keeps the kit's X-on-idle behaviour and hands each macro's pins to the testbench's schedule
check. The scan shift and four-state reset scripts use a corrected copy of the kit's file that
they make under ``build/``.

Access schedule
---------------

The table gives every access of the eight macros, as ``python3 model/schedule.py`` prints it
from the RTL package's constants. Rows and lines are numbered by the line count n. Line n is the
line that the sampler computes in row n, and its record, y and pass-1 words sit in record and
estimate macro (n / 2) mod 3, slot n mod 2. A step is the scheduler's step within its row (0 to
511) in the cycle in which the chip enable is high. Every access also needs advance, so a stall
holds the access back but never moves it to another step. Pixel macro 0 and 1 are ``u_row0`` and
``u_row1``, and record or estimate macro m is ``u_bank`` m of its buffer. An address in braces
lists its fields from the most significant bit down. An estimate address starts with the half
(0 for y, 1 for pass-1 results), and both record and estimate addresses then give the slot bit
and the word k.

.. list-table:: Macro accesses of line n
   :header-rows: 1
   :widths: 14 16 8 16 30 16

   * - stream
     - macro
     - access
     - address
     - row and step
     - when
   * - pixel write
     - pixel n mod 2
     - write
     - k
     - | row n, step 2k + 2 for k = 0 to 254
       | row n + 1, step 0 for k = 255
     - every frame row
   * - pixel read
     - both pixel macros
     - read
     - k, rows n − 1 and n − 2
     - | row n − 1, step 511 for k = 0
       | row n, step 2k − 1 for k = 1 to 255
     - row n is a line row
   * - record write
     - record of line n
     - write
     - {n mod 2, k}
     - | row n, step 4k + 4 for k = 0 to 126
       | row n + 1, step 0 for k = 127
     - row n is a line row
   * - pass 1 record
     - record of line n
     - read
     - {n mod 2, k}
     - | row n + 2, step 4k + 63 for k = 0 to 112
       | row n + 3, step 4k − 449 for k = 113 to 127
     - row n is a line row
   * - pass 2 record
     - record of line n
     - read
     - {n mod 2, k}
     - | row n + 4, step 4k + 130 for k = 0 to 95
       | row n + 5, step 4k − 382 for k = 96 to 127
     - row n is a line row
   * - sampler y write
     - estimate of line n
     - write
     - {0, n mod 2, k}
     - | row n, step 8k + 12 for k = 0 to 62
       | row n + 1, step 4 for k = 63
     - row n is a line row
   * - pass 1 write
     - estimate of line n
     - write
     - {1, n mod 2, k}
     - | row n + 2, step 8k + 76 for k = 0 to 54
       | row n + 3, step 8k − 436 for k = 55 to 63
     - row n is a line row
   * - pass 1 read −2
     - estimate of line n − 2
     - read
     - {0, (n − 2) mod 2, k}
     - | row n + 2, step 8k + 63 for k = 0 to 56
       | row n + 3, step 8k − 449 for k = 57 to 63
     - rows n and n − 2 are line rows of one frame
   * - pass 1 read −1
     - estimate of line n − 1
     - read
     - {0, (n − 1) mod 2, k}
     - | row n + 2, step 8k + 61 for k = 0 to 56
       | row n + 3, step 8k − 451 for k = 57 to 63
     - rows n and n − 1 are line rows of one frame
   * - pass 1 read 0
     - estimate of line n
     - read
     - {0, n mod 2, k}
     - | row n + 2, step 8k + 63 for k = 0 to 56
       | row n + 3, step 8k − 449 for k = 57 to 63
     - row n is a line row
   * - pass 1 read +1
     - estimate of line n + 1
     - read
     - {0, (n + 1) mod 2, k}
     - | row n + 2, step 8k + 61 for k = 0 to 56
       | row n + 3, step 8k − 451 for k = 57 to 63
     - rows n and n + 1 are line rows of one frame
   * - pass 1 read +2
     - estimate of line n + 2
     - read
     - {0, (n + 2) mod 2, k}
     - | row n + 2, step 8k + 63 for k = 0 to 56
       | row n + 3, step 8k − 449 for k = 57 to 63
     - rows n and n + 2 are line rows of one frame
   * - pass 2 read −2
     - estimate of line n − 2
     - read
     - {1, (n − 2) mod 2, k}
     - | row n + 4, step 8k + 131 for k = 0 to 47
       | row n + 5, step 8k − 381 for k = 48 to 63
     - rows n and n − 2 are line rows of one frame
   * - pass 2 read −1
     - estimate of line n − 1
     - read
     - {1, (n − 1) mod 2, k}
     - | row n + 4, step 8k + 129 for k = 0 to 47
       | row n + 5, step 8k − 383 for k = 48 to 63
     - rows n and n − 1 are line rows of one frame
   * - pass 2 read 0
     - estimate of line n
     - read
     - {0, n mod 2, k}
     - | row n + 4, step 8k + 131 for k = 0 to 47
       | row n + 5, step 8k − 381 for k = 48 to 63
     - row n is a line row
   * - pass 2 read +1
     - estimate of line n + 1
     - read
     - {1, (n + 1) mod 2, k}
     - | row n + 4, step 8k + 129 for k = 0 to 47
       | row n + 5, step 8k − 383 for k = 48 to 63
     - rows n and n + 1 are line rows of one frame
   * - pass 2 read +2
     - estimate of line n + 2
     - read
     - {1, (n + 2) mod 2, k}
     - | row n + 4, step 8k + 131 for k = 0 to 47
       | row n + 5, step 8k − 381 for k = 48 to 63
     - rows n and n + 2 are line rows of one frame

A line row is a frame row from row 2 on. Frame rows 0 and 1 add only the pixel writes of their
own row, and drain rows add nothing. In both, the passes go on with the lines still in flight. A neighbour line of line n
is one of lines n − 2 to n + 2, other than n, that is a line of the same frame, which is what the
line descriptors decide. Lines of two frames are never neighbours, because every frame starts
with two rows without a line. Frame edges therefore only remove accesses, and each word is read
a fixed number of times between its two writes:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - words
     - written in
     - reads before the next write
   * - pixel row n, 256 words
     - row n
     - one for each of rows n + 1 and n + 2 that is a line row
   * - record words of line n, 128
     - row n
     - 2, one by each pass
   * - y words of line n, 64
     - row n
     - 2 + N, by both passes on line n and by pass 1 on each neighbour line
   * - pass-1 words of line n, 64
     - rows n + 2 and n + 3
     - N, by pass 2 on each neighbour line

N is the number of neighbour lines of line n (0 to 4), so a y word is read 2 to 6 times and a
pass-1 word 0 to 4 times.


Clocks, resets and modes
========================

==============  =============  ==========  ========================
clock           function mode  shift mode  relation
==============  =============  ==========  ========================
``core_clk``    0.96 ns        10 ns       source of the datapath
``fabric_clk``  2.5 ns         10 ns       asynchronous to core_clk
==============  =============  ==========  ========================

The modes are ``func`` and ``shift``, each with its own SDC in ``constraints/``. Crossings between
the clocks go through the ``synchronizer`` wrapper or the register bridge's handshake with held
data, and are bounded by a set_max_delay of one core period (0.96 ns).

Reset synchronizers
-------------------

Each raw reset (``core_rst_n``, ``fabric_rst_n``) is synchronized in its own domain on both its
assertion and its release, so no asynchronous edge reaches a flip-flop or an output. The
``reset_synchronizer`` gives two registered outputs. ``port_block`` asserts first and gates every
handshake output of the domain. It holds the stream handshakes low, and it holds hreadyout high
and hresp OKAY, except in the data phase of an access taken while it is asserted. ``reset``
(active high) asserts one cycle later and resets the domain's logic synchronously. On release,
port_block stays asserted until the cycle after reset releases, so the ports open only when the
logic behind them is out of reset. Both are ordinary
flip-flops off the scan chains. No other flip-flop has an asynchronous reset, because no ASAP7 scan
flop has one, and every clock gate is open while reset is asserted.

Reset lengths
-------------

================  ================================================================  =============
reset             minimum low time                                                  function mode
================  ================================================================  =============
``core_rst_n``    16 core_clk cycles and 6 fabric_clk cycles, whichever is longer   15.36 ns
``fabric_rst_n``  16 core_clk cycles and 6 fabric_clk cycles, whichever is longer   15.36 ns
================  ================================================================  =============

The lengths are set by what each reset must clear, counted in edges after the raw pin falls:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - core reset
     - fabric reset
   * - two synchronizer stages, plus one edge if the first stage resolves late
     - 3 core edges
     - 3 fabric edges
   * - port_block asserts, then reset one edge later
     - edge 3 and 4
     - edge 3 and 4
   * - clock gates open with reset, gated flops clear
     - edge 5
     - edge 5
   * - request to the core dropped by the request flop, which samples port_block (fabric edge 4,
       5 when late), seen by the core side's handshake flops, which have no reset, and
       acknowledge dropped
     - none
     - about 6 core edges after the drop
   * - worst case at the function-mode clocks, from the fall
     - 6 x 0.96 = 5.8 ns
     - 4 x 2.5 + 6 x 0.96 = 15.8 ns (18.3 ns when late), which may end after the rise

The stated minimum of 15.36 ns covers the core reset with margin, and the fabric reset's first
three steps, which end by edge 6 when late, within its 6 fabric_clk cycles (15 ns). The fabric
reset's last step need not end within the pulse: port_block holds the request low through the
fourth fabric edge after the rise, and a new transfer starts only once the synchronized acknowledge
is low. From the drop, at most 5 x 2.5 = 12.5 ns after the fall, to the earliest new request, more
than 4 x 2.5 = 10 ns after the rise, the core side has at least 15.36 − 12.5 + 10 = 12.9 ns to drop
its acknowledge. It needs 5.8 ns, including a one-cycle acknowledge of an access that it had
already taken when the request fell. The core reset needs no fabric_clk cycles of its own, because
the core side answers every access with ERROR while it is blocked, and its fabric_clk count only
keeps the two rules alike. A low pulse seen at a single edge of the synchronized reset closes the
ports for one cycle and resets nothing, so every pulse must meet the minimum. The same counts hold
in shift mode, where both clocks run at 10 ns, so a reset is then at least 160 ns long.

Reset of one domain
-------------------

A core reset alone clears CTRL.ENABLE and CTRL.COMMIT, sets the active R to 3, clears every
counter and snapshot, the line count, the line descriptors and all pipeline state, and drops the
beats in flight. The weight tables (staging and active) and the staged R have no reset and keep
their contents, as do all fabric-side registers. After the reset both input streams are accepted and discarded until
software sets ENABLE again. The core side of the register bridge keeps running, and it answers every
access that it performs while its port_block is asserted with ERROR.

A fabric reset alone clears the AHB slave and the fabric half of the register bridge. It does not
touch the core, so frames in flight run on and the counters keep counting. An AHB write that had
completed before the reset is neither lost nor repeated, because the bridge's four-phase handshake
holds its data until the core has acknowledged it. An access whose address phase is taken while the
fabric ports are blocked, such as one in the first cycle after fabric_rst_n rises, is held in its
data phase until port_block releases and is then completed (extractor interface specification,
section After a fabric reset).

Resets of both domains may overlap in any order. Each must still meet its own minimum length.


Scan and clock gating
=====================

Scan flops are swapped in and stitched by location after placement. The core domain has eight
chains (``scan_in[7:0]`` to ``scan_out[7:0]``) and the fabric domain one (``scan_in[8]`` to
``scan_out[8]``), with ``scan_en`` and ``test_mode``. The core domain is cut into eight strips of
equal flop count from west to east, and each chain runs up the western half of its strip and down
the eastern half in a serpentine, so both its ends lie near the scan pins on the south edge. The
synchronizer stages stay plain flops off the chains. SDFHx1 has only an inverted output, so every
scan flop passes its bit on inverted, and a chain of odd length delivers the shifted pattern
inverted. Every chain ends on a flop that the domain reset clears, so scan_out is known in
function mode after reset. The stitch script writes a table of the chains with their lengths. Shift runs at
100 MHz on both clocks. In the RTL scan_out is tied low, and test_mode is an unread input until it is used to hold
the synchronizers' outputs inactive in test.

Clock gates are ``ICGx*`` cells behind the ``clock_gate`` wrapper, one for each pipeline group,
with SE driven by scan_en so that every gated flop shifts. A gate is enabled by advance, or by the
group's own enable for the read columns, and is open while the domain's reset is asserted. Idle
arrays and their register columns are therefore clocked only in the cycles that use them.


Timing budgets
==============

All figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV.

.. table:: Register-to-register stage budget at 960 ps

   ==========================================================  ===
   item                                                        ps
   ==========================================================  ===
   core_clk period                                             960
   setup uncertainty                                           −30
   clock to output of the scan flop (SDFHx1, LVT, about 3 fF)  −70
   setup                                                       −25
   skew between clock-tree branches                            −80
   clock OCV on the branches that are not shared               −20
   left for logic and wire                                     735
   after 5% data-path OCV (735 / 1.05)                         700
   ==========================================================  ===

The RTL is pipelined for about 700 ps of logic and wire a stage. SRAM read data arrive about 240 ps
after the clock with the 10% derate of the typical-only view, so a read column holds nothing
ahead of its register (estimate).

.. table:: Port budgets in function mode

   ======================================  ============  ============  ==========
   ports                                   input delay   output delay  clock
   ======================================  ============  ============  ==========
   ``pixel_*`` and ``pixel_tready``        430 ps        385 ps        core_clk
   ``record_*`` and ``record_tready``      500 ps        385 ps        core_clk
   ``intensity_tready``, ``intensity_*``   430 ps        385 ps        core_clk
   ``h*``                                  1.25 ns       1.25 ns       fabric_clk
   ``scan_in[7:0]``, ``scan_out[7:0]``     288 ps        288 ps        core_clk
   ``scan_in[8]``, ``scan_out[8]``         750 ps        750 ps        fabric_clk
   ======================================  ============  ============  ==========

Minimum input and output delays are 0. Ports are driven by ``BUFx2_ASAP7_75t_R`` and loaded with
4 fF. In shift mode every port has 3 ns each way. Because the records leave only 460 ps of the
period, their first register sits at the west pins, and every output leaves from a register near
its pin. The scan ports carry nothing in function mode and get 30% of their clock's period, so
that the shift paths are timed. Both reset pins are resynchronized, so every path from them ends at
a first synchronizer stage, is bounded by one core period and has no hold check. The AHB outputs
come from flip-flops during a reset too. A path from the raw fabric_rst_n pin to hreadyout could
not meet the one-period bound, because the 1.25 ns AHB output delay is subtracted from it.


Floorplan
=========

Outline
-------

The outline is a rectangle about twice as wide as it is tall. Starting utilization is (synthesized
cell area + macro area) / core area = 53%, counted as OpenROAD's initialize_floorplan counts it.
The floorplan script computes the outline from the synthesized netlist at every run, and the
area check fails when the die or the core differs from the frozen outline below. It rounds
the height to whole steps of 2.16 um (eight rows), which puts the macros' pins on M4 tracks when
they stand flush with the north edge, and gives the width the exact area. The outline is fixed at
RTL freeze. The area check accepts a starting utilization of 52.5% to 53.5% and an aspect ratio of
1.9 to 2.1 for core and die, because the row step and the core margin move the ratio by up to
0.06.

===================================================================================  ==========
item                                                                                 value
===================================================================================  ==========
five 256x128 macros (16.72 x 84.0 um)                                                7,022 um²
three 256x256 macros (33.25 x 84.0 um)                                               8,379 um²
synthesized cell area (PHASES = 9, frozen RTL)                                       9,560 um²
core area at 53%                                                                     47,105 um²
core height, 71 steps of 2.16 um                                                     153.36 um
core width                                                                           307.15 um
core margin on each side                                                             2.16 um
die                                                                                  311.47 x 157.68 um
===================================================================================  ==========

Macro band and channels
-----------------------

The eight macros stand in one band flush with the north edge, ordered by the data flow from west
to east: the two pixel macros, then three pairs of one record and one estimate macro. The macros of
a pair face each other. The kit puts every signal pin on the macro's west edge, with rd_out in the
lower 37 um and wd_in from 39 um to 77 um, so the western macro of a pair is mirrored (MY) and
the eastern one is not (R0). The register columns stand in the channel between them. Neighbouring
groups stand back to back with only their two halos (1.08 um each) between them, and the four
channels share the rest of the width equally:

   channel = (307.15 − 183.35 − 3 x 2.16) / 4 = 29.27 um (rounded down to whole sites)

.. table:: Register columns and channel need

   ===================  ===================================  =====================  =====
   channel              read span                            write span             need
   ===================  ===================================  =====================  =====
   pixel pair           two read columns of 96 (2 a row)     shared column of 96    7 um
   record and estimate  216 and 128 read bits (2.8 a row)    216-bit record column  9 um
                                                             (middle channel only)
   ===================  ===================================  =====================  =====

The slice script finds 1,536 column flops: a read column for every macro (96 bits on a pixel
macro, 216 on a record macro, 128 on an estimate macro), one write column of 96 bits shared by the
pixel macros, and one of 216 bits shared by the three record macros. A record word keeps 54 bits of
each of its four records. A 256x256 macro has a pin every 0.144 um, so its 216 read bits span 115
rows of 0.27 um and need about two scan flops (1.35 um each) a row. A 256x128 macro has a pin every
0.288 um and needs about one. A column that serves facing macros stands in the middle of their
channel, and a column shared across channels stands beside the middle macro's pins. The write
span adds hold delay cells (about 0.43 um a bit) for the 50 ps hold at the SRAM inputs. The need
assumes 60% cell density plus both halos, so the 29 um channels leave room for the first stages
of the logic that the columns feed. South of the band, 68.3 um of rows hold the sampler's adder
tree under the pixel pair, the passes under the record and estimate pairs, the AHB slave and bridge
in the southwest, and the output stream at the east edge. The floorplan script stops when a
channel would be narrower than four halos (4.32 um).

The slice script places the read-data and write-data registers of the sampler and both passes in
bit-ordered columns, with the register for bit k in the row nearest to the pin for bit k. They are
fixed before the rest of the logic is placed around them. No scripted register may be more than
2 um from its slot in the routed database.

Pins
----

Pins are placed by interface, each group in name order over its own share of an edge. West and
east pins stay below the macro band, and shares of those edges are counted from the core's south
edge to the band. Shares of the south edge are counted from the west end of the die.

================================  ==============================  =====  =================
ports                             edge                            layer  share of the edge
================================  ==============================  =====  =================
``pixel_*``                       west                            M4     5% to 30%
``record_*``                      west                            M4     32% to 62%
``intensity_*``                   east                            M4     5% to 40%
``core_clk``, ``core_rst_n``      south, at the southwest corner  M5     0.5% to 3%
``h*``                            south                           M5     6% to 70%
``fabric_clk``, ``fabric_rst_n``  south                           M5     72% to 74%
``scan_*``, ``test_mode``         south                           M5     76% to 88%
================================  ==============================  =====  =================

Signals route on M2 to M7 and the clock on M4 to M7.

Power grid and IR drop
----------------------

======  =========================================  ========  ===========
layer   use                                        width     pitch a net
======  =========================================  ========  ===========
M1, M2  rails under every row                      0.018 um  0.54 um
M5      straps over the cells and over each macro  0.12 um   5.4 um
M6      straps over the cells                      0.288 um  5.4 um
M7      straps over the cells                      0.288 um  21.6 um
M7      straps over each macro                     0.288 um  5.4 um
M8      mesh, horizontal                           1.6 um    21.6 um
M9      mesh, vertical, the block's supply pins    1.6 um    21.6 um
======  =========================================  ========  ===========

M5 connects down to the rails and, over the macros, to their supply bars on M4, and up to M8
through M6 and M7. The static drop is judged at SS (0.63 V) against 3%
per rail, which is 18.9 mV, with 3 mW for each 256x128 and 5 mW for each 256x256 macro added to
the kit model's own power. The block is fed over the full length of its M9 pins, so the drop along
M9 is small, and the worst drop is expected over a 256x256 macro.

.. list-table:: Static IR-drop estimate over a 256x256 macro, one net
   :header-rows: 1
   :widths: 65 15

   * - term
     - value
   * - macro power, 5 mW stated plus about 2.8 mW of the kit model's own
     - 7.8 mW
   * - current a net at 0.63 V
     - 12.4 mA
   * - M5 straps over the macro: six a net, 2.1 mA each spread over 84 um, fed by M8 every
       21.6 um, 3.9 ohm/um
     - 5.5 mV
   * - stacked vias M5 to M8: 24 a net, 0.5 mA each, about 5 ohm
     - 2.7 mV
   * - M8 between M9 crossings: 3.2 mA a segment of 21.6 um, 0.24 ohm/um
     - 2.1 mV
   * - estimated drop
     - 10.3 mV (55% of the limit)

The kit's RC file gives no resistance for M8 and M9, so their sheet resistance is taken equal to
M6's (0.38 ohm/sq). The cell rows add about 7 mV at three times the average power density, so the
macros set the worst drop. If the sign-off run reports more, the first lever is a finer M5 pitch
over the macros, which divides the largest term by the same factor.

With M7 straps over the cells only, the routed block read 13.2 mV on VDD and 17.5 mV on VSS at
the east estimate macro, more than the estimate, because the core grid's M7 straps (21.6 um
pitch) miss that macro and its current leaves sideways on M6. Each macro therefore has its own M7
straps at the M5 pitch. The routed block then read 7.0 mV (1.11%) on VDD and 8.6 mV (1.37%) on
VSS, both at clock buffers in the cell rows (run records, third pass), and 7.3 mV (1.16%) and
9.4 mV (1.50%) with the clock gate copies of 16 flops (run records, closure run). The straps take
2.7% of the M7 routing resource.

Clock tree
----------

core_clk enters at the southwest corner, from the registration block's tree, and most flops and
all eight macros lie north and east of it. The trunk runs with large SLVT buffers from the pin
to the centre of the core, north on M7 and east on M6, because M7 is a vertical layer and M8 is
kept for power, and a balanced tree below it also balances the gated branches. Each
SRAM clock pin (25 fF, as much as 54 flop clock pins) gets its own buffer on the parent of its
column's leaf, so the macros are balanced with their columns.

.. table:: Insertion delay estimate at the slow corner

   ==================================================  ===
   segment                                             ps
   ==================================================  ===
   trunk, 218 um on M6 and M7, four SLVT stages        100
   clock gate (ICG, about 12 fF)                       45
   balanced tree, four LVT stages to the leaf buffers  160
   leaf nets                                           15
   total                                               320
   ==================================================  ===

The estimate leaves 30 ps under the 350 ps cap, and the cap keeps this block balanced with the
registration block. Skew must be at most 80 ps. Both are measured over every flip-flop and SRAM
clock pin. Hold at the SRAM inputs (50 ps at every corner in the kit's model) is met by delay
cells between the write column and the pins, never by skewing the macro clock. SLVT cells are at
most 25% of all cells, and LVT is the default.

The built trunk has three BUFx16f SLVT root buffers instead of four stages. Each clock gate is
split into local copies of at most 16 flops, because copies of 20 to 24 flops were about 8 ps
slower on average than copies of 12 to 16 and gave the latest gate outputs. The routed tree measured 321.8 ps of insertion delay and 43.2 ps
of skew at SS in the closure run (330.1 ps and 60.8 ps with copies of 24 in the third pass).


Verification plan
=================

The testbench is self-checking and drives the top level from the test cases that the reference
model writes (``python3 model/extractor_model.py cases --out tests/cases``). Each case gives the
pixel and record beats, the frame heights and weights, the expected output beats and the expected
counters. The testbench compares every output beat, in order, with the expected beats and reads
the counters back over AHB after a SNAPSHOT. Simulations use the project's SRAM model with the
kit's X-on-idle behaviour (section Memories).

Testbench runs
--------------

The testbench has twelve runs, each named by its plusargs as design.json lists them, and the
sign-off command runs all of them. Release 1.1 runs them unchanged on its patched RTL. They check
every counter against the model below the top, and the counter saturation test covers the top.

.. list-table::
   :header-rows: 1
   :widths: 18 48 34

   * - run
     - stimulus
     - checks
   * - ``test=workload``
     - three back-to-back frames (R = 12), every stream valid and ready
     - output and counters against the model; pixels_per_cycle = 4.0 and input_stall_cycles = 0;
       activity for the power run
   * - ``test=heights``
     - frames of R = 3, 4, 9 and 10 back to back and then again, each with its own weights,
       staged and committed during the previous frame
     - output against the model, so each frame uses exactly its own R and weights
   * - ``test=gaps``
     - five frames of R = 6 with gaps of 1, 600, 3,000 and 1,500 cycles; the 600 and 1,500 cycle
       gaps end during the previous frame's drain
     - output against the model; a frame waits at most 511 cycles for its row boundary
   * - ``test=bubbles`` with ``seed=1``, with ``case=workload seed=2`` and with
       ``case=markers seed=6``
     - the heights, workload and markers cases with random bubbles on both inputs and random
       drops of intensity_tready (25% each by default)
     - output against the model with the SRAMs driving X when idle
   * - ``test=core_reset seed=3``
     - core resets of the minimum length in the leading rows, in rows whose outputs are leaving
       and in the drain, each with a CTRL read during it and followed by the restart sequence
     - no beat taken or offered while port_block is asserted; the read gives ERROR; CTRL, STATUS
       and the counters read their reset values and the weights are kept; the restarted frame
       matches the model
   * - ``test=fabric_reset seed=4``
     - a fabric reset of the minimum length in mid-frame during the workload case, then a weight
       write in the first fabric_clk cycle after the release
     - output and counters against the model, and the full rate is kept; the write is taken at
       the first edge, held for three more wait states and read back
   * - ``test=both_resets seed=5`` with ``verilator+rand+reset+2``
     - both resets from a random start state (every flop randomized) at the minimum length; both
       in mid-traffic, released in either order; each reset alone and both swept across every
       cycle of a bridge write
     - an ID read and a weight write in the first cycle after each release, checked by
       read-back; a write answered OKAY stays and none comes back; a frame then matches the model
   * - ``test=markers``
     - junk before tuser on both streams, misplaced tuser and tlast, phases of PHASES or more
     - output and PROTOCOL_ERRORS and RECORD_ERRORS against the model
   * - ``test=registers``
     - every register, access size and alignment, unmapped offsets, writes to read-only
       registers, staging writes while COMMIT is set, R below 3; 24 SNAPSHOT writes while the
       sink stalls; a frame of R = 65,535 ended by a core reset
     - responses and read-back as the interface specification gives them; the last stall that
       each snapshot holds falls in the window in which the core performs an access (interface
       specification, section After a core reset), widened by one core cycle for the event to
       reach the counter
   * - ``test=edges``
     - saturation at 0, full and empty masks, neighbours off the strip and the frame, maximum
       pixels and weights, R = 5
     - output against the model

The workload run prints ``FIGURE pixels_per_cycle``, which is four times the pixel beats accepted
divided by the cycles from the first to the last accepted beat, both counted, and
``FIGURE input_stall_cycles``, the cycles of that window with pixel_tvalid high and pixel_tready
low.

In every run the testbench also bounds the wait states of each AHB access by its kind, with the
bounds of the interface specification (sections Access rules and After a fabric reset), which add
the held cycles to an access taken while the fabric ports are blocked. Its master drives at least
one idle cycle between accesses, so the extra wait of an access that follows another at once is not
exercised. Each run prints the range of wait states that it saw for each kind. Every run also holds
each macro access to the schedule (section Schedule check).

Mutants without an effect at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four mutants of the sign-off draw add a macro read in a cycle that has no access in the schedule,
and none removes an access or turns a read into a write. No stimulus can make them visible at the
ports. A read leaves the array as it was, so such a mutant can only change the word held in a read
column. A stream or row register that serves a counted line or neighbour copies its column only
after its own read of that word, and the schedule keeps that read in place in every line state.
Any other copy feeds a line that is neither written back nor sent out, or a neighbour whose
product is forced to zero. Each of them breaks the access schedule of section Memories, and the
schedule check fails the first run in which its read occurs:

.. list-table::
   :header-rows: 1
   :widths: 24 24 26 26

   * - change
     - added read
     - why no port shows it
     - what the schedule check reports
   * - ``estimate_buffer`` resets ``request_enable[0]`` to 1
     - estimate macro 0, word 0, in the first advance cycle after each core reset
     - no line descriptor is valid yet, and a stream that is used reads its own word before it
       copies column 0
     - a read of a word not written since the core reset, in every run
   * - ``pixel_line_buffer`` requests a read on every even step
     - both pixel macros in frame rows 0 and 1, in drain rows and at step 510 of a frame's last
       row
     - rows are copied only in line rows, each from the read two steps before, and reads and
       writes fall on steps of opposite parity
     - reads of pixel words not written since the core reset, in every run
   * - ``record_buffer`` also enables macro 1 for a pass-2 read of a macro-0 line
     - record macro 1, word 0, in record phase 0
     - it falls after pass 1 has copied macro 1 (phase 3) and before pass 1 reads it again
       (phase 1), and pass 2 copies macro 0 at that time
     - a record word read more than twice, and reads after its row's last scheduled read, in
       every run that puts a line into record macro 0
   * - ``u_pass1`` takes the descriptor of line h instead of h + 2 for the +2 read whenever bit
       1 of (h + 2) mod 8 is set
     - y of line h + 2 in slot 5, also when that line lies outside the frame
     - the read falls where the slot table places it inside a frame, and the separate
       ``line_ok`` decision keeps neighbour 5 out of the sum
     - reads of y words that the schedule does not give, the first of them of words not written
       since the core reset, in every run with a frame that ends on such a line

Assertions
----------

A port checker runs beside the testbench in every run and asserts that:

- pixel_tready, record_tready and intensity_tvalid are low from the third core_clk edge of a core
  reset, and both treadys are high again by the sixth edge after a full-length reset
- an intensity beat, once offered, stays valid and unchanged until it is taken
- hresp is OKAY at every fabric_clk edge from the fourth after fabric_rst_n falls to the fourth
  after it rises, which are the edges that see port_block asserted after a full-length reset
- at those edges hreadyout is high, except in the data phase of an address phase taken at one of
  them, where it stays low until port_block releases
- every ERROR response takes exactly two cycles

The buffer units carry assertions on their macros that are checked in every run:

- no macro gets two accesses in one cycle (the record writer and both pass reads, the y write,
  the pass-1 write and the ten estimate read streams, the pixel read and write)
- every read finds the line that it needs in its word, written for that line and not yet
  overwritten by a later one
- each read column loads exactly in the cycle after a read of its macro, and never on a stall

They start at the first reset, because the state before it is random. The schedule script
checks the same schedule for every line state of the rotation.

Schedule check
--------------

The buffer units' assertions are not part of the netlists that sign-off simulates, so a
separate checker in the testbench holds every macro's chip enable and write enable to the access
schedule (section Memories). The SRAM model hands it each macro's pins at every clock edge, in
the RTL runs and in the netlist runs alike, and the checker reads no signal inside the block. It
starts at the first full-length core reset.

The checker follows the timeline from the writes. A pixel write of word 0 starts a row, and a
record write of word 0 makes that row a line row and gives it its line count mod 6. Every record
and estimate write then belongs to the latest line of its macro and slot, and every read counts
against the row whose word it finds. A row is closed eight rows after it started, when all its
scheduled reads are past, or at the end of the run. A run fails when:

- a read finds a word that was not written since the last core reset
- a word is read more often between two writes than its kind ever allows (twice for pixel and
  record words, six times for y words and four times for pass-1 words)
- a read finds a word of a closed row
- a closed row's reads and writes differ from the counts of section Memories
- a pixel row is written out of word order or into two macros, a line's record words are written
  out of order, or a line starts in the slot of the other pixel macro
- one pixel macro is read without the other, or the two at different words
- a chip enable is unknown, or a write enable or address is unknown with the chip enable high
- a macro's model does not report to the checker, as happens when a simulation uses another model

Rows that a core reset cuts short are held to the first three rules only. Each run prints how
many accesses it took and how many rows it checked. The checker counts accesses and does not
check their steps, so a read moved to another step of the same row is left to the buffer units'
assertions and to the output comparison.

Counter saturation test
-----------------------

No run of the testbench comes near 2\ :sup:`32` events, so the saturating error counters of
release 1.1 have a testbench of their own, ``tb/counter_saturation_tb.sv``, which
``eco/bench.patch`` adds and ``tests/counter_saturation.tcl`` runs. It preloads the six counters
while the block is idle, by forcing them across one core_clk edge and releasing them. In the RTL
it forces the register bridge's ``counter`` array. In a netlist it forces the output nets of the
192 counter flops, which keep their register names (``u_register_bridge.counter[k]``, with
PROTOCOL_ERRORS in bits 128 to 159 and RECORD_ERRORS in bits 160 to 191), and the script finds
them in the netlist and writes the forces. Everything else goes through the ports. Errors are
junk beats between frames and a record of phase 15, and every count is read as software reads it,
with a SNAPSHOT write to CTRL followed by AHB reads. Each preload is read back first, with
distinct values in the counters that its step does not use, so a force on the wrong flop fails.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - step
     - stimulus
     - expected after the SNAPSHOT
   * - pair, from 0xFFFF_FFFD, 0xFFFF_FFFE and 0xFFFF_FFFF
     - a junk pixel beat and a junk record taken at the same edge, and exactly one cycle in which
       both error flags are set (checked through the two flags' flops)
     - PROTOCOL_ERRORS 0xFFFF_FFFF after each; the other counters unchanged
   * - frame, from 0xFFFF_FFFF in all six
     - a junk beat on each input, then a frame of R = 3 with one record of phase 15, a 24-cycle
       pause in the records and an 8-cycle drop of intensity_tready
     - PROTOCOL_ERRORS and RECORD_ERRORS 0xFFFF_FFFF; each other counter reads n − 1 for the
       n events (at least one) that the testbench counts at the ports, so 0xFFFF_FFFF plus one
       gives 0
   * - snapshot while saturated
     - one more junk pixel beat
     - PROTOCOL_ERRORS and RECORD_ERRORS still 0xFFFF_FFFF
   * - core reset
     - a core reset of 40 ns
     - all six 0

Each counter read is one check, named by what its expected value needs: ``saturate`` where an
error counter's sum passes 0xFFFF_FFFF, ``wrap`` where another counter's does, ``count``
otherwise, and ``preload`` and ``reset`` for those reads. The RTL runs on Verilator, because
Icarus cannot elaborate the bit select of the patched counter sums, and a netlist runs on Icarus
with the kit's cell models, as the scan shift and reset checks do. ``make eco-counter-test`` runs
the patched RTL, and also ``NETLIST=path`` when it is given. Release 1.0 wraps every counter, so
``make eco-counter-test-bad`` runs release 1.0's RTL (and a release 1.0 ``NETLIST``) with
``-wraps``, which passes only when the six saturate checks fail and every other check passes.
Sign-off's mutants do not count this testbench.

Own scripts
-----------

Each script is seen to fail once on a bad input, and ``tests/checks/bad_inputs.sh`` repeats those
cases.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - script
     - measures
   * - ``flow/checks/check_slots.tcl``
     - each sliced register's distance from its slot (at most 2 um), and none missing
   * - ``flow/checks/check_clock.tcl``
     - core_clk insertion delay (at most 350 ps) and skew (at most 80 ps) over every flip-flop
       and SRAM clock pin, at SS and FF in both modes, and the slew at every pin of a clock tree
       wherever the constraints set a clock-path transition limit. In the shift mode scan_en is
       released from its case analysis, because OpenSTA passes no edge through a clock gate
       whose test enable is held at 1.
   * - ``flow/checks/check_area.tcl``
     - die and core equal to the frozen outline, starting utilization (53% within half a
       point), core and die aspect ratio (2.0 within 0.1) and the SLVT share of the standard
       cells (at most 25%)
   * - ``flow/checks/check_trunk.py``
     - at least 90% of the core_clk trunk's wire on M6 and M7, and 90% of its vertical wire on M7
   * - ``flow/checks/check_views.py``, ``flow/checks/read_views.tcl``
     - the hand-off abstract, netlist and timing models against the final DEF: size, pins,
       shapes, directions, blockage and the arcs of every port that the model's own constraints
       time, and the abstract and all four models read back by OpenROAD
   * - ``tests/scan_shift.tcl``
     - a pattern shifted through every chain of the netlist arrives intact at its scan_out
   * - ``tests/reset_four_state.tcl``
     - an Icarus simulation of the netlist from an unknown state in which no control output is
       unknown after the resets
   * - ``tests/counter_saturation.tcl``
     - release 1.1's error counters saturate and the other counters wrap, on the patched RTL and
       on a netlist (section Counter saturation test). Its bad input is release 1.0, which
       ``make eco-counter-test-bad`` repeats.


Release 1.1 ECO
===============

Release 1.1 is built as a functional ECO on release 1.0's final database, so that the floorplan,
placement, clock tree and wiring of everything outside the change stay as release 1.0 signed
them off. Release 1.0's RTL and scripts are unchanged, and make still rebuilds its database.
The RTL, testbench and model changes are patches in ``eco/``, which ``make eco-src`` applies to a
copy under ``build/eco/src``. The copy is synthesized with the frozen synthesis script, and the
ECO stages then work on release 1.0's ``6_final.odb``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - stage
     - script
     - what it does
   * - cones
     - ``flow/eco_cones.py``
     - lists the fan-in cones of the 64 error counter flops (counter bits 128 to 191) in the
       patched synthesis, back to registers, macros and ports
   * - 7_1_cones
     - ``flow/eco_cones.tcl``
     - copies the cones into the final database, moves each flop's D pin to its new cone,
       removes the gates that no longer drive anything, places the new cells beside their
       loads with every other cell locked and removes the wires of every net whose pins changed
   * - 7_2_route
     - ``flow/eco_route.tcl``, ``flow/eco_route_def.py``, ``flow/eco_route_check.tcl``
     - routes the changed nets alone, with every other net held: as fixed regular wiring inside
       the box of the changed nets' cells widened by 2 um, since the router checks no corner
       spacing against special wiring, and as special wiring outside it. It checks the spliced layout. A held net that the
       router names in a violation after the first, short pass joins the list without its old
       wires, and the route runs once more.
   * - 7_3_native
     - ``flow/eco_route_native.tcl``, ``flow/def_nets_equal.py``
     - writes the routed nets' wires into the placed database, so that every held net keeps
       release 1.0's own wires, and checks that it gives the checked route's DEF exactly
   * - 7_4_window
     - ``flow/eco_window_drc.tcl``, ``flow/eco_route_def.py``
     - runs the router's rule check on release 1.0's final database and on the ECO's, over the
       changed nets' cells widened by 5 um, and stops on any marker that the ECO added between a
       routed net and a held one
   * - final, GDS
     - ``flow/finish.tcl``, ``flow/gds.tcl``
     - fill, final database, netlist, parasitics and GDS, as in the base flow

Registers keep their names through the flow, so the new cones are joined to the database by
their drivers' names. The 64 flops keep their places, scan chains and clock branches. No clock
gate enable changes, because the register bridge's counters are clocked by ungated branches of
core_clk, so the clock tree is not excepted from the frozen check.

Cost of the change
------------------

The cost was derived from the patched synthesis and release 1.0's final database before the ECO
was routed, and the ECO's sign-off configuration holds these figures as its own goals.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - figure
     - value
     - origin
   * - cells added
     - 282
     - the 64 flops' fan-in cones in the patched synthesis
   * - cells removed
     - 220
     - release 1.0's cone gates left without loads, every one a synthesized gate
   * - cells moved
     - 0
     - every existing cell is locked while the new cells are legalized
   * - new nets
     - 282
     - one output net for each new cell, 64 of them on the flops' D pins
   * - existing nets with changed pins
     - 132
     - 68 that also feed the new cones (the 64 counter outputs, the pixel and record marker
       error flags, the record phase error flag and the core reset) and 64 that lose a removed
       gate but still drive other logic
   * - nets removed
     - 220
     - the removed gates' output nets
   * - held nets routed again
     - 1
     - core_clk_group_68, a clock net whose M2 wire shorts the output pin access of one new
       cell, named by the router in a trial route of release 1.0's database. With the nets
       near the change held as fixed regular wiring, the first pass named ``_004400_`` instead,
       one net as derived
   * - nets rerouted, at most
     - 635
     - the 414 new and changed nets, the one held net and the 220 removed nets. From the
       netlist alone the figure was 634, and it was raised to 635 after the trial route

The new cells take the place of 984 filler cells near the register bridge, which the finishing
script's filler placement refills. Fillers are not counted as cells by the frozen check.
