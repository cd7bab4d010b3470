// Intensity stream output

module output_stream #(
  parameter int DEPTH = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_block,
  input  logic        advance,

  input  logic        result_valid,
  input  logic        result_first,
  input  logic        result_last,
  input  logic [15:0] result_x,
  input  logic [15:0] result_y,
  output logic        room,

  output logic        intensity_tvalid,
  input  logic        intensity_tready,
  output logic [31:0] intensity_tdata,
  output logic        intensity_tuser,
  output logic        intensity_tlast,

  output logic        event_well_out,
  output logic        event_output_stall
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][31:0]  data;
  logic [DEPTH-1:0][1:0]   markers;
  logic                    head_valid;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_after_pop;
  logic                    push;
  logic                    pop;

  assign push = advance && result_valid;
  assign pop  = intensity_tvalid && intensity_tready;

  // Entry 0 drives the port, later entries move down on a pop
  assign count_after_pop = count - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push && count_after_pop == COUNT_BITS'(index)) begin
        data[index] <= {result_y, result_x};
      end else if (pop && index < DEPTH - 1) begin
        data[index] <= data[(index + 1) % DEPTH];
      end
    end
  end

  // Markers are reset so that tuser and tlast are known from reset on
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (reset) begin
        markers[index] <= 2'b00;
      end else if (push && count_after_pop == COUNT_BITS'(index)) begin
        markers[index] <= {result_last, result_first};
      end else if (pop && index < DEPTH - 1) begin
        markers[index] <= markers[(index + 1) % DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count      <= '0;
      head_valid <= 1'b0;
    end else begin
      count      <= count_after_pop + COUNT_BITS'(push);
      head_valid <= (count_after_pop != '0) || push;
    end
  end

  assign intensity_tvalid = head_valid && !port_block;
  assign intensity_tdata  = data[0];
  assign intensity_tuser  = markers[0][0];
  assign intensity_tlast  = markers[0][1];

  // Room for every beat that the next step can push
  assign room = (COUNT_BITS + 1)'(count) + (COUNT_BITS + 1)'(advance) <= (COUNT_BITS + 1)'(DEPTH - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      event_well_out     <= 1'b0;
      event_output_stall <= 1'b0;
    end else begin
      event_well_out     <= pop;
      event_output_stall <= intensity_tvalid && !intensity_tready;
    end
  end

endmodule
