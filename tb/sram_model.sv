// Single-port SRAM model
`timescale 1ns/1ps
module sram_model #(
  parameter int BITS = 128
) (
  input  logic            clk,
  input  logic            ce_in,
  input  logic            we_in,
  input  logic [7:0]      addr_in,
  input  logic [BITS-1:0] wd_in,
  output logic [BITS-1:0] rd_out
);

  logic [BITS-1:0] memory [256];
  int              number = -1;

  // Find this macro for the schedule check
  initial begin
    number = macro_access_pkg::macro_number($sformatf("%m"));
    if (number < 0)
      $display("ERROR schedule: %m is no macro of the extractor");
    else
      macro_access_pkg::attached[number] = 1'b1;
  end

  // Pass the pins of every edge to the schedule check
  always @(posedge clk) begin
    if (number >= 0) begin
      macro_access_pkg::enable[number] = ce_in;
      macro_access_pkg::write[number] = we_in;
      macro_access_pkg::address[number] = addr_in;
    end
  end

  // Write the new word and read the old one, as the kit's model does. An
  // unknown address or write enable spoils every word, and rd_out is
  // unknown after a cycle without a chip enable.
  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int word = 0; word < 256; word++)
          memory[word] <= 'x;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
