// ============================================================================
// oab_slice_append.sv
// Append pipeline, fill counts and record macros
// ============================================================================

module oab_slice_append #(
  parameter int DESC_BANKS     = 4,
  parameter int RECENT_ENTRIES = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                bist_busy,

  input  logic                                queue_small,
  input  logic                                queue_three,
  input  logic                                queue_parity,
  input  logic [13:0]                         queue_third,
  input  logic [13:0]                         queue_fourth,
  input  logic [1:0]                          incoming_count,
  input  logic [13:0]                         incoming_first,
  input  logic [13:0]                         incoming_second,
  input  logic                                incoming_lane0_valid,
  input  logic [13:0]                         incoming_lane0,
  input  logic [127:0]                        even_record,
  input  logic [127:0]                        odd_record,
  output logic [1:0]                          consume,

  input  logic                                bist_select,
  input  logic                                bist_ram_enable,
  input  logic                                bist_ram_write,
  input  logic [7:0]                          bist_ram_address,
  input  logic                                bist_value,
  output logic [7:0][127:0]                   record_read_data,

  output logic [DESC_BANKS-1:0]               desc_write_enable,
  output logic [DESC_BANKS-1:0][7-$clog2(DESC_BANKS):0] desc_write_row,
  output logic [DESC_BANKS-1:0][7-$clog2(DESC_BANKS):0] desc_write_row_next,
  output logic [DESC_BANKS-1:0][7:0]          desc_write_slots,
  output logic [DESC_BANKS-1:0]               desc_write_age,
  output logic [DESC_BANKS-1:0][4:0]          desc_write_even_source,
  output logic [DESC_BANKS-1:0][4:0]          desc_write_odd_source,

  input  logic [7-$clog2(DESC_BANKS):0]       fill_query_row,
  output logic [DESC_BANKS-1:0][2:0]          fill_query_value,

  output logic [1:0][7:0]                     update_buffer_next,
  output logic [1:0]                          written_valid,
  output logic [1:0][7:0]                     written_buffer,
  output logic [1:0][2:0]                     written_fill,

  output logic [1:0]                          token_valid,
  output logic [1:0][4:0]                     token_source,

  input  logic                                commit_request,
  input  logic [7:0]                          commit_buffer,
  input  logic [3:0]                          commit_count,
  input  logic [39:0]                         commit_sources,
  output logic                                commit_accept,

  input  logic                                seal_room,
  output logic [3:0][7:0]                     position_buffer,
  output logic [1:0][7:0]                     hold_query_slot,
  input  logic [1:0]                          hold_blocked,
  output logic                                seal_possible,
  output logic                                seal_valid,
  output logic [7:0]                          seal_buffer,
  output logic [3:0]                          seal_count,
  output logic [39:0]                         seal_sources,
  output logic                                seal_sources_valid,

  output logic [7:0]                          macro_busy,
  input  logic [7:0]                          gather_priority,
  input  logic [7:0]                          gather_read,
  input  logic [7:0][7:0]                     gather_address
);

  localparam int BANK_BITS  = $clog2(DESC_BANKS);
  localparam int ENTRY_BITS = $clog2(RECENT_ENTRIES);

  typedef struct packed {
    logic       valid;
    logic       seal;
    logic [4:0] source;
    logic [7:0] buffer;
    logic [2:0] fill;
  } item_t;

  // Next window for one count of taken items
  typedef struct packed {
    item_t      first;
    item_t      second;
    logic       pair;
    logic [2:0] second_slot;
    logic [7:0] first_select;
    logic [7:0] second_select;
  } window_t;

  window_t [2:0] outcome;
  window_t       next_window;
  logic [2:0]    taken_select;

  // Fill counts, one per buffer
  logic [2:0]   fill [256];
  logic [255:0] lookup0_select;
  logic [255:0] lookup1_select;
  logic [2:0]   lookup0_stored;
  logic [2:0]   lookup1_stored;
  logic [255:0] update0_select;
  logic [255:0] update1_select;

  // Fill updates of this cycle's decision
  logic [1:0]      update_valid;
  logic [1:0][7:0] update_buffer;
  logic [1:0][2:0] update_fill;

  // Window of the two oldest items
  item_t first;
  item_t second;

  item_t lookup0;
  item_t lookup1;
  item_t [3:0] position;

  logic       first_record;
  logic       second_record;
  logic       same_buffer;

  // Window pair, slots and lookups
  logic [2:0]             position_same;
  logic [2:0]             position_pair;
  logic [3:0][2:0]        position_plus;
  logic [3:0][7:0]        position_select;
  logic [7:0]             lookup0_select_slot;
  logic [7:0]             lookup1_select_slot;
  logic [7:0]             first_slot_select;
  logic [7:0]             second_slot_select;
  logic [2:0]             lookup0_plus;
  logic [2:0]             lookup1_plus;

  // Lookup candidates: lane 0 and lane 1 items, queued third and fourth
  logic [3:0]             lookup0_source;
  logic [3:0]             lookup1_source;
  logic [3:0][13:0]       candidate;
  logic [3:0][15:0]       candidate_high;
  logic [3:0][15:0]       candidate_low;
  logic [3:0]             candidate_first;
  logic [3:0]             candidate_second;
  logic [3:0]             candidate_commit;
  logic [3:0]             candidate_written0;
  logic [3:0]             candidate_written1;
  logic [15:0]            lookup0_high;
  logic [15:0]            lookup0_low;
  logic [15:0]            lookup1_high;
  logic [15:0]            lookup1_low;
  logic                   lookup0_written0;
  logic                   lookup0_written1;
  logic                   lookup1_written0;
  logic                   lookup1_written1;
  logic [2:0]             lookup0_match;
  logic [2:0]             lookup1_match;
  logic                   lookup_pair_same;
  logic                   lookup1_zero;
  logic                   first_second_same;
  logic                   first_commit_same;
  logic                   second_commit_same;
  logic [3:0]             position_first;
  logic [3:0]             position_second;
  logic [3:0]             position_commit;

  logic [2:0] first_next_slot;
  logic [2:0] first_after_two;
  logic [2:0] second_next_slot;
  logic [2:0] first_slot;
  logic [2:0] second_slot;
  logic       first_fills;
  logic       second_fills;
  logic       first_conflict;
  logic       hold_first;
  logic       hold_second;
  logic       accept_first;
  logic       accept_second;
  logic       first_append;
  logic       second_append;
  logic       fill_seal;
  logic       fill_seal_by_first;

  logic [BANK_BITS-1:0] first_bank;
  logic [BANK_BITS-1:0] second_bank;

  // Recent table
  logic                   recent_valid [RECENT_ENTRIES];
  logic [7:0]             recent_buffer [RECENT_ENTRIES];
  logic [7:0][4:0]        recent_sources [RECENT_ENTRIES];
  logic [ENTRY_BITS-1:0]  recent_pointer;
  logic [RECENT_ENTRIES-1:0] first_recent_hit;
  logic [RECENT_ENTRIES-1:0] second_recent_hit;
  logic                   first_in_recent;
  logic                   second_in_recent;
  logic [7:0][4:0]        first_recent;
  logic [7:0][4:0]        second_recent;
  logic [7:0][4:0]        fill_seal_sources;
  logic                   first_opener;
  logic                   first_opens;
  logic                   second_opens;

  // Macro ports
  logic [7:0]             macro_enable;
  logic [7:0]             macro_write;
  logic [7:0][7:0]        macro_address;
  logic [1:0][127:0]      write_data;
  logic [1:0]             data_clock;
  logic [1:0]             data_load;
  logic [1:0]             take_odd;
  logic [7:0]             first_targets;
  logic [7:0]             second_targets;
  logic [7:0]             macro_write_next;
  logic                   first_may_fill;
  logic                   first_waits;
  logic                   second_waits;

  // --------------------------------------------------------------------------
  // Items behind the window
  // --------------------------------------------------------------------------

  // Buffer decoder from two predecoded halves
  function automatic logic [255:0] decode_buffer(input logic [7:0] buffer);
    logic [15:0]  high;
    logic [15:0]  low;
    logic [255:0] result;
    high = 16'd1 << buffer[7:4];
    low  = 16'd1 << buffer[3:0];
    for (int b = 0; b < 256; b++) begin
      result[b] = high[b / 16] && low[b % 16];
    end
    return result;
  endfunction

  // Count of one buffer with the update still waiting to be written
  function automatic logic [2:0] pending_fill(
    input logic [7:0]      buffer,
    input logic [2:0]      stored,
    input logic [1:0]      valid,
    input logic [1:0][7:0] buffers,
    input logic [1:0][2:0] fills
  );
    logic [2:0] result;
    result = stored;
    if (valid[0] && (buffers[0] == buffer)) begin
      result = fills[0];
    end else if (valid[1] && (buffers[1] == buffer)) begin
      result = fills[1];
    end
    return result;
  endfunction

  // One-hot slot, and the slot a number of places on
  function automatic logic [7:0] slot_select(input logic [2:0] slot);
    return 8'd1 << slot;
  endfunction

  function automatic logic [7:0] slot_rotate(input logic [7:0] select, input int places);
    logic [7:0] result;
    for (int j = 0; j < 8; j++) begin
      result[(j + places) % 8] = select[j];
    end
    return result;
  endfunction

  function automatic item_t with_fill(input item_t item, input logic [2:0] fill_value);
    item_t result;
    result      = item;
    result.fill = fill_value;
    return result;
  endfunction

  function automatic item_t unpack_item(input logic [13:0] control, input logic present);
    item_t result;
    result.valid  = present;
    result.seal   = control[13];
    result.source = control[12:8];
    result.buffer = control[7:0];
    result.fill   = 3'd0;
    return result;
  endfunction

  // Every buffer compare and decode is made on each candidate, and the
  // queue count and lane 0 valid only select among the results
  assign candidate[0] = incoming_lane0;
  assign candidate[1] = incoming_second;
  assign candidate[2] = queue_third;
  assign candidate[3] = queue_fourth;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      candidate_high[c]     = 16'd1 << candidate[c][7:4];
      candidate_low[c]      = 16'd1 << candidate[c][3:0];
      candidate_first[c]    = candidate[c][7:0] == first.buffer;
      candidate_second[c]   = candidate[c][7:0] == second.buffer;
      candidate_commit[c]   = candidate[c][7:0] == commit_buffer;
      candidate_written0[c] = written_valid[0] && (candidate[c][7:0] == written_buffer[0]);
      candidate_written1[c] = written_valid[1] && (candidate[c][7:0] == written_buffer[1]);
    end
  end

  // Lookup 0 takes the first arriving item while two or fewer are queued,
  // and lookup 1 the second arriving, the first arriving or the fourth
  // queued. The first arriving item is lane 0's when lane 0 is valid.
  assign lookup0_source[0] = queue_small && incoming_lane0_valid;
  assign lookup0_source[1] = queue_small && !incoming_lane0_valid;
  assign lookup0_source[2] = !queue_small;
  assign lookup0_source[3] = 1'b0;
  assign lookup1_source[0] = !queue_small && queue_three && incoming_lane0_valid;
  assign lookup1_source[1] = queue_small || (queue_three && !incoming_lane0_valid);
  assign lookup1_source[2] = 1'b0;
  assign lookup1_source[3] = !queue_small && !queue_three;

  // Each lookup's matches are {commit, second, first} buffer
  always_comb begin
    if (queue_small) begin
      lookup0 = unpack_item(incoming_first, incoming_count != 2'd0);
      lookup1 = unpack_item(incoming_second, incoming_count == 2'd2);
    end else if (queue_three) begin
      lookup0 = unpack_item(queue_third, 1'b1);
      lookup1 = unpack_item(incoming_first, incoming_count != 2'd0);
    end else begin
      lookup0 = unpack_item(queue_third, 1'b1);
      lookup1 = unpack_item(queue_fourth, 1'b1);
    end

    lookup0_high     = '0;
    lookup0_low      = '0;
    lookup1_high     = '0;
    lookup1_low      = '0;
    lookup0_written0 = 1'b0;
    lookup0_written1 = 1'b0;
    lookup1_written0 = 1'b0;
    lookup1_written1 = 1'b0;
    lookup0_match    = '0;
    lookup1_match    = '0;
    lookup1_zero     = 1'b0;
    for (int c = 0; c < 4; c++) begin
      lookup0_high     = lookup0_high | ({16{lookup0_source[c]}} & candidate_high[c]);
      lookup0_low      = lookup0_low | ({16{lookup0_source[c]}} & candidate_low[c]);
      lookup1_high     = lookup1_high | ({16{lookup1_source[c]}} & candidate_high[c]);
      lookup1_low      = lookup1_low | ({16{lookup1_source[c]}} & candidate_low[c]);
      lookup0_written0 = lookup0_written0 | (lookup0_source[c] && candidate_written0[c]);
      lookup0_written1 = lookup0_written1 | (lookup0_source[c] && candidate_written1[c]);
      lookup1_written0 = lookup1_written0 | (lookup1_source[c] && candidate_written0[c]);
      lookup1_written1 = lookup1_written1 | (lookup1_source[c] && candidate_written1[c]);
      lookup0_match    = lookup0_match |
                         ({3{lookup0_source[c]}} & {candidate_commit[c], candidate_second[c], candidate_first[c]});
      lookup1_match    = lookup1_match |
                         ({3{lookup1_source[c]}} & {candidate_commit[c], candidate_second[c], candidate_first[c]});
      lookup1_zero     = lookup1_zero | (lookup1_source[c] && (candidate[c][7:0] == 8'd0));
    end

    // Lookups 0 and 1 are the lane pair, the third queued and lane 0 or 1,
    // or the third and fourth queued
    if (queue_small) begin
      lookup_pair_same = !incoming_lane0_valid || (candidate[0][7:0] == candidate[1][7:0]);
    end else if (queue_three) begin
      lookup_pair_same = incoming_lane0_valid ? (candidate[2][7:0] == candidate[0][7:0]) :
                                                (candidate[2][7:0] == candidate[1][7:0]);
    end else begin
      lookup_pair_same = candidate[2][7:0] == candidate[3][7:0];
    end

    for (int b = 0; b < 256; b++) begin
      lookup0_select[b] = lookup0_high[b / 16] && lookup0_low[b % 16];
      lookup1_select[b] = lookup1_high[b / 16] && lookup1_low[b % 16];
    end
    lookup0_stored = 3'd0;
    lookup1_stored = 3'd0;
    for (int b = 0; b < 256; b++) begin
      lookup0_stored = lookup0_stored | ({3{lookup0_select[b]}} & fill[b]);
      lookup1_stored = lookup1_stored | ({3{lookup1_select[b]}} & fill[b]);
    end

    // Count with the update still waiting to be written
    if (lookup0_written0) begin
      lookup0.fill = written_fill[0];
      lookup0_plus = written_fill[0] + 3'd1;
    end else if (lookup0_written1) begin
      lookup0.fill = written_fill[1];
      lookup0_plus = written_fill[1] + 3'd1;
    end else begin
      lookup0.fill = lookup0_stored;
      lookup0_plus = lookup0_stored + 3'd1;
    end
    if (lookup1_written0) begin
      lookup1.fill = written_fill[0];
      lookup1_plus = written_fill[0] + 3'd1;
    end else if (lookup1_written1) begin
      lookup1.fill = written_fill[1];
      lookup1_plus = written_fill[1] + 3'd1;
    end else begin
      lookup1.fill = lookup1_stored;
      lookup1_plus = lookup1_stored + 3'd1;
    end
    lookup0_select_slot = slot_select(lookup0.fill);
    lookup1_select_slot = slot_select(lookup1.fill);
  end

  assign first_second_same  = first.buffer == second.buffer;
  assign first_commit_same  = first.buffer == commit_buffer;
  assign second_commit_same = second.buffer == commit_buffer;

  // Positions 0 to 3 in arrival order
  always_comb begin
    position[0]        = first.valid ? first : lookup0;
    position_plus[0]   = first.valid ? first.fill + 3'd1 : lookup0_plus;
    position_select[0] = first.valid ? first_slot_select : lookup0_select_slot;
    position_first[0]  = first.valid ? 1'b1 : lookup0_match[0];
    position_second[0] = first.valid ? first_second_same : lookup0_match[1];
    position_commit[0] = first.valid ? first_commit_same : lookup0_match[2];
    if (second.valid) begin
      position_first[1]  = first_second_same;
      position_first[2]  = lookup0_match[0];
      position_first[3]  = lookup1_match[0];
      position_second[1] = 1'b1;
      position_second[2] = lookup0_match[1];
      position_second[3] = lookup1_match[1];
      position_commit[1] = second_commit_same;
      position_commit[2] = lookup0_match[2];
      position_commit[3] = lookup1_match[2];
      position_same[0]   = first.valid ? first_second_same : lookup0_match[1];
      position_same[1]   = lookup0_match[1];
      position_same[2]   = lookup_pair_same;
      position[1]        = second;
      position[2]        = lookup0;
      position[3]        = lookup1;
      position_plus[1]   = second.fill + 3'd1;
      position_plus[2]   = lookup0_plus;
      position_plus[3]   = lookup1_plus;
      position_select[1] = slot_select(second.fill);
      position_select[2] = lookup0_select_slot;
      position_select[3] = lookup1_select_slot;
    end else if (first.valid) begin
      position_first[1]  = lookup0_match[0];
      position_first[2]  = lookup1_match[0];
      position_first[3]  = first.buffer == 8'd0;
      position_second[1] = lookup0_match[1];
      position_second[2] = lookup1_match[1];
      position_second[3] = second.buffer == 8'd0;
      position_commit[1] = lookup0_match[2];
      position_commit[2] = lookup1_match[2];
      position_commit[3] = commit_buffer == 8'd0;
      position_same[0]   = lookup0_match[0];
      position_same[1]   = lookup_pair_same;
      position_same[2]   = lookup1_zero;
      position[1]        = lookup0;
      position[2]        = lookup1;
      position[3]        = '0;
      position_plus[1]   = lookup0_plus;
      position_plus[2]   = lookup1_plus;
      position_plus[3]   = 3'd1;
      position_select[1] = lookup0_select_slot;
      position_select[2] = lookup1_select_slot;
      position_select[3] = 8'd1;
    end else begin
      position_first[1]  = lookup1_match[0];
      position_first[2]  = first.buffer == 8'd0;
      position_first[3]  = first.buffer == 8'd0;
      position_second[1] = lookup1_match[1];
      position_second[2] = second.buffer == 8'd0;
      position_second[3] = second.buffer == 8'd0;
      position_commit[1] = lookup1_match[2];
      position_commit[2] = commit_buffer == 8'd0;
      position_commit[3] = commit_buffer == 8'd0;
      position_same[0]   = lookup_pair_same;
      position_same[1]   = lookup1_zero;
      position_same[2]   = 1'b1;
      position[1]        = lookup1;
      position[2]        = '0;
      position[3]        = '0;
      position_plus[1]   = lookup1_plus;
      position_plus[2]   = 3'd1;
      position_plus[3]   = 3'd1;
      position_select[1] = lookup1_select_slot;
      position_select[2] = 8'd1;
      position_select[3] = 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // A1 decisions
  // --------------------------------------------------------------------------

  assign first_record  = first.valid && !first.seal;
  assign second_record = second.valid && !second.seal;
  assign first_slot    = first.fill;
  assign first_fills   = first_slot_select[7];
  assign second_fills  = second_slot_select[7];
  assign first_bank    = first.buffer[BANK_BITS-1:0];
  assign second_bank   = second.buffer[BANK_BITS-1:0];

  assign hold_query_slot[0] = first_slot_select;
  assign hold_query_slot[1] = second_slot_select;

  // A sweep seal goes first and holds appends to its own buffer
  assign commit_accept = commit_request && seal_room && !bist_busy;

  // Two different buffers may not share a write data register (one for even
  // and one for odd slots) or a descriptor bank
  assign first_conflict = first_record && !same_buffer &&
                          ((second.fill[0] == first_slot[0]) || (second_bank == first_bank));

  // Reads for the oldest seal take their macros first, so it always completes
  assign hold_first = hold_blocked[0] ||
                      (|(first_targets & gather_priority)) ||
                      (commit_accept && (commit_buffer == first.buffer)) ||
                      (first_fills && (commit_accept || !seal_room));

  // The sweep seal's fill clear takes the second update port
  assign hold_second = (same_buffer && first_fills) ||
                       hold_blocked[1] ||
                       (|(second_targets & gather_priority)) ||
                       commit_accept ||
                       (second_fills && (!seal_room || (first_record && first_fills))) ||
                       first_conflict;

  assign accept_first  = first.valid && !bist_busy && (first.seal || !hold_first);
  assign accept_second = second.valid && accept_first && (second.seal || !hold_second);
  assign consume       = {1'b0, accept_first} + {1'b0, accept_second};

  assign first_append  = accept_first && first_record;
  assign second_append = accept_second && second_record;

  assign fill_seal_by_first = first_append && first_fills;
  assign fill_seal          = fill_seal_by_first || (second_append && second_fills);

  // Fill updates
  assign first_next_slot  = first_slot + 3'd1;
  assign first_after_two  = first_slot + 3'd2;
  assign second_next_slot = second_slot + 3'd1;
  assign update_valid[0]  = first_append;
  assign update_buffer[0] = first.buffer;
  assign update_fill[0]   = (same_buffer && second_append) ? first_after_two : first_next_slot;
  assign update_valid[1]  = (second_append && !same_buffer) || commit_accept;
  assign update_buffer[1] = commit_accept ? commit_buffer : second.buffer;
  assign update_fill[1]   = commit_accept ? 3'd0 : second_next_slot;

  // Buffers of the next updates for compares made ahead in the sweep
  assign update_buffer_next = update_buffer;

  // Seal tokens
  assign token_valid[0]  = accept_first && first.seal;
  assign token_source[0] = first.source;
  assign token_valid[1]  = accept_second && second.seal;
  assign token_source[1] = second.source;

  // --------------------------------------------------------------------------
  // Window refill with forwarded fill counts
  // --------------------------------------------------------------------------

  // The next window is formed for every count of taken items, with the
  // appends that count implies, so the append decision only selects.
  // Buffer compares use registers.
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      position_pair[p] = position_same[p] &&
                         position[p].valid && !position[p].seal &&
                         position[p+1].valid && !position[p+1].seal;
    end

    for (int p = 0; p < 4; p++) begin
      position_buffer[p] = position[p].buffer;
    end

    for (int taken = 0; taken < 3; taken++) begin
      logic            first_writes;
      logic            second_writes;
      item_t [1:0]     item;
      logic [2:0]      plus;
      logic [2:0]      first_plus;
      logic [1:0][7:0] select;

      first_writes  = (taken >= 1) && first_record;
      second_writes = (taken == 2) && second_record;
      first_plus    = 3'd0;

      for (int k = 0; k < 2; k++) begin
        int place;

        place = taken + k;
        if (first_writes && position_first[place]) begin
          item[k]   = with_fill(position[place], (same_buffer && second_writes) ? first_after_two : first_next_slot);
          plus      = (same_buffer && second_writes) ? first_slot + 3'd3 : first_slot + 3'd2;
          select[k] = (same_buffer && second_writes) ? slot_rotate(first_slot_select, 2) :
                                                       slot_rotate(first_slot_select, 1);
        end else if (second_writes && !same_buffer && position_second[place]) begin
          item[k]   = with_fill(position[place], second_next_slot);
          plus      = second_slot + 3'd2;
          select[k] = slot_rotate(second_slot_select, 1);
        end else if (commit_accept && position_commit[place]) begin
          item[k]   = with_fill(position[place], 3'd0);
          plus      = 3'd1;
          select[k] = 8'd1;
        end else begin
          item[k]   = position[place];
          plus      = position_plus[place];
          select[k] = position_select[place];
        end
        if (k == 0) begin
          first_plus = plus;
        end
      end

      // Two records of one buffer side by side take consecutive slots
      outcome[taken].first         = item[0];
      outcome[taken].second        = item[1];
      outcome[taken].pair          = position_pair[taken];
      outcome[taken].second_slot   = position_pair[taken] ? first_plus : item[1].fill;
      outcome[taken].first_select  = select[0];
      outcome[taken].second_select = position_pair[taken] ? slot_rotate(select[0], 1) : select[1];
    end
  end

  assign taken_select[0] = !accept_first;
  assign taken_select[1] = accept_first && !accept_second;
  assign taken_select[2] = accept_second;

  always_comb begin
    next_window = '0;
    for (int taken = 0; taken < 3; taken++) begin
      next_window = next_window | ({$bits(window_t){taken_select[taken]}} & outcome[taken]);
    end
  end

  // The pair flag and the second slot are registered with the window, and
  // both slots also one-hot, so the hold lookups in the seal queue and the
  // macro targets start from flops of their own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first              <= '0;
      second             <= '0;
      same_buffer        <= 1'b0;
      second_slot        <= 3'd0;
      first_slot_select  <= 8'd1;
      second_slot_select <= 8'd1;
    end else begin
      first              <= next_window.first;
      second             <= next_window.second;
      same_buffer        <= next_window.pair;
      second_slot        <= next_window.second_slot;
      first_slot_select  <= next_window.first_select;
      second_slot_select <= next_window.second_select;
    end
  end

  // Fill counts wrap from eight to zero, because a full buffer seals at once.
  // Updates reach the array a cycle late, which keeps the 256-way write off
  // the append decision. Every reader forwards the waiting updates.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 2'b00;
    end else begin
      written_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_buffer <= update_buffer;
    written_fill   <= update_fill;
  end

  // The two update ports never name one buffer, and reset clears every count
  assign update0_select = written_valid[0] ? decode_buffer(written_buffer[0]) : 256'd0;
  assign update1_select = written_valid[1] ? decode_buffer(written_buffer[1]) : 256'd0;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 256; b++) begin
      logic hold;

      hold    = rst_n && !update0_select[b] && !update1_select[b];
      fill[b] <= ({3{update0_select[b] && rst_n}} & written_fill[0]) |
                 ({3{update1_select[b] && rst_n}} & written_fill[1]) |
                 ({3{hold}} & fill[b]);
    end
  end

  // Fill counts of one descriptor row for the sweep
  always_comb begin
    logic [(256/DESC_BANKS)-1:0] row_select;

    row_select = '0;
    row_select[fill_query_row] = 1'b1;
    for (int k = 0; k < DESC_BANKS; k++) begin
      logic [2:0] stored;

      stored = 3'd0;
      for (int r = 0; r < 256 / DESC_BANKS; r++) begin
        stored = stored | ({3{row_select[r]}} & fill[r * DESC_BANKS + k]);
      end
      fill_query_value[k] = pending_fill({fill_query_row, k[BANK_BITS-1:0]}, stored,
                                         written_valid, written_buffer, written_fill);
    end
  end

  // --------------------------------------------------------------------------
  // Recent table
  // --------------------------------------------------------------------------

  always_comb begin
    first_recent  = '0;
    second_recent = '0;
    for (int e = 0; e < RECENT_ENTRIES; e++) begin
      first_recent_hit[e]  = recent_valid[e] && (recent_buffer[e] == first.buffer);
      second_recent_hit[e] = recent_valid[e] && (recent_buffer[e] == second.buffer);
      if (first_recent_hit[e]) begin
        first_recent = first_recent | recent_sources[e];
      end
      if (second_recent_hit[e]) begin
        second_recent = second_recent | recent_sources[e];
      end
    end
  end

  assign first_in_recent  = |first_recent_hit;
  assign second_in_recent = |second_recent_hit;

  // Slot sources of a buffer filled by this cycle's appends
  always_comb begin
    if (first_may_fill) begin
      fill_seal_sources    = first_recent;
      fill_seal_sources[7] = first.source;
    end else if (same_buffer) begin
      fill_seal_sources    = first_recent;
      fill_seal_sources[6] = first.source;
      fill_seal_sources[7] = second.source;
    end else begin
      fill_seal_sources    = second_recent;
      fill_seal_sources[7] = second.source;
    end
  end

  // The entry at the pointer is always free, so an opening append writes it
  // ahead of the decision, and slot writes to a matching entry only touch
  // slots at or above the fill count. The decision sets the valid bits and
  // frees the next entry. One buffer opens per cycle, so a second opening
  // buffer misses the table and its seal reads the descriptor instead.
  assign first_opener = first_record && (first_slot == 3'd0);
  assign first_opens  = first_append && first_opener;
  assign second_opens = second_append && !same_buffer && (second_slot == 3'd0) && !first_opener;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_pointer <= '0;
      for (int e = 0; e < RECENT_ENTRIES; e++) begin
        recent_valid[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < RECENT_ENTRIES; e++) begin
        if (seal_valid && (recent_buffer[e] == seal_buffer)) begin
          recent_valid[e] <= 1'b0;
        end
      end

      if (first_opens || second_opens) begin
        recent_pointer                      <= recent_pointer + 1'b1;
        recent_valid[recent_pointer]        <= 1'b1;
        recent_valid[recent_pointer + 1'b1] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < RECENT_ENTRIES; e++) begin
      if (first_record && first_recent_hit[e]) begin
        recent_sources[e][first_slot] <= first.source;
        if (same_buffer && !first_fills) begin
          recent_sources[e][second_slot] <= second.source;
        end
      end
      if (second_record && !same_buffer && second_recent_hit[e]) begin
        recent_sources[e][second_slot] <= second.source;
      end
    end

    recent_buffer[recent_pointer]     <= first_opener ? first.buffer : second.buffer;
    recent_sources[recent_pointer][0] <= first_opener ? first.source : second.source;
    recent_sources[recent_pointer][1] <= second.source;
  end

  // --------------------------------------------------------------------------
  // Seal commit
  // --------------------------------------------------------------------------

  // The seal queue prepares its free entry and may start reads from the
  // items alone. Only the valid bit waits for the append decision.
  assign first_may_fill     = first_record && first_fills;
  assign seal_possible      = commit_accept || first_may_fill || (second_record && second_fills);
  // A sweep seal whose buffer emptied a cycle earlier holds the appends to
  // that buffer for one cycle and makes no batch
  assign seal_valid         = fill_seal || (commit_accept && (commit_count != 4'd0));
  assign seal_buffer        = commit_accept ? commit_buffer : (first_may_fill ? first.buffer : second.buffer);
  assign seal_count         = commit_accept ? commit_count : 4'd8;
  assign seal_sources       = commit_accept ? commit_sources : fill_seal_sources;
  assign seal_sources_valid = commit_accept || ((first_may_fill || same_buffer) ? first_in_recent : second_in_recent);

  // --------------------------------------------------------------------------
  // Record macro writes and gather reads
  // --------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      first_targets[k]    = first_record && first_slot_select[k];
      second_targets[k]   = second_record && second_slot_select[k];
      macro_write_next[k] = (first_append && first_slot_select[k]) ||
                            (second_append && second_slot_select[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= '0;
      macro_write  <= '0;
    end else begin
      macro_enable <= macro_write_next | gather_read;
      macro_write  <= macro_write_next;
    end
  end

  // A macro an item aims at is not read for a younger seal unless the item
  // is held for a reason known early in the cycle. An item that writes is
  // never held, so a write and a read never meet on one macro.
  assign first_waits  = first_record &&
                        (hold_blocked[0] ||
                         (commit_accept && (commit_buffer == first.buffer)) ||
                         (first_fills && (commit_accept || !seal_room)));
  assign second_waits = first_waits || hold_blocked[1] || commit_accept || first_conflict ||
                        (same_buffer && first_fills) ||
                        (second_fills && (!seal_room || (first_record && first_fills)));
  assign macro_busy   = (first_targets & {8{!first_waits}}) |
                        (second_targets & {8{!second_waits}});

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (macro_busy[k] && !gather_priority[k]) begin
        macro_address[k] <= first_targets[k] ? first.buffer : second.buffer;
      end else begin
        macro_address[k] <= gather_address[k];
      end
    end
  end

  // Write data registers by slot parity. The oldest item's record sits in
  // the queue bank named by the queue parity.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic first_here;

      first_here   = first_record && (first_slot[0] == p[0]);
      data_load[p] = first_here || (second_record && (second_slot[0] == p[0]));
      take_odd[p]  = first_here ? queue_parity : !queue_parity;
    end
  end

  for (genvar parity = 0; parity < 2; parity++) begin : g_write_data
    oab_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_load[parity]),
      .test_enable (scan_en),
      .gated_clock (data_clock[parity])
    );

    logic [127:0] word;

    always_ff @(posedge data_clock[parity]) begin
      word <= take_odd[parity] ? odd_record : even_record;
    end

    assign write_data[parity] = word;
  end

  for (genvar k = 0; k < 8; k++) begin : g_record
    oab_ram_256x128 u_ram (
      .clk          (clk),
      .enable       (macro_enable[k]),
      .write        (macro_write[k]),
      .address      (macro_address[k]),
      .write_data   (write_data[k % 2]),
      .read_data    (record_read_data[k]),
      .bist_select  (bist_select),
      .bist_enable  (bist_ram_enable),
      .bist_write   (bist_ram_write),
      .bist_address (bist_ram_address),
      .bist_value   (bist_value)
    );
  end

  // --------------------------------------------------------------------------
  // Descriptor writes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int k = 0; k < DESC_BANKS; k++) begin
      if (!rst_n) begin
        desc_write_enable[k] <= 1'b0;
      end else begin
        desc_write_enable[k] <= (first_append && (first_bank == k[BANK_BITS-1:0])) ||
                                (second_append && (second_bank == k[BANK_BITS-1:0]));
      end
    end
  end

  always_comb begin
    for (int k = 0; k < DESC_BANKS; k++) begin
      desc_write_row_next[k] = (first_record && (first_bank == k[BANK_BITS-1:0])) ?
                               first.buffer[7:BANK_BITS] : second.buffer[7:BANK_BITS];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DESC_BANKS; k++) begin
      logic first_here;
      logic second_here;

      first_here  = first_record && (first_bank == k[BANK_BITS-1:0]);
      second_here = second_record && (second_bank == k[BANK_BITS-1:0]);

      desc_write_row[k]   <= desc_write_row_next[k];
      desc_write_slots[k] <= ((first_append && first_here) ? (8'd1 << first_slot) : 8'd0) |
                             ((second_append && second_here) ? (8'd1 << second_slot) : 8'd0);
      desc_write_age[k]   <= (first_append && first_here && (first_slot == 3'd0)) ||
                             (second_append && second_here && (second_slot == 3'd0));

      // Two writes to one row are consecutive slots, so one is even and one odd
      desc_write_even_source[k] <= (first_here && !first_slot[0]) ? first.source : second.source;
      desc_write_odd_source[k]  <= (first_here && first_slot[0]) ? first.source : second.source;
    end
  end

endmodule
