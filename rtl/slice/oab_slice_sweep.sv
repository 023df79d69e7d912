// ============================================================================
// oab_slice_sweep.sv
// Descriptor banks and the seal sweep
// ============================================================================

module oab_slice_sweep #(
  parameter int DESC_BANKS = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                flush,
  input  logic [10:0]                         age_limit,

  input  logic                                bist_select,
  input  logic                                bist_read_enable,
  input  logic [7-$clog2(DESC_BANKS):0]       bist_read_address,
  input  logic                                bist_write_enable,
  input  logic [7-$clog2(DESC_BANKS):0]       bist_write_address,
  input  logic                                bist_value,
  input  logic                                bist_capture,
  output logic [DESC_BANKS-1:0][63:0]         bist_desc_data,

  input  logic [DESC_BANKS-1:0]               desc_write_enable,
  input  logic [DESC_BANKS-1:0][7-$clog2(DESC_BANKS):0] desc_write_row,
  input  logic [DESC_BANKS-1:0][7-$clog2(DESC_BANKS):0] desc_write_row_next,
  input  logic [DESC_BANKS-1:0][7:0]          desc_write_slots,
  input  logic [DESC_BANKS-1:0]               desc_write_age,
  input  logic [DESC_BANKS-1:0][4:0]          desc_write_even_source,
  input  logic [DESC_BANKS-1:0][4:0]          desc_write_odd_source,

  output logic [7-$clog2(DESC_BANKS):0]       fill_query_row,
  input  logic [DESC_BANKS-1:0][2:0]          fill_query_value,

  input  logic [1:0][7:0]                     update_buffer_next,
  input  logic [1:0]                          written_valid,
  input  logic [1:0][7:0]                     written_buffer,
  input  logic [1:0][2:0]                     written_fill,

  input  logic [1:0]                          token_valid,
  input  logic [1:0][4:0]                     token_source,

  output logic                                commit_request,
  output logic [7:0]                          commit_buffer,
  output logic [3:0]                          commit_count,
  output logic [39:0]                         commit_sources,
  input  logic                                commit_accept,

  input  logic                                fetch_request,
  input  logic [7:0]                          fetch_buffer,
  input  logic [1:0]                          fetch_entry,
  output logic                                fetch_accept,
  output logic                                fetch_done,
  output logic [1:0]                          fetch_done_entry,
  output logic [39:0]                         fetch_sources
);

  localparam int BANK_BITS = $clog2(DESC_BANKS);
  localparam int ROW_BITS  = 8 - BANK_BITS;

  typedef logic [ROW_BITS-1:0] row_t;

  // Registered inputs
  logic        flush_seen;
  logic [10:0] age_limit_seen;

  // Coarse time, one tick every 16 cycles
  logic [3:0]  tick;
  logic [11:0] time_now;

  // Sweep set
  logic [1:0]      token_seen;
  logic [1:0][4:0] token_seen_source;
  logic [31:0] active;
  logic [31:0] joined;
  row_t        end_row [32];

  // Issue, read and capture stages
  row_t                   issue_row;
  row_t                   evaluate_row;
  logic                   sweep_run;
  logic                   sweep_issue;
  logic                   fetch_issue;
  logic                   fetch_busy;
  logic [BANK_BITS-1:0]   fetch_bank;
  row_t                   fetch_row;

  logic [DESC_BANKS-1:0]  read_enable;
  row_t                   read_row [DESC_BANKS];

  logic                   read_sweep;
  logic                   read_fetch;
  row_t                   read_stage_row;
  logic [BANK_BITS-1:0]   read_fetch_bank;
  logic [1:0]             read_fetch_entry;

  logic                   data_sweep;
  logic                   data_fetch;
  row_t                   data_row;
  row_t                   data_read_row [DESC_BANKS];
  logic [BANK_BITS-1:0]   data_fetch_bank;
  logic [1:0]             data_fetch_entry;

  logic                   evaluate_sweep;
  logic                   evaluate_fetch;
  logic [BANK_BITS-1:0]   evaluate_fetch_bank;
  logic [1:0]             evaluate_fetch_entry;

  logic [DESC_BANKS-1:0][63:0] read_data;
  logic [DESC_BANKS-1:0][63:0] captured;
  logic [DESC_BANKS-1:0]       capture_clock;

  // Previous cycle's descriptor writes
  logic [DESC_BANKS-1:0]       previous_enable;
  row_t                        previous_row [DESC_BANKS];
  logic [DESC_BANKS-1:0][7:0]  previous_slots;
  logic [DESC_BANKS-1:0]       previous_age;
  logic [DESC_BANKS-1:0][4:0]  previous_even_source;
  logic [DESC_BANKS-1:0][4:0]  previous_odd_source;

  // Evaluation
  logic [DESC_BANKS-1:0][39:0] current_sources;
  logic [DESC_BANKS-1:0]       seal_wanted;
  logic                        blocked;
  logic                        rewind;
  logic                        accept_row;
  logic                        accepted;
  row_t                        accepted_row;
  logic [DESC_BANKS-1:0]       stall_banks;
  logic                        stalled;

  // Candidates, one per bank
  logic [DESC_BANKS-1:0]       candidate_valid;
  row_t                        candidate_row [DESC_BANKS];
  logic [DESC_BANKS-1:0][2:0]  candidate_fill;
  logic [DESC_BANKS-1:0][39:0] candidate_sources;
  logic [DESC_BANKS-1:0][2:0]  next_candidate_fill;
  logic [DESC_BANKS-1:0][2:0]  evaluate_fill;
  logic [DESC_BANKS-1:0][2:0]  current_fill;
  logic [DESC_BANKS-1:0]       first_written_hit;
  logic [DESC_BANKS-1:0]       second_written_hit;
  logic [DESC_BANKS-1:0][39:0] captured_sources;
  logic [DESC_BANKS-1:0]       row_written_hit;
  logic [BANK_BITS-1:0]        selected;
  logic                        any_candidate;

  // --------------------------------------------------------------------------
  // Merge of one bank's write into a descriptor's slot sources
  // --------------------------------------------------------------------------

  function automatic logic [39:0] merge_sources(
    input logic [39:0] sources,
    input logic        hit,
    input logic [7:0]  slots,
    input logic [4:0]  even_source,
    input logic [4:0]  odd_source
  );
    logic [39:0] result;
    result = sources;
    for (int j = 0; j < 8; j++) begin
      if (hit && slots[j]) begin
        result[5*j +: 5] = j[0] ? odd_source : even_source;
      end
    end
    return result;
  endfunction

  function automatic logic [2:0] track_fill(
    input logic [7:0] buffer,
    input logic [2:0] fill_value,
    input logic [1:0] valid,
    input logic [1:0][7:0] buffers,
    input logic [1:0][2:0] fills
  );
    logic [2:0] result;
    result = fill_value;
    if (valid[0] && (buffers[0] == buffer)) begin
      result = fills[0];
    end else if (valid[1] && (buffers[1] == buffer)) begin
      result = fills[1];
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Inputs and coarse time
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_seen     <= 1'b0;
      age_limit_seen <= 11'd0;
      tick           <= 4'd0;
      time_now       <= 12'd0;
    end else begin
      flush_seen     <= flush;
      age_limit_seen <= age_limit;
      tick           <= tick + 4'd1;
      if (tick == 4'd15) begin
        time_now <= time_now + 12'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor banks
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < DESC_BANKS; k++) begin : g_bank
    logic [63:0] write_mask;
    logic [63:0] write_data;

    for (genvar j = 0; j < 8; j++) begin : g_slot
      assign write_mask[5*j +: 5] = {5{desc_write_slots[k][j]}};
      if (j % 2 == 0) begin : g_even
        assign write_data[5*j +: 5] = desc_write_even_source[k];
      end else begin : g_odd
        assign write_data[5*j +: 5] = desc_write_odd_source[k];
      end
    end

    assign write_mask[63:40] = {12'd0, {12{desc_write_age[k]}}};
    assign write_data[63:40] = {12'd0, time_now};

    if (DESC_BANKS == 4) begin : g_quarter
      oab_regfile_64x64 u_regfile (
        .clk                (clk),
        .read_enable        (read_enable[k]),
        .read_address       (read_row[k]),
        .read_data          (read_data[k]),
        .write_enable       (desc_write_enable[k]),
        .write_address      (desc_write_row[k]),
        .write_mask         (write_mask),
        .write_data         (write_data),
        .bist_select        (bist_select),
        .bist_read_enable   (bist_read_enable),
        .bist_read_address  (bist_read_address),
        .bist_write_enable  (bist_write_enable),
        .bist_write_address (bist_write_address),
        .bist_value         (bist_value)
      );
    end else begin : g_half
      oab_regfile_128x64 u_regfile (
        .clk                (clk),
        .read_enable        (read_enable[k]),
        .read_address       (read_row[k]),
        .read_data          (read_data[k]),
        .write_enable       (desc_write_enable[k]),
        .write_address      (desc_write_row[k]),
        .write_mask         (write_mask),
        .write_data         (write_data),
        .bist_select        (bist_select),
        .bist_read_enable   (bist_read_enable),
        .bist_read_address  (bist_read_address),
        .bist_write_enable  (bist_write_enable),
        .bist_write_address (bist_write_address),
        .bist_value         (bist_value)
      );
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  assign fetch_bank = fetch_buffer[BANK_BITS-1:0];
  assign fetch_row  = fetch_buffer[7:BANK_BITS];
  assign fetch_busy = read_fetch || data_fetch || evaluate_fetch;
  assign stalled    = |(stall_banks & candidate_valid);
  assign sweep_run  = (|active) || flush_seen || (age_limit_seen != 11'd0);

  // A descriptor read for a seal's slot sources takes the sweep's slot
  assign fetch_issue  = fetch_request && !fetch_busy && !bist_select;
  assign fetch_accept = fetch_issue;
  assign sweep_issue  = sweep_run && !fetch_issue && !bist_select && !stalled && !rewind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable    <= '0;
      read_sweep     <= 1'b0;
      read_fetch     <= 1'b0;
      data_sweep     <= 1'b0;
      data_fetch     <= 1'b0;
      evaluate_sweep <= 1'b0;
      evaluate_fetch <= 1'b0;
      issue_row      <= '0;
      evaluate_row   <= '0;
      stall_banks    <= '0;
      rewind         <= 1'b0;
    end else begin
      for (int k = 0; k < DESC_BANKS; k++) begin
        read_enable[k] <= sweep_issue || (fetch_issue && (fetch_bank == k[BANK_BITS-1:0]));
      end

      // Rows already read behind a blocked row are dropped and read again,
      // from the cycle after the block
      read_sweep     <= sweep_issue && !blocked;
      read_fetch     <= fetch_issue;
      data_sweep     <= read_sweep && !blocked;
      data_fetch     <= read_fetch;
      evaluate_sweep <= data_sweep && !blocked;
      evaluate_fetch <= data_fetch;
      rewind         <= blocked;

      if (blocked) begin
        stall_banks <= seal_wanted & candidate_valid;
      end

      if (rewind) begin
        issue_row <= evaluate_row;
      end else if (sweep_issue) begin
        issue_row <= issue_row + row_t'(1);
      end

      if (accept_row) begin
        evaluate_row <= evaluate_row + row_t'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DESC_BANKS; k++) begin
      read_row[k]      <= fetch_issue ? fetch_row : issue_row;
      data_read_row[k] <= read_row[k];
    end
    read_stage_row       <= issue_row;
    data_row             <= read_stage_row;
    read_fetch_bank      <= fetch_bank;
    read_fetch_entry     <= fetch_entry;
    data_fetch_bank      <= read_fetch_bank;
    data_fetch_entry     <= read_fetch_entry;
    evaluate_fetch_bank  <= data_fetch_bank;
    evaluate_fetch_entry <= data_fetch_entry;
  end

  // --------------------------------------------------------------------------
  // Capture with forwarding of writes made since the read
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_enable <= '0;
    end else begin
      previous_enable <= desc_write_enable;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DESC_BANKS; k++) begin
      previous_row[k] <= desc_write_row[k];
    end
    previous_slots       <= desc_write_slots;
    previous_age         <= desc_write_age;
    previous_even_source <= desc_write_even_source;
    previous_odd_source  <= desc_write_odd_source;
  end

  for (genvar k = 0; k < DESC_BANKS; k++) begin : g_capture
    logic        current_hit;
    logic        previous_hit;
    logic [63:0] forward_select;
    logic [63:0] forward_value;
    logic        capture_enable;

    // A fetch keeps the word as read, since later writes to its buffer belong
    // to the next batch
    assign current_hit  = data_sweep && desc_write_enable[k] && (desc_write_row[k] == data_read_row[k]);
    assign previous_hit = data_sweep && previous_enable[k] && (previous_row[k] == data_read_row[k]);

    always_comb begin
      forward_select = '0;
      forward_value  = '0;
      for (int j = 0; j < 8; j++) begin
        if (current_hit && desc_write_slots[k][j]) begin
          forward_select[5*j +: 5] = 5'h1f;
          forward_value[5*j +: 5]  = j[0] ? desc_write_odd_source[k] : desc_write_even_source[k];
        end else if (previous_hit && previous_slots[k][j]) begin
          forward_select[5*j +: 5] = 5'h1f;
          forward_value[5*j +: 5]  = j[0] ? previous_odd_source[k] : previous_even_source[k];
        end
      end
      if ((current_hit && desc_write_age[k]) || (previous_hit && previous_age[k])) begin
        forward_select[51:40] = 12'hfff;
        forward_value[51:40]  = time_now;
      end
    end

    assign capture_enable = data_sweep || (data_fetch && (data_fetch_bank == k)) || bist_capture;

    oab_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable),
      .test_enable (scan_en),
      .gated_clock (capture_clock[k])
    );

    logic [63:0] word;

    // One multiplexer level between the macro output and the register
    always_ff @(posedge capture_clock[k]) begin
      for (int i = 0; i < 64; i++) begin
        word[i] <= forward_select[i] ? forward_value[i] : read_data[k][i];
      end
    end

    assign captured[k]         = word;
    assign captured_sources[k] = word[39:0];
  end

  assign bist_desc_data = captured;

  // --------------------------------------------------------------------------
  // Evaluation of one row in every bank
  // --------------------------------------------------------------------------

  // Fill counts are looked up while the row's descriptors are captured.
  // Registered counts lag the append decisions by one cycle, and the
  // update still waiting to be written is forwarded at every use.
  assign fill_query_row = data_row;

  // Buffer and row compares with the next cycle's writes are made here,
  // a cycle ahead, so the evaluation only selects
  always_ff @(posedge clk) begin
    evaluate_fill <= fill_query_value;
    for (int k = 0; k < DESC_BANKS; k++) begin
      first_written_hit[k]   <= update_buffer_next[0] == {data_row, k[BANK_BITS-1:0]};
      second_written_hit[k]  <= update_buffer_next[1] == {data_row, k[BANK_BITS-1:0]};
      row_written_hit[k]     <= desc_write_row_next[k] == data_row;
    end
  end

  always_comb begin
    for (int k = 0; k < DESC_BANKS; k++) begin
      if (written_valid[0] && first_written_hit[k]) begin
        current_fill[k] = written_fill[0];
      end else if (written_valid[1] && second_written_hit[k]) begin
        current_fill[k] = written_fill[1];
      end else begin
        current_fill[k] = evaluate_fill[k];
      end
    end
  end

  for (genvar k = 0; k < DESC_BANKS; k++) begin : g_evaluate
    logic       write_hit;
    logic [7:0] occupied;
    logic [7:0] listed;
    logic       expired;
    logic [11:0] elapsed;

    assign write_hit          = desc_write_enable[k] && row_written_hit[k];
    assign current_sources[k] = merge_sources(captured[k][39:0], write_hit, desc_write_slots[k],
                                              desc_write_even_source[k], desc_write_odd_source[k]);

    // The set is looked up on the captured sources and on the two sources
    // of the current write, so the merge does not delay the lookup
    logic listed_even;
    logic listed_odd;

    assign listed_even = active[desc_write_even_source[k]];
    assign listed_odd  = active[desc_write_odd_source[k]];

    always_comb begin
      for (int j = 0; j < 8; j++) begin
        occupied[j] = j < current_fill[k];
        if (write_hit && desc_write_slots[k][j]) begin
          listed[j] = j[0] ? listed_odd : listed_even;
        end else begin
          listed[j] = active[captured[k][5*j +: 5]];
        end
      end
    end

    // A slot 0 written now makes the buffer new, which never expires
    assign elapsed = time_now - captured[k][51:40];
    assign expired = (age_limit_seen != 11'd0) && (elapsed >= {1'b0, age_limit_seen}) &&
                     !(write_hit && desc_write_age[k]);

    // Every decision is qualified by the fill count, never by stale contents
    assign seal_wanted[k] = evaluate_sweep && (current_fill[k] != 3'd0) &&
                            ((|(occupied & listed)) || flush_seen || expired);
  end

  assign blocked    = |(seal_wanted & candidate_valid);
  assign accept_row = evaluate_sweep && !blocked;

  // --------------------------------------------------------------------------
  // Sweep set
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= accept_row;
    end
  end

  always_ff @(posedge clk) begin
    accepted_row      <= evaluate_row;
    token_seen_source <= token_source;
  end

  // Tokens join a cycle after the append stage takes them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_seen <= 2'b00;
    end else begin
      token_seen <= token_valid;
    end
  end

  // A token joins for one full pass from the next row to be evaluated, and a
  // token for a source already in the set restarts that source's pass. The
  // pass end is written a cycle after the join from registered state, and
  // the source leaves the set a cycle after its last row, so it may seal one
  // row more than it needs.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      logic joins;

      joins = (token_seen[0] && (token_seen_source[0] == s[4:0])) ||
              (token_seen[1] && (token_seen_source[1] == s[4:0]));

      if (!rst_n) begin
        active[s] <= 1'b0;
        joined[s] <= 1'b0;
      end else begin
        joined[s] <= joins;
        if (joins) begin
          active[s] <= 1'b1;
        end else if (!joined[s] && accepted && (end_row[s] == accepted_row)) begin
          active[s] <= 1'b0;
        end
      end

      if (joined[s]) begin
        end_row[s] <= accepted ? accepted_row : accepted_row - row_t'(1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Candidates and commit
  // --------------------------------------------------------------------------

  always_comb begin
    any_candidate = 1'b0;
    selected      = '0;
    for (int k = DESC_BANKS - 1; k >= 0; k--) begin
      if (candidate_valid[k]) begin
        any_candidate = 1'b1;
        selected      = k[BANK_BITS-1:0];
      end
    end
  end

  assign commit_request = any_candidate;
  assign commit_buffer  = {candidate_row[selected], selected};
  assign commit_count   = {1'b0, next_candidate_fill[selected]};
  assign commit_sources = merge_sources(candidate_sources[selected],
                                        desc_write_enable[selected] &&
                                        (desc_write_row[selected] == candidate_row[selected]),
                                        desc_write_slots[selected],
                                        desc_write_even_source[selected],
                                        desc_write_odd_source[selected]);

  // Candidate counts lag like the evaluated counts
  always_comb begin
    for (int k = 0; k < DESC_BANKS; k++) begin
      next_candidate_fill[k] = track_fill({candidate_row[k], k[BANK_BITS-1:0]}, candidate_fill[k],
                                          written_valid, written_buffer, written_fill);
    end
  end

  // A bank takes its seal whenever its candidate is free, even in a row
  // blocked by another bank. The blocked row is evaluated again later.
  // A candidate whose buffer emptied meanwhile is dropped.
  always_ff @(posedge clk) begin
    for (int k = 0; k < DESC_BANKS; k++) begin
      if (!rst_n) begin
        candidate_valid[k] <= 1'b0;
      end else if (seal_wanted[k] && !candidate_valid[k]) begin
        candidate_valid[k] <= current_fill[k] != 3'd0;
      end else if (commit_accept && (selected == k[BANK_BITS-1:0])) begin
        candidate_valid[k] <= 1'b0;
      end else begin
        candidate_valid[k] <= candidate_valid[k] && (next_candidate_fill[k] != 3'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DESC_BANKS; k++) begin
      logic hit;

      hit = desc_write_enable[k] && (desc_write_row[k] == candidate_row[k]);

      // A free candidate follows the evaluated row, and only its valid bit
      // depends on the seal decision
      if (!candidate_valid[k]) begin
        candidate_row[k]     <= evaluate_row;
        candidate_fill[k]    <= current_fill[k];
        candidate_sources[k] <= current_sources[k];
      end else begin
        candidate_fill[k]    <= next_candidate_fill[k];
        candidate_sources[k] <= merge_sources(candidate_sources[k], hit, desc_write_slots[k],
                                              desc_write_even_source[k], desc_write_odd_source[k]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fetched slot sources
  // --------------------------------------------------------------------------

  assign fetch_done       = evaluate_fetch;
  assign fetch_done_entry = evaluate_fetch_entry;
  assign fetch_sources    = captured_sources[evaluate_fetch_bank];

endmodule
