// ============================================================================
// oab_fence_window.sv
// Window of unacknowledged batch tags
// ============================================================================

module oab_fence_window (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        commit_valid,
  input  logic        ack_valid,
  input  logic [15:0] ack_tag,
  input  logic        errors_clear,

  output logic [15:0] oldest_tag,
  output logic [15:0] next_tag,
  output logic [15:0] outstanding,
  output logic        accept_stall,
  output logic [15:0] ack_skipped,
  output logic [15:0] ack_dropped
);

  localparam logic [15:0] WINDOW_LIMIT = 16'h8000;

  // --------------------------------------------------------------------------
  // Ack input register
  // --------------------------------------------------------------------------

  logic        ack_valid_held;
  logic [15:0] ack_tag_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_held <= 1'b0;
    end else begin
      ack_valid_held <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_tag_held <= ack_tag;
  end

  // --------------------------------------------------------------------------
  // Window test and oldest tag
  // --------------------------------------------------------------------------

  logic        window_wraps;
  logic        above_oldest;
  logic        below_next;
  logic        in_window;
  logic [15:0] distance;
  logic        skip_valid;
  logic [15:0] skip_count;
  logic        drop_valid;

  // Window is [oldest_tag, next_tag) modulo 2^16
  assign window_wraps = (next_tag < oldest_tag);
  assign above_oldest = (ack_tag_held >= oldest_tag);
  assign below_next   = (ack_tag_held < next_tag);
  assign in_window       = window_wraps ? (above_oldest || below_next) : (above_oldest && below_next);
  assign distance     = ack_tag_held - oldest_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_tag <= 16'd0;
      next_tag   <= 16'd0;
      skip_valid <= 1'b0;
      skip_count <= 16'd0;
      drop_valid <= 1'b0;
    end else begin
      if (commit_valid) begin
        next_tag <= next_tag + 16'd1;
      end
      if (ack_valid_held && in_window) begin
        oldest_tag <= ack_tag_held + 16'd1;
      end
      skip_valid <= ack_valid_held && in_window;
      skip_count <= distance;
      drop_valid <= ack_valid_held && !in_window;
    end
  end

  // --------------------------------------------------------------------------
  // Outstanding batches and the acceptance stall
  // --------------------------------------------------------------------------

  // Lags the oldest tag by one cycle, which only holds the stall longer
  logic [15:0] outstanding_next;

  assign outstanding_next = outstanding + {15'd0, commit_valid}
                          - (skip_valid ? skip_count + 16'd1 : 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding  <= 16'd0;
      accept_stall <= 1'b0;
    end else begin
      outstanding  <= outstanding_next;
      accept_stall <= (outstanding_next >= WINDOW_LIMIT);
    end
  end

  // --------------------------------------------------------------------------
  // Ack error counts
  // --------------------------------------------------------------------------

  logic [16:0] skipped_sum;

  assign skipped_sum = {1'b0, ack_skipped} + {1'b0, skip_count};

  always_ff @(posedge clk) begin
    if (!rst_n || errors_clear) begin
      ack_skipped <= 16'd0;
      ack_dropped <= 16'd0;
    end else begin
      if (skip_valid) begin
        ack_skipped <= skipped_sum[16] ? 16'hFFFF : skipped_sum[15:0];
      end
      if (drop_valid && (ack_dropped != 16'hFFFF)) begin
        ack_dropped <= ack_dropped + 16'd1;
      end
    end
  end

endmodule
