-- Table switch messages

const
  PARTITIONS: 2;
  VALUES: 2;
  FIFO_DEPTH: 2;
  CONFIG_DEPTH: 2;
  WRITES: 2;
  RESETS: 1;
  FABRIC_RESETS: 1;

  -- The fabric side takes link_rst_n through its own two-flop synchronizer.
  -- A link flop that the reset changes first changes two or three link
  -- cycles after the pin and reaches the fabric side through a synchronizer
  -- of the same length, so never at an earlier fabric edge than the reset
  -- itself. Set false to let the done toggle race the reset.
  RESET_SEEN_FIRST: true;

  -- Every partition sets its pending bit before the spine sets its own.
  -- Set false to let the epoch change overtake the SWITCH command.
  COMMAND_BEFORE_SPINE: true;

  -- While a fabric reset lasts, the fabric side takes switch busy from its
  -- copy of the link side's switch in progress. Set false to clear busy
  -- instead and let a switch outlive the reset unseen.
  BUSY_FROM_LINK: true;

  -- The link side takes the fabric reset on a link clock edge and takes no
  -- command at that edge. Set false to let the reset meet the SWITCH
  -- command's edge, so that the spine arms and no partition gets it.
  WHOLE_COMMANDS: true;

type
  partition_t: 0..PARTITIONS-1;
  value_t: 0..VALUES;

  -- Table 0 is ALLOC, 1 + 2p is SELECT of partition p, 2 + 2p its OUT_TABLE
  table_t: 0..2 * PARTITIONS;

  kind_t: enum { WRITE_COMMAND, SWITCH_COMMAND };

  command_t: record
    kind: kind_t;
    table: table_t;
    value: value_t;
  end;

  fifo_index_t: 0..FIFO_DEPTH - 1;
  fifo_count_t: 0..FIFO_DEPTH;
  config_index_t: 0..CONFIG_DEPTH - 1;
  config_count_t: 0..CONFIG_DEPTH;

  firmware_t: enum { FW_START, FW_WRITE, FW_POLL };
  link_t: enum { LINK_IDLE, LINK_SENT, LINK_WAIT };
  port_t: enum { PORT_IDLE, PORT_DRAIN };
  run_t: enum { QUIET_RUN, LINK_RESET_RUN, FABRIC_RESET_RUN };

  port_state_t: record
    state: port_t;
    pending: boolean;
    last_epoch: boolean;
    epoch_in_flight: boolean;
    select_shadow: value_t;
    select_active: value_t;
    output_shadow: value_t;
    output_active: value_t;
    queue: array [config_index_t] of command_t;
    count: config_count_t;
  end;

var
  -- Firmware
  firmware: firmware_t;
  writes: 0..WRITES;
  generation: boolean;

  -- Fabric side
  busy: boolean;
  reset_seen: boolean;
  fabric_reset: boolean;
  running_sync: boolean;
  link_in_reset_seen: boolean;
  done_sync: boolean;
  done_taken: boolean;
  fifo: array [fifo_index_t] of command_t;
  fifo_count: fifo_count_t;

  -- Link side and spine
  link_reset: boolean;
  link: link_t;
  done_toggle: boolean;
  spine_pending: boolean;
  epoch: boolean;
  alloc_shadow: value_t;
  alloc_active: value_t;

  -- Partitions
  port: array [partition_t] of port_state_t;

  -- Reference
  intent: array [table_t] of value_t;
  expect: array [table_t] of value_t;
  swapped: array [table_t] of boolean;
  requested: boolean;
  switch_lost: boolean;
  resets_left: 0..RESETS;
  fabric_resets_left: 0..FABRIC_RESETS;
  after_fabric_reset: boolean;

function select_table(p: partition_t): table_t;
begin
  return 1 + 2 * p;
end;

function output_table(p: partition_t): table_t;
begin
  return 2 + 2 * p;
end;

function owner(t: table_t): partition_t;
begin
  return (t - 1) / 2;
end;

function all_swapped(): boolean;
begin
  return forall t: table_t do swapped[t] end;
end;

function link_running(): boolean;
begin
  return link != LINK_IDLE;
end;

-- The value that a table's shadow holds once the commands already sent to
-- its partition have landed
function landing(t: table_t): value_t;
var
  v: value_t;
begin
  if t = 0 then
    return alloc_shadow;
  end;
  if t = select_table(owner(t)) then
    v := port[owner(t)].select_shadow;
  else
    v := port[owner(t)].output_shadow;
  end;
  for i: config_index_t do
    if i < port[owner(t)].count then
      if port[owner(t)].queue[i].kind = WRITE_COMMAND
         & port[owner(t)].queue[i].table = t then
        v := port[owner(t)].queue[i].value;
      end;
    end;
  end;
  return v;
end;

procedure clear_port(p: partition_t);
begin
  port[p].state := PORT_IDLE;
  port[p].pending := false;
  port[p].last_epoch := false;
  port[p].epoch_in_flight := false;
  port[p].select_shadow := 0;
  port[p].select_active := 0;
  port[p].output_shadow := 0;
  port[p].output_active := 0;
  undefine port[p].queue;
  port[p].count := 0;
end;

procedure clear_fifo();
begin
  undefine fifo;
  fifo_count := 0;
end;

procedure push(kind: kind_t; t: table_t; v: value_t);
begin
  fifo[fifo_count].kind := kind;
  if kind = WRITE_COMMAND then
    fifo[fifo_count].table := t;
    fifo[fifo_count].value := v;
  end;
  fifo_count := fifo_count + 1;
end;

procedure pop();
begin
  for i: fifo_index_t do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure send_port(p: partition_t; c: command_t);
begin
  port[p].queue[port[p].count] := c;
  port[p].count := port[p].count + 1;
end;

procedure take_port(p: partition_t);
begin
  for i: config_index_t do
    if i + 1 < port[p].count then
      port[p].queue[i] := port[p].queue[i + 1];
    end;
  end;
  port[p].count := port[p].count - 1;
  undefine port[p].queue[port[p].count];
end;

procedure see_link_reset();
begin
  link_in_reset_seen := true;
  busy := false;
  reset_seen := true;
  done_taken := false;
  clear_fifo();
  for t: table_t do
    intent[t] := 0;
  end;
end;

-- Reset the fabric side: busy, link reset seen and the FIFO clear, and the
-- firmware starts again, knowing only what has landed
procedure assert_fabric_reset();
begin
  fabric_resets_left := fabric_resets_left - 1;
  after_fabric_reset := true;
  fabric_reset := true;
  busy := false;
  reset_seen := false;
  clear_fifo();
  firmware := FW_START;
  writes := 0;
  for t: table_t do
    intent[t] := landing(t);
  end;
end;

-- Accept a link-side write, or refuse it with ERROR
function shadow_write(t: table_t): boolean;
var
  v: value_t;
begin
  v := generation ? 2 : 1;
  if link_in_reset_seen | busy then
    return false;
  end;
  push(WRITE_COMMAND, t, v);
  intent[t] := v;
  return true;
end;

-- Give each run a budget of link resets or of fabric resets, so that a run
-- whose budget is used up must finish its switch without one
ruleset run: run_t do
startstate "reset"
begin
  resets_left := run = LINK_RESET_RUN ? RESETS : 0;
  fabric_resets_left := run = FABRIC_RESET_RUN ? FABRIC_RESETS : 0;
  after_fabric_reset := false;
  fabric_reset := false;
  running_sync := false;
  firmware := FW_START;
  writes := 0;
  generation := false;
  busy := false;
  reset_seen := false;
  link_in_reset_seen := false;
  done_sync := false;
  done_taken := false;
  clear_fifo();
  link_reset := false;
  link := LINK_IDLE;
  done_toggle := false;
  spine_pending := false;
  epoch := false;
  alloc_shadow := 0;
  alloc_active := 0;
  for p: partition_t do
    clear_port(p);
  end;
  for t: table_t do
    intent[t] := 0;
    swapped[t] := false;
  end;
  undefine expect;
  requested := false;
  switch_lost := false;
end;
end;

-- Firmware

rule "firmware clears link reset seen"
  !fabric_reset & firmware = FW_START
==>
begin
  reset_seen := false;
  requested := false;
  switch_lost := false;
  writes := 0;
  generation := !generation;
  firmware := FW_WRITE;
end;

-- After a fabric reset, tables are written only while busy, where every
-- write must be refused, so that the run stays small
ruleset t: table_t do
  rule "firmware writes a shadow table"
    !fabric_reset & firmware = FW_WRITE & writes < WRITES
    & (after_fabric_reset -> busy)
    & (fifo_count < FIFO_DEPTH | busy | link_in_reset_seen)
  ==>
  begin
    if shadow_write(t) then
      writes := writes + 1;
    else
      firmware := FW_START;
    end;
  end;

  -- Model a second master whose write meets the switch
  rule "second master writes a shadow table"
    !fabric_reset & firmware = FW_POLL & writes < WRITES
    & (after_fabric_reset -> busy)
    & (fifo_count < FIFO_DEPTH | busy | link_in_reset_seen)
  ==>
  begin
    if shadow_write(t) then
      writes := writes + 1;
    end;
  end;
end;

rule "firmware requests a switch"
  !fabric_reset & firmware = FW_WRITE
  & (fifo_count < FIFO_DEPTH | busy | link_in_reset_seen)
==>
begin
  if busy | link_in_reset_seen then
    firmware := FW_START;
  else
    push(SWITCH_COMMAND, 0, 0);
    busy := true;
    expect := intent;
    requested := true;
    for t: table_t do
      swapped[t] := false;
    end;
    firmware := FW_POLL;
  end;
end;

rule "firmware reads switch busy clear"
  !fabric_reset & firmware = FW_POLL & !busy
==>
begin
  assert reset_seen | !switch_lost "switch lost to a link reset and taken as done";
  undefine expect;
  firmware := FW_START;
end;

-- Fabric side

-- The done toggle and the switch in progress change at the same link edge
-- and cross through synchronizers of equal depth, so the fabric side sees
-- them at most one cycle apart. A SWITCH is refused or taken a cycle before
-- it sets busy, so none can be taken between the two, and they cross here
-- as one.
rule "link levels cross"
  done_sync != done_toggle | running_sync != link_running()
==>
begin
  done_sync := done_toggle;
  running_sync := link_running();
end;

rule "fabric takes switch done"
  !link_in_reset_seen & done_sync != done_taken
==>
begin
  done_taken := done_sync;
  if !fabric_reset then
    assert busy "switch done with no switch requested";
    assert all_swapped() "switch done before every level swapped";
    busy := false;
  end;

  -- Forget a switch that no firmware polls, as one that firmware has seen end
  if fabric_reset | firmware != FW_POLL then
    undefine expect;
  end;
end;

rule "fabric sees link reset"
  !RESET_SEEN_FIRST & link_reset & !link_in_reset_seen
==>
begin
  see_link_reset();
end;

rule "fabric sees link reset release"
  link_in_reset_seen & !link_reset & done_sync = done_toggle
  & running_sync = link_running()
==>
begin
  link_in_reset_seen := false;
end;

-- Fabric reset

rule "fabric reset asserted"
  !fabric_reset & fabric_resets_left > 0
==>
begin
  assert_fabric_reset();
end;

rule "fabric reset meets the SWITCH command's edge"
  !WHOLE_COMMANDS & !fabric_reset & fabric_resets_left > 0
  & !link_reset & !link_in_reset_seen & link = LINK_IDLE
  & fifo_count > 0 & fifo[0].kind = SWITCH_COMMAND
==>
begin
  assert_fabric_reset();
  link := LINK_SENT;
end;

-- The reset lasts at least four fabric edges, so a switch that the link side
-- started before it has crossed, and a done toggle that crossed is taken.
rule "fabric reset released"
  fabric_reset & (link_running() -> running_sync)
  & (done_sync = done_taken | link_in_reset_seen)
==>
begin
  fabric_reset := false;
  busy := BUSY_FROM_LINK & running_sync & !link_in_reset_seen;
  if !link_running() then
    undefine expect;
    requested := false;
    for t: table_t do
      swapped[t] := true;
    end;
  end;
end;

-- Link side

rule "link side takes a command"
  !link_reset & !link_in_reset_seen & fifo_count > 0
  & (fifo[0].kind = SWITCH_COMMAND
     -> forall p: partition_t do port[p].count < CONFIG_DEPTH end)
  & (fifo[0].kind = WRITE_COMMAND & fifo[0].table != 0
     -> port[owner(fifo[0].table)].count < CONFIG_DEPTH)
==>
var
  c: command_t;
begin
  c := fifo[0];
  pop();
  if c.kind = SWITCH_COMMAND then
    assert link = LINK_IDLE "SWITCH command during a switch";
    for p: partition_t do
      send_port(p, c);
    end;
    link := LINK_SENT;
  elsif c.table = 0 then
    assert link = LINK_IDLE "ALLOC write lands during a switch";
    alloc_shadow := c.value;
  else
    send_port(owner(c.table), c);
  end;
end;

rule "spine sets its pending bit"
  !link_reset & link = LINK_SENT
  & (COMMAND_BEFORE_SPINE -> forall p: partition_t do port[p].count = 0 end)
==>
begin
  spine_pending := true;
  link := LINK_WAIT;
end;

rule "spine swaps at an MTP start"
  !link_reset & spine_pending
==>
begin
  alloc_active := alloc_shadow;
  assert alloc_active = expect[0] "spine takes a table other than the shadow";
  swapped[0] := true;
  epoch := !epoch;
  spine_pending := false;
  for p: partition_t do
    assert !port[p].epoch_in_flight "two epoch changes in flight";
    port[p].epoch_in_flight := true;
  end;
end;

-- A switch runs for at least eight link cycles, two fabric cycles, so the
-- fabric side's copy of it rises before its end can cross.
rule "link side toggles switch done"
  !link_reset & link = LINK_WAIT & !spine_pending & running_sync
  & forall p: partition_t do port[p].count = 0 & !port[p].pending end
==>
begin
  assert all_swapped() "switch done before every level swapped";
  assert alloc_active = expect[0] "spine allocation differs from its shadow";
  for p: partition_t do
    assert port[p].select_active = expect[select_table(p)]
      "select differs from its shadow";
    assert port[p].output_active = expect[output_table(p)]
      "output table differs from its shadow";
  end;
  done_toggle := !done_toggle;
  link := LINK_IDLE;
end;

-- Partitions

ruleset p: partition_t do
  rule "partition takes a configuration command"
    !link_reset & port[p].count > 0
  ==>
  var
    c: command_t;
  begin
    c := port[p].queue[0];
    take_port(p);
    if c.kind = SWITCH_COMMAND then
      assert !port[p].pending "SWITCH command while pending";
      port[p].pending := true;
    else
      assert !port[p].pending "shadow write lands during a switch";
      if c.table = select_table(p) then
        port[p].select_shadow := c.value;
      else
        port[p].output_shadow := c.value;
      end;
    end;
  end;

  rule "partition sees the epoch change"
    !link_reset & port[p].epoch_in_flight
  ==>
  begin
    port[p].epoch_in_flight := false;
    assert port[p].pending "epoch change with no switch pending";
    assert port[p].state = PORT_IDLE "epoch change during a drain";
    port[p].last_epoch := !port[p].last_epoch;
    port[p].select_active := port[p].select_shadow;
    assert port[p].select_active = expect[select_table(p)]
      "partition takes a select other than the shadow";
    swapped[select_table(p)] := true;
    port[p].state := PORT_DRAIN;
  end;

  rule "partition swaps its output table"
    !link_reset & port[p].state = PORT_DRAIN
  ==>
  begin
    port[p].output_active := port[p].output_shadow;
    assert port[p].output_active = expect[output_table(p)]
      "partition takes an output table other than the shadow";
    swapped[output_table(p)] := true;
    port[p].pending := false;
    port[p].state := PORT_IDLE;
  end;
end;

-- Link reset

rule "link reset asserted"
  !link_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  link_reset := true;
  link := LINK_IDLE;
  done_toggle := false;
  spine_pending := false;
  epoch := false;
  alloc_shadow := 0;
  alloc_active := 0;
  for p: partition_t do
    clear_port(p);
  end;
  clear_fifo();
  for t: table_t do
    intent[t] := 0;
  end;
  if requested & !all_swapped() then
    switch_lost := true;
  end;
  if RESET_SEEN_FIRST then
    see_link_reset();
  end;
end;

rule "link reset released"
  link_reset & link_in_reset_seen
==>
begin
  link_reset := false;
end;

-- Properties

invariant "busy while a level is pending"
  (spine_pending | exists p: partition_t do port[p].pending end)
  -> (busy | link_in_reset_seen | link_reset | fabric_reset);

liveness "switch busy clears"
  !busy;
