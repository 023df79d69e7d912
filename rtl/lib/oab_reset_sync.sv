// ============================================================================
// oab_reset_sync.sv
// Reset synchronizer, asynchronous assertion
// ============================================================================

module oab_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan mode takes the reset straight from the pin, so the tester controls it
  assign rst_sync_n = scan_mode ? rst_n : second_stage;

endmodule
