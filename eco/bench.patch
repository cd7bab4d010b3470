--- a/tb/counter_saturation_tb.sv
+++ b/tb/counter_saturation_tb.sv
@@ -0,0 +1,452 @@
+// Counter saturation test
+
+`timescale 1ns/1ps
+
+module counter_saturation_tb;
+
+  localparam real CORE_PERIOD_NS = 0.96;
+  localparam real FABRIC_PERIOD_NS = 2.5;
+  localparam real FABRIC_START_NS = 0.37;
+  localparam real DRIVE_NS = 0.1;
+  localparam real RESET_NS = 40.0;
+  localparam int AHB_WAIT_LIMIT = 100;
+  localparam int QUIET_CYCLES = 12;
+
+  localparam logic [11:0] REG_CTRL = 12'h004;
+  localparam logic [11:0] REG_FRAME_HEIGHT = 12'h008;
+  localparam logic [11:0] REG_STATUS = 12'h00C;
+  localparam logic [11:0] REG_WELLS_OUT = 12'h010;
+  localparam logic [11:0] REG_WEIGHT = 12'h100;
+  localparam logic [31:0] CTRL_ENABLE = 32'h1;
+  localparam logic [31:0] CTRL_COMMIT = 32'h2;
+  localparam logic [31:0] CTRL_SNAPSHOT = 32'h4;
+
+  localparam int COUNTERS = 6;
+  localparam int FIRST_ERROR_COUNTER = 4;
+  localparam logic [31:0] TOP = 32'hFFFF_FFFF;
+
+  localparam int FRAME_HEIGHT = 3;
+  localparam int ROW_BEATS = 512;
+  localparam int LINE_WELLS = 512;
+  localparam int MAX_PIXELS = 2048;
+  localparam int MAX_RECORDS = 1024;
+  localparam int BAD_PHASE = 15;
+
+  logic        core_clk = 1'b0;
+  logic        core_rst_n = 1'b0;
+  logic        fabric_clk = 1'b0;
+  logic        fabric_rst_n = 1'b0;
+  logic        pixel_tvalid = 1'b0;
+  logic        pixel_tready;
+  logic [47:0] pixel_tdata = '0;
+  logic        pixel_tuser = 1'b0;
+  logic        pixel_tlast = 1'b0;
+  logic        record_tvalid = 1'b0;
+  logic        record_tready;
+  logic [63:0] record_tdata = '0;
+  logic        record_tuser = 1'b0;
+  logic        record_tlast = 1'b0;
+  logic        intensity_tvalid;
+  logic        intensity_tready = 1'b1;
+  logic [31:0] intensity_tdata;
+  logic        intensity_tuser;
+  logic        intensity_tlast;
+  logic        hsel = 1'b0;
+  logic [11:0] haddr = '0;
+  logic [1:0]  htrans = 2'b00;
+  logic        hwrite = 1'b0;
+  logic [2:0]  hsize = 3'b010;
+  logic [31:0] hwdata = '0;
+  logic        hreadyout;
+  logic [31:0] hrdata;
+  logic        hresp;
+  logic [8:0]  scan_out;
+
+  // One slave on the bus
+  // The bus gives hready high while its reset is asserted, so that an unknown hreadyout at
+  // power-up of a netlist does not feed back into the slave.
+  wire hready = fabric_rst_n ? hreadyout : 1'b1;
+
+  extractor dut (
+    .core_clk         (core_clk),
+    .core_rst_n       (core_rst_n),
+    .fabric_clk       (fabric_clk),
+    .fabric_rst_n     (fabric_rst_n),
+    .pixel_tvalid     (pixel_tvalid),
+    .pixel_tready     (pixel_tready),
+    .pixel_tdata      (pixel_tdata),
+    .pixel_tuser      (pixel_tuser),
+    .pixel_tlast      (pixel_tlast),
+    .record_tvalid    (record_tvalid),
+    .record_tready    (record_tready),
+    .record_tdata     (record_tdata),
+    .record_tuser     (record_tuser),
+    .record_tlast     (record_tlast),
+    .intensity_tvalid (intensity_tvalid),
+    .intensity_tready (intensity_tready),
+    .intensity_tdata  (intensity_tdata),
+    .intensity_tuser  (intensity_tuser),
+    .intensity_tlast  (intensity_tlast),
+    .hsel             (hsel),
+    .haddr            (haddr),
+    .htrans           (htrans),
+    .hwrite           (hwrite),
+    .hsize            (hsize),
+    .hwdata           (hwdata),
+    .hready           (hready),
+    .hreadyout        (hreadyout),
+    .hrdata           (hrdata),
+    .hresp            (hresp),
+    .scan_en          (1'b0),
+    .test_mode        (1'b0),
+    .scan_in          (9'b0),
+    .scan_out         (scan_out)
+  );
+
+  always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;
+
+  initial begin
+    #(FABRIC_START_NS);
+    forever #(FABRIC_PERIOD_NS / 2) fabric_clk = !fabric_clk;
+  end
+
+  // Counter preload and the error event probe
+  // The driver writes these for the RTL or for a netlist: tasks force_counters and
+  // release_counters, and an assignment of pair_event. The counts are kept in flat vectors and
+  // unpacked arrays, because Icarus gave wrong results with arrays of two packed dimensions.
+  logic [COUNTERS*32-1:0] preload = '0;
+  wire                    pair_event;
+  `include "counter_access.svh"
+
+  // Results
+  int    errors = 0;
+  int    checks = 0;
+  string step = "reset";
+
+  task automatic check(string kind, string name, bit passed, string detail);
+    checks++;
+    if (!passed) errors++;
+    $display("CHECK %0s %0s: %0s (%0s) %0s", kind, step, passed ? "PASS" : "FAIL", name, detail);
+  endtask
+
+  task automatic stop(string message);
+    $display("ERROR %0s: %0s", step, message);
+    $display("COUNTER SATURATION FAIL: %0s", message);
+    $finish;
+  endtask
+
+  // Expected counts: the value forced last and the events seen since
+  logic [31:0] base [COUNTERS];
+  longint      events [COUNTERS];
+
+  function automatic string counter_name(int index);
+    case (index)
+      0: return "WELLS_OUT";
+      1: return "FRAMES";
+      2: return "INPUT_STALL";
+      3: return "OUTPUT_STALL";
+      4: return "PROTOCOL_ERRORS";
+      default: return "RECORD_ERRORS";
+    endcase
+  endfunction
+
+  function automatic longint expected_sum(int index);
+    return longint'(base[index]) + events[index];
+  endfunction
+
+  function automatic logic [31:0] expected_value(int index);
+    longint sum = expected_sum(index);
+    if (index >= FIRST_ERROR_COUNTER && sum > longint'(TOP)) return TOP;
+    return sum[31:0];
+  endfunction
+
+  // Streams
+  // Each beat carries, above its markers, the counter events that its acceptance causes.
+  logic [50:0] pixel_beat [MAX_PIXELS];
+  logic [67:0] record_beat [MAX_RECORDS];
+  int          pixel_next = 0;
+  int          pixel_end = 0;
+  int          record_next = 0;
+  int          record_end = 0;
+  int          record_pause_at = MAX_RECORDS;
+  int          record_pause_left = 0;
+  int          sink_pause_at = MAX_RECORDS;
+  int          sink_pause_left = 0;
+  int          frame_first_beat = -1;
+  longint      core_cycle = 0;
+  longint      pixel_edge = 0;
+  longint      record_edge = 0;
+  longint      wells = 0;
+  int          pair_events = 0;
+
+  always @(posedge core_clk) begin : streams
+    core_cycle++;
+
+    // Count the events of this edge
+    if (pixel_tvalid && pixel_tready) begin
+      if (pixel_next == frame_first_beat) events[1]++;
+      events[4] += pixel_beat[pixel_next][50];
+      pixel_next++;
+      pixel_edge = core_cycle;
+    end
+    if (record_tvalid && record_tready) begin
+      events[4] += record_beat[record_next][66];
+      events[5] += record_beat[record_next][67];
+      record_next++;
+      record_edge = core_cycle;
+    end
+    if (pixel_tvalid && !pixel_tready) events[2]++;
+    if (intensity_tvalid && intensity_tready) begin
+      events[0]++;
+      wells++;
+    end
+    if (intensity_tvalid && !intensity_tready) events[3]++;
+    if (pair_event === 1'b1) pair_events++;
+
+    // Drive the next beats
+    // A beat that is offered stays until it is taken, so pauses start only between beats.
+    #(DRIVE_NS);
+    if (!(pixel_tvalid && !pixel_tready)) begin
+      pixel_tvalid = pixel_next < pixel_end;
+      {pixel_tlast, pixel_tuser, pixel_tdata} = pixel_beat[pixel_next][49:0];
+    end
+    if (!(record_tvalid && !record_tready)) begin
+      if (record_next >= record_pause_at && record_pause_left > 0) begin
+        record_tvalid = 1'b0;
+        record_pause_left--;
+      end else begin
+        record_tvalid = record_next < record_end;
+        {record_tlast, record_tuser, record_tdata} = record_beat[record_next][65:0];
+      end
+    end
+    if (wells >= sink_pause_at && sink_pause_left > 0) begin
+      intensity_tready = 1'b0;
+      sink_pause_left--;
+    end else begin
+      intensity_tready = 1'b1;
+    end
+  end
+
+  task automatic add_pixel(logic [47:0] data, bit first, bit last, bit error);
+    pixel_beat[pixel_end] = {error, last, first, data};
+    pixel_end++;
+  endtask
+
+  task automatic add_record(logic [63:0] data, bit first, bit last, bit protocol_error, bit phase_error);
+    record_beat[record_end] = {phase_error, protocol_error, last, first, data};
+    record_end++;
+  endtask
+
+  function automatic logic [63:0] record_word(int phase);
+    return {4'h0, 4'(phase), 56'h0};
+  endfunction
+
+  task automatic wait_streams(int limit);
+    longint deadline = core_cycle + limit;
+    while (pixel_next < pixel_end || record_next < record_end) begin
+      @(posedge core_clk);
+      if (core_cycle > deadline) stop($sformatf("streams not taken after %0d cycles: pixel %0d of %0d, record %0d of %0d",
+                                             limit, pixel_next, pixel_end, record_next, record_end));
+    end
+    repeat (QUIET_CYCLES) @(posedge core_clk);
+  endtask
+
+  // AHB-Lite master
+  task automatic ahb(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
+                     output bit error);
+    int waits = 0;
+    @(posedge fabric_clk);
+    #(DRIVE_NS);
+    hsel = 1'b1;
+    htrans = 2'b10;
+    hwrite = write;
+    haddr = address;
+    do begin
+      @(posedge fabric_clk);
+      if (++waits > AHB_WAIT_LIMIT) stop($sformatf("address phase at 0x%03h not taken", address));
+    end while (!hreadyout);
+    #(DRIVE_NS);
+    hsel = 1'b0;
+    htrans = 2'b00;
+    hwdata = data;
+    do begin
+      @(posedge fabric_clk);
+      if (++waits > AHB_WAIT_LIMIT) stop($sformatf("data phase at 0x%03h not completed", address));
+    end while (!hreadyout);
+    read_data = hrdata;
+    error = hresp;
+  endtask
+
+  task automatic write_register(logic [11:0] address, logic [31:0] data);
+    logic [31:0] unused;
+    bit          error;
+    ahb(1'b1, address, data, unused, error);
+    if (error) stop($sformatf("write of %h to 0x%03h answered ERROR", data, address));
+  endtask
+
+  task automatic read_register(logic [11:0] address, output logic [31:0] data);
+    bit error;
+    ahb(1'b0, address, '0, data, error);
+    if (error) stop($sformatf("read of 0x%03h answered ERROR", address));
+  endtask
+
+  // Take a SNAPSHOT, read every counter as software does, and compare it with its expected value
+  // A check is named by what the expected value needs: saturation, a wrap, or a plain count.
+  task automatic check_counters(bit enable, string preloaded_kind);
+    logic [31:0] value;
+    string kind;
+    write_register(REG_CTRL, (enable ? CTRL_ENABLE : 32'h0) | CTRL_SNAPSHOT);
+    for (int i = 0; i < COUNTERS; i++) begin
+      read_register(REG_WELLS_OUT + 12'(4 * i), value);
+      if (preloaded_kind != "") kind = preloaded_kind;
+      else if (expected_sum(i) <= longint'(TOP)) kind = "count";
+      else if (i >= FIRST_ERROR_COUNTER) kind = "saturate";
+      else kind = "wrap";
+      check(kind, counter_name(i), value === expected_value(i),
+            $sformatf("0x%08h + %0d events reads 0x%08h, expected 0x%08h", base[i], events[i], value,
+                      expected_value(i)));
+    end
+  endtask
+
+  // Force the counters across one core_clk edge without events, then read them back
+  task automatic preload_counters(logic [COUNTERS*32-1:0] value);
+    @(negedge core_clk);
+    preload = value;
+    for (int i = 0; i < COUNTERS; i++) begin
+      base[i] = value[32*i +: 32];
+      events[i] = 0;
+    end
+    force_counters();
+    @(posedge core_clk);
+    #(DRIVE_NS);
+    release_counters();
+    check_counters(1'b1, "preload");
+  endtask
+
+  // Send one junk pixel beat and one junk record at the same edge
+  task automatic error_pair();
+    int pair_before = pair_events;
+    add_pixel(48'h0F0F_0F0F_0F0F, 1'b0, 1'b0, 1'b1);
+    add_record(record_word(1), 1'b0, 1'b0, 1'b1, 1'b0);
+    wait_streams(100);
+    check("stimulus", "pair", pixel_edge == record_edge && pair_events - pair_before == 1,
+          $sformatf("junk beats taken at core edges %0d and %0d, %0d cycles with both error events",
+                    pixel_edge, record_edge, pair_events - pair_before));
+  endtask
+
+  // Frame of R = 3 with one record of a bad phase, a pause in the records and one in the sink
+  task automatic send_frame();
+    frame_first_beat = pixel_end;
+    for (int beat = 0; beat < FRAME_HEIGHT * ROW_BEATS; beat++)
+      add_pixel({4{12'(beat % 4096)}}, beat == 0, beat % ROW_BEATS == ROW_BEATS - 1, 1'b0);
+    for (int m = 0; m < (FRAME_HEIGHT - 2) * LINE_WELLS; m++)
+      add_record(record_word(m == 5 ? BAD_PHASE : 0), m == 0, m % LINE_WELLS == LINE_WELLS - 1, 1'b0, m == 5);
+    record_pause_at = record_next + 100;
+    record_pause_left = 24;
+    sink_pause_at = int'(wells) + 100;
+    sink_pause_left = 8;
+    wait_streams(20000);
+    while (wells < LINE_WELLS) begin
+      @(posedge core_clk);
+      if (core_cycle > pixel_edge + 20000) stop($sformatf("only %0d of %0d wells out", wells, LINE_WELLS));
+    end
+    repeat (QUIET_CYCLES) @(posedge core_clk);
+    if (events[2] == 0 || events[3] == 0)
+      stop($sformatf("the frame gave %0d input and %0d output stall cycles, not at least one each",
+                     events[2], events[3]));
+  endtask
+
+  // Distinct values in the other counters show that each bit is forced where it belongs
+  function automatic logic [COUNTERS*32-1:0] with_protocol(logic [31:0] protocol);
+    return {32'h8000_0001, protocol, 32'hF0E1_D2C3, 32'h0F1E_2D3C, 32'h2468_ACE0, 32'h1357_9BDF};
+  endfunction
+
+  initial begin : steps
+    logic [31:0] status;
+    int phases;
+
+    // Reset both domains, then stage R = 3 and phase 0's weights
+    for (int i = 0; i < COUNTERS; i++) begin
+      base[i] = '0;
+      events[i] = 0;
+    end
+    #(RESET_NS);
+    core_rst_n = 1'b1;
+    fabric_rst_n = 1'b1;
+    read_register_retry(REG_STATUS, status);
+    phases = int'(status[12:8]);
+    $display("Counter test: out of reset at %0.1f ns, PHASES %0d", $realtime, phases);
+    if (phases >= 16) stop($sformatf("PHASES %0d leaves no phase that counts a record error", phases));
+    write_register(REG_FRAME_HEIGHT, FRAME_HEIGHT);
+    for (int k = 0; k < 9; k++) write_register(REG_WEIGHT + 12'(4 * k), k == 4 ? 32'd1023 : 32'd0);
+    write_register(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT);
+
+    // Count two errors in one cycle below, at and above the top
+    step = "pair from 0xfffffffd";
+    preload_counters(with_protocol(TOP - 2));
+    error_pair();
+    check_counters(1'b1, "");
+    $display("Counter test: %0s done at %0.1f ns", step, $realtime);
+
+    step = "pair from 0xfffffffe";
+    preload_counters(with_protocol(TOP - 1));
+    error_pair();
+    check_counters(1'b1, "");
+    $display("Counter test: %0s done at %0.1f ns", step, $realtime);
+
+    step = "pair from 0xffffffff";
+    preload_counters(with_protocol(TOP));
+    error_pair();
+    check_counters(1'b1, "");
+    $display("Counter test: %0s done at %0.1f ns", step, $realtime);
+
+    // Run a frame with every counter at the top
+    step = "frame from 0xffffffff";
+    preload_counters({COUNTERS{TOP}});
+    add_pixel(48'h1234_5678_9ABC, 1'b0, 1'b1, 1'b1);
+    add_record(record_word(2), 1'b0, 1'b1, 1'b1, 1'b0);
+    wait_streams(100);
+    send_frame();
+    check_counters(1'b1, "");
+    $display("Counter test: %0s done at %0.1f ns", step, $realtime);
+
+    // Snapshot again after one more error on the saturated counters
+    step = "snapshot while saturated";
+    add_pixel(48'h0, 1'b0, 1'b0, 1'b1);
+    wait_streams(100);
+    check_counters(1'b1, "");
+
+    // Check that a core reset still clears the counters
+    step = "core reset";
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    #(RESET_NS);
+    core_rst_n = 1'b1;
+    for (int i = 0; i < COUNTERS; i++) begin
+      base[i] = '0;
+      events[i] = 0;
+    end
+    read_register_retry(REG_CTRL, status);
+    check_counters(1'b0, "reset");
+
+    if (errors == 0) $display("COUNTER SATURATION PASS: %0d checks", checks);
+    else $display("COUNTER SATURATION FAIL: %0d of %0d checks failed", errors, checks);
+    $finish;
+  end
+
+  // Read a core register until the core answers, after a reset
+  task automatic read_register_retry(logic [11:0] address, output logic [31:0] data);
+    bit error;
+    for (int attempt = 0; attempt < 50; attempt++) begin
+      ahb(1'b0, address, '0, data, error);
+      if (!error) return;
+    end
+    stop($sformatf("0x%03h still answers ERROR after 50 reads", address));
+  endtask
+
+  initial begin : watchdog
+    #30000;
+    stop("watchdog expired");
+  end
+
+endmodule
--- a/tb/icg_cell_model.sv
+++ b/tb/icg_cell_model.sv
@@ -0,0 +1,20 @@
+// Clock gate cell model for RTL simulation
+
+module ICGx1_ASAP7_75t_R (
+  input  logic CLK,
+  input  logic ENA,
+  input  logic SE,
+  output logic GCLK
+);
+
+  logic enable_latched;
+
+  always_latch begin
+    if (!CLK) begin
+      enable_latched = ENA || SE;
+    end
+  end
+
+  assign GCLK = CLK && enable_latched;
+
+endmodule
