// ============================================================================
// oab_fence_tags.sv
// Last batch tag of each source and its ack
// ============================================================================

module oab_fence_tags (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] commit_present,
  input  logic [15:0] commit_tag,
  input  logic [15:0] oldest_tag,
  input  logic [15:0] next_tag,

  output logic [31:0] last_acked
);

  logic [15:0] last_tag [32];
  logic [31:0] tag_valid;
  logic [31:0] tag_clock;

  // --------------------------------------------------------------------------
  // Tag of the last batch that held each source
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < 32; s++) begin : g_source
    oab_clock_gate u_gate (
      .clk         (clk),
      .enable      (commit_present[s]),
      .test_enable (scan_en),
      .gated_clock (tag_clock[s])
    );

    logic [15:0] stored;

    always_ff @(posedge tag_clock[s]) begin
      stored <= commit_tag;
    end

    assign last_tag[s] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 32'd0;
    end else begin
      tag_valid <= tag_valid | commit_present;
    end
  end

  // --------------------------------------------------------------------------
  // Scan of one source per cycle against the ack window
  // --------------------------------------------------------------------------

  // A tag is tested each 32 cycles, so a quiet waits at most that long after
  // its ack, and a tag older than the window never wraps back into it.
  logic [4:0]  scan_pointer;
  logic [4:0]  scan_source;
  logic [15:0] scan_tag;
  logic        scan_valid;
  logic        scan_outside;
  logic        window_wraps;
  logic        above_oldest;
  logic        below_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_pointer <= 5'd0;
      scan_source  <= 5'd0;
      scan_valid   <= 1'b0;
    end else begin
      scan_pointer <= scan_pointer + 5'd1;
      scan_source  <= scan_pointer;
      scan_valid   <= tag_valid[scan_pointer] && !commit_present[scan_pointer];
    end
  end

  always_ff @(posedge clk) begin
    scan_tag <= last_tag[scan_pointer];
  end

  assign window_wraps = (next_tag < oldest_tag);
  assign above_oldest = (scan_tag >= oldest_tag);
  assign below_next   = (scan_tag < next_tag);
  assign scan_outside = window_wraps ? !(above_oldest || below_next) : !(above_oldest && below_next);

  // A new commit of the source clears its flag and wins over the scan
  for (genvar s = 0; s < 32; s++) begin : g_acked
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_acked[s] <= 1'b1;
      end else if (commit_present[s]) begin
        last_acked[s] <= 1'b0;
      end else if (scan_valid && scan_outside && (scan_source == s[4:0])) begin
        last_acked[s] <= 1'b1;
      end
    end
  end

endmodule
