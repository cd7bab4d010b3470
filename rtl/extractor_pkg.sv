// Extractor constants

package extractor_pkg;

  // Frame geometry
  localparam int LINE_WELLS = 512;
  localparam int PHASES     = 9;
  localparam int DELTA      = 64;

  // Rows run after a frame's last row until pass 2 has finished its last line
  localparam int DRAIN_ROWS = 5;

  // Line count modulo 24 covers the macro rotation (6 lines) and the
  // descriptor ring (8 lines).
  localparam int LINE_COUNT_MODULO = 24;

  // Buffer schedule. The slot table and these values come from
  // model/schedule.py, which checks them against every line state.
  // A lead is the number of cycles from a stream's read to the first
  // operand step of the word it fetches.
  localparam int SAMPLER_SKEW      = 2;
  localparam int PASS2_SKEW        = 4;
  localparam int PASS1_RECORD_LEAD = 3;
  localparam int PASS2_RECORD_LEAD = 4;
  localparam int PASS1_LEAD_M2     = 3;
  localparam int PASS1_LEAD_M1     = 5;
  localparam int PASS1_LEAD_0      = 3;
  localparam int PASS1_LEAD_P1     = 5;
  localparam int PASS1_LEAD_P2     = 3;
  localparam int PASS2_LEAD_M2     = 3;
  localparam int PASS2_LEAD_M1     = 5;
  localparam int PASS2_LEAD_0      = 3;
  localparam int PASS2_LEAD_P1     = 5;
  localparam int PASS2_LEAD_P2     = 3;

  // Reset positions of the passes, in wells behind the sampler's beat step
  localparam int POSITIONS    = LINE_COUNT_MODULO * LINE_WELLS;
  localparam int PASS1_BEHIND = 2 * LINE_WELLS + DELTA + SAMPLER_SKEW;
  localparam int PASS2_BEHIND = PASS1_BEHIND + 2 * LINE_WELLS + DELTA + PASS2_SKEW;
  localparam logic [4:0] PASS1_START_LINE = 5'((POSITIONS - PASS1_BEHIND) / LINE_WELLS);
  localparam logic [8:0] PASS1_START_WELL = 9'((POSITIONS - PASS1_BEHIND) % LINE_WELLS);
  localparam logic [4:0] PASS2_START_LINE = 5'((POSITIONS - PASS2_BEHIND) / LINE_WELLS);
  localparam logic [8:0] PASS2_START_WELL = 9'((POSITIONS - PASS2_BEHIND) % LINE_WELLS);

  // Register offsets
  localparam logic [11:0] ID_OFFSET              = 12'h000;
  localparam logic [11:0] CTRL_OFFSET            = 12'h004;
  localparam logic [11:0] FRAME_HEIGHT_OFFSET    = 12'h008;
  localparam logic [11:0] STATUS_OFFSET          = 12'h00C;
  localparam logic [11:0] WELLS_OUT_OFFSET       = 12'h010;
  localparam logic [11:0] FRAMES_OFFSET          = 12'h014;
  localparam logic [11:0] INPUT_STALL_OFFSET     = 12'h018;
  localparam logic [11:0] OUTPUT_STALL_OFFSET    = 12'h01C;
  localparam logic [11:0] PROTOCOL_ERRORS_OFFSET = 12'h020;
  localparam logic [11:0] RECORD_ERRORS_OFFSET   = 12'h024;
  localparam logic [11:0] WEIGHT_OFFSET          = 12'h100;

  // Line descriptor
  typedef struct packed {
    logic valid;
    logic tag;
    logic odd;
    logic first;
  } descriptor_t;

  // Line count arithmetic modulo LINE_COUNT_MODULO
  function automatic logic [4:0] line_add(input logic [4:0] line, input int offset);
    int value;
    value = int'(line) + offset;
    if (value < 0) value = value + LINE_COUNT_MODULO;
    if (value >= LINE_COUNT_MODULO) value = value - LINE_COUNT_MODULO;
    return 5'(value);
  endfunction

  // Position {line, well} moved by a number of wells
  function automatic logic [13:0] position_add(input logic [4:0] line, input logic [8:0] well,
                                               input int offset);
    int         value;
    logic [4:0] moved;
    value = int'(well) + offset;
    moved = line;
    if (value >= LINE_WELLS) begin
      value = value - LINE_WELLS;
      moved = line_add(line, 1);
    end else if (value < 0) begin
      value = value + LINE_WELLS;
      moved = line_add(line, -1);
    end
    return {moved, 9'(value)};
  endfunction

  // Record and estimate macro of a line: (n / 2) mod 3
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [1:0] macro_of(input logic [4:0] line);
    return 2'(line[4:1] % 4'd3);
  endfunction
  // verilator lint_on UNUSEDSIGNAL

endpackage
