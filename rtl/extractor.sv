// Cluster intensity extractor

module extractor
  import extractor_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        pixel_tvalid,
  output logic        pixel_tready,
  input  logic [47:0] pixel_tdata,
  input  logic        pixel_tuser,
  input  logic        pixel_tlast,
  input  logic        record_tvalid,
  output logic        record_tready,
  input  logic [63:0] record_tdata,
  input  logic        record_tuser,
  input  logic        record_tlast,
  output logic        intensity_tvalid,
  input  logic        intensity_tready,
  output logic [31:0] intensity_tdata,
  output logic        intensity_tuser,
  output logic        intensity_tlast,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  input  logic        scan_en,
  // Read by the scan insertion and reset synchronizer test logic, not by the RTL
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]  scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = 9'd0;

  // Core reset
  logic core_reset;
  logic core_port_block;

  reset_synchronizer u_core_reset_synchronizer (
    .clk        (core_clk),
    .reset_n    (core_rst_n),
    .port_block     (core_port_block),
    .reset          (core_reset),
    .reset_n_synced ()
  );

  // Register access
  logic        bridge_request;
  logic        bridge_write;
  logic [11:2] bridge_address;
  logic [15:0] bridge_write_data;
  logic        bridge_acknowledge;
  logic        bridge_error;
  logic [31:0] bridge_read_data;

  logic        enable;
  logic        commit_pending;
  logic [15:0] frame_height_staged;
  logic        weight_write;
  logic [7:0]  weight_index;
  logic [9:0]  weight_data;
  logic [7:0]  weight_read_index;
  logic [9:0]  weight_read_data;
  logic        frame_start;
  logic        status_frame_active;
  logic        status_busy;
  logic [15:0] active_height;

  logic        event_well_out;
  logic        event_input_stall;
  logic        event_output_stall;
  logic        event_pixel_error;
  logic        event_record_marker_error;
  logic        event_record_phase_error;

  ahb_slave u_ahb_slave (
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwdata             (hwdata),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_error       (bridge_error),
    .bridge_read_data   (bridge_read_data)
  );

  register_bridge #(
    .PHASES (PHASES)
  ) u_register_bridge (
    .core_clk                  (core_clk),
    .core_reset                (core_reset),
    .core_port_block           (core_port_block),
    .bridge_request            (bridge_request),
    .bridge_write              (bridge_write),
    .bridge_address            (bridge_address),
    .bridge_write_data         (bridge_write_data),
    .bridge_acknowledge        (bridge_acknowledge),
    .bridge_error              (bridge_error),
    .bridge_read_data          (bridge_read_data),
    .enable                    (enable),
    .commit_pending            (commit_pending),
    .frame_height_staged       (frame_height_staged),
    .weight_write              (weight_write),
    .weight_index              (weight_index),
    .weight_data               (weight_data),
    .weight_read_index         (weight_read_index),
    .weight_read_data          (weight_read_data),
    .frame_start               (frame_start),
    .status_frame_active       (status_frame_active),
    .status_busy               (status_busy),
    .active_height             (active_height),
    .event_well_out            (event_well_out),
    .event_frame               (frame_start),
    .event_input_stall         (event_input_stall),
    .event_output_stall        (event_output_stall),
    .event_pixel_error         (event_pixel_error),
    .event_record_marker_error (event_record_marker_error),
    .event_record_phase_error  (event_record_phase_error)
  );

  // Timeline
  logic              advance;
  logic              pixel_row;
  logic              line_row;
  logic              next_line_row;
  logic              line_odd;
  logic              first_beat;
  logic              row_end;
  logic              last_record;
  logic [4:0]        line_count;
  logic [8:0]        step;
  descriptor_t [7:0] descriptors;

  logic              pixel_available_next;
  logic              pixel_first_next;
  logic              record_ready_next;
  logic              output_room;

  line_scheduler u_line_scheduler (
    .clk                  (core_clk),
    .reset                (core_reset),
    .pixel_available_next (pixel_available_next),
    .pixel_first_next     (pixel_first_next),
    .record_ready_next    (record_ready_next),
    .output_room          (output_room),
    .enable               (enable),
    .commit_pending       (commit_pending),
    .frame_height_staged  (frame_height_staged),
    .frame_start          (frame_start),
    .status_frame_active  (status_frame_active),
    .status_busy          (status_busy),
    .active_height        (active_height),
    .advance              (advance),
    .pixel_row            (pixel_row),
    .line_row             (line_row),
    .next_line_row        (next_line_row),
    .line_odd             (line_odd),
    .first_beat           (first_beat),
    .row_end              (row_end),
    .last_record          (last_record),
    .line_count           (line_count),
    .step                 (step),
    .descriptors          (descriptors)
  );

  // Input streams
  logic [47:0] beat_data;
  logic [53:0] record_fields;
  logic [3:0]  record_phase;

  pixel_input u_pixel_input (
    .clk               (core_clk),
    .reset             (core_reset),
    .port_block        (core_port_block),
    .pixel_tvalid      (pixel_tvalid),
    .pixel_tready      (pixel_tready),
    .pixel_tdata       (pixel_tdata),
    .pixel_tuser       (pixel_tuser),
    .pixel_tlast       (pixel_tlast),
    .enable            (enable),
    .pixel_row         (pixel_row),
    .consume           (advance && pixel_row),
    .first_beat        (first_beat),
    .row_end           (row_end),
    .beat_data         (beat_data),
    .available_next    (pixel_available_next),
    .first_next        (pixel_first_next),
    .event_pixel_error (event_pixel_error),
    .event_input_stall (event_input_stall)
  );

  record_input #(
    .PHASES (PHASES)
  ) u_record_input (
    .clk                       (core_clk),
    .reset                     (core_reset),
    .port_block                (core_port_block),
    .record_tvalid             (record_tvalid),
    .record_tready             (record_tready),
    .record_tdata              (record_tdata),
    .record_tuser              (record_tuser),
    .record_tlast              (record_tlast),
    .enable                    (enable),
    .pixel_row                 (pixel_row),
    .consume                   (advance && line_row),
    .last_record               (last_record),
    .row_end                   (row_end),
    .record_fields             (record_fields),
    .record_phase              (record_phase),
    .ready_next                (record_ready_next),
    .event_record_marker_error (event_record_marker_error),
    .event_record_phase_error  (event_record_phase_error)
  );

  // Sampler
  logic [8:0][11:0] window;
  logic             window_valid;
  logic [4:0]       window_line;
  logic [8:0]       window_well;
  logic [3:0]       phase;
  logic [8:0][9:0]  weights;
  logic             y_write;
  logic [4:0]       y_write_line;
  logic [5:0]       y_write_word;
  logic [127:0]     y_word;

  pixel_line_buffer u_pixel_line_buffer (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_enable   (scan_en),
    .advance       (advance),
    .beat_data     (beat_data),
    .pixel_row     (pixel_row),
    .line_row      (line_row),
    .next_line_row (next_line_row),
    .line_odd      (line_odd),
    .line_count    (line_count),
    .step          (step),
    .window        (window),
    .window_valid  (window_valid),
    .window_line   (window_line),
    .window_well   (window_well)
  );

  weight_table #(
    .PHASES (PHASES)
  ) u_weight_table (
    .clk               (core_clk),
    .scan_enable       (scan_en),
    .weight_write      (weight_write),
    .weight_index      (weight_index),
    .weight_data       (weight_data),
    .load              (frame_start && commit_pending),
    .weight_read_index (weight_read_index),
    .weight_read_data  (weight_read_data),
    .phase             (phase),
    .weights           (weights)
  );

  sampler u_sampler (
    .clk          (core_clk),
    .reset        (core_reset),
    .scan_enable  (scan_en),
    .advance      (advance),
    .record_phase (record_phase),
    .phase        (phase),
    .weights      (weights),
    .window       (window),
    .window_valid (window_valid),
    .window_line  (window_line),
    .window_well  (window_well),
    .y_write      (y_write),
    .y_write_line (y_write_line),
    .y_write_word (y_write_word),
    .y_word       (y_word)
  );

  // Line buffers
  logic [1:0]         record_read;
  logic [1:0][4:0]    record_read_line;
  logic [1:0][6:0]    record_read_word;
  logic [2:0][215:0]  record_column;

  logic [9:0]         estimate_read;
  logic [9:0][4:0]    estimate_read_line;
  logic [9:0]         estimate_read_half;
  logic [9:0][5:0]    estimate_read_word;
  logic [2:0][127:0]  estimate_column;

  logic               pass_write;
  logic [4:0]         pass_write_line;
  logic [5:0]         pass_write_word;
  logic [127:0]       pass_word;

  record_buffer u_record_buffer (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_enable   (scan_en),
    .advance       (advance),
    .line_row      (line_row),
    .line_count    (line_count),
    .step          (step),
    .record_fields (record_fields),
    .read          (record_read),
    .read_line     (record_read_line),
    .read_word     (record_read_word),
    .column        (record_column)
  );

  estimate_buffer u_estimate_buffer (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_enable     (scan_en),
    .advance         (advance),
    .y_write         (y_write),
    .y_write_line    (y_write_line),
    .y_write_word    (y_write_word),
    .y_word          (y_word),
    .pass_write      (pass_write),
    .pass_write_line (pass_write_line),
    .pass_write_word (pass_write_word),
    .pass_word       (pass_word),
    .read            (estimate_read),
    .read_line       (estimate_read_line),
    .read_half       (estimate_read_half),
    .read_word       (estimate_read_word),
    .column          (estimate_column)
  );

  // Jacobi passes
  logic        result_valid;
  logic        result_first;
  logic        result_last;
  logic [15:0] result_x;
  logic [15:0] result_y;

  jacobi_pass #(
    .WRITE_BACK    (1'b1),
    .NEIGHBOR_HALF (1'b0),
    .LEAD_M2       (PASS1_LEAD_M2),
    .LEAD_M1       (PASS1_LEAD_M1),
    .LEAD_0        (PASS1_LEAD_0),
    .LEAD_P1       (PASS1_LEAD_P1),
    .LEAD_P2       (PASS1_LEAD_P2),
    .RECORD_LEAD   (PASS1_RECORD_LEAD),
    .START_LINE    (PASS1_START_LINE),
    .START_WELL    (PASS1_START_WELL)
  ) u_pass1 (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_enable      (scan_en),
    .advance          (advance),
    .descriptors      (descriptors),
    .estimate_column  (estimate_column),
    .record_column    (record_column),
    .read             (estimate_read[4:0]),
    .read_line        (estimate_read_line[4:0]),
    .read_half        (estimate_read_half[4:0]),
    .read_word        (estimate_read_word[4:0]),
    .record_read      (record_read[0]),
    .record_read_line (record_read_line[0]),
    .record_read_word (record_read_word[0]),
    .write            (pass_write),
    .write_line       (pass_write_line),
    .write_word       (pass_write_word),
    .write_data       (pass_word),
    .result_valid     (),
    .result_first     (),
    .result_last      (),
    .result_x         (),
    .result_y         ()
  );

  jacobi_pass #(
    .WRITE_BACK    (1'b0),
    .NEIGHBOR_HALF (1'b1),
    .LEAD_M2       (PASS2_LEAD_M2),
    .LEAD_M1       (PASS2_LEAD_M1),
    .LEAD_0        (PASS2_LEAD_0),
    .LEAD_P1       (PASS2_LEAD_P1),
    .LEAD_P2       (PASS2_LEAD_P2),
    .RECORD_LEAD   (PASS2_RECORD_LEAD),
    .START_LINE    (PASS2_START_LINE),
    .START_WELL    (PASS2_START_WELL)
  ) u_pass2 (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_enable      (scan_en),
    .advance          (advance),
    .descriptors      (descriptors),
    .estimate_column  (estimate_column),
    .record_column    (record_column),
    .read             (estimate_read[9:5]),
    .read_line        (estimate_read_line[9:5]),
    .read_half        (estimate_read_half[9:5]),
    .read_word        (estimate_read_word[9:5]),
    .record_read      (record_read[1]),
    .record_read_line (record_read_line[1]),
    .record_read_word (record_read_word[1]),
    .write            (),
    .write_line       (),
    .write_word       (),
    .write_data       (),
    .result_valid     (result_valid),
    .result_first     (result_first),
    .result_last      (result_last),
    .result_x         (result_x),
    .result_y         (result_y)
  );

  // Output stream
  output_stream u_output_stream (
    .clk                (core_clk),
    .reset              (core_reset),
    .port_block         (core_port_block),
    .advance            (advance),
    .result_valid       (result_valid),
    .result_first       (result_first),
    .result_last        (result_last),
    .result_x           (result_x),
    .result_y           (result_y),
    .room               (output_room),
    .intensity_tvalid   (intensity_tvalid),
    .intensity_tready   (intensity_tready),
    .intensity_tdata    (intensity_tdata),
    .intensity_tuser    (intensity_tuser),
    .intensity_tlast    (intensity_tlast),
    .event_well_out     (event_well_out),
    .event_output_stall (event_output_stall)
  );

endmodule
