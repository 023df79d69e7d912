// ============================================================================
// oab_egress_arbiter.sv
// Slice grants, arrival slots, bypass admission and room
// ============================================================================

module oab_egress_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             bist_busy,
  input  logic             init_busy,

  input  logic [3:0]       request,
  output logic [3:0]       grant,
  output logic [3:0]       owner,

  input  logic             west_valid,
  input  logic             west_last,
  input  logic [53:0]      west_header,
  input  logic             east_valid,
  input  logic             east_last,
  input  logic [53:0]      east_header,

  input  logic             bypass_valid,
  output logic             bypass_ready,
  input  logic [4:0]       bypass_source,
  input  logic [9:0]       bypass_destination,
  input  logic [127:0]     bypass_record,
  output logic [127:0]     queued_record,

  output logic             west_slot,
  output logic             east_slot,
  output logic             take_west,
  output logic             take_east,
  output logic             take_bypass,
  output logic             bypass_waiting,
  output logic             kill,

  output logic             lookup_valid,
  output logic [1:0]       lookup_macro,
  output logic [7:0]       lookup_row,
  output logic [9:0]       lookup_destination,
  output logic [3:0]       lookup_count,
  output logic [39:0]      lookup_sources,
  output logic             lookup_bypass,

  input  logic [2:0]       stage_valid,
  input  logic [2:0][1:0]  stage_macro,
  input  logic [2:0][7:0]  stage_row,

  input  logic             release_slot,
  input  logic             release_row,
  input  logic             release_pending,

  output logic             in_flight
);

  localparam logic [7:0] DATA_SLOTS    = 8'd128;
  localparam logic [6:0] HEADER_ROWS   = 7'd64;
  localparam logic [2:0] PENDING_DEPTH = 3'd4;

  // --------------------------------------------------------------------------
  // Grant pipeline
  // --------------------------------------------------------------------------

  // A grant in cycle t lands in cycle t+3 and its second beat in t+4
  logic [3:0] grant_next;
  logic [3:0] grant_delay1;
  logic [3:0] grant_delay2;
  logic [3:0] grant_delay3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant        <= 4'b0000;
      grant_delay1 <= 4'b0000;
      grant_delay2 <= 4'b0000;
      grant_delay3 <= 4'b0000;
      owner        <= 4'b0000;
    end else begin
      grant        <= grant_next;
      grant_delay1 <= grant;
      grant_delay2 <= grant_delay1;
      grant_delay3 <= grant_delay2;
      owner        <= grant_delay1 | grant_delay2;
    end
  end

  // --------------------------------------------------------------------------
  // Arrival slots at the second stage
  // --------------------------------------------------------------------------

  logic        west_first;
  logic        east_first;
  logic        expect_west;
  logic        expect_east;
  logic        slot_busy;
  logic        first_valid;
  logic        wasted;
  logic        single;
  logic [1:0]  slice_macro;
  logic [53:0] slice_header;

  assign west_first = grant_delay3[0] | grant_delay3[2];
  assign east_first = grant_delay3[1] | grant_delay3[3];
  assign slot_busy  = west_first | east_first | expect_west | expect_east;

  assign take_west = (west_first | expect_west) & west_valid;
  assign take_east = (east_first | expect_east) & east_valid;

  // A second beat missing from its slot means the slice was clamped mid-batch
  assign kill = (expect_west & ~west_valid) | (expect_east & ~east_valid);

  assign first_valid = (west_first & west_valid) | (east_first & east_valid);
  assign wasted      = (west_first & ~west_valid) | (east_first & ~east_valid);
  assign single      = (west_first & west_valid & west_last) | (east_first & east_valid & east_last);

  assign slice_macro  = {grant_delay3[2] | grant_delay3[3], grant_delay3[1] | grant_delay3[3]};
  assign slice_header = west_first ? west_header : east_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_west <= 1'b0;
      expect_east <= 1'b0;
    end else begin
      expect_west <= west_first & west_valid & ~west_last;
      expect_east <= east_first & east_valid & ~east_last;
    end
  end

  // Registered slots for the FIFO's write select
  // Each equals first | expect of its side in the same cycle. They are
  // registers of their own so that placement puts them beside their 640
  // loads in the FIFO rather than beside the grant pipeline. One grant at
  // most every two cycles keeps the two slots apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_slot <= 1'b0;
      east_slot <= 1'b0;
    end else begin
      west_slot <= grant_delay2[0] | grant_delay2[2] | (west_first & west_valid & ~west_last);
      east_slot <= grant_delay2[1] | grant_delay2[3] | (east_first & east_valid & ~east_last);
    end
  end

  // --------------------------------------------------------------------------
  // Room in the FIFO, header rows and pending commits
  // --------------------------------------------------------------------------

  logic [7:0] data_used;
  logic [6:0] rows_used;
  logic [2:0] pending_used;
  logic       grant_any;
  logic       bypass_room;
  logic       grant_room;
  logic [7:0] data_used_next;
  logic [6:0] rows_used_next;
  logic [2:0] pending_used_next;
  logic       returned;

  assign bypass_room = (data_used < DATA_SLOTS) & (rows_used < HEADER_ROWS) & (pending_used < PENDING_DEPTH);

  // A bypass record taken this cycle counts against the grant
  always_comb begin
    if (take_bypass) begin
      grant_room = (data_used < DATA_SLOTS - 8'd2) & (rows_used < HEADER_ROWS - 7'd1)
                 & (pending_used < PENDING_DEPTH - 3'd1);
    end else begin
      grant_room = (data_used < DATA_SLOTS - 8'd1) & (rows_used < HEADER_ROWS)
                 & (pending_used < PENDING_DEPTH);
    end
  end

  // A wasted or killed grant returns both slots, a one-beat batch one
  assign returned = wasted | kill;

  assign data_used_next = data_used
                        + {6'd0, grant_any, 1'b0} + {7'd0, take_bypass}
                        - {6'd0, returned, 1'b0} - {7'd0, single} - {7'd0, release_slot};

  assign rows_used_next = rows_used
                        + {6'd0, grant_any} + {6'd0, take_bypass}
                        - {6'd0, returned} - {6'd0, release_row};

  assign pending_used_next = pending_used
                           + {2'd0, grant_any} + {2'd0, take_bypass}
                           - {2'd0, returned} - {2'd0, release_pending};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_used    <= 8'd0;
      rows_used    <= 7'd0;
      pending_used <= 3'd0;
    end else begin
      data_used    <= data_used_next;
      rows_used    <= rows_used_next;
      pending_used <= pending_used_next;
    end
  end

  // --------------------------------------------------------------------------
  // Bypass queue
  // --------------------------------------------------------------------------

  // Two entries behind a registered ready, so the admission checks below run
  // on this queue's own registers and never reach back into ingress. A record
  // waits here at least one cycle.
  logic         head_valid;
  logic         spare_valid;
  logic         arrive;
  logic         head_load;
  logic         spare_load;
  logic         head_clock;
  logic         spare_clock;
  logic [1:0]   arrive_macro;
  logic [4:0]   head_source;
  logic [9:0]   head_destination;
  logic [1:0]   head_macro;
  logic [127:0] head_record;
  logic [4:0]   spare_source;
  logic [9:0]   spare_destination;
  logic [1:0]   spare_macro;
  logic [127:0] spare_record;

  assign bypass_ready = ~spare_valid;
  assign arrive       = bypass_valid & ~spare_valid;
  assign arrive_macro = bypass_destination[1:0] ^ bypass_destination[3:2] ^ bypass_destination[5:4]
                      ^ bypass_destination[7:6] ^ bypass_destination[9:8];

  assign head_load  = (~head_valid | take_bypass) & (spare_valid | arrive);
  assign spare_load = arrive & head_valid & ~take_bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= (head_valid & ~take_bypass) | spare_valid | arrive;
      spare_valid <= (spare_valid & ~take_bypass) | spare_load;
    end
  end

  oab_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (spare_valid) begin
      head_source      <= spare_source;
      head_destination <= spare_destination;
      head_macro       <= spare_macro;
      head_record      <= spare_record;
    end else begin
      head_source      <= bypass_source;
      head_destination <= bypass_destination;
      head_macro       <= arrive_macro;
      head_record      <= bypass_record;
    end
  end

  oab_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clock (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_source      <= bypass_source;
    spare_destination <= bypass_destination;
    spare_macro       <= arrive_macro;
    spare_record      <= bypass_record;
  end

  assign queued_record = head_record;

  // --------------------------------------------------------------------------
  // Bypass admission
  // --------------------------------------------------------------------------

  logic [7:0] bypass_row;
  logic [2:0] stage_match;
  logic       forward_hit;
  logic       write_clash;
  logic       grant_clash;
  logic       bypass_first;

  assign bypass_row = head_destination[9:2];

  for (genvar s = 0; s < 3; s++) begin : g_match
    assign stage_match[s] = stage_valid[s] & (stage_macro[s] == head_macro) & (stage_row[s] == bypass_row);
  end

  // The lookup three cycles back writes its macro when this one would read it
  assign forward_hit = |stage_match;
  assign write_clash = stage_valid[2] & (stage_macro[2] == head_macro) & ~forward_hit;

  // A slice granted now looks up its macro three cycles later
  assign grant_clash = grant[head_macro];

  assign take_bypass = head_valid & ~slot_busy & ~write_clash & ~grant_clash & bypass_room & ~bist_busy & ~init_busy;

  // The same test without the destination checks, for the FIFO reader
  assign bypass_waiting = head_valid & ~slot_busy & bypass_room & ~bist_busy & ~init_busy;

  // A waiting bypass record holds off the next grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_first <= 1'b0;
    end else begin
      bypass_first <= head_valid & ~take_bypass;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence lookup request
  // --------------------------------------------------------------------------

  // A first beat's slot and a bypass record never meet in one cycle, so the
  // fields follow the slot registers and only the valid waits for admission
  logic slot_first;

  assign slot_first = west_first | east_first;

  assign lookup_valid       = first_valid | take_bypass;
  assign lookup_bypass      = take_bypass;
  assign lookup_macro       = slot_first ? slice_macro : head_macro;
  assign lookup_row         = slot_first ? slice_header[53:46] : bypass_row;
  assign lookup_destination = slot_first ? slice_header[53:44] : head_destination;
  assign lookup_count       = slot_first ? slice_header[43:40] : 4'd1;
  assign lookup_sources     = slot_first ? slice_header[39:0] : {35'd0, head_source};

  // --------------------------------------------------------------------------
  // Grant choice
  // --------------------------------------------------------------------------

  logic [3:0] eligible;
  logic [3:0] pick;
  logic [1:0] last_grant;
  logic [1:0] candidate;
  logic       found;
  logic       can_grant;

  // Grants to one slice three cycles apart would meet a sequence write and read
  assign eligible  = request & ~grant_delay2;
  assign can_grant = (grant == 4'b0000) & grant_room & ~bypass_first & ~bist_busy & ~init_busy;

  // Round robin from the slice after the last one granted
  always_comb begin
    pick      = 4'b0000;
    found     = 1'b0;
    candidate = last_grant;
    for (int offset = 1; offset <= 4; offset++) begin
      candidate = last_grant + 2'(offset);
      if (!found && eligible[candidate]) begin
        pick[candidate] = 1'b1;
        found           = 1'b1;
      end
    end
  end

  assign grant_next = can_grant ? pick : 4'b0000;
  assign grant_any  = |grant_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd0;
    end else if (grant_any) begin
      last_grant <= {grant_next[2] | grant_next[3], grant_next[1] | grant_next[3]};
    end
  end

  // --------------------------------------------------------------------------
  // Batches not yet committed
  // --------------------------------------------------------------------------

  assign in_flight = (|grant) | (|grant_delay1) | (|grant_delay2) | (|grant_delay3)
                   | expect_west | expect_east | (pending_used != 3'd0) | head_valid;

endmodule
