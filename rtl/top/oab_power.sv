// ============================================================================
// oab_power.sv
// Slice power sequencer, clamps and slice reset
// ============================================================================

module oab_power (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,

  input  logic aggregate,
  input  logic counts_zero,
  input  logic in_flight,
  input  logic pwr_agg_ok,

  output logic pwr_agg_req,
  output logic clamp,
  output logic slice_rst_n,
  output logic slices_reset,
  output logic flush,
  output logic mode_slices,
  output logic mode_bypass,
  output logic discard_partial,
  output logic mark_failed,
  output logic drop_stall,
  output logic aggregate_clear,

  output logic aggregating,
  output logic busy,
  output logic power_good
);

  typedef enum logic [3:0] {
    OFF,
    ENABLE_DRAIN,
    ENABLE_WAIT_LOW,
    ENABLE_WAIT_HIGH,
    ENABLE_RESET,
    ON,
    DISABLE_FLUSH,
    DISABLE_OFF,
    DROP_DRAIN,
    DROP_MARK
  } state_type;

  localparam logic [4:0] SETTLE_CYCLES = 5'd8;
  localparam logic [4:0] RESET_CYCLES  = 5'd16;

  // Synthesis keeps this encoding, so the state flops keep their names
  (* fsm_encoding = "none" *)
  state_type  state;
  state_type  next_state;
  logic [4:0] timer;
  logic       timer_done;
  logic       restart_timer;
  logic       drained;
  logic       slices_used;

  // These registers stay off the scan chains
  logic       clamp_register;
  logic       slice_reset_register;
  logic       request_register;

  // --------------------------------------------------------------------------
  // Power-good synchronizer
  // --------------------------------------------------------------------------

  oab_sync #(
    .RESET_VALUE (1'b0)
  ) u_power_good (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (pwr_agg_ok),
    .data_out (power_good)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // Counts and in_flight lag the last dispatch by a few cycles
  assign timer_done = (timer >= SETTLE_CYCLES);
  assign drained    = timer_done && counts_zero && !in_flight;

  // CONTROL.aggregate is read only in OFF and ON, so a value written during
  // a sequence is acted on when it ends. A regulator drop is not deferred.
  always_comb begin
    next_state    = state;
    restart_timer = 1'b0;
    case (state)
      OFF: begin
        if (aggregate) begin
          next_state    = ENABLE_DRAIN;
          restart_timer = 1'b1;
        end
      end
      ENABLE_DRAIN: begin
        if (drained) begin
          next_state = ENABLE_WAIT_LOW;
        end
      end
      // An old power-good from an earlier request is never trusted
      ENABLE_WAIT_LOW: begin
        if (!power_good) begin
          next_state = ENABLE_WAIT_HIGH;
        end
      end
      ENABLE_WAIT_HIGH: begin
        if (power_good) begin
          next_state    = ENABLE_RESET;
          restart_timer = 1'b1;
        end
      end
      ENABLE_RESET: begin
        if (!power_good) begin
          next_state    = DROP_DRAIN;
          restart_timer = 1'b1;
        end else if (timer == RESET_CYCLES - 5'd1) begin
          next_state = ON;
        end
      end
      ON: begin
        if (!power_good) begin
          next_state    = DROP_DRAIN;
          restart_timer = 1'b1;
        end else if (!aggregate) begin
          next_state    = DISABLE_FLUSH;
          restart_timer = 1'b1;
        end
      end
      DISABLE_FLUSH: begin
        if (!power_good) begin
          next_state    = DROP_DRAIN;
          restart_timer = 1'b1;
        end else if (drained) begin
          next_state = DISABLE_OFF;
        end
      end
      DISABLE_OFF: begin
        next_state = OFF;
      end
      // Batches already in the top enter the FIFO before sources are failed
      DROP_DRAIN: begin
        if (in_flight) begin
          restart_timer = 1'b1;
        end else if (timer_done) begin
          next_state = DROP_MARK;
        end
      end
      DROP_MARK: begin
        next_state = OFF;
      end
      default: begin
        next_state = OFF;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= OFF;
      timer <= 5'd0;
    end else begin
      state <= next_state;
      if (restart_timer) begin
        timer <= 5'd0;
      end else if (timer != 5'd31) begin
        timer <= timer + 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Registered controls
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_register       <= 1'b1;
      slice_reset_register <= 1'b1;
      request_register     <= 1'b0;
      flush                <= 1'b0;
      mode_bypass          <= 1'b0;
      discard_partial      <= 1'b0;
      mark_failed          <= 1'b0;
      drop_stall           <= 1'b0;
      slices_used          <= 1'b0;
      aggregate_clear      <= 1'b0;
    end else begin
      // The clamps open one cycle after the slice reset releases, so slice
      // outputs leave reset behind the clamps, and both close in the same cycle
      clamp_register       <= ((next_state != ON) && (next_state != DISABLE_FLUSH)) || slice_reset_register;
      slice_reset_register <= (next_state != ON) && (next_state != DISABLE_FLUSH);
      request_register     <= (next_state == ENABLE_WAIT_HIGH) || (next_state == ENABLE_RESET)
                           || (next_state == ON) || (next_state == DISABLE_FLUSH);
      flush                <= (next_state == DISABLE_FLUSH);
      mode_bypass          <= (next_state == OFF) && !aggregate;
      discard_partial      <= (next_state == DROP_DRAIN) && (state != DROP_DRAIN);
      mark_failed          <= (next_state == DROP_MARK);
      aggregate_clear      <= (next_state == DROP_DRAIN) && (state != DROP_DRAIN);

      // Puts held in ingress are discarded only at a drop after the slices
      // were released. A drop during the enable sequence finds the slices
      // empty, so its held puts leave on bypass with no older put lost.
      if (next_state == ON) begin
        slices_used <= 1'b1;
      end else if (next_state == OFF) begin
        slices_used <= 1'b0;
      end
      drop_stall <= ((next_state == DROP_DRAIN) || (next_state == DROP_MARK)) && slices_used;
    end
  end

  // Scan releases the slices through gates after the registers
  assign clamp        = clamp_register && !scan_mode;
  assign slice_rst_n  = !slice_reset_register || scan_mode;
  assign pwr_agg_req  = request_register || scan_mode;
  assign slices_reset = slice_reset_register;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aggregating <= 1'b0;
      busy        <= 1'b0;
    end else begin
      aggregating <= (next_state == ON);
      busy        <= (next_state != OFF) && (next_state != ON);
    end
  end

  assign mode_slices = aggregating;

endmodule
