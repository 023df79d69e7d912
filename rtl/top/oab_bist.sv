// ============================================================================
// oab_bist.sv
// March BIST of the top macros and slice results
// ============================================================================

module oab_bist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        slices_on,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [12:0] result,

  output logic        slice_bist_start,
  input  logic [3:0]  slice_bist_done,
  input  logic [3:0]  slice_bist_fail,

  output logic        bist_select,
  output logic        bist_long_enable,
  output logic        bist_short_enable,
  output logic        bist_write,
  output logic        bist_header_read,
  output logic        bist_header_write,
  output logic [7:0]  bist_address,
  output logic        bist_value,
  input  logic [8:0]  bist_ones,
  input  logic [8:0]  bist_zeros
);

  // --------------------------------------------------------------------------
  // March sequencer
  // --------------------------------------------------------------------------

  // One register stage to the macros and one capture stage in oab_egress
  // put the compare three cycles after the sequencer issues a read
  logic       march_start;
  logic       march_busy;
  logic       march_done;
  logic [7:0] march_address;
  logic       march_enable;
  logic       march_write;
  logic       march_value;
  logic       check;
  logic       check_value;
  logic [7:0] check_address;

  oab_march #(
    .ADDR_BITS    (8),
    .READ_LATENCY (3)
  ) u_march (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (march_start),
    .busy          (march_busy),
    .done          (march_done),
    .address       (march_address),
    .enable        (march_enable),
    .write         (march_write),
    .value         (march_value),
    .check         (check),
    .check_value   (check_value),
    .check_address (check_address)
  );

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  logic start_previous;
  logic start_rise;
  logic top_started;
  logic top_finished;
  logic slices_run;
  logic slices_finished;
  logic finish;

  // A start held high through reset is not an edge, as in the sequencer
  assign start_rise = start & ~start_previous & ~busy;

  // The sequencer takes only the edge, which starts it in the same cycles.
  // Its start register then differs from start_previous, so synthesis keeps
  // both.
  assign march_start = start & ~start_previous;

  assign top_finished    = top_started & ~march_busy;
  assign slices_finished = ~slices_run | ~slices_on | (&slice_bist_done);
  assign finish          = busy & top_finished & slices_finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_previous   <= 1'b1;
      busy             <= 1'b0;
      done             <= 1'b0;
      top_started      <= 1'b0;
      slices_run       <= 1'b0;
      slice_bist_start <= 1'b0;
    end else begin
      start_previous   <= start;

      // A slice ends its march only while its start is high, so the start is
      // held for the whole run, whatever CONTROL.bist_start does meanwhile
      slice_bist_start <= busy & ~finish & slices_run & slices_on;

      if (start_rise) begin
        busy        <= 1'b1;
        top_started <= 1'b0;
        slices_run  <= slices_on;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (march_busy) begin
        top_started <= 1'b1;
      end

      if (!start) begin
        done <= 1'b0;
      end else if (finish) begin
        done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macro drive
  // --------------------------------------------------------------------------

  // 64-row macros take part while the upper address bits are zero
  logic short_range;

  assign short_range = (march_address[7:6] == 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_select       <= 1'b0;
      bist_long_enable  <= 1'b0;
      bist_short_enable <= 1'b0;
      bist_write        <= 1'b0;
      bist_header_read  <= 1'b0;
      bist_header_write <= 1'b0;
    end else begin
      bist_select       <= busy;
      bist_long_enable  <= march_enable;
      bist_short_enable <= march_enable & short_range;
      bist_write        <= march_write;
      bist_header_read  <= march_enable & ~march_write & short_range;
      bist_header_write <= march_enable & march_write & short_range;
    end
  end

  always_ff @(posedge clk) begin
    bist_address <= march_address;
    bist_value   <= march_value;
  end

  // --------------------------------------------------------------------------
  // Compare and results
  // --------------------------------------------------------------------------

  logic [8:0]      top_fail;
  logic [8:0]      mismatch;
  logic [8:0]      counted;
  logic [3:0]      slice_result;
  logic [1:0]      compare_value;
  logic [1:0][1:0] compare_range;

  // The compare stages follow the macro drive registers, which equal the
  // sequencer's first check stage. Its own check stages are left unused, so
  // synthesis has no duplicate registers to merge.
  always_ff @(posedge clk) begin
    compare_value <= {compare_value[0], bist_value};
    compare_range <= {compare_range[0], bist_address[7:6]};
  end

  assign mismatch = compare_value[1] ? ~bist_ones : ~bist_zeros;
  assign counted  = (compare_range[1] == 2'b00) ? 9'h1FF : 9'h00F;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_fail     <= 9'd0;
      slice_result <= 4'd0;
    end else if (start_rise) begin
      top_fail     <= 9'd0;
      slice_result <= 4'd0;
    end else begin
      if (check) begin
        top_fail <= top_fail | (mismatch & counted);
      end
      if (finish) begin
        slice_result <= (slices_run & slices_on) ? slice_bist_fail : 4'hF;
      end
    end
  end

  // The sequencer sees only the start edge, so its done is not used and the
  // run ends when the sequencer is idle
  logic unused_march;

  assign unused_march = ^{march_done, check_value, check_address};

  assign result = {slice_result, top_fail};
  assign fail   = |result;

endmodule
