// Estimate line buffer

module estimate_buffer
  import extractor_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_enable,
  input  logic                advance,

  input  logic                y_write,
  input  logic [4:0]          y_write_line,
  input  logic [5:0]          y_write_word,
  input  logic [127:0]        y_word,

  input  logic                pass_write,
  input  logic [4:0]          pass_write_line,
  input  logic [5:0]          pass_write_word,
  input  logic [127:0]        pass_word,

  input  logic [9:0]          read,
  input  logic [9:0][4:0]     read_line,
  input  logic [9:0]          read_half,
  input  logic [9:0][5:0]     read_word,

  output logic [2:0][127:0]   column
);

  localparam logic HALF_Y    = 1'b0;
  localparam logic HALF_PASS = 1'b1;

  logic                 stage_clk;
  logic [2:0]           column_clk;
  logic [2:0]           request_enable;
  logic [2:0]           request_write;
  logic [2:0]           request_pass;
  logic [2:0][7:0]      request_address;
  logic [2:0]           read_done;
  logic [2:0][127:0]    read_data;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance || reset),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  // Route the requests of the next step to their macros
  always_ff @(posedge stage_clk) begin
    if (reset) begin
      request_enable <= 3'b000;
      request_write  <= 3'b000;
    end else begin
      for (int macro = 0; macro < 3; macro++) begin
        logic hit_y;
        logic hit_pass;
        logic hit_read;
        hit_y    = y_write && macro_of(y_write_line) == 2'(macro);
        hit_pass = pass_write && macro_of(pass_write_line) == 2'(macro);
        hit_read = 1'b0;
        for (int stream = 0; stream < 10; stream++) begin
          hit_read = hit_read || (read[stream] && macro_of(read_line[stream]) == 2'(macro));
        end
        request_enable[macro] <= hit_y || hit_pass || hit_read;
        request_write[macro]  <= hit_y || hit_pass;
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    for (int macro = 0; macro < 3; macro++) begin
      logic       hit_y;
      logic       hit_pass;
      logic [7:0] address;
      hit_y    = y_write && macro_of(y_write_line) == 2'(macro);
      hit_pass = pass_write && macro_of(pass_write_line) == 2'(macro);
      address  = ({8{hit_y}} & {HALF_Y, y_write_line[0], y_write_word})
               | ({8{hit_pass}} & {HALF_PASS, pass_write_line[0], pass_write_word});
      for (int stream = 0; stream < 10; stream++) begin
        logic [4:0] line_value;
        line_value = read_line[stream];
        address    = address | ({8{read[stream] && macro_of(line_value) == 2'(macro)}}
                                & {read_half[stream], line_value[0], read_word[stream]});
      end
      request_address[macro] <= address;
      request_pass[macro]    <= hit_pass;
    end
  end

  // Estimate macros
  sram_256x128 u_bank0 (
    .clk     (clk),
    .ce_in   (advance && request_enable[0]),
    .we_in   (request_write[0]),
    .addr_in (request_address[0]),
    .wd_in   (request_pass[0] ? pass_word : y_word),
    .rd_out  (read_data[0])
  );

  sram_256x128 u_bank1 (
    .clk     (clk),
    .ce_in   (advance && request_enable[1]),
    .we_in   (request_write[1]),
    .addr_in (request_address[1]),
    .wd_in   (request_pass[1] ? pass_word : y_word),
    .rd_out  (read_data[1])
  );

  sram_256x128 u_bank2 (
    .clk     (clk),
    .ce_in   (advance && request_enable[2]),
    .we_in   (request_write[2]),
    .addr_in (request_address[2]),
    .wd_in   (request_pass[2] ? pass_word : y_word),
    .rd_out  (read_data[2])
  );

  // Capture read data in the cycle after each read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 3'b000;
    end else begin
      read_done <= {3{advance}} & request_enable & ~request_write;
    end
  end

  for (genvar macro = 0; macro < 3; macro++) begin : g_column
    clock_gate u_column_gate (
      .clk         (clk),
      .enable      (read_done[macro]),
      .test_enable (scan_enable),
      .gated_clk   (column_clk[macro])
    );

    logic [127:0] captured;

    always_ff @(posedge column_clk[macro]) begin
      captured <= read_data[macro];
    end

    assign column[macro] = captured;
  end

  // Schedule assertions. Each word keeps the line count of its last write
  // (NEVER until the first after reset), and a read must find its own line
  // there. Only the assertions read this state, so synthesis removes it.
  localparam logic [4:0] NEVER = 5'd31;

  logic       checking;
  logic [4:0] written_line [3][256];

  // Start checking at the first reset, because the state is random before it
  initial checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // Record the line of each write request
  always_ff @(posedge stage_clk) begin
    if (reset) begin
      for (int macro = 0; macro < 3; macro++) begin
        for (int word = 0; word < 256; word++) begin
          written_line[macro][word] <= NEVER;
        end
      end
    end else begin
      if (y_write) begin
        written_line[macro_of(y_write_line)][{HALF_Y, y_write_line[0], y_write_word}] <= y_write_line;
      end
      if (pass_write) begin
        written_line[macro_of(pass_write_line)][{HALF_PASS, pass_write_line[0], pass_write_word}]
          <= pass_write_line;
      end
    end
  end

  // Check each request step for one access a macro and for reads of written words
  always @(posedge clk) begin
    if (checking && !reset && advance) begin
      assert (!(y_write && pass_write && macro_of(y_write_line) == macro_of(pass_write_line)))
        else $error("estimate macro %0d has the y write and the pass-1 write in one step",
                    macro_of(y_write_line));
      for (int stream = 0; stream < 10; stream++) begin
        assert (!(read[stream] && y_write && macro_of(read_line[stream]) == macro_of(y_write_line)))
          else $error("estimate macro %0d has the y write and read stream %0d in one step",
                      macro_of(y_write_line), stream);
        assert (!(read[stream] && pass_write && macro_of(read_line[stream]) == macro_of(pass_write_line)))
          else $error("estimate macro %0d has the pass-1 write and read stream %0d in one step",
                      macro_of(pass_write_line), stream);
        for (int other = stream + 1; other < 10; other++) begin
          assert (!(read[stream] && read[other] && macro_of(read_line[stream]) == macro_of(read_line[other])))
            else $error("estimate macro %0d has read streams %0d and %0d in one step",
                        macro_of(read_line[stream]), stream, other);
        end
        assert (!read[stream]
                || written_line[macro_of(read_line[stream])]
                               [{read_half[stream], 1'(read_line[stream]), read_word[stream]}]
                   == read_line[stream])
          else $error("estimate read stream %0d of line %0d half %0d word %0d finds line %0d", stream,
                      read_line[stream], read_half[stream], read_word[stream],
                      written_line[macro_of(read_line[stream])]
                                  [{read_half[stream], 1'(read_line[stream]), read_word[stream]}]);
      end
    end
  end

  // Check that a column loads exactly in the cycle after a read of its macro
  always @(posedge clk) begin
    if (checking && !reset) begin
      assert ($past(reset) || read_done == $past({3{advance}} & request_enable & ~request_write))
        else $error("estimate columns load %b after reads %b", read_done,
                    $past({3{advance}} & request_enable & ~request_write));
    end
  end

endmodule
