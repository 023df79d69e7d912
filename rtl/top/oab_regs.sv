// ============================================================================
// oab_regs.sv
// APB register interface across pclk and clk
// ============================================================================

module oab_regs (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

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

  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        clk_ready;

  // APB side in the pclk domain
  oab_regs_apb u_apb (
    .pclk            (pclk),
    .prst_n          (prst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .clk_ready       (clk_ready)
  );

  // Registers in the clk domain
  oab_regs_file u_file (
    .clk              (clk),
    .rst_n            (rst_n),
    .request          (request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .response_error   (response_error),
    .clk_ready        (clk_ready),
    .aggregate        (aggregate),
    .bist_start       (bist_start),
    .age_limit        (age_limit),
    .failed_clear     (failed_clear),
    .ack_errors_clear (ack_errors_clear),
    .aggregate_clear  (aggregate_clear),
    .aggregating      (aggregating),
    .busy             (busy),
    .power_good       (power_good),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .failed           (failed),
    .ack_skipped      (ack_skipped),
    .ack_dropped      (ack_dropped),
    .bist_result      (bist_result),
    .outstanding      (outstanding)
  );

endmodule
