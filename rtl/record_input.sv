// Record stream input

module record_input #(
  parameter int DEPTH  = 3,
  parameter int PHASES = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_block,

  input  logic        record_tvalid,
  output logic        record_tready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] record_tdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        record_tuser,
  input  logic        record_tlast,

  input  logic        enable,
  input  logic        pixel_row,
  input  logic        consume,
  input  logic        last_record,
  input  logic        row_end,

  output logic [53:0] record_fields,
  output logic [3:0]  record_phase,
  output logic        ready_next,

  output logic        event_record_marker_error,
  output logic        event_record_phase_error
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][59:0]  entries;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;
  logic                    ready;
  logic                    push;
  logic                    pop;
  logic                    discard;
  logic                    silent;
  logic                    head_valid;
  logic [59:0]             head;
  logic [DEPTH-1:0]        entry_first;
  logic                    head_first;
  logic                    head_last;
  logic [3:0]              head_phase;
  logic                    phase_error;
  logic                    marker_error;
  logic                    expect_first;
  logic                    expect_first_next;

  function automatic logic [POINTER_BITS-1:0] increment(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign record_tready = ready && !port_block;
  assign push          = record_tvalid && record_tready;

  // Head of the buffer; reserved bits 55:54 and 63:60 are not kept
  assign head_valid    = count != '0;
  assign head          = entries[read_pointer];
  assign record_fields = head[53:0];
  assign head_phase    = head[57:54];
  assign head_first    = head[58];
  assign head_last     = head[59];
  assign phase_error   = 5'(head_phase) >= 5'(PHASES);
  assign record_phase  = phase_error ? 4'd0 : head_phase;

  // Drop records until a frame's first record, and all of them while disabled and idle
  assign silent  = !enable && !pixel_row;
  assign discard = head_valid && (silent || (expect_first && !head_first));
  assign pop     = consume || discard;

  assign expect_first_next = consume ? last_record : expect_first;

  assign read_pointer_next = pop ? increment(read_pointer) : read_pointer;
  assign count_next        = count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
  assign ready_next        = ((count - (POINTER_BITS + 1)'(pop)) != '0)
                          && (!expect_first_next || entry_first[read_pointer_next]);

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer]     <= {record_tlast, record_tuser, record_tdata[59:56], record_tdata[53:0]};
      entry_first[write_pointer] <= record_tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      ready         <= 1'b0;
      expect_first  <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= increment(write_pointer);
      end
      read_pointer <= read_pointer_next;
      count        <= count_next;
      ready        <= count_next != (POINTER_BITS + 1)'(DEPTH);
      expect_first <= expect_first_next;
    end
  end

  // Count marker, discard and phase errors
  assign marker_error = consume && ((head_first && !expect_first) || (head_last != row_end));

  always_ff @(posedge clk) begin
    if (reset) begin
      event_record_marker_error <= 1'b0;
      event_record_phase_error  <= 1'b0;
    end else begin
      event_record_marker_error <= marker_error || (discard && !silent);
      event_record_phase_error  <= consume && phase_error;
    end
  end

endmodule
