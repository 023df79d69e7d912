// ============================================================================
// oab_egress.sv
// Slice clamps, batch arbiter, sequence lookup and egress FIFO
// ============================================================================

module oab_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         clamp,

  input  logic         slice0_out_valid,
  input  logic         slice0_out_last,
  input  logic [63:0]  slice0_out_header,
  input  logic [511:0] slice0_out_data,
  input  logic         slice0_out_request,
  output logic         slice0_out_grant,

  input  logic         slice1_out_valid,
  input  logic         slice1_out_last,
  input  logic [63:0]  slice1_out_header,
  input  logic [511:0] slice1_out_data,
  input  logic         slice1_out_request,
  output logic         slice1_out_grant,

  input  logic         slice2_out_valid,
  input  logic         slice2_out_last,
  input  logic [63:0]  slice2_out_header,
  input  logic [511:0] slice2_out_data,
  input  logic         slice2_out_request,
  output logic         slice2_out_grant,

  input  logic         slice3_out_valid,
  input  logic         slice3_out_last,
  input  logic [63:0]  slice3_out_header,
  input  logic [511:0] slice3_out_data,
  input  logic         slice3_out_request,
  output logic         slice3_out_grant,

  input  logic         bypass_valid,
  output logic         bypass_ready,
  input  logic [4:0]   bypass_source,
  input  logic [9:0]   bypass_destination,
  input  logic [127:0] bypass_record,

  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [511:0] egr_data,
  output logic [63:0]  egr_header,
  output logic         egr_last,

  output logic         commit_valid,
  output logic [3:0]   commit_count,
  output logic [39:0]  commit_sources,
  output logic [15:0]  commit_tag,

  input  logic         accept_stall,
  input  logic         discard_partial,
  output logic         in_flight,
  output logic         init_busy,

  input  logic         bist_busy,
  input  logic         bist_select,
  input  logic         bist_long_enable,
  input  logic         bist_short_enable,
  input  logic         bist_write,
  input  logic         bist_header_read,
  input  logic         bist_header_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_value,
  output logic [8:0]   bist_ones,
  output logic [8:0]   bist_zeros
);

  // --------------------------------------------------------------------------
  // Slice output clamps
  // --------------------------------------------------------------------------

  // Header bits [9:0] are spare in the internal header and are not used
  localparam int SLICE_BITS = 1 + 1 + 1 + 54 + 512;

  logic [3:0][SLICE_BITS-1:0] slice_raw;
  logic [3:0][SLICE_BITS-1:0] slice_clamped;
  logic [3:0]                 request;
  logic [3:0]                 slice_valid;
  logic [3:0]                 slice_last;
  logic [3:0][53:0]           clamped_header;
  logic [3:0][53:0]           slice_header;
  logic [3:0][511:0]          slice_data;

  assign slice_raw[0] = {slice0_out_request, slice0_out_valid, slice0_out_last, slice0_out_header[63:10], slice0_out_data};
  assign slice_raw[1] = {slice1_out_request, slice1_out_valid, slice1_out_last, slice1_out_header[63:10], slice1_out_data};
  assign slice_raw[2] = {slice2_out_request, slice2_out_valid, slice2_out_last, slice2_out_header[63:10], slice2_out_data};
  assign slice_raw[3] = {slice3_out_request, slice3_out_valid, slice3_out_last, slice3_out_header[63:10], slice3_out_data};

  for (genvar k = 0; k < 4; k++) begin : g_clamp
    oab_clamp #(
      .WIDTH (SLICE_BITS)
    ) u_clamp (
      .clamp    (clamp),
      .data_in  (slice_raw[k]),
      .data_out (slice_clamped[k])
    );

    assign {request[k], slice_valid[k], slice_last[k], clamped_header[k], slice_data[k]} = slice_clamped[k];

    // A slice forms destination bits [1:0] as slice 0 would, because every
    // copy is the same hardened block, so the steering hash is completed
    // with the slice's own index. This comes after the clamp, so no cell in
    // the always-on domain sees a slice output before its clamp.
    assign slice_header[k] = {clamped_header[k][53:46],
                              clamped_header[k][45:44] ^ k[1:0],
                              clamped_header[k][43:0]};
  end

  // --------------------------------------------------------------------------
  // First stage at each pin pair
  // --------------------------------------------------------------------------

  logic [3:0]   grant;
  logic [3:0]   owner;
  logic         west_valid;
  logic         west_last;
  logic [53:0]  west_header;
  logic [511:0] west_data;
  logic         east_valid;
  logic         east_last;
  logic [53:0]  east_header;
  logic [511:0] east_data;

  assign slice0_out_grant = grant[0];
  assign slice1_out_grant = grant[1];
  assign slice2_out_grant = grant[2];
  assign slice3_out_grant = grant[3];

  oab_egress_landing u_west (
    .clk            (clk),
    .select_first   (owner[0]),
    .select_second  (owner[2]),
    .first_valid    (slice_valid[0]),
    .first_last     (slice_last[0]),
    .first_header   (slice_header[0]),
    .first_data     (slice_data[0]),
    .second_valid   (slice_valid[2]),
    .second_last    (slice_last[2]),
    .second_header  (slice_header[2]),
    .second_data    (slice_data[2]),
    .landing_valid  (west_valid),
    .landing_last   (west_last),
    .landing_header (west_header),
    .landing_data   (west_data)
  );

  oab_egress_landing u_east (
    .clk            (clk),
    .select_first   (owner[1]),
    .select_second  (owner[3]),
    .first_valid    (slice_valid[1]),
    .first_last     (slice_last[1]),
    .first_header   (slice_header[1]),
    .first_data     (slice_data[1]),
    .second_valid   (slice_valid[3]),
    .second_last    (slice_last[3]),
    .second_header  (slice_header[3]),
    .second_data    (slice_data[3]),
    .landing_valid  (east_valid),
    .landing_last   (east_last),
    .landing_header (east_header),
    .landing_data   (east_data)
  );

  // --------------------------------------------------------------------------
  // Grants, second stage and room
  // --------------------------------------------------------------------------

  logic             west_slot;
  logic             east_slot;
  logic             take_west;
  logic             take_east;
  logic [127:0]     queued_record;
  logic             take_bypass;
  logic             bypass_waiting;
  logic             kill;
  logic             lookup_valid;
  logic [1:0]       lookup_macro;
  logic [7:0]       lookup_row;
  logic [9:0]       lookup_destination;
  logic [3:0]       lookup_count;
  logic [39:0]      lookup_sources;
  logic             lookup_bypass;
  logic [2:0]       stage_valid;
  logic [2:0][1:0]  stage_macro;
  logic [2:0][7:0]  stage_row;
  logic             release_slot;
  logic             release_row;

  oab_egress_arbiter u_arbiter (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .bist_busy          (bist_busy),
    .init_busy          (init_busy),
    .request            (request),
    .grant              (grant),
    .owner              (owner),
    .west_valid         (west_valid),
    .west_last          (west_last),
    .west_header        (west_header),
    .east_valid         (east_valid),
    .east_last          (east_last),
    .east_header        (east_header),
    .bypass_valid       (bypass_valid),
    .bypass_ready       (bypass_ready),
    .bypass_source      (bypass_source),
    .bypass_destination (bypass_destination),
    .bypass_record      (bypass_record),
    .queued_record      (queued_record),
    .west_slot          (west_slot),
    .east_slot          (east_slot),
    .take_west          (take_west),
    .take_east          (take_east),
    .take_bypass        (take_bypass),
    .bypass_waiting     (bypass_waiting),
    .kill               (kill),
    .lookup_valid       (lookup_valid),
    .lookup_macro       (lookup_macro),
    .lookup_row         (lookup_row),
    .lookup_destination (lookup_destination),
    .lookup_count       (lookup_count),
    .lookup_sources     (lookup_sources),
    .lookup_bypass      (lookup_bypass),
    .stage_valid        (stage_valid),
    .stage_macro        (stage_macro),
    .stage_row          (stage_row),
    .release_slot       (release_slot),
    .release_row        (release_row),
    .release_pending    (commit_valid),
    .in_flight          (in_flight)
  );

  // Partial batches are found by the second beat missing from its slot, so
  // the drop pulse from the power sequencer needs no action of its own
  logic unused_inputs;

  assign unused_inputs = ^{discard_partial, slice0_out_header[9:0], slice1_out_header[9:0],
                           slice2_out_header[9:0], slice3_out_header[9:0]};

  // --------------------------------------------------------------------------
  // Batch sequence
  // --------------------------------------------------------------------------

  logic             sequence_valid;
  logic [31:0]      sequence_value;
  logic [3:0][63:0] sequence_captured;

  oab_egress_sequence u_sequence (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bist_busy      (bist_busy),
    .lookup_valid   (lookup_valid),
    .lookup_macro   (lookup_macro),
    .lookup_row     (lookup_row),
    .kill           (kill),
    .stage_valid    (stage_valid),
    .stage_macro    (stage_macro),
    .stage_row      (stage_row),
    .sequence_valid (sequence_valid),
    .sequence_value (sequence_value),
    .init_busy      (init_busy),
    .bist_select    (bist_select),
    .bist_enable    (bist_long_enable),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_value     (bist_value),
    .captured       (sequence_captured)
  );

  // --------------------------------------------------------------------------
  // Tags, headers and commit report
  // --------------------------------------------------------------------------

  logic        header_write_enable;
  logic [5:0]  header_write_address;
  logic [63:0] header_write_data;
  logic [6:0]  committed;
  logic [63:0] two_beats;

  oab_egress_commit u_commit (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .push                 (lookup_valid),
    .push_destination     (lookup_destination),
    .push_count           (lookup_count),
    .push_sources         (lookup_sources),
    .push_bypass          (lookup_bypass),
    .kill                 (kill),
    .sequence_valid       (sequence_valid),
    .sequence_value       (sequence_value),
    .accept_stall         (accept_stall),
    .header_write_enable  (header_write_enable),
    .header_write_address (header_write_address),
    .header_write_data    (header_write_data),
    .commit_valid         (commit_valid),
    .commit_count         (commit_count),
    .commit_sources       (commit_sources),
    .commit_tag           (commit_tag),
    .committed            (committed),
    .two_beats            (two_beats)
  );

  // --------------------------------------------------------------------------
  // Egress FIFO and output registers
  // --------------------------------------------------------------------------

  logic         read_valid;
  logic         read_last;
  logic         capture;
  logic         discard;
  logic [1:0]   occupied;
  logic [511:0] bank_a_data;
  logic [511:0] bank_b_data;
  logic [63:0]  header_data;
  logic [511:0] entry0_data;
  logic [511:0] entry1_data;
  logic [63:0]  entry0_header;
  logic         bist_short_read;

  oab_egress_fifo u_fifo (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .bist_busy            (bist_busy),
    .west_slot            (west_slot),
    .east_slot            (east_slot),
    .take_west            (take_west),
    .take_east            (take_east),
    .take_bypass          (take_bypass),
    .bypass_waiting       (bypass_waiting),
    .kill                 (kill),
    .west_data            (west_data),
    .east_data            (east_data),
    .bypass_record        (queued_record),
    .header_write_enable  (header_write_enable),
    .header_write_address (header_write_address),
    .header_write_data    (header_write_data),
    .committed            (committed),
    .two_beats            (two_beats),
    .read_valid           (read_valid),
    .read_last            (read_last),
    .capture              (capture),
    .discard              (discard),
    .occupied             (occupied),
    .bank_a_data          (bank_a_data),
    .bank_b_data          (bank_b_data),
    .header_data          (header_data),
    .release_slot         (release_slot),
    .release_row          (release_row),
    .bist_select          (bist_select),
    .bist_short_enable    (bist_short_enable),
    .bist_write           (bist_write),
    .bist_header_read     (bist_header_read),
    .bist_header_write    (bist_header_write),
    .bist_address         (bist_address[5:0]),
    .bist_value           (bist_value)
  );

  // BIST reads of the FIFO macros are captured in the output entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_short_read <= 1'b0;
    end else begin
      bist_short_read <= bist_select & bist_short_enable & ~bist_write;
    end
  end

  oab_egress_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bist_busy     (bist_busy),
    .bist_capture  (bist_short_read),
    .read_valid    (read_valid),
    .read_last     (read_last),
    .bank_a_data   (bank_a_data),
    .bank_b_data   (bank_b_data),
    .header_data   (header_data),
    .capture       (capture),
    .discard       (discard),
    .occupied      (occupied),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_data      (egr_data),
    .egr_header    (egr_header),
    .egr_last      (egr_last),
    .entry0_data   (entry0_data),
    .entry1_data   (entry1_data),
    .entry0_header (entry0_header)
  );

  // --------------------------------------------------------------------------
  // BIST read data reduction
  // --------------------------------------------------------------------------

  // Macro order as in BIST_RESULT: sequence 0 to 3, FIFO data 0 to 3, header
  for (genvar k = 0; k < 4; k++) begin : g_sequence_reduce
    assign bist_ones[k]  = &sequence_captured[k];
    assign bist_zeros[k] = ~|sequence_captured[k];
  end

  assign bist_ones[4]  = &entry0_data[255:0];
  assign bist_zeros[4] = ~|entry0_data[255:0];
  assign bist_ones[5]  = &entry0_data[511:256];
  assign bist_zeros[5] = ~|entry0_data[511:256];
  assign bist_ones[6]  = &entry1_data[255:0];
  assign bist_zeros[6] = ~|entry1_data[255:0];
  assign bist_ones[7]  = &entry1_data[511:256];
  assign bist_zeros[7] = ~|entry1_data[511:256];
  assign bist_ones[8]  = &entry0_header;
  assign bist_zeros[8] = ~|entry0_header;

endmodule
