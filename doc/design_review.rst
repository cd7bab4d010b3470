=============
Design review
=============

The extractor's architecture was checked against its requirements by working concrete cases
through it: frame sequences and heights, stalls and resets, area and pin counts against the
floorplan, and the timing, clock and power budgets at the slow corner. Every fault below was shown
with a failing case, and the fix stated in the table is part of the specification. DR-1 to DR-17
come from the first review of the architecture, and DR-18 to DR-21 from a second review of the
architecture with those fixes in place. DR-22 came from the netlist simulations of the first
whole sign-off run, DR-23 from the mutants that survived sign-off's draw, and DR-24 from a
reading of the shift-mode constraints against the signed-off layout. DR-25 is the failing case
behind the error counter change of release 1.1. Every serious finding names
the testbench run or flow run
that covers it, and the runs are described in the extractor specification, section Verification
plan.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - The line slots were counted from 0 in every frame. Back-to-back frames with R ≡ 3 or 4
       (mod 6), such as R = 3, 10 or 2,050, overwrite the old frame's last y, pass-1 and record
       words before pass 2 reads them.
     - serious
     - One line count runs on across frames, counts the leading rows and is cleared only by the
       core reset. Line n uses macro (n / 2) mod 3 and slot n mod 2.
     - heights run (R = 3, 4, 9, 10 back to back)
   * - DR-2
     - A gap between frames during a drain (600 cycles without pixels) moved the passes off their
       fixed offsets, so pass 1 read stale words of the next frame or the old frame's last lines
       were lost.
     - serious
     - A drain advances the whole timeline in whole rows, and a frame's first beat is accepted
       only at a row boundary (at most 511 cycles lost after a gap).
     - gaps run (1, 600, 3,000 cycles, start during a drain)
   * - DR-3
     - The kit's SRAM model drives X on rd_out without a read. A stall in the cycle after a read
       made a read column gated by advance load X one cycle later.
     - serious
     - Each read column loads on its own enable, one cycle after the read, and holds through
       stalls.
     - bubbles run with the kit's SRAM behaviour; column load assertions in the buffer units
   * - DR-4
     - Clock gates followed advance, which is low in reset, so gated flops never saw their
       synchronous reset. From an all-ones start, stale flags left as beats and intensity_tuser
       was X.
     - serious
     - Every clock gate is open while the synchronized reset is asserted, and the minimum reset
       length covers it.
     - both_resets run from a random start; four-state reset check; core_reset run
   * - DR-5
     - An AHB write in the first cycle after fabric_rst_n rose was dropped while the synchronizer
       was still in reset, yet answered OKAY.
     - serious
     - The address phase is captured in flops without reset. While port_block is asserted,
       HREADYOUT is high and HRESP OKAY, except that an address phase taken in that time is held
       in its data phase until port_block releases and is then completed. Both outputs come from
       flip-flops, because a path from the raw pin could not meet the crossing bound of one core
       period once the 1.25 ns AHB output delay is subtracted.
     - both_resets and fabric_reset runs (first-cycle write, three held wait states and
       read-back); port checker (HREADYOUT low in the held data phase)
   * - DR-6
     - The handshake outputs came from synchronously reset flops, so a beat was accepted at the
       first edge after core_rst_n fell and then lost.
     - serious
     - The handshake outputs are gated in reset (see DR-21 for the final form).
     - core_reset run
   * - DR-7
     - Static IR drop was judged at the typical corner, where the same grid reads about 1.24
       times less than at SS.
     - serious
     - The drop is judged at SS in the locked limits.
     - full sign-off run (ir)
   * - DR-8
     - A trunk to the macro band gave about 340 ps insertion, and SRAM clock pins (25 fF each)
       on leaves pushed the column flops to about 375 ps, over the 350 ps cap.
     - serious
     - Trunk on M7 with large SLVT buffers to the core centre, each SRAM clock pin on its own
       buffer, gated branches balanced, and insertion measured over flop and SRAM clock pins.
     - insertion and skew script on the routed database, every corner
   * - DR-9
     - A bar of 100,000 cells lets synthesis reach twice the planned 50,000.
     - serious, not taken
     - The 50,000 is an estimate and synthesis settings alone move the count by half, so the
       bar stays at twice the estimate. The size is tracked against 50,000 with the phase count.
     - cell count of the first synthesis in the run table
   * - DR-10
     - The record writer and a late pass-2 read share one macro for the first 2·DELTA wells of an
       even line and could meet in one cycle.
     - minor
     - The writer, the pass-1 read and the pass-2 read each own a phase of the four-cycle frame.
     - schedule script over every line state; one-access-a-cycle assertions in the buffer units,
       in every run
   * - DR-11
     - pixels_per_cycle over (last − first) cycles reads 4.0 with one stall cycle.
     - minor
     - The window is counted inclusively, and input_stall_cycles is bounded at 0 by a second
       goal.
     - workload run
   * - DR-12
     - Weights and R written live took effect at a well that varied by one between runs, and a
       phase's nine weights could be half updated.
     - minor
     - Staging registers, loaded into the active copies at a frame's first pixel beat.
     - heights run
   * - DR-13
     - The crossing bound of one core period was not locked.
     - minor
     - max_delay_ns = 0.96 in the locked limits.
     - full sign-off run (sdc)
   * - DR-14
     - A stage budget of 800 ps left out up to 80 ps of skew and 20 ps of clock OCV.
     - minor
     - The RTL is pipelined for about 700 ps a stage.
     - placed timing at the slow corner
   * - DR-15
     - (6,000 + 15,400) / (280 x 140) is 54.6%, not 53%.
     - minor
     - Outline about 284 x 142 um, recomputed from the synthesized area at RTL freeze.
     - utilization script on the floorplan
   * - DR-16
     - The stated macro power is added to the kit model's own (about 2.8 mW at speed), so the
       drop is judged at more than 3 and 5 mW.
     - minor, not taken
     - The drop is then judged at more than the stated power, never less.
     - full sign-off run (ir)
   * - DR-17
     - Not every macro has at most five accesses in eight cycles. The older pixel macro has
       eight, and near a line start the estimate buffer uses all 12 line slots.
     - minor
     - Statement corrected; DELTA is below 256 wells, and nothing more may be scheduled on the
       pixel macros.
     - schedule script on every macro, pixel macros included; access and read-line assertions in
       the buffer units, in every run
   * - DR-18
     - The active R changes while both passes still work on the previous frame, so a stale line
       slot is taken as a neighbour or a marker is set on the wrong line.
     - serious
     - Each line slot carries a descriptor with a valid flag and a frame tag, and the passes take
       neighbours and markers from the descriptors, never from the active R.
     - heights run; markers run
   * - DR-19
     - A frame can start with a half-written weight table or frame height.
     - serious
     - CTRL.COMMIT: the active copies load at a frame start only if it is set, and staging
       writes complete with ERROR while it is set.
     - registers run; heights run
   * - DR-20
     - After a core reset one source can still be inside the previous frame while the other
       starts a new one, so pixels pair with the previous frame's records indefinitely.
     - serious
     - The core reset clears ENABLE, both streams are discarded while it is clear, and software
       restarts both sources at the same frame.
     - core_reset run
   * - DR-21
     - An asynchronously asserted reset changes handshake outputs between clock edges, inside the
       neighbours' setup window.
     - serious
     - The reset is synchronized on both edges. A registered port_block gates the handshake
       outputs, hreadyout and hresp included, before the logic reset asserts, and that latency
       is counted in the minimum reset length. No output depends on a raw reset pin.
     - core_reset, fabric_reset and both_resets runs; port checker
   * - DR-22
     - Seen in the netlist simulations from random and all-ones starts: the reset-free
       address-phase flops of the AHB slave can power up as an access taken while blocked, and
       with hready looped back hreadyout then stays low through the whole fabric reset.
     - serious
     - A held address phase that has waited one edge while the synchronized reset input is
       still low is dropped. No master issues while fabric_rst_n is low, and a real first-cycle
       access sees the synchronized input high by its second edge, so DR-5 still holds.
     - both_resets run from a random start (+verilator+rand+reset+2); netlist simulations from
       three random starts and all ones; port checker
   * - DR-23
     - Four mutants of sign-off's draw each add a macro read in a cycle that the schedule leaves
       free: estimate macro 0 after a core reset, both pixel macros in rows without a line, record
       macro 1 beside pass-2 reads of macro 0, and pass 1's +2 read past a frame's last line. No
       output changes, yet each read draws macro power beyond the IR-drop budget's, and the
       buffer units' assertions are absent from the netlists that sign-off simulates.
     - minor
     - Every access of the eight macros is stated by row and step, with the reads that each word
       gets, and the testbench checks every chip enable and write enable against it through the
       project's SRAM model, in the RTL and the netlist runs alike.
     - schedule check in every bench run; sign-off mutants (30 of 30)
   * - DR-24
     - The shift mode held ``scan_en`` at 1 at the port. OpenSTA passes no clock edge through a
       clock gate whose SE pin is held at 1, so the 7,155 scan flops behind clock gates got no
       clock edge, 7,234 of the 8,263 scan flops had no shift-mode check at their scan input,
       and the shift models had to be written with ``scan_en`` free.
     - serious
     - The shift constraints hold the scan flops' SE pins at 1 and leave the port free, so every
       clock gate passes the clock as on the tester. The clock check counts the registers that
       get an edge in each mode and fails below the netlist's count.
     - clock check in the shift mode (8,275 of 8,275 registers); its bad-input test with
       ``scan_en`` held at the port
   * - DR-25
     - Release 1.0's counters all wrap. An input that keeps sending bad beats for a long run
       takes PROTOCOL_ERRORS past 0xFFFF_FFFF, and 2\ :sup:`32` + 3 errors read back as 3, which
       looks like a clean stream. PROTOCOL_ERRORS can grow by two in one cycle, so a limit that
       only stops an add at 0xFFFF_FFFF still wraps 0xFFFF_FFFE plus two to 0.
     - minor
     - In release 1.1 PROTOCOL_ERRORS and RECORD_ERRORS saturate at 0xFFFF_FFFF, on the carry of
       the 33-bit sum of the count and its increment, which also catches an increment of two.
       WELLS_OUT, FRAMES, INPUT_STALL and OUTPUT_STALL still wrap, because software reads them
       as differences.
     - counter saturation test (two errors in one cycle from 0xFFFF_FFFE, a frame and a
       SNAPSHOT at 0xFFFF_FFFF, the other four counters wrapping), on the patched RTL and on
       netlists; release 1.0 fails its six saturation checks
