// Window sampler

module sampler (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_enable,
  input  logic             advance,

  input  logic [3:0]       record_phase,
  output logic [3:0]       phase,
  input  logic [8:0][9:0]  weights,

  input  logic [8:0][11:0] window,
  input  logic             window_valid,
  input  logic [4:0]       window_line,
  input  logic [8:0]       window_well,

  output logic             y_write,
  output logic [4:0]       y_write_line,
  output logic [5:0]       y_write_word,
  output logic [127:0]     y_word
);

  logic                    stage_clk;
  logic [8:0][9:0]         weight_selected;

  logic [8:0][11:0]        operand_pixel;
  logic [8:0][9:0]         operand_weight;
  logic                    operand_valid;
  logic [4:0]              operand_line;
  logic [8:0]              operand_well;

  logic [8:0][21:0]        product_next;
  logic [8:0][21:0]        product;
  logic                    sum_valid;
  logic [4:0]              sum_line;
  logic [8:0]              sum_well;

  // verilator lint_off UNUSEDSIGNAL
  logic [25:0]             total;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0][15:0]        assembly;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance || reset),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  // Select the weights one step ahead of the window. The table loads at a
  // frame start, which is the step after the previous frame's last beat.
  always_ff @(posedge stage_clk) begin
    phase           <= record_phase;
    weight_selected <= weights;
  end

  // Operands
  always_ff @(posedge stage_clk) begin
    operand_pixel  <= window;
    operand_weight <= weight_selected;
    operand_line   <= window_line;
    operand_well   <= window_well;
  end

  // Products. The nine are registered apart and summed in the next step,
  // which a product and a row sum together in one step did not fit.
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      product_next[k] = 22'(operand_pixel[k]) * 22'(operand_weight[k]);
    end
  end

  always_ff @(posedge stage_clk) begin
    product  <= product_next;
    sum_line <= operand_line;
    sum_well <= operand_well;
  end

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      operand_valid <= window_valid;
      sum_valid     <= operand_valid;
    end
  end

  // Sum the nine products and round half up into the y word
  always_comb begin
    total = 26'd512;
    for (int k = 0; k < 9; k++) begin
      total = total + 26'(product[k]);
    end
  end

  always_ff @(posedge stage_clk) begin
    assembly[sum_well[2:0]] <= total[25:10];
  end

  assign y_word = assembly;

  // Request the write of a full word for the next step
  assign y_write      = sum_valid && sum_well[2:0] == 3'd7;
  assign y_write_line = sum_line;
  assign y_write_word = sum_well[8:3];

endmodule
