-- ============================================================================
-- oab_messages.m
-- Message model of record order, fences, quiets and acks
-- ============================================================================
--
-- Sizes are the smallest at which requests meet: two sources on two streams,
-- two destinations in two slices (one two-slot buffer each), a seal queue of
-- one batch per slice, a bypass and a landing register in the top, and tags
-- modulo four with a window of two. At most two records are in flight.
-- Source 0 sends records, fences and quiets on either stream, and source 1
-- sends records only. Every rule is one message or one decision of a unit.
-- Slices and streams are symmetric.
--
-- Left out: cycle timing (the pipeline model covers it), fences and quiets
-- of a second source and so the priority of empty fences on a completion
-- port, and a third record in flight. Either of the last two takes the model
-- past ten million states and five minutes. The slice input queue is folded
-- into the ingress skid registers, which keep the same order, and the egress
-- FIFO is left to the tag window, which blocks a commit in the same way. A
-- tag is forgotten once acknowledged, so a stale last tag that wraps into
-- the window again is not modelled (it only delays a quiet). Also left out
-- are the batch sequence lookup, BIST, APB, a reset of one clock domain, and
-- a CONTROL write while the power sequencer is in a transition. A full
-- two-slot buffer leaves in two beats and a partial one in one beat, which
-- stands for batches of five to eight and of one to four records.

const
  SOURCES     : 2;
  SLICES      : 2;
  SLOTS       : 2;
  TAGS        : 4;
  WINDOW      : 2;
  PAIR_MAX    : 2;
  TOTAL_MAX   : 2;
  COUNT_MAX   : 2;
  COMMANDERS  : 1;

  -- Protocol choices. True gives the specified protocol, and false the
  -- plan's first version, each of which fails with a counterexample.
  COUNT_AT_PORT       : true;
  STALL_EVERY_STREAM  : true;
  ORDERED_DISPATCH    : true;
  COMMIT_BEFORE_CLEAR : true;

type
  source_t     : 0 .. SOURCES - 1;
  slice_t      : scalarset(SLICES);
  stream_t     : scalarset(2);
  slot_t       : 0 .. SLOTS - 1;
  fill_t       : 0 .. SLOTS;
  sequence_t   : 0 .. PAIR_MAX - 1;
  pair_count_t : 0 .. PAIR_MAX;
  count_t      : 0 .. COUNT_MAX;
  tag_t        : 0 .. TAGS - 1;
  window_t     : 0 .. WINDOW;
  ingress_t    : 0 .. 2;
  position_t   : 0 .. 1;

  kind_t : enum { PUT_ITEM, FENCE_COMMAND, QUIET_COMMAND, SEAL_TOKEN };

  -- One item in an ingress skid register
  item_t : record
    kind     : kind_t;
    source   : source_t;
    slice    : slice_t;
    sequence : sequence_t;
    stream   : stream_t;
  end;

  slot_entry_t : record
    source   : source_t;
    sequence : sequence_t;
  end;

  batch_t : record
    fill : fill_t;
    slot : array [slot_t] of slot_entry_t;
  end;

  buffer_t : record
    fill    : fill_t;
    sealing : boolean;
    slot    : array [slot_t] of slot_entry_t;
  end;

  landing_t : enum { LANDING_IDLE, PARTIAL, COMPLETE };

  fence_t : enum { FENCE_IDLE, WAIT_COUNT, WAIT_ACK, FENCE_DONE };

  power_t : enum { POWER_OFF, DRAIN, WAIT_LOW, WAIT_HIGH, POWER_ON, FLUSH, DROP };

var
  -- Ingress skid registers, one per stream, in acceptance order
  ingress       : array [position_t] of item_t;
  ingress_count : ingress_t;

  -- Slices
  buffer      : array [slice_t] of buffer_t;
  sweep_set   : array [slice_t] of array [source_t] of boolean;
  sealed      : array [slice_t] of batch_t;
  sealed_valid: array [slice_t] of boolean;

  -- Top bypass and landing registers
  bypass_valid  : boolean;
  bypass_slice  : slice_t;
  bypass        : slot_entry_t;
  landing_state : landing_t;
  landing_slice : slice_t;
  landing       : batch_t;
  outstanding   : window_t;

  -- Fence unit
  count         : array [source_t] of count_t;
  fence_state   : array [source_t] of fence_t;
  fence_quiet   : array [source_t] of boolean;
  fence_stream  : array [source_t] of stream_t;
  fence_empty   : array [source_t] of boolean;
  fence_error   : array [source_t] of boolean;
  last_tag      : array [source_t] of tag_t;
  last_tag_valid: array [source_t] of boolean;
  failed        : array [source_t] of boolean;

  -- Power sequencer and regulator
  power       : power_t;
  request     : boolean;
  power_good  : boolean;
  age_enabled : boolean;

  -- Environment stops sending (for the liveness properties)
  closed : boolean;

  -- Checker state
  in_flight    : array [source_t] of array [slice_t] of pair_count_t;
  older        : array [source_t] of array [slice_t] of pair_count_t;
  batch_holds  : array [tag_t] of array [source_t] of boolean;
  lost         : array [source_t] of boolean;
  fresh_good   : boolean;

-- ============================================================================
-- Functions and procedures
-- ============================================================================

-- Tags are kept relative to the oldest unacknowledged one
function in_window(tag : tag_t) : boolean;
begin
  return tag < outstanding;
end;

function slices_on() : boolean;
begin
  return power = POWER_ON | power = FLUSH;
end;

function bypassing() : boolean;
begin
  return power = POWER_OFF | power = DRAIN;
end;

function total_in_flight() : 0 .. 8;
var
  n : 0 .. 8;
begin
  n := 0;
  for s : source_t do
    for d : slice_t do
      n := n + in_flight[s][d];
    end;
  end;
  return n;
end;

function stream_busy(k : stream_t) : boolean;
begin
  for i : position_t do
    if i < ingress_count then
      if ingress[i].stream = k then
        return true;
      end;
    end;
  end;
  return false;
end;

function command_waiting(s : source_t) : boolean;
begin
  for i : position_t do
    if i < ingress_count then
      if (ingress[i].kind = FENCE_COMMAND | ingress[i].kind = QUIET_COMMAND) & ingress[i].source = s then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Ingress stall of a source with a command pending
function stalled(k : stream_t; s : source_t) : boolean;
begin
  if STALL_EVERY_STREAM then
    return fence_state[s] != FENCE_IDLE | command_waiting(s);
  else
    return fence_state[s] != FENCE_IDLE & fence_stream[s] = k;
  end;
end;

-- An ingress item leaves only behind the older items it must not pass
function may_leave(i : position_t) : boolean;
begin
  for j : position_t do
    if j < i then
      if ORDERED_DISPATCH then
        if !(ingress[j].kind = PUT_ITEM & ingress[i].kind = PUT_ITEM
             & ingress[j].slice != ingress[i].slice) then
          return false;
        end;
      else
        if ingress[j].stream = ingress[i].stream then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function may_commit() : boolean;
begin
  return outstanding < WINDOW;
end;

procedure remove_ingress(i : position_t);
begin
  if i = 0 & ingress_count = 2 then
    ingress[0] := ingress[1];
  end;
  undefine ingress[ingress_count - 1];
  ingress_count := ingress_count - 1;
end;

-- Renumber the younger records of a pair after its oldest leaves
procedure retire(s : source_t; d : slice_t; var batch : batch_t);
begin
  for i : position_t do
    if i < ingress_count then
      if ingress[i].kind = PUT_ITEM & ingress[i].source = s & ingress[i].slice = d then
        ingress[i].sequence := ingress[i].sequence - 1;
      end;
    end;
  end;
  if bypass_valid then
    if bypass_slice = d & bypass.source = s then
      bypass.sequence := bypass.sequence - 1;
    end;
  end;
  for k : slot_t do
    if k < buffer[d].fill then
      if buffer[d].slot[k].source = s then
        buffer[d].slot[k].sequence := buffer[d].slot[k].sequence - 1;
      end;
    end;
    if sealed_valid[d] then
      if k < sealed[d].fill then
        if sealed[d].slot[k].source = s then
          sealed[d].slot[k].sequence := sealed[d].slot[k].sequence - 1;
        end;
      end;
    end;
    if landing_state = COMPLETE then
      if landing_slice = d & k < landing.fill then
        if landing.slot[k].source = s then
          landing.slot[k].sequence := landing.slot[k].sequence - 1;
        end;
      end;
    end;
    if k < batch.fill then
      if batch.slot[k].source = s & batch.slot[k].sequence > 0 then
        batch.slot[k].sequence := batch.slot[k].sequence - 1;
      end;
    end;
  end;
  in_flight[s][d] := in_flight[s][d] - 1;
end;

-- Fence and quiet progress
procedure advance(s : source_t);
begin
  if fence_state[s] = WAIT_COUNT & count[s] = 0 then
    if fence_quiet[s] then
      fence_state[s] := WAIT_ACK;
    else
      fence_state[s] := FENCE_DONE;
    end;
  end;
  if fence_state[s] = WAIT_ACK & !last_tag_valid[s] then
    fence_state[s] := FENCE_DONE;
  end;
  if fence_state[s] = FENCE_DONE & isundefined(fence_error[s]) then
    fence_empty[s] := false;
    fence_error[s] := false;
  end;
end;

procedure advance_all();
begin
  for s : source_t do
    advance(s);
  end;
end;

-- Batch enters the egress FIFO at its last beat
procedure commit(batch : batch_t; d : slice_t);
var
  tag    : tag_t;
  s      : source_t;
  work   : batch_t;
begin
  tag := outstanding;
  work := batch;
  for k : slot_t do
    if k < work.fill then
      s := work.slot[k].source;
      assert "records of a pair commit in acceptance order" work.slot[k].sequence = 0;
      assert "a count never wraps below zero" count[s] > 0;
      count[s] := count[s] - 1;
      if older[s][d] > 0 then
        older[s][d] := older[s][d] - 1;
      end;
      batch_holds[tag][s] := true;
      last_tag[s] := tag;
      last_tag_valid[s] := true;
      retire(s, d, work);
    end;
  end;
  outstanding := outstanding + 1;
  advance_all();
end;

-- Checker marks the records that precede a command
procedure mark_older(s : source_t);
begin
  for d : slice_t do
    older[s][d] := in_flight[s][d];
  end;
end;

-- Fence unit takes a command
procedure start_command(s : source_t; k : stream_t; quiet : boolean);
begin
  if fence_state[s] != FENCE_IDLE then
    error "command for a source whose command is still pending";
  end;
  fence_quiet[s] := quiet;
  fence_stream[s] := k;
  if count[s] = 0 then
    if quiet then
      fence_state[s] := WAIT_ACK;
    else
      fence_state[s] := FENCE_DONE;
      fence_empty[s] := true;
      fence_error[s] := false;
    end;
  else
    fence_state[s] := WAIT_COUNT;
  end;
  advance(s);
end;

-- Failure marking after a drop
procedure mark_failed();
begin
  for s : source_t do
    if count[s] > 0 then
      failed[s] := true;
      count[s] := 0;
      if fence_state[s] != FENCE_IDLE then
        fence_state[s] := FENCE_DONE;
        fence_empty[s] := false;
        fence_error[s] := true;
      end;
    end;
  end;
end;

-- Clamp and reset the slices after a regulator drop
procedure drop_slices();
var
  survivors : array [source_t] of array [slice_t] of pair_count_t;
  i         : ingress_t;
begin
  -- discard ingress records and tokens bound for slices
  i := 0;
  while i < ingress_count do
    if ingress[i].kind = PUT_ITEM then
      lost[ingress[i].source] := true;
      remove_ingress(i);
    elsif ingress[i].kind = SEAL_TOKEN then
      remove_ingress(i);
    else
      i := i + 1;
    end;
  end;

  -- slice contents are lost
  for d : slice_t do
    for k : slot_t do
      if k < buffer[d].fill then
        lost[buffer[d].slot[k].source] := true;
      end;
      if sealed_valid[d] then
        if k < sealed[d].fill then
          lost[sealed[d].slot[k].source] := true;
        end;
      end;
    end;
    buffer[d].fill := 0;
    buffer[d].sealing := false;
    undefine buffer[d].slot;
    undefine sealed[d];
    sealed_valid[d] := false;
    for s : source_t do
      sweep_set[d][s] := false;
    end;
  end;

  -- partial batch is discarded, a complete one stays
  if landing_state = PARTIAL then
    landing_state := LANDING_IDLE;
    undefine landing_slice;
  end;

  -- checker keeps only the records held in the top
  for s : source_t do
    for d : slice_t do
      survivors[s][d] := 0;
    end;
  end;
  if bypass_valid then
    survivors[bypass.source][bypass_slice] := survivors[bypass.source][bypass_slice] + 1;
  end;
  if landing_state = COMPLETE then
    for k : slot_t do
      if k < landing.fill then
        survivors[landing.slot[k].source][landing_slice]
          := survivors[landing.slot[k].source][landing_slice] + 1;
      end;
    end;
  end;
  for s : source_t do
    for d : slice_t do
      in_flight[s][d] := survivors[s][d];
      if older[s][d] > survivors[s][d] then
        older[s][d] := survivors[s][d];
      end;
    end;
  end;

  request := false;
  fresh_good := false;
  power := DROP;
  if !COMMIT_BEFORE_CLEAR then
    mark_failed();
  end;
end;

-- Every record in flight is held in exactly one place
function owned_once() : boolean;
var
  held : array [source_t] of array [slice_t] of array [sequence_t] of 0 .. 8;
begin
  for s : source_t do
    for d : slice_t do
      for q : sequence_t do
        held[s][d][q] := 0;
      end;
    end;
  end;
  for i : position_t do
    if i < ingress_count then
      if ingress[i].kind = PUT_ITEM then
        held[ingress[i].source][ingress[i].slice][ingress[i].sequence]
          := held[ingress[i].source][ingress[i].slice][ingress[i].sequence] + 1;
      end;
    end;
  end;
  for d : slice_t do
    for k : slot_t do
      if k < buffer[d].fill then
        held[buffer[d].slot[k].source][d][buffer[d].slot[k].sequence]
          := held[buffer[d].slot[k].source][d][buffer[d].slot[k].sequence] + 1;
      end;
      if sealed_valid[d] then
        if k < sealed[d].fill then
          held[sealed[d].slot[k].source][d][sealed[d].slot[k].sequence]
            := held[sealed[d].slot[k].source][d][sealed[d].slot[k].sequence] + 1;
        end;
      end;
    end;
  end;
  if bypass_valid then
    held[bypass.source][bypass_slice][bypass.sequence]
      := held[bypass.source][bypass_slice][bypass.sequence] + 1;
  end;
  if landing_state = COMPLETE then
    for k : slot_t do
      if k < landing.fill then
        held[landing.slot[k].source][landing_slice][landing.slot[k].sequence]
          := held[landing.slot[k].source][landing_slice][landing.slot[k].sequence] + 1;
      end;
    end;
  end;
  for s : source_t do
    for d : slice_t do
      for q : sequence_t do
        if held[s][d][q] != (q < in_flight[s][d] ? 1 : 0) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function counted(s : source_t) : count_t;
var
  n : 0 .. 8;
begin
  n := 0;
  for d : slice_t do
    n := n + in_flight[s][d];
  end;
  if !COUNT_AT_PORT then
    for i : position_t do
      if i < ingress_count then
        if ingress[i].kind = PUT_ITEM & ingress[i].source = s then
          n := n - 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- ============================================================================
-- Start
-- ============================================================================

-- The regulator may still show an old power good after reset
ruleset age : boolean; good : boolean do
  startstate "reset"
  begin
    undefine ingress;
    ingress_count := 0;
    for d : slice_t do
      buffer[d].fill := 0;
      buffer[d].sealing := false;
      undefine buffer[d].slot;
      undefine sealed[d];
      sealed_valid[d] := false;
      for s : source_t do
        sweep_set[d][s] := false;
      end;
    end;
    bypass_valid := false;
    undefine bypass_slice;
    undefine bypass;
    landing_state := LANDING_IDLE;
    undefine landing_slice;
    undefine landing;
    outstanding := 0;
    for s : source_t do
      count[s] := 0;
      fence_state[s] := FENCE_IDLE;
      undefine fence_quiet[s];
      undefine fence_stream[s];
      undefine fence_empty[s];
      undefine fence_error[s];
      undefine last_tag[s];
      last_tag_valid[s] := false;
      failed[s] := false;
      lost[s] := false;
      for d : slice_t do
        in_flight[s][d] := 0;
        older[s][d] := 0;
      end;
      for t : tag_t do
        batch_holds[t][s] := false;
      end;
    end;
    power := POWER_OFF;
    request := false;
    power_good := good;
    fresh_good := false;
    age_enabled := age;
    closed := false;
  end;
end;

-- ============================================================================
-- Command processors
-- ============================================================================

ruleset k : stream_t; s : source_t do

  ruleset d : slice_t do
    rule "accept record"
      !closed & (power = POWER_ON | power = POWER_OFF) & !stream_busy(k)
      & !stalled(k, s) & in_flight[s][d] < PAIR_MAX & total_in_flight() < TOTAL_MAX
    ==>
    var
      item : item_t;
    begin
      item.kind := PUT_ITEM;
      item.source := s;
      item.slice := d;
      item.sequence := in_flight[s][d];
      item.stream := k;
      in_flight[s][d] := in_flight[s][d] + 1;
      if COUNT_AT_PORT then
        count[s] := count[s] + 1;
      end;
      ingress[ingress_count] := item;
      ingress_count := ingress_count + 1;
    end;
  end;

  ruleset quiet : boolean do
    rule "accept command"
      !closed & (power = POWER_ON | power = POWER_OFF) & !stream_busy(k)
      & !stalled(k, s) & s < COMMANDERS
    ==>
    var
      item : item_t;
    begin
      mark_older(s);
      item.source := s;
      item.stream := k;
      undefine item.slice;
      undefine item.sequence;
      if COUNT_AT_PORT then
        start_command(s, k, quiet);
        if fence_state[s] = WAIT_COUNT & power = POWER_ON then
          item.kind := SEAL_TOKEN;
          ingress[ingress_count] := item;
          ingress_count := ingress_count + 1;
        end;
      else
        if quiet then
          item.kind := QUIET_COMMAND;
        else
          item.kind := FENCE_COMMAND;
        end;
        ingress[ingress_count] := item;
        ingress_count := ingress_count + 1;
      end;
    end;
  end;

end;

rule "close the environment"
  !closed
==>
begin
  closed := true;
end;

-- ============================================================================
-- Ingress dispatch
-- ============================================================================

ruleset i : position_t do

  rule "append"
    i < ingress_count & slices_on() & may_leave(i) & ingress[i].kind = PUT_ITEM
    & !buffer[ingress[i].slice].sealing & buffer[ingress[i].slice].fill < SLOTS
  ==>
  var
    d : slice_t;
  begin
    d := ingress[i].slice;
    if !COUNT_AT_PORT then
      count[ingress[i].source] := count[ingress[i].source] + 1;
    end;
    buffer[d].slot[buffer[d].fill].source := ingress[i].source;
    buffer[d].slot[buffer[d].fill].sequence := ingress[i].sequence;
    buffer[d].fill := buffer[d].fill + 1;
    if buffer[d].fill = SLOTS then
      buffer[d].sealing := true;
    end;
    remove_ingress(i);
  end;

  rule "record to bypass"
    i < ingress_count & bypassing() & may_leave(i) & !bypass_valid
    & ingress[i].kind = PUT_ITEM
  ==>
  begin
    if !COUNT_AT_PORT then
      count[ingress[i].source] := count[ingress[i].source] + 1;
    end;
    bypass.source := ingress[i].source;
    bypass.sequence := ingress[i].sequence;
    bypass_slice := ingress[i].slice;
    bypass_valid := true;
    remove_ingress(i);
  end;

  -- Each slice adds the source to its sweep set
  rule "seal token"
    i < ingress_count & may_leave(i) & ingress[i].kind = SEAL_TOKEN
  ==>
  begin
    if slices_on() then
      for d : slice_t do
        sweep_set[d][ingress[i].source] := true;
      end;
    end;
    remove_ingress(i);
  end;

  rule "command to fence unit"
    i < ingress_count & may_leave(i)
    & (ingress[i].kind = FENCE_COMMAND | ingress[i].kind = QUIET_COMMAND)
  ==>
  var
    item : item_t;
  begin
    item := ingress[i];
    start_command(item.source, item.stream, item.kind = QUIET_COMMAND);
    if fence_state[item.source] = WAIT_COUNT & slices_on() then
      for d : slice_t do
        sweep_set[d][item.source] := true;
      end;
    end;
    remove_ingress(i);
  end;

end;

-- ============================================================================
-- Slices
-- ============================================================================

ruleset d : slice_t do

  -- One buffer per slice, so one descriptor read is a full pass
  rule "sweep"
    slices_on()
    & (exists s : source_t do sweep_set[d][s] end
       | (power = FLUSH & buffer[d].fill > 0 & !buffer[d].sealing))
  ==>
  var
    hit : boolean;
  begin
    hit := power = FLUSH;
    for k : slot_t do
      if k < buffer[d].fill then
        if sweep_set[d][buffer[d].slot[k].source] then
          hit := true;
        end;
      end;
    end;
    if hit & buffer[d].fill > 0 then
      buffer[d].sealing := true;
    end;
    for s : source_t do
      sweep_set[d][s] := false;
    end;
  end;

  rule "age seal"
    slices_on() & age_enabled & buffer[d].fill > 0 & !buffer[d].sealing
  ==>
  begin
    buffer[d].sealing := true;
  end;

  rule "gather"
    slices_on() & buffer[d].sealing & !sealed_valid[d]
  ==>
  begin
    sealed[d].fill := buffer[d].fill;
    sealed[d].slot := buffer[d].slot;
    sealed_valid[d] := true;
    buffer[d].fill := 0;
    buffer[d].sealing := false;
    undefine buffer[d].slot;
  end;

  -- Grant and first beat
  rule "grant"
    slices_on() & landing_state = LANDING_IDLE & sealed_valid[d]
  ==>
  begin
    landing_slice := d;
    if sealed[d].fill = SLOTS then
      landing_state := PARTIAL;
    else
      landing := sealed[d];
      undefine sealed[d];
      sealed_valid[d] := false;
      landing_state := COMPLETE;
    end;
  end;

end;

-- ============================================================================
-- Top bypass and landing registers, egress and acks
-- ============================================================================

rule "last beat"
  slices_on() & landing_state = PARTIAL
==>
begin
  landing := sealed[landing_slice];
  undefine sealed[landing_slice];
  sealed_valid[landing_slice] := false;
  landing_state := COMPLETE;
end;

rule "bypass commit"
  bypass_valid & may_commit()
==>
var
  batch : batch_t;
  d     : slice_t;
begin
  batch.fill := 1;
  batch.slot[0] := bypass;
  undefine batch.slot[1];
  d := bypass_slice;
  bypass_valid := false;
  undefine bypass;
  undefine bypass_slice;
  commit(batch, d);
end;

rule "commit"
  landing_state = COMPLETE & may_commit()
==>
var
  batch : batch_t;
  d     : slice_t;
begin
  batch := landing;
  d := landing_slice;
  undefine landing;
  undefine landing_slice;
  landing_state := LANDING_IDLE;
  commit(batch, d);
end;

-- Acks carry any tag, so corrupted ones are included
ruleset t : tag_t do
  rule "ack"
    outstanding > 0
  ==>
  var
    shift : 1 .. TAGS;
  begin
    if in_window(t) then
      shift := t + 1;
      for tag : tag_t do
        for s : source_t do
          if tag + shift < TAGS then
            batch_holds[tag][s] := batch_holds[tag + shift][s];
          else
            batch_holds[tag][s] := false;
          end;
        end;
      end;
      for s : source_t do
        if last_tag_valid[s] then
          if last_tag[s] < shift then
            last_tag_valid[s] := false;
            undefine last_tag[s];
          else
            last_tag[s] := last_tag[s] - shift;
          end;
        end;
      end;
      outstanding := outstanding - shift;
      advance_all();
    end;
  end;
end;

-- ============================================================================
-- Completion ports
-- ============================================================================

ruleset k : stream_t; s : source_t do
  rule "completion"
    fence_state[s] = FENCE_DONE & fence_stream[s] = k
    & (fence_empty[s]
       | !exists o : source_t do
            fence_state[o] = FENCE_DONE & fence_stream[o] = k & fence_empty[o]
          end)
  ==>
  var
    reported : boolean;
  begin
    reported := fence_error[s] | failed[s];
    if !reported then
      assert "a lost record is reported on its source's next completion" !lost[s];
      for d : slice_t do
        assert "a fence completes after every earlier record has committed"
          older[s][d] = 0;
      end;
      -- the stall keeps later records of the source out of every batch
      if fence_quiet[s] then
        for t : tag_t do
          assert "a quiet completes after every earlier batch is acknowledged"
            t >= outstanding | !batch_holds[t][s];
        end;
      end;
    end;
    fence_state[s] := FENCE_IDLE;
    undefine fence_quiet[s];
    undefine fence_stream[s];
    undefine fence_empty[s];
    undefine fence_error[s];
  end;
end;

-- ============================================================================
-- Power sequencer, regulator and software
-- ============================================================================

rule "software enables aggregation"
  !closed & power = POWER_OFF
==>
begin
  power := DRAIN;
end;

rule "counts drained for enable"
  power = DRAIN & forall s : source_t do count[s] = 0 end
==>
begin
  power := WAIT_LOW;
end;

rule "old power good gone"
  power = WAIT_LOW & !power_good
==>
begin
  request := true;
  power := WAIT_HIGH;
end;

-- Slices are empty here, so the reset of sixteen cycles is one step
rule "power good seen"
  power = WAIT_HIGH & power_good
==>
begin
  assert "slices are released only on a power good raised for this request" fresh_good;
  power := POWER_ON;
end;

rule "software disables aggregation"
  !closed & power = POWER_ON
==>
begin
  power := FLUSH;
end;

rule "flush finished"
  power = FLUSH & landing_state = LANDING_IDLE
  & forall s : source_t do count[s] = 0 end
==>
begin
  for d : slice_t do
    assert "no record is left in a slice at power-down"
      buffer[d].fill = 0 & !sealed_valid[d];
    for s : source_t do
      sweep_set[d][s] := false;
    end;
  end;
  request := false;
  fresh_good := false;
  power := POWER_OFF;
end;

rule "regulator raises power good"
  request & !power_good
==>
begin
  power_good := true;
  fresh_good := true;
end;

-- A drop while the slices are on is a failure, so it stops with the sources
rule "regulator drops power good"
  power_good & (!closed | !slices_on())
==>
begin
  power_good := false;
  fresh_good := false;
  if slices_on() then
    drop_slices();
  end;
end;

rule "drop settled"
  power = DROP & landing_state != COMPLETE & !bypass_valid
==>
begin
  if COMMIT_BEFORE_CLEAR then
    mark_failed();
  end;
  power := POWER_OFF;
end;

ruleset s : source_t do
  rule "software clears failed flag"
    failed[s]
  ==>
  begin
    failed[s] := false;
    lost[s] := false;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every record in flight is held in exactly one place"
  owned_once();

ruleset s : source_t do
  invariant "count equals the records of the source in flight"
    power = DROP | count[s] = counted(s);

  invariant "a lost record marks its source failed"
    power = DROP | !lost[s] | failed[s];

  liveness "a pending fence or quiet can complete once sources stop"
    !closed | fence_state[s] = FENCE_IDLE;
end;

liveness "a power transition can finish once software stops"
  !closed | power = POWER_ON | power = POWER_OFF;
