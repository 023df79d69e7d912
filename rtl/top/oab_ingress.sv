// ============================================================================
// oab_ingress.sv
// Record intake, steering, credits and bypass
// ============================================================================

module oab_ingress (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                rec0_valid,
  output logic                rec0_ready,
  input  logic [143:0]        rec0_data,
  input  logic                rec1_valid,
  output logic                rec1_ready,
  input  logic [143:0]        rec1_data,

  input  logic                mode_slices,
  input  logic                mode_bypass,
  input  logic                slices_reset,
  input  logic                drop_stall,
  input  logic                init_busy,
  input  logic                bist_busy,

  input  logic [31:0]         pending,
  input  logic [31:0]         count_nonzero,
  output logic [1:0][31:0]    accept_record,
  output logic [1:0]          accept_command,
  output logic [1:0]          accept_quiet,
  output logic [1:0][4:0]     accept_command_source,
  output logic [1:0][31:0]    accept_command_select,
  output logic [1:0]          accept_nonempty,

  input  logic [3:0]          slice_credit,
  output logic [1:0][3:0]     lane_valid,
  output logic [1:0]          lane_seal,
  output logic [1:0][4:0]     lane_source,
  output logic [1:0][7:0]     lane_buffer,
  output logic [1:0][127:0]   lane_record,

  output logic                bypass_valid,
  input  logic                bypass_ready,
  output logic [4:0]          bypass_source,
  output logic [9:0]          bypass_destination,
  output logic [127:0]        bypass_record
);

  localparam logic [3:0] SLICE_QUEUE_DEPTH = 4'd8;

  // --------------------------------------------------------------------------
  // Input buffers
  // --------------------------------------------------------------------------

  logic [1:0]         port_valid;
  logic [1:0]         port_ready;
  logic [143:0]       port_data [2];
  logic               first_accepted;
  logic [1:0][1:0]    port_order;
  logic               hold;

  logic [1:0]         head_valid;
  logic [143:0]       head_data [2];
  logic [1:0][1:0]    head_order;
  logic [1:0][1:0]    head_order_after;
  logic [1:0]         head_pop;
  logic [1:0]         tail_valid;
  logic [143:0]       tail_data [2];
  logic [1:0][1:0]    tail_order;
  logic [1:0][1:0]    skid_occupancy;

  logic [1:0]         item_valid;
  logic [1:0]         item_command;
  logic [1:0]         item_quiet;
  logic [1:0][4:0]    item_source;
  logic [1:0][31:0]   item_source_select;
  logic [1:0][3:0]    item_slice_select;
  logic [1:0][1:0]    item_order;
  logic [9:0]         item_destination [2];
  logic [127:0]       item_record [2];

  logic [1:0]         go;
  logic [1:0]         extract_head;
  logic [1:0]         extract_tail;
  logic [1:0]         extract;
  logic [1:0][1:0]    extract_position;
  logic [1:0][1:0]    occupancy;
  logic [1:0][1:0]    leaving;

  assign port_valid   = {rec1_valid, rec0_valid};
  assign port_data[0] = rec0_data;
  assign port_data[1] = rec1_data;
  assign hold         = init_busy || bist_busy || drop_stall;

  // --------------------------------------------------------------------------
  // Puts discarded at a regulator drop
  // --------------------------------------------------------------------------

  // The ports close one cycle after drop_stall rises, so the purge runs in
  // the second cycle of the stall, when the last accepted item has landed.
  // Nothing else moves in that cycle, so only the purge changes the orders.
  logic               stall_seen;
  logic               purge;
  logic [1:0]         purge_item;
  logic [1:0]         purge_head;
  logic [1:0]         purge_tail;
  logic [1:0][2:0]    purge_position;
  logic [1:0][31:0]   purge_sources;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_seen <= 1'b0;
      purge      <= 1'b0;
    end else begin
      stall_seen <= drop_stall;
      purge      <= drop_stall && !stall_seen;
    end
  end

  // Items of each stream that remain after this cycle
  for (genvar i = 0; i < 2; i++) begin : g_occupancy
    assign occupancy[i] = skid_occupancy[i] + {1'b0, item_valid[i]};
    assign leaving[i]   = {1'b0, go[i]} + {1'b0, extract[i]};
  end

  // Older items of the other stream at acceptance, stream 0 first in a cycle
  assign port_order[0] = occupancy[1] - leaving[1];
  assign first_accepted = rec0_valid && port_ready[0];
  assign port_order[1]  = occupancy[0] - leaving[0] + {1'b0, first_accepted};

  for (genvar i = 0; i < 2; i++) begin : g_stream
    oab_ingress_skid u_skid (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .in_valid         (port_valid[i]),
      .in_ready         (port_ready[i]),
      .in_data          (port_data[i]),
      .hold             (hold),
      .in_order         (port_order[i]),
      .head_valid       (head_valid[i]),
      .head_data        (head_data[i]),
      .head_order       (head_order[i]),
      .head_order_after (head_order_after[i]),
      .head_pop         (head_pop[i] || extract_head[i] || purge_head[i]),
      .tail_valid       (tail_valid[i]),
      .tail_data        (tail_data[i]),
      .tail_order       (tail_order[i]),
      .tail_remove      (extract_tail[i] || purge_tail[i]),
      .order_first      (go[1-i]),
      .order_extract    (extract[1-i]),
      .order_position   (extract_position[1-i]),
      .order_purge      (purge_position[1-i]),
      .occupancy        (skid_occupancy[i])
    );
  end

  // Ready is forced low at once when the clk domain enters reset
  assign rec0_ready = port_ready[0] && rst_n;
  assign rec1_ready = port_ready[1] && rst_n;

  // --------------------------------------------------------------------------
  // Decode stage
  // --------------------------------------------------------------------------

  logic [1:0]         head_command;
  logic [1:0]         head_quiet;
  logic [1:0][4:0]    head_source;
  logic [1:0][9:0]    head_destination;
  logic [1:0][1:0]    head_slice;
  logic [1:0][31:0]   head_source_select;
  logic [1:0][3:0]    head_slice_select;
  logic [1:0][1:0]    item_order_after;
  logic [1:0]         item_clock;
  logic [1:0]         control_clock;

  for (genvar i = 0; i < 2; i++) begin : g_decode
    assign head_command[i]     = head_data[i][143];
    assign head_source[i]      = head_data[i][142:138];
    assign head_destination[i] = head_data[i][137:128];
    assign head_quiet[i]       = head_data[i][120];

    // Steering hash
    assign head_slice[i] = head_destination[i][1:0] ^ head_destination[i][3:2]
                         ^ head_destination[i][5:4] ^ head_destination[i][7:6]
                         ^ head_destination[i][9:8];

    for (genvar s = 0; s < 32; s++) begin : g_source
      assign head_source_select[i][s] = (head_source[i] == s[4:0]);
    end

    for (genvar k = 0; k < 4; k++) begin : g_slice
      assign head_slice_select[i][k] = !head_command[i] && (head_slice[i] == k[1:0]);
    end

    assign head_pop[i] = head_valid[i] && !extract_head[i] && !purge && (!item_valid[i] || go[i]);

    // Order count drops as older items of the other stream leave
    assign item_order_after[i] = item_order[i]
                               - {1'b0, go[1-i] && (item_order[i] != 2'd0)}
                               - {1'b0, extract[1-i] && (item_order[i] > extract_position[1-i])}
                               - {1'b0, purge_position[1-i][0] && (item_order[i] != 2'd0)}
                               - {1'b0, purge_position[1-i][1] && (item_order[i] > 2'd1)}
                               - {1'b0, purge_position[1-i][2] && (item_order[i] > 2'd2)};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        item_valid[i] <= 1'b0;
        item_order[i] <= 2'd0;
      end else if (head_pop[i]) begin
        item_valid[i] <= 1'b1;
        item_order[i] <= head_order_after[i];
      end else begin
        item_valid[i] <= item_valid[i] && !go[i] && !purge_item[i];
        item_order[i] <= item_order_after[i];
      end
    end

    // Decoded fields load through a clock gate, which also opens in reset
    oab_clock_gate u_control_gate (
      .clk         (clk),
      .enable      (head_pop[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clock (control_clock[i])
    );

    logic        stored_command;
    logic        stored_quiet;
    logic [4:0]  stored_source;
    logic [31:0] stored_source_select;
    logic [3:0]  stored_slice_select;

    always_ff @(posedge control_clock[i]) begin
      if (!rst_n) begin
        stored_command       <= 1'b0;
        stored_quiet         <= 1'b0;
        stored_source        <= 5'd0;
        stored_source_select <= 32'd0;
        stored_slice_select  <= 4'd0;
      end else begin
        stored_command       <= head_command[i];
        stored_quiet         <= head_quiet[i];
        stored_source        <= head_source[i];
        stored_source_select <= head_source_select[i];
        stored_slice_select  <= head_slice_select[i];
      end
    end

    assign item_command[i]       = stored_command;
    assign item_quiet[i]         = stored_quiet;
    assign item_source[i]        = stored_source;
    assign item_source_select[i] = stored_source_select;
    assign item_slice_select[i]  = stored_slice_select;

    // Payload of the decode stage
    oab_clock_gate u_item_gate (
      .clk         (clk),
      .enable      (head_pop[i]),
      .test_enable (scan_en),
      .gated_clock (item_clock[i])
    );

    logic [9:0]   stored_destination;
    logic [127:0] stored_record;

    always_ff @(posedge item_clock[i]) begin
      stored_destination <= head_destination[i];
      stored_record      <= head_data[i][127:0];
    end

    assign item_destination[i] = stored_destination;
    assign item_record[i]      = stored_record;
  end

  // --------------------------------------------------------------------------
  // Dispatch from the decode stage
  // --------------------------------------------------------------------------

  logic               same_source;
  logic               second_first;
  logic               first_first;
  logic [1:0]         pending_hit;
  logic [1:0]         command_in_flight;
  logic [1:0]         record_in_flight;
  logic [1:0]         source_stall;
  logic [1:0]         skid_older;
  logic [1:0]         nonempty;
  logic [1:0][3:0]    target;
  logic [1:0]         credit_ok;
  logic [1:0]         wants_bypass;
  logic [1:0]         eligible;
  logic               bypass_free;
  logic               contend;
  logic               pick_first;
  logic               run;
  logic               round_robin;
  logic [3:0]         credit_available;
  logic [3:0]         credit_used;

  // Order between the two items of one source
  assign same_source  = item_valid[0] && item_valid[1] && (item_source[0] == item_source[1]);
  assign second_first = same_source && (item_order[0] != 2'd0);
  assign first_first  = same_source && (item_order[1] != 2'd0);

  for (genvar i = 0; i < 2; i++) begin : g_check
    assign pending_hit[i] = |(pending & item_source_select[i]);

    // Commands and records dispatched last cycle are not yet in the fence state
    assign command_in_flight[i] = (accept_command[0] && (accept_command_source[0] == item_source[i]))
                               || (accept_command[1] && (accept_command_source[1] == item_source[i]));
    assign record_in_flight[i]  = |((accept_record[0] | accept_record[1]) & item_source_select[i]);

    // An older item of the same source may still wait in the other stream's
    // input buffer, behind an item that is stalled for another source
    assign skid_older[i] = (head_valid[1-i] && (head_data[1-i][142:138] == item_source[i])
                            && (item_order[i] > {1'b0, item_valid[1-i]}))
                        || (tail_valid[1-i] && (tail_data[1-i][142:138] == item_source[i])
                            && (item_order[i] > ({1'b0, item_valid[1-i]} + 2'd1)));

    assign source_stall[i] = pending_hit[i] || command_in_flight[i] || skid_older[i];
  end

  assign nonempty[0] = |(count_nonzero & item_source_select[0]) || record_in_flight[0];
  assign nonempty[1] = |(count_nonzero & item_source_select[1]) || record_in_flight[1]
                    || (first_first && !item_command[0]);

  assign run         = (mode_slices || mode_bypass) && !init_busy && !bist_busy;
  assign bypass_free = !bypass_valid || bypass_ready;

  // Seal tokens go to every slice, records to their own
  for (genvar i = 0; i < 2; i++) begin : g_target
    always_comb begin
      if (!mode_slices) begin
        target[i] = 4'b0000;
      end else if (item_command[i]) begin
        target[i] = nonempty[i] ? 4'b1111 : 4'b0000;
      end else begin
        target[i] = item_slice_select[i];
      end
    end

    assign credit_ok[i]    = &(credit_available | ~target[i]);
    assign wants_bypass[i] = mode_bypass && !item_command[i];
  end

  assign eligible[0] = item_valid[0] && run && !source_stall[0] && !second_first
                    && credit_ok[0] && (!wants_bypass[0] || bypass_free);
  assign eligible[1] = item_valid[1] && run && !source_stall[1] && !(first_first && item_command[0])
                    && credit_ok[1] && (!wants_bypass[1] || bypass_free);

  // One bypass record per cycle, alternating between streams
  assign contend    = eligible[0] && eligible[1] && wants_bypass[0] && wants_bypass[1];
  assign pick_first = first_first || (!second_first && !round_robin);

  assign go[0] = eligible[0] && (!contend || pick_first);
  assign go[1] = eligible[1] && (!contend || !pick_first) && (!first_first || go[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= 1'b0;
    end else if (contend) begin
      round_robin <= pick_first;
    end
  end

  // --------------------------------------------------------------------------
  // Commands taken early from the input buffer
  // --------------------------------------------------------------------------

  // A fence or quiet whose source has no record in flight needs no seal token
  // or lane, so it leaves the input buffer past records of other sources, and
  // also while records are held for a power transition. Waiting behind them
  // would break the bound on empty fences. A command of another source that
  // sits in the decode stage without slice credits does not hold it either.
  logic [1:0][1:0][4:0]  waiting_source;
  logic [1:0][1:0]       waiting_command;
  logic [1:0][1:0]       waiting_valid;
  logic [1:0][1:0][1:0]  waiting_order;
  logic [1:0][1:0][1:0]  waiting_position;
  logic [1:0][1:0]       waiting_free;
  logic [1:0][1:0][31:0] waiting_select;

  for (genvar i = 0; i < 2; i++) begin : g_waiting
    assign waiting_source[i][0]   = head_data[i][142:138];
    assign waiting_source[i][1]   = tail_data[i][142:138];
    assign waiting_command[i][0]  = head_data[i][143];
    assign waiting_command[i][1]  = tail_data[i][143];
    assign waiting_valid[i][0]    = head_valid[i];
    assign waiting_valid[i][1]    = tail_valid[i];
    assign waiting_order[i][0]    = head_order[i];
    assign waiting_order[i][1]    = tail_order[i];
    assign waiting_position[i][0] = {1'b0, item_valid[i]};
    assign waiting_position[i][1] = {1'b0, item_valid[i]} + 2'd1;
  end

  for (genvar i = 0; i < 2; i++) begin : g_early
    for (genvar r = 0; r < 2; r++) begin : g_role
      logic [4:0]  source;
      logic        own_ahead;
      logic        other_older;
      logic        busy;

      assign source = waiting_source[i][r];

      for (genvar s = 0; s < 32; s++) begin : g_select
        assign waiting_select[i][r][s] = (source == s[4:0]);
      end

      // Items of the same source ahead in this stream
      assign own_ahead = (item_valid[i] && (item_source[i] == source))
                      || ((r == 1) && (waiting_source[i][0] == source));

      // Older items of the same source in the other stream. A younger item
      // of the same source cannot leave ahead of this one, since skid_older
      // and this test hold it, so it must not hold this one either.
      assign other_older = (item_valid[1-i] && (item_source[1-i] == source) && (waiting_order[i][r] != 2'd0))
                        || (waiting_valid[1-i][0] && (waiting_source[1-i][0] == source)
                            && (waiting_order[i][r] > waiting_position[1-i][0]))
                        || (waiting_valid[1-i][1] && (waiting_source[1-i][1] == source)
                            && (waiting_order[i][r] > waiting_position[1-i][1]));

      // Pending, in flight or with records outstanding
      assign busy = |((pending | count_nonzero | accept_record[0] | accept_record[1]) & waiting_select[i][r])
                 || (accept_command[0] && (accept_command_source[0] == source))
                 || (accept_command[1] && (accept_command_source[1] == source));

      assign waiting_free[i][r] = waiting_valid[i][r] && waiting_command[i][r]
                               && !(go[i] && item_command[i])
                               && !own_ahead && !other_older && !busy;
    end

    assign extract_head[i]     = waiting_free[i][0] && !purge;
    assign extract_tail[i]     = waiting_free[i][1] && !waiting_free[i][0] && !purge;
    assign extract[i]          = extract_head[i] || extract_tail[i];
    assign extract_position[i] = extract_head[i] ? waiting_position[i][0] : waiting_position[i][1];
  end

  // Puts in the decode stage and the input buffer, by position in the stream
  for (genvar i = 0; i < 2; i++) begin : g_purge
    assign purge_item[i] = purge && item_valid[i] && !item_command[i];
    assign purge_head[i] = purge && head_valid[i] && !head_command[i];
    assign purge_tail[i] = purge && tail_valid[i] && !tail_data[i][143];

    assign purge_position[i] = item_valid[i] ? {purge_tail[i], purge_head[i], purge_item[i]}
                                             : {1'b0, purge_tail[i], purge_head[i]};

    // Reported as sent, so the drop marks their sources failed
    assign purge_sources[i] = (purge_item[i] ? item_source_select[i] : 32'd0)
                            | (purge_head[i] ? waiting_select[i][0] : 32'd0)
                            | (purge_tail[i] ? waiting_select[i][1] : 32'd0);
  end

  // --------------------------------------------------------------------------
  // Credits for each slice
  // --------------------------------------------------------------------------

  logic [3:0]         credit_returned;
  logic [3:0]         credit_next [4];

  // Packed, so that synthesis keeps named flops instead of a memory
  logic [3:0][3:0]    credit_count;

  for (genvar k = 0; k < 4; k++) begin : g_credit
    assign credit_used[k] = (go[0] && target[0][k]) || (go[1] && target[1][k]);
    assign credit_next[k] = credit_count[k] - {3'd0, credit_used[k]} + {3'd0, credit_returned[k]};

    // Reloaded while the slice is held in reset
    always_ff @(posedge clk) begin
      if (!rst_n || slices_reset) begin
        credit_count[k]     <= SLICE_QUEUE_DEPTH;
        credit_available[k] <= 1'b1;
        credit_returned[k]  <= 1'b0;
      end else begin
        credit_count[k]     <= credit_next[k];
        credit_available[k] <= (credit_next[k] != 4'd0);
        credit_returned[k]  <= slice_credit[k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lanes to the slices
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < 2; i++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n || slices_reset) begin
        lane_valid[i] <= 4'd0;
      end else begin
        lane_valid[i] <= go[i] ? target[i] : 4'd0;
      end
    end

    // Shared by all four slices and qualified by the lane valids
    always_ff @(posedge clk) begin
      lane_seal[i]   <= item_command[i];
      lane_source[i] <= item_source[i];
      lane_buffer[i] <= item_destination[i][9:2];
      lane_record[i] <= item_record[i];
    end
  end

  // --------------------------------------------------------------------------
  // Bypass register
  // --------------------------------------------------------------------------

  logic               bypass_load;
  logic               bypass_second;
  logic               bypass_clock;

  assign bypass_load   = (go[0] && wants_bypass[0]) || (go[1] && wants_bypass[1]);
  assign bypass_second = !(go[0] && wants_bypass[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= bypass_load || (bypass_valid && !bypass_ready);
    end
  end

  oab_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (bypass_load),
    .test_enable (scan_en),
    .gated_clock (bypass_clock)
  );

  always_ff @(posedge bypass_clock) begin
    bypass_source      <= item_source[bypass_second];
    bypass_destination <= item_destination[bypass_second];
    bypass_record      <= item_record[bypass_second];
  end

  // --------------------------------------------------------------------------
  // Acceptance report to the fence tracker
  // --------------------------------------------------------------------------

  // At most one command of each stream, from the decode stage or taken early
  for (genvar i = 0; i < 2; i++) begin : g_report
    logic        command_go;
    logic        command_quiet;
    logic [4:0]  command_source;
    logic [31:0] command_select;

    assign command_go     = go[i] && item_command[i];
    assign command_source = extract_head[i] ? waiting_source[i][0]
                          : extract_tail[i] ? waiting_source[i][1] : item_source[i];
    assign command_select = extract_head[i] ? waiting_select[i][0]
                          : extract_tail[i] ? waiting_select[i][1] : item_source_select[i];
    assign command_quiet  = extract_head[i] ? head_data[i][120]
                          : extract_tail[i] ? tail_data[i][120] : item_quiet[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        accept_record[i]         <= 32'd0;
        accept_command[i]        <= 1'b0;
        accept_quiet[i]          <= 1'b0;
        accept_command_source[i] <= 5'd0;
        accept_command_select[i] <= 32'd0;
        accept_nonempty[i]       <= 1'b0;
      end else begin
        accept_record[i]         <= ((go[i] && !item_command[i]) ? item_source_select[i] : 32'd0) | purge_sources[i];
        accept_command[i]        <= command_go || extract[i];
        accept_quiet[i]          <= command_quiet;
        accept_command_source[i] <= command_source;
        accept_command_select[i] <= (command_go || extract[i]) ? command_select : 32'd0;
        accept_nonempty[i]       <= command_go && nonempty[i];
      end
    end
  end

endmodule
