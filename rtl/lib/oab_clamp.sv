// ============================================================================
// oab_clamp.sv
// Isolation clamp of one slice output bus
// ============================================================================

module oab_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             clamp,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic pass;

  assign pass = ~clamp;

  // Kit AND cells, kept through synthesis, force the bus idle while clamped
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    (* keep, dont_touch = "true" *)
    AND2x2_ASAP7_75t_R u_and (
      .A (data_in[i]),
      .B (pass),
      .Y (data_out[i])
    );
  end

endmodule
