// Jacobi crosstalk pass

module jacobi_pass
  import extractor_pkg::*;
#(
  parameter bit         WRITE_BACK     = 1'b1,
  parameter bit         NEIGHBOR_HALF  = 1'b0,
  parameter int         LEAD_M2        = 3,
  parameter int         LEAD_M1        = 5,
  parameter int         LEAD_0         = 3,
  parameter int         LEAD_P1        = 5,
  parameter int         LEAD_P2        = 3,
  parameter int         RECORD_LEAD    = 3,
  parameter logic [4:0] START_LINE     = 5'd0,
  parameter logic [8:0] START_WELL     = 9'd0
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_enable,
  input  logic                 advance,

  input  descriptor_t [7:0]    descriptors,
  input  logic [2:0][127:0]    estimate_column,
  input  logic [2:0][215:0]    record_column,

  output logic [4:0]           read,
  output logic [4:0][4:0]      read_line,
  output logic [4:0]           read_half,
  output logic [4:0][5:0]      read_word,

  output logic                 record_read,
  output logic [4:0]           record_read_line,
  output logic [6:0]           record_read_word,

  output logic                 write,
  output logic [4:0]           write_line,
  output logic [5:0]           write_word,
  output logic [127:0]         write_data,

  output logic                 result_valid,
  output logic                 result_first,
  output logic                 result_last,
  output logic [15:0]          result_x,
  output logic [15:0]          result_y
);

  // Streams 0 to 4 hold lines n-2 to n+2; 1 and 3 deliver neighbour pairs
  localparam int RECORD_EARLY = RECORD_LEAD - 3;

  logic                    stage_clk;
  logic [4:0]              line;
  logic [8:0]              well;

  logic [4:0][127:0]       stream;
  logic [1:0][15:0]        stream_last;
  logic [3:0][53:0]        record_stream;

  // The tag is compared through neighbour_ok
  // verilator lint_off UNUSEDSIGNAL
  descriptor_t             own;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]              line_ok;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance || reset),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  // Operand-step position
  always_ff @(posedge stage_clk) begin
    if (reset) begin
      line <= START_LINE;
      well <= START_WELL;
    end else begin
      well <= well + 9'd1;
      if (well == 9'd511) begin
        line <= line_add(line, 1);
      end
    end
  end

  // Neighbour lines of the same frame
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic neighbour_ok(input descriptor_t [7:0] table_in, input logic [2:0] center,
                                        input int offset);
    logic [2:0]  other_index;
    descriptor_t middle;
    descriptor_t other;
    other_index = center + 3'(offset);
    middle      = table_in[center];
    other       = table_in[other_index];
    return middle.valid && other.valid && middle.tag == other.tag;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // Estimate streams: request the read of the next step and copy the
  // read column into the stream register two steps after the read
  for (genvar s = 0; s < 5; s++) begin : g_stream
    localparam int OFFSET = s - 2;
    localparam int LEAD = (s == 0) ? LEAD_M2 : (s == 1) ? LEAD_M1 : (s == 2) ? LEAD_0 : (s == 3) ? LEAD_P1 : LEAD_P2;
    logic [13:0] target;
  // verilator lint_off UNUSEDSIGNAL
    logic [13:0] center;
  // verilator lint_on UNUSEDSIGNAL
    logic [1:0]  center_macro;

    assign target       = position_add(line, well, LEAD + 1);
    assign read[s]      = target[2:0] == 3'd0 && neighbour_ok(descriptors, target[11:9], OFFSET);
    assign read_line[s] = line_add(target[13:9], OFFSET);
    assign read_half[s] = (OFFSET == 0) ? 1'b0 : NEIGHBOR_HALF;
    assign read_word[s] = target[8:3];

    assign center = position_add(line, well, LEAD - 2);

    // Index the column through a net, not a function call. With line
    // coverage, Verilator 5.046 selects from this three-entry array of wide
    // words with the index left over from the previous evaluation when the
    // index is a function call.
    assign center_macro = macro_of(line_add(center[13:9], OFFSET));

    always_ff @(posedge stage_clk) begin
      if (center[2:0] == 3'd0) begin
        stream[s] <= estimate_column[center_macro];
      end
    end

    if (s == 1 || s == 3) begin : g_last
      always_ff @(posedge stage_clk) begin
        if (center[2:0] == 3'd0) begin
          stream_last[s / 2] <= stream[s][127:112];
        end
      end
    end
  end

  // Record stream
  logic [13:0] record_target;
  // verilator lint_off UNUSEDSIGNAL
  logic [13:0] record_center;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]  record_macro;

  assign record_target    = position_add(line, well, RECORD_LEAD + 1);
  assign record_read      = record_target[1:0] == 2'd0 && descriptors[record_target[11:9]].valid;
  assign record_read_line = record_target[13:9];
  assign record_read_word = record_target[8:2];
  assign record_center    = position_add(line, well, RECORD_LEAD - 2);

  // Index the column through a net, as for the estimate streams
  assign record_macro = macro_of(record_center[13:9]);

  always_ff @(posedge stage_clk) begin
    if (record_center[1:0] == 2'd0) begin
      record_stream <= record_column[record_macro];
    end
  end

  // Select this well's record, ahead by RECORD_EARLY steps
  logic [53:0] record_now;
  logic [53:0] record;

  always_comb begin
    logic [1:0] index;
    index      = 2'(well + 9'(RECORD_EARLY));
    record_now = record_stream[index];
  end

  if (RECORD_EARLY == 0) begin : g_record_direct
    assign record = record_now;
  end else begin : g_record_delay
    logic [RECORD_EARLY-1:0][53:0] delay;
    always_ff @(posedge stage_clk) begin
      delay[0] <= record_now;
      for (int k = 1; k < RECORD_EARLY; k++) begin
        delay[k] <= delay[k - 1];
      end
    end
    assign record = delay[RECORD_EARLY - 1];
  end

  // Own line and neighbour descriptors
  assign own = descriptors[line[2:0]];

  assign line_ok = {neighbour_ok(descriptors, line[2:0], 2), neighbour_ok(descriptors, line[2:0], 1),
                    neighbour_ok(descriptors, line[2:0], -1), neighbour_ok(descriptors, line[2:0], -2)};

  // Single values of lines n-2, n and n+2, selected lead minus three steps early
  logic [2:0][15:0] single;

  for (genvar v = 0; v < 3; v++) begin : g_single
    localparam int EARLY = ((v == 0) ? LEAD_M2 : (v == 1) ? LEAD_0 : LEAD_P2) - 3;
    logic [15:0] value_now;
    logic [2:0]  index;

    assign index     = 3'(well + 9'(EARLY));
    assign value_now = stream[2 * v][16 * index +: 16];

    if (EARLY == 0) begin : g_direct
      assign single[v] = value_now;
    end else begin : g_delay
      logic [EARLY-1:0][15:0] delay;
      always_ff @(posedge stage_clk) begin
        delay[0] <= value_now;
        for (int k = 1; k < EARLY; k++) begin
          delay[k] <= delay[k - 1];
        end
      end
      assign single[v] = delay[EARLY - 1];
    end
  end

  logic [15:0] value_m2;
  logic [15:0] value_own;
  logic [15:0] value_p2;

  assign value_m2  = single[0];
  assign value_own = single[1];
  assign value_p2  = single[2];

  // Neighbour pairs {right, left} of lines n-1 and n+1. A pair stream runs
  // its lead minus three steps ahead of the operand step, and odd lines
  // take their pair one step later than even lines.
  logic [1:0][1:0][15:0] pair;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    localparam int EARLY = ((p == 0) ? LEAD_M1 : LEAD_P1) - 3;
    logic [1:0][15:0]       pair_now;
    logic [EARLY-1:0][31:0] delay;
    logic [2:0]             index;

    assign index    = 3'(well + 9'(EARLY));
    assign pair_now = {stream[1 + 2 * p][16 * index +: 16],
                       (index == 3'd0) ? stream_last[p] : stream[1 + 2 * p][16 * 32'(index - 3'd1) +: 16]};

    always_ff @(posedge stage_clk) begin
      delay[0] <= pair_now;
      for (int k = 1; k < EARLY; k++) begin
        delay[k] <= delay[k - 1];
      end
    end

    if (EARLY == 1) begin : g_short
      assign pair[p] = own.odd ? pair_now : delay[0];
    end else begin : g_long
      assign pair[p] = own.odd ? delay[EARLY - 2] : delay[EARLY - 1];
    end
  end

  // Neighbour inclusion
  logic [5:0]       counted;
  logic [5:0][15:0] neighbour;
  logic             left_inside;
  logic             right_inside;

  assign left_inside  = own.odd || well != 9'd0;
  assign right_inside = !own.odd || well != 9'd511;

  assign counted[0] = record[48] && line_ok[0];
  assign counted[1] = record[49] && line_ok[1] && left_inside;
  assign counted[2] = record[50] && line_ok[1] && right_inside;
  assign counted[3] = record[51] && line_ok[2] && left_inside;
  assign counted[4] = record[52] && line_ok[2] && right_inside;
  assign counted[5] = record[53] && line_ok[3];

  assign neighbour[0] = value_m2;
  assign neighbour[1] = pair[0][0];
  assign neighbour[2] = pair[0][1];
  assign neighbour[3] = pair[1][0];
  assign neighbour[4] = pair[1][1];
  assign neighbour[5] = value_p2;

  // Operands. Each neighbour's product x * c is taken here as two partial
  // products, x * c[3:0] and x * c[7:4], so that the next step adds four
  // terms for a pair rather than multiplying and adding in one step.
  logic [5:0][19:0] operand_low;
  logic [5:0][19:0] operand_high;
  logic [15:0]      operand_y;
  logic             operand_valid;
  logic             operand_first;
  logic             operand_last;
  logic [4:0]       operand_line;
  logic [8:0]       operand_well;

  always_ff @(posedge stage_clk) begin
    for (int n = 0; n < 6; n++) begin
      operand_low[n]  <= counted[n] ? 20'(neighbour[n]) * 20'(record[8 * n +: 4]) : 20'd0;
      operand_high[n] <= counted[n] ? 20'(neighbour[n]) * 20'(record[8 * n + 4 +: 4]) : 20'd0;
    end
    operand_y     <= value_own;
    operand_first <= own.first && well == 9'd0;
    operand_last  <= well == 9'd511;
    operand_line  <= line;
    operand_well  <= well;
  end

  // Pair sums of the partial products
  logic [2:0][24:0] pair_sum;
  logic [2:0][24:0] pair_sum_next;
  logic [15:0]      sum_y;
  logic             sum_valid;
  // Markers serve pass 2 and the word position serves pass 1
  // verilator lint_off UNUSEDSIGNAL
  logic             sum_first;
  logic             sum_last;
  logic [4:0]       sum_line;
  logic [8:0]       sum_well;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      pair_sum_next[k] = 25'(operand_low[2 * k]) + 25'(operand_low[2 * k + 1])
                       + {25'(operand_high[2 * k]) << 4} + {25'(operand_high[2 * k + 1]) << 4};
    end
  end

  always_ff @(posedge stage_clk) begin
    pair_sum  <= pair_sum_next;
    sum_y     <= operand_y;
    sum_first <= operand_first;
    sum_last  <= operand_last;
    sum_line  <= operand_line;
    sum_well  <= operand_well;
  end

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      operand_valid <= own.valid;
      sum_valid     <= operand_valid;
    end
  end

  // Subtract, round half up and clamp at zero. The estimate never exceeds
  // 65,535 because the crosstalk sum is never negative.
  // verilator lint_off UNUSEDSIGNAL
  logic signed [27:0] difference;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0]        estimate;

  assign difference = signed'({4'd0, sum_y, 8'd128}) - signed'(28'(pair_sum[0]))
                    - signed'(28'(pair_sum[1])) - signed'(28'(pair_sum[2]));
  assign estimate   = difference[27] ? 16'd0 : difference[23:8];

  if (WRITE_BACK) begin : g_write_back
    logic [7:0][15:0] assembly;

    always_ff @(posedge stage_clk) begin
      assembly[sum_well[2:0]] <= estimate;
    end

    assign write        = sum_valid && sum_well[2:0] == 3'd7;
    assign write_line   = sum_line;
    assign write_word   = sum_well[8:3];
    assign write_data   = assembly;
    assign result_valid = 1'b0;
    assign result_first = 1'b0;
    assign result_last  = 1'b0;
    assign result_x     = 16'd0;
    assign result_y     = 16'd0;
  end else begin : g_result
    always_ff @(posedge stage_clk) begin
      result_x     <= estimate;
      result_y     <= sum_y;
      result_first <= sum_first;
      result_last  <= sum_last;
    end

    always_ff @(posedge stage_clk) begin
      if (reset) begin
        result_valid <= 1'b0;
      end else begin
        result_valid <= sum_valid;
      end
    end

    assign write      = 1'b0;
    assign write_line = 5'd0;
    assign write_word = 6'd0;
    assign write_data = 128'd0;
  end

endmodule
