// ============================================================================
// oab_model.sv
// Reference model and scoreboard of the aggregation buffer
// ============================================================================

package oab_model;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int SOURCES            = 32;
  localparam int DESTINATIONS       = 1024;
  localparam int SLICES             = 4;
  localparam int EMPTY_FENCE_CYCLES = 7;
  localparam int SEQUENCE_CLEAR     = 256;

  // Records accepted this many cycles after a regulator drop may still be
  // discarded, because the drop reaches ingress through a synchronizer.
  localparam int DROP_GRACE_CYCLES  = 8;

  // Records still in the ingress skid registers when the mode changes take
  // the new path, so this many of the latest records of each stream may
  // leave either way.
  localparam int SKID_RECORDS       = 2;

  // An ack this close above the egressed tags could fall inside the window,
  // so the bench never sends one there as an out-of-window ack.
  localparam int ACK_UNSURE_SPAN    = 1024;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONTROL     = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_AGE_LIMIT   = 12'h00C;
  localparam logic [11:0] REG_FAILED      = 12'h010;
  localparam logic [11:0] REG_ACK_ERRORS  = 12'h014;
  localparam logic [11:0] REG_BIST_RESULT = 12'h018;
  localparam logic [11:0] REG_OUTSTANDING = 12'h01C;
  localparam logic [11:0] REG_UNMAPPED    = 12'h020;

  localparam logic [31:0] ID_VALUE        = 32'h0AB0_0001;

  localparam int STATUS_AGGREGATING = 0;
  localparam int STATUS_BUSY        = 1;
  localparam int STATUS_POWER_GOOD  = 2;
  localparam int STATUS_BIST_BUSY   = 3;
  localparam int STATUS_BIST_DONE   = 4;
  localparam int STATUS_BIST_FAIL   = 5;

  // ==========================================================================
  // Expected path of a record
  // ==========================================================================

  localparam int PATH_EITHER = 0;
  localparam int PATH_BYPASS = 1;
  localparam int PATH_SLICE  = 2;

  localparam int STATE_OPEN      = 0;
  localparam int STATE_DELIVERED = 1;
  localparam int STATE_LOST      = 2;

  // ==========================================================================
  // Steering
  // ==========================================================================

  function automatic int slice_of(int destination);
    logic [9:0] d;
    d = destination[9:0];
    return int'(d[1:0] ^ d[3:2] ^ d[5:4] ^ d[7:6] ^ d[9:8]);
  endfunction

  function automatic int buffer_of(int destination);
    logic [9:0] d;
    d = destination[9:0];
    return int'(d[9:2]);
  endfunction

  function automatic int destination_of(int slice, int buffer);
    logic [7:0] b;
    logic [1:0] low;
    b = buffer[7:0];
    low = slice[1:0] ^ b[1:0] ^ b[3:2] ^ b[5:4] ^ b[7:6];
    return int'({b, low});
  endfunction

  // ==========================================================================
  // Record contents
  // ==========================================================================

  function automatic logic [63:0] scramble(logic [63:0] seed);
    logic [63:0] z;
    z = seed + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // The value field carries the record number in its upper half, so every
  // payload names its own record.
  function automatic logic [127:0] payload_of(int unsigned id);
    logic [63:0] mix;
    logic [63:0] more;
    mix = scramble({32'h0, id});
    more = scramble(mix);
    return {mix[63:56], more[55:0], id, mix[31:0]};
  endfunction

  function automatic int unsigned id_of_payload(logic [127:0] payload);
    return payload[63:32];
  endfunction

  function automatic logic [143:0] record_item(int unsigned id, int source, int destination);
    return {1'b0, source[4:0], destination[9:0], payload_of(id)};
  endfunction

  // Commands carry noise in the fields that the block ignores.
  function automatic logic [143:0] command_item(int source, bit quiet, logic [63:0] noise);
    logic [63:0] more;
    more = scramble(noise);
    return {1'b1, source[4:0], noise[9:0], noise[63:57], quiet, more[55:0], noise};
  endfunction

  // ==========================================================================
  // Header fields
  // ==========================================================================

  function automatic int header_destination(logic [63:0] header);
    return int'(header[63:54]);
  endfunction

  function automatic int header_count(logic [63:0] header);
    return int'(header[53:50]);
  endfunction

  function automatic logic [31:0] header_sequence(logic [63:0] header);
    return header[49:18];
  endfunction

  function automatic logic [15:0] header_tag(logic [63:0] header);
    return header[17:2];
  endfunction

  function automatic bit header_bypass(logic [63:0] header);
    return header[1];
  endfunction

  // ==========================================================================
  // Scoreboard records
  // ==========================================================================

  typedef struct {
    int          source;
    int          destination;
    int          stream;
    longint      order;
    longint      cycle;
    int          path;
    longint      power_good_at_accept;
    longint      behind_order;
    longint      behind_other_order;
    longint      pair_index;
    int          state;
    longint      delivered_cycle;
    logic [127:0] payload;
  } record_t;

  typedef struct {
    bit     valid;
    longint order;
    longint cycle;
    bit     quiet;
    bit     empty;
    bit     at_drop;
    longint last_delivery;
  } command_t;

  // ==========================================================================
  // Reference model
  // ==========================================================================

  class oab_reference;

    // Regulator: cycles seen with pwr_agg_ok high
    longint      power_good_cycles;

    // Failures
    int          errors;
    string       first_error;
    longint      cycle;

    // Records
    record_t     records[int unsigned];
    longint      pair_accepted[int];
    longint      pair_next[int];
    int unsigned pair_member[longint];
    int unsigned open_by_source[SOURCES][longint];
    longint      next_order;
    longint      records_accepted;
    longint      records_delivered;
    longint      records_lost;
    longint      commands_accepted;
    longint      commands_completed;

    // Fences and quiets
    command_t    pending[2][SOURCES];
    longint      barrier_order[SOURCES][$];
    longint      barrier_cycle[SOURCES][$];
    longint      unacked_order[SOURCES][$];
    longint      unacked_batch[SOURCES][$];
    int          empty_fence_worst;
    longint      last_delivery[SOURCES];
    longint      done_cycle[2][SOURCES];
    bit          done_error[2][SOURCES];

    // Batches
    logic [31:0] expected_sequence[DESTINATIONS];
    longint      batches;
    longint      bypass_batches;
    longint      batch_records;
    bit          beat_pending;
    logic [63:0] first_header;
    logic [511:0] first_data;

    // Acks
    longint      acked;
    int          ack_skipped;
    int          ack_dropped;

    // Regulator drop
    int          drop_state;
    longint      drop_cycle;
    logic [31:0] possible_failed;
    logic [31:0] required_failed;
    logic [31:0] error_seen;
    logic [31:0] clean_at_drop;
    logic [31:0] failed_value;
    logic [31:0] accepted_after_drop;

    function new();
      errors = 0;
      first_error = "";
      power_good_cycles = 0;
      cycle = 0;
      clear();
    endfunction

    // ------------------------------------------------------------------------
    // Reset of the clk domain: everything in flight is gone
    // ------------------------------------------------------------------------

    function void clear();
      records.delete();
      pair_accepted.delete();
      pair_next.delete();
      pair_member.delete();
      for (int s = 0; s < SOURCES; s++) begin
        open_by_source[s].delete();
        last_delivery[s] = -1;
        done_cycle[0][s] = -1;
        done_cycle[1][s] = -1;
        done_error[0][s] = 1'b0;
        done_error[1][s] = 1'b0;
        barrier_order[s].delete();
        barrier_cycle[s].delete();
        unacked_order[s].delete();
        unacked_batch[s].delete();
        for (int stream = 0; stream < 2; stream++) begin
          pending[stream][s] = '{valid: 1'b0, order: 0, cycle: 0, quiet: 1'b0, empty: 1'b0, at_drop: 1'b0, last_delivery: -1};
        end
      end
      for (int d = 0; d < DESTINATIONS; d++) begin
        expected_sequence[d] = 32'h0;
      end
      next_order = 0;
      records_accepted = 0;
      records_delivered = 0;
      records_lost = 0;
      commands_accepted = 0;
      commands_completed = 0;
      empty_fence_worst = 0;
      batches = 0;
      bypass_batches = 0;
      batch_records = 0;
      beat_pending = 1'b0;
      first_header = 64'h0;
      first_data = 512'h0;
      acked = 0;
      ack_skipped = 0;
      ack_dropped = 0;
      drop_state = 0;
      drop_cycle = 0;
      possible_failed = 32'h0;
      required_failed = 32'h0;
      error_seen = 32'h0;
      clean_at_drop = 32'h0;
      failed_value = 32'h0;
      accepted_after_drop = 32'h0;
    endfunction

    function void fail(string text);
      string line;
      line = $sformatf("cycle %0d: %s", cycle, text);
      if (errors == 0) begin
        first_error = line;
      end
      errors++;
      $display("ERROR %s", line);
    endfunction

    // ------------------------------------------------------------------------
    // Source bookkeeping
    // ------------------------------------------------------------------------

    function longint oldest_open(int source);
      longint key;
      if (open_by_source[source].first(key)) begin
        return key;
      end
      return -1;
    endfunction

    // True when some record of the source accepted before order is still open.
    function bit open_before(int source, longint order);
      longint key;
      return open_by_source[source].first(key) && key < order;
    endfunction

    function int open_records();
      int total;
      total = 0;
      for (int s = 0; s < SOURCES; s++) begin
        total += open_by_source[s].num();
      end
      return total;
    endfunction

    function int pending_commands();
      int total;
      total = 0;
      for (int stream = 0; stream < 2; stream++) begin
        for (int s = 0; s < SOURCES; s++) begin
          total += pending[stream][s].valid;
        end
      end
      return total;
    endfunction

    function bit is_pending(int stream, int source);
      return pending[stream][source].valid;
    endfunction

    function longint delivered_cycle(int unsigned id);
      if (!records.exists(id)) begin
        return -1;
      end
      return records[id].state == STATE_DELIVERED ? records[id].delivered_cycle : -1;
    endfunction

    function longint accepted_cycle(int unsigned id);
      if (!records.exists(id)) begin
        return -1;
      end
      return records[id].cycle;
    endfunction

    // ------------------------------------------------------------------------
    // Acceptance at the record ports
    // ------------------------------------------------------------------------

    function void accept_record(int stream, logic [143:0] item, int path);
      record_t     entry;
      int unsigned id;
      int          pair;
      id = id_of_payload(item[127:0]);
      if (records.exists(id)) begin
        fail($sformatf("bench error: record %0d accepted twice", id));
        return;
      end
      entry.source = int'(item[142:138]);
      entry.destination = int'(item[137:128]);
      entry.stream = stream;
      entry.order = next_order++;
      entry.cycle = cycle;
      entry.path = path;
      entry.power_good_at_accept = power_good_cycles;
      entry.behind_order = pending[stream][int'(item[142:138])].valid ? pending[stream][int'(item[142:138])].order : -1;
      entry.behind_other_order = pending[1-stream][int'(item[142:138])].valid ? pending[1-stream][int'(item[142:138])].order : -1;
      entry.state = STATE_OPEN;
      entry.delivered_cycle = 0;
      entry.payload = item[127:0];
      pair = entry.source * DESTINATIONS + entry.destination;
      if (!pair_accepted.exists(pair)) begin
        pair_accepted[pair] = 0;
        pair_next[pair] = 0;
      end
      entry.pair_index = pair_accepted[pair]++;
      pair_member[(longint'(pair) << 40) | entry.pair_index] = id;
      records[id] = entry;
      open_by_source[entry.source][entry.order] = id;
      records_accepted++;

      if (drop_state == 1) begin
        possible_failed[entry.source] = 1'b1;
        accepted_after_drop[entry.source] = 1'b1;
      end
    endfunction

    // Mode change: the latest records of each stream may take either path
    function void mode_change();
      int unsigned id;
      int          left[2];
      left[0] = SKID_RECORDS;
      left[1] = SKID_RECORDS;
      if (records.last(id)) begin
        do begin
          if (left[records[id].stream] > 0) begin
            left[records[id].stream]--;
            records[id].path = PATH_EITHER;
          end
        end while (records.prev(id) && (left[0] > 0 || left[1] > 0));
      end
    endfunction

    function void accept_command(int stream, logic [143:0] item);
      int source;
      bit quiet;
      source = int'(item[142:138]);
      quiet = item[120];
      if (pending[stream][source].valid) begin
        fail($sformatf("bench error: second command of source %0d on stream %0d", source, stream));
        return;
      end
      pending[stream][source].valid = 1'b1;
      pending[stream][source].order = next_order++;
      pending[stream][source].cycle = cycle;
      pending[stream][source].quiet = quiet;
      pending[stream][source].at_drop = 1'b0;

      // Empty: every earlier record of the source has already left egress
      pending[stream][source].empty = !quiet && !open_before(source, pending[stream][source].order);
      pending[stream][source].last_delivery = last_delivery[source];
      commands_accepted++;
    endfunction

    // ------------------------------------------------------------------------
    // Completions on the done ports
    // ------------------------------------------------------------------------

    function void completion(int stream, int source, bit quiet, bit error);
      command_t command;
      string    name;
      command = pending[stream][source];
      name = quiet ? "quiet" : "fence";
      if (!command.valid) begin
        fail($sformatf("%s completion for source %0d on stream %0d without a pending command", name, source, stream));
        return;
      end
      if (command.quiet != quiet) begin
        fail($sformatf("completion for source %0d on stream %0d says %s, the pending command is a %s",
                       source, stream, name, command.quiet ? "quiet" : "fence"));
      end
      pending[stream][source].valid = 1'b0;
      done_cycle[stream][source] = cycle;
      done_error[stream][source] = error;
      commands_completed++;
      if (command.empty && cycle - command.cycle > empty_fence_worst) begin
        empty_fence_worst = int'(cycle - command.cycle);
      end
      if (command.empty && cycle - command.cycle > EMPTY_FENCE_CYCLES) begin
        fail($sformatf("empty fence of source %0d on stream %0d accepted at cycle %0d completed after %0d cycles, limit %0d (last record of the source left egress at cycle %0d)",
                       source, stream, command.cycle, cycle - command.cycle, EMPTY_FENCE_CYCLES, command.last_delivery));
      end

      // Error flag
      case (drop_state)
        0, 3: begin
          if (error) begin
            fail($sformatf("%s of source %0d on stream %0d completed with done_error, and no source is marked failed",
                           name, source, stream));
          end
        end
        1: begin
          if (error && !possible_failed[source]) begin
            fail($sformatf("%s of source %0d completed with done_error, but the source had no record in flight at the regulator drop",
                           name, source));
          end
          if (error) begin
            error_seen[source] = 1'b1;
          end
          if (!error && command.at_drop) begin
            clean_at_drop[source] = 1'b1;
          end
        end
        default: begin
          if (error != failed_value[source]) begin
            fail($sformatf("%s of source %0d completed with done_error %0d, FAILED bit is %0d",
                           name, source, error, failed_value[source]));
          end
        end
      endcase
      if (error) begin
        return;
      end

      // Quiet: every earlier record has left egress and been acknowledged
      if (quiet) begin
        longint key;
        if (open_by_source[source].first(key) && key < command.order) begin
          fail($sformatf("quiet of source %0d (accepted cycle %0d) completed while record %0d of that source has not left egress",
                         source, command.cycle, open_by_source[source][key]));
        end
        for (int i = unacked_order[source].size() - 1; i >= 0; i--) begin
          if (unacked_batch[source][i] < acked) begin
            unacked_order[source].delete(i);
            unacked_batch[source].delete(i);
          end
          else if (unacked_order[source][i] < command.order) begin
            fail($sformatf("quiet of source %0d (accepted cycle %0d) completed before the ack of tag %0d, which holds one of its earlier records",
                           source, command.cycle, unacked_batch[source][i] & 16'hFFFF));
            break;
          end
        end
        return;
      end

      // Fence: later records of the source may not overtake earlier ones
      if (open_before(source, command.order)) begin
        barrier_order[source].push_back(command.order);
        barrier_cycle[source].push_back(cycle);
      end
    endfunction

    // Per-cycle deadline of empty fences
    function void tick();
      for (int stream = 0; stream < 2; stream++) begin
        for (int s = 0; s < SOURCES; s++) begin
          if (pending[stream][s].valid && pending[stream][s].empty && cycle - pending[stream][s].cycle > EMPTY_FENCE_CYCLES) begin
            fail($sformatf("empty fence of source %0d on stream %0d accepted at cycle %0d has not completed within %0d cycles",
                           s, stream, pending[stream][s].cycle, EMPTY_FENCE_CYCLES));
            pending[stream][s].empty = 1'b0;
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------------

    function void deliver(int unsigned id, logic [127:0] payload, int destination, int slot, bit bypass, longint batch);
      record_t entry;
      int      pair;
      longint  next;
      if (!records.exists(id)) begin
        fail($sformatf("egress slot %0d of batch tag %0d holds a record that was never accepted (payload %h)",
                       slot, batch & 16'hFFFF, payload));
        return;
      end
      entry = records[id];
      if (entry.state == STATE_DELIVERED) begin
        fail($sformatf("record %0d left egress a second time (first at cycle %0d)", id, entry.delivered_cycle));
        return;
      end
      if (entry.state == STATE_LOST) begin
        fail($sformatf("record %0d left egress after the bench had declared it lost", id));
        return;
      end
      if (entry.payload != payload) begin
        fail($sformatf("record %0d payload %h, expected %h", id, payload, entry.payload));
      end
      if (entry.destination != destination) begin
        fail($sformatf("record %0d for destination %0d is in a batch for destination %0d", id, entry.destination, destination));
      end
      if (bypass && entry.path == PATH_SLICE) begin
        fail($sformatf("record %0d accepted while aggregating left in a bypass batch", id));
      end
      if (!bypass && entry.path == PATH_BYPASS) begin
        fail($sformatf("record %0d accepted with aggregation off left in an aggregated batch", id));
      end
      if (!bypass && power_good_cycles == entry.power_good_at_accept) begin
        fail($sformatf("record %0d left in an aggregated batch, and pwr_agg_ok was never high since its acceptance at cycle %0d",
                       id, entry.cycle));
      end

      // Ingress stall: a record behind its source's pending command waits
      if (entry.behind_order >= 0 && pending[entry.stream][entry.source].valid
          && pending[entry.stream][entry.source].order == entry.behind_order) begin
        fail($sformatf("record %0d of source %0d, accepted on stream %0d behind its %s of cycle %0d, left egress before that command completed",
                       id, entry.source, entry.stream, pending[entry.stream][entry.source].quiet ? "quiet" : "fence",
                       pending[entry.stream][entry.source].cycle));
      end

      // The stall of a source covers both streams
      if (entry.behind_other_order >= 0 && pending[1-entry.stream][entry.source].valid
          && pending[1-entry.stream][entry.source].order == entry.behind_other_order) begin
        fail($sformatf("record %0d of source %0d, accepted on stream %0d at cycle %0d while its %s of cycle %0d was pending on stream %0d, left egress before that command completed",
                       id, entry.source, entry.stream, entry.cycle, pending[1-entry.stream][entry.source].quiet ? "quiet" : "fence",
                       pending[1-entry.stream][entry.source].cycle, 1 - entry.stream));
      end

      // Order for each source and destination pair
      pair = entry.source * DESTINATIONS + entry.destination;
      next = pair_next[pair];
      for (longint k = next; k < entry.pair_index; k++) begin
        int unsigned older;
        older = pair_member[(longint'(pair) << 40) | k];
        if (records[older].state == STATE_LOST) begin
          continue;
        end
        if (drop_state != 0 && records[older].cycle <= drop_cycle + DROP_GRACE_CYCLES && entry.cycle > drop_cycle) begin
          lose(older);
          continue;
        end
        fail($sformatf("record %0d (source %0d, destination %0d, accepted cycle %0d) left egress before the older record %0d (accepted cycle %0d)",
                       id, entry.source, entry.destination, entry.cycle, older, records[older].cycle));
        break;
      end
      pair_next[pair] = entry.pair_index + 1;

      records[id].state = STATE_DELIVERED;
      records[id].delivered_cycle = cycle;
      last_delivery[entry.source] = cycle;
      open_by_source[entry.source].delete(entry.order);
      records_delivered++;
      unacked_order[entry.source].push_back(entry.order);
      unacked_batch[entry.source].push_back(batch);

      // Fence barriers of this source
      for (int i = 0; i < barrier_order[entry.source].size(); i++) begin
        if (entry.cycle >= barrier_cycle[entry.source][i] && open_before(entry.source, barrier_order[entry.source][i])) begin
          fail($sformatf("record %0d of source %0d accepted at cycle %0d, after a fence completed at cycle %0d, left egress before record %0d accepted before that fence",
                         id, entry.source, entry.cycle, barrier_cycle[entry.source][i],
                         open_by_source[entry.source][oldest_open(entry.source)]));
          break;
        end
      end
      prune_barriers(entry.source);
    endfunction

    function void prune_barriers(int source);
      for (int i = barrier_order[source].size() - 1; i >= 0; i--) begin
        if (!open_before(source, barrier_order[source][i])) begin
          barrier_order[source].delete(i);
          barrier_cycle[source].delete(i);
        end
      end
    endfunction

    function void lose(int unsigned id);
      records[id].state = STATE_LOST;
      open_by_source[records[id].source].delete(records[id].order);
      required_failed[records[id].source] = 1'b1;
      records_lost++;
      prune_barriers(records[id].source);
    endfunction

    // One handshake on egress; a batch is judged at its final beat.
    function void egress_beat(logic [63:0] header, logic [511:0] data, bit last);
      int count;
      count = header_count(header);
      if (!beat_pending) begin
        if (header[0] != 1'b0) begin
          fail($sformatf("header %h has its spare bit set", header));
        end
        if (count < 1 || count > 8) begin
          fail($sformatf("header %h has record count %0d", header, count));
          return;
        end
        if (header_bypass(header) && count != 1) begin
          fail($sformatf("bypass batch header %h has record count %0d", header, count));
        end
        if (count <= 4 && !last) begin
          fail($sformatf("batch of %0d records (header %h) has a second beat", count, header));
          return;
        end
        if (count > 4 && last) begin
          fail($sformatf("batch of %0d records (header %h) ends after one beat", count, header));
          return;
        end
        if (!last) begin
          beat_pending = 1'b1;
          first_header = header;
          first_data = data;
          return;
        end
        batch(header, data, 512'h0);
        return;
      end
      beat_pending = 1'b0;
      if (header != first_header) begin
        fail($sformatf("second beat header %h differs from first beat header %h", header, first_header));
        return;
      end
      if (!last) begin
        fail($sformatf("second beat of batch (header %h) lacks egr_last", header));
        return;
      end
      batch(first_header, first_data, data);
    endfunction

    function void batch(logic [63:0] header, logic [511:0] beat0, logic [511:0] beat1);
      int          count;
      int          destination;
      logic [15:0] tag;
      logic [127:0] slot;
      count = header_count(header);
      destination = header_destination(header);
      tag = header_tag(header);

      // Sequence and tag
      if (header_sequence(header) != expected_sequence[destination]) begin
        fail($sformatf("batch for destination %0d has sequence %0d, expected %0d",
                       destination, header_sequence(header), expected_sequence[destination]));
      end
      expected_sequence[destination] = header_sequence(header) + 1;
      if (tag != batches[15:0]) begin
        fail($sformatf("batch for destination %0d has tag %0d, expected %0d", destination, tag, batches[15:0]));
      end

      // Slots
      for (int i = 0; i < 8; i++) begin
        slot = i < 4 ? beat0[128 * i +: 128] : beat1[128 * (i - 4) +: 128];
        if (i < count) begin
          deliver(id_of_payload(slot), slot, destination, i, header_bypass(header), batches);
        end
        else if ((i < 4 || count > 4) && slot != 128'h0) begin
          fail($sformatf("unused slot %0d of batch tag %0d is not zero", i, tag));
        end
      end
      batches++;
      batch_records += count;
      bypass_batches += header_bypass(header);
    endfunction

    // ------------------------------------------------------------------------
    // Acks
    // ------------------------------------------------------------------------

    function void ack(logic [15:0] tag);
      longint offset;
      longint window;
      offset = longint'(16'(tag - acked[15:0]));
      window = batches - acked;
      if (offset < window) begin
        ack_skipped = ack_skipped + int'(offset) > 16'hFFFF ? 16'hFFFF : ack_skipped + int'(offset);
        acked += offset + 1;
        return;
      end
      if (offset < window + ACK_UNSURE_SPAN && offset < 32768) begin
        fail($sformatf("bench error: ack tag %0d may fall inside the window", tag));
      end
      ack_dropped = ack_dropped == 16'hFFFF ? 16'hFFFF : ack_dropped + 1;
    endfunction

    // ------------------------------------------------------------------------
    // Regulator drop and FAILED
    // ------------------------------------------------------------------------

    function void regulator_drop();
      drop_state = 1;
      drop_cycle = cycle;
      possible_failed = 32'h0;
      required_failed = 32'h0;
      error_seen = 32'h0;
      clean_at_drop = 32'h0;
      accepted_after_drop = 32'h0;
      for (int s = 0; s < SOURCES; s++) begin
        if (open_by_source[s].num() != 0) begin
          possible_failed[s] = 1'b1;
        end
        for (int stream = 0; stream < 2; stream++) begin
          if (pending[stream][s].valid) begin
            pending[stream][s].at_drop = 1'b1;
            pending[stream][s].empty = 1'b0;
          end
        end
      end
    endfunction

    // Called once egress has been quiet long enough after a drop: every
    // record accepted up to the drop that has not left is lost.
    function void declare_lost();
      int unsigned id;
      if (drop_state == 0) begin
        return;
      end
      if (records.first(id)) begin
        do begin
          if (records[id].state == STATE_OPEN && records[id].cycle <= drop_cycle + DROP_GRACE_CYCLES) begin
            lose(id);
          end
        end while (records.next(id));
      end
    endfunction

    function void failed_register(logic [31:0] value);
      if ((required_failed & ~value) != 0) begin
        fail($sformatf("FAILED reads %h, but sources %h lost records at the regulator drop", value, required_failed & ~value));
      end
      if ((value & ~possible_failed) != 0) begin
        fail($sformatf("FAILED reads %h, but sources %h had no record in flight at the drop", value, value & ~possible_failed));
      end

      // Complete batches in the top commit before the marking, so a source
      // whose records all left egress is not failed
      if ((value & possible_failed & ~required_failed & ~accepted_after_drop) != 0) begin
        fail($sformatf("FAILED reads %h, but sources %h lost no record at the drop",
                       value, value & possible_failed & ~required_failed & ~accepted_after_drop));
      end
      if ((error_seen & ~value) != 0) begin
        fail($sformatf("FAILED reads %h, but sources %h completed a command with done_error", value, error_seen & ~value));
      end
      if ((clean_at_drop & value) != 0) begin
        fail($sformatf("FAILED reads %h, but sources %h completed a command pending at the drop without done_error",
                       value, clean_at_drop & value));
      end
      failed_value = value;
      drop_state = 2;
    endfunction

    function void failed_cleared();
      failed_value = 32'h0;
      drop_state = 3;
    endfunction

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    function void finish();
      int unsigned id;
      int shown;
      shown = 0;
      if (beat_pending) begin
        fail($sformatf("egress stopped after the first beat of a batch (header %h)", first_header));
      end
      for (int s = 0; s < SOURCES; s++) begin
        longint key;
        if (open_by_source[s].first(key)) begin
          do begin
            if (shown < 4) begin
              id = open_by_source[s][key];
              fail($sformatf("record %0d (source %0d, destination %0d, accepted cycle %0d) never left egress",
                             id, s, records[id].destination, records[id].cycle));
            end
            shown++;
          end while (open_by_source[s].next(key));
        end
        for (int stream = 0; stream < 2; stream++) begin
          if (pending[stream][s].valid) begin
            fail($sformatf("%s of source %0d on stream %0d accepted at cycle %0d never completed",
                           pending[stream][s].quiet ? "quiet" : "fence", s, stream, pending[stream][s].cycle));
          end
        end
      end
      if (shown > 4) begin
        fail($sformatf("%0d records in all never left egress", shown));
      end
    endfunction

  endclass

endpackage
