// ============================================================================
// oab_march.sv
// March C- address and data sequencer
// ============================================================================

module oab_march #(
  parameter int ADDR_BITS    = 8,
  parameter int READ_LATENCY = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 start,
  output logic                 busy,
  output logic                 done,

  output logic [ADDR_BITS-1:0] address,
  output logic                 enable,
  output logic                 write,
  output logic                 value,

  output logic                 check,
  output logic                 check_value,
  output logic [ADDR_BITS-1:0] check_address
);

  localparam logic [ADDR_BITS-1:0] FIRST_ADDRESS = '0;
  localparam logic [ADDR_BITS-1:0] LAST_ADDRESS  = '1;
  localparam logic [2:0]           LAST_ELEMENT  = 3'd5;

  logic                 start_previous;
  logic                 running;
  logic [2:0]           element;
  logic                 step;

  logic                 next_running;
  logic [2:0]           next_element;
  logic                 next_step;
  logic [ADDR_BITS-1:0] next_address;
  logic                 next_write;
  logic                 next_value;
  logic                 element_end;
  logic                 last_step;
  logic                 descending;

  logic                 read_issue;
  logic                 final_read;
  logic [READ_LATENCY-1:0]  pipe_valid;
  logic [READ_LATENCY-1:0]  pipe_last;
  logic [READ_LATENCY-1:0]  pipe_value;
  logic [ADDR_BITS-1:0] pipe_address [READ_LATENCY];

  // Element order: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign descending  = (element == 3'd3) || (element == 3'd4);
  assign last_step   = (element == 3'd0) || (element == LAST_ELEMENT) || step;
  assign element_end = last_step && (descending ? (address == FIRST_ADDRESS) : (address == LAST_ADDRESS));

  // Next operation
  always_comb begin
    next_running = running;
    next_element = element;
    next_step    = step;
    next_address = address;

    if (!last_step) begin
      next_step = 1'b1;
    end else if (!element_end) begin
      next_step    = 1'b0;
      next_address = descending ? address - 1'b1 : address + 1'b1;
    end else if (element == LAST_ELEMENT) begin
      next_running = 1'b0;
      next_step    = 1'b0;
    end else begin
      next_step    = 1'b0;
      next_element = element + 3'd1;
      next_address = (element == 3'd2) || (element == 3'd3) ? LAST_ADDRESS : FIRST_ADDRESS;
    end
  end

  // Operation of the next element and step
  always_comb begin
    next_write = 1'b0;
    next_value = 1'b0;
    case (next_element)
      3'd0: begin
        next_write = 1'b1;
        next_value = 1'b0;
      end
      3'd1,
      3'd3: begin
        next_write = next_step;
        next_value = next_step;
      end
      3'd2,
      3'd4: begin
        next_write = next_step;
        next_value = ~next_step;
      end
      default: begin
        next_write = 1'b0;
        next_value = 1'b0;
      end
    endcase
  end

  // Sequencer state and macro-side outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
      running        <= 1'b0;
      element        <= 3'd0;
      step           <= 1'b0;
      address        <= '0;
      enable         <= 1'b0;
      write          <= 1'b0;
      value          <= 1'b0;
    end else begin
      start_previous <= start;

      if (start && !start_previous && !busy) begin
        running <= 1'b1;
        element <= 3'd0;
        step    <= 1'b0;
        address <= FIRST_ADDRESS;
        enable  <= 1'b1;
        write   <= 1'b1;
        value   <= 1'b0;
      end else if (running) begin
        running <= next_running;
        element <= next_element;
        step    <= next_step;
        address <= next_address;
        enable  <= next_running;
        write   <= next_write && next_running;
        value   <= next_value;
      end
    end
  end

  // Read check pipeline
  assign read_issue = running && !write;
  assign final_read = read_issue && (element == LAST_ELEMENT) && element_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_last  <= '0;
    end else begin
      pipe_valid[0] <= read_issue;
      pipe_last[0]  <= final_read;
      for (int i = 1; i < READ_LATENCY; i++) begin
        pipe_valid[i] <= pipe_valid[i-1];
        pipe_last[i]  <= pipe_last[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_value[0]   <= value;
    pipe_address[0] <= address;
    for (int i = 1; i < READ_LATENCY; i++) begin
      pipe_value[i]   <= pipe_value[i-1];
      pipe_address[i] <= pipe_address[i-1];
    end
  end

  assign check         = pipe_valid[READ_LATENCY-1];
  assign check_value   = pipe_value[READ_LATENCY-1];
  assign check_address = pipe_address[READ_LATENCY-1];

  // Done holds until start falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (!start) begin
      done <= 1'b0;
    end else if (pipe_last[READ_LATENCY-1]) begin
      done <= 1'b1;
    end
  end

  assign busy = running || (|pipe_valid);

endmodule
