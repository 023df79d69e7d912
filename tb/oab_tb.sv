// ============================================================================
// oab_tb.sv
// Self-checking top-level testbench of the aggregation buffer
// ============================================================================

module oab_tb;

  import oab_model::*;

  // ==========================================================================
  // Run lengths and bench limits (cycles of clk)
  // ==========================================================================

  localparam int WORKLOAD_WARM      = 200;
  localparam int WORKLOAD_WINDOW    = 1500;
  localparam int STORM_WARM         = 200;
  localparam int STORM_WINDOW       = 1500;
  localparam int STORM_DESTINATIONS = 2;
  localparam int ONE_WINDOW         = 600;
  localparam int ONE_PRESSED        = 1500;
  localparam int PAIR_CYCLES        = 150;
  localparam int TRAFFIC_CYCLES     = 3000;
  localparam int DRAIN_LIMIT        = 4000;
  localparam int STATUS_POLLS       = 200;
  localparam int REGULATOR_RISE     = 120;
  localparam int REGULATOR_HOLD     = 150;
  localparam int AGE_TICKS          = 3;
  localparam int RESET_PULSES       = 12;
  localparam int SWEEP_RESETS       = 14;
  localparam int SHARED_CYCLES      = 1500;
  localparam int unsigned RECORD_STEP = 32'h9E37_79B1;
  localparam int BIST_OPERATIONS    = 2560;
  localparam int BIST_SLACK         = 64;
  localparam int BIST_LIMIT         = 6000;
  localparam int BIST_SETTLED       = 4;

  // The streams fall for BIST at most BIST_LEAD cycles after the march
  // starts, so the march and the clear after it end no sooner than
  // BIST_OPERATIONS + SEQUENCE_CLEAR - BIST_LEAD cycles after the fall.
  localparam int BIST_LEAD          = 8;

  // An enable ends with a 16-cycle slice reset after the synchronized
  // power-good rises, two clk edges after the pin.
  localparam int POWER_GOOD_SYNC    = 2;
  localparam int SLICE_RESET_CYCLES = 16;
  localparam int SLOW_REGULATOR     = 600;

  // A fence sent during one-destination traffic completes within one sweep
  // pass of 64 rows plus the path through ingress, slice, arbiter and FIFO.
  // The bound allows two and a half passes, since those paths are not fixed.
  localparam int SWEEP_FENCE_LIMIT  = 160;

  localparam longint WATCHDOG_NS    = 60_000;

  // The reset_clk run sweeps rst_n over 244 APB transfers, which take
  // about 60 us, so it gets a limit of its own.
  localparam longint RESET_CLK_WATCHDOG_NS = 150_000;

  // ==========================================================================
  // rst_n sweep over the APB handshake (ns)
  // ==========================================================================

  localparam int          HANDSHAKE_FIRST_NS    = 4;
  localparam int          HANDSHAKE_LAST_NS     = 64;
  localparam real         HANDSHAKE_HOLD_NS     = 200.0;
  localparam real         HANDSHAKE_PULSE_NS[4] = '{1.5, 2.5, 3.5, 4.0};
  localparam logic [31:0] HANDSHAKE_VALUE       = 32'h0000_02A5;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real      period_ns = 0.8889;
  int       high_ps = 444;
  int       low_ps = 445;
  logic     clk = 1'b0;
  logic     pclk = 1'b0;
  logic     rst_n = 1'b0;
  logic     prst_n = 1'b0;
  string    test_name = "";

  // ==========================================================================
  // Ports of the block
  // ==========================================================================

  logic         rec0_valid = 1'b0;
  logic         rec0_ready;
  logic [143:0] rec0_data = '0;
  logic         rec0_done_valid;
  logic [4:0]   rec0_done_src;
  logic         rec0_done_quiet;
  logic         rec0_done_error;
  logic         rec1_valid = 1'b0;
  logic         rec1_ready;
  logic [143:0] rec1_data = '0;
  logic         rec1_done_valid;
  logic [4:0]   rec1_done_src;
  logic         rec1_done_quiet;
  logic         rec1_done_error;
  logic         egr_valid;
  logic         egr_ready = 1'b0;
  logic [511:0] egr_data;
  logic [63:0]  egr_header;
  logic         egr_last;
  logic         ack_valid = 1'b0;
  logic [15:0]  ack_tag = 16'h0;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         pwr_agg_req;
  logic         pwr_agg_ok;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [19:0]  scan_in = 20'h0;
  logic [19:0]  scan_out;

  oab_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .prst_n          (prst_n),
    .rec0_valid      (rec0_valid),
    .rec0_ready      (rec0_ready),
    .rec0_data       (rec0_data),
    .rec0_done_valid (rec0_done_valid),
    .rec0_done_src   (rec0_done_src),
    .rec0_done_quiet (rec0_done_quiet),
    .rec0_done_error (rec0_done_error),
    .rec1_valid      (rec1_valid),
    .rec1_ready      (rec1_ready),
    .rec1_data       (rec1_data),
    .rec1_done_valid (rec1_done_valid),
    .rec1_done_src   (rec1_done_src),
    .rec1_done_quiet (rec1_done_quiet),
    .rec1_done_error (rec1_done_error),
    .egr_valid       (egr_valid),
    .egr_ready       (egr_ready),
    .egr_data        (egr_data),
    .egr_header      (egr_header),
    .egr_last        (egr_last),
    .ack_valid       (ack_valid),
    .ack_tag         (ack_tag),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .pwr_agg_req     (pwr_agg_req),
    .pwr_agg_ok      (pwr_agg_ok),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // APB master and regulator
  // ==========================================================================

  oab_tb_apb u_apb (
    .pclk    (pclk),
    .prst_n  (prst_n),
    .rst_n   (rst_n),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // pclk edge that registers apb_pready
  realtime pclk_rise = 0.0;
  realtime swept_pready_edge = -1.0;

  always @(posedge pclk) begin
    pclk_rise = $realtime;
  end

  always @(posedge apb_pready) begin
    swept_pready_edge = pclk_rise;
  end

  // APB rules that the master judges in every transfer
  always @(negedge pclk) begin
    if (u_apb.fault != "") begin
      bench_fail(u_apb.fault);
    end
  end

  logic regulator_fault = 1'b0;
  int   regulator_rise = REGULATOR_RISE;
  int   regulator_hold = REGULATOR_HOLD;
  logic regulator_early;

  oab_tb_regulator u_regulator (
    .clk           (clk),
    .request       (pwr_agg_req),
    .fault         (regulator_fault),
    .rise_cycles   (regulator_rise),
    .hold_cycles   (regulator_hold),
    .power_good    (pwr_agg_ok),
    .early_request (regulator_early)
  );

  // ==========================================================================
  // Reference model and bench state
  // ==========================================================================

  oab_reference model = new();

  localparam int GEN_IDLE   = 0;
  localparam int GEN_QUEUE  = 1;
  localparam int GEN_RANDOM = 2;
  localparam int GEN_STORM  = 3;

  localparam int ACK_AUTO   = 0;
  localparam int ACK_MANUAL = 1;
  localparam int ACK_OFF    = 2;

  // Random streams, one per user, so that stimulus does not depend on the
  // order in which processes run
  logic [31:0]  random_state[6];

  // Stream generators
  int           gen_mode[2];
  logic [143:0] gen_queue[2][$];
  int           gen_gap[2][$];
  int           gen_wait[2];
  int           gen_source_low[2];
  int           gen_source_high[2];
  int           gen_destinations[2][$];
  int           gen_command_one_in[2];
  int           gen_quiet_percent[2];
  int           gen_offer_percent[2];
  int           gen_command_low[2];
  int           gen_command_high[2];
  longint       gen_items[2];
  bit           offered_taken[2];
  int unsigned  next_id = 1;

  // Queued commands are offered even while a command of their source is
  // pending on their own stream, so that ingress must hold them
  bit           offer_held_commands = 1'b0;

  // A second command of one source on one stream is kept here until the
  // first completes, because the model holds one command per stream and
  // source. Its order and cycle are those of its acceptance.
  bit           later_valid[2][SOURCES];
  logic [143:0] later_item[2][SOURCES];
  longint       later_order[2][SOURCES];
  longint       later_cycle[2][SOURCES];

  // Egress and acks
  int           ready_percent = 100;
  int           stall_every = 0;
  int           stall_length = 0;
  int           ack_mode = ACK_AUTO;
  int           ack_percent = 100;
  int           ack_corrupt_one_in = 0;
  logic [15:0]  ack_queue[$];
  logic [15:0]  ack_manual[$];

  // Monitor state
  longint       cycle = 0;
  int           record_path = PATH_BYPASS;
  int           reset_edges = 0;
  longint       release_cycle = -100000;
  bit           startup = 1'b1;
  bit           request_allowed = 1'b0;
  bit           request_seen = 1'b0;
  bit           isolated_run = 1'b0;
  bit           egress_held = 1'b0;
  logic [63:0]  held_header = 64'h0;
  logic [511:0] held_data = '0;
  logic         held_last = 1'b0;
  longint       power_good_changed = 0;
  logic         power_good_seen = 1'b0;

  // Last edges of the power request and power-good, and the last value
  // written to CONTROL.aggregate
  longint       request_rise = -1;
  longint       request_fall = -1;
  longint       power_good_rise = -1;
  bit           aggregate_written = 1'b0;

  // Read in flight across a short rst_n pulse
  logic [31:0]  pulse_read_data = 32'h0;
  bit           pulse_read_error = 1'b0;
  bit           pulse_read_timed_out = 1'b0;
  bit           pulse_read_done = 1'b0;

  // Transfer in flight across the rst_n sweep of the handshake, and its
  // outcomes by kind (read or write, held or pulsed)
  logic [31:0]  swept_read_data = 32'h0;
  bit           swept_error = 1'b0;
  bit           swept_timed_out = 1'b0;
  bit           swept_done = 1'b0;
  logic [31:0]  swept_age_limit = 32'hFFFF_FFFF;
  int           swept_normal[4] = '{0, 0, 0, 0};
  int           swept_refused[4] = '{0, 0, 0, 0};
  int           swept_undone = 0;
  int           swept_judged = 0;
  int           swept_repeated = 0;
  int           swept_misses = 0;
  string        swept_first_miss = "";

  // Errors tolerated before the run stops, and a trace of commands (diagnosis only)
  int           error_limit = 1;
  bit           trace = 1'b0;
  bit           failed = 1'b0;

  // Measurement windows
  bit           measure_on = 1'b0;
  longint       measure_cycles = 0;
  longint       measure_records = 0;
  longint       measure_items = 0;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [31:0] random32(int user);
    logic [31:0] x;
    x = random_state[user];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[user] = x;
    return x;
  endfunction

  function automatic int random_below(int user, int limit);
    return int'(random32(user) % limit);
  endfunction

  // The calling process runs on to the end of the time step after $finish
  // in this simulator, so a failure is made sticky.
  task automatic bench_fail(input string text);
    if (!failed) begin
      $display("BENCH FAIL run %s at %0.3f ns (cycle %0d): %s", test_name, $realtime, cycle, text);
    end
    failed = 1'b1;
    $finish;
  endtask

  task automatic check(input bit condition, input string text);
    if (!condition) begin
      bench_fail(text);
    end
  endtask

  // The record number sits in bits [63:32] of the payload. Numbering by an
  // odd multiplier keeps every number unique and makes all 32 bits change
  // from the first records on, where a plain count leaves the upper bits zero.
  function automatic logic [143:0] make_record(int source, int destination);
    logic [143:0] item;
    item = record_item(next_id * RECORD_STEP, source, destination);
    next_id++;
    return item;
  endfunction

  // Mode change: the latest records of each stream may take either path.
  // Record numbers are not in acceptance order, so the order field decides.
  task automatic mode_change();
    int unsigned id;
    int unsigned latest[2][SKID_RECORDS];
    longint      order[2][SKID_RECORDS];
    int          stream;
    int          k;
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < SKID_RECORDS; j++) begin
        order[i][j] = -1;
      end
    end

    // Keep the SKID_RECORDS highest orders of each stream, highest first
    if (model.records.first(id)) begin
      do begin
        stream = model.records[id].stream;
        k = SKID_RECORDS;
        while (k > 0 && order[stream][k - 1] < model.records[id].order) begin
          if (k < SKID_RECORDS) begin
            order[stream][k] = order[stream][k - 1];
            latest[stream][k] = latest[stream][k - 1];
          end
          k--;
        end
        if (k < SKID_RECORDS) begin
          order[stream][k] = model.records[id].order;
          latest[stream][k] = id;
        end
      end while (model.records.next(id));
    end
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < SKID_RECORDS; j++) begin
        if (order[i][j] >= 0) begin
          model.records[latest[i][j]].path = PATH_EITHER;
        end
      end
    end
  endtask

  function automatic logic [143:0] make_command(int source, bit quiet);
    return command_item(source, quiet, {random32(5), random32(5)});
  endfunction

  task automatic push_item(input int stream, input logic [143:0] item, input int gap);
    gen_queue[stream].push_back(item);
    gen_gap[stream].push_back(gap);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ==========================================================================
  // Clock generation
  // ==========================================================================

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      high_ps = int'(period_ns * 500.0);
      low_ps = int'(period_ns * 1000.0) - high_ps;
    end
    forever begin
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
      #(real'(low_ps) / 1000.0);
      clk = 1'b1;
    end
  end

  initial begin
    #1.3;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Stream drivers (drive at the falling edge)
  // ==========================================================================

  function automatic int free_source(int stream);
    return free_source_in(stream, gen_source_low[stream], gen_source_high[stream]);
  endfunction

  function automatic int free_source_in(int stream, int low, int high);
    int span;
    int start;
    int source;
    span = high - low + 1;
    start = random_below(stream, span);
    for (int i = 0; i < span; i++) begin
      source = low + (start + i) % span;
      if (!model.is_pending(stream, source)) begin
        return source;
      end
    end
    return -1;
  endfunction

  function automatic bit generate_item(int stream, output logic [143:0] item);
    bit command;
    int source;
    int destination;
    item = '0;
    if (random_below(stream, 100) >= gen_offer_percent[stream]) begin
      return 1'b0;
    end
    source = free_source(stream);
    if (source < 0) begin
      return 1'b0;
    end
    if (gen_mode[stream] == GEN_STORM) begin
      command = gen_items[stream] % 16 == 15;
    end
    else begin
      command = gen_command_one_in[stream] != 0 && random_below(stream, gen_command_one_in[stream]) == 0;
    end

    // Commands may come from a source range of their own
    if (command && gen_command_low[stream] >= 0) begin
      source = free_source_in(stream, gen_command_low[stream], gen_command_high[stream]);
      if (source < 0) begin
        return 1'b0;
      end
    end
    gen_items[stream]++;
    if (command) begin
      item = make_command(source, random_below(stream, 100) < gen_quiet_percent[stream]);
      return 1'b1;
    end
    destination = gen_destinations[stream][random_below(stream, gen_destinations[stream].size())];
    item = make_record(source, destination);
    return 1'b1;
  endfunction

  task automatic drive_stream(input int stream, input bit valid_now, output bit valid, inout logic [143:0] data);
    logic [143:0] item;
    valid = valid_now;
    if (valid_now && !offered_taken[stream]) begin
      return;
    end
    offered_taken[stream] = 1'b0;
    valid = 1'b0;
    case (gen_mode[stream])
      GEN_QUEUE: begin
        if (gen_queue[stream].size() != 0) begin
          if (gen_wait[stream] < gen_gap[stream][0]) begin
            gen_wait[stream]++;
          end
          else if (!offer_held_commands && gen_queue[stream][0][143]
                   && model.is_pending(stream, int'(gen_queue[stream][0][142:138]))) begin
            // hold a command back while one of its source is pending
          end
          else begin
            data = gen_queue[stream].pop_front();
            void'(gen_gap[stream].pop_front());
            gen_wait[stream] = 0;
            valid = 1'b1;
          end
        end
      end
      GEN_RANDOM, GEN_STORM: begin
        if (generate_item(stream, item)) begin
          data = item;
          valid = 1'b1;
        end
      end
      default: begin
      end
    endcase
  endtask

  always @(negedge clk) begin
    bit valid;
    logic [143:0] data;
    if (rst_n) begin
      data = rec0_data;
      drive_stream(0, rec0_valid, valid, data);
      rec0_valid <= valid;
      rec0_data <= data;
      data = rec1_data;
      drive_stream(1, rec1_valid, valid, data);
      rec1_valid <= valid;
      rec1_data <= data;
    end
  end

  // ==========================================================================
  // Egress ready and ack drivers
  // ==========================================================================

  always @(negedge clk) begin
    bit ready;
    ready = random_below(2, 100) < ready_percent;
    if (stall_every != 0 && cycle % stall_every < stall_length) begin
      ready = 1'b0;
    end
    egr_ready <= rst_n && ready;

    ack_valid <= 1'b0;
    if (rst_n) begin
      if (ack_mode == ACK_MANUAL && ack_manual.size() != 0) begin
        ack_valid <= 1'b1;
        ack_tag <= ack_manual.pop_front();
      end
      else if (ack_mode == ACK_AUTO && ack_queue.size() != 0 && random_below(3, 100) < ack_percent) begin
        ack_valid <= 1'b1;
        if (ack_corrupt_one_in != 0 && random_below(3, ack_corrupt_one_in) == 0) begin
          if (random_below(3, 2) == 0 || ack_queue.size() < 2) begin
            // Corrupted tag, far outside the window
            ack_tag <= ack_queue[0] ^ 16'h8000;
          end
          else begin
            // Lost ack: the next one acknowledges both
            void'(ack_queue.pop_front());
            ack_tag <= ack_queue.pop_front();
          end
        end
        else begin
          ack_tag <= ack_queue.pop_front();
        end
      end
    end
  end

  // ==========================================================================
  // Monitor and scoreboard (sample at the rising edge)
  // ==========================================================================

  always @(posedge clk) begin
    cycle = cycle + 1;
    model.cycle = cycle;

    if (!rst_n) begin
      // The first edge after an asynchronous assertion only starts the reset.
      // At power-up rst_n is low from time zero, so the synchronizer sees no
      // falling edge and needs two clk edges to assert the internal reset
      // from its power-up state. Outputs are judged from the third edge.
      if (startup ? cycle > 2 : reset_edges > 0) begin
        if (rec0_ready || rec1_ready) begin
          bench_fail("a record stream is ready while rst_n is low");
        end
        if (egr_valid) begin
          bench_fail("egr_valid is high while rst_n is low");
        end
        if (rec0_done_valid || rec1_done_valid) begin
          bench_fail("a done port is valid while rst_n is low");
        end
        if (pwr_agg_req) begin
          bench_fail("pwr_agg_req is high while rst_n is low");
        end
      end
      reset_edges++;
      offered_taken[0] = 1'b0;
      offered_taken[1] = 1'b0;
      egress_held = 1'b0;
    end
    else begin
      monitor_edge();
    end
  end

  task automatic monitor_edge();
    logic [15:0] tag;

    // Sequence clearing after rst_n
    if (cycle - release_cycle <= SEQUENCE_CLEAR && (rec0_ready || rec1_ready)) begin
      bench_fail($sformatf("a record stream is ready %0d cycles after rst_n rose, before the %0d-row sequence clear",
                           cycle - release_cycle, SEQUENCE_CLEAR));
    end

    // Completions
    if (trace) begin
      if (rec0_done_valid) begin
        $display("trace cycle %0d: stream 0 done source %0d quiet %0d error %0d", cycle, rec0_done_src, rec0_done_quiet, rec0_done_error);
      end
      if (rec1_done_valid) begin
        $display("trace cycle %0d: stream 1 done source %0d quiet %0d error %0d", cycle, rec1_done_src, rec1_done_quiet, rec1_done_error);
      end
      if (rec0_valid && rec0_ready && rec0_data[143]) begin
        $display("trace cycle %0d: stream 0 accepts %s of source %0d", cycle, rec0_data[120] ? "quiet" : "fence", rec0_data[142:138]);
      end
      if (rec1_valid && rec1_ready && rec1_data[143]) begin
        $display("trace cycle %0d: stream 1 accepts %s of source %0d", cycle, rec1_data[120] ? "quiet" : "fence", rec1_data[142:138]);
      end
    end
    if (rec0_done_valid) begin
      model.completion(0, int'(rec0_done_src), rec0_done_quiet, rec0_done_error);
      promote_later(0, int'(rec0_done_src));
    end
    if (rec1_done_valid) begin
      model.completion(1, int'(rec1_done_src), rec1_done_quiet, rec1_done_error);
      promote_later(1, int'(rec1_done_src));
    end

    // Egress: a beat offered and not taken stays as it is
    if (egress_held) begin
      if (!egr_valid) begin
        bench_fail("egr_valid fell before the beat was taken");
      end
      else if (egr_header != held_header || egr_data != held_data || egr_last != held_last) begin
        bench_fail("egress beat changed before it was taken");
      end
    end
    egress_held = egr_valid && !egr_ready;
    held_header = egr_header;
    held_data = egr_data;
    held_last = egr_last;
    if (egr_valid && egr_ready) begin
      model.egress_beat(egr_header, egr_data, egr_last);
      if (egr_last && ack_mode != ACK_MANUAL) begin
        tag = header_tag(egr_header);
        ack_queue.push_back(tag);
      end
    end

    // Acks
    if (ack_valid) begin
      model.ack(ack_tag);
    end

    // Acceptance, stream 0 first
    if (rec0_valid && rec0_ready) begin
      accept(0, rec0_data);
    end
    if (rec1_valid && rec1_ready) begin
      accept(1, rec1_data);
    end
    model.tick();
    if (measure_on) begin
      measure_cycles++;
    end

    // Regulator request
    if (pwr_agg_req && !request_seen && (!request_allowed || isolated_run)) begin
      bench_fail("pwr_agg_req rose although aggregation was not requested");
    end
    if (pwr_agg_req && !request_seen) begin
      request_rise = cycle;
    end
    if (!pwr_agg_req && request_seen) begin
      request_fall = cycle;
    end
    if (pwr_agg_ok && !power_good_seen) begin
      power_good_rise = cycle;
    end
    request_seen = pwr_agg_req;
    if (regulator_early) begin
      bench_fail("pwr_agg_req rose while pwr_agg_ok was still high from the previous request");
    end
    if (pwr_agg_ok) begin
      model.power_good_cycles++;
    end
    if (pwr_agg_ok != power_good_seen) begin
      power_good_changed = cycle;
    end
    power_good_seen = pwr_agg_ok;

    if (model.errors >= error_limit) begin
      bench_fail(model.first_error);
    end
  endtask

  task automatic accept(input int stream, input logic [143:0] item);
    int source;
    offered_taken[stream] = 1'b1;
    if (measure_on) begin
      measure_items++;
    end
    source = int'(item[142:138]);
    if (item[143] && model.pending[stream][source].valid) begin
      check(!later_valid[stream][source],
            $sformatf("bench error: a third command of source %0d accepted on stream %0d", source, stream));
      later_valid[stream][source] = 1'b1;
      later_item[stream][source] = item;
      later_order[stream][source] = model.next_order++;
      later_cycle[stream][source] = cycle;
    end
    else if (item[143]) begin
      model.accept_command(stream, item);

      // A command of the same source pending on the other stream makes this
      // one not empty, so it waits for that completion without a time limit.
      if (model.pending[1 - stream][int'(item[142:138])].valid) begin
        model.pending[stream][int'(item[142:138])].empty = 1'b0;
      end
    end
    else begin
      model.accept_record(stream, item, record_path);
      if (measure_on) begin
        measure_records++;
      end
    end
  endtask

  // Second command of a source, handed to the model once the first has
  // completed. It is never empty, since the first was pending at its
  // acceptance.
  task automatic promote_later(input int stream, input int source);
    if (later_valid[stream][source] && !model.pending[stream][source].valid) begin
      model.accept_command(stream, later_item[stream][source]);
      model.pending[stream][source].order = later_order[stream][source];
      model.pending[stream][source].cycle = later_cycle[stream][source];
      model.pending[stream][source].empty = 1'b0;
      later_valid[stream][source] = 1'b0;
    end
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, input bit immediate,
                            output logic [31:0] read_data, output bit error);
    bit timed_out;
    bit aborted;
    u_apb.transfer(write, address, data, immediate, read_data, error, timed_out, aborted);
    if (timed_out) begin
      bench_fail($sformatf("APB %s of 0x%03h saw no pready", write ? "write" : "read", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, 1'b0, data, error);
    if (error) begin
      bench_fail($sformatf("APB read of 0x%03h ended with PSLVERR", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    if (address == REG_CONTROL) begin
      request_allowed = data[0] ? 1'b1 : request_allowed;
      aggregate_written = data[0];
    end
    apb_access(1'b1, address, data, 1'b0, ignored, error);
    if (error) begin
      bench_fail($sformatf("APB write of 0x%03h ended with PSLVERR", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (value & mask)) begin
      bench_fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", name, data, value, mask));
    end
  endtask

  // STATUS read; power_good must follow the regulator when it has been
  // steady through the read.
  task automatic read_status(output logic [31:0] status);
    longint started;
    started = cycle;
    apb_read(REG_STATUS, status);

    // Let the monitor see a power-good change made at the last clk edge
    @(posedge clk);
    @(negedge clk);
    if (power_good_changed + 8 < started && status[STATUS_POWER_GOOD] != pwr_agg_ok) begin
      bench_fail($sformatf("STATUS power_good is %0d, pwr_agg_ok has been %0d since cycle %0d",
                           status[STATUS_POWER_GOOD], pwr_agg_ok, power_good_changed));
    end

    // A withdrawn enable still runs to its end, so a request stays allowed
    // until the sequencer is seen idle after a write of 0
    if (!aggregate_written && !status[STATUS_BUSY] && !status[STATUS_AGGREGATING]) begin
      request_allowed = 1'b0;
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int i = 0; i < STATUS_POLLS; i++) begin
      read_status(status);
      if ((status & mask) == (value & mask)) begin
        return;
      end
    end
    bench_fail($sformatf("STATUS never showed %s (last 0x%08h)", what, status));
  endtask

  task automatic enable_aggregation(input logic [31:0] other);
    record_path = PATH_EITHER;
    mode_change();
    apb_write(REG_CONTROL, other | 32'h1);
    wait_status(32'h3, 32'h1, "aggregating and not busy after enable");
    record_path = PATH_SLICE;
  endtask

  task automatic disable_aggregation(input logic [31:0] other);
    record_path = PATH_EITHER;
    mode_change();
    apb_write(REG_CONTROL, other & ~32'h1);
    wait_status(32'h3, 32'h0, "not aggregating and not busy after disable");
    record_path = PATH_BYPASS;
  endtask

  // ==========================================================================
  // Traffic control
  // ==========================================================================

  task automatic set_random(input int stream, input int low, input int high, input int command_one_in, input int quiet_percent,
                            input int offer_percent);
    gen_source_low[stream] = low;
    gen_source_high[stream] = high;
    gen_command_one_in[stream] = command_one_in;
    gen_quiet_percent[stream] = quiet_percent;
    gen_offer_percent[stream] = offer_percent;
    gen_mode[stream] = GEN_RANDOM;
  endtask

  task automatic set_destinations(input int stream, input int list[$]);
    gen_destinations[stream] = list;
  endtask

  // Destinations spread evenly over the slices
  function automatic void spread_destinations(int count, output int list[$]);
    int destination;
    list.delete();
    while (list.size() < count) begin
      destination = random_below(4, DESTINATIONS);
      if (slice_of(destination) == list.size() % SLICES) begin
        list.push_back(destination);
      end
    end
  endfunction

  // Per slice, destinations in different descriptor banks
  function automatic void slice_destinations(int per_slice, output int list[$]);
    list.delete();
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < per_slice; k++) begin
        list.push_back(destination_of(s, 16 * (k + 1) + 4 * s + k % 4));
      end
    end
  endfunction

  task automatic stop_traffic();
    gen_mode[0] = GEN_QUEUE;
    gen_mode[1] = GEN_QUEUE;
    for (int i = 0; i < DRAIN_LIMIT; i++) begin
      @(posedge clk);
      if (!rec0_valid && !rec1_valid && gen_queue[0].size() == 0 && gen_queue[1].size() == 0) begin
        return;
      end
    end
    bench_fail("offered items were not accepted while stopping traffic");
  endtask

  task automatic wait_commands();
    for (int i = 0; i < DRAIN_LIMIT; i++) begin
      @(posedge clk);
      if (model.pending_commands() == 0) begin
        return;
      end
    end
    model.finish();
    bench_fail($sformatf("%0d fences or quiets still pending after %0d cycles (%0d records not out of egress); first: %s",
                         model.pending_commands(), DRAIN_LIMIT, model.open_records(), model.first_error));
  endtask

  // Fence every source, then wait until every record has left and every
  // batch is acknowledged.
  task automatic drain();
    ready_percent = 100;
    stall_every = 0;
    stop_traffic();
    for (int s = 0; s < SOURCES; s++) begin
      push_item(s / 16, make_command(s, 1'b0), 0);
    end
    wait_commands();
    stop_traffic();
    for (int i = 0; i < DRAIN_LIMIT; i++) begin
      @(posedge clk);
      if (model.open_records() == 0 && !egr_valid) begin
        break;
      end
    end
    settle_acks();
  endtask

  task automatic settle_acks();
    ack_corrupt_one_in = 0;
    if (ack_mode != ACK_MANUAL) begin
      ack_mode = ACK_AUTO;
    end
    ack_percent = 100;
    for (int i = 0; i < DRAIN_LIMIT; i++) begin
      @(posedge clk);
      if (ack_queue.size() == 0 && ack_manual.size() == 0 && !ack_valid) begin
        return;
      end
    end
    bench_fail("acks did not drain");
  endtask

  task automatic final_checks();
    logic [31:0] expected_failed;
    drain();
    wait_cycles(8);
    expect_register(REG_ACK_ERRORS, 32'hFFFF_FFFF, {16'(model.ack_dropped), 16'(model.ack_skipped)}, "ACK_ERRORS");
    expect_register(REG_OUTSTANDING, 32'h0000_FFFF, 32'(model.batches - model.acked), "OUTSTANDING");
    expected_failed = model.drop_state == 2 ? model.failed_value : 32'h0;
    expect_register(REG_FAILED, 32'hFFFF_FFFF, expected_failed, "FAILED");
    model.finish();
    if (model.errors != 0) begin
      bench_fail(model.first_error);
    end
    if (failed) begin
      return;
    end
    $display("run %s: %0d records accepted, %0d delivered, %0d lost, %0d batches (%0d bypass), %0d commands, worst empty fence %0d cycles",
             test_name, model.records_accepted, model.records_delivered, model.records_lost, model.batches,
             model.bypass_batches, model.commands_accepted, model.empty_fence_worst);
    $display("run %s: pready %0d to %0d pclk cycles after the access phase started", test_name,
             u_apb.fastest_wait_cycles, u_apb.worst_wait_cycles);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Reset sequences
  // ==========================================================================

  task automatic power_on();
    rst_n = 1'b0;
    prst_n = 1'b0;
    wait_cycles(64);
    @(negedge pclk);
    prst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    reset_edges = 0;
    startup = 1'b0;
  endtask

  task automatic wait_ready();
    for (int i = 0; i < 2 * SEQUENCE_CLEAR + 100; i++) begin
      @(posedge clk);
      if (rec0_ready && rec1_ready) begin
        return;
      end
    end
    bench_fail("record streams never became ready after reset");
  endtask

  task automatic measure(input int cycles, output longint records, output longint items, output longint counted,
                         output real start_ns, output real end_ns);
    @(negedge clk);
    start_ns = $realtime;
    measure_cycles = 0;
    measure_records = 0;
    measure_items = 0;
    measure_on = 1'b1;
    repeat (cycles) @(negedge clk);
    measure_on = 1'b0;
    end_ns = $realtime;
    records = measure_records;
    items = measure_items;
    counted = measure_cycles;
  endtask

  // Everything in flight is discarded when rst_n asserts
  task automatic assert_clk_reset();
    rst_n = 1'b0;
    reset_edges = 0;
    model.clear();
    for (int s = 0; s < SOURCES; s++) begin
      later_valid[0][s] = 1'b0;
      later_valid[1][s] = 1'b0;
    end
    gen_mode[0] = GEN_IDLE;
    gen_mode[1] = GEN_IDLE;
    gen_queue[0].delete();
    gen_queue[1].delete();
    gen_gap[0].delete();
    gen_gap[1].delete();
    rec0_valid = 1'b0;
    rec1_valid = 1'b0;
    ack_queue.delete();
    request_allowed = 1'b0;
    aggregate_written = 1'b0;
    record_path = PATH_BYPASS;
  endtask

  // A read of ID with a short rst_n pulse delay_ns after its setup phase
  // starts. The read may end with PSLVERR, but one that completes without
  // it returns ID.
  task automatic reset_during_read(input real delay_ns, input int width, output bit error);
    pulse_read_done = 1'b0;
    fork
      begin
        bit aborted;
        u_apb.transfer(1'b0, REG_ID, 32'h0, 1'b0, pulse_read_data, pulse_read_error, pulse_read_timed_out, aborted);
        pulse_read_done = 1'b1;
      end
    join_none
    @(negedge pclk);
    #(delay_ns);
    assert_clk_reset();
    repeat (width) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    wait (pulse_read_done);
    error = pulse_read_error;
    check(!pulse_read_timed_out, "APB read of ID across a rst_n pulse saw no pready");
    check(pulse_read_error || pulse_read_data == ID_VALUE,
          $sformatf("APB read of ID across a %0d-cycle rst_n pulse %0.1f ns into the transfer returned 0x%08h without PSLVERR",
                    width, delay_ns, pulse_read_data));
  endtask

  // First read after rst_n. One that starts within CLK_RESET_SPAN pclk
  // cycles of the release may end with PSLVERR, and is then repeated.
  task automatic read_after_reset(input logic [11:0] address, output logic [31:0] data);
    bit early;
    bit error;
    do begin
      @(negedge pclk);
      early = u_apb.clk_high_edges <= u_apb.CLK_RESET_SPAN;
      apb_access(1'b0, address, 32'h0, 1'b1, data, error);
      check(!error || early, $sformatf("APB read of 0x%03h ended with PSLVERR more than %0d pclk cycles after rst_n rose",
                                       address, u_apb.CLK_RESET_SPAN));
      swept_repeated += int'(error);
    end while (error);
  endtask

  task automatic swept_miss(input string text);
    $display("reset_clk: miss: %s", text);
    if (swept_misses == 0) begin
      swept_first_miss = text;
    end
    swept_misses++;
  endtask

  // One transfer across rst_n
  // AGE_LIMIT holds HANDSHAKE_VALUE before a pulsed read, so that the pulse
  // must clear it. Only a write can change CONTROL, so only a write is
  // followed by a read of CONTROL.
  task automatic reset_during_transfer(input bit write, input real offset_ns, input real width_ns, input bit held);
    int          kind;
    logic [31:0] preset;
    logic [31:0] after;
    bit          allowed;
    string       name;
    string       what;
    realtime     fall;
    realtime     ready_edge;
    kind = 2 * int'(write) + int'(!held);
    name = write ? "write of AGE_LIMIT" : "read of ID";
    what = $sformatf("%s with rst_n low %0.1f ns after its setup edge for %0.1f ns", name, offset_ns,
                     held ? HANDSHAKE_HOLD_NS : width_ns);

    // AGE_LIMIT before the transfer
    preset = write || held ? 32'h0 : HANDSHAKE_VALUE;
    if (swept_age_limit != preset) begin
      apb_write(REG_AGE_LIMIT, preset);
    end

    // Transfer, with its setup phase at the next rising pclk edge
    swept_done = 1'b0;
    swept_pready_edge = -1.0;
    fork
      begin
        bit aborted;
        u_apb.transfer(write, write ? REG_AGE_LIMIT : REG_ID, HANDSHAKE_VALUE, 1'b0, swept_read_data, swept_error,
                       swept_timed_out, aborted);
        swept_done = 1'b1;
      end
    join_none
    @(negedge pclk);
    @(posedge pclk);
    check(apb_psel && !apb_penable, "the setup phase of the swept transfer is not at its pclk edge");

    // rst_n low, held past the end of the transfer or as a pulse inside it
    #(offset_ns);
    assert_clk_reset();
    fall = $realtime;
    if (held) begin
      #(HANDSHAKE_HOLD_NS);
      @(negedge clk);
    end
    else begin
      #(width_ns);
    end
    rst_n = 1'b1;
    release_cycle = cycle;
    wait (swept_done);
    ready_edge = swept_pready_edge;
    check(!swept_timed_out, $sformatf("APB %s saw no pready", what));
    if (swept_error) begin
      swept_refused[kind]++;
    end
    else begin
      swept_normal[kind]++;
    end

    // Read data, and AGE_LIMIT after the reset
    if (!write && !swept_error && swept_read_data != ID_VALUE) begin
      swept_miss($sformatf("%s returned 0x%08h without PSLVERR", what, swept_read_data));
    end
    read_after_reset(REG_AGE_LIMIT, after);
    swept_age_limit = after;
    allowed = after[10:0] == 11'h0;

    // A normal write may also come after a pulse, or be undone by it
    if (write && !held && !swept_error) begin
      allowed = allowed || after[10:0] == HANDSHAKE_VALUE[10:0];
      swept_undone += int'(after[10:0] == 11'h0);
    end
    if (!allowed) begin
      swept_miss($sformatf("%s ended with PSLVERR %0d, and AGE_LIMIT then reads 0x%03h", what, swept_error, after[10:0]));
    end

    // A normal write must keep its value when rst_n fell more than one clk
    // period before the edge that registered pready. Within that period the
    // error bit may miss the pready edge, so the outcome is free.
    if (write && !swept_error) begin
      if (ready_edge < 0.0) begin
        swept_miss($sformatf("%s completed with no rising edge of apb_pready seen", what));
      end
      else if (ready_edge - fall > period_ns) begin
        swept_judged++;
        if (after[10:0] != HANDSHAKE_VALUE[10:0]) begin
          swept_miss($sformatf("%s completed normally, but rst_n fell at %0.3f ns, %0.3f ns before the pclk edge at %0.3f ns that registered apb_pready, and AGE_LIMIT then reads 0x%03h, expected 0x%03h",
                               what, fall, ready_edge - fall, ready_edge, after[10:0], HANDSHAKE_VALUE[10:0]));
        end
      end
    end
    if (write) begin
      expect_register(REG_CONTROL, 32'h3, 32'h0, $sformatf("CONTROL after a %s", what));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Sustained workload, then the fence storm
  // --------------------------------------------------------------------------

  task automatic run_workload();
    int     list[$];
    longint records;
    longint items;
    longint counted;
    real    start_ns;
    real    end_ns;
    wait_ready();
    enable_aggregation(32'h0);

    // Both streams offered every cycle
    spread_destinations(64, list);
    set_destinations(0, list);
    set_destinations(1, list);
    set_random(0, 0, 15, 0, 0, 100);
    set_random(1, 16, 31, 0, 0, 100);
    wait_cycles(WORKLOAD_WARM);
    measure(WORKLOAD_WINDOW, records, items, counted, start_ns, end_ns);
    $display("FIGURE records_per_cycle %0.4f", real'(records) / real'(counted));
    if (records < 2 * counted - 2) begin
      bench_fail($sformatf("sustained window accepted %0d records in %0d cycles, expected at least 2 records per cycle",
                           records, counted));
    end

    // Fence storm: one item in sixteen a fence on each stream
    slice_destinations(STORM_DESTINATIONS, list);
    set_destinations(0, list);
    set_destinations(1, list);
    gen_mode[0] = GEN_STORM;
    gen_mode[1] = GEN_STORM;
    wait_cycles(STORM_WARM);
    measure(STORM_WINDOW, records, items, counted, start_ns, end_ns);
    $display("FIGURE storm_items_per_cycle %0.4f", real'(items) / real'(counted));
    $display("FIGURE storm_start_ns %0.3f", start_ns);
    $display("FIGURE storm_end_ns %0.3f", end_ns);
    if (items < 2 * counted - 2) begin
      bench_fail($sformatf("fence storm accepted %0d items in %0d cycles, expected at least 2 items per cycle", items, counted));
    end
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // One destination fed by both streams
  // --------------------------------------------------------------------------

  task automatic run_one_destination();
    int     list[$];
    longint records;
    longint items;
    longint counted;
    real    start_ns;
    real    end_ns;
    int     bank;
    int     first;
    int     second;
    int     rows[8];
    int     worst;
    int     latency;
    int     other;
    wait_ready();
    enable_aggregation(32'h0);

    // Full rate, both streams sharing sources so that pairs meet in one cycle
    list = '{5};
    set_destinations(0, list);
    set_destinations(1, list);
    set_random(0, 0, 7, 0, 0, 100);
    set_random(1, 0, 7, 0, 0, 100);
    wait_cycles(100);
    measure(ONE_WINDOW, records, items, counted, start_ns, end_ns);
    $display("one_destination records_per_cycle %0.4f", real'(records) / real'(counted));
    if (records < 2 * counted - 2) begin
      bench_fail($sformatf("one destination accepted %0d records in %0d cycles, expected 2 records per cycle", records, counted));
    end

    // Egress backpressure
    ready_percent = 40;
    wait_cycles(ONE_PRESSED);
    ready_percent = 100;
    stall_every = 64;
    stall_length = 24;
    wait_cycles(ONE_PRESSED / 2);
    stall_every = 0;

    // Paired appends to one descriptor bank of one slice, offset by one record
    rows = '{0, 1, 10, 33, 62, 63, 7, 40};
    for (int k = 0; k < 4; k++) begin
      bank = k;
      first = destination_of(k, 4 * rows[2 * k] + bank);
      second = destination_of(k, 4 * rows[2 * k + 1] + bank);
      stop_traffic();
      push_item(0, make_record(1, first), 0);
      wait_cycles(4);
      list = '{first};
      set_destinations(0, list);
      list = '{second};
      set_destinations(1, list);
      set_random(0, 0, 7, 0, 0, 100);
      set_random(1, 8, 15, 0, 0, 100);
      measure(PAIR_CYCLES, records, items, counted, start_ns, end_ns);
      $display("one_destination bank pair %0d and %0d (slice %0d, bank %0d) records_per_cycle %0.4f",
               first, second, k, bank, real'(records) / real'(counted));
    end

    // Fence latency while one destination runs at full rate
    stop_traffic();
    list = '{5};
    set_destinations(1, list);
    set_random(1, 0, 7, 0, 0, 100);
    worst = 0;
    for (int k = 0; k < 4; k++) begin
      other = k == 0 ? destination_of(slice_of(5), buffer_of(5) ^ 8'h81) : destination_of(k, 8'(37 * k + 3));
      push_item(0, make_record(20, other), 0);
      push_item(0, make_command(20, 1'b0), 0);
      while (!model.is_pending(0, 20)) begin
        @(posedge clk);
      end
      latency = 0;
      while (model.is_pending(0, 20)) begin
        @(posedge clk);
        latency++;
        if (latency > DRAIN_LIMIT) begin
          bench_fail("fence during one-destination traffic never completed");
        end
      end
      worst = latency > worst ? latency : worst;
    end
    $display("one_destination worst fence latency %0d cycles (limit %0d)", worst, SWEEP_FENCE_LIMIT);
    if (worst > SWEEP_FENCE_LIMIT) begin
      bench_fail($sformatf("fence during one-destination traffic took %0d cycles, limit %0d", worst, SWEEP_FENCE_LIMIT));
    end
    stop_traffic();
    wait_commands();
    sweep_against_fill();
    sweep_against_first_append();
    fill_against_full_seal_queue();
    final_checks();
  endtask

  // Destination 0 (slice 0, buffer 0, bank 0) filled to seven, then the
  // eighth put, or filled to six and then two puts in one cycle, while a
  // fence token of source 8 sweeps bank 0. The delay steps over a whole pass,
  // so the last appends meet the sweep's read and decision of row 0 in every
  // phase. A batch sealed twice or a record lost fails in the scoreboard.
  task automatic sweep_against_fill();
    int base;
    int delay;
    for (int k = 0; k < 140; k++) begin
      base = k < 70 ? 7 : 6;
      delay = k % 70;
      for (int i = 0; i < base; i++) begin
        push_item(i < (base + 1) / 2 ? 0 : 1, make_record(8, 0), 0);
      end
      push_item(0, make_command(8, 1'b0), 0);
      if (base == 7) begin
        push_item(1, make_record(9, 0), delay);
      end
      else begin
        push_item(0, make_record(9, 0), delay);
        push_item(1, make_record(9, 0), delay + 1);
      end
      push_item(1, make_command(9, 1'b0), 0);
      wait_queues();
      wait_commands();
    end
  endtask

  // A first put to a buffer whose descriptor still holds an old batch, while
  // the age sweep runs at one tick. The put's own write must reach the sweep
  // decision, or the seal reports the old slot source and the fence of the
  // put's source never completes. The sources alternate, so the old source
  // of slot 0 is always the other one, and a quiet of it follows.
  task automatic sweep_against_first_append();
    int source;
    apb_write(REG_AGE_LIMIT, 32'h1);
    for (int k = 0; k < 64; k++) begin
      source = k % 2 == 0 ? 5 : 6;
      push_item(0, make_record(source, k % 4 == 3 ? 17 : 0), k);
      push_item(1, make_command(source, 1'b0), k + 1);
      if (k % 8 == 7) begin
        push_item(1, make_command(11 - source, 1'b1), 0);
      end
      wait_queues();
      wait_commands();
    end
    apb_write(REG_AGE_LIMIT, 32'h0);
  endtask

  // Egress stopped, age limit one tick, many buffers of slice 0 each holding
  // one to seven records, so that age seals fill the FIFO and the seal queue.
  // Then eight puts to a further buffer of slice 0: its fill seal finds the
  // seal queue full, so the append must wait. Nothing may be lost or sealed
  // twice.
  task automatic fill_against_full_seal_queue();
    int count;
    int buffers;
    int destination;
    apb_write(REG_AGE_LIMIT, 32'h1);
    for (int k = 0; k < 4; k++) begin
      ready_percent = 0;
      buffers = 68 + 5 * k;
      for (int b = 0; b < buffers; b++) begin
        destination = destination_of(0, 8 + b);
        count = 1 + random_below(4, 7);
        for (int i = 0; i < count; i++) begin
          push_item(i % 2, make_record(i % 2 == 0 ? 12 : 28, destination), 0);
        end
      end
      wait_cycles(100 + 20 * k);
      destination = destination_of(0, 200 + k);
      for (int i = 0; i < 8; i++) begin
        push_item(i % 2, make_record(i % 2 == 0 ? 13 : 29, destination), 0);
      end
      wait_cycles(80);
      ready_percent = 100;
      wait_queues();
      for (int i = 0; i < DRAIN_LIMIT && model.open_records() != 0; i++) begin
        @(posedge clk);
      end
      check(model.open_records() == 0, "records of the full seal queue case never left egress under the age sweep");
    end
    apb_write(REG_AGE_LIMIT, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Fences and quiets
  // --------------------------------------------------------------------------

  task automatic wait_queues();
    for (int i = 0; i < DRAIN_LIMIT; i++) begin
      @(posedge clk);
      if (gen_queue[0].size() == 0 && gen_queue[1].size() == 0 && !rec0_valid && !rec1_valid) begin
        return;
      end
    end
    bench_fail("queued items were not accepted");
  endtask

  // Offer items on one stream until it has refused them for a while, then
  // drop the items not yet offered
  task automatic fill_until_stalled(input int stream, input int source, input int list[$], input int limit);
    int stalled;
    for (int i = 0; i < limit; i++) begin
      push_item(stream, make_record(source, list[i % list.size()]), 0);
    end
    stalled = 0;
    for (int i = 0; i < 2 * limit && stalled < 30; i++) begin
      @(posedge clk);
      stalled = (stream == 0 ? rec0_valid && !rec0_ready : rec1_valid && !rec1_ready) ? stalled + 1 : 0;
    end
    check(stalled >= 30, $sformatf("stream %0d never stalled behind %0d records with egress stopped", stream, limit));
    gen_queue[stream].delete();
    gen_gap[stream].delete();
  endtask

  // One source and destination split across the streams while the path of
  // the destination is blocked: the older put is on the stream that is free
  task automatic pair_across_blocked(input int blocked, input int destination, input int filler_list[$], input int gap);
    int free;
    free = 1 - blocked;
    stop_traffic();
    wait_commands();
    ready_percent = 0;
    stall_every = 0;
    fill_until_stalled(blocked, 10 + 16 * blocked, filler_list, 900);
    push_item(free, make_record(3, destination), 0);
    for (int i = 0; i < 40 && (gen_queue[free].size() != 0 || (free == 0 ? rec0_valid : rec1_valid)); i++) begin
      @(posedge clk);
    end
    if (gen_queue[free].size() == 0 && !(free == 0 ? rec0_valid : rec1_valid)) begin
      $display("%s: put of source 3 accepted on free stream %0d while stream %0d was blocked", test_name, free, blocked);
    end
    else begin
      $display("%s: put of source 3 not accepted on free stream %0d while stream %0d was blocked", test_name, free, blocked);
    end
    wait_cycles(gap);
    push_item(blocked, make_record(3, destination), 0);
    push_item(free, make_record(3, destination), 1);
    push_item(blocked, make_record(3, destination), 0);
    push_item(free, make_record(3, destination), 0);
    wait_cycles(30);
    ready_percent = 100;
    wait_queues();
  endtask

  // Two streams share one source and two destinations under stop-and-go
  // egress, so that puts of one pair wait on both streams
  task automatic shared_pair_traffic(input int list[$], input int cycles);
    stop_traffic();
    set_destinations(0, list);
    set_destinations(1, list);
    set_random(0, 3, 3, 0, 0, 60);
    set_random(1, 3, 3, 0, 0, 60);
    ready_percent = 70;
    stall_every = 90;
    stall_length = 50;
    wait_cycles(cycles);
    stall_every = 0;
    ready_percent = 100;
    stop_traffic();
  endtask

  // An empty fence or quiet on one stream, then items of the same source on
  // the other stream in the next cycles. The stall covers both streams, so
  // no later put leaves before the completion (checked by the model).
  task automatic command_then_other_stream(input int first, input int source, input bit quiet, input int gap,
                                           input bit second_command, input int destination);
    push_item(first, make_command(source, quiet), 0);
    if (second_command) begin
      push_item(1 - first, make_command(source, 1'b0), gap);
      push_item(1 - first, make_record(source, destination), 0);
    end
    else begin
      push_item(1 - first, make_record(source, destination), gap);
      push_item(1 - first, make_record(source, destination), 0);
    end
    push_item(first, make_record(source, destination), 0);
    wait_queues();
    wait_commands();
  endtask

  task automatic run_fences();
    int list[$];
    int spread[$];
    wait_ready();
    enable_aggregation(32'h0);
    gen_mode[0] = GEN_QUEUE;
    gen_mode[1] = GEN_QUEUE;

    // A record behind its source's own fence or quiet waits
    push_item(0, make_record(3, 100), 0);
    push_item(0, make_command(3, 1'b0), 0);
    push_item(0, make_record(3, 100), 0);
    push_item(0, make_record(3, 200), 0);
    push_item(1, make_record(19, 101), 0);
    push_item(1, make_command(19, 1'b1), 0);
    push_item(1, make_record(19, 101), 0);
    wait_queues();
    wait_commands();

    // Empty fences while seven fences complete together
    spread_destinations(8, spread);
    for (int s = 1; s < 8; s++) begin
      push_item(0, make_record(s, 300), 0);
      push_item(1, make_record(16 + s, spread[s]), 0);
    end
    for (int s = 1; s < 8; s++) begin
      push_item(0, make_command(s, 1'b0), 0);
      push_item(1, make_command(16 + s, 1'b0), 0);
    end
    for (int burst = 0; burst < 12; burst++) begin
      for (int s = 8; s < 16; s++) begin
        push_item(0, make_command(s, 1'b0), s == 8 ? 8 : 0);
        push_item(1, make_command(16 + s, 1'b0), s == 8 ? 5 : 0);
      end
    end
    wait_queues();
    wait_commands();

    // The same with an empty fence offered every cycle until the seven are due
    for (int s = 1; s < 8; s++) begin
      push_item(0, make_record(s, spread[s]), 0);
      push_item(1, make_record(16 + s, 300), 0);
    end
    for (int s = 1; s < 8; s++) begin
      push_item(0, make_command(s, 1'b0), 0);
      push_item(1, make_command(16 + s, 1'b0), 0);
    end
    for (int round = 0; round < 20; round++) begin
      for (int s = 8; s < 16; s++) begin
        push_item(0, make_command(s, 1'b0), 0);
        push_item(1, make_command(16 + s, 1'b0), 0);
      end
    end
    wait_queues();
    wait_commands();

    // Back-to-back fences of one source within one sweep pass
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 8; i++) begin
        push_item(0, make_record(4, 400 + k), 0);
      end
      push_item(0, make_command(4, 1'b0), 0);
      push_item(0, make_record(4, 4 * k + 1), 0);
      push_item(0, make_command(4, 1'b0), 0);
      push_item(0, make_record(4, 1020 - 4 * k), 0);
      push_item(0, make_command(4, 1'b0), 0);
      push_item(1, make_record(20, 4 * k + 2), 0);
      push_item(1, make_command(20, 1'b0), 0);
      push_item(1, make_record(20, 600 + 8 * k), 0);
      push_item(1, make_command(20, 1'b0), 0);
    end
    wait_queues();
    wait_commands();

    // One source fenced on both streams in the same cycle
    for (int k = 0; k < 6; k++) begin
      push_item(0, make_record(9, spread[k]), 0);
      push_item(1, make_record(9, spread[k + 1]), 0);
      push_item(0, make_command(9, k % 2 == 1), 0);
      push_item(1, make_command(9, 1'b0), 0);
      wait_queues();
      wait_commands();
    end

    // A fence of source 3 on stream 0 while stream 1 offers puts of source 3
    // in every cycle, age limit 0. The later puts are held on both streams
    // until the completion, and the fence completes.
    for (int g = 0; g < 4; g++) begin
      int unsigned ids[$];
      int     held;
      longint fence_order;
      longint accepted_cycle;
      logic [143:0] item;
      push_item(0, make_record(3, 0), 0);
      push_item(0, make_command(3, 1'b0), 0);
      for (int i = 0; i < 16; i++) begin
        item = make_record(3, i % 2 == 0 ? 0 : 17);
        ids.push_back(id_of_payload(item[127:0]));
        push_item(1, item, i == 0 ? g : 0);
      end
      for (int i = 0; i < 20 && !model.is_pending(0, 3); i++) begin
        @(posedge clk);
      end
      check(model.is_pending(0, 3), "fence of source 3 on stream 0 was not accepted");
      fence_order = model.pending[0][3].order;
      accepted_cycle = model.pending[0][3].cycle;
      for (int i = 0; i < DRAIN_LIMIT && model.is_pending(0, 3); i++) begin
        @(posedge clk);
      end
      check(!model.is_pending(0, 3), $sformatf("fence of source 3 accepted at cycle %0d never completed while stream 1 offered puts of source 3",
                                              accepted_cycle));
      held = 0;
      foreach (ids[i]) begin
        if (model.records.exists(ids[i]) && model.records[ids[i]].order > fence_order) begin
          held++;
        end
      end
      $display("fences: fence of source 3 with stream 1 offering its puts from gap %0d completed after %0d cycles, %0d later puts accepted at the port meanwhile",
               g, model.done_cycle[0][3] - accepted_cycle, held);
      wait_queues();
      push_item(0, make_command(3, 1'b0), 0);
      wait_queues();
      wait_commands();
    end

    // An empty fence or quiet on one stream, then a fence or puts of its
    // source on the other stream in the next cycles
    for (int g = 0; g < 4; g++) begin
      command_then_other_stream(1, 5, 1'b0, g, 1'b1, 0);
      command_then_other_stream(0, 5, g % 2 == 1, g, 1'b1, 17);
      command_then_other_stream(1, 5, g % 2 == 0, g, 1'b0, 5);
    end

    // Fence 1 completes while its token's pass still runs, then a put to the
    // same buffer and fence 2 arrive in one cycle on the two streams. Fence 2
    // restarts the pass, so the put is swept.
    for (int k = 0; k < 8; k++) begin
      int     destination;
      longint started;
      destination = destination_of(k % 4, 16 * (k / 4) + 4 * (k % 4) + k % 4);
      for (int i = 0; i < 8; i++) begin
        push_item(i % 2, make_record(6, destination), 0);
      end
      push_item(1, make_command(6, 1'b0), 0);
      wait_queues();
      for (int i = 0; i < DRAIN_LIMIT && model.is_pending(1, 6); i++) begin
        @(posedge clk);
      end
      wait_cycles(k % 3);
      push_item(0, make_record(6, destination), 0);
      push_item(1, make_command(6, 1'b0), 0);
      wait_queues();
      started = model.pending[1][6].valid ? model.pending[1][6].cycle : cycle;
      for (int i = 0; i < DRAIN_LIMIT && model.is_pending(1, 6); i++) begin
        @(posedge clk);
      end
      check(!model.is_pending(1, 6), $sformatf("second fence of source 6 accepted at cycle %0d never completed", started));
      if (model.done_cycle[1][6] - started > SWEEP_FENCE_LIMIT) begin
        bench_fail($sformatf("second fence of source 6 within one pass took %0d cycles, limit %0d",
                             model.done_cycle[1][6] - started, SWEEP_FENCE_LIMIT));
      end
    end

    // Both streams share sources and a few destinations under egress
    // backpressure, so that commands are taken past stalled records and
    // puts of one pair meet on the two streams
    spread_destinations(4, list);
    set_destinations(0, list);
    set_destinations(1, list);
    for (int stream = 0; stream < 2; stream++) begin
      gen_command_low[stream] = 0;
      gen_command_high[stream] = 11;
    end
    set_random(0, 0, 3, 3, 50, 100);
    set_random(1, 0, 3, 3, 50, 100);
    ready_percent = 30;
    stall_every = 97;
    stall_length = 40;
    wait_cycles(SHARED_CYCLES);
    ready_percent = 100;
    stall_every = 0;
    stop_traffic();
    for (int stream = 0; stream < 2; stream++) begin
      gen_command_low[stream] = -1;
      gen_command_high[stream] = -1;
    end
    wait_commands();

    // Random traffic with fences and quiets, slow and stopped acks
    spread_destinations(32, list);
    set_destinations(0, list);
    set_destinations(1, list);
    ack_percent = 15;
    set_random(0, 0, 15, 8, 50, 100);
    set_random(1, 16, 31, 8, 50, 100);
    wait_cycles(TRAFFIC_CYCLES / 2);
    ack_mode = ACK_OFF;
    wait_cycles(200);
    ack_mode = ACK_AUTO;
    ack_percent = 50;
    wait_cycles(TRAFFIC_CYCLES / 4);
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Aggregation off
  // --------------------------------------------------------------------------

  // An empty fence queued behind records of its own stream, while egress is
  // stopped and the other stream's input buffer is full. It still completes
  // within the empty-fence bound.
  task automatic fence_behind_full(input int full, input int ahead);
    int other;
    other = 1 - full;
    drain();
    gen_mode[0] = GEN_QUEUE;
    gen_mode[1] = GEN_QUEUE;
    ready_percent = 0;
    for (int i = 0; i < 80; i++) begin
      push_item(full, make_record(16 * full + 1, 40 + i % 8), 0);
    end
    wait_cycles(150);
    for (int i = 0; i < ahead; i++) begin
      push_item(other, make_record(16 * other + 2, 60 + i), 0);
    end
    push_item(other, make_command(16 * other + 12, 1'b0), 0);
    wait_cycles(40);
    check(!model.is_pending(other, 16 * other + 12),
          $sformatf("empty fence behind %0d records on stream %0d did not complete while stream %0d was full", ahead, other, full));
    ready_percent = 100;
    wait_queues();
    wait_commands();
  endtask

  task automatic run_bypass();
    int     list[$];
    longint records;
    longint items;
    longint counted;
    real    start_ns;
    real    end_ns;
    wait_ready();
    record_path = PATH_BYPASS;
    spread_destinations(64, list);
    set_destinations(0, list);
    set_destinations(1, list);
    set_random(0, 0, 15, 24, 50, 100);
    set_random(1, 16, 31, 24, 50, 100);
    ready_percent = 90;
    ack_percent = 70;
    measure(TRAFFIC_CYCLES, records, items, counted, start_ns, end_ns);
    $display("bypass records_per_cycle %0.4f", real'(records) / real'(counted));

    // Empty fences at the head and the tail of the input buffer
    for (int k = 0; k < 4; k++) begin
      fence_behind_full(k % 2, 1 + k / 2);
    end

    // One source and destination split across the streams while the bypass
    // path is busy
    list = '{40, 41, 42, 43};
    for (int k = 0; k < 6; k++) begin
      pair_across_blocked(k % 2 == 0 ? 0 : 1, 1, list, k / 2);
    end
    list = '{1, 2};
    shared_pair_traffic(list, 1200);
    for (int g = 0; g < 4; g++) begin
      command_then_other_stream(g % 2, 7, g >= 2, g % 3, 1'b0, 1);
    end
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Power-down and power-up with traffic and egress backpressure
  // --------------------------------------------------------------------------

  task automatic run_power_cycle();
    int          list[$];
    logic [143:0] item;
    int unsigned ids[4];
    longint      age;
    longint      delivered;
    bit          quick;
    wait_ready();
    record_path = PATH_BYPASS;

    // Few pairs, so that records of one pair sit on both sides of each change
    spread_destinations(8, list);
    set_destinations(0, list);
    set_destinations(1, list);
    set_random(0, 0, 3, 30, 50, 100);
    set_random(1, 16, 19, 30, 50, 100);

    // Bypass records pile up in the FIFO, then aggregation is enabled
    ready_percent = 0;
    wait_cycles(150);
    ready_percent = 30;
    enable_aggregation(32'h0);
    ready_percent = 50;
    wait_cycles(500);

    // Disable in mid-traffic and enable again at once
    record_path = PATH_EITHER;
    mode_change();
    apb_write(REG_CONTROL, 32'h0);
    for (int i = 0; i < DRAIN_LIMIT && pwr_agg_req; i++) begin
      @(posedge clk);
    end
    check(!pwr_agg_req, "pwr_agg_req never fell after aggregation was disabled");
    quick = pwr_agg_ok;
    enable_aggregation(32'h0);
    $display("power_cycle re-enable requested while pwr_agg_ok was %0d", quick);
    wait_cycles(300);

    // Age sweep after power-up
    drain();
    apb_write(REG_AGE_LIMIT, AGE_TICKS);
    gen_mode[0] = GEN_QUEUE;
    for (int k = 0; k < 4; k++) begin
      item = make_record(k + 1, destination_of(k, 50 + 9 * k));
      ids[k] = id_of_payload(item[127:0]);
      push_item(0, item, k == 0 ? 0 : 30);
    end
    wait_queues();
    wait_cycles(AGE_TICKS * 16 + 16 + 128);
    for (int k = 0; k < 4; k++) begin
      delivered = model.delivered_cycle(ids[k]);
      age = delivered - model.accepted_cycle(ids[k]);
      if (delivered < 0) begin
        bench_fail($sformatf("record %0d was not sealed by the age sweep within %0d cycles", ids[k], AGE_TICKS * 16 + 16 + 128));
      end
      if (age > AGE_TICKS * 16 + 16 + 128) begin
        bench_fail($sformatf("record %0d left %0d cycles after acceptance, later than %0d cycles for an age limit of %0d ticks",
                             ids[k], age, AGE_TICKS * 16 + 16 + 128, AGE_TICKS));
      end
      if (age < (AGE_TICKS - 1) * 16) begin
        bench_fail($sformatf("record %0d left %0d cycles after acceptance, before its age of %0d ticks", ids[k], age, AGE_TICKS));
      end
      $display("power_cycle age sweep: record %0d left %0d cycles after acceptance", ids[k], age);
    end
    apb_write(REG_AGE_LIMIT, 32'h0);

    // Power-down in mid-traffic with backpressure
    set_random(0, 0, 3, 30, 50, 100);
    set_random(1, 16, 19, 30, 50, 100);
    ready_percent = 60;
    wait_cycles(300);
    disable_aggregation(32'h0);
    wait_cycles(100);
    change_during_transition();
    final_checks();
  endtask

  // CONTROL.aggregate written again during an enable or a disable. The final
  // state follows the last value written, and no put is lost or reordered.
  task automatic change_during_transition();
    logic [31:0] status;

    // Enable withdrawn while the streams drain behind stopped egress
    record_path = PATH_EITHER;
    mode_change();
    ready_percent = 0;
    wait_cycles(100);
    apb_write(REG_CONTROL, 32'h1);
    apb_write(REG_CONTROL, 32'h0);
    ready_percent = 60;
    wait_status(32'h3, 32'h0, "not aggregating and not busy after an enable withdrawn while draining");
    wait_cycles(20);
    record_path = PATH_BYPASS;

    // Enable withdrawn while waiting for power-good, then again while an
    // old power-good is still high
    record_path = PATH_EITHER;
    mode_change();
    regulator_rise = 600;
    apb_write(REG_CONTROL, 32'h1);
    for (int i = 0; i < DRAIN_LIMIT && !pwr_agg_req; i++) begin
      @(posedge clk);
    end
    check(pwr_agg_req, "pwr_agg_req never rose after the enable");
    apb_write(REG_CONTROL, 32'h0);
    wait_status(32'h3, 32'h0, "not aggregating and not busy after an enable withdrawn before power-good");
    check(!pwr_agg_req, "pwr_agg_req is high after an enable withdrawn before power-good");
    regulator_rise = REGULATOR_RISE;
    wait_cycles(20);
    record_path = PATH_BYPASS;
    enable_aggregation(32'h0);
    wait_cycles(100);
    regulator_hold = 800;
    disable_aggregation(32'h0);
    check(pwr_agg_ok, "pwr_agg_ok fell before the regulator's hold time");
    record_path = PATH_EITHER;
    mode_change();
    apb_write(REG_CONTROL, 32'h1);
    apb_write(REG_CONTROL, 32'h0);
    wait_status(32'h3, 32'h0, "not aggregating and not busy after an enable withdrawn while an old power-good was high");
    check(!pwr_agg_req, "pwr_agg_req is high after an enable withdrawn while an old power-good was high");
    regulator_hold = REGULATOR_HOLD;
    wait_cycles(20);
    record_path = PATH_BYPASS;

    // Disable with egress stopped, written back to 1 while the slices flush.
    // The disable completes and the enable follows it.
    enable_aggregation(32'h0);
    wait_cycles(200);
    record_path = PATH_EITHER;
    mode_change();
    ready_percent = 0;
    wait_cycles(60);
    apb_write(REG_CONTROL, 32'h0);
    apb_write(REG_CONTROL, 32'h1);
    read_status(status);
    check(status[STATUS_BUSY], $sformatf("STATUS 0x%08h while a disable waits for stopped egress, expected busy", status));
    ready_percent = 60;
    wait_status(32'h3, 32'h1, "aggregating and not busy after a disable written back during its flush");
    record_path = PATH_SLICE;
    wait_cycles(200);
    disable_aggregation(32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Regulator drop with a pending quiet
  // --------------------------------------------------------------------------

  task automatic run_regulator_drop();
    int          list[$];
    logic [31:0] failed;
    logic [31:0] value;
    int          victim;
    wait_ready();
    enable_aggregation(32'h0);
    spread_destinations(32, list);
    set_destinations(0, list);
    set_destinations(1, list);
    set_random(0, 0, 15, 16, 50, 100);
    set_random(1, 16, 31, 16, 50, 100);
    ready_percent = 70;
    wait_cycles(500);

    // Three records of source 6 in a slice and a quiet for it
    gen_source_low[0] = 7;
    while (model.is_pending(0, 6)) begin
      @(posedge clk);
    end
    gen_mode[0] = GEN_QUEUE;
    for (int i = 0; i < 3; i++) begin
      push_item(0, make_record(6, list[3]), 0);
    end
    push_item(0, make_command(6, 1'b1), 0);
    for (int i = 0; i < DRAIN_LIMIT && !model.is_pending(0, 6); i++) begin
      @(posedge clk);
    end
    check(model.is_pending(0, 6), "quiet of source 6 was not accepted");
    set_random(0, 7, 15, 16, 50, 100);
    wait_cycles(3);

    // Drop of power-good
    @(negedge clk);
    regulator_fault = 1'b1;
    record_path = PATH_EITHER;
    model.regulator_drop();
    $display("regulator_drop at %0.3f ns, cycle %0d", $realtime, cycle);
    wait_cycles(2);
    regulator_fault = 1'b0;
    ready_percent = 100;
    wait_cycles(300);
    stop_traffic();
    wait_cycles(100);
    model.declare_lost();
    disable_aggregation(32'h0);
    wait_commands();

    // FAILED names the sources whose records were lost
    apb_read(REG_FAILED, failed);
    model.failed_register(failed);
    $display("regulator_drop FAILED 0x%08h, %0d records lost, sources that must be failed 0x%08h",
             failed, model.records_lost, model.required_failed);
    if (model.errors != 0) begin
      bench_fail(model.first_error);
    end

    // Fences and quiets of a failed source report the error
    victim = -1;
    for (int s = 0; s < SOURCES; s++) begin
      if (failed[s] && victim < 0) begin
        victim = s;
      end
    end
    gen_mode[0] = GEN_QUEUE;
    gen_mode[1] = GEN_QUEUE;
    if (victim >= 0) begin
      push_item(victim / 16, make_record(victim, list[1]), 0);
      push_item(victim / 16, make_command(victim, 1'b0), 0);
      push_item(victim / 16, make_command(victim, 1'b1), 0);
      wait_queues();
      wait_commands();
    end

    // Writing zero keeps the flags, writing ones clears them
    apb_write(REG_FAILED, 32'h0);
    apb_read(REG_FAILED, value);
    check(value == failed, $sformatf("FAILED reads 0x%08h after writing zero, expected 0x%08h", value, failed));
    apb_write(REG_FAILED, failed);
    apb_read(REG_FAILED, value);
    check(value == 32'h0, $sformatf("FAILED reads 0x%08h after writing its flags back", value));
    model.failed_cleared();
    if (victim >= 0) begin
      push_item(victim / 16, make_command(victim, 1'b0), 0);
      push_item(victim / 16, make_record(victim, list[2]), 0);
      push_item(victim / 16, make_command(victim, 1'b1), 0);
      wait_queues();
      wait_commands();
    end

    // Drop while the slices are held in reset during enable
    set_random(0, 0, 15, 16, 50, 50);
    set_random(1, 16, 31, 16, 50, 50);
    record_path = PATH_EITHER;
    mode_change();
    apb_write(REG_CONTROL, 32'h1);
    for (int i = 0; i < DRAIN_LIMIT && !pwr_agg_ok; i++) begin
      @(posedge clk);
    end
    check(pwr_agg_ok, "pwr_agg_ok never rose after the enable");
    wait_cycles(6);
    @(negedge clk);
    regulator_fault = 1'b1;
    model.regulator_drop();
    $display("regulator_drop: second drop during enable at %0.3f ns", $realtime);
    wait_cycles(2);
    regulator_fault = 1'b0;
    wait_cycles(200);
    stop_traffic();
    wait_cycles(100);
    model.declare_lost();
    disable_aggregation(32'h0);
    wait_commands();
    apb_read(REG_FAILED, failed);
    model.failed_register(failed);
    $display("regulator_drop: FAILED 0x%08h after the drop during enable, %0d records lost in all", failed, model.records_lost);
    apb_write(REG_FAILED, failed);
    expect_register(REG_FAILED, 32'hFFFF_FFFF, 32'h0, "FAILED after clearing");
    model.failed_cleared();

    // Aggregation again
    enable_aggregation(32'h0);
    set_random(0, 0, 15, 16, 50, 100);
    set_random(1, 16, 31, 16, 50, 100);
    wait_cycles(300);
    drop_with_put_in_ingress(list);
    final_checks();
  endtask

  // Egress stopped, so the FIFO is full, complete batches of source 14 wait
  // in the top and slice 1 has no credit. A put of source 3 for slice 1 is
  // accepted and held in ingress, and pwr_agg_ok drops before it reaches the
  // slice. The put is lost, so source 3 must be failed and its quiet must
  // complete with done_error. A source whose batches all commit after the
  // drop must not be failed.
  task automatic drop_with_put_in_ingress(input int others[$]);
    int          fillers[$];
    int unsigned held_id;
    bit          held;
    logic [143:0] item;
    logic [31:0] failed;
    stop_traffic();
    drain();
    gen_mode[0] = GEN_QUEUE;
    gen_mode[1] = GEN_QUEUE;
    ready_percent = 0;
    for (int i = 0; i < 8; i++) begin
      push_item(1, make_record(14, destination_of(2, 20)), 0);
    end
    wait_queues();
    for (int k = 0; k < 4; k++) begin
      fillers.push_back(destination_of(1, 9 + 16 * k));
    end
    fill_until_stalled(0, 10, fillers, 900);
    item = make_record(3, 1);
    held_id = id_of_payload(item[127:0]);
    push_item(1, item, 0);
    for (int i = 0; i < 40 && !model.records.exists(held_id); i++) begin
      @(posedge clk);
    end
    held = model.records.exists(held_id);
    wait_cycles(4);

    // Drop of power-good with the put held
    @(negedge clk);
    regulator_fault = 1'b1;
    record_path = PATH_EITHER;
    model.regulator_drop();
    if (held) begin
      $display("regulator_drop: third drop at cycle %0d, put %0d of source 3 for slice 1 held in ingress", cycle, held_id);
    end
    else begin
      $display("regulator_drop: third drop at cycle %0d, put of source 3 not accepted while slice 1 had no credit", cycle);
    end
    push_item(1, make_command(3, 1'b1), 2);
    wait_cycles(2);
    regulator_fault = 1'b0;
    ready_percent = 100;
    for (int i = 0; i < DRAIN_LIMIT && model.is_pending(1, 3); i++) begin
      @(posedge clk);
    end
    check(!model.is_pending(1, 3), "quiet of source 3 after the drop never completed");
    wait_cycles(200);
    stop_traffic();
    wait_cycles(100);
    model.declare_lost();
    if (held) begin
      check(model.delivered_cycle(held_id) < 0,
            $sformatf("put %0d of source 3 held in ingress at the drop left egress", held_id));
      check(model.done_error[1][3], "quiet of source 3, whose held put was lost at the drop, completed without done_error");
    end
    disable_aggregation(32'h0);
    wait_commands();
    apb_read(REG_FAILED, failed);
    $display("regulator_drop: FAILED 0x%08h after the third drop", failed);
    model.failed_register(failed);
    if (model.errors != 0) begin
      bench_fail(model.first_error);
    end
    apb_write(REG_FAILED, failed);
    expect_register(REG_FAILED, 32'hFFFF_FFFF, 32'h0, "FAILED after clearing");
    model.failed_cleared();
  endtask

  // --------------------------------------------------------------------------
  // Slices never powered
  // --------------------------------------------------------------------------

  task automatic run_isolated();
    int list[$];
    isolated_run = 1'b1;
    wait_ready();
    record_path = PATH_BYPASS;
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(REG_STATUS, 32'h3F, 32'h0, "STATUS");
    spread_destinations(32, list);
    set_destinations(0, list);
    set_destinations(1, list);
    set_random(0, 0, 15, 20, 50, 100);
    set_random(1, 16, 31, 20, 50, 100);
    ready_percent = 80;
    ack_percent = 60;
    wait_cycles(TRAFFIC_CYCLES / 2);
    apb_write(REG_AGE_LIMIT, 32'h5);
    expect_register(REG_AGE_LIMIT, 32'h7FF, 32'h5, "AGE_LIMIT");
    wait_cycles(TRAFFIC_CYCLES / 2);
    expect_register(REG_STATUS, 32'h3F, 32'h0, "STATUS");
    check(!pwr_agg_ok, "regulator turned on in the isolated run");
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // rst_n alone in mid-traffic
  // --------------------------------------------------------------------------

  // rst_n asserted a swept number of cycles after puts are offered to an
  // empty design, one put in bypass or eight puts that fill one buffer when
  // aggregating, so that the reset meets in turn the commit of the batch
  // into the egress FIFO, the decrement of its sources' counts and the read
  // of its header. A first pass without reset finds the cycle at which the
  // beat reaches the port. After each reset an empty fence of each source
  // completes within 7 cycles and OUTSTANDING reads zero, and the next batch
  // carries tag and sequence zero.
  task automatic reset_sweep(input bit aggregated, input int destination);
    longint offered;
    longint arrival;
    longint delay;
    string  mode;
    mode = aggregated ? "aggregating" : "in bypass";
    arrival = -1;
    for (int k = -1; k < SWEEP_RESETS; k++) begin
      if (aggregated) begin
        enable_aggregation(32'h0);
      end
      gen_mode[0] = GEN_QUEUE;
      gen_mode[1] = GEN_QUEUE;
      @(negedge clk);
      offered = cycle;
      for (int i = 0; i < (aggregated ? 8 : 1); i++) begin
        push_item(i % 2, make_record(i % 2 == 0 ? 4 : 20, destination), 0);
      end
      if (k < 0) begin
        for (int i = 0; i < DRAIN_LIMIT && !egr_valid; i++) begin
          @(posedge clk);
        end
        check(egr_valid, $sformatf("the batch of the reset sweep %s never reached egress", mode));
        arrival = cycle - offered;
        $display("reset_clk: sweep %s, beat at the port %0d cycles after the puts were offered, resets from %0d to %0d cycles",
                 mode, arrival, arrival - SWEEP_RESETS + 2, arrival + 1);
        for (int i = 0; i < DRAIN_LIMIT && model.open_records() != 0; i++) begin
          @(posedge clk);
        end
      end
      else begin
        delay = arrival - SWEEP_RESETS + 2 + k;
        while (cycle < offered + delay) begin
          @(posedge clk);
        end
        #(period_ns / 3.0);
        assert_clk_reset();
        repeat (1 + k % 2) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        release_cycle = cycle;
        wait_ready();
        gen_mode[0] = GEN_QUEUE;
        gen_mode[1] = GEN_QUEUE;
        push_item(0, make_command(4, 1'b0), 0);
        push_item(1, make_command(20, 1'b1), 0);
        wait_queues();
        wait_commands();
        expect_register(REG_OUTSTANDING, 32'h0000_FFFF, 32'h0,
                        $sformatf("OUTSTANDING after a reset %0d cycles after the puts %s", delay, mode));
      end
    end
  endtask

  // rst_n swept over the APB handshake
  // Misses are counted and the run fails after the sweep, so that one run
  // shows every failing point.
  task automatic reset_handshake_sweep();
    string kinds[4] = '{"reads of ID, rst_n held", "reads of ID, rst_n pulsed", "writes of AGE_LIMIT, rst_n held",
                        "writes of AGE_LIMIT, rst_n pulsed"};
    real   width;
    for (int t = HANDSHAKE_FIRST_NS; t <= HANDSHAKE_LAST_NS; t++) begin
      width = HANDSHAKE_PULSE_NS[(t - HANDSHAKE_FIRST_NS) % 4];
      reset_during_transfer(1'b1, real'(t), width, 1'b1);
      reset_during_transfer(1'b1, real'(t), width, 1'b0);
      reset_during_transfer(1'b0, real'(t), width, 1'b0);
      reset_during_transfer(1'b0, real'(t), width, 1'b1);
    end
    for (int k = 0; k < 4; k++) begin
      $display("reset_clk: rst_n from %0d to %0d ns after the setup edge, %s: %0d normal, %0d with PSLVERR",
               HANDSHAKE_FIRST_NS, HANDSHAKE_LAST_NS, kinds[k], swept_normal[k], swept_refused[k]);
    end
    $display("reset_clk: %0d normal writes across a rst_n pulse were undone by it, %0d first reads after rst_n repeated after PSLVERR",
             swept_undone, swept_repeated);
    $display("reset_clk: %0d normal writes with rst_n falling more than one clk period before the pready edge were judged to keep their value",
             swept_judged);
    if (swept_misses != 0) begin
      bench_fail($sformatf("%0d transfers of the rst_n sweep over the APB handshake missed, first: %s", swept_misses,
                           swept_first_miss));
    end
  endtask

  task automatic run_reset_clk();
    int          list[$];
    logic [31:0] data;
    bit          error;
    int          refused;
    wait_ready();
    regulator_hold = 800;
    enable_aggregation(32'h0);
    spread_destinations(16, list);
    set_destinations(0, list);
    set_destinations(1, list);
    set_random(0, 0, 15, 16, 50, 100);
    set_random(1, 16, 31, 16, 50, 100);
    ready_percent = 70;
    wait_cycles(400);

    // Assert between clock edges
    @(posedge clk);
    #(period_ns / 3.0);
    assert_clk_reset();
    $display("reset_clk: rst_n asserted at %0.3f ns", $realtime);

    // Register access during reset fails and does nothing
    wait_cycles(40);
    apb_access(1'b1, REG_CONTROL, 32'h1, 1'b0, data, error);
    check(error, "APB write during rst_n completed without PSLVERR");
    apb_access(1'b1, REG_AGE_LIMIT, 32'h77, 1'b0, data, error);
    check(error, "APB write during rst_n completed without PSLVERR");
    apb_access(1'b0, REG_ID, 32'h0, 1'b0, data, error);
    check(error, "APB read during rst_n completed without PSLVERR");
    wait_cycles(20);

    // Release, with a record and a register write in the first cycle after
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    rec0_data = make_record(0, list[0]);
    rec0_valid = 1'b1;
    rec1_data = make_record(16, list[0]);
    rec1_valid = 1'b1;
    offered_taken[0] = 1'b0;
    offered_taken[1] = 1'b0;
    apb_access(1'b1, REG_AGE_LIMIT, 32'h123, 1'b1, data, error);
    $display("reset_clk: first APB write after rst_n ended with PSLVERR %0d", error);
    expect_register(REG_AGE_LIMIT, 32'h7FF, error ? 32'h0 : 32'h123, "AGE_LIMIT after the first write following rst_n");
    apb_write(REG_AGE_LIMIT, 32'h0);
    expect_register(REG_CONTROL, 32'h3, 32'h0, "CONTROL after rst_n");
    check(!pwr_agg_req, "pwr_agg_req is high after rst_n although CONTROL was only written during reset");
    wait_ready();

    // Aggregation again while power-good is still high from before
    $display("reset_clk: enabling with pwr_agg_ok %0d", pwr_agg_ok);
    enable_aggregation(32'h0);
    set_random(0, 0, 15, 16, 50, 100);
    set_random(1, 16, 31, 16, 50, 100);
    wait_cycles(400);

    // Short pulses in mid-traffic, each during a read of ID, stepped over
    // the request and acknowledge of the handshake
    refused = 0;
    for (int k = 0; k < RESET_PULSES; k++) begin
      set_random(0, 0, 15, 16, 50, 100);
      set_random(1, 16, 31, 16, 50, 100);
      wait_cycles(40 + 17 * k);
      reset_during_read(16.0 + 2.0 * k, 1 + k % 3, error);
      refused += int'(error);
      wait_ready();
    end
    $display("reset_clk: %0d of %0d reads of ID across a rst_n pulse ended with PSLVERR", refused, RESET_PULSES);

    // rst_n over every point of the APB handshake, with the streams idle
    reset_handshake_sweep();
    wait_ready();

    // Resets swept over the last cycles of one batch
    drain();
    regulator_hold = REGULATOR_HOLD;
    ready_percent = 100;
    reset_sweep(1'b0, list[1]);
    reset_sweep(1'b1, list[2]);
    set_random(0, 0, 15, 16, 50, 100);
    set_random(1, 16, 31, 16, 50, 100);
    wait_cycles(200);
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // prst_n alone in mid-traffic
  // --------------------------------------------------------------------------

  // Transfers back to back, each setup phase in the cycle after the previous
  // access phase completed. A read must return expected[i] under mask[i].
  task automatic apb_burst(input bit write[$], input logic [11:0] address[$], input logic [31:0] data[$],
                           input logic [31:0] mask[$], input logic [31:0] expected[$], input string what);
    logic [31:0] read_data;
    bit          error;
    bit          timed_out;
    bit          aborted;
    for (int i = 0; i < write.size(); i++) begin
      u_apb.chain = i + 1 < write.size();
      u_apb.transfer(write[i], address[i], data[i], i > 0, read_data, error, timed_out, aborted);
      check(!timed_out && !aborted, $sformatf("APB transfer %0d of %s saw no pready", i, what));
      check(!error, $sformatf("APB %s of 0x%03h, transfer %0d of %s, ended with PSLVERR", write[i] ? "write" : "read", address[i], i, what));
      if (!write[i] && (read_data & mask[i]) != (expected[i] & mask[i])) begin
        bench_fail($sformatf("APB read of 0x%03h, transfer %0d of %s, returned 0x%08h, expected 0x%08h under mask 0x%08h",
                             address[i], i, what, read_data, expected[i], mask[i]));
      end
    end
    u_apb.chain = 1'b0;
  endtask

  // Sequences that the APB protocol allows: transfers back to back, reads
  // right after writes of the same register, one to four idle cycles
  // between transfers, and a bus that changes while psel is low
  task automatic apb_sequences();
    bit          write[$];
    logic [11:0] address[$];
    logic [31:0] data[$];
    logic [31:0] mask[$];
    logic [31:0] expected[$];
    logic [31:0] value;
    logic [31:0] read_data;
    bit          error;
    u_apb.noise = 1'b1;
    for (int k = 0; k < 6; k++) begin
      value = random32(5) & 32'h7FF;
      write = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
      address = '{REG_AGE_LIMIT, REG_AGE_LIMIT, REG_ID, REG_AGE_LIMIT, REG_AGE_LIMIT, REG_CONTROL, REG_FAILED,
                  REG_ID, REG_AGE_LIMIT};
      data = '{value, 32'h0, 32'h0, value ^ 32'h555, 32'h0, 32'h0, 32'h0, 32'hFFFF_FFFF, 32'h0};
      mask = '{32'h0, 32'h7FF, 32'hFFFF_FFFF, 32'h0, 32'h7FF, 32'h3, 32'hFFFF_FFFF, 32'h0, 32'h7FF};
      expected = '{32'h0, value, ID_VALUE, 32'h0, value ^ 32'h555, 32'h1, 32'h0, 32'h0, value ^ 32'h555};
      apb_burst(write, address, data, mask, expected, $sformatf("burst %0d", k));

      // One to four idle cycles between single transfers
      for (int gap = 0; gap < 4; gap++) begin
        apb_access(1'b1, REG_AGE_LIMIT, value + gap, 1'b0, read_data, error);
        check(!error, "APB write of AGE_LIMIT between bursts ended with PSLVERR");
        repeat (gap) @(negedge pclk);
        apb_access(1'b0, REG_AGE_LIMIT, 32'h0, 1'b0, read_data, error);
        check(!error && read_data[10:0] == 11'(value + gap),
              $sformatf("AGE_LIMIT reads 0x%03h after a write of 0x%03h and a gap of %0d cycles", read_data[10:0], 11'(value + gap), gap));
      end
    end
    u_apb.noise = 1'b0;
  endtask

  task automatic run_reset_apb();
    int          list[$];
    logic [31:0] data;
    bit          error;
    bit          interrupted;
    wait_ready();
    enable_aggregation(32'h0);
    apb_write(REG_AGE_LIMIT, 32'h7F0);
    spread_destinations(32, list);
    set_destinations(0, list);
    set_destinations(1, list);
    set_random(0, 0, 15, 16, 50, 100);
    set_random(1, 16, 31, 16, 50, 100);
    ready_percent = 80;
    wait_cycles(300);

    // Assert during a read, between pclk edges
    interrupted = 1'b0;
    fork
      begin
        logic [31:0] ignored;
        bit          failed;
        bit          timed_out;
        bit          aborted;
        u_apb.transfer(1'b0, REG_STATUS, 32'h0, 1'b0, ignored, failed, timed_out, aborted);
        interrupted = 1'b1;
      end
    join_none
    #25.0;
    prst_n = 1'b0;
    u_apb.quit();
    $display("reset_apb: prst_n asserted at %0.3f ns", $realtime);
    wait_cycles(80);
    wait (interrupted);

    // Release, with a read in the first cycle after
    @(negedge pclk);
    prst_n = 1'b1;
    apb_access(1'b0, REG_AGE_LIMIT, 32'h0, 1'b1, data, error);
    check(!error, "first APB read after prst_n ended with PSLVERR");
    check(data[10:0] == 11'h7F0, $sformatf("AGE_LIMIT reads 0x%03h after prst_n, expected 0x7F0", data[10:0]));
    expect_register(REG_CONTROL, 32'h3, 32'h1, "CONTROL after prst_n");
    expect_register(REG_STATUS, 32'h7, 32'h5, "STATUS after prst_n");
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");

    // Unmapped and read-only addresses
    apb_access(1'b0, REG_UNMAPPED, 32'h0, 1'b0, data, error);
    check(error && data == 32'h0, $sformatf("read of unmapped 0x%03h gave PSLVERR %0d and 0x%08h", REG_UNMAPPED, error, data));
    apb_access(1'b1, 12'hFFC, 32'hFFFF_FFFF, 1'b0, data, error);
    check(error, "write of unmapped 0xFFC completed without PSLVERR");
    apb_access(1'b1, REG_ID, 32'hFFFF_FFFF, 1'b0, data, error);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    apb_sequences();
    apb_write(REG_AGE_LIMIT, 32'h7F0);
    wait_cycles(300);
    apb_write(REG_AGE_LIMIT, 32'h0);
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // March BIST of every macro
  // --------------------------------------------------------------------------

  // Fall and return of the streams in the last window, for runs that
  // judge STATUS against them
  longint bist_fall = -1;
  longint bist_return = -1;

  // The streams are not ready from the start of BIST until the sequence
  // clear after it ends, with no ready cycle between the two. The window, up
  // to the first of BIST_SETTLED ready cycles, must not exceed the March C-
  // of 2,560 operations, the 256-row clear and BIST_SLACK cycles of
  // pipeline.
  task automatic bist_window(input string what);
    longint fall;
    longint length;
    int     ready_run;
    longint first_inside;
    fall = -1;
    bist_fall = -1;
    bist_return = -1;
    for (int i = 0; i < BIST_LIMIT && fall < 0; i++) begin
      @(posedge clk);
      if (!rec0_ready && !rec1_ready) begin
        fall = cycle;
      end
    end
    check(fall >= 0, $sformatf("record streams stayed ready after BIST was started with %s", what));
    bist_fall = fall;
    length = -1;
    ready_run = 0;
    first_inside = -1;
    for (int i = 0; i < BIST_LIMIT && length < 0; i++) begin
      @(posedge clk);
      if (egr_valid && ready_run == 0) begin
        bench_fail($sformatf("egr_valid is high %0d cycles after the streams fell for BIST with %s", cycle - fall, what));
      end
      ready_run = rec0_ready && rec1_ready ? ready_run + 1 : 0;
      if (ready_run >= BIST_SETTLED) begin
        length = cycle - BIST_SETTLED + 1 - fall;
        bist_return = cycle - BIST_SETTLED + 1;
      end
      else if (rec0_ready || rec1_ready) begin
        first_inside = first_inside < 0 ? cycle : first_inside;
      end
      else if (first_inside >= 0) begin
        bench_fail($sformatf("a record stream was ready at cycle %0d inside the BIST window with %s, and both fell again at cycle %0d",
                             first_inside, what, cycle));
      end
    end
    check(length >= 0, $sformatf("record streams did not return within %0d cycles of BIST with %s", BIST_LIMIT, what));
    $display("bist: streams not ready for %0d cycles from cycle %0d with %s (limit %0d), ready again from cycle %0d",
             length, fall, what, BIST_OPERATIONS + SEQUENCE_CLEAR + BIST_SLACK, first_inside);
    check(length <= BIST_OPERATIONS + SEQUENCE_CLEAR + BIST_SLACK,
          $sformatf("BIST with %s held the streams for %0d cycles, more than %0d operations, the %0d-row clear and %0d cycles",
                    what, length, BIST_OPERATIONS, SEQUENCE_CLEAR, BIST_SLACK));
  endtask

  // Every sequence restarts at zero after BIST, and the tag continues
  task automatic bist_restarts_sequences();
    for (int d = 0; d < DESTINATIONS; d++) begin
      model.expected_sequence[d] = 32'h0;
    end
  endtask

  task automatic run_bist();
    int          list[$];
    logic [31:0] status;
    longint      started;
    wait_ready();
    enable_aggregation(32'h0);

    // Traffic first, so that the sequences are past zero when BIST starts
    spread_destinations(16, list);
    set_destinations(0, list);
    set_destinations(1, list);
    set_random(0, 0, 15, 16, 50, 100);
    set_random(1, 16, 31, 16, 50, 100);
    wait_cycles(400);
    drain();

    // Slices on: every macro passes
    started = cycle;
    fork
      bist_window("slices on");
      begin
        apb_write(REG_CONTROL, 32'h3);
        wait_status(32'h10, 32'h10, "bist_done");
        $display("bist: done after about %0d cycles", cycle - started);
      end
    join
    read_status(status);
    check(!status[STATUS_BIST_FAIL] && !status[STATUS_BIST_BUSY],
          $sformatf("STATUS 0x%08h after BIST with slices on, expected bist_fail and bist_busy low", status));
    expect_register(REG_BIST_RESULT, 32'h1FFF, 32'h0, "BIST_RESULT with slices on");
    bist_restarts_sequences();
    apb_write(REG_CONTROL, 32'h1);
    wait_status(32'h18, 32'h0, "bist_done low after bist_start fell");

    // Aggregated and then bypass traffic to the same destinations
    set_random(0, 0, 15, 16, 50, 100);
    set_random(1, 16, 31, 16, 50, 100);
    wait_cycles(300);
    disable_aggregation(32'h0);
    wait_cycles(200);
    drain();

    // Slices off: their result bits read failed
    fork
      bist_window("slices off");
      begin
        apb_write(REG_CONTROL, 32'h2);
        wait_status(32'h10, 32'h10, "bist_done with slices off");
      end
    join
    read_status(status);
    check(status[STATUS_BIST_FAIL], $sformatf("STATUS 0x%08h after BIST with slices off, expected bist_fail", status));
    expect_register(REG_BIST_RESULT, 32'h1FFF, 32'h1E00, "BIST_RESULT with slices off");
    bist_restarts_sequences();
    apb_write(REG_CONTROL, 32'h0);
    wait_status(32'h18, 32'h0, "bist_done low after bist_start fell");

    // Traffic after BIST
    set_random(0, 0, 15, 16, 50, 100);
    set_random(1, 16, 31, 16, 50, 100);
    wait_cycles(200);
    enable_aggregation(32'h0);
    wait_cycles(300);
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // BIST with stuck cells
  // --------------------------------------------------------------------------

  // The memory models place a stuck cell in each instance that a plusarg
  // stuck_ram0 to stuck_ram3 names. BIST must fail, and BIST_RESULT must
  // name exactly the macros of +bist_result (hexadecimal, slices on). With
  // the slices off their bits read 1 and the top's bits stay as they were.
  // No put is sent, because the stuck cell would corrupt it.
  string stuck_names = "";

  task automatic bist_with_fault(input logic [31:0] control, input string what, input logic [12:0] expected);
    logic [31:0] status;
    logic [31:0] result;
    fork
      bist_window(what);
      begin
        apb_write(REG_CONTROL, control | 32'h2);
        wait_status(32'h10, 32'h10, $sformatf("bist_done with %s", what));
      end
    join
    read_status(status);
    check(status[STATUS_BIST_FAIL], $sformatf("BIST passed with %s and stuck cells in %s", what, stuck_names));
    apb_read(REG_BIST_RESULT, result);
    $display("bist_fault: BIST_RESULT 0x%04h with %s and stuck cells in %s", result, what, stuck_names);
    check(result[12:0] == expected && result[31:13] == '0,
          $sformatf("BIST_RESULT reads 0x%08h with %s and stuck cells in %s, expected 0x%04h", result, what, stuck_names, expected));
    bist_restarts_sequences();
    apb_write(REG_CONTROL, control);
    wait_status(32'h18, 32'h0, "bist_done low after bist_start fell");
  endtask

  task automatic run_bist_fault();
    logic [31:0] expected;
    string       name;
    for (int k = 0; k < 4; k++) begin
      if ($value$plusargs($sformatf("stuck_ram%0d=%%s", k), name)) begin
        stuck_names = stuck_names == "" ? name : {stuck_names, ", ", name};
      end
    end
    check(stuck_names != "", "the bist_fault run names no stuck cell (+stuck_ram0=...)");
    check($value$plusargs("bist_result=%h", expected) && expected[12:0] != 13'h0,
          "the bist_fault run needs a nonzero +bist_result");
    wait_ready();
    enable_aggregation(32'h0);
    bist_with_fault(32'h1, "slices on", expected[12:0]);
    disable_aggregation(32'h0);
    bist_with_fault(32'h0, "slices off", {4'hF, expected[8:0]});
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Streams held across the end of BIST
  // --------------------------------------------------------------------------

  // A put is offered on each stream from the cycle after the streams fall
  // for BIST. Neither stream may be ready until the march and the 256-row
  // sequence clear after it have ended, so not before
  // BIST_OPERATIONS + SEQUENCE_CLEAR - BIST_LEAD cycles after the fall, and
  // not within SEQUENCE_CLEAR cycles of the start of the last STATUS read
  // that still showed BIST running. Nothing leaves egress until then.
  task automatic bist_held_streams(input logic [31:0] control, input string what, input int list[$]);
    longint      fall;
    longint      running_read;
    longint      earliest;
    longint      started;
    bit          done;
    logic [31:0] status;
    fall = -1;
    running_read = -1;
    done = 1'b0;
    gen_mode[0] = GEN_QUEUE;
    gen_mode[1] = GEN_QUEUE;
    fork
      begin
        apb_write(REG_CONTROL, control | 32'h2);
        for (int i = 0; i < STATUS_POLLS && !done; i++) begin
          started = cycle;
          read_status(status);
          if (status[STATUS_BIST_DONE]) begin
            done = 1'b1;
          end
          else if (status[STATUS_BIST_BUSY]) begin
            running_read = started;
          end
        end
        check(done, $sformatf("STATUS never showed bist_done with %s", what));
      end
      begin
        for (int i = 0; i < BIST_LIMIT && fall < 0; i++) begin
          @(posedge clk);
          if (!rec0_ready && !rec1_ready) begin
            fall = cycle;
          end
        end
        check(fall >= 0, $sformatf("record streams stayed ready after BIST was started with %s", what));
        bist_restarts_sequences();
        push_item(0, make_record(2, list[0]), 0);
        push_item(1, make_record(18, list[1]), 0);
        for (int i = 0; i < 2 * BIST_LIMIT && (gen_queue[0].size() != 0 || gen_queue[1].size() != 0 || rec0_valid || rec1_valid); i++) begin
          @(posedge clk);
          earliest = fall + BIST_OPERATIONS + SEQUENCE_CLEAR - BIST_LEAD;
          if (running_read >= 0 && running_read + SEQUENCE_CLEAR > earliest) begin
            earliest = running_read + SEQUENCE_CLEAR;
          end
          if ((rec0_ready || rec1_ready) && cycle < earliest) begin
            bench_fail($sformatf("stream %0d is ready %0d cycles after the streams fell for BIST with %s%s, before cycle %0d, where the march and the %0d-row sequence clear after it can have ended (last STATUS read showing BIST running started at cycle %0d)",
                                 rec0_ready ? 0 : 1, cycle - fall, what,
                                 (rec0_ready && rec0_valid) || (rec1_ready && rec1_valid) ? ", and takes the put offered" : "",
                                 earliest, SEQUENCE_CLEAR, running_read));
          end
          if (egr_valid) begin
            bench_fail($sformatf("egr_valid is high %0d cycles after the streams fell for BIST with %s, before a put was taken", cycle - fall, what));
          end
        end
        check(gen_queue[0].size() == 0 && gen_queue[1].size() == 0 && !rec0_valid && !rec1_valid,
              $sformatf("puts offered during BIST with %s were never taken", what));
        $display("bist_ready_window: with %s the streams fell at cycle %0d and took the offered puts from cycle %0d, %0d cycles later",
                 what, fall, cycle, cycle - fall);
      end
    join
    apb_write(REG_CONTROL, control);
    wait_status(32'h18, 32'h0, "bist_done low after bist_start fell");
  endtask

  task automatic run_bist_ready_window();
    int list[$];
    wait_ready();
    enable_aggregation(32'h0);
    spread_destinations(16, list);
    set_destinations(0, list);
    set_destinations(1, list);
    set_random(0, 0, 15, 16, 50, 100);
    set_random(1, 16, 31, 16, 50, 100);
    wait_cycles(300);
    drain();
    bist_held_streams(32'h1, "slices on", list);
    drain();
    disable_aggregation(32'h0);
    drain();
    bist_held_streams(32'h0, "slices off", list);
    set_random(0, 0, 15, 16, 50, 100);
    set_random(1, 16, 31, 16, 50, 100);
    wait_cycles(300);
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Early clear of CONTROL.bist_start
  // --------------------------------------------------------------------------

  // bist_start cleared delay cycles after the write that set it. BIST must
  // still end by itself, so a STATUS read that starts more than
  // BIST_OPERATIONS + BIST_SLACK cycles after the streams fell must show
  // bist_busy low. The streams may not return within the 256-row sequence
  // clear after a read that still showed BIST running, and bist_done stays
  // low, since bist_start is already low when BIST ends.
  task automatic bist_early_clear(input logic [31:0] control, input string mode, input int delay);
    logic [31:0] status;
    longint      clear_cycle;
    longint      busy_read;
    longint      idle_read;
    longint      started;
    string       what;
    what = $sformatf("%s and bist_start cleared %0d cycles after it was set", mode, delay);
    busy_read = -1;
    idle_read = -1;
    fork
      bist_window(what);
      begin
        apb_write(REG_CONTROL, control | 32'h2);
        wait_cycles(delay);
        clear_cycle = cycle;
        apb_write(REG_CONTROL, control);
        for (int i = 0; i < STATUS_POLLS && idle_read < 0; i++) begin
          started = cycle;
          read_status(status);
          if (!status[STATUS_BIST_BUSY]) begin
            idle_read = started;
          end
          else begin
            busy_read = started;
            if (bist_fall >= 0 && started > bist_fall + BIST_OPERATIONS + BIST_SLACK) begin
              bench_fail($sformatf("STATUS 0x%08h in a read started %0d cycles after the streams fell for BIST with %s, still bist_busy after %0d operations and %0d cycles",
                                   status, started - bist_fall, what, BIST_OPERATIONS, BIST_SLACK));
            end
          end
        end
        check(idle_read >= 0, $sformatf("STATUS never showed bist_busy low with %s", what));
      end
    join
    check(busy_read >= 0, $sformatf("BIST had ended before bist_start was cleared with %s", what));
    check(bist_return >= busy_read + SEQUENCE_CLEAR,
          $sformatf("record streams ready at cycle %0d with %s, within the %0d-row sequence clear after the STATUS read of cycle %0d that showed BIST running",
                    bist_return, what, SEQUENCE_CLEAR, busy_read));
    read_status(status);
    check(!status[STATUS_BIST_BUSY] && !status[STATUS_BIST_DONE],
          $sformatf("STATUS 0x%08h after BIST with %s, expected bist_busy and bist_done low", status, what));
    $display("bist_early_clear: %s: streams fell at cycle %0d, bist_start cleared by the write started at +%0d, last read with bist_busy at +%0d, first without at +%0d, streams ready at +%0d",
             what, bist_fall, clear_cycle - bist_fall, busy_read - bist_fall, idle_read - bist_fall, bist_return - bist_fall);
    bist_restarts_sequences();
  endtask

  task automatic run_bist_early_clear();
    int list[$];
    int delays[3] = '{100, 1000, 2300};
    wait_ready();
    enable_aggregation(32'h0);
    spread_destinations(16, list);
    set_destinations(0, list);
    set_destinations(1, list);
    set_random(0, 0, 15, 16, 50, 100);
    set_random(1, 16, 31, 16, 50, 100);
    wait_cycles(300);
    drain();

    // Slices on, each clear followed by aggregated traffic
    foreach (delays[k]) begin
      expect_register(REG_STATUS, 32'h3, 32'h1, "STATUS before BIST with slices on");
      bist_early_clear(32'h1, "slices on", delays[k]);
      set_random(0, 0, 15, 16, 50, 100);
      set_random(1, 16, 31, 16, 50, 100);
      wait_cycles(300);
      drain();
    end

    // Slices off, each clear followed by bypass traffic
    disable_aggregation(32'h0);
    drain();
    foreach (delays[k]) begin
      bist_early_clear(32'h0, "slices off", delays[k]);
      set_random(0, 0, 15, 16, 50, 100);
      set_random(1, 16, 31, 16, 50, 100);
      wait_cycles(300);
      drain();
    end
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Empty fence against a command leaving a held decode stage
  // --------------------------------------------------------------------------

  // Source A holds both streams through two quiets on the held stream, and
  // source B then sends an empty fence on the held stream and a second fence
  // on the other stream. Source E holds the other stream in the third case.
  localparam int HELD_SOURCE_A   = 5;
  localparam int HELD_SOURCE_B   = 9;
  localparam int HELD_SOURCE_E   = 12;
  localparam int HELD_ACK_CYCLES = 150;

  // A quiet completes up to 36 cycles after its ack, by where the ack falls
  // in the design's 32-cycle scan of the sources. Every ack is given at the
  // same cycle modulo 32, so that the delay seen in a probe pass repeats in
  // the later passes, which check that it does.
  localparam int HELD_ACK_PHASE  = 32;

  // Offsets tried on each side of the aimed one
  localparam int HELD_AIM_SPREAD = 2;

  task automatic ack_every_batch();
    for (longint t = model.acked; t < model.batches; t++) begin
      ack_manual.push_back(t[15:0]);
    end
    settle_acks();
  endtask

  task automatic wait_open_records(input string what);
    for (int i = 0; i < DRAIN_LIMIT && model.open_records() != 0; i++) begin
      @(posedge clk);
    end
    check(model.open_records() == 0, $sformatf("%0d records never left egress %s", model.open_records(), what));
  endtask

  // One pass. Case 0: the empty fence on stream 0 and the second fence on
  // stream 1 in the same cycle. Case 1: the empty fence on stream 1 and the
  // second fence on stream 0 one cycle later. Case 2: as case 1, with a put
  // of E held in stream 0's decode stage, so that the second fence stays in
  // stream 0's input buffer. The empty fence is offered so that it is
  // accepted offset cycles after the ack, and a negative offset sends no
  // fence (probe). quiet_delay counts the cycles from the ack to the first
  // quiet's completion. It must equal probe_delay, unless the empty fence
  // took the port in that cycle, which delays the quiet by one.
  task automatic held_fence_pass(input int kind, input string mode, input int offset, input bit aimed,
                                 input longint probe_delay, output longint quiet_delay);
    int           held;
    int           other;
    int           tag_a;
    int unsigned  held_put_id;
    longint       ack_cycle;
    longint       fence_cycle;
    longint       first_done;
    longint       second_done;
    longint       quiet_done;
    logic [143:0] item;
    string        what;
    held = kind == 0 ? 0 : 1;
    other = 1 - held;
    what = $sformatf("case %0d %s, empty fence %0d cycles after the ack", kind, mode, offset);

    // Put of A, its batch out on egress, and quiet 1 waiting for its ack
    push_item(held, make_record(HELD_SOURCE_A, 100), 0);
    push_item(held, make_command(HELD_SOURCE_A, 1'b1), 0);
    wait_queues();
    wait_open_records($sformatf("before quiet 1 of %s", what));
    tag_a = int'(model.batches - 1);

    // Put of E and its quiet, acknowledged only at the end of the pass
    if (kind == 2) begin
      push_item(other, make_record(HELD_SOURCE_E, 500), 0);
      push_item(other, make_command(HELD_SOURCE_E, 1'b1), 0);
      wait_queues();
      wait_open_records($sformatf("before the quiet of E in %s", what));
    end

    // Put of A held on the other stream, then quiet 2 and put P of A
    push_item(other, make_record(HELD_SOURCE_A, 200), 0);
    if (kind == 2) begin
      push_item(other, make_record(HELD_SOURCE_E, 400), 0);
    end
    wait_queues();
    push_item(held, make_command(HELD_SOURCE_A, 1'b1), 0);
    item = make_record(HELD_SOURCE_A, 300);
    held_put_id = id_of_payload(item[127:0]);
    push_item(held, item, 0);
    wait_queues();
    wait_cycles(8);
    check(model.is_pending(held, HELD_SOURCE_A) && later_valid[held][HELD_SOURCE_A],
          $sformatf("quiets 1 and 2 of A are not both pending before the ack in %s", what));

    // Ack of A's batch at a fixed phase, and the fences of B
    // The ack and the fences are queued at the next edge, so the ack is
    // taken at the edge after it and a gap of g puts a fence g cycles later
    do begin
      @(negedge clk);
    end while ((cycle + 2) % HELD_ACK_PHASE != 0);
    ack_cycle = cycle + 2;
    @(posedge clk);
    ack_manual.push_back(16'(tag_a));
    if (offset >= 0) begin
      push_item(held, make_command(HELD_SOURCE_B, 1'b0), offset);
      push_item(other, make_command(HELD_SOURCE_B, 1'b0), kind == 0 ? offset : offset + 1);
    end
    for (int i = 0; i < DRAIN_LIMIT && model.done_cycle[held][HELD_SOURCE_A] < ack_cycle; i++) begin
      @(posedge clk);
    end
    check(model.done_cycle[held][HELD_SOURCE_A] >= ack_cycle, $sformatf("quiet 1 of A never completed after its ack in %s", what));
    quiet_delay = model.done_cycle[held][HELD_SOURCE_A] - ack_cycle;

    // Ack of quiet 2's batch held back
    while (cycle < ack_cycle + offset + HELD_ACK_CYCLES) begin
      @(posedge clk);
    end
    if (offset >= 0) begin
      check(!model.is_pending(held, HELD_SOURCE_B) && !model.is_pending(other, HELD_SOURCE_B),
            $sformatf("fences of B still pending %0d cycles after the ack in %s", HELD_ACK_CYCLES, what));
      fence_cycle = model.pending[held][HELD_SOURCE_B].cycle;
      first_done = model.done_cycle[held][HELD_SOURCE_B];
      second_done = model.done_cycle[other][HELD_SOURCE_B];
      check(second_done > first_done,
            $sformatf("second fence of B completed on stream %0d at cycle %0d, not after the empty fence on stream %0d at cycle %0d in %s",
                      other, second_done, held, first_done, what));
      $display("empty_fence_held: %s%s: quiet 1 done at +%0d, empty fence accepted at +%0d and done after %0d cycles, second fence done %0d cycles after it",
               what, aimed ? " (aimed)" : "", quiet_delay, fence_cycle - ack_cycle, first_done - fence_cycle, second_done - first_done);
      check(quiet_delay == probe_delay || (quiet_delay == probe_delay + 1 && first_done == ack_cycle + probe_delay),
            $sformatf("quiet 1 completed at +%0d in %s, at +%0d in the probe, so the aim is lost", quiet_delay, what, probe_delay));
    end
    ack_every_batch();
    for (int i = 0; i < DRAIN_LIMIT && (model.is_pending(held, HELD_SOURCE_A) || later_valid[held][HELD_SOURCE_A]); i++) begin
      @(posedge clk);
    end
    check(!model.is_pending(held, HELD_SOURCE_A), $sformatf("quiet 2 of A never completed in %s", what));
    quiet_done = model.done_cycle[held][HELD_SOURCE_A];
    wait_commands();

    // Fences seal the puts left in the slices, and P leaves after quiet 2
    push_item(held, make_command(HELD_SOURCE_A, 1'b0), 0);
    if (kind == 2) begin
      push_item(other, make_command(HELD_SOURCE_E, 1'b0), 0);
    end
    wait_queues();
    wait_commands();
    wait_open_records($sformatf("after %s", what));
    check(model.delivered_cycle(held_put_id) > quiet_done,
          $sformatf("put %0d of A behind quiet 2 left egress at cycle %0d, before quiet 2 completed at cycle %0d in %s",
                    held_put_id, model.delivered_cycle(held_put_id), quiet_done, what));
    ack_every_batch();
  endtask

  // A probe pass finds the quiet's delay. The empty fence is aimed so that
  // its first cycle in the input buffer is the cycle in which quiet 2 leaves
  // its decode stage. Quiet 2 leaves in the cycle in which quiet 1 is seen
  // complete, or one cycle later in case 0, where the put of A on stream 1
  // is older and leaves first. The passes also cover HELD_AIM_SPREAD
  // cycles on each side.
  task automatic held_fence_case(input int kind, input string mode);
    longint probe_delay;
    longint quiet_delay;
    int     aim;
    held_fence_pass(kind, mode, -1, 1'b0, -1, probe_delay);
    aim = kind == 0 ? int'(probe_delay) : int'(probe_delay) - 1;
    check(aim - HELD_AIM_SPREAD >= 0, $sformatf("quiet 1 completed %0d cycles after its ack, too soon to aim at", probe_delay));
    for (int offset = aim - HELD_AIM_SPREAD; offset <= aim + HELD_AIM_SPREAD; offset++) begin
      held_fence_pass(kind, mode, offset, offset == aim, probe_delay, quiet_delay);
    end
  endtask

  task automatic run_empty_fence_held();
    wait_ready();
    ack_mode = ACK_MANUAL;
    offer_held_commands = 1'b1;
    gen_mode[0] = GEN_QUEUE;
    gen_mode[1] = GEN_QUEUE;
    record_path = PATH_BYPASS;
    for (int kind = 0; kind < 3; kind++) begin
      held_fence_case(kind, "in bypass");
    end
    enable_aggregation(32'h0);
    for (int kind = 0; kind < 3; kind++) begin
      held_fence_case(kind, "aggregating");
    end
    offer_held_commands = 1'b0;
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // CONTROL.aggregate written during a transition
  // --------------------------------------------------------------------------

  // A value written during a transition is acted on when it ends. An enable
  // withdrawn before its end must still raise pwr_agg_req, see power-good
  // rise and hold the slices in reset for 16 cycles after the synchronized
  // power-good, and only then may the disable drop pwr_agg_req.
  task automatic enable_completed(input longint written, input string what);
    $display("aggregate_during_transition: enable withdrawn %s, last request from cycle %0d, last power-good rise at %0d, request fell at %0d",
             what, request_rise, power_good_rise, request_fall);
    check(request_rise > written,
          $sformatf("pwr_agg_req never rose after an enable written at cycle %0d and withdrawn %s, so the enable did not complete before the disable",
                    written, what));
    check(request_fall > request_rise,
          $sformatf("pwr_agg_req is still high after an enable withdrawn %s, with STATUS idle", what));
    check(power_good_rise > request_rise,
          $sformatf("pwr_agg_req fell at cycle %0d, %0d cycles after it rose and before pwr_agg_ok rose for it, after an enable withdrawn %s, so the enable did not complete before the disable",
                    request_fall, request_fall - request_rise, what));
    check(request_fall - power_good_rise >= POWER_GOOD_SYNC + SLICE_RESET_CYCLES,
          $sformatf("pwr_agg_req fell %0d cycles after pwr_agg_ok rose, before the %0d-cycle slice reset of the enable had ended, after an enable withdrawn %s",
                    request_fall - power_good_rise, SLICE_RESET_CYCLES, what));
  endtask

  task automatic run_aggregate_during_transition();
    int          list[$];
    logic [31:0] status;
    longint      written;
    wait_ready();
    record_path = PATH_BYPASS;
    spread_destinations(16, list);
    set_destinations(0, list);
    set_destinations(1, list);
    set_random(0, 0, 15, 24, 50, 40);
    set_random(1, 16, 31, 24, 50, 40);
    wait_cycles(200);

    // Disable written back to 1 during its flush behind stopped egress. The
    // disable ends with pwr_agg_req low, and the enable follows it.
    enable_aggregation(32'h0);
    wait_cycles(200);
    record_path = PATH_EITHER;
    mode_change();
    ready_percent = 0;
    wait_cycles(60);
    written = cycle;
    apb_write(REG_CONTROL, 32'h0);
    apb_write(REG_CONTROL, 32'h1);
    read_status(status);
    check(status[STATUS_BUSY], $sformatf("STATUS 0x%08h while a disable waits for stopped egress, expected busy", status));
    ready_percent = 60;
    wait_status(32'h3, 32'h1, "aggregating and not busy after a disable written back during its flush");
    check(request_fall > written && request_rise > request_fall,
          $sformatf("pwr_agg_req did not fall and rise again after a disable written back to 1 during its flush (fell at cycle %0d, rose at %0d, written from %0d)",
                    request_fall, request_rise, written));
    $display("aggregate_during_transition: disable written back during its flush, request fell at cycle %0d and rose at %0d",
             request_fall, request_rise);
    record_path = PATH_SLICE;
    wait_cycles(200);
    disable_aggregation(32'h0);
    wait_cycles(50);

    // Enable withdrawn while waiting for power-good
    record_path = PATH_EITHER;
    mode_change();
    regulator_rise = SLOW_REGULATOR;
    written = cycle;
    apb_write(REG_CONTROL, 32'h1);
    for (int i = 0; i < DRAIN_LIMIT && !pwr_agg_req; i++) begin
      @(posedge clk);
    end
    check(pwr_agg_req, "pwr_agg_req never rose after the enable");
    apb_write(REG_CONTROL, 32'h0);
    wait_status(32'h3, 32'h0, "not aggregating and not busy after an enable withdrawn while waiting for power-good");
    enable_completed(written, "while waiting for power-good");
    regulator_rise = REGULATOR_RISE;
    record_path = PATH_BYPASS;
    wait_cycles(50);

    // Enable withdrawn while the streams drain behind stopped egress
    record_path = PATH_EITHER;
    mode_change();
    ready_percent = 0;
    wait_cycles(150);
    written = cycle;
    apb_write(REG_CONTROL, 32'h1);
    apb_write(REG_CONTROL, 32'h0);
    ready_percent = 60;
    wait_status(32'h3, 32'h0, "not aggregating and not busy after an enable withdrawn while draining");
    enable_completed(written, "while draining");
    record_path = PATH_BYPASS;
    wait_cycles(50);

    // Enable withdrawn while an old power-good is still high
    enable_aggregation(32'h0);
    wait_cycles(100);
    regulator_hold = 800;
    disable_aggregation(32'h0);
    check(pwr_agg_ok, "pwr_agg_ok fell before the regulator's hold time");
    record_path = PATH_EITHER;
    mode_change();
    written = cycle;
    apb_write(REG_CONTROL, 32'h1);
    apb_write(REG_CONTROL, 32'h0);
    wait_status(32'h3, 32'h0, "not aggregating and not busy after an enable withdrawn while an old power-good was high");
    enable_completed(written, "while an old power-good was high");
    regulator_hold = REGULATOR_HOLD;
    record_path = PATH_BYPASS;
    wait_cycles(100);
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Ack errors
  // --------------------------------------------------------------------------

  task automatic run_ack_errors();
    int list[$];
    wait_ready();
    record_path = PATH_BYPASS;
    ack_mode = ACK_MANUAL;

    // Twelve bypass batches, tags 0 to 11, and a quiet of their source
    gen_mode[0] = GEN_QUEUE;
    for (int i = 0; i < 12; i++) begin
      push_item(0, make_record(1, 10 + i), 0);
    end
    push_item(0, make_command(1, 1'b1), 0);
    wait_queues();
    for (int i = 0; i < DRAIN_LIMIT && model.batches < 12; i++) begin
      @(posedge clk);
    end
    check(model.batches == 12, "twelve bypass batches did not leave egress");
    wait_cycles(20);
    expect_register(REG_OUTSTANDING, 32'hFFFF, 32'd12, "OUTSTANDING before acks");

    // One corrupted tag, then correct ones; a duplicate, a skip and a tag ahead
    ack_manual = '{16'd0, 16'd1, 16'd2 ^ 16'h8000, 16'd3, 16'd3, 16'd7, 16'h4008};
    settle_acks();
    wait_cycles(20);
    check(model.is_pending(0, 1), "quiet completed before its batch was acknowledged");
    expect_register(REG_OUTSTANDING, 32'hFFFF, 32'd4, "OUTSTANDING after acks up to tag 7");
    ack_manual = '{16'd8, 16'd9, 16'd10, 16'd11};
    settle_acks();
    wait_commands();
    expect_register(REG_ACK_ERRORS, 32'hFFFF_FFFF, {16'd3, 16'd4}, "ACK_ERRORS");
    expect_register(REG_OUTSTANDING, 32'hFFFF, 32'd0, "OUTSTANDING");
    apb_write(REG_ACK_ERRORS, 32'h0);
    expect_register(REG_ACK_ERRORS, 32'hFFFF_FFFF, 32'h0, "ACK_ERRORS after a write");
    model.ack_skipped = 0;
    model.ack_dropped = 0;

    // Aggregated traffic with corrupted and lost acks
    ack_mode = ACK_AUTO;
    ack_percent = 60;
    ack_corrupt_one_in = 10;
    enable_aggregation(32'h0);
    spread_destinations(32, list);
    set_destinations(0, list);
    set_destinations(1, list);
    set_random(0, 0, 15, 12, 60, 100);
    set_random(1, 16, 31, 12, 60, 100);
    wait_cycles(TRAFFIC_CYCLES / 2);
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Egress backpressure
  // --------------------------------------------------------------------------

  task automatic run_backpressure();
    int list[$];
    wait_ready();
    enable_aggregation(32'h0);
    spread_destinations(40, list);
    set_destinations(0, list);
    set_destinations(1, list);
    set_random(0, 0, 15, 12, 40, 90);
    set_random(1, 16, 31, 12, 40, 90);
    ready_percent = 50;
    stall_every = 300;
    stall_length = 120;
    ack_percent = 60;
    wait_cycles(TRAFFIC_CYCLES);
    stall_every = 0;
    ready_percent = 20;
    wait_cycles(300);

    // An empty fence right behind a fence that must wait, with the slices full
    set_random(0, 0, 14, 0, 0, 100);
    set_random(1, 16, 30, 0, 0, 100);
    for (int k = 0; k < 6; k++) begin
      ready_percent = 0;
      wait_cycles(120);
      ready_percent = 50;
      wait_cycles(4 + 8 * k);
      gen_mode[0] = GEN_QUEUE;
      gen_mode[1] = GEN_QUEUE;
      for (int stream = 0; stream < 2; stream++) begin
        for (int s = 16 * stream; s < 16 * stream + 15; s++) begin
          if (model.open_by_source[s].num() != 0 && !model.is_pending(stream, s)) begin
            push_item(stream, make_command(s, 1'b0), 0);
            break;
          end
        end
        push_item(stream, make_command(16 * stream + 15, 1'b0), 0);
      end
      wait_queues();
      ready_percent = 30;
      gen_mode[0] = GEN_RANDOM;
      gen_mode[1] = GEN_RANDOM;
      wait_cycles(40);
      ready_percent = 100;
      wait_commands();
    end

    // One source and destination split across the streams while slice 1
    // has no credit
    list.delete();
    for (int k = 0; k < 4; k++) begin
      list.push_back(destination_of(1, 9 + 16 * k));
    end
    for (int k = 0; k < 4; k++) begin
      pair_across_blocked(k % 2 == 0 ? 0 : 1, 1, list, k / 2);
    end
    list = '{1, destination_of(1, 9), 0};
    shared_pair_traffic(list, 1500);
    final_checks();
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    longint limit;
    @(run_start);
    limit = test_name == "reset_clk" ? RESET_CLK_WATCHDOG_NS : WATCHDOG_NS;
    #(real'(limit));
    bench_fail($sformatf("watchdog: run did not finish within %0d ns of its start", limit));
  end

  // ==========================================================================
  // Run selection
  // ==========================================================================

  event run_start;

  initial begin
    int unsigned seed;
    logic [63:0] mixed;
    seed = 32'h1234_5678;
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < 6; i++) begin
      mixed = scramble({32'(i), seed});
      random_state[i] = mixed[31:0] | 32'h1;
    end
    for (int stream = 0; stream < 2; stream++) begin
      gen_mode[stream] = GEN_IDLE;
      gen_wait[stream] = 0;
      gen_source_low[stream] = 16 * stream;
      gen_source_high[stream] = 16 * stream + 15;
      gen_command_one_in[stream] = 0;
      gen_quiet_percent[stream] = 0;
      gen_offer_percent[stream] = 100;
      gen_command_low[stream] = -1;
      gen_command_high[stream] = -1;
      gen_items[stream] = 0;
      offered_taken[stream] = 1'b0;
    end
    void'($value$plusargs("errors=%d", error_limit));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    power_on();
    if (!(test_name inside {"workload", "one_destination", "fences", "bypass", "power_cycle",
                            "regulator_drop", "isolated", "reset_clk", "reset_apb", "bist", "ack_errors",
                            "backpressure", "bist_fault", "bist_ready_window",
                            "aggregate_during_transition", "empty_fence_held", "bist_early_clear"})) begin
      bench_fail($sformatf("unknown run %s", test_name));
    end
    -> run_start;
  end

  // ==========================================================================
  // Runs, one process each
  // ==========================================================================

  // The simulator compiles each process into one function with every task
  // it calls inlined. With all runs in one process that function became too
  // large to compile in reasonable time, so each run has a process of its own.

  initial begin
    @(run_start);
    if (test_name == "workload") begin
      run_workload();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "one_destination") begin
      run_one_destination();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "fences") begin
      run_fences();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "bypass") begin
      run_bypass();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "power_cycle") begin
      run_power_cycle();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "regulator_drop") begin
      run_regulator_drop();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "isolated") begin
      run_isolated();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "reset_clk") begin
      run_reset_clk();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "reset_apb") begin
      run_reset_apb();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "bist") begin
      run_bist();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "ack_errors") begin
      run_ack_errors();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "backpressure") begin
      run_backpressure();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "bist_fault") begin
      run_bist_fault();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "bist_ready_window") begin
      run_bist_ready_window();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "aggregate_during_transition") begin
      run_aggregate_during_transition();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "empty_fence_held") begin
      run_empty_fence_held();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "bist_early_clear") begin
      run_bist_early_clear();
    end
  end

endmodule
