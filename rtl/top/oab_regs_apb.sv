// ============================================================================
// oab_regs_apb.sv
// APB slave and request side of the handshake
// ============================================================================

module oab_regs_apb (
  input  logic        pclk,
  input  logic        prst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        clk_ready
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT
  } state_type;

  // Synthesis keeps this encoding, so the state flops keep their names
  (* fsm_encoding = "none" *)
  state_type   state;
  logic        psel_held;
  logic        penable_held;
  logic        pwrite_held;
  logic [9:0]  paddr_held;
  logic [31:0] pwdata_held;
  logic        acknowledge_sync;
  logic        clk_ready_sync;
  logic [1:0]  primed;
  logic [1:0]  waited;
  logic        pready_last;
  logic [31:0] read_data;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      psel_held    <= 1'b0;
      penable_held <= 1'b0;
    end else begin
      psel_held    <= apb_psel;
      penable_held <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite_held <= apb_pwrite;
    paddr_held  <= apb_paddr[11:2];
    pwdata_held <= apb_pwdata;
  end

  // --------------------------------------------------------------------------
  // Synchronizers from the clk domain
  // --------------------------------------------------------------------------

  oab_sync #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  oab_sync #(
    .RESET_VALUE (1'b0)
  ) u_clk_ready_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .data_in  (clk_ready),
    .data_out (clk_ready_sync)
  );

  // Synchronizer outputs are trusted two cycles after prst_n
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      primed <= 2'b00;
    end else begin
      primed <= {primed[0], 1'b1};
    end
  end

  // --------------------------------------------------------------------------
  // Transfer sequence
  // --------------------------------------------------------------------------

  // A transfer starts at a setup phase, or at an access phase that was not
  // just completed (the held select lags by two cycles), so a transfer whose
  // setup phase fell in reset still starts. A new request
  // waits until the acknowledge of the previous one has fallen.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      pready_last <= 1'b0;
    end else begin
      pready_last <= apb_pready;
    end
  end

  // The ready flag seen in the first two cycles of WAIT was sampled before
  // the request rose. A clk side that leaves reset after such a sample still
  // takes the request, so only a later sample may end the transfer with an
  // error.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      waited <= 2'b00;
    end else if (state == WAIT) begin
      waited <= {waited[0], 1'b1};
    end else begin
      waited <= 2'b00;
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      state       <= IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      read_data   <= 32'd0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (psel_held && (!penable_held || (!apb_pready && !pready_last))) begin
            state <= START;
          end
        end
        START: begin
          if (primed[1] && !clk_ready_sync) begin
            state       <= IDLE;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (primed[1] && !acknowledge_sync) begin
            state   <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (acknowledge_sync) begin
            state       <= IDLE;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= response_error;
            read_data   <= response_data;
          end else if (waited[1] && !clk_ready_sync) begin
            state       <= IDLE;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end
        default: begin
          state   <= IDLE;
          request <= 1'b0;
        end
      endcase
    end
  end

  // Read data zero on an error
  // The error of a response that rst_n discards can change while this side
  // loads it, but the data cannot, so the data is gated after both
  // registers and the master sees either the held data or zero with the error.
  assign apb_prdata = apb_pslverr ? 32'd0 : read_data;

  // Held stable while the request is raised
  always_ff @(posedge pclk) begin
    if (state == IDLE) begin
      request_address <= paddr_held;
      request_write   <= pwrite_held;
      request_data    <= pwdata_held;
    end
  end

endmodule
