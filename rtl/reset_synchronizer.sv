// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  output logic port_block,
  output logic reset,
  output logic reset_n_synced
);

  // Synchronize both edges of the raw reset
  synchronizer u_synchronizer (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (reset_n_synced)
  );

  // Close the ports one edge before the logic reset and open them one edge after it.
  // A low pulse seen at a single edge closes the ports for one cycle and resets nothing.
  always_ff @(posedge clk) begin
    port_block <= !reset_n_synced || reset;
    reset      <= !reset_n_synced && port_block;
  end

endmodule
