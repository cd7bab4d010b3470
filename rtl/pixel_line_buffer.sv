// Pixel line buffer and window

module pixel_line_buffer (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_enable,
  input  logic             advance,

  input  logic [47:0]      beat_data,
  input  logic             pixel_row,
  input  logic             line_row,
  input  logic             next_line_row,
  input  logic             line_odd,
  input  logic [4:0]       line_count,
  input  logic [8:0]       step,

  output logic [8:0][11:0] window,
  output logic             window_valid,
  output logic [4:0]       window_line,
  output logic [8:0]       window_well
);

  typedef struct packed {
    logic       valid;
    logic       odd;
    logic [4:0] line;
    logic [8:0] well;
  } tag_t;

  logic             stage_clk;
  logic [1:0]       column_clk;

  logic [47:0]      beat_first;
  logic [47:0]      beat_second;
  tag_t             tag_first;
  logic             pixel_first;
  tag_t             tag_second;
  logic [11:0]      previous_pixel;

  logic [1:0]       request_enable;
  logic [1:0]       request_write;
  logic [1:0][7:0]  request_address;
  logic [1:0]       read_done;
  logic [1:0][127:0] read_data;
  logic [1:0][95:0] column;

  logic [95:0]      row_older;
  logic [95:0]      row_newer;
  logic [11:0]      older_last;
  logic [11:0]      newer_last;

  logic             read_next;
  logic [7:0]       read_address_next;
  logic             write_next;
  logic             copy;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance || reset),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  // Beat pipeline; the two stages also form the write word
  always_ff @(posedge stage_clk) begin
    beat_first     <= beat_data;
    beat_second    <= beat_first;
    previous_pixel <= beat_second[47:36];
    tag_first.odd  <= line_odd;
    tag_first.line <= line_count;
    tag_first.well <= step;
    tag_second.odd  <= tag_first.odd;
    tag_second.line <= tag_first.line;
    tag_second.well <= tag_first.well;
  end

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      pixel_first      <= 1'b0;
      tag_first.valid  <= 1'b0;
      tag_second.valid <= 1'b0;
    end else begin
      pixel_first      <= pixel_row;
      tag_first.valid  <= line_row;
      tag_second.valid <= tag_first.valid;
    end
  end

  // Request the accesses of the next step. Both rows are read one step
  // before an odd beat, and the new row is written one step after it.
  assign read_next         = !step[0] && ((step == 9'd510) ? next_line_row : line_row);
  assign read_address_next = step[8:1] + 8'd1;
  assign write_next        = pixel_first && !tag_first.well[0];

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      request_enable <= 2'b00;
      request_write  <= 2'b00;
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        request_enable[macro] <= read_next || (write_next && tag_first.line[0] == macro[0]);
        request_write[macro]  <= write_next && tag_first.line[0] == macro[0];
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      request_address[macro] <= (write_next && tag_first.line[0] == macro[0])
                              ? tag_first.well[8:1] : read_address_next;
    end
  end

  // Row macros
  sram_256x128 u_row0 (
    .clk     (clk),
    .ce_in   (advance && request_enable[0]),
    .we_in   (request_write[0]),
    .addr_in (request_address[0]),
    .wd_in   ({32'd0, beat_first, beat_second}),
    .rd_out  (read_data[0])
  );

  sram_256x128 u_row1 (
    .clk     (clk),
    .ce_in   (advance && request_enable[1]),
    .we_in   (request_write[1]),
    .addr_in (request_address[1]),
    .wd_in   ({32'd0, beat_first, beat_second}),
    .rd_out  (read_data[1])
  );

  // Capture read data in the cycle after each read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 2'b00;
    end else begin
      read_done <= {advance && request_enable[1] && !request_write[1],
                    advance && request_enable[0] && !request_write[0]};
    end
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_column
    clock_gate u_column_gate (
      .clk         (clk),
      .enable      (read_done[macro]),
      .test_enable (scan_enable),
      .gated_clk   (column_clk[macro])
    );

    logic [95:0] captured;

    always_ff @(posedge column_clk[macro]) begin
      captured <= read_data[macro][95:0];
    end

    assign column[macro] = captured;
  end

  // Copy both columns into the row registers two steps after the read
  assign copy = tag_first.valid && !tag_first.well[0];

  always_ff @(posedge stage_clk) begin
    if (copy) begin
      row_older  <= column[tag_first.line[0]];
      row_newer  <= column[!tag_first.line[0]];
      older_last <= row_older[95:84];
      newer_last <= row_newer[95:84];
    end
  end

  // Assemble the 3x3 window of the well in the second beat stage
  function automatic logic [2:0][11:0] row_window(input logic [95:0] row, input logic [11:0] last,
                                                  input logic odd, input logic half);
    logic [7:0][11:0] pixels;
    pixels = row;
    if (odd) begin
      return {pixels[{half, 2'd3}], pixels[{half, 2'd2}], pixels[{half, 2'd1}]};
    end
    return {pixels[{half, 2'd1}], pixels[{half, 2'd0}], half ? pixels[3] : last};
  endfunction

  logic [2:0][11:0] window_older;
  logic [2:0][11:0] window_newer;
  logic [2:0][11:0] window_beat;
  logic [3:0][11:0] beat_pixels;
  logic             left_outside;

  assign window_older = row_window(row_older, older_last, tag_second.odd, tag_second.well[0]);
  assign window_newer = row_window(row_newer, newer_last, tag_second.odd, tag_second.well[0]);
  assign beat_pixels  = beat_second;
  assign window_beat  = tag_second.odd ? {beat_pixels[3], beat_pixels[2], beat_pixels[1]}
                                       : {beat_pixels[1], beat_pixels[0], previous_pixel};
  assign left_outside = !tag_second.odd && tag_second.well == 9'd0;

  always_comb begin
    for (int dc = 0; dc < 3; dc++) begin
      window[dc]     = (dc == 0 && left_outside) ? 12'd0 : window_older[dc];
      window[3 + dc] = (dc == 0 && left_outside) ? 12'd0 : window_newer[dc];
      window[6 + dc] = (dc == 0 && left_outside) ? 12'd0 : window_beat[dc];
    end
  end

  assign window_valid = tag_second.valid;
  assign window_line  = tag_second.line;
  assign window_well  = tag_second.well;

  // Schedule assertions. Each word keeps the line count of the row it last
  // took (NEVER until the first write after reset). Only the assertions read
  // this state, so synthesis removes it.
  localparam logic [4:0] NEVER = 5'd31;

  logic       checking;
  logic [4:0] written_line [2][256];

  // Start checking at the first reset, because the state is random before it
  initial checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // Record the row of each write request
  always_ff @(posedge stage_clk) begin
    if (reset) begin
      for (int macro = 0; macro < 2; macro++) begin
        for (int word = 0; word < 256; word++) begin
          written_line[macro][word] <= NEVER;
        end
      end
    end else if (write_next) begin
      written_line[tag_first.line[0]][tag_first.well[8:1]] <= tag_first.line;
    end
  end

  // Check each request step. A read serves row r, which is the next row at
  // step 510, and each macro must then hold the one of rows r - 1 and r - 2
  // that has its parity.
  always @(posedge clk) begin
    if (checking && !reset && advance) begin
      assert (!(read_next && write_next))
        else $error("pixel macro %0d has a read and a write in one step", tag_first.line[0]);
      for (int macro = 0; macro < 2; macro++) begin
        assert (!read_next
                || written_line[macro][read_address_next]
                   == extractor_pkg::line_add(line_count, int'(step == 9'd510) - 1
                                              - int'((line_count[0] ^ (step == 9'd510)) == macro[0])))
          else $error("pixel read of word %0d at line %0d step %0d finds row %0d in macro %0d",
                      read_address_next, line_count, step, written_line[macro][read_address_next], macro);
      end
    end
  end

  // Check that a column loads exactly in the cycle after a read of its macro
  always @(posedge clk) begin
    if (checking && !reset) begin
      assert ($past(reset) || read_done == $past({2{advance}} & request_enable & ~request_write))
        else $error("pixel columns load %b after reads %b", read_done,
                    $past({2{advance}} & request_enable & ~request_write));
    end
  end

endmodule
