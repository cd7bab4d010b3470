// Line scheduler

module line_scheduler
  import extractor_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   pixel_available_next,
  input  logic                   pixel_first_next,
  input  logic                   record_ready_next,
  input  logic                   output_room,

  input  logic                   enable,
  input  logic                   commit_pending,
  input  logic [15:0]            frame_height_staged,
  output logic                   frame_start,
  output logic                   status_frame_active,
  output logic                   status_busy,
  output logic [15:0]            active_height,

  output logic                   advance,
  output logic                   pixel_row,
  output logic                   line_row,
  output logic                   next_line_row,
  output logic                   line_odd,
  output logic                   first_beat,
  output logic                   row_end,
  output logic                   last_record,
  output logic [4:0]             line_count,
  output logic [8:0]             step,
  output descriptor_t [7:0]      descriptors
);

  typedef enum logic [1:0] {
    ROW_IDLE,
    ROW_FRAME,
    ROW_DRAIN
  } row_kind_t;

  row_kind_t   kind;
  row_kind_t   kind_next;
  logic [8:0]  step_next;
  logic [4:0]  line_count_next;
  logic [15:0] frame_row;
  logic [15:0] frame_row_next;
  logic [2:0]  drain_left;
  logic [2:0]  drain_left_next;
  logic [2:0]  drain_owed;
  logic        tag;
  logic        tag_next;
  logic        start;
  logic        last_row;
  logic        line_row_next;
  logic        advance_next;

  assign last_row   = frame_row == active_height - 16'd1;
  assign row_end    = step == 9'd511;
  assign start      = pixel_available_next && pixel_first_next && enable;
  assign drain_owed = (kind == ROW_FRAME) ? 3'(DRAIN_ROWS) : drain_left;

  // Choose the next step and, at a row boundary, the next row
  always_comb begin
    kind_next       = kind;
    step_next       = step;
    line_count_next = line_count;
    frame_row_next  = frame_row;
    drain_left_next = drain_left;
    tag_next        = tag;

    if (advance) begin
      step_next = step + 9'd1;
      if (row_end) begin
        line_count_next = line_add(line_count, 1);
        if (kind == ROW_FRAME && !last_row) begin
          frame_row_next = frame_row + 16'd1;
        end else if (start) begin
          kind_next      = ROW_FRAME;
          frame_row_next = 16'd0;
          tag_next       = !tag;
        end else if (drain_owed != 3'd0) begin
          kind_next       = ROW_DRAIN;
          drain_left_next = drain_owed - 3'd1;
        end else begin
          kind_next = ROW_IDLE;
        end
      end
    end else if (kind == ROW_IDLE && start) begin
      kind_next      = ROW_FRAME;
      frame_row_next = 16'd0;
      tag_next       = !tag;
    end
  end

  // Register the advance of the next cycle
  assign line_row_next = kind_next == ROW_FRAME && frame_row_next >= 16'd2;

  always_comb begin
    case (kind_next)
      ROW_FRAME: advance_next = pixel_available_next && (record_ready_next || !line_row_next) && output_room;
      ROW_DRAIN: advance_next = output_room;
      default:   advance_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      kind       <= ROW_IDLE;
      step       <= 9'd0;
      line_count <= 5'd0;
      frame_row  <= 16'd0;
      drain_left <= 3'd0;
      tag        <= 1'b0;
      advance    <= 1'b0;
    end else begin
      kind       <= kind_next;
      step       <= step_next;
      line_count <= line_count_next;
      frame_row  <= frame_row_next;
      drain_left <= drain_left_next;
      tag        <= tag_next;
      advance    <= advance_next;
    end
  end

  // Current row
  assign pixel_row     = kind == ROW_FRAME;
  assign line_row      = pixel_row && frame_row >= 16'd2;
  assign next_line_row = pixel_row && frame_row >= 16'd1 && !last_row;
  assign line_odd      = frame_row[0];
  assign first_beat    = frame_row == 16'd0 && step == 9'd0;
  assign last_record   = last_row && row_end;
  assign frame_start   = advance && pixel_row && first_beat;
  assign status_busy   = kind != ROW_IDLE;

  // Active frame height
  always_ff @(posedge clk) begin
    if (reset) begin
      active_height <= 16'd3;
    end else if (frame_start && commit_pending) begin
      active_height <= frame_height_staged;
    end
  end

  // Frame in progress on the pixel side
  always_ff @(posedge clk) begin
    if (reset) begin
      status_frame_active <= 1'b0;
    end else if (frame_start) begin
      status_frame_active <= 1'b1;
    end else if (advance && pixel_row && last_row && row_end) begin
      status_frame_active <= 1'b0;
    end
  end

  // Write the descriptor of each row as it starts
  logic [7:0] descriptor_valid;
  logic [7:0] descriptor_tag;
  logic [7:0] descriptor_odd;
  logic [7:0] descriptor_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_valid <= 8'd0;
    end else if (advance && step == 9'd0) begin
      descriptor_valid[line_count[2:0]] <= line_row;
      descriptor_tag[line_count[2:0]]   <= tag;
      descriptor_odd[line_count[2:0]]   <= line_odd;
      descriptor_first[line_count[2:0]] <= frame_row == 16'd2;
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_descriptor
    assign descriptors[index] = {descriptor_valid[index], descriptor_tag[index],
                                 descriptor_odd[index], descriptor_first[index]};
  end

endmodule
