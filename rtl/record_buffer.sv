// Record line buffer

module record_buffer
  import extractor_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_enable,
  input  logic                advance,

  input  logic                line_row,
  input  logic [4:0]          line_count,
  input  logic [8:0]          step,
  input  logic [53:0]         record_fields,

  input  logic [1:0]          read,
  input  logic [1:0][4:0]     read_line,
  input  logic [1:0][6:0]     read_word,

  output logic [2:0][215:0]   column
);

  logic                   stage_clk;
  logic [2:0]             column_clk;
  logic [3:0][53:0]       write_column;
  logic                   write_next;
  logic [2:0]             request_enable;
  logic [2:0]             request_write;
  logic [2:0][7:0]        request_address;
  logic [2:0]             read_done;
  logic [2:0][255:0]      read_data;
  logic [255:0]           write_data;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance || reset),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  // Collect four records a word
  always_ff @(posedge stage_clk) begin
    if (line_row) begin
      write_column[step[1:0]] <= record_fields;
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      write_data[64 * index +: 64] = {10'd0, write_column[index]};
    end
  end

  // Request the accesses of the next step
  assign write_next = line_row && step[1:0] == 2'd3;

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      request_enable <= 3'b000;
      request_write  <= 3'b000;
    end else begin
      for (int macro = 0; macro < 3; macro++) begin
        request_write[macro]  <= write_next && macro_of(line_count) == 2'(macro);
        request_enable[macro] <= (write_next && macro_of(line_count) == 2'(macro))
                              || (read[0] && macro_of(read_line[0]) == 2'(macro))
                              || (read[1] && macro_of(read_line[1]) == 2'(macro));
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    for (int macro = 0; macro < 3; macro++) begin
      request_address[macro] <= ({8{write_next && macro_of(line_count) == 2'(macro)}}
                                 & {line_count[0], step[8:2]})
                              | ({8{read[0] && macro_of(read_line[0]) == 2'(macro)}}
                                 & {read_line[0][0], read_word[0]})
                              | ({8{read[1] && macro_of(read_line[1]) == 2'(macro)}}
                                 & {read_line[1][0], read_word[1]});
    end
  end

  // Record macros
  sram_256x256 u_bank0 (
    .clk     (clk),
    .ce_in   (advance && request_enable[0]),
    .we_in   (request_write[0]),
    .addr_in (request_address[0]),
    .wd_in   (write_data),
    .rd_out  (read_data[0])
  );

  sram_256x256 u_bank1 (
    .clk     (clk),
    .ce_in   (advance && request_enable[1]),
    .we_in   (request_write[1]),
    .addr_in (request_address[1]),
    .wd_in   (write_data),
    .rd_out  (read_data[1])
  );

  sram_256x256 u_bank2 (
    .clk     (clk),
    .ce_in   (advance && request_enable[2]),
    .we_in   (request_write[2]),
    .addr_in (request_address[2]),
    .wd_in   (write_data),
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

    logic [3:0][53:0] captured;

    always_ff @(posedge column_clk[macro]) begin
      for (int index = 0; index < 4; index++) begin
        captured[index] <= read_data[macro][64 * index +: 54];
      end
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
    end else if (write_next) begin
      written_line[macro_of(line_count)][{line_count[0], step[8:2]}] <= line_count;
    end
  end

  // Check each request step for one access a macro and for reads of written words
  always @(posedge clk) begin
    if (checking && !reset && advance) begin
      for (int port = 0; port < 2; port++) begin
        assert (!(write_next && read[port] && macro_of(line_count) == macro_of(read_line[port])))
          else $error("record macro %0d has the write and the pass %0d read in one step",
                      macro_of(line_count), port + 1);
        assert (!read[port]
                || written_line[macro_of(read_line[port])][{1'(read_line[port]), read_word[port]}]
                   == read_line[port])
          else $error("record pass %0d read of line %0d word %0d finds line %0d", port + 1,
                      read_line[port], read_word[port],
                      written_line[macro_of(read_line[port])][{1'(read_line[port]), read_word[port]}]);
      end
      assert (!(read[0] && read[1] && macro_of(read_line[0]) == macro_of(read_line[1])))
        else $error("record macro %0d has both pass reads in one step", macro_of(read_line[0]));
    end
  end

  // Check that a column loads exactly in the cycle after a read of its macro
  always @(posedge clk) begin
    if (checking && !reset) begin
      assert ($past(reset) || read_done == $past({3{advance}} & request_enable & ~request_write))
        else $error("record columns load %b after reads %b", read_done,
                    $past({3{advance}} & request_enable & ~request_write));
    end
  end

endmodule
