// ============================================================================
// oab_slice_queue.sv
// Slice input registers and credited item queue
// ============================================================================

module oab_slice_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_rst_n,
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

  output logic         count_small,
  output logic         count_three,
  output logic         head_parity,
  output logic [13:0]  third_item,
  output logic [13:0]  fourth_item,
  output logic [1:0]   incoming_count,
  output logic [13:0]  incoming_first,
  output logic [13:0]  incoming_second,
  output logic         incoming_lane0_valid,
  output logic [13:0]  incoming_lane0,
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
  logic [2:0]           small_after;
  logic [2:0]           three_after;
  logic [4:0]           count;
  logic [2:0]           taken_select;
  logic [3:0]           read_pointer_next;
  logic [7:0]           even_select_next;
  logic [7:0]           odd_select_next;
  logic [4:0]           count_next;
  logic                 small_next;
  logic                 three_next;
  logic [7:0]           even_select;
  logic [7:0]           odd_select;
  logic [7:0]           even_next_select;
  logic [7:0]           odd_next_select;
  logic [7:0]           even_later_select;
  logic [7:0]           odd_later_select;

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
  logic [13:0]          even_later;
  logic [13:0]          odd_later;
  logic [5:2][13:0]     ahead;
  logic [5:2][13:0]     item_at;
  logic [13:0]          third_next;
  logic [13:0]          fourth_next;

  logic [1:0]           consumed;
  logic [5:0]           spare;
  logic [5:0]           spare_after;
  logic                 credit_next;

  // Input registers
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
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

  assign incoming_lane0_valid = lane_valid[0];
  assign incoming_lane0       = lane0_item[ITEM_BITS-1 -: 14];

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
      small_after[taken]        = count_after[taken] <= 5'd2;
      three_after[taken]        = count_after[taken] == 5'd3;
    end
  end

  // The selection is an AND-OR of prepared states, which keeps synthesis
  // from sharing one adder behind the consume multiplexer
  always_comb begin
    for (int taken = 0; taken < 3; taken++) begin
      taken_select[taken] = consume == 2'(taken);
    end

    read_pointer_next = '0;
    even_select_next  = '0;
    odd_select_next   = '0;
    count_next        = '0;
    small_next        = 1'b0;
    three_next        = 1'b0;
    for (int taken = 0; taken < 3; taken++) begin
      read_pointer_next = read_pointer_next | ({4{taken_select[taken]}} & read_pointer_after[taken]);
      even_select_next  = even_select_next | ({8{taken_select[taken]}} & even_select_after[taken]);
      odd_select_next   = odd_select_next | ({8{taken_select[taken]}} & odd_select_after[taken]);
      count_next        = count_next | ({5{taken_select[taken]}} & count_after[taken]);
      small_next        = small_next | (taken_select[taken] && small_after[taken]);
      three_next        = three_next | (taken_select[taken] && three_after[taken]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      even_select   <= 8'd1;
      odd_select    <= 8'd1;
      count         <= 5'd0;
      count_small   <= 1'b1;
      count_three   <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'b00, incoming_count};
      read_pointer  <= read_pointer_next;
      even_select   <= even_select_next;
      odd_select    <= odd_select_next;
      count         <= count_next;
      count_small   <= small_next;
      count_three   <= three_next;
    end
  end

  // One-hot row selects
  assign even_next_select  = {even_select[6:0], even_select[7]};
  assign odd_next_select   = {odd_select[6:0], odd_select[7]};
  assign even_later_select = {even_select[5:0], even_select[7:6]};
  assign odd_later_select  = {odd_select[5:0], odd_select[7:6]};

  // Records of the two oldest items
  assign head_parity = read_pointer[0];

  always_comb begin
    even_record = '0;
    odd_record  = '0;
    even_next   = '0;
    odd_next    = '0;
    even_later  = '0;
    odd_later   = '0;
    for (int index = 0; index < 8; index++) begin
      even_record = even_record | ({128{even_select[index]}} & even_storage[index][127:0]);
      odd_record  = odd_record | ({128{odd_select[index]}} & odd_storage[index][127:0]);
      even_next   = even_next | ({14{even_next_select[index]}} & even_storage[index][ITEM_BITS-1 -: 14]);
      odd_next    = odd_next | ({14{odd_next_select[index]}} & odd_storage[index][ITEM_BITS-1 -: 14]);
      even_later  = even_later | ({14{even_later_select[index]}} & even_storage[index][ITEM_BITS-1 -: 14]);
      odd_later   = odd_later | ({14{odd_later_select[index]}} & odd_storage[index][ITEM_BITS-1 -: 14]);
    end
  end

  // Control of the third and fourth items, registered. Each is prepared for
  // every count of consumed items from the items two to five places behind
  // the read pointer, stored or arriving, so the append decision only
  // selects. A register is used only while its item exists.
  assign ahead[2] = read_pointer[0] ? odd_next : even_next;
  assign ahead[3] = read_pointer[0] ? even_next : odd_next;
  assign ahead[4] = read_pointer[0] ? odd_later : even_later;
  assign ahead[5] = read_pointer[0] ? even_later : odd_later;

  always_comb begin
    for (int place = 2; place < 6; place++) begin
      if (5'(place) < count) begin
        item_at[place] = ahead[place];
      end else if (5'(place) == count) begin
        item_at[place] = incoming_first;
      end else begin
        item_at[place] = incoming_second;
      end
    end

    third_next  = '0;
    fourth_next = '0;
    for (int taken = 0; taken < 3; taken++) begin
      third_next  = third_next | ({14{taken_select[taken]}} & item_at[taken + 2]);
      fourth_next = fourth_next | ({14{taken_select[taken]}} & item_at[taken + 3]);
    end
  end

  always_ff @(posedge clk) begin
    third_item  <= third_next;
    fourth_item <= fourth_next;
  end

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
