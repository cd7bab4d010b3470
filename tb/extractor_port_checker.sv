// Extractor port rules
`timescale 1ns/1ps
module extractor_port_checker (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        reset_rules_on,
  input  logic        stream_rules_on,
  input  logic        pixel_tready,
  input  logic        record_tready,
  input  logic        intensity_tvalid,
  input  logic        intensity_tready,
  input  logic [31:0] intensity_tdata,
  input  logic        intensity_tuser,
  input  logic        intensity_tlast,
  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  output int          violations
);

  // Edges are rising edges counted from the first that samples the new
  // reset level. port_block asserts at the third edge after the fall, so a
  // beat may still be taken at that edge but at none after it. After the
  // rise the ports open at the fourth edge and tready is high one edge later.
  // The fabric outputs show the blocked ports at the same edges, from the
  // fourth after the fall to the fourth after the rise.
  localparam int CORE_BLOCK_EDGES = 4;
  localparam int CORE_OPEN_EDGES = 6;
  localparam int FABRIC_BLOCK_EDGES = 4;
  localparam int FABRIC_OPEN_EDGES = 4;
  localparam int CORE_MIN_LOW_EDGES = 15;
  localparam int FABRIC_MIN_LOW_EDGES = 6;
  localparam int REPORT_LIMIT = 20;

  int  core_low_edges = 0;
  int  core_high_edges = 0;
  int  core_last_low = 0;
  int  fabric_low_edges = 0;
  int  fabric_high_edges = 0;
  int  fabric_last_low = 0;
  bit  core_rst_n_before = 1'b0;
  bit  fabric_rst_n_before = 1'b0;
  bit  intensity_stalled = 1'b0;
  logic [33:0] intensity_held = '0;
  bit  hresp_before = 1'b0;
  bit  hreadyout_before = 1'b1;
  bit  fabric_blocked = 1'b0;
  bit  access_held = 1'b0;

  initial violations = 0;

  task automatic report(input string message);
    violations++;
    if (violations <= REPORT_LIMIT)
      $display("ERROR %0.3f ns port rule: %s", $realtime, message);
  endtask

  // Check core-domain ports
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0)
        core_last_low = core_low_edges;
      core_low_edges = 0;
      core_high_edges++;
    end

    if (reset_rules_on && core_low_edges >= CORE_BLOCK_EDGES) begin
      assert (!pixel_tready)
        else report("pixel_tready high while the core is in reset");
      assert (!record_tready)
        else report("record_tready high while the core is in reset");
      assert (!intensity_tvalid)
        else report("intensity_tvalid high while the core is in reset");
    end

    // After a full-length reset ENABLE is clear, so both inputs take beats
    if (reset_rules_on && core_high_edges == CORE_OPEN_EDGES && core_last_low >= CORE_MIN_LOW_EDGES) begin
      assert (pixel_tready && record_tready)
        else report("pixel_tready or record_tready still low after the core reset released");
    end

    if (stream_rules_on && intensity_stalled && core_rst_n && core_rst_n_before) begin
      assert (intensity_tvalid)
        else report("intensity_tvalid fell before the beat was taken");
      assert ({intensity_tlast, intensity_tuser, intensity_tdata} == intensity_held)
        else report($sformatf("intensity beat changed while stalled: %h became %h",
                              intensity_held, {intensity_tlast, intensity_tuser, intensity_tdata}));
    end

    intensity_stalled = intensity_tvalid && !intensity_tready;
    intensity_held = {intensity_tlast, intensity_tuser, intensity_tdata};
    core_rst_n_before = core_rst_n;
  end

  // Check fabric-domain ports
  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_low_edges++;
      fabric_high_edges = 0;
    end else begin
      if (fabric_low_edges > 0)
        fabric_last_low = fabric_low_edges;
      fabric_low_edges = 0;
      fabric_high_edges++;
    end

    if (!fabric_rst_n)
      fabric_blocked = reset_rules_on && fabric_low_edges >= FABRIC_BLOCK_EDGES;
    else
      fabric_blocked = reset_rules_on && fabric_high_edges <= FABRIC_OPEN_EDGES
                       && fabric_last_low >= FABRIC_MIN_LOW_EDGES;

    // While blocked, only an address phase taken in that time may wait
    if (fabric_blocked) begin
      assert (!hresp)
        else report("HRESP high while the fabric ports are blocked");
      if (access_held) begin
        assert (!hreadyout)
          else report($sformatf("HREADYOUT high at fabric edge %0d after the reset released, in the data phase of an access taken while blocked",
                                fabric_high_edges));
      end else begin
        assert (hreadyout)
          else report($sformatf("HREADYOUT low with no access held, at fabric edge %0d after the reset %s",
                                fabric_rst_n ? fabric_high_edges : fabric_low_edges,
                                fabric_rst_n ? "released" : "asserted"));
      end
    end

    // Follow the data phase of an access taken while blocked
    if (hready)
      access_held = fabric_blocked && hsel && htrans[1];
    else if (!fabric_blocked)
      access_held = 1'b0;

    // ERROR takes two cycles: HRESP high with HREADYOUT low, then both high
    if (stream_rules_on && fabric_rst_n && fabric_rst_n_before) begin
      if (hresp_before && !hreadyout_before) begin
        assert (hresp && hreadyout)
          else report("first ERROR cycle not followed by the second");
      end
      if (hresp && hreadyout) begin
        assert (hresp_before && !hreadyout_before)
          else report("ERROR completed without its first cycle");
      end
    end

    hresp_before = hresp;
    hreadyout_before = hreadyout;
    fabric_rst_n_before = fabric_rst_n;
  end

endmodule
