// ============================================================================
// oab_egress_fifo.sv
// Egress FIFO banks, header rows and beat reader
// ============================================================================

module oab_egress_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bist_busy,

  input  logic         west_slot,
  input  logic         east_slot,
  input  logic         take_west,
  input  logic         take_east,
  input  logic         take_bypass,
  input  logic         bypass_waiting,
  input  logic         kill,
  input  logic [511:0] west_data,
  input  logic [511:0] east_data,
  input  logic [127:0] bypass_record,

  input  logic         header_write_enable,
  input  logic [5:0]   header_write_address,
  input  logic [63:0]  header_write_data,
  input  logic [6:0]   committed,
  input  logic [63:0]  two_beats,

  output logic         read_valid,
  output logic         read_last,
  input  logic         capture,
  input  logic         discard,
  input  logic [1:0]   occupied,
  output logic [511:0] bank_a_data,
  output logic [511:0] bank_b_data,
  output logic [63:0]  header_data,

  output logic         release_slot,
  output logic         release_row,

  input  logic         bist_select,
  input  logic         bist_short_enable,
  input  logic         bist_write,
  input  logic         bist_header_read,
  input  logic         bist_header_write,
  input  logic [5:0]   bist_address,
  input  logic         bist_value
);

  // --------------------------------------------------------------------------
  // Second stage and write register
  // --------------------------------------------------------------------------

  // Beat slot s lives in bank s[0] at row s[6:1], so consecutive beats alternate banks
  logic         take_any;
  logic [511:0] second_stage;
  logic [511:0] write_data;
  logic         write_clock;
  logic [6:0]   write_slot;

  logic         slot_busy;
  logic         write_load;

  assign take_any  = take_west | take_east | take_bypass;
  assign slot_busy = west_slot | east_slot;

  // The write register follows the arrival slots, which are registers, and
  // loads in every slot and whenever a bypass record waits. The beat's valid
  // and the bypass admission reach only the slot counter and the bank
  // requests. A load that nothing takes writes no bank, since a bank writes
  // the register only in the cycle after its write request.
  assign write_load   = slot_busy | bypass_waiting;
  assign second_stage = ({512{west_slot}} & west_data)
                      | ({512{east_slot}} & east_data)
                      | {384'd0, {128{~slot_busy}} & bypass_record};

  oab_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= second_stage;
  end

  // A killed batch gives back the slot of its first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 7'd0;
    end else if (kill) begin
      write_slot <= write_slot - 7'd1;
    end else if (take_any) begin
      write_slot <= write_slot + 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Reader
  // --------------------------------------------------------------------------

  // Reads run ahead of the output registers; a beat that finds no free entry
  // is dropped and read again, and reads issued after it are ignored by epoch
  logic [6:0] read_batch;
  logic       read_beat;
  logic [6:0] read_slot;
  logic       epoch;
  logic       batch_ready;
  logic       beat_last;
  logic       bank_taken;
  logic       write_possible;
  logic       throttle;
  logic       issue;

  logic       first_valid;
  logic       first_epoch;
  logic [6:0] first_slot;
  logic [6:0] first_batch;
  logic       first_beat;
  logic       first_last;
  logic       second_valid;
  logic       second_epoch;
  logic [6:0] second_slot;
  logic [6:0] second_batch;
  logic       second_beat;
  logic       second_last;
  logic       first_current;
  logic [2:0] outstanding;

  // A bypass record that may be taken counts as a write, which keeps the
  // destination checks of its admission off the read decision
  assign write_possible = take_west | take_east | bypass_waiting;
  assign batch_ready    = (read_batch != committed);
  assign beat_last      = read_beat | ~two_beats[read_batch[5:0]];
  assign bank_taken     = write_possible & (write_slot[0] == read_slot[0]);
  assign first_current  = first_valid & (first_epoch == epoch);
  assign read_valid     = second_valid & (second_epoch == epoch);
  assign outstanding    = {1'b0, occupied} + {2'd0, first_current} + {2'd0, read_valid};
  assign throttle       = (outstanding > 3'd3);
  assign issue          = batch_ready & ~bank_taken & ~throttle & ~bist_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_batch <= 7'd0;
      read_beat  <= 1'b0;
      read_slot  <= 7'd0;
      epoch      <= 1'b0;
    end else if (discard) begin
      read_batch <= second_batch;
      read_beat  <= second_beat;
      read_slot  <= second_slot;
      epoch      <= ~epoch;
    end else if (issue) begin
      read_slot <= read_slot + 7'd1;
      if (beat_last) begin
        read_batch <= read_batch + 7'd1;
        read_beat  <= 1'b0;
      end else begin
        read_beat <= 1'b1;
      end
    end
  end

  // Two stages follow a read: macro access, then capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= issue;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_epoch  <= epoch;
    first_slot   <= read_slot;
    first_batch  <= read_batch;
    first_beat   <= read_beat;
    first_last   <= beat_last;
    second_epoch <= first_epoch;
    second_slot  <= first_slot;
    second_batch <= first_batch;
    second_beat  <= first_beat;
    second_last  <= first_last;
  end

  assign read_last    = second_last;
  assign release_slot = capture;
  assign release_row  = capture & second_last;

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------

  // Writes have priority; the reader waits for the other bank
  logic [1:0]      bank_enable;
  logic [1:0]      bank_write;
  logic [1:0][5:0] bank_address;
  logic [1:0]      write_request;
  logic [1:0]      read_request;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign write_request[b] = take_any & (write_slot[0] == 1'(b));
    assign read_request[b]  = issue & (read_slot[0] == 1'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable[b] <= 1'b0;
        bank_write[b]  <= 1'b0;
      end else begin
        bank_enable[b] <= write_request[b] | read_request[b];
        bank_write[b]  <= write_request[b];
      end
    end

    always_ff @(posedge clk) begin
      if (write_request[b]) begin
        bank_address[b] <= write_slot[6:1];
      end else begin
        bank_address[b] <= read_slot[6:1];
      end
    end
  end

  // Bank a holds even slots in macros 0 and 1, bank b odd slots in macros 2 and 3
  oab_ram_64x256 u_data0 (
    .clk          (clk),
    .enable       (bank_enable[0]),
    .write        (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (write_data[255:0]),
    .read_data    (bank_a_data[255:0]),
    .bist_select  (bist_select),
    .bist_enable  (bist_short_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value)
  );

  oab_ram_64x256 u_data1 (
    .clk          (clk),
    .enable       (bank_enable[0]),
    .write        (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (write_data[511:256]),
    .read_data    (bank_a_data[511:256]),
    .bist_select  (bist_select),
    .bist_enable  (bist_short_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value)
  );

  oab_ram_64x256 u_data2 (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write        (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (write_data[255:0]),
    .read_data    (bank_b_data[255:0]),
    .bist_select  (bist_select),
    .bist_enable  (bist_short_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value)
  );

  oab_ram_64x256 u_data3 (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write        (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (write_data[511:256]),
    .read_data    (bank_b_data[511:256]),
    .bist_select  (bist_select),
    .bist_enable  (bist_short_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value)
  );

  // --------------------------------------------------------------------------
  // Header rows
  // --------------------------------------------------------------------------

  logic       header_read_enable;
  logic [5:0] header_read_address;

  assign header_read_enable  = first_valid;
  assign header_read_address = first_batch[5:0];

  oab_regfile_64x64 u_header (
    .clk                (clk),
    .read_enable        (header_read_enable),
    .read_address       (header_read_address),
    .read_data          (header_data),
    .write_enable       (header_write_enable),
    .write_address      (header_write_address),
    .write_mask         ({64{1'b1}}),
    .write_data         (header_write_data),
    .bist_select        (bist_select),
    .bist_read_enable   (bist_header_read),
    .bist_read_address  (bist_address),
    .bist_write_enable  (bist_header_write),
    .bist_write_address (bist_address),
    .bist_value         (bist_value)
  );

endmodule
