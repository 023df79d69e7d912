// ============================================================================
// oab_slice_seal.sv
// Seal queue, record gather and batch output
// ============================================================================

module oab_slice_seal (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  bist_busy,

  input  logic                  seal_possible,
  input  logic                  seal_valid,
  input  logic [7:0]            seal_buffer,
  input  logic [3:0]            seal_count,
  input  logic [39:0]           seal_sources,
  input  logic                  seal_sources_valid,
  output logic                  seal_room,

  input  logic [3:0][7:0]       position_buffer,
  input  logic [1:0]            consume,
  input  logic [1:0][7:0]       hold_query_slot,
  output logic [1:0]            hold_blocked,

  input  logic [7:0]            macro_busy,
  output logic [7:0]            gather_priority,
  output logic [7:0]            gather_read,
  output logic [7:0][7:0]       gather_address,
  input  logic [7:0][127:0]     record_read_data,

  input  logic                  bist_capture,
  output logic [7:0][127:0]     bist_ram_data,

  output logic                  fetch_request,
  output logic [7:0]            fetch_buffer,
  output logic [1:0]            fetch_entry,
  input  logic                  fetch_accept,
  input  logic                  fetch_done,
  input  logic [1:0]            fetch_done_entry,
  input  logic [39:0]           fetch_sources,

  input  logic                  out_grant,
  output logic                  out_request,
  output logic                  out_valid,
  output logic                  out_last,
  output logic [63:0]           out_header,
  output logic [511:0]          out_data
);

  // Entry e gathers into register e[0], so the two oldest of the four
  // entries always own different gather registers
  localparam int DEPTH = 4;

  logic [DEPTH-1:0]       entry_valid;
  logic [7:0]             entry_buffer [DEPTH];
  logic [3:0]             entry_count [DEPTH];
  logic [39:0]            entry_sources [DEPTH];
  logic [DEPTH-1:0]       entry_sources_valid;
  logic [DEPTH-1:0]       entry_fetch_issued;
  logic [7:0]             entry_issued [DEPTH];
  logic [DEPTH-1:0]       entry_all_issued;
  logic [DEPTH-1:0]       entry_issued_delayed;
  logic [DEPTH-1:0]       entry_complete;
  logic [7:0]             entry_slots [DEPTH];

  logic [1:0]             head;
  logic [1:0]             tail;
  logic [2:0]             used;
  logic [1:0]             second_entry;
  logic [1:0]             third_entry;
  logic                   head_outputting;
  logic                   start_now;

  logic [7:0]             new_slots;
  logic [7:0]             need_oldest;
  logic [7:0]             need_second;
  logic [7:0]             need_third;
  logic [7:0]             need_new;
  logic [7:0]             pick_oldest;
  logic [7:0]             pick_second;
  logic [7:0]             pick_third;
  logic [7:0]             pick_new;
  logic [7:0]             issued_next [DEPTH];
  logic [DEPTH-1:0]       all_issued_next;
  logic [7:0]             gather_target;

  logic [7:0]             read_stage_valid;
  logic [7:0]             read_stage_target;
  logic [7:0]             data_stage_valid;
  logic [7:0]             data_stage_target;

  logic [7:0][127:0]      gather_even;
  logic [7:0][127:0]      gather_odd;
  logic [7:0]             even_clock;
  logic [7:0]             odd_clock;

  logic                   grant_seen;
  logic                   beat_pending;
  logic                   start_output;
  logic                   load_beat;
  logic                   release_head;
  logic [1:0]             next_head;
  logic                   next_beat_pending;
  logic [1:0]             next_ungranted;
  logic [7:0]             head_slots;
  logic [511:0]           beat_data;
  logic [63:0]            head_header;
  logic [7:0]             head_destination;
  logic                   output_clock;
  logic [511:0]           out_data_inverted;
  logic [63:0]            out_header_inverted;
  logic                   out_last_inverted;
  logic                   out_valid_inverted;
  logic                   out_request_inverted;

  logic [7:0]             entry_buffer_next [DEPTH];
  logic [DEPTH-1:0]       position_entry_hit [4];
  logic [DEPTH-1:0]       first_entry_hit;
  logic [DEPTH-1:0]       second_entry_hit;

  logic [1:0]             fetch_candidate;
  logic                   fetch_found;

  // --------------------------------------------------------------------------
  // Entry bookkeeping
  // --------------------------------------------------------------------------

  function automatic logic [7:0] slot_mask(input logic [3:0] count);
    logic [7:0] mask;
    for (int j = 0; j < 8; j++) begin
      mask[j] = j < count;
    end
    return mask;
  endfunction

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_all_issued[e] = &(entry_issued[e] | ~entry_slots[e]);
    end
  end

  assign seal_room    = used != 3'd4;
  assign second_entry = head + 2'd1;
  assign third_entry  = head + 2'd2;

  // The third entry shares the oldest entry's gather register. It may read
  // once the oldest entry's first beat leaves, because its first capture
  // lands two cycles after the read decision, after the last beat has left.
  assign head_outputting = start_output || beat_pending;

  // A possible new entry reads at once when its gather register is free.
  // If the seal does not happen, the reads land in that free register and
  // the entry stays invalid.
  assign start_now = seal_possible && ((used < 3'd2) || ((used == 3'd2) && head_outputting));
  assign new_slots = slot_mask(seal_count);

  // Buffer matches of the next two items, compared a cycle ahead with the
  // entry buffers they will meet
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_buffer_next[e] = (!entry_valid[e] && (tail == e[1:0])) ? seal_buffer : entry_buffer[e];
    end
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < DEPTH; e++) begin
        position_entry_hit[p][e] = position_buffer[p] == entry_buffer_next[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    case (consume)
      2'd0: begin
        first_entry_hit  <= position_entry_hit[0];
        second_entry_hit <= position_entry_hit[1];
      end
      2'd1: begin
        first_entry_hit  <= position_entry_hit[1];
        second_entry_hit <= position_entry_hit[2];
      end
      default: begin
        first_entry_hit  <= position_entry_hit[2];
        second_entry_hit <= position_entry_hit[3];
      end
    endcase
  end

  // Appends wait until their slot has been read by every older seal, and
  // until a seal that missed the recent table has read its descriptor. A
  // write in the cycle of that read still leaves the old word to the read.
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      hold_blocked[q] = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        if (entry_valid[e] && (q == 0 ? first_entry_hit[e] : second_entry_hit[e])) begin
          if ((!entry_sources_valid[e] && !entry_fetch_issued[e]) ||
              (|(hold_query_slot[q] & entry_slots[e] & ~entry_issued[e]))) begin
            hold_blocked[q] = 1'b1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gather scheduling, in cycles when a macro has no write
  // --------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      need_oldest[k] = entry_valid[head] && entry_slots[head][k] && !entry_issued[head][k];
      need_second[k] = (used >= 3'd2) && entry_valid[second_entry] &&
                       entry_slots[second_entry][k] && !entry_issued[second_entry][k];
      need_third[k]  = head_outputting && (used >= 3'd3) && entry_valid[third_entry] &&
                       entry_slots[third_entry][k] && !entry_issued[third_entry][k];
      need_new[k]    = start_now && new_slots[k];

      pick_oldest[k] = need_oldest[k];
      pick_second[k] = !need_oldest[k] && need_second[k];
      pick_third[k]  = !need_oldest[k] && !need_second[k] && need_third[k];
      pick_new[k]    = !need_oldest[k] && !need_second[k] && !need_third[k] && need_new[k];

      gather_priority[k] = need_oldest[k] && !bist_busy;
      gather_read[k]     = gather_priority[k] ||
                           (!macro_busy[k] && !bist_busy && (need_second[k] || need_third[k] || need_new[k]));

      if (pick_oldest[k]) begin
        gather_address[k] = entry_buffer[head];
        gather_target[k]  = head[0];
      end else if (pick_second[k]) begin
        gather_address[k] = entry_buffer[second_entry];
        gather_target[k]  = second_entry[0];
      end else if (pick_third[k]) begin
        gather_address[k] = entry_buffer[third_entry];
        gather_target[k]  = third_entry[0];
      end else begin
        gather_address[k] = seal_buffer;
        gather_target[k]  = tail[0];
      end
    end
  end

  // Read in flight, then data on the macro outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= '0;
      data_stage_valid <= '0;
    end else begin
      read_stage_valid <= gather_read;
      data_stage_valid <= read_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_stage_target <= gather_target;
    data_stage_target <= read_stage_target;
  end

  // Gather registers
  for (genvar k = 0; k < 8; k++) begin : g_gather
    oab_clock_gate u_even_gate (
      .clk         (clk),
      .enable      ((data_stage_valid[k] && !data_stage_target[k]) || bist_capture),
      .test_enable (scan_en),
      .gated_clock (even_clock[k])
    );

    oab_clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (data_stage_valid[k] && data_stage_target[k]),
      .test_enable (scan_en),
      .gated_clock (odd_clock[k])
    );

    logic [127:0] even_word;
    logic [127:0] odd_word;

    always_ff @(posedge even_clock[k]) begin
      even_word <= record_read_data[k];
    end

    always_ff @(posedge odd_clock[k]) begin
      odd_word <= record_read_data[k];
    end

    assign gather_even[k] = even_word;
    assign gather_odd[k]  = odd_word;
  end

  assign bist_ram_data = gather_even;

  // --------------------------------------------------------------------------
  // Slot sources of seals that missed the recent table
  // --------------------------------------------------------------------------

  always_comb begin
    fetch_found     = 1'b0;
    fetch_candidate = head;
    for (int offset = DEPTH - 1; offset >= 0; offset--) begin
      logic [1:0] e;
      e = head + offset[1:0];
      if (entry_valid[e] && !entry_sources_valid[e] && !entry_fetch_issued[e]) begin
        fetch_found     = 1'b1;
        fetch_candidate = e;
      end
    end
  end

  assign fetch_request = fetch_found;
  assign fetch_buffer  = entry_buffer[fetch_candidate];
  assign fetch_entry   = fetch_candidate;

  // --------------------------------------------------------------------------
  // Output beats
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_seen <= 1'b0;
    end else begin
      grant_seen <= out_grant;
    end
  end

  // A grant that meets the second beat of the previous batch is wasted
  assign start_output = grant_seen && !beat_pending && entry_valid[head] &&
                        entry_complete[head] && entry_sources_valid[head];
  assign load_beat    = start_output || beat_pending;
  assign release_head = beat_pending || (start_output && (entry_count[head] <= 4'd4));

  assign next_head         = release_head ? head + 2'd1 : head;
  assign next_beat_pending = start_output && (entry_count[head] > 4'd4);
  assign next_ungranted    = next_head + {1'b0, next_beat_pending};

  // Issue state after this cycle's reads. The request counts reads that
  // lose their macro to a write as issued, so such a batch may waste a grant.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      logic [7:0] wanted;

      wanted         = '0;
      issued_next[e] = entry_issued[e];
      if (head == e[1:0]) begin
        issued_next[e] = issued_next[e] | (gather_read & pick_oldest);
        wanted         = need_oldest;
      end
      if (second_entry == e[1:0]) begin
        issued_next[e] = issued_next[e] | (gather_read & pick_second);
        wanted         = need_second;
      end
      if (third_entry == e[1:0]) begin
        issued_next[e] = issued_next[e] | (gather_read & pick_third);
        wanted         = need_third;
      end
      all_issued_next[e] = &(entry_issued[e] | wanted | ~entry_slots[e]);
    end
  end

  assign head_slots       = entry_slots[head];
  assign head_destination = entry_buffer[head];

  // Destination bits [1:0] are formed for slice 0, and the top adds its
  // slice index
  assign head_header = {head_destination,
                        head_destination[1:0] ^ head_destination[3:2] ^
                        head_destination[5:4] ^ head_destination[7:6],
                        entry_count[head],
                        entry_sources[head],
                        10'd0};

  // One-hot selection of gather register and half, with unused slots zero
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [3:0] select;

      select[0] = !head[0] && !beat_pending && head_slots[i];
      select[1] = !head[0] && beat_pending && head_slots[4+i];
      select[2] = head[0] && !beat_pending && head_slots[i];
      select[3] = head[0] && beat_pending && head_slots[4+i];

      beat_data[128*i +: 128] = ({128{select[0]}} & gather_even[i]) |
                                ({128{select[1]}} & gather_even[4+i]) |
                                ({128{select[2]}} & gather_odd[i]) |
                                ({128{select[3]}} & gather_odd[4+i]);
    end
  end

  oab_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_beat),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  // Output registers hold the inverted value, because the kit's scan flop
  // has only an inverted output. The pins are then driven without an
  // inverter between the register and the output buffer.
  always_ff @(posedge output_clock) begin
    out_data_inverted   <= ~beat_data;
    out_header_inverted <= ~head_header;
    out_last_inverted   <= !release_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_inverted   <= 1'b1;
      out_request_inverted <= 1'b1;
      beat_pending         <= 1'b0;
    end else begin
      out_valid_inverted   <= !load_beat;
      beat_pending         <= next_beat_pending;
      out_request_inverted <= !(entry_valid[next_ungranted] && entry_sources_valid[next_ungranted] &&
                                all_issued_next[next_ungranted]);
    end
  end

  assign out_data    = ~out_data_inverted;
  assign out_header  = ~out_header_inverted;
  assign out_last    = !out_last_inverted;
  assign out_valid   = !out_valid_inverted;
  assign out_request = !out_request_inverted;

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= 2'd0;
      tail        <= 2'd0;
      used        <= 3'd0;
      entry_valid <= '0;
    end else begin
      head <= next_head;
      tail <= tail + {1'b0, seal_valid};
      used <= used + {2'b00, seal_valid} - {2'b00, release_head};

      if (release_head) begin
        entry_valid[head] <= 1'b0;
      end
      if (seal_valid) begin
        entry_valid[tail] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (!rst_n) begin
        entry_issued_delayed[e] <= 1'b0;
        entry_complete[e]       <= 1'b0;
      end else if (!entry_valid[e] && (tail == e[1:0])) begin
        entry_issued_delayed[e] <= 1'b0;
        entry_complete[e]       <= 1'b0;
      end else begin
        entry_issued_delayed[e] <= entry_valid[e] && entry_all_issued[e];
        entry_complete[e]       <= entry_issued_delayed[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_issued[e] <= issued_next[e];

      if (fetch_accept && (fetch_candidate == e[1:0])) begin
        entry_fetch_issued[e] <= 1'b1;
      end

      if (fetch_done && (fetch_done_entry == e[1:0])) begin
        entry_sources[e]       <= fetch_sources;
        entry_sources_valid[e] <= 1'b1;
      end

      // The free entry at the tail takes every offered seal
      if (!entry_valid[e] && (tail == e[1:0])) begin
        entry_buffer[e]        <= seal_buffer;
        entry_count[e]         <= seal_count;
        entry_slots[e]         <= new_slots;
        entry_sources[e]       <= seal_sources;
        entry_sources_valid[e] <= seal_sources_valid;
        entry_fetch_issued[e]  <= 1'b0;
        entry_issued[e]        <= gather_read & pick_new;
      end
    end
  end

endmodule
