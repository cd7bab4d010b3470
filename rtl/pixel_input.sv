// Pixel stream input

module pixel_input #(
  parameter int DEPTH = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_block,

  input  logic        pixel_tvalid,
  output logic        pixel_tready,
  input  logic [47:0] pixel_tdata,
  input  logic        pixel_tuser,
  input  logic        pixel_tlast,

  input  logic        enable,
  input  logic        pixel_row,
  input  logic        consume,
  input  logic        first_beat,
  input  logic        row_end,

  output logic [47:0] beat_data,
  output logic        available_next,
  output logic        first_next,

  output logic        event_pixel_error,
  output logic        event_input_stall
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][49:0]  entries;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;
  logic                    ready;
  logic                    push;
  logic                    pop;
  logic                    discard;
  logic                    head_valid;
  logic [49:0]             head;
  logic [DEPTH-1:0]        entry_first;
  logic                    head_first;
  logic                    head_last;
  logic                    marker_error;

  function automatic logic [POINTER_BITS-1:0] increment(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign pixel_tready = ready && !port_block;
  assign push         = pixel_tvalid && pixel_tready;

  // Head of the buffer
  assign head_valid = count != '0;
  assign head       = entries[read_pointer];
  assign beat_data  = head[47:0];
  assign head_first = head[48];
  assign head_last  = head[49];

  // Drop beats outside a frame unless they start one
  assign discard = !pixel_row && head_valid && (!head_first || !enable);
  assign pop     = consume || discard;

  assign read_pointer_next = pop ? increment(read_pointer) : read_pointer;
  assign count_next        = count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
  assign available_next    = (count - (POINTER_BITS + 1)'(pop)) != '0;
  assign first_next        = entry_first[read_pointer_next];

  // Take beats straight into the entries
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer]     <= {pixel_tlast, pixel_tuser, pixel_tdata};
      entry_first[write_pointer] <= pixel_tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      ready         <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= increment(write_pointer);
      end
      read_pointer <= read_pointer_next;
      count        <= count_next;
      ready        <= count_next != (POINTER_BITS + 1)'(DEPTH);
    end
  end

  // Count marker errors and discarded beats
  assign marker_error = consume && ((head_first && !first_beat) || (head_last != row_end));

  always_ff @(posedge clk) begin
    if (reset) begin
      event_pixel_error <= 1'b0;
      event_input_stall <= 1'b0;
    end else begin
      event_pixel_error <= marker_error || (discard && enable);
      event_input_stall <= pixel_tvalid && !pixel_tready;
    end
  end

endmodule
