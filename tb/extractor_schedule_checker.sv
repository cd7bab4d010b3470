// Extractor macro schedule
`timescale 1ns/1ps
module extractor_schedule_checker (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic closing,
  output logic closed,
  output int   violations
);

  import macro_access_pkg::*;

  localparam int WORDS = 256;
  localparam int PIXEL_WORDS = 256;
  localparam int RECORD_WORDS = 128;
  localparam int ESTIMATE_WORDS = 64;
  localparam int RESIDUES = 6;
  localparam int CORE_MIN_LOW_EDGES = 15;
  localparam int REPORT_LIMIT = 20;

  // Every read of a pixel row ends before the third pixel row after it
  // starts, and every read of a line's record, y and pass-1 words before
  // the eighth. A row is closed and its counts compared then.
  localparam int SETTLED_ROWS = 8;
  localparam int RING = 64;

  // Most reads of one word between two writes
  localparam int PIXEL_READS_MAX = 2;
  localparam int RECORD_READS_MAX = 2;
  localparam int Y_READS_MAX = 6;
  localparam int PASS_READS_MAX = 4;

  // Counts of each row
  typedef enum int {
    PIXEL_WRITES,
    PIXEL_READS,
    RECORD_WRITES,
    RECORD_READS,
    Y_WRITES,
    Y_READS,
    PASS_WRITES,
    PASS_READS,
    COUNTS
  } count_t;

  bit  started = 1'b0;
  int  low_edges = 0;
  int  generation = 0;
  int  row = -1;

  // Row ring
  int  row_number [RING];
  int  row_generation [RING];
  bit  row_line [RING];
  bit  row_open [RING];
  bit  row_cut [RING];
  int  row_macro [RING];
  int  row_count [RING][COUNTS];

  // Latest line of each line count mod 6
  int  residue_row [RESIDUES];
  int  next_pixel_word = 0;
  int  next_record_word [RESIDUES];

  // Row held by each word
  int  holder [MACROS][WORDS];
  int  holder_generation [MACROS][WORDS];
  int  word_reads [MACROS][WORDS];

  // Report totals
  int  rows_checked = 0;
  int  lines_checked = 0;
  int  rows_cut = 0;
  longint accesses = 0;

  initial begin
    violations = 0;
    closed = 1'b0;
  end

  task automatic report(input string message);
    violations++;
    if (violations <= REPORT_LIMIT)
      $display("ERROR %0.3f ns schedule: %s", $realtime, message);
  endtask

  function automatic int slot_of(input int number);
    return ((number % RING) + RING) % RING;
  endfunction

  // Line row of this reset
  function automatic bit line_row(input int number);
    int slot = slot_of(number);
    return number >= 0 && number <= row && row_number[slot] == number
           && row_generation[slot] == generation && row_line[slot];
  endfunction

  // Compare a closed row's counts with the schedule. Lines up to two rows
  // apart are neighbours when every row between them is a line row, because
  // each frame starts with two rows without a line.
  task automatic close_row(input int number);
    int slot = slot_of(number);
    int expected [COUNTS];
    int neighbours;
    if (row_number[slot] != number || !row_open[slot])
      return;
    row_open[slot] = 1'b0;
    if (row_cut[slot]) begin
      rows_cut++;
      return;
    end
    neighbours = int'(line_row(number - 1)) + int'(line_row(number - 1) && line_row(number - 2))
               + int'(line_row(number + 1)) + int'(line_row(number + 1) && line_row(number + 2));
    expected[PIXEL_WRITES] = PIXEL_WORDS;
    expected[PIXEL_READS] = PIXEL_WORDS * (int'(line_row(number + 1)) + int'(line_row(number + 2)));
    expected[RECORD_WRITES] = row_line[slot] ? RECORD_WORDS : 0;
    expected[RECORD_READS] = row_line[slot] ? 2 * RECORD_WORDS : 0;
    expected[Y_WRITES] = row_line[slot] ? ESTIMATE_WORDS : 0;
    expected[Y_READS] = row_line[slot] ? ESTIMATE_WORDS * (2 + neighbours) : 0;
    expected[PASS_WRITES] = row_line[slot] ? ESTIMATE_WORDS : 0;
    expected[PASS_READS] = row_line[slot] ? ESTIMATE_WORDS * neighbours : 0;
    for (int c = 0; c < COUNTS; c++)
      if (row_count[slot][c] != expected[c])
        report($sformatf("row %0d (%s, %0d neighbour lines) has %0d %s, the schedule gives %0d", number,
                         row_line[slot] ? "line row" : "no line", row_line[slot] ? neighbours : 0,
                         row_count[slot][c], count_name(count_t'(c)), expected[c]));
    rows_checked++;
    if (row_line[slot])
      lines_checked++;
  endtask

  function automatic string count_name(input count_t count);
    case (count)
      PIXEL_WRITES:  return "pixel writes";
      PIXEL_READS:   return "pixel reads";
      RECORD_WRITES: return "record writes";
      RECORD_READS:  return "record reads";
      Y_WRITES:      return "y writes";
      Y_READS:       return "y reads";
      PASS_WRITES:   return "pass-1 writes";
      default:       return "pass-1 reads";
    endcase
  endfunction

  // Close the open rows at the end
  always @(posedge closing) begin
    if (started) begin
      for (int number = row - RING + 1; number <= row; number++)
        close_row(number);
      $display("INFO %0.3f ns schedule: %0d macro accesses, %0d rows checked, %0d of them line rows, %0d rows cut by a core reset, %0d violations",
               $realtime, accesses, rows_checked, lines_checked, rows_cut, violations);
    end
    closed = 1'b1;
  end

  // Start a row at pixel word 0
  task automatic start_row(input int macro);
    int slot;
    row++;
    close_row(row - SETTLED_ROWS);
    slot = slot_of(row);
    close_row(row_number[slot]);
    row_number[slot] = row;
    row_generation[slot] = generation;
    row_line[slot] = 1'b0;
    row_open[slot] = 1'b1;
    row_cut[slot] = 1'b0;
    row_macro[slot] = macro;
    for (int c = 0; c < COUNTS; c++)
      row_count[slot][c] = 0;
  endtask

  // Cut the open rows at a core reset
  task automatic start_generation();
    generation++;
    for (int slot = 0; slot < RING; slot++)
      if (row_open[slot])
        row_cut[slot] = 1'b1;
    for (int r = 0; r < RESIDUES; r++) begin
      residue_row[r] = -1;
      next_record_word[r] = 0;
    end
    next_pixel_word = 0;
    if (!started) begin
      for (int slot = 0; slot < RING; slot++) begin
        row_number[slot] = -1;
        row_open[slot] = 1'b0;
      end
      for (int m = 0; m < MACROS; m++) begin
        if (!attached[m])
          report($sformatf("no monitor on %s, so its schedule is not checked", macro_name(m)));
        for (int w = 0; w < WORDS; w++) begin
          holder[m][w] = -1;
          holder_generation[m][w] = -1;
          word_reads[m][w] = 0;
        end
      end
      started = 1'b1;
    end
  endtask

  // Count a write
  task automatic take_write(input int macro, input int word, input int number, input count_t count);
    holder[macro][word] = number;
    holder_generation[macro][word] = generation;
    word_reads[macro][word] = 0;
    row_count[slot_of(number)][count]++;
  endtask

  // Count a read against the row held
  task automatic take_read(input int macro, input int word, input count_t count, input int limit);
    int number = holder[macro][word];
    int slot = slot_of(number);
    if (number < 0 || holder_generation[macro][word] != generation) begin
      report($sformatf("%s reads word %0d, which was not written since the core reset", macro_name(macro), word));
      return;
    end
    word_reads[macro][word]++;
    if (word_reads[macro][word] == limit + 1)
      report($sformatf("%s reads word %0d of row %0d more than the %0d times of the schedule", macro_name(macro),
                       word, number, limit));
    if (row_number[slot] != number || !row_open[slot]) begin
      report($sformatf("%s reads word %0d of row %0d after that row's last scheduled read", macro_name(macro), word,
                       number));
      return;
    end
    row_count[slot][count]++;
  endtask

  task automatic take_pixel(input int macro, input bit is_write, input int word);
    if (!is_write) begin
      take_read(macro, word, PIXEL_READS, PIXEL_READS_MAX);
      return;
    end
    if (word == 0)
      start_row(macro);
    if (row < 0) begin
      report($sformatf("%s writes word %0d before any row has started", macro_name(macro), word));
      return;
    end
    if (word != next_pixel_word || macro != row_macro[slot_of(row)])
      report($sformatf("%s writes word %0d, the schedule writes word %0d of row %0d into pixel macro %0d",
                       macro_name(macro), word, next_pixel_word, row, row_macro[slot_of(row)]));
    next_pixel_word = (word + 1) % PIXEL_WORDS;
    take_write(macro, word, row, PIXEL_WRITES);
  endtask

  task automatic take_record(input int macro, input bit is_write, input logic [7:0] address);
    int residue = 2 * (macro - RECORD_FIRST) + int'(address[7]);
    int word = int'(address[6:0]);
    if (!is_write) begin
      take_read(macro, int'(address), RECORD_READS, RECORD_READS_MAX);
      return;
    end
    if (word == 0 && row >= 0) begin
      residue_row[residue] = row;
      next_record_word[residue] = 0;
      row_line[slot_of(row)] = 1'b1;
      if (residue % 2 != row_macro[slot_of(row)] - PIXEL_FIRST)
        report($sformatf("%s starts a line in slot %0d during row %0d, whose pixels went to pixel macro %0d",
                         macro_name(macro), residue % 2, row, row_macro[slot_of(row)] - PIXEL_FIRST));
    end
    if (residue_row[residue] < 0) begin
      report($sformatf("%s writes word %0d of a line that has no word 0", macro_name(macro), word));
      return;
    end
    if (word != next_record_word[residue])
      report($sformatf("%s writes record word %0d of row %0d, the schedule writes word %0d", macro_name(macro),
                       word, residue_row[residue], next_record_word[residue]));
    next_record_word[residue] = word + 1;
    take_write(macro, int'(address), residue_row[residue], RECORD_WRITES);
  endtask

  task automatic take_estimate(input int macro, input bit is_write, input logic [7:0] address);
    int residue = 2 * (macro - ESTIMATE_FIRST) + int'(address[6]);
    bit pass_half = address[7];
    if (!is_write) begin
      take_read(macro, int'(address), pass_half ? PASS_READS : Y_READS, pass_half ? PASS_READS_MAX : Y_READS_MAX);
      return;
    end
    if (residue_row[residue] < 0) begin
      report($sformatf("%s writes %s word %0d of a line that has no record words", macro_name(macro),
                       pass_half ? "pass-1" : "y", address[5:0]));
      return;
    end
    take_write(macro, int'(address), residue_row[residue], pass_half ? PASS_WRITES : Y_WRITES);
  endtask

  // Count only full-length core resets. The bench may raise the pin at
  // time 0 and run from a random state before its first reset.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      low_edges++;
    end else begin
      if (low_edges >= CORE_MIN_LOW_EDGES)
        start_generation();
      low_edges = 0;
    end
  end

  // Take the accesses of the last edge
  always @(negedge core_clk) begin
    if (started) begin
      for (int m = 0; m < MACROS; m++) begin
        if (!attached[m])
          continue;
        if ($isunknown(enable[m])) begin
          report($sformatf("%s chip enable is unknown", macro_name(m)));
          continue;
        end
        if (!enable[m])
          continue;
        if ($isunknown(write[m]) || $isunknown(address[m])) begin
          report($sformatf("%s has an unknown write enable or address", macro_name(m)));
          continue;
        end
        accesses++;
        if (m < RECORD_FIRST)
          take_pixel(m, write[m], int'(address[m]));
        else if (m < ESTIMATE_FIRST)
          take_record(m, write[m], address[m]);
        else
          take_estimate(m, write[m], address[m]);
      end

      // Pixel reads in pairs
      if (attached[0] && attached[1]) begin
        if ((enable[0] && !write[0]) != (enable[1] && !write[1]))
          report("one pixel macro is read without the other");
        else if (enable[0] && !write[0] && address[0] != address[1])
          report($sformatf("pixel macros read words %0d and %0d in one cycle", address[0], address[1]));
      end
    end
  end

endmodule
