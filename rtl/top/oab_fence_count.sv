// ============================================================================
// oab_fence_count.sv
// Outstanding record count of each source
// ============================================================================

module oab_fence_count (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [1:0][31:0] accept_record,

  input  logic            commit_valid,
  input  logic [3:0]      commit_count,
  input  logic [39:0]     commit_sources,
  input  logic [15:0]     commit_tag,

  input  logic            clear,

  output logic [31:0]     count_nonzero,
  output logic            counts_zero,
  output logic [31:0]     commit_present,
  output logic [15:0]     commit_tag_held
);

  localparam int COUNT_BITS = 14;

  // --------------------------------------------------------------------------
  // Commit register and slot decode
  // --------------------------------------------------------------------------

  logic        commit_valid_held;
  logic [3:0]  commit_count_held;
  logic [39:0] commit_sources_held;
  logic [7:0]  slot_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid_held <= 1'b0;
    end else begin
      commit_valid_held <= commit_valid;
    end
  end

  always_ff @(posedge clk) begin
    commit_count_held   <= commit_count;
    commit_sources_held <= commit_sources;
    commit_tag_held     <= commit_tag;
  end

  for (genvar k = 0; k < 8; k++) begin : g_slot
    assign slot_valid[k] = commit_valid_held && (commit_count_held > k[3:0]);
  end

  // --------------------------------------------------------------------------
  // Per-source update
  // --------------------------------------------------------------------------

  logic [31:0]           slot_select [8];
  logic [3:0]            decrement [32];
  logic [COUNT_BITS-1:0] count [32];

  // One-hot source of each slot and lane
  for (genvar k = 0; k < 8; k++) begin : g_slot_select
    for (genvar s = 0; s < 32; s++) begin : g_source
      assign slot_select[k][s] = slot_valid[k] && (commit_sources_held[5*k +: 5] == s[4:0]);
    end
  end

  for (genvar s = 0; s < 32; s++) begin : g_source
    logic [1:0]            pair_sum [4];
    logic [2:0]            quad_sum [2];
    logic [3:0]            slot_total;
    logic [1:0]            increment;
    logic [4:0]            delta;
    logic [5:0]            low_sum;
    logic                  carry;
    logic                  borrow;
    logic [COUNT_BITS-5:0] high;
    logic [COUNT_BITS-5:0] ones_below;
    logic [COUNT_BITS-5:0] zeros_below;
    logic [COUNT_BITS-5:0] toggle;
    logic                  negative;
    logic                  next_zero;
    logic [COUNT_BITS-1:0] next_count;

    // Slots of this source in the commit, added as a tree
    for (genvar p = 0; p < 4; p++) begin : g_pair
      assign pair_sum[p] = {1'b0, slot_select[2*p][s]} + {1'b0, slot_select[2*p+1][s]};
    end
    assign quad_sum[0] = {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
    assign quad_sum[1] = {1'b0, pair_sum[2]} + {1'b0, pair_sum[3]};
    assign slot_total  = {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};

    assign commit_present[s] = |{slot_select[7][s], slot_select[6][s], slot_select[5][s], slot_select[4][s],
                                 slot_select[3][s], slot_select[2][s], slot_select[1][s], slot_select[0][s]};

    // The net change lies in -8..+2, so the low four bits are added and the
    // upper bits only count up or down by one.
    assign increment = {1'b0, accept_record[0][s]} + {1'b0, accept_record[1][s]};
    assign delta     = {3'd0, increment} - {1'b0, decrement[s]};
    assign low_sum   = {2'd0, count[s][3:0]} + {delta[4], delta};
    assign carry     = !low_sum[5] && low_sum[4];
    assign borrow    = low_sum[5];
    assign high      = count[s][COUNT_BITS-1:4];

    assign ones_below[0]  = 1'b1;
    assign zeros_below[0] = 1'b1;
    for (genvar b = 1; b < COUNT_BITS - 4; b++) begin : g_below
      assign ones_below[b]  = ones_below[b-1] && high[b-1];
      assign zeros_below[b] = zeros_below[b-1] && !high[b-1];
    end

    assign toggle   = (carry ? ones_below : '0) | (borrow ? zeros_below : '0);
    assign negative = borrow && (high == '0);

    // Never below zero
    assign next_count = negative ? '0 : {high ^ toggle, low_sum[3:0]};

    // Zero test from the operands, off the path through the upper bits
    assign next_zero = negative
                    || ((low_sum[3:0] == 4'd0)
                        && (((high == '0) && !carry && !borrow) || ((high == 'd1) && borrow)));

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        decrement[s]     <= 4'd0;
        count[s]         <= '0;
        count_nonzero[s] <= 1'b0;
      end else begin
        decrement[s]     <= slot_total;
        count[s]         <= next_count;
        count_nonzero[s] <= !next_zero;
      end
    end
  end

  // Registered so the sequencer sees a settled value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counts_zero <= 1'b1;
    end else begin
      counts_zero <= !(|count_nonzero);
    end
  end

endmodule
