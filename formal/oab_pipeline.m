-- ============================================================================
-- oab_pipeline.m
-- Cycle model of the slice append, sweep and seal pipeline
-- ============================================================================
--
-- One rule is one clock cycle of one slice and of the top's count for each
-- source. Sizes are the smallest at which requests meet: two descriptor
-- banks of two rows (four buffers, bank = buffer[0]), two record macros and
-- so two slots per buffer, two sources, an input queue of one entry, a seal
-- queue of two and a table of one recently opened buffer. Records go to
-- buffers 0, 1 and 2, so two appends can meet on a macro (any two buffers)
-- or on a bank (buffers 0 and 2). At most three records are in flight, and
-- sources are symmetric.
--
-- Progress is checked as a stuttering deadlock. Once the top stops sending,
-- grants come in every cycle and no age step is taken, so each cycle has one
-- successor and the sweep runs only while a pass is active. A fence that can
-- never complete then ends in a state that no cycle changes, and the only
-- other way out of such a state, the top sending again, is open only when no
-- fence is pending.
--
-- Left out: the age counter (an age step is an input in which the sweep
-- advances and may seal the non-empty buffer it decides on), the other three
-- slices, the egress arbiter (a grant is an input in any cycle that has a
-- batch waiting), BIST and scan. A fourth record in flight takes the model
-- past five minutes, so it is checked only in a run bounded to 16 cycles.

const
  SOURCES       : 2;
  BANKS         : 2;
  ROWS          : 2;
  BUFFERS       : 4;
  SLOTS         : 2;
  INPUT_BUFFERS : 3;
  QUEUE_DEPTH   : 1;
  SEAL_DEPTH    : 2;
  PAIR_MAX      : 2;
  TOTAL_MAX     : 3;
  COUNT_MAX     : 3;

  -- Protocol choices. True gives the specified pipeline, and false the
  -- plan's first version, each of which fails with a counterexample.
  FORWARD_WRITES     : true;
  RESTART_PASS       : true;
  HOLD_FOR_SEAL_ROOM : true;
  SWEEP_SKIPS_FULL   : true;
  FILL_SEAL_ONCE     : true;

type
  source_t : scalarset(SOURCES);
  buffer_t : 0 .. BUFFERS - 1;
  bank_t   : 0 .. BANKS - 1;
  row_t    : 0 .. ROWS - 1;
  slot_t   : 0 .. SLOTS - 1;
  fill_t   : 0 .. SLOTS;
  lane_t   : 0 .. 1;
  sequence_t   : 0 .. PAIR_MAX - 1;
  pair_count_t : 0 .. PAIR_MAX;
  count_t      : 0 .. COUNT_MAX;
  pass_t       : 0 .. ROWS;
  queue_count_t: 0 .. QUEUE_DEPTH;
  seal_count_t : 0 .. SEAL_DEPTH;
  option_t     : 0 .. INPUT_BUFFERS + 1;

  kind_t : enum { NO_ITEM, PUT_ITEM, SEAL_TOKEN };

  -- Record payload stands for its source and its place in its pair
  data_t : record
    source   : source_t;
    sequence : sequence_t;
  end;

  item_t : record
    kind   : kind_t;
    buffer : buffer_t;
    data   : data_t;
  end;

  entry_t : array [lane_t] of item_t;

  write_t : record
    valid  : boolean;
    buffer : buffer_t;
    slot   : slot_t;
    data   : data_t;
  end;

  sources_t : array [slot_t] of source_t;

  sweep_read_t : record
    valid  : boolean;
    row    : row_t;
    source : sources_t;
  end;

  seal_t : record
    buffer : buffer_t;
    known  : boolean;
    source : sources_t;
  end;

  gather_t : record
    active : boolean;
    buffer : buffer_t;
    count  : fill_t;
    source : sources_t;
    read   : array [slot_t] of boolean;
    data   : array [slot_t] of data_t;
  end;

  batch_t : record
    valid  : boolean;
    buffer : buffer_t;
    count  : fill_t;
    source : sources_t;
    data   : array [slot_t] of data_t;
  end;

  fills_t       : array [buffer_t] of fill_t;
  ports_t       : array [bank_t] of boolean;
  descriptors_t : array [bank_t] of array [row_t] of sources_t;

  table_t : record
    valid  : boolean;
    buffer : buffer_t;
    source : sources_t;
  end;

var
  -- Input queue and append stages
  queue       : array [0 .. QUEUE_DEPTH - 1] of entry_t;
  queue_count : queue_count_t;
  stage_a1    : entry_t;
  stage_a2    : array [lane_t] of write_t;
  a2_seal     : boolean;
  a2_seal_buffer : buffer_t;

  -- Fill flops, record macros, descriptor banks and table
  fill       : array [buffer_t] of fill_t;
  queued     : array [buffer_t] of boolean;
  record_ram : array [slot_t] of array [buffer_t] of data_t;
  descriptor : descriptors_t;
  table      : table_t;

  -- Sweep
  pointer    : array [bank_t] of row_t;
  sweep_read : array [bank_t] of sweep_read_t;
  pass       : array [source_t] of array [bank_t] of pass_t;

  -- Seal queue, gather and output register
  seal_queue : array [0 .. SEAL_DEPTH - 1] of seal_t;
  seal_count : seal_count_t;
  gather     : gather_t;
  output     : batch_t;

  -- Top
  count   : array [source_t] of count_t;
  pending : array [source_t] of boolean;
  closed  : boolean;

  -- Checker state
  in_flight : array [source_t] of array [buffer_t] of pair_count_t;

-- ============================================================================
-- Functions and procedures
-- ============================================================================

function bank_of(b : buffer_t) : bank_t;
begin
  return b % BANKS;
end;

function row_of(b : buffer_t) : row_t;
begin
  return b / BANKS;
end;

function buffer_at(k : bank_t; r : row_t) : buffer_t;
begin
  return r * BANKS + k;
end;

function total_in_flight() : 0 .. 8;
var
  n : 0 .. 8;
begin
  n := 0;
  for s : source_t do
    for b : buffer_t do
      n := n + in_flight[s][b];
    end;
  end;
  return n;
end;

-- Input option 0 is no item, then a record to each buffer, then a token
function decode(o : option_t; s : source_t) : item_t;
var
  item : item_t;
begin
  undefine item;
  if o = 0 then
    item.kind := NO_ITEM;
  elsif o <= INPUT_BUFFERS then
    item.kind := PUT_ITEM;
    item.data.source := s;
    item.buffer := o - 1;
  else
    item.kind := SEAL_TOKEN;
    item.data.source := s;
  end;
  return item;
end;

-- The top sends what a conforming top may send this cycle
function input_allowed(c0 : option_t; s0 : source_t; c1 : option_t; s1 : source_t)
  : boolean;
var
  i0, i1 : item_t;
  puts   : 0 .. 2;
begin
  if c0 = 0 & c1 = 0 then
    return true;
  end;

  -- a single item always travels in lane 0
  if c0 = 0 then
    return false;
  end;
  if closed | queue_count = QUEUE_DEPTH then
    return false;
  end;
  i0 := decode(c0, s0);
  i1 := decode(c1, s1);
  puts := 0;
  if i0.kind = PUT_ITEM then
    if pending[i0.data.source] | in_flight[i0.data.source][i0.buffer] = PAIR_MAX then
      return false;
    end;
    puts := puts + 1;
  end;
  if i0.kind = SEAL_TOKEN then
    if pending[i0.data.source] | count[i0.data.source] = 0 then
      return false;
    end;
  end;
  if i1.kind = PUT_ITEM then
    if pending[i1.data.source] then
      return false;
    end;
    if i0.kind = SEAL_TOKEN then
      if i0.data.source = i1.data.source then
        return false;
      end;
    end;
    if i0.kind = PUT_ITEM then
      if i0.data.source = i1.data.source & i0.buffer = i1.buffer
         & in_flight[i1.data.source][i1.buffer] + 1 >= PAIR_MAX then
        return false;
      end;
    end;
    if in_flight[i1.data.source][i1.buffer] = PAIR_MAX then
      return false;
    end;
    puts := puts + 1;
  end;
  if i1.kind = SEAL_TOKEN then
    if pending[i1.data.source] then
      return false;
    end;
    if i0.kind = SEAL_TOKEN then
      if i0.data.source = i1.data.source then
        return false;
      end;
    end;
    if count[i1.data.source] = 0 then
      if i0.kind != PUT_ITEM then
        return false;
      elsif i0.data.source != i1.data.source then
        return false;
      end;
    end;
  end;
  return total_in_flight() + puts <= TOTAL_MAX;
end;

procedure merge_write(w : write_t; var b : buffer_t; var source : sources_t);
begin
  if w.valid then
    if w.buffer = b then
      source[w.slot] := w.data.source;
    end;
  end;
end;

-- Renumber the younger records of a pair after its oldest commits
procedure retire(s : source_t; b : buffer_t; var batch : batch_t);
begin
  for i : 0 .. QUEUE_DEPTH - 1 do
    if i < queue_count then
      for l : lane_t do
        if queue[i][l].kind = PUT_ITEM then
          if queue[i][l].data.source = s & queue[i][l].buffer = b then
            queue[i][l].data.sequence := queue[i][l].data.sequence - 1;
          end;
        end;
      end;
    end;
  end;
  for l : lane_t do
    if stage_a1[l].kind = PUT_ITEM then
      if stage_a1[l].data.source = s & stage_a1[l].buffer = b then
        stage_a1[l].data.sequence := stage_a1[l].data.sequence - 1;
      end;
    end;
    if stage_a2[l].valid then
      if stage_a2[l].data.source = s & stage_a2[l].buffer = b then
        stage_a2[l].data.sequence := stage_a2[l].data.sequence - 1;
      end;
    end;
  end;
  for k : slot_t do
    if !isundefined(record_ram[k][b].source) then
      if record_ram[k][b].source = s then
        record_ram[k][b].sequence := record_ram[k][b].sequence - 1;
      end;
    end;
    if gather.active then
      if gather.buffer = b & gather.read[k] then
        if gather.data[k].source = s then
          gather.data[k].sequence := gather.data[k].sequence - 1;
        end;
      end;
    end;
    if k < batch.count then
      if batch.data[k].source = s & batch.data[k].sequence > 0 then
        batch.data[k].sequence := batch.data[k].sequence - 1;
      end;
    end;
  end;
  in_flight[s][b] := in_flight[s][b] - 1;
end;

-- Top writes the batch into the egress FIFO and updates its counts
procedure commit(batch : batch_t);
var
  work : batch_t;
  s    : source_t;
begin
  work := batch;
  for k : slot_t do
    if k < work.count then
      s := work.data[k].source;
      assert "the header carries the source of every slot" work.source[k] = s;
      assert "records of a pair leave in acceptance order" work.data[k].sequence = 0;
      assert "a count never wraps below zero" count[s] > 0;
      count[s] := count[s] - 1;
      retire(s, work.buffer, work);
    end;
  end;
end;

procedure push_seal(b : buffer_t; known : boolean; source : sources_t);
begin
  if seal_count = SEAL_DEPTH then
    error "a seal finds the seal queue full";
  end;
  for i : 0 .. SEAL_DEPTH - 1 do
    if i < seal_count then
      if seal_queue[i].buffer = b then
        error "a buffer is sealed twice";
      end;
    end;
  end;
  if gather.active then
    if gather.buffer = b then
      error "a buffer is sealed twice";
    end;
  end;
  seal_queue[seal_count].buffer := b;
  seal_queue[seal_count].known := known;
  seal_queue[seal_count].source := source;
  seal_count := seal_count + 1;
end;

-- Gather takes the head of the seal queue; a seal that missed the table
-- reads the descriptor on the sweep's port in this cycle
procedure start_gather(var old_fill : fills_t; var port_taken : ports_t;
                       var old_desc : descriptors_t);
var
  b : buffer_t;
begin
  b := seal_queue[0].buffer;
  undefine gather;
  gather.active := true;
  gather.buffer := b;
  gather.count := old_fill[b];
  if gather.count = 0 then
    error "a seal finds an empty buffer";
  end;
  for m : slot_t do
    gather.read[m] := false;
  end;
  if seal_queue[0].known then
    gather.source := seal_queue[0].source;
  else
    port_taken[bank_of(b)] := true;
    if FORWARD_WRITES then
      gather.source := descriptor[bank_of(b)][row_of(b)];
    else
      gather.source := old_desc[bank_of(b)][row_of(b)];
    end;
  end;
  for i : 0 .. SEAL_DEPTH - 1 do
    if i + 1 < seal_count then
      seal_queue[i] := seal_queue[i + 1];
    end;
  end;
  undefine seal_queue[seal_count - 1];
  seal_count := seal_count - 1;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

procedure clock(lane0 : item_t; lane1 : item_t; grant : boolean; age : boolean;
                aged : boolean);
var
  old_fill     : fills_t;
  old_queued   : array [buffer_t] of boolean;
  old_desc     : descriptors_t;
  writes       : array [lane_t] of write_t;
  port_taken   : ports_t;
  macro_written: array [slot_t] of boolean;
  b, b0        : buffer_t;
  f            : fill_t;
  hit, held    : boolean;
  appended     : array [lane_t] of boolean;
  fill_now     : array [buffer_t] of fill_t;
  next_a2      : array [lane_t] of write_t;
  next_seal    : boolean;
  next_seal_buffer : buffer_t;
  free         : -BANKS - 1 .. SEAL_DEPTH;
  entry        : entry_t;
  source       : sources_t;
  all_read     : boolean;
  batch        : batch_t;
begin
  old_fill := fill;
  old_queued := queued;
  old_desc := descriptor;
  for j : bank_t do
    port_taken[j] := false;
  end;
  for m : slot_t do
    macro_written[m] := false;
  end;

  -- Top takes the output batch
  if grant & output.valid then
    batch := output;
    undefine output;
    output.valid := false;
    commit(batch);
  end;
  writes := stage_a2;

  -- Gather finishes into the output register and clears the buffer
  if gather.active & !output.valid then
    all_read := true;
    for m : slot_t do
      if m < gather.count & !gather.read[m] then
        all_read := false;
      end;
    end;
    if all_read then
      b := gather.buffer;
      undefine output;
      output.valid := true;
      output.buffer := b;
      output.count := gather.count;
      for m : slot_t do
        if m < gather.count then
          assert "the header source of every slot is known at the gather"
            !isundefined(gather.source[m]);
          output.source[m] := gather.source[m];
          output.data[m] := gather.data[m];
          undefine record_ram[m][b];
        end;
      end;
      undefine descriptor[bank_of(b)][row_of(b)];
      fill[b] := 0;
      queued[b] := false;
      if table.valid then
        if table.buffer = b then
          undefine table;
          table.valid := false;
        end;
      end;
      undefine gather;
      gather.active := false;
    end;
  end;

  -- A2 writes the record macros, the descriptor and the table
  for l : lane_t do
    if writes[l].valid then
      b := writes[l].buffer;
      if macro_written[writes[l].slot] then
        error "two writes meet on one record macro";
      end;
      macro_written[writes[l].slot] := true;
      if !isundefined(record_ram[writes[l].slot][b].source) then
        error "an append overwrites a record that was never gathered";
      end;
      record_ram[writes[l].slot][b] := writes[l].data;
      if l = 1 & writes[0].valid then
        if writes[0].buffer != b & bank_of(writes[0].buffer) = bank_of(b) then
          error "two descriptor writes meet on one bank";
        end;
      end;
      descriptor[bank_of(b)][row_of(b)][writes[l].slot] := writes[l].data.source;
      if writes[l].slot = 0 then
        undefine table;
        table.valid := true;
        table.buffer := b;
      end;
      if table.valid then
        if table.buffer = b then
          table.source[writes[l].slot] := writes[l].data.source;
        end;
      end;
    end;
  end;

  -- Gather takes the head of the seal queue
  if !gather.active & seal_count > 0 then
    start_gather(old_fill, port_taken, old_desc);
  end;

  -- Writes landing now are forwarded to every copy of a descriptor
  if FORWARD_WRITES then
    for l : lane_t do
      for j : bank_t do
        if sweep_read[j].valid then
          b := buffer_at(j, sweep_read[j].row);
          merge_write(writes[l], b, sweep_read[j].source);
        end;
      end;
      for i : 0 .. SEAL_DEPTH - 1 do
        if i < seal_count then
          merge_write(writes[l], seal_queue[i].buffer, seal_queue[i].source);
        end;
      end;
      if gather.active then
        merge_write(writes[l], gather.buffer, gather.source);
      end;
    end;
  end;

  -- A2 raises the fill seal, straight into an idle gather or into the queue
  if a2_seal then
    b := a2_seal_buffer;
    if !FILL_SEAL_ONCE | !old_queued[b] then
      if table.valid & table.buffer = b then
        push_seal(b, true, table.source);
      else
        undefine source;
        push_seal(b, false, source);
      end;
      queued[b] := true;
      if !gather.active then
        start_gather(old_fill, port_taken, old_desc);
      end;
    end;
  end;

  -- Gather reads every macro that has no write this cycle
  if gather.active then
    for m : slot_t do
      if m < gather.count & !gather.read[m] & !macro_written[m] then
        if isundefined(record_ram[m][gather.buffer].source) then
          error "the gather reads a slot that holds no record";
        end;
        gather.data[m] := record_ram[m][gather.buffer];
        gather.read[m] := true;
      end;
    end;
  end;

  -- Sweep decides on the row read last cycle, then reads the next row
  for j : bank_t do
    if !age & forall s : source_t do pass[s][j] = 0 end then
      undefine sweep_read[j];
      sweep_read[j].valid := false;
    elsif sweep_read[j].valid then
      b := buffer_at(j, sweep_read[j].row);
      f := old_fill[b];
      hit := false;
      if f > 0 & !old_queued[b] & (!SWEEP_SKIPS_FULL | f < SLOTS) then
        hit := age & aged;
        for m : slot_t do
          if m < f then
            if isundefined(sweep_read[j].source[m]) then
              error "the sweep decides on a slot source that was never written";
            end;
            if pass[sweep_read[j].source[m]][j] > 0 then
              hit := true;
            end;
          end;
        end;
      end;
      if hit & seal_count < SEAL_DEPTH then
        push_seal(b, true, sweep_read[j].source);
        queued[b] := true;
        hit := false;
      end;
      if !hit then
        for s : source_t do
          if pass[s][j] > 0 then
            pass[s][j] := pass[s][j] - 1;
          end;
        end;
        undefine sweep_read[j];
        sweep_read[j].valid := false;
      end;
    end;
    if !sweep_read[j].valid & !port_taken[j]
       & (age | exists s : source_t do pass[s][j] > 0 end) then
      sweep_read[j].valid := true;
      sweep_read[j].row := pointer[j];
      if FORWARD_WRITES then
        sweep_read[j].source := descriptor[j][pointer[j]];
      else
        sweep_read[j].source := old_desc[j][pointer[j]];
      end;
      pointer[j] := (pointer[j] + 1) % ROWS;
    end;
  end;

  -- A1 appends in lane order with the fill flops bypassed between lanes
  fill_now := old_fill;
  for l : lane_t do
    appended[l] := false;
    undefine next_a2[l];
    next_a2[l].valid := false;
  end;
  next_seal := false;
  undefine next_seal_buffer;
  free := SEAL_DEPTH - seal_count;
  held := false;
  for l : lane_t do
    if stage_a1[l].kind = PUT_ITEM & !held then
      b := stage_a1[l].buffer;
      if old_queued[b] | fill_now[b] = SLOTS then
        held := true;
      end;
      if l = 1 & appended[0] & stage_a1[0].kind = PUT_ITEM then
        b0 := stage_a1[0].buffer;
        if b0 != b & (fill_now[b0] - 1 = fill_now[b] | bank_of(b0) = bank_of(b)) then
          held := true;
        end;
      end;
      if HOLD_FOR_SEAL_ROOM & fill_now[b] + 1 = SLOTS & free < 1 then
        held := true;
      end;
      if !held then
        next_a2[l].valid := true;
        next_a2[l].buffer := b;
        next_a2[l].slot := fill_now[b];
        next_a2[l].data := stage_a1[l].data;
        fill_now[b] := fill_now[b] + 1;
        if fill_now[b] = SLOTS then
          next_seal := true;
          next_seal_buffer := b;
          free := free - 1;
        end;
        appended[l] := true;
      end;
    elsif stage_a1[l].kind = SEAL_TOKEN & !held then
      for j : bank_t do
        if RESTART_PASS | pass[stage_a1[l].data.source][j] = 0 then
          pass[stage_a1[l].data.source][j] := ROWS;
        end;
      end;
      appended[l] := true;
    end;
  end;
  for c : buffer_t do
    if fill_now[c] != old_fill[c] then
      fill[c] := fill_now[c];
    end;
  end;
  for l : lane_t do
    if appended[l] then
      undefine stage_a1[l];
      stage_a1[l].kind := NO_ITEM;
    end;
  end;
  stage_a2 := next_a2;
  a2_seal := next_seal;
  if next_seal then
    a2_seal_buffer := next_seal_buffer;
  else
    undefine a2_seal_buffer;
  end;

  -- A0 moves the head of the input queue into A1
  if stage_a1[0].kind = NO_ITEM & stage_a1[1].kind = NO_ITEM & queue_count > 0 then
    stage_a1 := queue[0];
    for i : 0 .. QUEUE_DEPTH - 1 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
  end;

  -- Top sends one entry and counts its records
  if lane0.kind != NO_ITEM | lane1.kind != NO_ITEM then
    entry[0] := lane0;
    entry[1] := lane1;
    for l : lane_t do
      if entry[l].kind = PUT_ITEM then
        entry[l].data.sequence := in_flight[entry[l].data.source][entry[l].buffer];
        in_flight[entry[l].data.source][entry[l].buffer]
          := in_flight[entry[l].data.source][entry[l].buffer] + 1;
        count[entry[l].data.source] := count[entry[l].data.source] + 1;
      elsif entry[l].kind = SEAL_TOKEN then
        pending[entry[l].data.source] := true;
      end;
    end;
    queue[queue_count] := entry;
    queue_count := queue_count + 1;
  end;

  -- A row read whose buffer has emptied holds no live source
  for j : bank_t do
    if sweep_read[j].valid then
      if fill[buffer_at(j, sweep_read[j].row)] = 0 then
        undefine sweep_read[j].source;
      end;
    end;
  end;

  -- Fence completes when its source's count reaches zero
  for s : source_t do
    if pending[s] & count[s] = 0 then
      pending[s] := false;
    end;
  end;
end;

-- ============================================================================
-- Start after the slice reset
-- ============================================================================

startstate "slice reset"
begin
  undefine queue;
  queue_count := 0;
  for l : lane_t do
    undefine stage_a1[l];
    stage_a1[l].kind := NO_ITEM;
    undefine stage_a2[l];
    stage_a2[l].valid := false;
  end;
  a2_seal := false;
  undefine a2_seal_buffer;
  for b : buffer_t do
    fill[b] := 0;
    queued[b] := false;
  end;
  undefine record_ram;
  undefine descriptor;
  undefine table;
  table.valid := false;
  for k : bank_t do
    pointer[k] := 0;
    undefine sweep_read[k];
    sweep_read[k].valid := false;
  end;
  for s : source_t do
    for k : bank_t do
      pass[s][k] := 0;
    end;
    count[s] := 0;
    pending[s] := false;
    for b : buffer_t do
      in_flight[s][b] := 0;
    end;
  end;
  undefine seal_queue;
  seal_count := 0;
  undefine gather;
  gather.active := false;
  undefine output;
  output.valid := false;
  closed := false;
end;

-- ============================================================================
-- Cycles
-- ============================================================================

function other_inputs_allowed(grant : boolean; age : boolean; aged : boolean) : boolean;
begin
  return (!grant | output.valid) & (!aged | age)
         & (!closed | (!age & grant = output.valid));
end;

function no_item() : item_t;
var
  item : item_t;
begin
  undefine item;
  item.kind := NO_ITEM;
  return item;
end;

ruleset grant : boolean; age : boolean; aged : boolean do

  rule "cycle without input"
    other_inputs_allowed(grant, age, aged)
  ==>
  begin
    clock(no_item(), no_item(), grant, age, aged);
  end;

  ruleset c0 : 1 .. INPUT_BUFFERS + 1; s0 : source_t do
    rule "cycle with one item"
      other_inputs_allowed(grant, age, aged) & !closed & queue_count < QUEUE_DEPTH
      & input_allowed(c0, s0, 0, s0)
    ==>
    begin
      clock(decode(c0, s0), no_item(), grant, age, aged);
    end;

    ruleset c1 : 1 .. INPUT_BUFFERS + 1; s1 : source_t do
      rule "cycle with two items"
        other_inputs_allowed(grant, age, aged) & !closed & queue_count < QUEUE_DEPTH
        & input_allowed(c0, s0, c1, s1)
      ==>
      begin
        clock(decode(c0, s0), decode(c1, s1), grant, age, aged);
      end;
    end;
  end;

end;

rule "top stops sending"
  !closed
==>
begin
  closed := true;
end;

rule "top sends again"
  closed & forall s : source_t do !pending[s] end
==>
begin
  closed := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Every record in flight is held in exactly one place
function owned_once() : boolean;
var
  held : array [source_t] of array [buffer_t] of array [sequence_t] of 0 .. 8;
begin
  for s : source_t do
    for b : buffer_t do
      for q : sequence_t do
        held[s][b][q] := 0;
      end;
    end;
  end;
  for i : 0 .. QUEUE_DEPTH - 1 do
    if i < queue_count then
      for l : lane_t do
        if queue[i][l].kind = PUT_ITEM then
          held[queue[i][l].data.source][queue[i][l].buffer][queue[i][l].data.sequence]
            := held[queue[i][l].data.source][queue[i][l].buffer][queue[i][l].data.sequence] + 1;
        end;
      end;
    end;
  end;
  for l : lane_t do
    if stage_a1[l].kind = PUT_ITEM then
      held[stage_a1[l].data.source][stage_a1[l].buffer][stage_a1[l].data.sequence]
        := held[stage_a1[l].data.source][stage_a1[l].buffer][stage_a1[l].data.sequence] + 1;
    end;
    if stage_a2[l].valid then
      held[stage_a2[l].data.source][stage_a2[l].buffer][stage_a2[l].data.sequence]
        := held[stage_a2[l].data.source][stage_a2[l].buffer][stage_a2[l].data.sequence] + 1;
    end;
  end;
  for k : slot_t do
    for b : buffer_t do
      if !isundefined(record_ram[k][b].source) then
        if !(gather.active & gather.buffer = b & gather.read[k]) then
          held[record_ram[k][b].source][b][record_ram[k][b].sequence]
            := held[record_ram[k][b].source][b][record_ram[k][b].sequence] + 1;
        end;
      end;
    end;
    if gather.active then
      if gather.read[k] then
        held[gather.data[k].source][gather.buffer][gather.data[k].sequence]
          := held[gather.data[k].source][gather.buffer][gather.data[k].sequence] + 1;
      end;
    end;
    if output.valid then
      if k < output.count then
        held[output.data[k].source][output.buffer][output.data[k].sequence]
          := held[output.data[k].source][output.buffer][output.data[k].sequence] + 1;
      end;
    end;
  end;
  for s : source_t do
    for b : buffer_t do
      for q : sequence_t do
        if held[s][b][q] != (q < in_flight[s][b] ? 1 : 0) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "every record in flight is held in exactly one place"
  owned_once();

ruleset s : source_t do
  invariant "count equals the records of the source in flight"
    count[s] = in_flight[s][0] + in_flight[s][1] + in_flight[s][2] + in_flight[s][3];


end;

ruleset b : buffer_t do
  invariant "a buffer's fill counts the records appended to it"
    fill[b] = (isundefined(record_ram[0][b].source) ? 0 : 1)
              + (isundefined(record_ram[1][b].source) ? 0 : 1)
              + (stage_a2[0].valid & stage_a2[0].buffer = b ? 1 : 0)
              + (stage_a2[1].valid & stage_a2[1].buffer = b ? 1 : 0);
end;
