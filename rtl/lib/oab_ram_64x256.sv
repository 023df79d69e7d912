// ============================================================================
// oab_ram_64x256.sv
// Egress FIFO data macro with BIST multiplexer
// ============================================================================

module oab_ram_64x256 (
  input  logic         clk,

  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,

  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [5:0]   bist_address,
  input  logic         bist_value
);

  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_address;
  logic [255:0] macro_write_data;

  // BIST multiplexer
  assign macro_enable     = bist_select ? bist_enable  : enable;
  assign macro_write      = bist_select ? bist_write   : write;
  assign macro_address    = bist_select ? bist_address : address;
  assign macro_write_data = bist_select ? {256{bist_value}} : write_data;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

endmodule
