// AHB-Lite slave

module ahb_slave (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  // Only hwdata[15:0] reaches a register, and SEQ is taken as NONSEQ
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  input  logic [31:0] hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        bridge_request,
  output logic        bridge_write,
  output logic [11:2] bridge_address,
  output logic [15:0] bridge_write_data,
  input  logic        bridge_acknowledge,
  input  logic        bridge_error,
  input  logic [31:0] bridge_read_data
);

  localparam logic [31:0] IDENTIFIER = 32'h4349_4501;

  typedef enum logic [1:0] {
    IDLE,
    BRIDGE_WAIT,
    BRIDGE_DONE,
    ERROR_SECOND
  } state_t;

  logic        port_block;
  logic        reset;
  logic        reset_n_synced;
  logic        access_waited;
  logic        acknowledge_synced;
  state_t      state;

  logic        access_valid;
  logic        access_fresh;
  logic        access_write;
  logic [11:2] access_address;
  logic        access_aligned;
  logic        access_identifier;
  logic        local_read;
  logic        local_error;
  logic        bridge_access;
  logic        bridge_start;
  logic        bridge_complete;

  logic        response_error;
  logic [31:0] response_data;
  logic        ready;
  logic        error;

  // Fabric reset
  reset_synchronizer u_reset_synchronizer (
    .clk        (fabric_clk),
    .reset_n    (fabric_rst_n),
    .port_block     (port_block),
    .reset          (reset),
    .reset_n_synced (reset_n_synced)
  );

  // Acknowledge from the core side
  synchronizer u_acknowledge_synchronizer (
    .clk      (fabric_clk),
    .data_in  (bridge_acknowledge),
    .data_out (acknowledge_synced)
  );

  // Capture the address phase.
  // These flops have no reset, so an address phase taken at the first edge after fabric_rst_n
  // rises survives the synchronized reset that is still asserted. access_fresh marks an address
  // phase taken while the ports were blocked, which only a master already out of reset can
  // issue; an older one, left over from a wait state that the reset cut short, is dropped.
  //
  // From power-up the flops may hold what looks like a fresh access, which with HREADY looped
  // back from HREADYOUT would hold the bus forever. A real one is taken at the earliest in the
  // first cycle after fabric_rst_n rises, and the synchronized reset input is high by the second
  // edge after that. So an access that has waited at least one edge while the synchronized input
  // is still low was never issued, since every master is in reset while fabric_rst_n is low, and
  // it is dropped. The two-stage synchronizer is settled by the third edge of a reset.
  always_ff @(posedge fabric_clk) begin
    access_waited <= !hready;
    if (hready) begin
      access_valid   <= hsel && htrans[1];
      access_fresh   <= port_block;
      access_write   <= hwrite;
      access_address <= haddr[11:2];
      access_aligned <= hsize == 3'b010 && haddr[1:0] == 2'b00;
    end else if (access_waited && !reset_n_synced) begin
      access_valid   <= 1'b0;
    end
  end

  // Decode the access
  assign access_identifier = access_address == extractor_pkg::ID_OFFSET[11:2];
  assign local_read        = access_aligned && access_identifier && !access_write;
  assign local_error       = !access_aligned || (access_identifier && access_write);
  assign bridge_access     = access_aligned && !access_identifier;

  // Start a bridge transfer only after the acknowledge of the previous one has fallen
  assign bridge_start    = state == IDLE && access_valid && bridge_access && !port_block
                           && !acknowledge_synced;
  assign bridge_complete = state == BRIDGE_WAIT && acknowledge_synced;

  // Data phase
  always_ff @(posedge fabric_clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (access_valid && local_error && !port_block) begin
            state <= ERROR_SECOND;
          end else if (bridge_start) begin
            state <= BRIDGE_WAIT;
          end
        end
        BRIDGE_WAIT: begin
          if (acknowledge_synced) begin
            state <= BRIDGE_DONE;
          end else if (!bridge_request) begin
            state <= IDLE;
          end
        end
        BRIDGE_DONE: begin
          if (response_error) begin
            state <= ERROR_SECOND;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Raise and drop the request.
  // port_block clears the request one edge before the logic reset and holds it low one edge
  // after, so that a request dropped by a fabric reset has settled through the core side before
  // the next one can rise. The minimum fabric reset length relies on this. A reset pulse too
  // short to assert the logic reset still drops the request, and the data phase then leaves
  // BRIDGE_WAIT rather than wait for an acknowledge that will not come.
  always_ff @(posedge fabric_clk) begin
    if (port_block) begin
      bridge_request <= 1'b0;
    end else if (bridge_start) begin
      bridge_request <= 1'b1;
    end else if (bridge_complete) begin
      bridge_request <= 1'b0;
    end
  end

  // Hold the request data
  always_ff @(posedge fabric_clk) begin
    if (bridge_start) begin
      bridge_write      <= access_write;
      bridge_address    <= access_address;
      bridge_write_data <= hwdata[15:0];
    end
  end

  // Take the response once the acknowledge is synchronized
  always_ff @(posedge fabric_clk) begin
    if (bridge_complete) begin
      response_error <= bridge_error;
      response_data  <= bridge_read_data;
    end
  end

  // Response before the reset gating
  always_comb begin
    ready = 1'b1;
    error = 1'b0;
    case (state)
      IDLE: begin
        if (access_valid) begin
          ready = local_read;
          error = local_error;
        end
      end
      BRIDGE_WAIT: begin
        ready = 1'b0;
      end
      BRIDGE_DONE: begin
        ready = !response_error;
        error = response_error;
      end
      default: begin
        error = 1'b1;
      end
    endcase
  end

  // Drive the bus.
  // While the ports are blocked, hreadyout is high and hresp OKAY, except that an address phase
  // taken in that time is held in its data phase until the reset has released. Both outputs
  // come from flops only, so no path runs from the raw reset pin to the bus.
  assign hreadyout = port_block ? !(access_valid && access_fresh) : ready;
  assign hresp     = !port_block && error;

  always_comb begin
    if (state == BRIDGE_DONE) begin
      hrdata = response_data;
    end else if (access_valid && local_read) begin
      hrdata = IDENTIFIER;
    end else begin
      hrdata = '0;
    end
  end

endmodule
