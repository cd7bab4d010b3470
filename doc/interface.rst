===================
Extractor interface
===================

The extractor takes flat-fielded pixels and per-well records on two AXI4-Stream slaves and gives
one intensity per well on an AXI4-Stream master, all three on core_clk. An AHB-Lite slave on
fabric_clk holds the frame height, the weight table, the enables and the counters. This document
gives what is seen at those ports and registers, and the outcome wherever two requests meet on
one address or resource. The arithmetic and the timeline are given in the extractor
specification.


Ports
=====

Clocks and resets
-----------------

================  =========  =====  ==========  ========================================================
name              direction  width  clock       description
================  =========  =====  ==========  ========================================================
``core_clk``      in         1      core_clk    datapath clock, 960 ps
``core_rst_n``    in         1      any         core domain reset, active low, asynchronous at the pin
``fabric_clk``    in         1      fabric_clk  register clock, 2.5 ns, asynchronous to core_clk
``fabric_rst_n``  in         1      any         fabric domain reset, active low, asynchronous at the pin
================  =========  =====  ==========  ========================================================

Pixel input
-----------

================  =========  =====  ========  =========================================
name              direction  width  clock     description
================  =========  =====  ========  =========================================
``pixel_tvalid``  in         1      core_clk  beat valid
``pixel_tready``  out        1      core_clk  beat taken at an edge where both are high
``pixel_tdata``   in         48     core_clk  four 12-bit pixels
``pixel_tuser``   in         1      core_clk  first beat of a frame
``pixel_tlast``   in         1      core_clk  last beat of a row (beat 511)
================  =========  =====  ========  =========================================

Record input
------------

=================  =========  =====  ========  ===========================================
name               direction  width  clock     description
=================  =========  =====  ========  ===========================================
``record_tvalid``  in         1      core_clk  record valid
``record_tready``  out        1      core_clk  record taken at an edge where both are high
``record_tdata``   in         64     core_clk  one well record
``record_tuser``   in         1      core_clk  first record of a frame
``record_tlast``   in         1      core_clk  last record of a line (m = 511)
=================  =========  =====  ========  ===========================================

Intensity output
----------------

====================  =========  =====  ========  ===================================
name                  direction  width  clock     description
====================  =========  =====  ========  ===================================
``intensity_tvalid``  out        1      core_clk  result valid, held until taken
``intensity_tready``  in         1      core_clk  sink ready, may fall in any cycle
``intensity_tdata``   out        32     core_clk  raw value and intensity of one well
``intensity_tuser``   out        1      core_clk  well (0, 0) of a frame
``intensity_tlast``   out        1      core_clk  last well of a line (m = 511)
====================  =========  =====  ========  ===================================

AHB-Lite slave
--------------

=============  =========  =====  ==========  =====================================================
name           direction  width  clock       description
=============  =========  =====  ==========  =====================================================
``hsel``       in         1      fabric_clk  slave select
``haddr``      in         12     fabric_clk  byte offset in the 4 KB window
``htrans``     in         2      fabric_clk  NONSEQ and SEQ start a transfer, IDLE and BUSY do not
``hwrite``     in         1      fabric_clk  write when high
``hsize``      in         3      fabric_clk  must be 3'b010 (32 bits)
``hwdata``     in         32     fabric_clk  write data, in the data phase
``hready``     in         1      fabric_clk  previous transfer complete on the bus
``hreadyout``  out        1      fabric_clk  this slave's transfer complete
``hrdata``     out        32     fabric_clk  read data
``hresp``      out        1      fabric_clk  0 OKAY, 1 ERROR
=============  =========  =====  ==========  =====================================================

Scan
----

=============  =========  =====  =====  ================================================================
name           direction  width  clock  description
=============  =========  =====  =====  ================================================================
``scan_en``    in         1      both   shift enable, also the SE input of every clock gate
``test_mode``  in         1      none   held low in function mode; not read by the logic in this release
``scan_in``    in         9      both   chain inputs, bits 7:0 on core_clk, bit 8 on fabric_clk
``scan_out``   out        9      both   chain outputs, same order; low until the chains are stitched
=============  =========  =====  =====  ================================================================


Stream formats
==============

.. table:: Pixel beat (beat k of a row)

   =====  ======================
   bits   field
   =====  ======================
   11:0   pixel at column 4k
   23:12  pixel at column 4k + 1
   35:24  pixel at column 4k + 2
   47:36  pixel at column 4k + 3
   =====  ======================

.. table:: Record

   ===========  ==============================================================
   bits         field
   ===========  ==============================================================
   8n + 7 : 8n  overlap coefficient c_n of neighbour n = 0 to 5, unsigned Q0.8
   53:48        neighbour mask, bit n for neighbour n
   55:54        reserved, ignored
   59:56        phase, 0 to PHASES − 1
   63:60        reserved, ignored
   ===========  ==============================================================

.. table:: Intensity beat

   =====  ===============================
   bits   field
   =====  ===============================
   15:0   intensity x2, the pass-2 result
   31:16  raw value y
   =====  ===============================

A frame is R rows of 512 pixel beats in raster order, and it needs R − 2 lines of 512 records,
in line order and m = 0 to 511 within a line. It gives the same number of intensity beats in the
same order. Every pixel beat of a frame carries tlast exactly on beat 511 of its row, and tuser
only on its first beat. Records carry tlast on m = 511 and tuser on the frame's first record.
Intensity beats carry tuser on well (0, 0) of each frame and tlast on m = 511 of every line.


Register map
============

The slave decodes a 4 KB window and accepts 32-bit accesses only. Bits not listed read as 0 and
are ignored on write.

====================  ===============  ======  ======  =============================================
offset                name             access  domain  contents
====================  ===============  ======  ======  =============================================
0x000                 ID               RO      fabric  0x4349_4501
0x004                 CTRL             RW      core    bit 0 ENABLE, bit 1 COMMIT, bit 2 SNAPSHOT
0x008                 FRAME_HEIGHT     RW      core    bits 15:0 staged R
0x00C                 STATUS           RO      core    bit 0 frame in progress (pixel side),
                                                       bit 1 timeline busy (frame or drain),
                                                       bit 2 COMMIT pending, bits 12:8 PHASES,
                                                       bits 31:16 active R
0x010                 WELLS_OUT        RO      core    intensity beats taken by the sink
0x014                 FRAMES           RO      core    frames started (first pixel beat accepted)
0x018                 INPUT_STALL      RO      core    cycles with pixel_tvalid high and
                                                       pixel_tready low
0x01C                 OUTPUT_STALL     RO      core    cycles with intensity_tvalid high and
                                                       intensity_tready low
0x020                 PROTOCOL_ERRORS  RO      core    marker errors and discarded beats of both
                                                       inputs, saturating from release 1.1
0x024                 RECORD_ERRORS    RO      core    records used for a well with a phase of
                                                       PHASES or more, saturating from release
                                                       1.1
0x100 + 4·(9p + k)    WEIGHT[p][k]     RW      core    bits 9:0 staged weight k of phase p,
                                                       p < PHASES, k = 0 to 8
====================  ===============  ======  ======  =============================================

With PHASES = 9 the weights occupy 0x100 to 0x240. Offsets with p of PHASES or more are
unmapped.

.. table:: CTRL fields

   ===  ========  ==================================================================
   bit  field     behaviour
   ===  ========  ==================================================================
   0    ENABLE    written as given and read back as stored
   1    COMMIT    a write of 1 sets it and a write of 0 leaves it; reads 1 while
                  pending; cleared by the frame start that loads the staging
                  registers
   2    SNAPSHOT  a write of 1 copies every counter into its read register; reads 0
   ===  ========  ==================================================================

The counters are 32 bits wide and are cleared by the core reset. A counter register reads the
value copied by the last SNAPSHOT, which is 0 after a core reset. PROTOCOL_ERRORS adds the pixel
and the record errors of a cycle, so it can grow by two in one cycle. Each beat counts at most one
protocol error, whatever is wrong with it.

In release 1.1, PROTOCOL_ERRORS and RECORD_ERRORS saturate at 0xFFFF_FFFF and hold there until a
core reset, so that a long run of faults never reads back as a small error count. From
0xFFFF_FFFE, a pixel error and a record marker error in the same cycle give 0xFFFF_FFFF. WELLS_OUT,
FRAMES, INPUT_STALL and OUTPUT_STALL wrap from 0xFFFF_FFFF to 0, because software reads them as
the difference of two snapshots. Release 1.0 wraps all six counters.

Access rules
------------

An access is an address phase with hsel high, htrans NONSEQ or SEQ and hready high. IDLE and BUSY
transfers complete at once with OKAY. An access completes with the two-cycle ERROR response and
changes nothing when:

- hsize is not 3'b010 or haddr[1:0] is not 0
- the offset is unmapped
- it writes ID, STATUS or a counter
- it writes FRAME_HEIGHT with a value below 3
- it writes FRAME_HEIGHT or a weight while COMMIT is set
- the core side performs it while the core's port_block is asserted (see After a core reset)

A read of ID completes without wait states, and the ERROR response to a bad size, a bad alignment
or a write to ID has only its own first cycle as a wait state. Every other access waits for the
register bridge, which crosses into core_clk and back, and completes only after the core has
applied the write or taken the read data, in the core cycle that performs it. At the
function-mode clocks such an access completes after 2 to 6 wait states, or 3 to 7 when it ends in
ERROR. An access whose address phase is taken at the edge at which the previous bridge access
completes can wait one more, while the previous handshake returns to zero. A master must accept
any number of wait states, and the bounds hold only outside a fabric reset. While the slave has no
access in its data phase, hreadyout is high and hresp OKAY.


Frames at the ports
===================

Each input finds its own frames from tuser and its own count. Pixel and record frames are paired
in the order in which each input starts them. After ENABLE is set while a source is inside a
frame, or after a frame of the wrong length on one input, a pixel frame can be computed with the
records of another frame, and later frames stay paired that way with no further error counted,
until a core reset and the restart procedure (After a core reset).

Pixel frames
------------

Both inputs take beats into a three-entry buffer at the pins, and tready is registered, so it falls
only when that buffer is full. A beat with tuser starts a frame when no frame is in progress and
ENABLE is set. It is accepted only at a row boundary of the timeline and waits until then, which
is at most 511 cycles after a drain and none between back-to-back frames. The frame uses the active R and weights, which load
from staging at the frame start if COMMIT is set. From there the block counts positions itself
(512 beats a row, R rows) and ignores the markers, except that a misplaced marker counts a
protocol error. A frame that has started always runs to its end.

While no frame is in progress, a beat without tuser is accepted and discarded. It counts one
protocol error while ENABLE is set and none while ENABLE is clear. While ENABLE is clear every beat
between frames is accepted and discarded, tuser or not.

Record frames
-------------

Records are used one per well of lines 0 to R − 3, in order. Between a frame's last record and
the next frame's first, records without tuser are accepted and discarded at once, and each counts
a protocol error. A record with tuser waits at the head of the input buffer, with record_tready low
once the buffer is full, until the sampler needs the frame's first well. While ENABLE is clear and
no pixel frame is in progress, every record is accepted and discarded without counting, tuser or
not.

Output order
------------

The block gives one beat per well, in line order, with the markers set from its own count. In
every run with all streams valid and ready, four pixels are accepted every cycle from a frame's
first beat to the last beat of the last back-to-back frame, with no stall.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - FRAME_HEIGHT or weight write while COMMIT is clear, during a frame
     - written into staging; the frame in progress keeps its active copies
   * - FRAME_HEIGHT or weight write while COMMIT is set
     - ERROR; nothing changes
   * - COMMIT written and a frame's first beat accepted
     - a frame whose first beat is accepted after the COMMIT write has completed loads the
       staged R and weights; one accepted while the write is waiting on the bridge may load them
       or not (order free), and if it does not, the next frame does
   * - staging write while a frame start clears COMMIT
     - judged by COMMIT in the core cycle that applies the write: ERROR if still set, else
       staged for the next commit; software reads COMMIT clear before staging
   * - COMMIT written while already set
     - no change
   * - a frame's first beat while ENABLE is clear
     - accepted and discarded, like every later beat while ENABLE stays clear, with no error
       counted
   * - ENABLE cleared during a frame
     - the frame runs to its end on both streams and out; later beats are discarded
   * - ENABLE set while a source is inside a frame
     - beats without tuser are discarded and counted until a beat with tuser starts a frame;
       the pairing of pixel and record frames is then undefined until a core reset and the
       restart procedure
   * - frame start during a drain
     - waits for the end of the drain row; the new frame's rows replace the remaining drain
       rows, and the previous frame's results leave first, in order, as those rows advance
   * - tuser on a beat other than a frame's first
     - one protocol error; the frame goes on by the block's own count
   * - tlast missing or misplaced
     - one protocol error for each wrong beat; positions come from the block's own count
   * - tuser and tlast both wrong on one beat
     - one protocol error
   * - record phase of PHASES or more
     - one record error; the well is weighted with phase 0
   * - mask bit set toward a neighbour outside the strip or the frame
     - ignored; the neighbour contributes nothing
   * - SNAPSHOT in a cycle with counter events
     - the copy holds the events of every earlier cycle; an event of the cycle in which the core
       applies the SNAPSHOT is left for the next one
   * - WELLS_OUT, FRAMES, INPUT_STALL or OUTPUT_STALL at 2\ :sup:`32` − 1 and one more event
     - wraps to 0
   * - PROTOCOL_ERRORS or RECORD_ERRORS at 2\ :sup:`32` − 1 and one more event
     - stays at 2\ :sup:`32` − 1, and every later SNAPSHOT reads it until a core reset (release
       1.1); wraps to 0 in release 1.0
   * - PROTOCOL_ERRORS at 2\ :sup:`32` − 2, with a pixel error and a record marker error in the
       same cycle
     - 2\ :sup:`32` − 1 (release 1.1); 0 in release 1.0
   * - AHB access to a core-side register while the core is in reset
     - ERROR, decided by the core side while its port_block is asserted; an access to ID
       completes normally
   * - access waiting on the bridge when the core reset arrives
     - OKAY if the core performed it before port_block asserted, else ERROR; a CTRL write that
       completed OKAY is then cleared by the reset, a staging write is kept
   * - fabric reset during a bridge transfer
     - a write whose response had completed is applied exactly once; a transfer cut by the
       reset is aborted with the bus, whose master is reset too, and its write is applied once
       or not at all


Resets at the ports
===================

Handshake outputs
-----------------

Each raw reset is synchronized in its own domain on both edges, and a registered port_block
asserts before the domain's logic reset and releases after it. While port_block is asserted the
domain's handshake outputs are low: pixel_tready, record_tready and intensity_tvalid for the core,
and the AHB rules below for the fabric. No port accepts or offers a transfer while the logic behind
it is in reset. Beats taken before port_block asserts belong to traffic that the reset aborts and
are discarded. Every handshake output, hreadyout and hresp included, comes from flip-flops, so
none changes between clock edges because of a reset. Edges below are rising edges of the domain's
clock, counted from the first that samples the new level of the pin; a first synchronizer stage
that resolves late adds one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event
     - outputs
   * - core_rst_n falls
     - port_block asserts at the third edge and the logic reset at the fourth; from the third
       edge pixel_tready, record_tready and intensity_tvalid are low
   * - core_rst_n rises
     - the logic reset releases at the third edge and port_block at the fourth; pixel_tready
       and record_tready then go high (ENABLE is clear), intensity_tvalid stays low
   * - fabric_rst_n falls
     - port_block asserts at the third edge and the logic reset at the fourth; from the third
       edge hreadyout is high and hresp OKAY, and an access in its data phase is dropped
   * - fabric_rst_n rises
     - the logic reset releases at the third edge and port_block at the fourth; until then
       hreadyout stays high and hresp OKAY, except for an access held as described in After a
       fabric reset

Minimum lengths
---------------

core_rst_n and fabric_rst_n must each stay low for at least 16 core_clk cycles and 6 fabric_clk
cycles, whichever is longer (15.36 ns at the function-mode clocks, 160 ns in shift mode). A
shorter pulse may be missed or may reset only part of the domain.

After a core reset
------------------

A core reset clears ENABLE, COMMIT, the counters, the snapshots and all pipeline state, and sets
the active R to 3. The weight tables (staging and active) and the staged R have no reset and keep
their contents. After power-up they are unknown, so software must write FRAME_HEIGHT and every
weight before the first COMMIT. Both input streams are accepted and discarded, without counting,
until ENABLE is set. To restart:

1. Stop both sources at a frame boundary, or reset them.
2. Write FRAME_HEIGHT and any weights that change.
3. Write CTRL = 0x3 (ENABLE and COMMIT).
4. Restart both sources at the first beat of the same frame.

An access to a core-side register is judged by the core side in the cycle that performs it. Its
request leaves the fabric side one fabric_clk cycle after the address phase and is performed four
core_clk edges after it reaches the core, 5.4 ns to 7.3 ns after the address phase at the
function-mode clocks. The core's port_block asserts at most 3.9 ns after core_rst_n falls and
releases at most 4.8 ns after it rises. Therefore:

- an access whose address phase is taken at or after the rise of core_rst_n completes normally,
  even in the first fabric_clk cycle
- an access taken at or after the fall and more than 4.5 ns before the rise completes with ERROR
- around either edge of core_rst_n an access may complete either way, and OKAY always means that
  it took effect

After a fabric reset
--------------------

An AHB master that shares fabric_rst_n drives IDLE while the pin is low. Until port_block asserts
at the third edge, the slave works as in normal operation. An access whose data phase is cut by
the block is aborted with the bus, and its address phase is dropped.

An address phase taken while port_block is asserted can only come from a master that is already
out of reset, for example in the first fabric_clk cycle after fabric_rst_n rises. It is captured,
because the address phase is held in flops without reset, and its data phase is held with
hreadyout low until port_block releases at the fourth edge after the rise. The access then
completes as if its address phase had been taken at that edge, so a write takes effect, a read
returns the register's value, and an access that must fail completes with ERROR. An access taken
at edge k (1 to 3) after the rise therefore waits 4 − k cycles more than the same access in normal
operation. In the first cycle this is three cycles, so a bridge access then completes after 5 to 9
wait states (6 to 10 with ERROR), a read of ID after 3, and a local ERROR after 4.

Since every master is in reset while fabric_rst_n is low, no address phase can be taken while
the pin is low. At power-up the reset-free address-phase flops may nevertheless hold what looks
like an access taken while blocked, and with hready looped back from hreadyout that would hold
the bus for good. The slave therefore drops a held address phase once it has waited at least one
edge while the synchronized reset input is still low. A real one is never dropped, because the
synchronized input is high by the second edge after the first address phase that can follow the
rise. From any start state, hreadyout is high by the third fabric_clk edge of a reset.

The core runs on through a fabric reset, and the core side of the bridge returns to idle when the
reset drops the request.
