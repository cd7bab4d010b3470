// SRAM model, 256 x 256
`timescale 1ns/1ps
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  sram_model #(
    .BITS (256)
  ) u_model (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
