// Extractor top-level testbench
`timescale 1ns/1ps
module extractor_tb;

  // Case storage
  localparam int MAX_PIXELS = 1 << 16;
  localparam int MAX_RECORDS = 1 << 16;
  localparam int MAX_OUTPUTS = 1 << 16;
  localparam int MAX_FRAMES = 16;
  localparam int MAX_PHASES = 16;
  localparam int MAX_WEIGHTS = MAX_FRAMES * MAX_PHASES * 9;
  localparam int ROW_BEATS = 512;
  localparam int LINE_WELLS = 512;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_FRAME_HEIGHT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_WELLS_OUT = 12'h010;
  localparam logic [11:0] REG_FRAMES = 12'h014;
  localparam logic [11:0] REG_INPUT_STALL = 12'h018;
  localparam logic [11:0] REG_OUTPUT_STALL = 12'h01C;
  localparam logic [11:0] REG_PROTOCOL_ERRORS = 12'h020;
  localparam logic [11:0] REG_RECORD_ERRORS = 12'h024;
  localparam logic [11:0] REG_WEIGHT = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4349_4501;
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_COMMIT = 32'h2;
  localparam logic [31:0] CTRL_SNAPSHOT = 32'h4;

  // AHB responses as seen by the master
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int AHB_WAIT_LIMIT = 400;

  // Clocks and minimum reset lengths
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real FABRIC_START_NS = 0.37;
  localparam int RESET_CORE_CYCLES = 16;
  localparam int RESET_FABRIC_CYCLES = 6;
  localparam real CORE_DRIVE_NS = 0.1;
  localparam real FABRIC_DRIVE_NS = 0.2;
  localparam int REPORT_LIMIT = 20;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        pixel_tvalid = 1'b0;
  logic        pixel_tready;
  logic [47:0] pixel_tdata = '0;
  logic        pixel_tuser = 1'b0;
  logic        pixel_tlast = 1'b0;
  logic        record_tvalid = 1'b0;
  logic        record_tready;
  logic [63:0] record_tdata = '0;
  logic        record_tuser = 1'b0;
  logic        record_tlast = 1'b0;
  logic        intensity_tvalid;
  logic        intensity_tready = 1'b0;
  logic [31:0] intensity_tdata;
  logic        intensity_tuser;
  logic        intensity_tlast;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  // One slave on the bus
  assign hready = hreadyout;

  extractor dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .pixel_tvalid     (pixel_tvalid),
    .pixel_tready     (pixel_tready),
    .pixel_tdata      (pixel_tdata),
    .pixel_tuser      (pixel_tuser),
    .pixel_tlast      (pixel_tlast),
    .record_tvalid    (record_tvalid),
    .record_tready    (record_tready),
    .record_tdata     (record_tdata),
    .record_tuser     (record_tuser),
    .record_tlast     (record_tlast),
    .intensity_tvalid (intensity_tvalid),
    .intensity_tready (intensity_tready),
    .intensity_tdata  (intensity_tdata),
    .intensity_tuser  (intensity_tuser),
    .intensity_tlast  (intensity_tlast),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Port rules
  bit reset_rules_on = 1'b0;
  bit stream_rules_on = 1'b0;
  int port_violations;

  extractor_port_checker port_checker (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .reset_rules_on   (reset_rules_on),
    .stream_rules_on  (stream_rules_on),
    .pixel_tready     (pixel_tready),
    .record_tready    (record_tready),
    .intensity_tvalid (intensity_tvalid),
    .intensity_tready (intensity_tready),
    .intensity_tdata  (intensity_tdata),
    .intensity_tuser  (intensity_tuser),
    .intensity_tlast  (intensity_tlast),
    .hsel             (hsel),
    .htrans           (htrans),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .violations       (port_violations)
  );

  // Macro schedule
  logic schedule_closing = 1'b0;
  logic schedule_closed;
  int   schedule_violations;

  extractor_schedule_checker schedule_checker (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .closing    (schedule_closing),
    .closed     (schedule_closed),
    .violations (schedule_violations)
  );

  // Run settings
  string test_name = "";
  string case_name = "";
  string case_root = "tests/cases";
  int    seed = 1;
  real   core_period_ns = 0.96;
  real   core_reset_ns = 0.0;
  real   fabric_reset_ns = 0.0;
  int    errors = 0;
  bit    finished = 1'b0;
  bit    run_started = 1'b0;

  // Case contents
  logic [51:0] pixel_mem [MAX_PIXELS];
  logic [67:0] record_mem [MAX_RECORDS];
  logic [35:0] expected_mem [MAX_OUTPUTS];
  logic [15:0] height_mem [MAX_FRAMES];
  logic [15:0] weight_mem [MAX_WEIGHTS];
  logic [31:0] count_mem [4];
  logic [31:0] meta_mem [4];
  int pixel_count = 0;
  int record_count = 0;
  int output_count = 0;
  int frame_count = 0;
  int base_frames = 0;
  int repeats = 1;
  int weights_loaded = 0;
  int pixel_frame_lead [MAX_FRAMES];
  int pixel_frame_first [MAX_FRAMES];
  int pixel_frame_end [MAX_FRAMES];
  int record_frame_end [MAX_FRAMES];
  int output_frame_first [MAX_FRAMES];
  int frame_gap [MAX_FRAMES];
  int phases = 0;

  // Staging shadow
  logic [15:0] staged_height = '0;
  logic [9:0]  staged_weight [MAX_PHASES * 9];
  bit          staged_known = 1'b0;
  int          frames_staged = 0;

  // Traffic state, core domain
  bit  pixel_run = 1'b0;
  bit  record_run = 1'b0;
  bit  sink_run = 1'b0;
  bit  sink_forbid = 1'b0;
  int  pixel_index = 0;
  int  pixel_limit = 0;
  int  record_index = 0;
  int  record_limit = 0;
  int  output_index = 0;
  int  pixel_bubble_pct = 0;
  int  record_bubble_pct = 0;
  int  sink_drop_pct = 0;
  int  pixel_burst = 0;
  int  record_burst = 0;
  int  sink_burst = 0;
  logic [31:0] pixel_rng = 32'h1;
  logic [31:0] record_rng = 32'h2;
  logic [31:0] sink_rng = 32'h3;
  logic [31:0] software_rng = 32'h4;
  longint core_cycle = 0;
  int  frames_started = 0;
  int  pixel_frames_done = 0;
  longint frame_end_cycle = 0;
  longint staging_hold [MAX_FRAMES];
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  real first_accept_ns = 0.0;
  real last_accept_ns = 0.0;
  longint accepted_beats = 0;
  longint running_stalls = 0;
  longint window_stalls = 0;
  longint input_stall_count = 0;
  longint output_stall_count = 0;
  longint wells_out_count = 0;
  bit  stall_times_on = 1'b0;
  real stall_time [longint];
  int  mismatches = 0;

  // Fabric reset events, for the AHB master
  int  fabric_reset_events = 0;
  real fabric_fall_ns = 0.0;
  real fabric_rise_ns = -1.0e9;
  real ahb_ready_time = -1.0;
  bit  ahb_busy = 1'b0;

  // Drive IDLE at once, as a master in reset must
  always @(negedge fabric_rst_n) begin
    fabric_reset_events++;
    fabric_fall_ns = $realtime;
    ahb_idle();
  end

  always @(posedge fabric_rst_n) fabric_rise_ns = $realtime;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.96;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(FABRIC_START_NS);
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  // Reporting

  task automatic fail(input string message);
    if (finished)
      return;
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %0.3f ns test=%s: %s", $realtime, test_name, message);
    else if (errors == REPORT_LIMIT + 1)
      $display("ERROR further errors not printed");
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    report_wait_states();
    schedule_closing = 1'b1;
    wait (schedule_closed);
    $display("INFO %0.3f ns test=%s done: %0d errors, %0d port rule violations, %0d schedule violations, %0d output mismatches",
             $realtime, test_name, errors, port_violations, schedule_violations, mismatches);
    if (errors == 0 && port_violations == 0 && schedule_violations == 0 && mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fatal(input string message);
    fail(message);
    finish_run();
  endtask

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Bubble with a rare long stall, so read columns are held for many cycles
  function automatic bit bubble(inout logic [31:0] state, input int percent, inout int burst);
    if (burst > 0) begin
      burst--;
      return 1'b1;
    end
    if (percent == 0)
      return 1'b0;
    if (next_random(state) % 700 == 0) begin
      burst = 20 + int'(next_random(state) % 120);
      return 1'b1;
    end
    return int'(next_random(state) % 100) < percent;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random(software_rng) % (high - low + 1));
  endfunction

  function automatic string beat_place(input int index);
    int frame = 0;
    for (int f = 0; f < frame_count; f++)
      if (index >= output_frame_first[f])
        frame = f;
    return $sformatf("frame %0d line %0d well %0d", frame,
                     (index - output_frame_first[frame]) / LINE_WELLS,
                     (index - output_frame_first[frame]) % LINE_WELLS);
  endfunction

  // Streams, sampled at the rising edge and driven just after it

  function automatic bit pixel_gate_open();
    int f = pixel_frames_done;
    if (f == 0 || f >= frame_count)
      return 1'b1;
    if (pixel_index != pixel_frame_lead[f])
      return 1'b1;
    if (core_cycle - frame_end_cycle < longint'(frame_gap[f]))
      return 1'b0;
    if (frames_staged <= f) begin
      staging_hold[f]++;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic pixel_taken();
    if (first_accept_cycle < 0) begin
      first_accept_cycle = core_cycle;
      first_accept_ns = $realtime;
    end
    last_accept_cycle = core_cycle;
    last_accept_ns = $realtime;
    accepted_beats++;
    window_stalls = running_stalls;
    if (frames_started < frame_count && pixel_index == pixel_frame_first[frames_started])
      frames_started++;
    if (pixel_frames_done < frame_count && pixel_index == pixel_frame_end[pixel_frames_done] - 1) begin
      pixel_frames_done++;
      frame_end_cycle = core_cycle;
    end
    pixel_index++;
  endtask

  task automatic intensity_taken();
    logic [33:0] got;
    logic [33:0] want;
    got = {intensity_tlast, intensity_tuser, intensity_tdata};
    wells_out_count++;
    if (sink_forbid) begin
      fail($sformatf("output beat %h while no output may come", got));
    end else if (output_index >= output_count) begin
      fail($sformatf("output beat %0d beyond the %0d expected: %h", output_index, output_count, got));
    end else begin
      want = expected_mem[output_index][33:0];
      if (got !== want) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT)
          $display("ERROR %0.3f ns test=%s: beat %0d (%s): expected y %0d x2 %0d tuser %b tlast %b, got y %0d x2 %0d tuser %b tlast %b",
                   $realtime, test_name, output_index, beat_place(output_index),
                   want[31:16], want[15:0], want[32], want[33],
                   got[31:16], got[15:0], got[32], got[33]);
      end
    end
    output_index++;
  endtask

  always @(posedge core_clk) begin : core_side
    bit pixel_next;
    bit record_next;
    bit ready_next;
    core_cycle++;

    // Sample the handshakes of this edge
    if (pixel_tvalid && pixel_tready)
      pixel_taken();
    if (pixel_tvalid && !pixel_tready) begin
      input_stall_count++;
      if (first_accept_cycle >= 0)
        running_stalls++;
    end
    if (record_tvalid && record_tready)
      record_index++;
    if (intensity_tvalid && intensity_tready)
      intensity_taken();
    if (intensity_tvalid && !intensity_tready) begin
      output_stall_count++;
      if (stall_times_on)
        stall_time[output_stall_count] = $realtime;
    end

    // Choose the next beats
    if (!pixel_run)
      pixel_next = 1'b0;
    else if (pixel_tvalid && !pixel_tready)
      pixel_next = 1'b1;
    else
      pixel_next = pixel_index < pixel_limit && pixel_gate_open()
                   && !bubble(pixel_rng, pixel_bubble_pct, pixel_burst);

    if (!record_run)
      record_next = 1'b0;
    else if (record_tvalid && !record_tready)
      record_next = 1'b1;
    else
      record_next = record_index < record_limit
                    && !bubble(record_rng, record_bubble_pct, record_burst);

    ready_next = sink_run && !bubble(sink_rng, sink_drop_pct, sink_burst);

    #(CORE_DRIVE_NS);
    pixel_tvalid = pixel_next;
    {pixel_tlast, pixel_tuser, pixel_tdata} = pixel_mem[pixel_index][49:0];
    record_tvalid = record_next;
    {record_tlast, record_tuser, record_tdata} = record_mem[record_index][65:0];
    intensity_tready = ready_next;
  end

  // Timing helpers

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // Keep asynchronous events 20 ps away from every clock edge, so the
  // bench and the synchronizers agree on the cycle in which they happen.
  function automatic bit near_edge(input real time_ns);
    real half = core_period_ns / 2.0;
    real core_phase = time_ns - $floor(time_ns / half) * half;
    real fabric_half = FABRIC_PERIOD_NS / 2.0;
    real fabric_time = time_ns - FABRIC_START_NS;
    real fabric_phase = fabric_time - $floor(fabric_time / fabric_half) * fabric_half;
    return core_phase < 0.02 || core_phase > half - 0.02
           || fabric_phase < 0.02 || fabric_phase > fabric_half - 0.02;
  endfunction

  task automatic delay_off_edge(input real delay_ns);
    #(delay_ns);
    while (near_edge($realtime))
      #(0.013);
  endtask

  // AHB-Lite master

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  // A transfer starts at once when now is set, else just after the next
  // fabric edge. A fabric reset during the transfer aborts it. One master
  // process carries out every transfer, which keeps the bench small once
  // the simulator has inlined its tasks.
  bit          ahb_pending = 1'b0;
  bit          ahb_request_write = 1'b0;
  logic [11:0] ahb_request_address = '0;
  logic [2:0]  ahb_request_size = 3'b010;
  logic [31:0] ahb_request_data = '0;
  bit          ahb_request_now = 1'b0;
  bit          ahb_request_select = 1'b1;
  logic [1:0]  ahb_request_transfer = 2'b10;
  bit          ahb_request_check = 1'b0;
  int          ahb_expected = OKAY;
  logic [31:0] ahb_expected_data = '0;
  logic [31:0] ahb_expected_mask = '0;
  string       ahb_request_what = "";
  logic [31:0] ahb_result_data = '0;
  int          ahb_result = OKAY;
  int          ahb_result_waits = 0;
  int          ahb_result_held = 0;
  real         ahb_address_ns = 0.0;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output logic [31:0] read_data,
                              output int response, input bit now = 1'b0, input bit select = 1'b1,
                              input logic [1:0] transfer = 2'b10);
    if (ahb_busy)
      fatal("two AHB transfers at once in the bench");
    ahb_busy = 1'b1;
    ahb_request_write = write;
    ahb_request_address = address;
    ahb_request_size = size;
    ahb_request_data = write_data;
    ahb_request_now = now;
    ahb_request_select = select;
    ahb_request_transfer = transfer;
    ahb_request_check = 1'b0;
    ahb_pending = 1'b1;
    wait (!ahb_pending);
    read_data = ahb_result_data;
    response = ahb_result;
    ahb_busy = 1'b0;
  endtask

  // Wait states by access kind. A read of ID, an idle transfer and the
  // ERROR of a bad size, alignment or ID write take none beyond the ERROR's
  // first cycle. A bridge access is performed at least 5.4 ns after its
  // address phase, so it completes no earlier than the third edge, and it
  // takes about six cycles, so seven are allowed, plus the ERROR cycle.
  localparam int BRIDGE_WAIT_MIN = 2;
  localparam int BRIDGE_WAIT_MAX = 6;
  localparam int ACCESS_KINDS = 5;
  int wait_min [2 * ACCESS_KINDS] = '{default: 1000};
  int wait_max [2 * ACCESS_KINDS] = '{default: -1};
  int wait_count [2 * ACCESS_KINDS] = '{default: 0};

  // An address phase taken while the fabric ports are blocked is held in
  // its data phase until port_block releases at the fourth edge after the
  // rise of fabric_rst_n, and then completes as if taken at that edge. One
  // taken at edge k adds 4 - k wait states, three in the first cycle.
  localparam int FABRIC_OPEN_EDGE = 4;
  localparam real FABRIC_MIN_LOW_NS = real'(RESET_FABRIC_CYCLES) * FABRIC_PERIOD_NS;

  function automatic int held_wait_states(input real address_ns);
    int address_edge;
    if (fabric_rise_ns - fabric_fall_ns < FABRIC_MIN_LOW_NS || address_ns < fabric_rise_ns)
      return 0;
    address_edge = int'($ceil((address_ns - fabric_rise_ns) / FABRIC_PERIOD_NS));
    if (address_edge >= FABRIC_OPEN_EDGE)
      return 0;
    return FABRIC_OPEN_EDGE - address_edge;
  endfunction

  task automatic check_wait_states(input int waits, input int held);
    bit selected;
    bit aligned;
    bit identifier;
    string direction;
    int kind;
    int low;
    int high;
    selected = ahb_request_select && ahb_request_transfer[1];
    aligned = ahb_request_size == 3'b010 && ahb_request_address[1:0] == 2'b00;
    identifier = ahb_request_address[11:2] == REG_ID[11:2];
    direction = "read";
    if (ahb_request_write)
      direction = "write";
    if (!selected) begin
      kind = 0;
      low = 0;
      high = 0;
      held = 0;
    end else if (aligned && identifier && !ahb_request_write) begin
      kind = 1;
      low = 0;
      high = 0;
    end else if (!aligned || identifier) begin
      kind = 2;
      low = 1;
      high = 1;
    end else begin
      kind = hresp ? 4 : 3;
      low = BRIDGE_WAIT_MIN + (hresp ? 1 : 0);
      high = BRIDGE_WAIT_MAX + (hresp ? 1 : 0);
    end
    if (kind < 3 && hresp != (kind == 2))
      fail($sformatf("%s of 0x%03h with HSIZE %0d HTRANS %0d answered %s", direction, ahb_request_address,
                     ahb_request_size, ahb_request_transfer, response_name(hresp ? ERROR : OKAY)));

    // Count a held access apart from the others
    low += held;
    high += held;
    if (held > 0)
      kind += ACCESS_KINDS;
    wait_count[kind]++;
    if (waits < wait_min[kind])
      wait_min[kind] = waits;
    if (waits > wait_max[kind])
      wait_max[kind] = waits;
    if (waits < low || waits > high)
      fail($sformatf("%s of 0x%03h took %0d wait states, expected %0d to %0d (%0d of them held by the fabric reset)",
                     direction, ahb_request_address, waits, low, high, held));
  endtask

  task automatic report_wait_states();
    string names [ACCESS_KINDS] = '{"idle", "ID read", "local ERROR", "bridge OKAY", "bridge ERROR"};
    string name;
    for (int kind = 0; kind < 2 * ACCESS_KINDS; kind++) begin
      if (wait_count[kind] == 0)
        continue;
      name = names[kind % ACCESS_KINDS];
      if (kind >= ACCESS_KINDS)
        name = {name, " held by the fabric reset"};
      $display("INFO AHB %s: %0d transfers, %0d to %0d wait states", name, wait_count[kind],
               wait_min[kind], wait_max[kind]);
    end
  endtask

  initial begin : ahb_master
    int events;
    int waits;
    forever begin
      wait (ahb_pending);
      ahb_result_data = '0;
      ahb_result = ABORTED;
      if (!ahb_request_now && $realtime != ahb_ready_time) begin
        @(posedge fabric_clk);
        #(FABRIC_DRIVE_NS);
      end
      events = fabric_reset_events;
      if (fabric_rst_n) begin
        // Address phase
        hsel = ahb_request_select;
        haddr = ahb_request_address;
        htrans = ahb_request_transfer;
        hwrite = ahb_request_write;
        hsize = ahb_request_size;
        waits = 0;
        do begin
          @(posedge fabric_clk);
          waits++;
          if (waits > AHB_WAIT_LIMIT)
            fatal($sformatf("AHB address phase at 0x%03h never accepted", ahb_request_address));
        end while (!hready && fabric_reset_events == events);
        ahb_address_ns = $realtime;

        // Data phase
        if (fabric_reset_events == events) begin
          #(FABRIC_DRIVE_NS);
          ahb_idle();
          hwdata = ahb_request_write ? ahb_request_data : 32'h0;
          waits = 0;
          do begin
            @(posedge fabric_clk);
            waits++;
            if (waits > AHB_WAIT_LIMIT)
              fatal($sformatf("AHB data phase at 0x%03h never completed", ahb_request_address));
          end while (!hreadyout && fabric_reset_events == events);
        end

        if (fabric_reset_events == events) begin
          ahb_result_waits = waits - 1;
          ahb_result_held = held_wait_states(ahb_address_ns);
          check_wait_states(waits - 1, ahb_result_held);
          ahb_result = hresp ? ERROR : OKAY;
          ahb_result_data = hrdata;
          #(FABRIC_DRIVE_NS);
          ahb_ready_time = $realtime;
          if (ahb_request_check)
            check_answer();
        end else begin
          ahb_idle();
        end
      end
      if (ahb_request_check && ahb_result == ABORTED)
        check_answer();
      ahb_pending = 1'b0;
    end
  end

  function automatic string response_name(input int response);
    case (response)
      OKAY:    return "OKAY";
      ERROR:   return "ERROR";
      default: return "ABORTED";
    endcase
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, output int response,
                                input bit now = 1'b0);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, 3'b010, data, unused, response, now);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output int response,
                               input bit now = 1'b0);
    ahb_transfer(1'b0, address, 3'b010, 32'h0, data, response, now);
  endtask

  task automatic check_answer();
    if (ahb_result != ahb_expected)
      fail($sformatf("%s: %s of 0x%03h answered %s, expected %s", ahb_request_what,
                     ahb_request_write ? "write" : "read", ahb_request_address,
                     response_name(ahb_result), response_name(ahb_expected)));
    else if (!ahb_request_write && ahb_expected == OKAY
             && (ahb_result_data & ahb_expected_mask) != (ahb_expected_data & ahb_expected_mask))
      fail($sformatf("%s: read of 0x%03h gave %h, expected %h (mask %h)", ahb_request_what,
                     ahb_request_address, ahb_result_data, ahb_expected_data, ahb_expected_mask));
  endtask

  // Word transfer whose answer the master process checks
  task automatic expect_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 input logic [31:0] mask, input int expected, input string what, input bit now);
    if (ahb_busy)
      fatal("two AHB transfers at once in the bench");
    ahb_busy = 1'b1;
    ahb_request_write = write;
    ahb_request_address = address;
    ahb_request_size = 3'b010;
    ahb_request_data = data;
    ahb_request_now = now;
    ahb_request_select = 1'b1;
    ahb_request_transfer = 2'b10;
    ahb_request_check = 1'b1;
    ahb_expected = expected;
    ahb_expected_data = data;
    ahb_expected_mask = mask;
    ahb_request_what = what;
    ahb_pending = 1'b1;
    wait (!ahb_pending);
    ahb_busy = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input int expected,
                              input string what, input bit now = 1'b0);
    expect_transfer(1'b1, address, data, 32'h0, expected, what, now);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data,
                             input logic [31:0] mask, input int expected, input string what,
                             input bit now = 1'b0);
    expect_transfer(1'b0, address, expected_data, mask, expected, what, now);
  endtask

  function automatic logic [11:0] weight_address(input int index);
    return REG_WEIGHT + 12'(4 * index);
  endfunction

  // Poll a core register until the core answers, after a core reset
  task automatic wait_core_ready(input string what);
    int response;
    logic [31:0] data;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_register(REG_CTRL, data, response);
      if (response == OKAY)
        return;
    end
    fatal($sformatf("%s: core registers still answer ERROR after 200 reads", what));
  endtask

  // Resets

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    reset_rules_on = 1'b1;
    #(2.0 * (core_reset_ns > fabric_reset_ns ? core_reset_ns : fabric_reset_ns));
    delay_off_edge(0.1);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    stream_rules_on = 1'b1;
    clear_core_counts();
    fabric_cycles(4);
  endtask

  task automatic clear_core_counts();
    input_stall_count = 0;
    output_stall_count = 0;
    wells_out_count = 0;
  endtask

  // Cases

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fatal($sformatf("case file %s is missing", path));
    $fclose(handle);
  endtask

  task automatic load_case(input string name, input int copies);
    string path;
    int base_pixels;
    int base_records;
    int base_outputs;
    bit in_frame;
    int remaining;
    int f;
    path = {case_root, "/", name, "/"};
    require_file({path, "meta.hex"});
    require_file({path, "pixels.hex"});
    require_file({path, "records.hex"});
    require_file({path, "expected.hex"});
    require_file({path, "frames.hex"});
    require_file({path, "weights.hex"});
    require_file({path, "counts.hex"});

    for (int i = 0; i < MAX_WEIGHTS; i++)
      weight_mem[i] = 16'hFFFF;
    $readmemh({path, "meta.hex"}, meta_mem);
    $readmemh({path, "counts.hex"}, count_mem);
    $readmemh({path, "frames.hex"}, height_mem);
    $readmemh({path, "weights.hex"}, weight_mem);
    $readmemh({path, "pixels.hex"}, pixel_mem);
    $readmemh({path, "records.hex"}, record_mem);
    $readmemh({path, "expected.hex"}, expected_mem);

    base_pixels = int'(meta_mem[0]);
    base_records = int'(meta_mem[1]);
    base_outputs = int'(meta_mem[2]);
    base_frames = int'(meta_mem[3]);
    repeats = copies;
    if (base_frames < 1 || base_frames * copies > MAX_FRAMES || base_pixels * copies > MAX_PIXELS
        || base_records * copies > MAX_RECORDS || base_outputs * copies > MAX_OUTPUTS)
      fatal($sformatf("case %s: sizes %0d/%0d/%0d/%0d times %0d do not fit the bench", name,
                      base_pixels, base_records, base_outputs, base_frames, copies));
    weights_loaded = 0;
    for (int i = 0; i < MAX_WEIGHTS; i++)
      if (weight_mem[i] != 16'hFFFF)
        weights_loaded++;

    // Replay the case back to back
    for (int c = 1; c < copies; c++) begin
      for (int i = 0; i < base_pixels; i++)
        pixel_mem[c * base_pixels + i] = pixel_mem[i];
      for (int i = 0; i < base_records; i++)
        record_mem[c * base_records + i] = record_mem[i];
      for (int i = 0; i < base_outputs; i++)
        expected_mem[c * base_outputs + i] = expected_mem[i];
      for (int i = 0; i < base_frames; i++)
        height_mem[c * base_frames + i] = height_mem[i];
    end
    pixel_count = base_pixels * copies;
    record_count = base_records * copies;
    output_count = base_outputs * copies;
    frame_count = base_frames * copies;

    // Find the frames in the pixel stream, as the block counts them
    f = 0;
    in_frame = 1'b0;
    remaining = 0;
    pixel_frame_lead[0] = 0;
    for (int i = 0; i < pixel_count && f < frame_count; i++) begin
      if (!in_frame && pixel_mem[i][48]) begin
        in_frame = 1'b1;
        pixel_frame_first[f] = i;
        remaining = int'(height_mem[f]) * ROW_BEATS;
      end
      if (in_frame) begin
        remaining--;
        if (remaining == 0) begin
          pixel_frame_end[f] = i + 1;
          f++;
          in_frame = 1'b0;
          if (f < MAX_FRAMES)
            pixel_frame_lead[f] = i + 1;
        end
      end
    end
    if (f != frame_count)
      fatal($sformatf("case %s: %0d frames found in pixels.hex, meta.hex says %0d", name, f, frame_count));

    // Find the frames in the record stream
    f = 0;
    in_frame = 1'b0;
    for (int i = 0; i < record_count && f < frame_count; i++) begin
      if (!in_frame && record_mem[i][64]) begin
        in_frame = 1'b1;
        remaining = (int'(height_mem[f]) - 2) * LINE_WELLS;
      end
      if (in_frame) begin
        remaining--;
        if (remaining == 0) begin
          record_frame_end[f] = i + 1;
          f++;
          in_frame = 1'b0;
        end
      end
    end
    if (f != frame_count)
      fatal($sformatf("case %s: %0d frames found in records.hex, meta.hex says %0d", name, f, frame_count));

    output_frame_first[0] = 0;
    for (int i = 1; i <= frame_count; i++) begin
      remaining = output_frame_first[i - 1] + (int'(height_mem[i - 1]) - 2) * LINE_WELLS;
      if (i < frame_count)
        output_frame_first[i] = remaining;
    end
    if (remaining != output_count)
      fatal($sformatf("case %s: frames give %0d output beats, meta.hex says %0d", name, remaining, output_count));

    for (int i = 0; i < MAX_FRAMES; i++) begin
      frame_gap[i] = 0;
      staging_hold[i] = 0;
    end
    $display("INFO case %s x%0d: %0d frames, %0d pixel beats, %0d records, %0d output beats",
             name, copies, frame_count, pixel_count, record_count, output_count);
  endtask

  function automatic logic [9:0] case_weight(input int frame, input int index);
    return weight_mem[(frame % base_frames) * phases * 9 + index][9:0];
  endfunction

  // Software sequences

  // Read ID and STATUS after reset and learn the phase count
  task automatic read_identity();
    int response;
    logic [31:0] data;
    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID");
    wait_core_ready("identity");
    read_register(REG_STATUS, data, response);
    phases = int'(data[12:8]);
    if (response != OKAY || phases < 9 || phases > MAX_PHASES)
      fatal($sformatf("STATUS %h (%s) gives PHASES %0d, outside 9 to 16", data, response_name(response), phases));
  endtask

  task automatic check_case_weights();
    if (weights_loaded != base_frames * phases * 9)
      fatal($sformatf("weights.hex holds %0d weights, %0d frames of %0d phases need %0d",
                      weights_loaded, base_frames, phases, base_frames * phases * 9));
  endtask

  // Stage frame f's height and weights, then set COMMIT
  task automatic stage_frame(input int f, input bit full);
    int writes = 0;
    real start_ns = $realtime;
    if (full || !staged_known || staged_height != height_mem[f]) begin
      write_expect(REG_FRAME_HEIGHT, {16'h0, height_mem[f]}, OKAY, $sformatf("stage frame %0d height", f));
      staged_height = height_mem[f];
      writes++;
    end
    for (int i = 0; i < phases * 9; i++) begin
      if (full || !staged_known || staged_weight[i] != case_weight(f, i)) begin
        write_expect(weight_address(i), {22'h0, case_weight(f, i)}, OKAY,
                     $sformatf("stage frame %0d weight %0d", f, i));
        staged_weight[i] = case_weight(f, i);
        writes++;
      end
    end
    staged_known = 1'b1;
    write_expect(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT, OKAY, $sformatf("commit frame %0d", f));
    frames_staged = f + 1;
    $display("INFO %0.3f ns frame %0d staged (R %0d) with %0d writes in %0.1f ns",
             $realtime, f, height_mem[f], writes + 1, $realtime - start_ns);
  endtask

  task automatic reset_traffic();
    stop_sources();
    pixel_index = 0;
    record_index = 0;
    output_index = 0;
    pixel_limit = pixel_count;
    record_limit = record_count;
    frames_started = 0;
    pixel_frames_done = 0;
    first_accept_cycle = -1;
    last_accept_cycle = -1;
    accepted_beats = 0;
    running_stalls = 0;
    window_stalls = 0;
  endtask

  task automatic start_sources();
    pixel_run = 1'b1;
    record_run = 1'b1;
    sink_run = 1'b1;
  endtask

  task automatic stop_sources();
    pixel_run = 1'b0;
    record_run = 1'b0;
  endtask

  task automatic wait_frames_started(input int count, input string what);
    longint limit = core_cycle + 40000;
    while (frames_started < count) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fatal($sformatf("%s: frame %0d not started after 40000 cycles (pixel beat %0d of %0d taken)",
                        what, count - 1, pixel_index, pixel_count));
    end
  endtask

  // The first beat waits in the input buffer for a row boundary, so poll
  // STATUS until the frame start has cleared COMMIT, then check the
  // active copies.
  task automatic check_frame_started(input int f, input logic [15:0] height);
    int response;
    logic [31:0] data;
    int polls = 0;
    do begin
      read_register(REG_STATUS, data, response);
      polls++;
      if (response != OKAY) begin
        fail($sformatf("frame %0d: STATUS read answered %s", f, response_name(response)));
        return;
      end
    end while (data[2] && polls < 400);
    if (data[31:16] != height || data[2] || !data[1])
      fail($sformatf("frame %0d started: STATUS %h after %0d reads, expected active R %0d, COMMIT clear, busy",
                     f, data, polls, height));
  endtask

  // Follow the frames: after frame f starts, stage frame f + 1
  task automatic follow_frames(input int fabric_reset_frame = -1);
    for (int f = 0; f < frame_count; f++) begin
      wait_frames_started(f + 1, "follow");
      check_frame_started(f, height_mem[f]);
      if (f == fabric_reset_frame)
        fabric_reset_in_frame();
      if (f + 1 < frame_count) begin
        stage_frame(f + 1, 1'b0);
        if (frame_gap[f + 1] > 0)
          check_gap(f + 1);
      end
    end
  endtask

  // Before frame f, while its gap runs, the timeline must still be draining
  task automatic check_gap(input int f);
    int response;
    logic [31:0] data;
    longint limit = core_cycle + 40000;
    while (pixel_frames_done < f) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fatal($sformatf("frame %0d never finished", f - 1));
    end
    core_cycles(60);
    read_register(REG_STATUS, data, response);
    $display("INFO %0.3f ns gap of %0d cycles before frame %0d: STATUS %h", $realtime, frame_gap[f], f, data);
    if (response != OKAY || data[0] || !data[1])
      fail($sformatf("gap before frame %0d: STATUS %h (%s), expected no frame in progress and busy",
                     f, data, response_name(response)));
  endtask

  // Wait for every output beat, then make sure nothing more comes
  task automatic finish_traffic();
    int response;
    logic [31:0] data;
    longint limit = core_cycle + 40000 + 4 * longint'(output_count);
    while (output_index < output_count) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fatal($sformatf("only %0d of %0d output beats after the time limit (pixel beat %0d of %0d, record %0d of %0d)",
                        output_index, output_count, pixel_index, pixel_count, record_index, record_count));
    end
    core_cycles(1100);
    if (pixel_index != pixel_limit)
      fail($sformatf("%0d of %0d pixel beats taken", pixel_index, pixel_limit));
    if (record_index < record_frame_end[frame_count - 1])
      fail($sformatf("%0d records taken, the last frame ends at %0d", record_index, record_frame_end[frame_count - 1]));
    read_register(REG_STATUS, data, response);
    if (response != OKAY || data[2:0] != 3'b000)
      fail($sformatf("after the last frame: STATUS %h (%s), expected idle with COMMIT clear", data,
                     response_name(response)));
    for (int f = 1; f < frame_count; f++)
      if (staging_hold[f] > 0)
        $display("NOTE frame %0d was held %0d cycles while its staging finished", f, staging_hold[f]);
    $display("INFO %0.3f ns %0d output beats checked, %0d mismatches", $realtime, output_index, mismatches);
  endtask

  // Snapshot the counters and compare them with the case and the bench
  task automatic check_counters(input bit use_case_counts);
    logic [31:0] wells;
    logic [31:0] frames;
    logic [31:0] protocol;
    logic [31:0] record_errors;
    wells = 32'(wells_out_count);
    frames = 32'(frame_count);
    protocol = use_case_counts ? count_mem[2] * 32'(repeats) : 32'h0;
    record_errors = use_case_counts ? count_mem[3] * 32'(repeats) : 32'h0;
    if (use_case_counts && count_mem[0] * 32'(repeats) != wells)
      fail($sformatf("counts.hex gives %0d wells out, the sink took %0d", count_mem[0] * 32'(repeats), wells));
    if (use_case_counts && count_mem[1] * 32'(repeats) != frames)
      fail($sformatf("counts.hex gives %0d frames, the case has %0d", count_mem[1] * 32'(repeats), frames));
    write_expect(REG_CTRL, CTRL_ENABLE | CTRL_SNAPSHOT, OKAY, "snapshot");
    read_expect(REG_WELLS_OUT, wells, 32'hFFFF_FFFF, OKAY, "WELLS_OUT");
    read_expect(REG_FRAMES, frames, 32'hFFFF_FFFF, OKAY, "FRAMES");
    read_expect(REG_INPUT_STALL, 32'(input_stall_count), 32'hFFFF_FFFF, OKAY, "INPUT_STALL");
    read_expect(REG_OUTPUT_STALL, 32'(output_stall_count), 32'hFFFF_FFFF, OKAY, "OUTPUT_STALL");
    read_expect(REG_PROTOCOL_ERRORS, protocol, 32'hFFFF_FFFF, OKAY, "PROTOCOL_ERRORS");
    read_expect(REG_RECORD_ERRORS, record_errors, 32'hFFFF_FFFF, OKAY, "RECORD_ERRORS");
    $display("INFO %0.3f ns counters: wells %0d, frames %0d, input stalls %0d, output stalls %0d, protocol errors %0d, record errors %0d",
             $realtime, wells, frames, input_stall_count, output_stall_count, protocol, record_errors);
  endtask

  // Stage, run and check a loaded case from an idle block
  task automatic play_case(input int fabric_reset_frame = -1);
    reset_traffic();
    stage_frame(0, 1'b1);
    start_sources();
    follow_frames(fabric_reset_frame);
    finish_traffic();
  endtask

  // Reset sequences

  // Fabric reset inside a frame, then a write and a read in the first cycle
  task automatic fabric_reset_in_frame();
    int index;
    logic [9:0] value;
    int response;
    logic [31:0] data;
    core_cycles(random_range(50, 1500));
    delay_off_edge(FABRIC_PERIOD_NS * real'(random_range(1, 99)) / 100.0);
    $display("INFO %0.3f ns fabric reset asserted in frame %0d", $realtime, frames_started - 1);
    fabric_rst_n = 1'b0;
    #(fabric_reset_ns);
    delay_off_edge(0.0);
    fabric_rst_n = 1'b1;
    index = random_range(0, phases * 9 - 1);
    value = 10'(next_random(software_rng));
    write_register(weight_address(index), {22'h0, value}, response, 1'b1);
    if (response != OKAY)
      fail($sformatf("write in the first cycle after the fabric reset answered %s", response_name(response)));
    else if (ahb_result_held != FABRIC_OPEN_EDGE - 1)
      fail("write after the fabric reset was not taken in the first cycle");
    read_register(weight_address(index), data, response, 1'b1);
    if (response != OKAY || data[9:0] != value)
      fail($sformatf("read after the fabric reset: %h (%s), expected %h", data, response_name(response), value));
    staged_weight[index] = value;
    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID after fabric reset");
    $display("INFO %0.3f ns fabric reset done, weight %0d written and read back", $realtime, index);
  endtask

  // Restart after a core reset: stop sources, set ENABLE, restart at frame 0.
  // The frame is either run to its end and checked, or left running for the
  // next reset.
  task automatic restart_after_core_reset(input bit run_to_end);
    wait_core_ready("restart");
    read_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, OKAY, "CTRL after core reset");
    read_expect(REG_STATUS, {16'd3, 3'b000, 5'(phases), 8'h00}, 32'hFFFF_FFFF, OKAY, "STATUS after core reset");
    read_expect(REG_FRAME_HEIGHT, {16'h0, staged_height}, 32'hFFFF_FFFF, OKAY, "staged R kept through core reset");
    for (int r = 0; r < 6; r++)
      read_expect(REG_WELLS_OUT + 12'(4 * r), 32'h0, 32'hFFFF_FFFF, OKAY, "snapshot cleared by core reset");
    write_expect(REG_CTRL, CTRL_SNAPSHOT, OKAY, "snapshot after core reset");
    for (int r = 0; r < 6; r++)
      read_expect(REG_WELLS_OUT + 12'(4 * r), 32'h0, 32'hFFFF_FFFF, OKAY, "counter cleared by core reset");

    // The staging table keeps its contents through the core reset
    for (int i = 0; i < phases * 9; i += 17)
      read_expect(weight_address(i), {22'h0, staged_weight[i]}, 32'hFFFF_FFFF, OKAY, "weight kept through core reset");

    sink_forbid = 1'b0;
    clear_core_counts();
    reset_traffic();
    write_expect(REG_FRAME_HEIGHT, {16'h0, height_mem[0]}, OKAY, "height after core reset");
    staged_height = height_mem[0];
    stage_frame(0, 1'b0);
    start_sources();
    if (run_to_end) begin
      follow_frames();
      finish_traffic();
      check_counters(1'b1);
    end else begin
      wait_frames_started(1, "restart");
    end
  endtask

  // Core reset at a random point of the traffic, from earliest to latest
  // cycles after the frame's first beat, with an access during it
  task automatic core_reset_in_traffic(input bit with_fabric, input int earliest, input int latest);
    int response;
    logic [31:0] data;
    real release_core_ns;
    real release_fabric_ns;
    core_cycles(random_range(earliest, latest));
    delay_off_edge(core_period_ns * real'(random_range(1, 99)) / 100.0);
    $display("INFO %0.3f ns core reset%s asserted at output beat %0d, pixel beat %0d",
             $realtime, with_fabric ? " and fabric reset" : "", output_index, pixel_index);
    core_rst_n = 1'b0;
    if (with_fabric)
      fabric_rst_n = 1'b0;

    if (!with_fabric) begin
      fork
        begin
          read_register(REG_CTRL, data, response, 1'b1);
          if (response != ERROR)
            fail($sformatf("read of CTRL taken right after core_rst_n fell answered %s", response_name(response)));
        end
        begin
          #(core_reset_ns - 3.0 * core_period_ns);
          stop_sources();
          #(3.0 * core_period_ns);
          delay_off_edge(0.0);
          core_rst_n = 1'b1;
          sink_forbid = 1'b1;
          clear_core_counts();
        end
      join
    end else begin
      // Release in either order, each at its minimum length or later
      release_core_ns = core_reset_ns + real'(random_range(0, 8));
      release_fabric_ns = fabric_reset_ns + real'(random_range(0, 8));
      fork
        begin
          #(release_core_ns - 3.0 * core_period_ns);
          stop_sources();
          #(3.0 * core_period_ns);
          delay_off_edge(0.0);
          core_rst_n = 1'b1;
          sink_forbid = 1'b1;
          clear_core_counts();
          if (fabric_rst_n) begin
            if (ahb_busy)
              wait (!ahb_busy);
            write_register(weight_address(1), 32'h155, response, 1'b1);
            $display("INFO %0.3f ns write in the first cycle after the core reset: %s",
                     $realtime, response_name(response));
            if (response != OKAY)
              fail($sformatf("write in the first cycle after the core reset answered %s", response_name(response)));
            read_expect(weight_address(1), 32'h155, 32'hFFFF_FFFF, OKAY,
                        "weight written in the first cycle after the core reset");
            staged_weight[1] = 10'h155;
          end
        end
        begin
          #(release_fabric_ns);
          delay_off_edge(0.0);
          fabric_rst_n = 1'b1;
          if (ahb_busy)
            wait (!ahb_busy);
          read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID in the first cycle after the fabric reset", 1'b1);
          $display("INFO %0.3f ns ID read in the first cycle after the fabric reset", $realtime);
        end
      join
    end
    core_cycles(random_range(5, 50));
  endtask

  // Write a core register while a reset hits each cycle of the bridge
  // transfer. A write that completed with OKAY must stay, and none may
  // come back later.
  task automatic bridge_reset_sweep(input int mode, input real transfer_ns);
    string mode_name = mode == 0 ? "core" : (mode == 1 ? "fabric" : "both");
    int steps = int'(transfer_ns / core_period_ns) + 4;
    int okay_count = 0;
    for (int step = 0; step < steps; step++) begin
      int index;
      logic [9:0] first_value;
      logic [9:0] second_value;
      logic [9:0] third_value;
      logic [9:0] last_value;
      int second_response;
      int third_response;
      int response;
      logic [31:0] data;
      real offset_ns;
      index = (step * 7 + mode) % (phases * 9);
      first_value = 10'(next_random(software_rng));
      second_value = first_value ^ 10'h2A5;
      third_value = first_value ^ 10'h15A;
      last_value = first_value ^ 10'h3C3;
      offset_ns = (real'(step) + real'(random_range(5, 95)) / 100.0) * core_period_ns;

      write_expect(weight_address(index), {22'h0, first_value}, OKAY, "sweep first write");
      second_response = ABORTED;
      fork
        begin
          write_register(weight_address(index), {22'h0, second_value}, second_response);
        end
        begin
          delay_off_edge(offset_ns);
          if (mode != 1)
            core_rst_n = 1'b0;
          if (mode != 0)
            fabric_rst_n = 1'b0;
          #(mode == 1 ? fabric_reset_ns : core_reset_ns);
          delay_off_edge(0.0);
          core_rst_n = 1'b1;
          fabric_rst_n = 1'b1;
        end
      join

      // First cycle after the reset ends, or as soon as the bus is free
      third_response = ABORTED;
      write_register(weight_address(index), {22'h0, third_value}, third_response, ahb_ready_time < $realtime);
      wait_core_ready($sformatf("sweep %s step %0d", mode_name, step));
      read_register(weight_address(index), data, response);
      if (response != OKAY)
        fail($sformatf("sweep %s step %0d: read back answered %s", mode_name, step, response_name(response)));
      else if (third_response != OKAY) begin
        fail($sformatf("sweep %s step %0d: write in the first cycle after the reset answered %s",
                       mode_name, step, response_name(third_response)));
      end else if (third_response == OKAY) begin
        if (data[9:0] != third_value)
          fail($sformatf("sweep %s step %0d: write after the reset completed OKAY but reads %h, not %h",
                         mode_name, step, data[9:0], third_value));
      end else if (second_response == OKAY) begin
        if (data[9:0] != second_value)
          fail($sformatf("sweep %s step %0d: write completed OKAY but reads %h, not %h (lost or repeated)",
                         mode_name, step, data[9:0], second_value));
      end else if (data[9:0] != first_value && data[9:0] != second_value) begin
        fail($sformatf("sweep %s step %0d: reads %h, neither %h nor %h", mode_name, step, data[9:0],
                       first_value, second_value));
      end
      if (second_response == OKAY)
        okay_count++;

      // Nothing may be replayed later
      write_expect(weight_address(index), {22'h0, last_value}, OKAY, "sweep last write");
      fabric_cycles(40);
      read_expect(weight_address(index), {22'h0, last_value}, 32'hFFFF_FFFF, OKAY, "sweep late read");
      staged_weight[index] = last_value;
    end
    $display("INFO %0.3f ns %s reset swept over %0d steps of a %0.1f ns write, %0d writes completed OKAY",
             $realtime, mode_name, steps, transfer_ns, okay_count);
  endtask

  // Tests

  task automatic report_workload_figures(input bit require_full_rate);
    real pixels_per_cycle;
    longint window;
    window = last_accept_cycle - first_accept_cycle + 1;
    pixels_per_cycle = 4.0 * real'(accepted_beats) / real'(window);
    $display("FIGURE pixels_per_cycle %0.4f", pixels_per_cycle);
    $display("FIGURE input_stall_cycles %0d", window_stalls);
    $display("FIGURE cycles %0d", window);
    $display("FIGURE window_start_ns %0.3f", first_accept_ns);
    $display("FIGURE window_end_ns %0.3f", last_accept_ns);
    if (require_full_rate && (accepted_beats * 4 != window * 4 || window_stalls != 0))
      fail($sformatf("%0d pixel beats in a window of %0d cycles with %0d stall cycles, not four pixels a cycle",
                     accepted_beats, window, window_stalls));
  endtask

  task automatic test_stream(input string name, input int copies, input bit full_rate);
    power_on_reset();
    load_case(name, copies);
    read_identity();
    check_case_weights();
    play_case();
    check_counters(1'b1);
    if (full_rate)
      report_workload_figures(1'b1);
  endtask

  task automatic test_gaps();
    power_on_reset();
    load_case(case_name == "" ? "single" : case_name, 5);
    frame_gap[1] = 1;
    frame_gap[2] = 600;
    frame_gap[3] = 3000;
    frame_gap[4] = 1500;
    read_identity();
    check_case_weights();
    play_case();
    check_counters(1'b1);
  endtask

  task automatic test_bubbles();
    if (!$value$plusargs("bubble=%d", pixel_bubble_pct))
      pixel_bubble_pct = 25;
    if (!$value$plusargs("drop=%d", sink_drop_pct))
      sink_drop_pct = 25;
    record_bubble_pct = pixel_bubble_pct;
    $display("INFO bubbles %0d%% on both inputs, tready drops %0d%%", pixel_bubble_pct, sink_drop_pct);
    test_stream(case_name == "" ? "heights" : case_name, 1, 1'b0);
  endtask

  task automatic test_core_reset();
    power_on_reset();
    load_case(case_name == "" ? "single" : case_name, 1);
    read_identity();
    check_case_weights();
    reset_traffic();
    stage_frame(0, 1'b1);
    start_sources();
    wait_frames_started(1, "core reset");

    // Reset in the leading rows, while outputs leave, and in the drain
    core_reset_in_traffic(1'b0, 50, 1000);
    restart_after_core_reset(1'b0);
    core_reset_in_traffic(1'b0, 2300, 3000);
    restart_after_core_reset(1'b0);
    core_reset_in_traffic(1'b0, 3100, 5000);
    restart_after_core_reset(1'b1);
  endtask

  task automatic test_fabric_reset();
    power_on_reset();
    load_case(case_name == "" ? "workload" : case_name, 1);
    read_identity();
    check_case_weights();
    play_case(1);
    check_counters(1'b1);
    report_workload_figures(1'b1);
  endtask

  task automatic test_both_resets();
    real transfer_ns;
    real start_ns;

    // Both resets from a random start, at their minimum length
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    delay_off_edge(5.0 + real'(random_range(0, 1500)) / 100.0);
    reset_rules_on = 1'b1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(core_reset_ns > fabric_reset_ns ? core_reset_ns : fabric_reset_ns);
    delay_off_edge(0.0);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    stream_rules_on = 1'b1;
    clear_core_counts();
    write_expect(weight_address(0), 32'h2C3, OKAY, "write in the first cycle after both resets", 1'b1);
    if (ahb_result_held != FABRIC_OPEN_EDGE - 1)
      fail("write after both resets was not taken in the first cycle");
    read_expect(weight_address(0), 32'h2C3, 32'hFFFF_FFFF, OKAY, "read right after both resets", 1'b1);
    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID after both resets");

    load_case(case_name == "" ? "single" : case_name, 1);
    read_identity();
    check_case_weights();
    play_case();
    check_counters(1'b1);

    // Both resets in mid-traffic, released in a random order
    reset_traffic();
    stage_frame(0, 1'b0);
    start_sources();
    wait_frames_started(1, "both resets");
    core_reset_in_traffic(1'b1, 100, 5500);
    restart_after_core_reset(1'b1);

    // Time one bridge write, then sweep the resets across it
    @(posedge fabric_clk);
    #(FABRIC_DRIVE_NS);
    ahb_ready_time = $realtime;
    start_ns = $realtime;
    write_expect(weight_address(2), 32'h0AA, OKAY, "timed write");
    staged_weight[2] = 10'h0AA;
    transfer_ns = $realtime - start_ns;
    $display("INFO a core register write takes %0.1f ns", transfer_ns);
    for (int mode = 0; mode < 3; mode++)
      bridge_reset_sweep(mode, transfer_ns);

    // The block still works after all of that
    wait_core_ready("after sweep");
    read_identity();
    reset_traffic();
    clear_core_counts();
    sink_forbid = 1'b0;
    write_expect(REG_FRAME_HEIGHT, {16'h0, height_mem[0]}, OKAY, "height after sweep");
    staged_height = height_mem[0];
    stage_frame(0, 1'b0);
    read_expect(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT, 32'hFFFF_FFFF, OKAY, "CTRL after the sweep");
    start_sources();
    follow_frames();
    finish_traffic();
    check_counters(1'b1);
  endtask

  // Hold the sink, so OUTPUT_STALL counts in every cycle, and take
  // snapshots from idle. The specification performs an access 5.4 ns to
  // 7.3 ns after its address phase, and the copy holds the events of the
  // earlier cycles. One more cycle is allowed below for the event to reach
  // the counter. A late or repeated perform shows as a later count.
  localparam real PERFORM_EARLIEST_NS = 5.4;
  localparam real PERFORM_LATEST_NS = 7.3;
  localparam int SNAPSHOT_SAMPLES = 24;

  task automatic snapshot_timing(output logic [31:0] wells_held);
    int response;
    logic [31:0] data;
    real address_ns;
    real low_ns;
    real high_ns;
    real lead_min = 1.0e9;
    real lead_max = -1.0e9;
    wait (output_index >= 10);
    sink_run = 1'b0;
    stall_times_on = 1'b1;
    core_cycles(8);
    wells_held = 32'(wells_out_count);
    low_ns = PERFORM_EARLIEST_NS - 2.0 * core_period_ns;
    high_ns = PERFORM_LATEST_NS - core_period_ns;
    for (int i = 0; i < SNAPSHOT_SAMPLES; i++) begin
      real lead_ns;
      fabric_cycles(4);
      core_cycles(random_range(0, 5));
      write_expect(REG_CTRL, CTRL_ENABLE | CTRL_SNAPSHOT, OKAY, "snapshot while the sink stalls");
      address_ns = ahb_address_ns;
      read_register(REG_OUTPUT_STALL, data, response);
      if (response != OKAY || !stall_time.exists(longint'(data))) begin
        fail($sformatf("snapshot %0d while the sink stalls: OUTPUT_STALL %0d (%s) is no stall count of this hold",
                       i, data, response_name(response)));
        continue;
      end
      lead_ns = stall_time[longint'(data)] - address_ns;
      if (lead_ns < lead_min)
        lead_min = lead_ns;
      if (lead_ns > lead_max)
        lead_max = lead_ns;
      if (lead_ns < low_ns || lead_ns > high_ns)
        fail($sformatf("snapshot %0d holds the stalls up to %0.2f ns after its address phase, expected %0.2f to %0.2f",
                       i, lead_ns, low_ns, high_ns));
    end
    read_expect(REG_WELLS_OUT, wells_held, 32'hFFFF_FFFF, OKAY, "WELLS_OUT while the sink stalls");
    $display("INFO %0.3f ns %0d snapshots while the sink stalls: last stall counted %0.2f to %0.2f ns after the address phase",
             $realtime, SNAPSHOT_SAMPLES, lead_min, lead_max);
    stall_times_on = 1'b0;
    stall_time.delete();
    sink_run = 1'b1;
  endtask

  task automatic test_registers();
    int response;
    logic [31:0] status_idle;
    logic [9:0] pattern [MAX_PHASES * 9];
    logic [11:0] unmapped [8];
    logic [11:0] read_only [8];
    logic [31:0] wells_held;

    power_on_reset();
    load_case(case_name == "" ? "single" : case_name, 1);
    read_identity();
    check_case_weights();
    status_idle = {16'd3, 3'b000, 5'(phases), 8'h00};

    // Reset values
    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID");
    read_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, OKAY, "CTRL after reset");
    read_expect(REG_STATUS, status_idle, 32'hFFFF_FFFF, OKAY, "STATUS after reset");
    for (int r = 0; r < 6; r++)
      read_expect(REG_WELLS_OUT + 12'(4 * r), 32'h0, 32'hFFFF_FFFF, OKAY, "counter after reset");

    // Frame height: three and above only
    write_expect(REG_FRAME_HEIGHT, 32'd3, OKAY, "R = 3");
    read_expect(REG_FRAME_HEIGHT, 32'd3, 32'hFFFF_FFFF, OKAY, "R = 3 read");
    write_expect(REG_FRAME_HEIGHT, 32'd65535, OKAY, "R = 65535");
    read_expect(REG_FRAME_HEIGHT, 32'd65535, 32'hFFFF_FFFF, OKAY, "R = 65535 read");
    for (int r = 0; r < 3; r++) begin
      write_expect(REG_FRAME_HEIGHT, 32'(r), ERROR, $sformatf("R = %0d", r));
      read_expect(REG_FRAME_HEIGHT, 32'd65535, 32'hFFFF_FFFF, OKAY, $sformatf("R after R = %0d", r));
    end
    write_expect(REG_FRAME_HEIGHT, 32'h1234, OKAY, "R = 0x1234");
    read_expect(REG_FRAME_HEIGHT, 32'h1234, 32'hFFFF_FFFF, OKAY, "R = 0x1234 read");

    // Weight staging: every entry holds its own value
    for (int i = 0; i < phases * 9; i++) begin
      pattern[i] = 10'((i * 389 + 77) ^ (i << 4));
      write_expect(weight_address(i), {22'h0, pattern[i]}, OKAY, $sformatf("weight %0d", i));
    end
    for (int i = 0; i < phases * 9; i++)
      read_expect(weight_address(i), {22'h0, pattern[i]}, 32'hFFFF_FFFF, OKAY, $sformatf("weight %0d read", i));

    // Rewrite from the top down, so a write that also lands on a higher
    // entry shows
    for (int i = phases * 9 - 1; i >= 0; i--) begin
      pattern[i] = ~pattern[i] ^ 10'(i);
      write_expect(weight_address(i), {22'h0, pattern[i]}, OKAY, $sformatf("weight %0d second write", i));
    end
    for (int i = 0; i < phases * 9; i++)
      read_expect(weight_address(i), {22'h0, pattern[i]}, 32'hFFFF_FFFF, OKAY, $sformatf("weight %0d second read", i));

    // Sizes other than a word
    for (int s = 0; s < 8; s++) begin
      logic [31:0] unused;
      if (s == 2)
        continue;
      ahb_transfer(1'b1, weight_address(5), 3'(s), 32'h3FF & ~{22'h0, pattern[5]}, unused, response);
      if (response != ERROR)
        fail($sformatf("write with HSIZE %0d answered %s", s, response_name(response)));
      ahb_transfer(1'b0, REG_ID, 3'(s), 32'h0, unused, response);
      if (response != ERROR)
        fail($sformatf("read with HSIZE %0d answered %s", s, response_name(response)));
    end
    read_expect(weight_address(5), {22'h0, pattern[5]}, 32'hFFFF_FFFF, OKAY, "weight 5 after bad sizes");

    // Unaligned addresses
    for (int a = 1; a < 4; a++) begin
      write_expect(weight_address(6) + 12'(a), 32'h3FF & ~{22'h0, pattern[6]}, ERROR, "unaligned write");
      read_expect(REG_ID + 12'(a), 32'h0, 32'h0, ERROR, "unaligned read");
      write_expect(REG_FRAME_HEIGHT + 12'(a), 32'h7, ERROR, "unaligned height write");
    end
    read_expect(weight_address(6), {22'h0, pattern[6]}, 32'hFFFF_FFFF, OKAY, "weight 6 after unaligned writes");
    read_expect(REG_FRAME_HEIGHT, 32'h1234, 32'hFFFF_FFFF, OKAY, "R after unaligned writes");

    // Unmapped offsets
    unmapped[0] = 12'h028;
    unmapped[1] = 12'h02C;
    unmapped[2] = 12'h040;
    unmapped[3] = 12'h0FC;
    unmapped[4] = weight_address(phases * 9);
    unmapped[5] = 12'h3FC;
    unmapped[6] = 12'h800;
    unmapped[7] = 12'hFFC;
    foreach (unmapped[u]) begin
      write_expect(unmapped[u], 32'h5, ERROR, $sformatf("unmapped write 0x%03h", unmapped[u]));
      read_expect(unmapped[u], 32'h0, 32'h0, ERROR, $sformatf("unmapped read 0x%03h", unmapped[u]));
    end

    // Read-only registers
    read_only[0] = REG_ID;
    read_only[1] = REG_STATUS;
    for (int r = 0; r < 6; r++)
      read_only[2 + r] = REG_WELLS_OUT + 12'(4 * r);
    foreach (read_only[r])
      write_expect(read_only[r], 32'hFFFF_FFFF, ERROR, $sformatf("write to read-only 0x%03h", read_only[r]));
    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID after writes");
    read_expect(REG_STATUS, status_idle, 32'hFFFF_FFFF, OKAY, "STATUS after writes");
    for (int r = 0; r < 6; r++)
      read_expect(REG_WELLS_OUT + 12'(4 * r), 32'h0, 32'hFFFF_FFFF, OKAY, "counter after writes");

    // Upper bits are ignored on write and read as zero
    write_expect(weight_address(8), {22'h3F_FFFF, pattern[8]}, OKAY, "weight with upper bits set");
    read_expect(weight_address(8), {22'h0, pattern[8]}, 32'hFFFF_FFFF, OKAY, "weight upper bits read zero");

    // ID answers at once, also to a SEQ transfer
    begin
      logic [31:0] id;
      ahb_transfer(1'b0, REG_ID, 3'b010, 32'h0, id, response, 1'b0, 1'b1, 2'b11);
      if (response != OKAY || id != ID_VALUE || ahb_result_waits != 0)
        fail($sformatf("SEQ read of ID: %h (%s) after %0d wait states", id, response_name(response),
                       ahb_result_waits));
    end

    // A transfer that does not select the slave, and an idle one that does
    begin
      logic [31:0] unused;
      ahb_transfer(1'b1, weight_address(7), 3'b010, 32'h3FF & ~{22'h0, pattern[7]}, unused, response, 1'b0, 1'b0);
      ahb_transfer(1'b1, weight_address(7), 3'b010, 32'h3FF & ~{22'h0, pattern[7]}, unused, response, 1'b0, 1'b1, 2'b00);
      if (response != OKAY)
        fail($sformatf("idle transfer answered %s", response_name(response)));
    end
    read_expect(weight_address(7), {22'h0, pattern[7]}, 32'hFFFF_FFFF, OKAY, "weight 7 after unselected and idle writes");

    // Stage the case, then COMMIT locks the staging registers
    for (int i = 0; i < phases * 9; i++)
      staged_weight[i] = pattern[i];
    staged_known = 1'b1;
    write_expect(REG_FRAME_HEIGHT, {16'h0, height_mem[0]}, OKAY, "case height");
    staged_height = height_mem[0];
    for (int i = 0; i < phases * 9; i++) begin
      write_expect(weight_address(i), {22'h0, case_weight(0, i)}, OKAY, "case weight");
      staged_weight[i] = case_weight(0, i);
    end
    write_expect(REG_CTRL, CTRL_COMMIT, OKAY, "COMMIT");
    read_expect(REG_CTRL, CTRL_COMMIT, 32'hFFFF_FFFF, OKAY, "CTRL with COMMIT");
    read_expect(REG_STATUS, status_idle | 32'h4, 32'hFFFF_FFFF, OKAY, "STATUS with COMMIT");
    write_expect(REG_FRAME_HEIGHT, 32'd9, ERROR, "R while COMMIT is set");
    read_expect(REG_FRAME_HEIGHT, {16'h0, height_mem[0]}, 32'hFFFF_FFFF, OKAY, "R kept while COMMIT is set");
    write_expect(weight_address(3), {22'h0, ~staged_weight[3]}, ERROR, "weight while COMMIT is set");
    read_expect(weight_address(3), {22'h0, staged_weight[3]}, 32'hFFFF_FFFF, OKAY, "weight kept while COMMIT is set");
    write_expect(REG_CTRL, 32'h0, OKAY, "CTRL zero");
    read_expect(REG_CTRL, CTRL_COMMIT, 32'hFFFF_FFFF, OKAY, "COMMIT kept by a zero write");
    write_expect(REG_CTRL, CTRL_ENABLE, OKAY, "ENABLE");
    read_expect(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT, 32'hFFFF_FFFF, OKAY, "CTRL with ENABLE");
    write_expect(REG_CTRL, CTRL_SNAPSHOT, OKAY, "SNAPSHOT with ENABLE clear");
    read_expect(REG_CTRL, CTRL_COMMIT, 32'hFFFF_FFFF, OKAY, "SNAPSHOT reads zero");

    // With ENABLE clear every beat is taken and dropped
    reset_traffic();
    pixel_limit = 700;
    record_limit = 300;
    start_sources();
    core_cycles(1000);
    if (pixel_index != pixel_limit || record_index != record_limit)
      fail($sformatf("ENABLE clear: %0d of %0d pixel beats and %0d of %0d records taken",
                     pixel_index, pixel_limit, record_index, record_limit));
    stop_sources();
    core_cycles(4);
    if (output_index != 0)
      fail($sformatf("ENABLE clear: %0d output beats", output_index));
    read_expect(REG_STATUS, status_idle | 32'h4, 32'hFFFF_FFFF, OKAY, "STATUS after dropped beats");
    write_expect(REG_CTRL, CTRL_SNAPSHOT, OKAY, "snapshot after dropped beats");
    read_expect(REG_FRAMES, 32'h0, 32'hFFFF_FFFF, OKAY, "FRAMES after dropped beats");
    read_expect(REG_PROTOCOL_ERRORS, 32'h0, 32'hFFFF_FFFF, OKAY, "PROTOCOL_ERRORS after dropped beats");
    read_expect(REG_WELLS_OUT, 32'h0, 32'hFFFF_FFFF, OKAY, "WELLS_OUT after dropped beats");

    // The committed frame runs once ENABLE is set
    reset_traffic();
    write_expect(REG_CTRL, CTRL_ENABLE, OKAY, "ENABLE for the frame");
    frames_staged = 1;
    start_sources();
    wait_frames_started(1, "registers");
    read_expect(REG_STATUS, {height_mem[0], 3'b000, 5'(phases), 8'h03}, 32'hFFFF_FFFF, OKAY, "STATUS in the frame");
    read_expect(REG_CTRL, CTRL_ENABLE, 32'hFFFF_FFFF, OKAY, "COMMIT cleared by the frame start");
    snapshot_timing(wells_held);
    finish_traffic();
    read_expect(REG_WELLS_OUT, wells_held, 32'hFFFF_FFFF, OKAY, "WELLS_OUT before the snapshot");
    read_expect(REG_STATUS, {height_mem[0], 3'b000, 5'(phases), 8'h00}, 32'hFFFF_FFFF, OKAY, "STATUS after the frame");
    check_counters(1'b1);

    // Start a frame of R = 65535, so every bit of the active R reads back,
    // then end it with a core reset and run the case again
    write_expect(REG_FRAME_HEIGHT, 32'hFFFF, OKAY, "R = 65535 for a long frame");
    staged_height = 16'hFFFF;
    write_expect(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT, OKAY, "commit the long frame");
    reset_traffic();
    start_sources();
    wait_frames_started(1, "long frame");
    check_frame_started(0, 16'hFFFF);
    core_reset_in_traffic(1'b0, 10, 200);
    restart_after_core_reset(1'b1);
  endtask

  // Run

  initial begin : main
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.96;
    pixel_rng = 32'h9E37_79B9 ^ 32'(seed * 7919);
    record_rng = 32'h85EB_CA6B ^ 32'(seed * 104729);
    sink_rng = 32'hC2B2_AE35 ^ 32'(seed * 15485863);
    software_rng = 32'h27D4_EB2F ^ 32'(seed * 32452843);
    core_reset_ns = real'(RESET_CORE_CYCLES) * core_period_ns;
    if (core_reset_ns < real'(RESET_FABRIC_CYCLES) * FABRIC_PERIOD_NS)
      core_reset_ns = real'(RESET_FABRIC_CYCLES) * FABRIC_PERIOD_NS;
    core_reset_ns += 0.001;
    fabric_reset_ns = core_reset_ns;
    for (int i = 0; i < MAX_PHASES * 9; i++)
      staged_weight[i] = '0;

    watchdog_ns = 300000.0;
    $display("INFO test=%s seed=%0d core period %0.3f ns, minimum reset %0.3f ns", test_name, seed,
             core_period_ns, core_reset_ns);
    fork
      begin
        #(watchdog_ns);
        fatal($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
      end
    join_none

    if (!(test_name inside {"workload", "heights", "markers", "edges", "gaps", "bubbles", "core_reset",
                            "fabric_reset", "both_resets", "registers"}))
      fatal($sformatf("unknown test %s", test_name));
    run_started = 1'b1;
  end

  // Each test runs in its own process, because the simulator compiles a
  // process with every task it calls inlined into one function.
  initial begin : stream_run
    wait (run_started);
    if (test_name inside {"workload", "heights", "markers", "edges"}) begin
      test_stream(case_name == "" ? test_name : case_name, test_name == "heights" ? 2 : 1, test_name == "workload");
      finish_run();
    end
  end

  initial begin : gaps_run
    wait (run_started);
    if (test_name == "gaps") begin
      test_gaps();
      finish_run();
    end
  end

  initial begin : bubbles_run
    wait (run_started);
    if (test_name == "bubbles") begin
      test_bubbles();
      finish_run();
    end
  end

  initial begin : core_reset_run
    wait (run_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin : fabric_reset_run
    wait (run_started);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      finish_run();
    end
  end

  initial begin : both_resets_run
    wait (run_started);
    if (test_name == "both_resets") begin
      test_both_resets();
      finish_run();
    end
  end

  initial begin : registers_run
    wait (run_started);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

endmodule
