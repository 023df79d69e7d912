// ============================================================================
// oab_egress_output.sv
// Egress output registers with registered ready
// ============================================================================

module oab_egress_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bist_busy,
  input  logic         bist_capture,

  input  logic         read_valid,
  input  logic         read_last,
  input  logic [511:0] bank_a_data,
  input  logic [511:0] bank_b_data,
  input  logic [63:0]  header_data,
  output logic         capture,
  output logic         discard,
  output logic [1:0]   occupied,

  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [511:0] egr_data,
  output logic [63:0]  egr_header,
  output logic         egr_last,

  output logic [511:0] entry0_data,
  output logic [511:0] entry1_data,
  output logic [63:0]  entry0_header
);

  // --------------------------------------------------------------------------
  // Transfer tracking
  // --------------------------------------------------------------------------

  // egr_ready only enters a register. A beat shown in one cycle is known to be
  // taken in the next, so two entries alternate and the one shown is chosen
  // from registers alone.
  logic       ready_held;
  logic       shown;
  logic       select_base;
  logic       taken;
  logic       select;
  logic [1:0] entry_valid;
  logic [1:0] freed;
  logic [1:0] free;
  logic       fill_select;
  logic [1:0] remaining;

  assign taken  = shown & ready_held;
  assign select = select_base ^ taken;

  assign freed[0] = taken & ~select_base;
  assign freed[1] = taken & select_base;
  assign free     = ~entry_valid | freed;

  assign capture   = read_valid & free[fill_select];
  assign discard   = read_valid & ~free[fill_select];
  assign remaining = entry_valid & ~freed;
  assign occupied  = {1'b0, remaining[0]} + {1'b0, remaining[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_held  <= 1'b0;
      shown       <= 1'b0;
      select_base <= 1'b0;
      entry_valid <= 2'b00;
      fill_select <= 1'b0;
    end else begin
      ready_held  <= egr_ready;
      shown       <= egr_valid;
      select_base <= select;
      entry_valid[0] <= remaining[0] | (capture & ~fill_select);
      entry_valid[1] <= remaining[1] | (capture & fill_select);
      if (capture) begin
        fill_select <= ~fill_select;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // Beats are read in slot order and slot s is in bank s[0], so entry j only
  // ever holds beats of bank j and captures that bank with no multiplexer
  logic [1:0]         load;
  logic [1:0]         entry_clock;
  logic [1:0][511:0]  bank_data;
  logic [1:0][511:0]  entry_data;
  logic [1:0][63:0]   entry_header;
  logic [1:0]         entry_last;

  assign load[0]      = (capture & ~fill_select) | bist_capture;
  assign load[1]      = (capture & fill_select) | bist_capture;
  assign bank_data[0] = bank_a_data;
  assign bank_data[1] = bank_b_data;

  for (genvar j = 0; j < 2; j++) begin : g_entry
    oab_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load[j]),
      .test_enable (scan_en),
      .gated_clock (entry_clock[j])
    );

    logic [511:0] data_held;
    logic [63:0]  header_held;

    always_ff @(posedge entry_clock[j]) begin
      data_held   <= bank_data[j];
      header_held <= header_data;
    end

    assign entry_data[j]   = data_held;
    assign entry_header[j] = header_held;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_last[j] <= 1'b0;
      end else if (load[j]) begin
        entry_last[j] <= read_last;
      end
    end
  end

  assign entry0_data   = entry_data[0];
  assign entry1_data   = entry_data[1];
  assign entry0_header = entry_header[0];

  // --------------------------------------------------------------------------
  // Egress port
  // --------------------------------------------------------------------------

  // Valid is forced low at once when the clk domain enters reset
  logic show_zero;
  logic show_one;

  assign show_zero = ~select;
  assign show_one  = select;

  assign egr_valid  = ((show_zero & entry_valid[0]) | (show_one & entry_valid[1])) & rst_n & ~bist_busy;
  assign egr_data   = ({512{show_zero}} & entry_data[0]) | ({512{show_one}} & entry_data[1]);
  assign egr_header = ({64{show_zero}} & entry_header[0]) | ({64{show_one}} & entry_header[1]);
  assign egr_last   = (show_zero & entry_last[0]) | (show_one & entry_last[1]);

endmodule
