// ============================================================================
// oab_tb_regulator.sv
// Board regulator model for VDD_AGG power-good
// ============================================================================

module oab_tb_regulator (
  input  logic clk,
  input  logic request,
  input  logic fault,
  input  int   rise_cycles,
  input  int   hold_cycles,
  output logic power_good,
  output logic early_request
);

  logic request_seen = 1'b0;
  logic fault_held = 1'b0;
  int   count = 0;

  initial begin
    power_good = 1'b0;
    early_request = 1'b0;
  end

  // Power-good rises rise_cycles after the request and falls hold_cycles
  // after the request is withdrawn. A fault pulls it low at once and keeps
  // it low until the request falls.
  always @(negedge clk) begin
    if (request && !request_seen && power_good) begin
      early_request <= 1'b1;
    end
    request_seen <= request;

    if (fault || fault_held) begin
      power_good <= 1'b0;
      count <= 0;
      fault_held <= request;
    end
    else if (request) begin
      if (!power_good) begin
        count <= count + 1;
        if (count + 1 >= rise_cycles) begin
          power_good <= 1'b1;
          count <= 0;
        end
      end
      else begin
        count <= 0;
      end
    end
    else begin
      if (power_good) begin
        count <= count + 1;
        if (count + 1 >= hold_cycles) begin
          power_good <= 1'b0;
          count <= 0;
        end
      end
      else begin
        count <= 0;
      end
    end
  end

endmodule
