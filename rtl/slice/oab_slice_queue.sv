// ============================================================================
// oab_slice_queue.sv
// Slice input registers and credited item queue
// ============================================================================

module oab_slice_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in0_valid,
  input  logic         in0_seal,
  input  logic [4:0]   in0_source,
  input  logic [7:0]   in0_buffer,
  input  logic [127:0] in0_record,
  input  logic         in1_valid,
  input  logic         in1_seal,
  input  logic [4:0]   in1_source,
  input  logic [7:0]   in1_buffer,
  input  logic [127:0] in1_record,
  output logic         in_credit,

  output logic [4:0]   count,
  output logic         head_parity,
  output logic [13:0]  third_item,
  output logic [13:0]  fourth_item,
  output logic [1:0]   incoming_count,
  output logic [13:0]  incoming_first,
  output logic [13:0]  incoming_second,
  output logic [127:0] even_record,
  output logic [127:0] odd_record,
  input  logic [1:0]   consume
);

  // Item layout: {seal, source, buffer, record}
  localparam int ITEM_BITS = 142;

  logic [1:0]           lane_valid;
  logic [ITEM_BITS-1:0] lane0_item;
  logic [ITEM_BITS-1:0] lane1_item;

  logic [13:0]          first_control;
  logic                 entry_arrives;

  logic [3:0]           write_pointer;
  logic [3:0]           read_pointer;
  logic [2:0][3:0]      read_pointer_after;
  logic [2:0][7:0]      even_select_after;
  logic [2:0][7:0]      odd_select_after;
  logic [2:0][4:0]      count_after;
  logic [7:0]           even_select;
  logic [7:0]           odd_select;
  logic [7:0]           even_next_select;
  logic [7:0]           odd_next_select;

  logic [ITEM_BITS-1:0] even_item;
  logic [ITEM_BITS-1:0] odd_item;
  logic [2:0]           even_write_row;
  logic [2:0]           odd_write_row;
  logic                 even_write;
  logic                 odd_write;
  logic [7:0]           even_row_write;
  logic [7:0]           odd_row_write;

  logic [ITEM_BITS-1:0] even_storage [8];
  logic [ITEM_BITS-1:0] odd_storage [8];
  logic [7:0]           even_row_clock;
  logic [7:0]           odd_row_clock;

  logic [13:0]          even_next;
  logic [13:0]          odd_next;

  logic [1:0]           consumed;
  logic [5:0]           spare;
  logic [5:0]           spare_after;
  logic                 credit_next;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 2'b00;
    end else begin
      lane_valid <= {in1_valid, in0_valid};
    end
  end

  always_ff @(posedge clk) begin
    lane0_item <= {in0_seal, in0_source, in0_buffer, in0_record};
    lane1_item <= {in1_seal, in1_source, in1_buffer, in1_record};
  end

  // Compaction of the arriving pair
  assign entry_arrives  = |lane_valid;
  assign incoming_count = {1'b0, lane_valid[0]} + {1'b0, lane_valid[1]};
  assign first_control  = lane_valid[0] ? lane0_item[ITEM_BITS-1 -: 14] : lane1_item[ITEM_BITS-1 -: 14];

  assign incoming_first  = first_control;
  assign incoming_second = lane1_item[ITEM_BITS-1 -: 14];

  // Even and odd item banks. Lane 0 goes to the bank named by the write
  // pointer and lane 1 fills the other slot, so each bank takes one of the
  // two lanes.
  assign even_item      = (lane_valid[0] && !write_pointer[0]) ? lane0_item : lane1_item;
  assign odd_item       = (lane_valid[0] && write_pointer[0]) ? lane0_item : lane1_item;
  assign even_write_row = write_pointer[0] ? write_pointer[3:1] + 3'd1 : write_pointer[3:1];
  assign odd_write_row  = write_pointer[3:1];
  assign even_write     = write_pointer[0] ? &lane_valid : entry_arrives;
  assign odd_write      = write_pointer[0] ? entry_arrives : &lane_valid;
  assign even_row_write = even_write ? 8'd1 << even_write_row : 8'd0;
  assign odd_row_write  = odd_write ? 8'd1 << odd_write_row : 8'd0;

  for (genvar line = 0; line < 8; line++) begin : g_row
    oab_clock_gate u_even_gate (
      .clk         (clk),
      .enable      (even_row_write[line]),
      .test_enable (scan_en),
      .gated_clock (even_row_clock[line])
    );

    oab_clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (odd_row_write[line]),
      .test_enable (scan_en),
      .gated_clock (odd_row_clock[line])
    );

    logic [ITEM_BITS-1:0] even_word;
    logic [ITEM_BITS-1:0] odd_word;

    always_ff @(posedge even_row_clock[line]) begin
      even_word <= even_item;
    end

    always_ff @(posedge odd_row_clock[line]) begin
      odd_word <= odd_item;
    end

    assign even_storage[line] = even_word;
    assign odd_storage[line]  = odd_word;
  end

  // Pointers and occupancy. Each state is prepared for every count of
  // consumed items, so the append decision only selects.
  always_comb begin
    for (int taken = 0; taken < 3; taken++) begin
      logic [3:0] pointer;

      pointer                   = read_pointer + 4'(taken);
      read_pointer_after[taken] = pointer;
      even_select_after[taken]  = 8'd1 << (pointer[0] ? pointer[3:1] + 3'd1 : pointer[3:1]);
      odd_select_after[taken]   = 8'd1 << pointer[3:1];
      count_after[taken]        = count + {3'b000, incoming_count} - 5'(taken);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      even_select   <= 8'd1;
      odd_select    <= 8'd1;
      count         <= 5'd0;
    end else begin
      write_pointer <= write_pointer + {2'b00, incoming_count};
      read_pointer  <= read_pointer_after[consume];
      even_select   <= even_select_after[consume];
      odd_select    <= odd_select_after[consume];
      count         <= count_after[consume];
    end
  end

  // One-hot row selects
  assign even_next_select = {even_select[6:0], even_select[7]};
  assign odd_next_select  = {odd_select[6:0], odd_select[7]};

  // Records of the two oldest items
  assign head_parity = read_pointer[0];

  always_comb begin
    even_record = '0;
    odd_record  = '0;
    even_next   = '0;
    odd_next    = '0;
    for (int index = 0; index < 8; index++) begin
      even_record = even_record | ({128{even_select[index]}} & even_storage[index][127:0]);
      odd_record  = odd_record | ({128{odd_select[index]}} & odd_storage[index][127:0]);
      even_next   = even_next | ({14{even_next_select[index]}} & even_storage[index][ITEM_BITS-1 -: 14]);
      odd_next    = odd_next | ({14{odd_next_select[index]}} & odd_storage[index][ITEM_BITS-1 -: 14]);
    end
  end

  // Control of the third and fourth items
  assign third_item  = read_pointer[0] ? odd_next : even_next;
  assign fourth_item = read_pointer[0] ? even_next : odd_next;

  // Credits
  // Every credit held by the top reserves two item slots, because an entry
  // may carry two items. A credit returns once two unreserved slots are free.
  // Freed slots count a cycle late, which keeps the credit off the append
  // decision.
  assign spare_after = spare + {4'd0, consumed} - {4'd0, incoming_count} + {4'd0, entry_arrives, 1'b0};
  assign credit_next = spare_after >= 6'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consumed  <= 2'd0;
      spare     <= 6'd0;
      in_credit <= 1'b0;
    end else begin
      consumed  <= consume;
      spare     <= spare_after - {4'd0, credit_next, 1'b0};
      in_credit <= credit_next;
    end
  end

endmodule
