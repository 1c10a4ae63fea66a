-- Table switch pipeline of one partition

const
  SLOTS: 4;
  STREAMS: 2;
  TAGS: 2;
  DEPTH: 8;
  SEQUENCE: 4;
  CONFIGS: 9;

  -- The downstream lane runs at the upstream rate, and either side may run
  -- ahead of the other by at most LAG beats
  LAG: 1;

  -- A changed stream with old slots is read to its boundary whether or not
  -- it is started. Set false for the rule as first written, in which a
  -- changed stream is read only while started.
  DRAIN_UNSTARTED: true;

type
  slot_t: 0..SLOTS - 1;
  stream_t: 0..STREAMS - 1;
  tag_t: 0..TAGS;
  source_t: 1..TAGS;
  entry_t: 0..DEPTH - 1;
  fill_t: 0..DEPTH;
  sequence_t: 0..SEQUENCE - 1;
  config_t: 0..CONFIGS - 1;

  beat_t: record
    tag: source_t;
    sequence: sequence_t;
  end;

  capture_t: record
    valid: boolean;
    data: boolean;
    epoch: boolean;
    tag: tag_t;
    sequence: sequence_t;
  end;

  -- Keep the buffer as a queue from the read count on, and the fill and the
  -- boundary relative to the read count, so that states do not differ by
  -- the absolute counts
  stream_state_t: record
    buffer: array [entry_t] of beat_t;
    fill: fill_t;
    boundary: fill_t;
    changed: boolean;
    started: boolean;
  end;

var
  -- Spine
  slot: slot_t;
  epoch: boolean;
  alloc_active: config_t;
  alloc_shadow: config_t;
  spine_pending: boolean;
  source_sequence: array [source_t] of sequence_t;
  stopped: array [source_t] of boolean;

  -- Partition input
  capture: capture_t;
  last_epoch: boolean;
  select_active: config_t;
  select_shadow: config_t;
  stream: array [stream_t] of stream_state_t;

  -- Partition output
  output_slot: slot_t;
  lag: -LAG..LAG;
  output_active: config_t;
  output_shadow: config_t;
  pending: boolean;
  switched: boolean;
  transition: boolean;

  -- Sink check
  expected: array [source_t] of sequence_t;

-- Configurations
--   0  nothing allocated
--   1  A in slot 0 on stream 0
--   2  A in every slot on stream 0
--   3  A in slots 0 and 1 on stream 0, B in slots 2 and 3 on stream 1
--   4  B in slots 0 and 1 on stream 0
--   5  A in slots 0 and 1 on stream 0
--   6  A in slots 0 and 1 on stream 1
--   7  A in slot 0 on stream 0, B in slots 1 to 3 on stream 1
--   8  A in slot 0 on stream 0, B in slots 1 and 2 on stream 1

function alloc(c: config_t; s: slot_t): tag_t;
begin
  switch c
  case 1: return s = 0 ? 1 : 0;
  case 2: return 1;
  case 3: return s < 2 ? 1 : 2;
  case 4: return s < 2 ? 2 : 0;
  case 5, 6: return s < 2 ? 1 : 0;
  case 7: return s = 0 ? 1 : 2;
  case 8: return s = 0 ? 1 : (s < 3 ? 2 : 0);
  else return 0;
  end;
end;

-- Return the local stream of a tag, or STREAMS when it is not selected
function selected(c: config_t; t: tag_t): 0..STREAMS;
begin
  if t = 0 then
    return STREAMS;
  end;
  switch c
  case 1, 2, 5: return t = 1 ? 0 : STREAMS;
  case 3, 7, 8: return t - 1;
  case 4: return t = 2 ? 0 : STREAMS;
  case 6: return t = 1 ? 1 : STREAMS;
  else return STREAMS;
  end;
end;

-- Return the local stream of an output slot, or STREAMS for fill
function output(c: config_t; s: slot_t): 0..STREAMS;
var
  t: tag_t;
begin
  t := alloc(c, s);
  return selected(c, t);
end;

function slots_of(c: config_t; x: stream_t): 0..SLOTS;
var
  n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if output(c, s) = x then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Return the tag whose beats the sink of a local stream takes
function sink_tag(c: config_t; x: stream_t): tag_t;
begin
  for t: source_t do
    if selected(c, t) = x then
      return t;
    end;
  end;
  return 0;
end;

function allocated(c: config_t; t: source_t): boolean;
begin
  return exists s: slot_t do alloc(c, s) = t end;
end;

-- Switches
--   0 to 1 add, 1 to 2 grow to every slot, 2 to 5 shrink, 5 to 3 add B,
--   3 to 5 remove B, 5 to 4 remap A to B, 5 to 6 move A to stream 1,
--   4, 6 and 1 to 0 remove, 1 to 7 and 1 to 8 add B,
--   7 and 8 to 2 remove B and grow A into its slots
function allowed(old: config_t; new: config_t): boolean;
begin
  switch old
  case 0: return new = 1;
  case 1: return new = 2 | new = 0 | new = 7 | new = 8;
  case 2: return new = 5;
  case 3: return new = 5;
  case 5: return new = 3 | new = 4 | new = 6;
  case 4, 6: return new = 0;
  case 7, 8: return new = 2;
  else return false;
  end;
end;

function fill(x: stream_t): fill_t;
begin
  return stream[x].fill;
end;

function draining(x: stream_t): boolean;
begin
  return stream[x].changed & stream[x].boundary != 0;
end;

function drained(x: stream_t): boolean;
begin
  return !draining(x) | slots_of(output_active, x) = 0;
end;

-- Remove the first n beats of a stream
procedure drop(x: stream_t; n: fill_t);
begin
  for i: entry_t do
    if i + n < stream[x].fill then
      stream[x].buffer[i] := stream[x].buffer[i + n];
    end;
  end;
  stream[x].fill := stream[x].fill - n;
  for i: entry_t do
    if i >= stream[x].fill then
      undefine stream[x].buffer[i];
    end;
  end;
  if draining(x) then
    stream[x].boundary := stream[x].boundary - n;
  end;
end;

-- Send the next beat of a stream to its sink
procedure take(x: stream_t; c: config_t);
var
  beat: beat_t;
begin
  beat := stream[x].buffer[0];
  assert beat.tag = sink_tag(c, x) "sink takes another stream's beat";
  assert !isundefined(expected[beat.tag]) "beat of a stream with no sink";
  assert beat.sequence = expected[beat.tag] "beat lost or repeated";
  expected[beat.tag] := (beat.sequence + 1) % SEQUENCE;
  drop(x, 1);
end;

-- Start the output MTP at any phase of the input MTP
ruleset phase: slot_t do
startstate "reset"
begin
  slot := 0;
  epoch := false;
  alloc_active := 0;
  undefine alloc_shadow;
  spine_pending := false;
  for t: source_t do
    source_sequence[t] := 0;
    stopped[t] := false;
    undefine expected[t];
  end;
  capture.valid := false;
  undefine capture.data;
  undefine capture.epoch;
  undefine capture.tag;
  undefine capture.sequence;
  last_epoch := false;
  select_active := 0;
  undefine select_shadow;
  for x: stream_t do
    undefine stream[x].buffer;
    stream[x].fill := 0;
    undefine stream[x].boundary;
    stream[x].changed := false;
    stream[x].started := false;
  end;
  output_slot := phase;
  lag := 0;
  output_active := 0;
  undefine output_shadow;
  pending := false;
  switched := false;
  transition := false;
end;
end;

-- Firmware requests a switch, and the command reaches the spine and the
-- partition before the next MTP start. Firmware removes, remaps or moves a
-- stream only while its fill level is at most its slot count, because the
-- new beats pile up while the old ones are read out.
ruleset next: config_t do
  rule "switch request"
    !spine_pending & !pending & allowed(alloc_active, next)
    & forall i: stream_t do
        sink_tag(select_active, i) != 0
        & sink_tag(select_active, i) != sink_tag(next, i)
        -> fill(i) <= slots_of(output_active, i)
      end
  ==>
  begin
    alloc_shadow := next;
    select_shadow := next;
    output_shadow := next;
    spine_pending := true;
    pending := true;
  end;
end;

-- A source stops sending and leaves fill in its slots
ruleset t: source_t do
  rule "source stops"
    !stopped[t] & allocated(alloc_active, t)
  ==>
  begin
    stopped[t] := true;
  end;
end;

ruleset send: boolean; ready: boolean do
  rule "cycle"
    lag + (send ? 1 : 0) - (ready ? 1 : 0) >= -LAG
    & lag + (send ? 1 : 0) - (ready ? 1 : 0) <= LAG
  ==>
  var
    x: 0..STREAMS;
    owner: 0..STREAMS;
    table: config_t;
    write_stream: 0..STREAMS;
    old_fill: array [stream_t] of fill_t;
    t: tag_t;
  begin
    lag := lag + (send ? 1 : 0) - (ready ? 1 : 0);
    for i: stream_t do
      old_fill[i] := stream[i].fill;
    end;

    -- Write the captured beat to its stream
    write_stream := STREAMS;
    if capture.valid then
      if capture.epoch != last_epoch then
        assert pending "epoch change with no switch pending";
        for i: stream_t do
          stream[i].boundary := stream[i].fill;
          stream[i].changed := sink_tag(select_active, i) != sink_tag(select_shadow, i);
        end;
        for u: source_t do
          if selected(select_active, u) = STREAMS & selected(select_shadow, u) != STREAMS then
            expected[u] := 0;
          end;
        end;
        select_active := select_shadow;
        switched := true;
      end;
      last_epoch := capture.epoch;
      if capture.data then
        write_stream := selected(select_active, capture.tag);
      end;
      if write_stream != STREAMS then
        assert fill(write_stream) < DEPTH "stream buffer overflows";
        stream[write_stream].buffer[stream[write_stream].fill].tag := capture.tag;
        stream[write_stream].buffer[stream[write_stream].fill].sequence := capture.sequence;
        stream[write_stream].fill := stream[write_stream].fill + 1;
      end;
    end;

    -- Decide the table at the output MTP start
    if ready & output_slot = 0 & switched then
      if forall i: stream_t do drained(i) end then
        -- Check that every removed tag has left whole
        for u: source_t do
          if selected(output_active, u) != STREAMS & selected(output_shadow, u) = STREAMS then
            assert expected[u] = source_sequence[u] "beat of a removed tag lost";
          end;
        end;

        -- Swap the whole table
        for i: stream_t do
          if stream[i].changed then
            drop(i, stream[i].boundary);
            if !transition then
              stream[i].started := false;
            end;
            stream[i].changed := false;
          end;
          undefine stream[i].boundary;
        end;
        for u: source_t do
          if selected(output_shadow, u) = STREAMS then
            undefine expected[u];
          end;
        end;
        output_active := output_shadow;
        undefine output_shadow;
        undefine select_shadow;
        pending := false;
        switched := false;
        transition := false;
      elsif !transition then
        -- Start the transition
        for i: stream_t do
          if stream[i].changed then
            stream[i].started := false;
            if slots_of(output_active, i) = 0 then
              drop(i, stream[i].boundary);
            end;
          end;
        end;
        transition := true;
      end;
    end;

    -- Build the output beat when the lane takes one
    -- A changed stream holds its old slot while it has beats before its
    -- boundary. Every other slot follows the old table until the transition
    -- and the new one from then on.
    if ready then
      owner := output(output_active, output_slot);
      table := output_active;
      x := owner;
      if owner != STREAMS & draining(owner) then
        assert old_fill[owner] != 0 "drain read finds the stream empty";
        if DRAIN_UNSTARTED | stream[owner].started then
          take(owner, output_active);
        end;
        x := STREAMS;
      elsif transition then
        table := output_shadow;
        x := output(output_shadow, output_slot);
        if x != STREAMS & draining(x) then
          x := STREAMS;
        end;
      elsif owner != STREAMS & stream[owner].changed then
        x := STREAMS;
      end;

      -- Fill counts the write of this cycle only from the next cycle on
      if x != STREAMS then
        if stream[x].started & old_fill[x] != 0 then
          take(x, table);
        elsif stream[x].started then
          stream[x].started := false;
        end;
      end;
      output_slot := (output_slot + 1) % SLOTS;
    end;

    -- Start a stream once its fill reaches its slot count
    -- The transition counts the slots of the new table, and a changed stream
    -- starts again only there, once drained.
    table := transition ? output_shadow : output_active;
    for i: stream_t do
      if !stream[i].started
        & (!stream[i].changed | transition & !draining(i))
        & slots_of(table, i) > 0
        & fill(i) >= slots_of(table, i)
      then
        stream[i].started := true;
      end;
    end;

    -- Send the next beat of the MTP
    capture.valid := send;
    if send then
      if slot = 0 & spine_pending then
        for u: source_t do
          if !allocated(alloc_active, u) & allocated(alloc_shadow, u) then
            source_sequence[u] := 0;
          end;
          if !allocated(alloc_shadow, u) then
            stopped[u] := false;
          end;
        end;
        alloc_active := alloc_shadow;
        undefine alloc_shadow;
        epoch := !epoch;
        spine_pending := false;
      end;
      t := alloc(alloc_active, slot);
      capture.epoch := epoch;
      capture.tag := t;
      capture.data := t != 0 & !stopped[t];
      if capture.data then
        capture.sequence := source_sequence[t];
        source_sequence[t] := (source_sequence[t] + 1) % SEQUENCE;
      else
        undefine capture.sequence;
      end;
      slot := (slot + 1) % SLOTS;
    else
      undefine capture.data;
      undefine capture.epoch;
      undefine capture.tag;
      undefine capture.sequence;
    end;
  end;
end;

liveness "switch completes"
  !spine_pending & !pending;
