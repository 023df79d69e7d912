// ============================================================================
// oab_egress_commit.sv
// Pending batches, tag assignment, headers and commit report
// ============================================================================

module oab_egress_commit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [9:0]  push_destination,
  input  logic [3:0]  push_count,
  input  logic [39:0] push_sources,
  input  logic        push_bypass,
  input  logic        kill,

  input  logic        sequence_valid,
  input  logic [31:0] sequence_value,

  input  logic        accept_stall,

  output logic        header_write_enable,
  output logic [5:0]  header_write_address,
  output logic [63:0] header_write_data,

  output logic        commit_valid,
  output logic [3:0]  commit_count,
  output logic [39:0] commit_sources,
  output logic [15:0] commit_tag,
  output logic [6:0]  committed,
  output logic [63:0] two_beats
);

  // --------------------------------------------------------------------------
  // Pending entries
  // --------------------------------------------------------------------------

  // Entries are pushed at the second stage, given their header when the
  // sequence arrives, and committed in the same order
  logic [3:0][9:0]  entry_destination;
  logic [3:0][3:0]  entry_count;
  logic [3:0][39:0] entry_sources;
  logic [3:0]       entry_bypass;
  logic [2:0]       tail;
  logic [2:0]       written;
  logic [2:0]       head;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        entry_clock;
    logic [9:0]  destination_held;
    logic [3:0]  count_held;
    logic [39:0] sources_held;
    logic        bypass_held;

    oab_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (tail[1:0] == 2'(e))),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      destination_held <= push_destination;
      count_held       <= push_count;
      sources_held     <= push_sources;
      bypass_held      <= push_bypass;
    end

    assign entry_destination[e] = destination_held;
    assign entry_count[e]       = count_held;
    assign entry_sources[e]     = sources_held;
    assign entry_bypass[e]      = bypass_held;
  end

  // A killed batch is always the newest entry, pushed the cycle before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail    <= 3'd0;
      written <= 3'd0;
      head    <= 3'd0;
    end else begin
      tail <= tail + {2'd0, push} - {2'd0, kill};
      if (sequence_valid) begin
        written <= written + 3'd1;
      end
      if (commit_valid) begin
        head <= head + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Header write
  // --------------------------------------------------------------------------

  // Rows follow tags, so the row of a batch is the low bits of its tag
  logic [15:0] header_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_write_enable <= 1'b0;
      header_tag          <= 16'd0;
    end else begin
      header_write_enable <= sequence_valid;
      if (sequence_valid) begin
        header_tag <= header_tag + 16'd1;
      end
    end
  end

  // Beats of each row, known to the reader in the cycle after its commit
  always_ff @(posedge clk) begin
    if (sequence_valid) begin
      two_beats[header_tag[5:0]] <= (entry_count[written[1:0]] > 4'd4);
    end
  end

  logic header_clock;

  oab_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (sequence_valid),
    .test_enable (scan_en),
    .gated_clock (header_clock)
  );

  always_ff @(posedge header_clock) begin
    header_write_data <= {entry_destination[written[1:0]], entry_count[written[1:0]], sequence_value,
                          header_tag, entry_bypass[written[1:0]], 1'b0};
  end

  // Row address from the tag field
  assign header_write_address = header_write_data[7:2];

  // --------------------------------------------------------------------------
  // Commit report
  // --------------------------------------------------------------------------

  // The report is combinational so that the window stall already counts it
  // in the next cycle, which keeps the window at exactly its limit. A batch
  // commits in the cycle its header register is loaded, because the reader
  // cannot reach the header row before the write one cycle later.
  logic [15:0] commit_next;

  assign commit_valid   = ((head != written) | sequence_valid) & ~accept_stall;
  assign commit_count   = entry_count[head[1:0]];
  assign commit_sources = entry_sources[head[1:0]];
  assign commit_tag     = commit_next;
  assign committed      = commit_next[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_next <= 16'd0;
    end else if (commit_valid) begin
      commit_next <= commit_next + 16'd1;
    end
  end

endmodule
