// Register bridge, core side

module register_bridge #(
  parameter int PHASES = 16
) (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_port_block,

  input  logic        bridge_request,
  input  logic        bridge_write,
  input  logic [11:2] bridge_address,
  input  logic [15:0] bridge_write_data,
  output logic        bridge_acknowledge,
  output logic        bridge_error,
  output logic [31:0] bridge_read_data,

  output logic        enable,
  output logic        commit_pending,
  output logic [15:0] frame_height_staged,
  output logic        weight_write,
  output logic [7:0]  weight_index,
  output logic [9:0]  weight_data,
  output logic [7:0]  weight_read_index,
  input  logic [9:0]  weight_read_data,

  input  logic        frame_start,
  input  logic        status_frame_active,
  input  logic        status_busy,
  input  logic [15:0] active_height,

  input  logic        event_well_out,
  input  logic        event_frame,
  input  logic        event_input_stall,
  input  logic        event_output_stall,
  input  logic        event_pixel_error,
  input  logic        event_record_marker_error,
  input  logic        event_record_phase_error
);

  // Word addresses; the counters follow WELLS_OUT in register order
  localparam logic [11:2] CONTROL_ADDRESS      = extractor_pkg::CTRL_OFFSET[11:2];
  localparam logic [11:2] FRAME_HEIGHT_ADDRESS = extractor_pkg::FRAME_HEIGHT_OFFSET[11:2];
  localparam logic [11:2] STATUS_ADDRESS       = extractor_pkg::STATUS_OFFSET[11:2];
  localparam logic [11:2] COUNTER_ADDRESS      = extractor_pkg::WELLS_OUT_OFFSET[11:2];
  localparam logic [11:2] WEIGHT_ADDRESS       = extractor_pkg::WEIGHT_OFFSET[11:2];

  localparam int COUNTERS = 6;
  localparam int WEIGHTS  = PHASES * 9;

  logic                       request_synced;
  logic                       take;
  logic                       captured;
  logic                       performing;

  logic                       local_write;
  logic [11:2]                local_address;
  logic [15:0]                local_write_data;
  logic [11:2]                weight_offset;
  logic [11:2]                counter_offset;
  logic [2:0]                 counter_select;

  logic                       weight_hit;
  logic                       counter_hit;
  logic                       writable;
  logic                       staging;
  logic                       mapped;
  logic [31:0]                read_value;
  logic                       access_error;
  logic                       apply_write;
  logic                       control_write;
  logic                       snapshot;

  logic [COUNTERS-1:0][1:0]   counter_increment;
  logic [COUNTERS-1:0][31:0]  counter;
  logic [COUNTERS-1:0][31:0]  counter_snapshot;

  // Request from the fabric side
  synchronizer u_request_synchronizer (
    .clk      (core_clk),
    .data_in  (bridge_request),
    .data_out (request_synced)
  );

  // Sequence one access per request.
  // The handshake flops have no reset, so a core reset neither drops nor repeats a request. They
  // return to idle when the fabric side drops its request, which its own reset does. An access is
  // applied only while core_port_block is low and answered with ERROR otherwise, so an OKAY
  // response always means that the access took effect.
  assign take = request_synced && !bridge_acknowledge && !captured && !performing;

  always_ff @(posedge core_clk) begin
    captured           <= take;
    performing         <= captured;
    bridge_acknowledge <= performing || (bridge_acknowledge && request_synced);
  end

  // Copy the held request data after the synchronized request
  always_ff @(posedge core_clk) begin
    if (take) begin
      local_write      <= bridge_write;
      local_address    <= bridge_address;
      local_write_data <= bridge_write_data;
    end
  end

  // Decode the register
  assign weight_offset     = local_address - WEIGHT_ADDRESS;
  assign counter_offset    = local_address - COUNTER_ADDRESS;
  assign weight_hit        = local_address >= WEIGHT_ADDRESS && weight_offset < 10'(WEIGHTS);
  assign counter_hit       = local_address >= COUNTER_ADDRESS && counter_offset < 10'(COUNTERS);
  assign counter_select    = counter_offset[4:2];
  assign weight_index      = weight_offset[9:2];
  assign weight_read_index = weight_offset[9:2];
  assign weight_data       = local_write_data[9:0];

  always_comb begin
    mapped     = 1'b1;
    writable   = 1'b0;
    staging    = 1'b0;
    read_value = '0;
    if (local_address == CONTROL_ADDRESS) begin
      writable   = 1'b1;
      read_value = {30'b0, commit_pending, enable};
    end else if (local_address == FRAME_HEIGHT_ADDRESS) begin
      writable   = 1'b1;
      staging    = 1'b1;
      read_value = {16'b0, frame_height_staged};
    end else if (local_address == STATUS_ADDRESS) begin
      read_value = {active_height, 3'b0, 5'(PHASES), 5'b0, commit_pending, status_busy,
                    status_frame_active};
    end else if (counter_hit) begin
      read_value = counter_snapshot[counter_select];
    end else if (weight_hit) begin
      writable   = 1'b1;
      staging    = 1'b1;
      read_value = {22'b0, weight_read_data};
    end else begin
      mapped     = 1'b0;
    end
  end

  // Judge the access
  always_comb begin
    access_error = core_port_block || !mapped;
    if (local_write) begin
      if (!writable || (staging && commit_pending)) begin
        access_error = 1'b1;
      end
      if (local_address == FRAME_HEIGHT_ADDRESS && local_write_data < 16'd3) begin
        access_error = 1'b1;
      end
    end
  end

  assign apply_write   = performing && local_write && !access_error;
  assign control_write = apply_write && local_address == CONTROL_ADDRESS;
  assign snapshot      = control_write && local_write_data[2];

  // Answer the fabric side
  always_ff @(posedge core_clk) begin
    if (performing) begin
      bridge_error     <= access_error;
      bridge_read_data <= local_write || access_error ? '0 : read_value;
    end
  end

  // Control register.
  // A COMMIT write wins over a frame start in the same cycle, because that frame start did not
  // see COMMIT and loaded nothing.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      enable         <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      if (control_write) begin
        enable <= local_write_data[0];
      end
      if (control_write && local_write_data[1]) begin
        commit_pending <= 1'b1;
      end else if (frame_start) begin
        commit_pending <= 1'b0;
      end
    end
  end

  // Staged frame height keeps its value through a core reset, like the weight staging
  always_ff @(posedge core_clk) begin
    if (apply_write && local_address == FRAME_HEIGHT_ADDRESS) begin
      frame_height_staged <= local_write_data;
    end
  end

  // Weight staging write
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      weight_write <= 1'b0;
    end else begin
      weight_write <= apply_write && weight_hit;
    end
  end

  // Event counters and their snapshots
  assign counter_increment[0] = {1'b0, event_well_out};
  assign counter_increment[1] = {1'b0, event_frame};
  assign counter_increment[2] = {1'b0, event_input_stall};
  assign counter_increment[3] = {1'b0, event_output_stall};
  assign counter_increment[4] = 2'(event_pixel_error) + 2'(event_record_marker_error);
  assign counter_increment[5] = {1'b0, event_record_phase_error};

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (core_reset) begin
        counter[i]          <= '0;
        counter_snapshot[i] <= '0;
      end else begin
        counter[i] <= counter[i] + 32'(counter_increment[i]);
        if (snapshot) begin
          counter_snapshot[i] <= counter[i];
        end
      end
    end
  end

endmodule
