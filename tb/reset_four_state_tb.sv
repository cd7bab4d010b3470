// Four-state reset check

`timescale 1ns/1ps

module reset_four_state_tb;

  localparam real CORE_PERIOD_NS = 0.96;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real FABRIC_START_NS = 0.37;
  localparam int RESET_CORE_CYCLES = 16;
  localparam int RESET_FABRIC_CYCLES = 6;
  localparam int PORT_BLOCK_EDGES = 3;
  localparam int SETTLE_CORE_CYCLES = 64;
  localparam int REPORT_LIMIT = 20;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        pixel_tready;
  logic        record_tready;
  logic        intensity_tvalid;
  logic [31:0] intensity_tdata;
  logic        intensity_tuser;
  logic        intensity_tlast;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic [8:0]  scan_out;

  // Hold every valid and select low and every data input unknown, in function mode
  extractor dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .pixel_tvalid     (1'b0),
    .pixel_tready     (pixel_tready),
    .pixel_tdata      (48'bx),
    .pixel_tuser      (1'bx),
    .pixel_tlast      (1'bx),
    .record_tvalid    (1'b0),
    .record_tready    (record_tready),
    .record_tdata     (64'bx),
    .record_tuser     (1'bx),
    .record_tlast     (1'bx),
    .intensity_tvalid (intensity_tvalid),
    .intensity_tready (1'b1),
    .intensity_tdata  (intensity_tdata),
    .intensity_tuser  (intensity_tuser),
    .intensity_tlast  (intensity_tlast),
    .hsel             (1'b0),
    .haddr            (12'bx),
    .htrans           (2'b00),
    .hwrite           (1'bx),
    .hsize            (3'bx),
    .hwdata           (32'bx),
    .hready           (1'b1),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (9'bx),
    .scan_out         (scan_out)
  );

  always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;

  initial begin
    #(FABRIC_START_NS);
    forever #(FABRIC_PERIOD_NS / 2) fabric_clk = !fabric_clk;
  end

  int  errors = 0;
  bit  outputs_known = 1'b0;
  int  core_edges_in_reset = 0;
  int  fabric_edges_in_reset = 0;
  string phase = "start";

  task automatic report(string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("ERROR at %0.3f ns (%0s): %0s", $realtime, phase, message);
  endtask

  // Check one output for X and Z
  task automatic check_known(string name, logic [8:0] value);
    if ($isunknown(value)) report($sformatf("%0s is %0b", name, value));
  endtask

  task automatic check_outputs();
    check_known("pixel_tready", pixel_tready);
    check_known("record_tready", record_tready);
    check_known("intensity_tvalid", intensity_tvalid);
    check_known("intensity_tuser", intensity_tuser);
    check_known("intensity_tlast", intensity_tlast);
    check_known("hreadyout", hreadyout);
    check_known("hresp", hresp);
    check_known("scan_out", scan_out);
  endtask

  // Check the core handshakes once the reset has reached port_block
  always @(posedge core_clk) begin
    if (!core_rst_n) core_edges_in_reset++;
    else core_edges_in_reset = 0;
    if (core_edges_in_reset > PORT_BLOCK_EDGES) begin
      if (pixel_tready !== 1'b0) report($sformatf("pixel_tready is %b in core reset", pixel_tready));
      if (record_tready !== 1'b0) report($sformatf("record_tready is %b in core reset", record_tready));
      if (intensity_tvalid !== 1'b0) report($sformatf("intensity_tvalid is %b in core reset", intensity_tvalid));
    end
    if (outputs_known) check_outputs();
  end

  // Check the AHB outputs once the reset has reached port_block
  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) fabric_edges_in_reset++;
    else fabric_edges_in_reset = 0;
    if (fabric_edges_in_reset > PORT_BLOCK_EDGES) begin
      if (hreadyout !== 1'b1) report($sformatf("hreadyout is %b in fabric reset", hreadyout));
      if (hresp !== 1'b0) report($sformatf("hresp is %b in fabric reset", hresp));
    end
    if (outputs_known) check_outputs();
  end

  // Hold the chosen resets for the minimum length, then release them off the clock edges
  task automatic hold_resets(bit core, bit fabric);
    @(negedge core_clk);
    #0.13;
    if (core) core_rst_n = 1'b0;
    if (fabric) fabric_rst_n = 1'b0;
    wait_minimum_length();
    check_outputs();
    if (core) core_rst_n = 1'b1;
    if (fabric) fabric_rst_n = 1'b1;
    $display("Reset check: %0s released at %0.3f ns", phase, $realtime);
  endtask

  // Count clock edges from the assertion
  int core_edges = 0;
  int fabric_edges = 0;
  always @(posedge core_clk) core_edges++;
  always @(posedge fabric_clk) fabric_edges++;

  // Wait the minimum low time, the longer of 16 core_clk and 6 fabric_clk cycles
  task automatic wait_minimum_length();
    int core_start;
    int fabric_start;
    real length_ns;
    core_start = core_edges;
    fabric_start = fabric_edges;
    length_ns = RESET_CORE_CYCLES * CORE_PERIOD_NS;
    if (RESET_FABRIC_CYCLES * FABRIC_PERIOD_NS > length_ns) length_ns = RESET_FABRIC_CYCLES * FABRIC_PERIOD_NS;
    #(length_ns);
    if (core_edges - core_start < RESET_CORE_CYCLES || fabric_edges - fabric_start < RESET_FABRIC_CYCLES)
      report($sformatf("reset spanned only %0d core and %0d fabric edges", core_edges - core_start, fabric_edges - fabric_start));
  endtask

  task automatic settle();
    repeat (SETTLE_CORE_CYCLES) @(posedge core_clk);
  endtask

  initial begin : reset_sequence
    // Power up from all X with both resets low from time zero
    phase = "both resets from power-up";
    wait_minimum_length();
    outputs_known = 1'b1;
    check_outputs();
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $display("Reset check: %0s released at %0.3f ns", phase, $realtime);
    settle();

    phase = "core reset alone";
    hold_resets(1'b1, 1'b0);
    settle();

    phase = "fabric reset alone";
    hold_resets(1'b0, 1'b1);
    settle();

    phase = "both resets";
    hold_resets(1'b1, 1'b1);
    settle();

    if (errors == 0) $display("RESET FOUR-STATE PASS: every control output known after each reset");
    else $display("RESET FOUR-STATE FAIL: %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    #2000;
    $display("RESET FOUR-STATE FAIL: watchdog expired");
    $finish;
  end

endmodule
