// ============================================================================
// oab_regs_file.sv
// Control and status registers in the clk domain
// ============================================================================

module oab_regs_file (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic        clk_ready,

  output logic        aggregate,
  output logic        bist_start,
  output logic [10:0] age_limit,
  output logic [31:0] failed_clear,
  output logic        ack_errors_clear,
  input  logic        aggregate_clear,

  input  logic        aggregating,
  input  logic        busy,
  input  logic        power_good,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [31:0] failed,
  input  logic [15:0] ack_skipped,
  input  logic [15:0] ack_dropped,
  input  logic [12:0] bist_result,
  input  logic [15:0] outstanding
);

  localparam logic [31:0] IDENTITY = 32'h0AB0_0001;

  localparam logic [2:0] ID          = 3'd0;
  localparam logic [2:0] CONTROL     = 3'd1;
  localparam logic [2:0] STATUS      = 3'd2;
  localparam logic [2:0] AGE_LIMIT   = 3'd3;
  localparam logic [2:0] FAILED      = 3'd4;
  localparam logic [2:0] ACK_ERRORS  = 3'd5;
  localparam logic [2:0] BIST_RESULT = 3'd6;
  localparam logic [2:0] OUTSTANDING = 3'd7;

  logic        request_sync;
  logic [1:0]  primed;
  logic        armed;
  logic        start;
  logic        pending;
  logic [9:0]  held_address;
  logic        held_write;
  logic [31:0] held_data;
  logic        mapped;
  logic [2:0]  word;
  logic [31:0] read_value;

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------

  oab_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // A request raised before or during reset is refused, so a transfer never
  // takes effect across a reset of the clk domain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed <= 2'b00;
      armed  <= 1'b0;
    end else begin
      primed <= {primed[0], 1'b1};
      if (primed[1] && !request_sync) begin
        armed <= 1'b1;
      end
    end
  end

  assign clk_ready = primed[0];

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------

  // The APB side holds address, direction and data from before it raises the
  // request until the acknowledge returns, so they cross flop to flop into
  // these registers on the synchronized request. Decode starts after them,
  // which keeps every crossing path free of logic.
  assign start = request_sync && !acknowledge && !pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      held_address <= request_address;
      held_write   <= request_write;
      held_data    <= request_data;
    end
  end

  // --------------------------------------------------------------------------
  // Decode and read multiplexer
  // --------------------------------------------------------------------------

  assign mapped = (held_address[9:3] == 7'd0);
  assign word   = held_address[2:0];

  always_comb begin
    case (word)
      ID:          read_value = IDENTITY;
      CONTROL:     read_value = {30'd0, bist_start, aggregate};
      STATUS:      read_value = {26'd0, bist_fail, bist_done, bist_busy, power_good, busy, aggregating};
      AGE_LIMIT:   read_value = {21'd0, age_limit};
      FAILED:      read_value = failed;
      ACK_ERRORS:  read_value = {ack_dropped, ack_skipped};
      BIST_RESULT: read_value = {19'd0, bist_result};
      OUTSTANDING: read_value = {16'd0, outstanding};
      default:     read_value = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Acknowledge and response
  // --------------------------------------------------------------------------

  // The response registers are set on the edge that raises the acknowledge
  // and hold until the next request, so they cross flop to flop as well.
  // rst_n turns the error on and leaves the data alone. An acknowledge that
  // the APB side has already synchronized then completes with an error for
  // the effect that the reset undid, and only that one bit can change under
  // the APB side's load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge    <= 1'b0;
      response_error <= 1'b1;
    end else if (pending) begin
      acknowledge    <= 1'b1;
      response_error <= !armed || !mapped;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pending && rst_n) begin
      response_data <= (armed && mapped && !held_write) ? read_value : 32'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------

  logic write_strobe;

  assign write_strobe = pending && armed && mapped && held_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aggregate        <= 1'b0;
      bist_start       <= 1'b0;
      age_limit        <= 11'd0;
      failed_clear     <= 32'd0;
      ack_errors_clear <= 1'b0;
    end else begin
      failed_clear     <= 32'd0;
      ack_errors_clear <= 1'b0;
      if (write_strobe && (word == CONTROL)) begin
        aggregate  <= held_data[0];
        bist_start <= held_data[1];
      end
      if (write_strobe && (word == AGE_LIMIT)) begin
        age_limit <= held_data[10:0];
      end
      if (write_strobe && (word == FAILED)) begin
        failed_clear <= held_data;
      end
      if (write_strobe && (word == ACK_ERRORS)) begin
        ack_errors_clear <= 1'b1;
      end

      // A regulator drop turns aggregation off until software enables it again
      if (aggregate_clear) begin
        aggregate <= 1'b0;
      end
    end
  end

endmodule
