// ============================================================================
// oab_tb_apb.sv
// APB master of the testbench
// ============================================================================

module oab_tb_apb (
  input  logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // A transfer that sees no pready in this many pclk cycles has hung.
  localparam int TIMEOUT_CYCLES = 200;

  logic abort = 1'b0;
  int   last_wait_cycles = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'h0;
    pwdata = 32'h0;
  end

  // Drop the bus at once, as the master does when prst_n is asserted
  task automatic quit();
    abort = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // One transfer. With immediate set, the setup phase is driven at once so
  // that the next rising pclk edge samples it; otherwise it starts at the
  // next falling edge.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input bit immediate,
                          output logic [31:0] read_data, output bit error, output bit timed_out, output bit aborted);
    int waited;
    read_data = 32'h0;
    error = 1'b0;
    timed_out = 1'b0;
    aborted = 1'b0;
    abort = 1'b0;
    if (!immediate) begin
      @(negedge pclk);
    end

    // Setup phase
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    @(negedge pclk);
    if (abort) begin
      aborted = 1'b1;
      return;
    end

    // Access phase
    penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (abort) begin
        aborted = 1'b1;
        return;
      end
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        break;
      end
      waited++;
      if (waited >= TIMEOUT_CYCLES) begin
        timed_out = 1'b1;
        break;
      end
    end
    last_wait_cycles = waited;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

endmodule
