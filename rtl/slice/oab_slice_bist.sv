// ============================================================================
// oab_slice_bist.sv
// March C- engine for the twelve slice macros
// ============================================================================

module oab_slice_bist #(
  parameter int DESC_BANKS = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                bist_start,
  output logic                                bist_done,
  output logic                                bist_fail,

  output logic                                bist_select,
  output logic                                ram_enable,
  output logic                                ram_write,
  output logic [7:0]                          ram_address,
  output logic                                bist_value,
  output logic                                ram_capture,
  output logic                                regfile_read_enable,
  output logic                                regfile_write_enable,
  output logic [7-$clog2(DESC_BANKS):0]       regfile_address,
  output logic                                regfile_capture,

  input  logic [7:0][127:0]                   ram_data,
  input  logic [DESC_BANKS-1:0][63:0]         regfile_data
);

  localparam int ROW_BITS = 8 - $clog2(DESC_BANKS);

  logic                start_seen;
  logic                start_previous;
  logic                busy;
  logic [7:0]          address;
  logic                enable;
  logic                write;
  logic                value;
  logic                check;
  logic                check_value;
  logic [7:0]          check_address;
  logic                regfile_row;
  logic                regfile_check;
  logic [7:0]          ram_mismatch;
  logic [DESC_BANKS-1:0] regfile_mismatch;

  // Start input register, unreset so that a start held through reset is
  // not taken as an edge
  always_ff @(posedge clk) begin
    start_seen <= bist_start;
  end

  // One register stage sits between the sequencer and the macros, and one
  // capture register after them, so checks come three cycles after a read.
  oab_march #(
    .ADDR_BITS    (8),
    .READ_LATENCY (3)
  ) u_march (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start_seen),
    .busy          (busy),
    .done          (bist_done),
    .address       (address),
    .enable        (enable),
    .write         (write),
    .value         (value),
    .check         (check),
    .check_value   (check_value),
    .check_address (check_address)
  );

  // Descriptor banks have fewer rows and join only while the high bits are zero
  assign regfile_row = address[7:ROW_BITS] == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_select          <= 1'b0;
      ram_enable           <= 1'b0;
      ram_write            <= 1'b0;
      regfile_read_enable  <= 1'b0;
      regfile_write_enable <= 1'b0;
      ram_capture          <= 1'b0;
      regfile_capture      <= 1'b0;
    end else begin
      bist_select          <= busy;
      ram_enable           <= enable;
      ram_write            <= enable && write;
      regfile_read_enable  <= enable && !write && regfile_row;
      regfile_write_enable <= enable && write && regfile_row;
      ram_capture          <= ram_enable && !ram_write;
      regfile_capture      <= regfile_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    ram_address     <= address;
    regfile_address <= address[ROW_BITS-1:0];
    bist_value      <= value;
  end

  // Compare captured words with the expected background
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      ram_mismatch[k] = check_value ? !(&ram_data[k]) : (|ram_data[k]);
    end
    for (int k = 0; k < DESC_BANKS; k++) begin
      regfile_mismatch[k] = check_value ? !(&regfile_data[k]) : (|regfile_data[k]);
    end
  end

  assign regfile_check = check && (check_address[7:ROW_BITS] == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
      bist_fail      <= 1'b0;
    end else begin
      start_previous <= start_seen;
      if (start_seen && !start_previous && !busy) begin
        bist_fail <= 1'b0;
      end else if (check && (|ram_mismatch)) begin
        bist_fail <= 1'b1;
      end else if (regfile_check && (|regfile_mismatch)) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
