// Scan shift flush

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD_NS = 10.0;
  localparam int STRIPE_BITS = 32;
  localparam int GAP_BITS = 16;
  localparam int PATTERN_BITS = STRIPE_BITS + GAP_BITS + 1 + GAP_BITS;
  localparam int MAX_SHIFTS = 4096;

  logic       shift_clk = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic       pixel_tready;
  logic       record_tready;
  logic       intensity_tvalid;
  logic [31:0] intensity_tdata;
  logic       intensity_tuser;
  logic       intensity_tlast;
  logic       hreadyout;
  logic [31:0] hrdata;
  logic       hresp;

  // Both domains shift on one clock, as the shift mode's equal periods allow. The resets are
  // held released and every functional input low.
  extractor dut (
    .core_clk         (shift_clk),
    .core_rst_n       (1'b1),
    .fabric_clk       (shift_clk),
    .fabric_rst_n     (1'b1),
    .pixel_tvalid     (1'b0),
    .pixel_tready     (pixel_tready),
    .pixel_tdata      (48'd0),
    .pixel_tuser      (1'b0),
    .pixel_tlast      (1'b0),
    .record_tvalid    (1'b0),
    .record_tready    (record_tready),
    .record_tdata     (64'd0),
    .record_tuser     (1'b0),
    .record_tlast     (1'b0),
    .intensity_tvalid (intensity_tvalid),
    .intensity_tready (1'b0),
    .intensity_tdata  (intensity_tdata),
    .intensity_tuser  (intensity_tuser),
    .intensity_tlast  (intensity_tlast),
    .hsel             (1'b0),
    .haddr            (12'd0),
    .htrans           (2'd0),
    .hwrite           (1'b0),
    .hsize            (3'd0),
    .hwdata           (32'd0),
    .hready           (1'b1),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  logic observed [CHAINS][MAX_SHIFTS];

  // Flush pattern: 0011 stripes, a gap of zeros, a single one and zeros again.
  // Chain c gets it c bits late, so that two chains joined by mistake disagree.
  function automatic bit pattern_bit(int chain, int shift);
    int bit_index;
    bit_index = shift - chain;
    if (bit_index < 0 || bit_index >= PATTERN_BITS) return 1'b0;
    if (bit_index < STRIPE_BITS) return bit_index % 4 >= 2;
    return bit_index == STRIPE_BITS + GAP_BITS;
  endfunction

  // Expected scan_out after a number of shifts, or X before the pattern arrives
  function automatic logic expected_bit(int chain, int chain_length, bit chain_inverted, int shifts);
    if (shifts < chain_length) return 1'bx;
    return pattern_bit(chain, shifts - chain_length) ^ chain_inverted;
  endfunction

  // Count the shifts in which a chain of this length and polarity would differ
  function automatic int mismatches(int chain, int chain_length, bit chain_inverted, int last_shift);
    int count;
    count = 0;
    for (int shift = chain_length; shift <= last_shift; shift++) begin
      if (observed[chain][shift] !== expected_bit(chain, chain_length, chain_inverted, shift)) count++;
    end
    return count;
  endfunction

  always #(PERIOD_NS / 2) shift_clk = !shift_clk;

  initial begin : flush
    int shifts;
    int failed;
    int flops;
    int measured;
    bit measured_inverted;
    string name;

    // Read the chain table from the plusargs
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN SHIFT FAIL: no +length%0d given", chain);
        $finish;
      end
      length[chain] = value;
      name = $sformatf("inverted%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN SHIFT FAIL: no +inverted%0d given", chain);
        $finish;
      end
      inverted[chain] = value != 0;
    end

    // Shift until every chain has passed its pattern and eight zeros after it
    shifts = 0;
    foreach (length[chain]) begin
      if (length[chain] < 1 || length[chain] + CHAINS + PATTERN_BITS + 8 >= MAX_SHIFTS) begin
        $display("SCAN SHIFT FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      shifts = (length[chain] + chain + PATTERN_BITS + 8 > shifts) ? length[chain] + chain + PATTERN_BITS + 8 : shifts;
    end
    $display("Scan shift: %0d shifts at %0.1f ns", shifts, PERIOD_NS);

    // Drive scan_in and sample scan_out on the falling edge
    // Bit n of a chain's pattern is on scan_in at rising edge n + 1.
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(chain, 0);
    for (int shift = 1; shift <= shifts; shift++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][shift] = scan_out[chain];
        scan_in[chain] = pattern_bit(chain, shift);
      end
      if (shift % 256 == 0) $display("Scan shift: %0d shifts done", shift);
    end

    // Judge each chain against its table length and polarity
    failed = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      errors = mismatches(chain, length[chain], inverted[chain], shifts);
      flops += length[chain];
      if (errors == 0) begin
        $display("chain %0d PASS: %0d flops, scan_out %0s", chain, length[chain], inverted[chain] ? "inverted" : "true");
      end else begin
        // Find the length and polarity that the flush does show, if any
        measured = -1;
        for (int candidate = 1; candidate + chain + PATTERN_BITS <= shifts && measured < 0; candidate++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            if (measured < 0 && mismatches(chain, candidate, polarity[0], candidate + chain + PATTERN_BITS - 1) == 0) begin
              measured = candidate;
              measured_inverted = polarity[0];
            end
          end
        end
        if (measured < 0) begin
          $display("chain %0d FAIL: %0d of %0d shifts differ from %0d flops, scan_out %0s, and no chain length fits",
                   chain, errors, shifts + 1 - length[chain], length[chain], inverted[chain] ? "inverted" : "true");
        end else begin
          $display("chain %0d FAIL: table gives %0d flops, scan_out %0s; the flush shows %0d flops, scan_out %0s",
                   chain, length[chain], inverted[chain] ? "inverted" : "true", measured,
                   measured_inverted ? "inverted" : "true");
        end
        failed++;
      end
    end

    if (failed == 0) $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, flops);
    else $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

  initial begin : watchdog
    #(PERIOD_NS * (MAX_SHIFTS + 16));
    $display("SCAN SHIFT FAIL: watchdog expired");
    $finish;
  end

endmodule
