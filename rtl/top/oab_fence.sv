// ============================================================================
// oab_fence.sv
// Fence and quiet tracking with completion ports
// ============================================================================

module oab_fence (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [1:0][31:0] accept_record,
  input  logic [1:0]       accept_command,
  input  logic [1:0]       accept_quiet,
  input  logic [1:0][4:0]  accept_command_source,
  input  logic [1:0][31:0] accept_command_select,
  input  logic [1:0]       accept_nonempty,

  input  logic            commit_valid,
  input  logic [3:0]      commit_count,
  input  logic [39:0]     commit_sources,
  input  logic [15:0]     commit_tag,
  output logic            accept_stall,

  input  logic            ack_valid,
  input  logic [15:0]     ack_tag,

  input  logic            mark_failed,
  input  logic [31:0]     failed_clear,
  input  logic            ack_errors_clear,

  output logic [31:0]     pending,
  output logic [31:0]     count_nonzero,
  output logic            counts_zero,

  output logic            rec0_done_valid,
  output logic [4:0]      rec0_done_src,
  output logic            rec0_done_quiet,
  output logic            rec0_done_error,
  output logic            rec1_done_valid,
  output logic [4:0]      rec1_done_src,
  output logic            rec1_done_quiet,
  output logic            rec1_done_error,

  output logic [31:0]     failed,
  output logic [15:0]     ack_skipped,
  output logic [15:0]     ack_dropped,
  output logic [15:0]     outstanding
);

  logic [31:0] commit_present;
  logic [15:0] commit_tag_held;
  logic [15:0] oldest_tag;
  logic [15:0] next_tag;
  logic [31:0] last_acked;

  // --------------------------------------------------------------------------
  // Counts, window and tags
  // --------------------------------------------------------------------------

  oab_fence_count u_count (
    .clk             (clk),
    .rst_n           (rst_n),
    .accept_record   (accept_record),
    .commit_valid    (commit_valid),
    .commit_count    (commit_count),
    .commit_sources  (commit_sources),
    .commit_tag      (commit_tag),
    .clear           (mark_failed),
    .count_nonzero   (count_nonzero),
    .counts_zero     (counts_zero),
    .commit_present  (commit_present),
    .commit_tag_held (commit_tag_held)
  );

  oab_fence_window u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .commit_valid (commit_valid),
    .ack_valid    (ack_valid),
    .ack_tag      (ack_tag),
    .errors_clear (ack_errors_clear),
    .oldest_tag   (oldest_tag),
    .next_tag     (next_tag),
    .outstanding  (outstanding),
    .accept_stall (accept_stall),
    .ack_skipped  (ack_skipped),
    .ack_dropped  (ack_dropped)
  );

  oab_fence_tags u_tags (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .commit_present (commit_present),
    .commit_tag     (commit_tag_held),
    .oldest_tag     (oldest_tag),
    .next_tag       (next_tag),
    .last_acked     (last_acked)
  );

  // --------------------------------------------------------------------------
  // Commands from the acceptance report
  // --------------------------------------------------------------------------

  logic [1:0][31:0] command_select;
  logic [1:0]       command_acked;
  logic [1:0]       command_failed;
  logic [1:0]       fast;
  logic [31:0]      pending_set;
  logic [31:0]      pending_clear;
  logic [31:0]      stream_of;
  logic [31:0]      quiet_of;
  logic [31:0]      error_pending;
  logic [31:0]      ready;

  for (genvar i = 0; i < 2; i++) begin : g_command
    assign command_select[i] = accept_command_select[i];

    assign command_acked[i]  = |(command_select[i] & last_acked);
    assign command_failed[i] = |(command_select[i] & failed);

    // Empty fences, and quiets whose last batch is acknowledged, leave at once
    assign fast[i] = accept_command[i] && !accept_nonempty[i]
                  && (!accept_quiet[i] || command_acked[i]);
  end

  assign pending_set = (fast[0] ? 32'd0 : command_select[0])
                     | (fast[1] ? 32'd0 : command_select[1]);

  // --------------------------------------------------------------------------
  // Pending state of each source
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < 32; s++) begin : g_pending
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[s]       <= 1'b0;
        stream_of[s]     <= 1'b0;
        quiet_of[s]      <= 1'b0;
        error_pending[s] <= 1'b0;
        ready[s]         <= 1'b0;
      end else begin
        if (pending_set[s]) begin
          pending[s]   <= 1'b1;
          stream_of[s] <= !command_select[0][s];
          quiet_of[s]  <= command_select[0][s] ? accept_quiet[0] : accept_quiet[1];
        end else if (pending_clear[s]) begin
          pending[s] <= 1'b0;
        end

        // A regulator drop completes the fence or quiet with an error
        if (pending_clear[s]) begin
          error_pending[s] <= 1'b0;
        end else if (mark_failed && pending[s] && count_nonzero[s]) begin
          error_pending[s] <= 1'b1;
        end

        // A source completed this cycle is masked by its pending bit next cycle
        ready[s] <= pending[s]
                 && ((!count_nonzero[s] && (!quiet_of[s] || last_acked[s])) || error_pending[s]);
      end
    end
  end

  // Failed flags, set by a regulator drop and cleared by software
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed <= 32'd0;
    end else begin
      failed <= (failed & ~failed_clear) | (mark_failed ? count_nonzero : 32'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Completion port of each stream
  // --------------------------------------------------------------------------

  logic [1:0][31:0] candidate;
  logic [1:0][31:0] chosen;
  logic [1:0][31:0] lower;
  logic [1:0][4:0]  chosen_source;
  logic [1:0]       done_valid;
  logic [1:0][4:0]  done_source;
  logic [1:0]       done_quiet;
  logic [1:0]       done_error;

  for (genvar i = 0; i < 2; i++) begin : g_port
    assign candidate[i] = ready & pending & (i == 0 ? ~stream_of : stream_of);

    // Lowest source first
    assign lower[i][0] = 1'b0;
    for (genvar s = 1; s < 32; s++) begin : g_lower
      assign lower[i][s] = |candidate[i][s-1:0];
    end
    assign chosen[i] = candidate[i] & ~lower[i];

    always_comb begin
      chosen_source[i] = 5'd0;
      for (int s = 0; s < 32; s++) begin
        if (chosen[i][s]) begin
          chosen_source[i] = chosen_source[i] | s[4:0];
        end
      end
    end

    // Empty fences have priority on the port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done_valid[i]  <= 1'b0;
        done_source[i] <= 5'd0;
        done_quiet[i]  <= 1'b0;
        done_error[i]  <= 1'b0;
      end else if (fast[i]) begin
        done_valid[i]  <= 1'b1;
        done_source[i] <= accept_command_source[i];
        done_quiet[i]  <= accept_quiet[i];
        done_error[i]  <= command_failed[i];
      end else begin
        done_valid[i]  <= |candidate[i];
        done_source[i] <= chosen_source[i];
        done_quiet[i]  <= |(chosen[i] & quiet_of);
        done_error[i]  <= |(chosen[i] & (failed | error_pending));
      end
    end
  end

  assign pending_clear = (fast[0] ? 32'd0 : chosen[0]) | (fast[1] ? 32'd0 : chosen[1]);

  assign rec0_done_valid = done_valid[0];
  assign rec0_done_src   = done_source[0];
  assign rec0_done_quiet = done_quiet[0];
  assign rec0_done_error = done_error[0];
  assign rec1_done_valid = done_valid[1];
  assign rec1_done_src   = done_source[1];
  assign rec1_done_quiet = done_quiet[1];
  assign rec1_done_error = done_error[1];

endmodule
