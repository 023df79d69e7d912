// ============================================================================
// oab_ingress_skid.sv
// Two-entry input buffer of one record stream
// ============================================================================

module oab_ingress_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [143:0] in_data,
  input  logic         hold,
  input  logic [1:0]   in_order,

  output logic         head_valid,
  output logic [143:0] head_data,
  output logic [1:0]   head_order,
  output logic [1:0]   head_order_after,
  input  logic         head_pop,
  output logic         tail_valid,
  output logic [143:0] tail_data,
  output logic [1:0]   tail_order,
  input  logic         tail_remove,

  input  logic         order_first,
  input  logic         order_extract,
  input  logic [1:0]   order_position,
  input  logic [2:0]   order_purge,
  output logic [1:0]   occupancy
);

  logic [143:0] entry_data [2];
  logic [1:0]   order_after [2];
  logic         read_pointer;
  logic         write_pointer;
  logic [1:0]   count;
  logic [1:0]   next_count;
  logic         ready_register;
  logic [1:0]   write_enable;
  logic [1:0]   gated_clock;
  logic         accepted;

  // Packed, so that synthesis keeps named flops instead of a memory
  logic [1:0][1:0] entry_order;

  // Acceptance at the port, which the ready register allows only below two
  assign accepted      = in_valid && ready_register;
  assign write_pointer = read_pointer ^ count[0];

  assign next_count = count + {1'b0, accepted} - {1'b0, head_pop} - {1'b0, tail_remove};

  // Ready comes from a register, and stays low through reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_register <= 1'b0;
      count          <= 2'd0;
      read_pointer   <= 1'b0;
    end else begin
      ready_register <= (next_count != 2'd2) && !hold;
      count          <= next_count;
      if (head_pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  assign in_ready = ready_register;

  // Entry storage
  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic [143:0] stored;
    logic [1:0]   removed;
    logic [1:0]   purged;

    assign write_enable[k] = accepted && (write_pointer == k[0]);

    oab_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[k]),
      .test_enable (scan_en),
      .gated_clock (gated_clock[k])
    );

    always_ff @(posedge gated_clock[k]) begin
      stored <= in_data;
    end

    assign entry_data[k] = stored;

    // Count of older items of the other stream, reduced as they leave
    assign removed = {1'b0, order_first && (entry_order[k] != 2'd0)}
                   + {1'b0, order_extract && (entry_order[k] > order_position)};

    // Older items of the other stream discarded at a regulator drop
    assign purged = {1'b0, order_purge[0] && (entry_order[k] != 2'd0)}
                  + {1'b0, order_purge[1] && (entry_order[k] > 2'd1)}
                  + {1'b0, order_purge[2] && (entry_order[k] > 2'd2)};

    assign order_after[k] = entry_order[k] - removed - purged;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_order[k] <= 2'd0;
      end else if (write_enable[k]) begin
        entry_order[k] <= in_order;
      end else begin
        entry_order[k] <= order_after[k];
      end
    end
  end

  // Head and tail of the buffer
  assign head_valid = (count != 2'd0);
  assign head_data  = entry_data[read_pointer];
  assign head_order = entry_order[read_pointer];
  assign head_order_after = order_after[read_pointer];
  assign tail_valid = (count == 2'd2);
  assign tail_data  = entry_data[~read_pointer];
  assign tail_order = entry_order[~read_pointer];
  assign occupancy  = count;

endmodule
