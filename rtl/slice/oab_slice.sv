// ============================================================================
// oab_slice.sv
// Hardened aggregation slice with 256 destination buffers
// ============================================================================

module oab_slice #(
  parameter int DESC_BANKS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in0_valid,
  input  logic         in0_seal,
  input  logic [4:0]   in0_source,
  input  logic [7:0]   in0_buffer,
  input  logic [127:0] in0_record,
  input  logic         in1_valid,
  input  logic         in1_seal,
  input  logic [4:0]   in1_source,
  input  logic [7:0]   in1_buffer,
  input  logic [127:0] in1_record,
  output logic         in_credit,

  input  logic         flush,
  input  logic [10:0]  age_limit,

  output logic         out_request,
  input  logic         out_grant,
  output logic         out_valid,
  output logic         out_last,
  output logic [63:0]  out_header,
  output logic [511:0] out_data,

  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int ROW_BITS = 8 - $clog2(DESC_BANKS);

  // Queue to append
  logic                                queue_small;
  logic                                queue_three;
  logic                                queue_parity;
  logic [13:0]                         queue_third;
  logic [13:0]                         queue_fourth;
  logic [1:0]                          incoming_count;
  logic [13:0]                         incoming_first;
  logic [13:0]                         incoming_second;
  logic                                incoming_lane0_valid;
  logic [13:0]                         incoming_lane0;
  logic [127:0]                        even_record;
  logic [127:0]                        odd_record;
  logic [1:0]                          consume;

  // Append to sweep
  logic [DESC_BANKS-1:0]               desc_write_enable;
  logic [DESC_BANKS-1:0][ROW_BITS-1:0] desc_write_row;
  logic [DESC_BANKS-1:0][ROW_BITS-1:0] desc_write_row_next;
  logic [1:0][7:0]                     update_buffer_next;
  logic [DESC_BANKS-1:0][7:0]          desc_write_slots;
  logic [DESC_BANKS-1:0]               desc_write_age;
  logic [DESC_BANKS-1:0][4:0]          desc_write_even_source;
  logic [DESC_BANKS-1:0][4:0]          desc_write_odd_source;
  logic [ROW_BITS-1:0]                 fill_query_row;
  logic [DESC_BANKS-1:0][2:0]          fill_query_value;
  logic [1:0]                          written_valid;
  logic [1:0][7:0]                     written_buffer;
  logic [1:0][2:0]                     written_fill;
  logic [1:0]                          token_valid;
  logic [1:0][4:0]                     token_source;
  logic                                commit_request;
  logic [7:0]                          commit_buffer;
  logic [3:0]                          commit_count;
  logic [39:0]                         commit_sources;
  logic                                commit_accept;

  // Append to seal
  logic                                seal_room;
  logic [3:0][7:0]                     position_buffer;
  logic [1:0][7:0]                     hold_query_slot;
  logic [1:0]                          hold_blocked;
  logic                                seal_possible;
  logic                                seal_valid;
  logic [7:0]                          seal_buffer;
  logic [3:0]                          seal_count;
  logic [39:0]                         seal_sources;
  logic                                seal_sources_valid;
  logic [7:0]                          macro_busy;
  logic [7:0]                          gather_priority;
  logic [7:0]                          gather_read;
  logic [7:0][7:0]                     gather_address;
  logic [7:0][127:0]                   record_read_data;

  // Seal to sweep
  logic                                fetch_request;
  logic [7:0]                          fetch_buffer;
  logic [1:0]                          fetch_entry;
  logic                                fetch_accept;
  logic                                fetch_done;
  logic [1:0]                          fetch_done_entry;
  logic [39:0]                         fetch_sources;

  // BIST
  logic                                bist_select;
  logic                                bist_ram_enable;
  logic                                bist_ram_write;
  logic [7:0]                          bist_ram_address;
  logic                                bist_value;
  logic                                bist_ram_capture;
  logic                                bist_regfile_read_enable;
  logic                                bist_regfile_write_enable;
  logic [ROW_BITS-1:0]                 bist_regfile_address;
  logic                                bist_regfile_capture;
  logic [7:0][127:0]                   bist_ram_data;
  logic [DESC_BANKS-1:0][63:0]         bist_desc_data;

  // Unit reset
  logic                                unit_rst_n;

  // Chains are stitched after placement
  assign scan_out = 4'd0;

  // The reset pin keeps only the boundary budget, so it is registered once
  // before it reaches the units. The lane input registers still take the
  // pin, so an item sent in the first cycle after release is kept.
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  oab_slice_queue u_queue (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .lane_rst_n      (rst_n),
    .scan_en         (scan_en),
    .in0_valid       (in0_valid),
    .in0_seal        (in0_seal),
    .in0_source      (in0_source),
    .in0_buffer      (in0_buffer),
    .in0_record      (in0_record),
    .in1_valid       (in1_valid),
    .in1_seal        (in1_seal),
    .in1_source      (in1_source),
    .in1_buffer      (in1_buffer),
    .in1_record      (in1_record),
    .in_credit       (in_credit),
    .count_small     (queue_small),
    .count_three     (queue_three),
    .head_parity     (queue_parity),
    .third_item      (queue_third),
    .fourth_item     (queue_fourth),
    .incoming_count  (incoming_count),
    .incoming_first  (incoming_first),
    .incoming_second (incoming_second),
    .incoming_lane0_valid (incoming_lane0_valid),
    .incoming_lane0  (incoming_lane0),
    .even_record     (even_record),
    .odd_record      (odd_record),
    .consume         (consume)
  );

  oab_slice_append #(
    .DESC_BANKS (DESC_BANKS)
  ) u_append (
    .clk                    (clk),
    .rst_n                  (unit_rst_n),
    .scan_en                (scan_en),
    .bist_busy              (bist_select),
    .queue_small            (queue_small),
    .queue_three            (queue_three),
    .queue_parity           (queue_parity),
    .queue_third            (queue_third),
    .queue_fourth           (queue_fourth),
    .incoming_count         (incoming_count),
    .incoming_first         (incoming_first),
    .incoming_second        (incoming_second),
    .incoming_lane0_valid   (incoming_lane0_valid),
    .incoming_lane0         (incoming_lane0),
    .even_record            (even_record),
    .odd_record             (odd_record),
    .consume                (consume),
    .bist_select            (bist_select),
    .bist_ram_enable        (bist_ram_enable),
    .bist_ram_write         (bist_ram_write),
    .bist_ram_address       (bist_ram_address),
    .bist_value             (bist_value),
    .record_read_data       (record_read_data),
    .desc_write_enable      (desc_write_enable),
    .desc_write_row         (desc_write_row),
    .desc_write_row_next (desc_write_row_next),
    .desc_write_slots       (desc_write_slots),
    .desc_write_age         (desc_write_age),
    .desc_write_even_source (desc_write_even_source),
    .desc_write_odd_source  (desc_write_odd_source),
    .fill_query_row         (fill_query_row),
    .fill_query_value       (fill_query_value),
    .update_buffer_next           (update_buffer_next),
    .written_valid           (written_valid),
    .written_buffer          (written_buffer),
    .written_fill            (written_fill),
    .token_valid            (token_valid),
    .token_source           (token_source),
    .commit_request         (commit_request),
    .commit_buffer          (commit_buffer),
    .commit_count           (commit_count),
    .commit_sources         (commit_sources),
    .commit_accept          (commit_accept),
    .seal_room              (seal_room),
    .position_buffer        (position_buffer),
    .hold_query_slot        (hold_query_slot),
    .hold_blocked           (hold_blocked),
    .seal_possible          (seal_possible),
    .seal_valid             (seal_valid),
    .seal_buffer            (seal_buffer),
    .seal_count             (seal_count),
    .seal_sources           (seal_sources),
    .seal_sources_valid     (seal_sources_valid),
    .macro_busy             (macro_busy),
    .gather_priority        (gather_priority),
    .gather_read            (gather_read),
    .gather_address         (gather_address)
  );

  oab_slice_sweep #(
    .DESC_BANKS (DESC_BANKS)
  ) u_sweep (
    .clk                    (clk),
    .rst_n                  (unit_rst_n),
    .scan_en                (scan_en),
    .flush                  (flush),
    .age_limit              (age_limit),
    .bist_select            (bist_select),
    .bist_read_enable       (bist_regfile_read_enable),
    .bist_read_address      (bist_regfile_address),
    .bist_write_enable      (bist_regfile_write_enable),
    .bist_write_address     (bist_regfile_address),
    .bist_value             (bist_value),
    .bist_capture           (bist_regfile_capture),
    .bist_desc_data         (bist_desc_data),
    .desc_write_enable      (desc_write_enable),
    .desc_write_row         (desc_write_row),
    .desc_write_row_next (desc_write_row_next),
    .desc_write_slots       (desc_write_slots),
    .desc_write_age         (desc_write_age),
    .desc_write_even_source (desc_write_even_source),
    .desc_write_odd_source  (desc_write_odd_source),
    .fill_query_row         (fill_query_row),
    .fill_query_value       (fill_query_value),
    .update_buffer_next           (update_buffer_next),
    .written_valid           (written_valid),
    .written_buffer          (written_buffer),
    .written_fill            (written_fill),
    .token_valid            (token_valid),
    .token_source           (token_source),
    .commit_request         (commit_request),
    .commit_buffer          (commit_buffer),
    .commit_count           (commit_count),
    .commit_sources         (commit_sources),
    .commit_accept          (commit_accept),
    .fetch_request          (fetch_request),
    .fetch_buffer           (fetch_buffer),
    .fetch_entry            (fetch_entry),
    .fetch_accept           (fetch_accept),
    .fetch_done             (fetch_done),
    .fetch_done_entry       (fetch_done_entry),
    .fetch_sources          (fetch_sources)
  );

  oab_slice_seal u_seal (
    .clk                (clk),
    .rst_n              (unit_rst_n),
    .scan_en            (scan_en),
    .bist_busy          (bist_select),
    .seal_possible      (seal_possible),
    .seal_valid         (seal_valid),
    .seal_buffer        (seal_buffer),
    .seal_count         (seal_count),
    .seal_sources       (seal_sources),
    .seal_sources_valid (seal_sources_valid),
    .seal_room          (seal_room),
    .position_buffer    (position_buffer),
    .consume            (consume),
    .hold_query_slot    (hold_query_slot),
    .hold_blocked       (hold_blocked),
    .macro_busy         (macro_busy),
    .gather_priority    (gather_priority),
    .gather_read        (gather_read),
    .gather_address     (gather_address),
    .record_read_data   (record_read_data),
    .bist_capture       (bist_ram_capture),
    .bist_ram_data      (bist_ram_data),
    .fetch_request      (fetch_request),
    .fetch_buffer       (fetch_buffer),
    .fetch_entry        (fetch_entry),
    .fetch_accept       (fetch_accept),
    .fetch_done         (fetch_done),
    .fetch_done_entry   (fetch_done_entry),
    .fetch_sources      (fetch_sources),
    .out_grant          (out_grant),
    .out_request        (out_request),
    .out_valid          (out_valid),
    .out_last           (out_last),
    .out_header         (out_header),
    .out_data           (out_data)
  );

  oab_slice_bist #(
    .DESC_BANKS (DESC_BANKS)
  ) u_bist (
    .clk                  (clk),
    .rst_n                (unit_rst_n),
    .bist_start           (bist_start),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .bist_select          (bist_select),
    .ram_enable           (bist_ram_enable),
    .ram_write            (bist_ram_write),
    .ram_address          (bist_ram_address),
    .bist_value           (bist_value),
    .ram_capture          (bist_ram_capture),
    .regfile_read_enable  (bist_regfile_read_enable),
    .regfile_write_enable (bist_regfile_write_enable),
    .regfile_address      (bist_regfile_address),
    .regfile_capture      (bist_regfile_capture),
    .ram_data             (bist_ram_data),
    .regfile_data         (bist_desc_data)
  );

endmodule
