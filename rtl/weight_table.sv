// Sampler weight table

module weight_table #(
  parameter int PHASES = 16
) (
  input  logic            clk,
  input  logic            scan_enable,

  input  logic            weight_write,
  input  logic [7:0]      weight_index,
  input  logic [9:0]      weight_data,
  input  logic            load,

  input  logic [7:0]      weight_read_index,
  output logic [9:0]      weight_read_data,

  input  logic [3:0]      phase,
  output logic [8:0][9:0] weights
);

  localparam int ENTRIES = PHASES * 9;

  logic [ENTRIES-1:0][9:0] staging;
  logic [ENTRIES-1:0][9:0] active;
  logic                    staging_clk;
  logic                    active_clk;

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (weight_write),
    .test_enable (scan_enable),
    .gated_clk   (staging_clk)
  );

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_enable),
    .gated_clk   (active_clk)
  );

  // Stage one weight
  always_ff @(posedge staging_clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (weight_index == 8'(index)) begin
        staging[index] <= weight_data;
      end
    end
  end

  // Load the whole table at a frame start
  always_ff @(posedge active_clk) begin
    active <= staging;
  end

  // Read back the staged weight
  always_ff @(posedge clk) begin
    weight_read_data <= (32'(weight_read_index) < ENTRIES) ? staging[weight_read_index] : 10'd0;
  end

  // Select the nine weights of a phase
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      weights[k] = active[9 * int'(phase) + k];
    end
  end

endmodule
