// ============================================================================
// oab_egress_landing.sv
// First arbiter stage register of one slice pair
// ============================================================================

module oab_egress_landing (
  input  logic         clk,

  input  logic         select_first,
  input  logic         select_second,

  input  logic         first_valid,
  input  logic         first_last,
  input  logic [53:0]  first_header,
  input  logic [511:0] first_data,

  input  logic         second_valid,
  input  logic         second_last,
  input  logic [53:0]  second_header,
  input  logic [511:0] second_data,

  output logic         landing_valid,
  output logic         landing_last,
  output logic [53:0]  landing_header,
  output logic [511:0] landing_data
);

  // The grant schedule never selects both slices, so an AND-OR is the multiplexer
  always_ff @(posedge clk) begin
    landing_valid  <= (select_first & first_valid) | (select_second & second_valid);
    landing_last   <= (select_first & first_last) | (select_second & second_last);
    landing_header <= ({54{select_first}} & first_header) | ({54{select_second}} & second_header);
    landing_data   <= ({512{select_first}} & first_data) | ({512{select_second}} & second_data);
  end

endmodule
