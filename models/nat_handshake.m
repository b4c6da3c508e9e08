-- Autoharp-NAT control handshake and key moves

const
  TRANSFERS    : 2;   -- AHB transfers issued by the master
  CORE_RESETS  : 1;   -- core reset pulses allowed in one run
  FAB_RESETS   : 1;   -- fabric reset pulses allowed in one run
  SYNC_DEPTH   : 3;   -- value changes in flight in one synchronizer
  NUM_WAYS     : 2;
  SLOTS        : 2;
  CONNS        : 2;
  MAX_VICTIMS  : 8;

  -- Let an open four-phase cycle finish through rst_fabric_n. If the reset
  -- clears bus_req instead, a bus_ack still in the synchronizer answers the
  -- next transfer.
  FABRIC_DRAIN : true;

type
  transfer_id : 1..TRANSFERS;
  transfer_ref : 0..TRANSFERS;
  way_t  : 0..NUM_WAYS-1;
  slot_t : 0..SLOTS-1;
  conn_t : 0..CONNS-1;
  key_t  : 0..2*CONNS-1;
  entry_t : 0..2*CONNS;        -- 0 empty, else key + 1
  path_len_t : 0..MAX_VICTIMS+1;

  -- An in-order synchronizer. The changes in flight alternate, so the
  -- source level follows from the seen level and the count in flight.
  sync_t : record
    seen    : boolean;
    pending : 0..SYNC_DEPTH;
  end;

  transfer_state_t : enum { T_WAIT, T_OPEN, T_OKAY, T_ERROR, T_LOST };
  fabric_state_t   : enum { F_IDLE, F_REQ, F_ACK_LOW, F_RESET };
  core_state_t     : enum { C_RESET, C_WAIT_LOW, C_IDLE, C_ACK };

  command_t : enum { CMD_INSERT, CMD_DELETE };
  engine_phase_t : enum { E_IDLE, E_MOVE0, E_MOVE1, E_UNDO0, E_DELETE };

  write_t : record
    way   : way_t;
    slot  : slot_t;
    value : entry_t;
  end;

var
  -- handshake
  transfer_state : array [transfer_id] of transfer_state_t;
  performed      : array [transfer_id] of 0..2;
  reset_while_open : array [transfer_id] of boolean;
  transfer_cmd   : array [transfer_id] of command_t;
  transfer_conn  : array [transfer_id] of conn_t;

  fabric_state   : fabric_state_t;
  fabric_addr    : transfer_ref;   -- bus_addr/bus_wdata, a data register without reset
  current        : transfer_ref;   -- transfer the fabric is answering
  core_state     : core_state_t;
  core_rdata     : transfer_ref;   -- bus_rdata, a data register without reset

  req_sync       : sync_t;         -- bus_req seen by the core
  ack_sync       : sync_t;         -- bus_ack seen by the fabric
  up_sync        : sync_t;         -- core_up seen by the fabric

  core_resets    : 0..CORE_RESETS;
  fabric_resets  : 0..FAB_RESETS;
  resets_over    : boolean;

  -- key table and insert engine
  hash_slot      : array [key_t] of array [way_t] of slot_t;
  table          : array [way_t] of array [slot_t] of entry_t;
  installed      : array [conn_t] of boolean;
  engine_phase   : engine_phase_t;
  engine_conn    : conn_t;
  writes         : array [path_len_t] of write_t;
  write_count    : path_len_t;
  write_next     : path_len_t;

-- Synchronizer helpers

function source_level(s : sync_t) : boolean;
begin
  return s.seen != (s.pending % 2 = 1);
end;

procedure drive(var s : sync_t; level : boolean);
begin
  if source_level(s) != level then
    assert s.pending < SYNC_DEPTH "synchronizer holds too many changes";
    s.pending := s.pending + 1;
  endif;
end;

-- Key table helpers

function key_entry(k : key_t) : entry_t;
begin
  return k + 1;
end;

function entry_key(e : entry_t) : key_t;
begin
  return e - 1;
end;

function found(k : key_t) : boolean;
begin
  for w : way_t do
    if table[w][hash_slot[k][w]] = key_entry(k) then
      return true;
    endif;
  endfor;
  return false;
end;

function copies(k : key_t) : 0..NUM_WAYS*SLOTS;
var n : 0..NUM_WAYS*SLOTS;
begin
  n := 0;
  for w : way_t do
    for s : slot_t do
      if table[w][s] = key_entry(k) then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

-- Plan the cuckoo path for one entry and queue its writes, last move first.
-- Returns false when the entry finds no place.
function plan_place(k : key_t) : boolean;
var
  path_way  : array [path_len_t] of way_t;
  path_slot : array [path_len_t] of slot_t;
  path_val  : array [path_len_t] of entry_t;
  length    : path_len_t;
  current_entry : entry_t;
  excluded  : way_t;
  has_excluded : boolean;
  free_way  : way_t;
  has_free  : boolean;
  victim_way : way_t;
  victim_slot : slot_t;
  on_path   : boolean;
  index     : path_len_t;
begin
  current_entry := key_entry(k);
  excluded := 0;
  free_way := 0;
  has_excluded := false;
  length := 0;

  while true do
    -- look for an invalid slot in a way that is not excluded
    has_free := false;
    for w : way_t do
      if !has_free & !(has_excluded & w = excluded)
         & table[w][hash_slot[entry_key(current_entry)][w]] = 0 then
        has_free := true;
        free_way := w;
      endif;
    endfor;

    if has_free then
      -- queue the writes from the end of the path back to its start
      write_count := 0;
      writes[0].way := free_way;
      writes[0].slot := hash_slot[entry_key(current_entry)][free_way];
      writes[0].value := current_entry;
      write_count := 1;
      index := length;
      while index > 0 do
        index := index - 1;
        writes[write_count].way := path_way[index];
        writes[write_count].slot := path_slot[index];
        writes[write_count].value := path_val[index];
        write_count := write_count + 1;
      endwhile;
      write_next := 0;
      return true;
    endif;

    if length = MAX_VICTIMS then
      return false;
    endif;

    -- choose the victim
    if has_excluded then
      victim_way := (excluded + 1) % NUM_WAYS;
    else
      victim_way := 0;
    endif;
    victim_slot := hash_slot[entry_key(current_entry)][victim_way];

    on_path := false;
    for i : path_len_t do
      if i < length & path_way[i] = victim_way & path_slot[i] = victim_slot then
        on_path := true;
      endif;
    endfor;
    if on_path then
      return false;
    endif;

    path_way[length] := victim_way;
    path_slot[length] := victim_slot;
    path_val[length] := current_entry;
    length := length + 1;
    current_entry := table[victim_way][victim_slot];
    excluded := victim_way;
    has_excluded := true;
  endwhile;
end;

procedure clear_writes();
begin
  for i : path_len_t do
    undefine writes[i];
  endfor;
  write_count := 0;
  write_next := 0;
end;

procedure engine_idle();
begin
  engine_phase := E_IDLE;
  undefine engine_conn;
  clear_writes();
end;

-- Queue the slot clears of both keys of a connection
procedure plan_delete(c : conn_t);
begin
  clear_writes();
  for d : 0..1 do
    for w : way_t do
      if table[w][hash_slot[2*c+d][w]] = key_entry(2*c+d) then
        writes[write_count].way := w;
        writes[write_count].slot := hash_slot[2*c+d][w];
        writes[write_count].value := 0;
        write_count := write_count + 1;
      endif;
    endfor;
  endfor;
end;

-- Start the command carried by a performed CMD write
procedure start_command(t : transfer_id);
begin
  if engine_phase != E_IDLE then
    return;
  endif;

  engine_conn := transfer_conn[t];
  if transfer_cmd[t] = CMD_DELETE then
    plan_delete(engine_conn);
    engine_phase := E_DELETE;
    return;
  endif;

  -- reject a key that is already present
  if found(2*engine_conn) | found(2*engine_conn+1) then
    engine_idle();
    return;
  endif;

  if plan_place(2*engine_conn) then
    engine_phase := E_MOVE0;
  else
    engine_idle();
  endif;
end;

-- Fabric FSM step on the synchronized ack and core_up

procedure fabric_take_ack();
begin
  -- check the response against the open transfer
  if current != 0 then
    assert performed[current] = 1 "OKAY for a transfer that was not performed";
    assert core_rdata = current "read data belongs to another transfer";
    transfer_state[current] := T_OKAY;
    current := 0;
  endif;

  drive(req_sync, false);
  fabric_state := F_ACK_LOW;
end;

procedure fabric_react();
begin
  if fabric_state = F_REQ then
    if ack_sync.seen then
      fabric_take_ack();
    elsif !up_sync.seen then
      -- give up the request, the core is down
      if current != 0 then
        transfer_state[current] := T_ERROR;
        current := 0;
      endif;
      drive(req_sync, false);
      fabric_state := F_ACK_LOW;
    endif;
  endif;

  if fabric_state = F_ACK_LOW & !ack_sync.seen then
    fabric_state := F_IDLE;
  endif;

  if current != 0 & fabric_state != F_REQ & fabric_state != F_RESET & !up_sync.seen then
    transfer_state[current] := T_ERROR;
    current := 0;
  endif;
end;

-- Core FSM step on the synchronized req

procedure core_react();
var t : transfer_ref;
begin
  if (core_state = C_ACK | core_state = C_WAIT_LOW) & !req_sync.seen then
    if core_state = C_ACK then
      drive(ack_sync, false);
    endif;
    core_state := C_IDLE;
  elsif core_state = C_IDLE & req_sync.seen then
    t := fabric_addr;
    assert t != 0 "core sampled bus_addr before any request";
    assert transfer_state[t] != T_ERROR "transfer performed after its ERROR";
    assert !reset_while_open[t] "transfer performed after a core reset";
    assert performed[t] = 0 "transfer performed twice";
    performed[t] := performed[t] + 1;

    start_command(t);

    core_rdata := t;
    drive(ack_sync, true);
    core_state := C_ACK;
  endif;
end;

function handshake_quiet() : boolean;
begin
  return fabric_state = F_IDLE & core_state = C_IDLE
       & !source_level(req_sync) & req_sync.pending = 0
       & !source_level(ack_sync) & ack_sync.pending = 0
       & source_level(up_sync) & up_sync.pending = 0;
end;

function all_answered() : boolean;
begin
  for t : transfer_id do
    if transfer_state[t] = T_WAIT | transfer_state[t] = T_OPEN then
      return false;
    endif;
  endfor;
  return true;
end;

-- Start state: every hash placement and every pair of commands

ruleset start_code : 0..2303 do
startstate "reset released"
  var code : 0..2303;
  begin
    -- unpack one slot per way for every key
    code := start_code;
    for k : key_t do
      for w : way_t do
        hash_slot[k][w] := code % 2;
        code := code / 2;
      endfor;
    endfor;

    -- unpack the commands (INSERT 0, INSERT 1, DELETE 0)
    for t : transfer_id do
      switch code % 3
        case 0: transfer_cmd[t] := CMD_INSERT; transfer_conn[t] := 0;
        case 1: transfer_cmd[t] := CMD_INSERT; transfer_conn[t] := 1;
        else    transfer_cmd[t] := CMD_DELETE; transfer_conn[t] := 0;
      endswitch;
      code := code / 3;
      transfer_state[t] := T_WAIT;
      performed[t] := 0;
      reset_while_open[t] := false;
    endfor;

    fabric_state := F_IDLE;
    fabric_addr := 0;
    current := 0;
    core_state := C_IDLE;
    core_rdata := 0;
    req_sync.seen := false;
    req_sync.pending := 0;
    ack_sync.seen := false;
    ack_sync.pending := 0;
    up_sync.seen := true;
    up_sync.pending := 0;
    core_resets := 0;
    fabric_resets := 0;
    resets_over := false;

    for w : way_t do
      for s : slot_t do
        table[w][s] := 0;
      endfor;
    endfor;
    for c : conn_t do
      installed[c] := false;
    endfor;
    engine_idle();
  endstartstate;
endruleset;

-- Synchronizers, each followed by the FSM that samples it every cycle

rule "core sees bus_req change"
  req_sync.pending > 0
==>
begin
  req_sync.seen := !req_sync.seen;
  req_sync.pending := req_sync.pending - 1;
  core_react();
endrule;

rule "fabric sees bus_ack change"
  ack_sync.pending > 0
==>
begin
  ack_sync.seen := !ack_sync.seen;
  ack_sync.pending := ack_sync.pending - 1;
  fabric_react();
endrule;

rule "fabric sees core_up change"
  up_sync.pending > 0
==>
begin
  up_sync.seen := !up_sync.seen;
  up_sync.pending := up_sync.pending - 1;
  fabric_react();
endrule;

-- Fabric side

ruleset t : transfer_id do
  rule "master presents transfer"
    fabric_state != F_RESET & fabric_state != F_REQ & current = 0
    & transfer_state[t] = T_WAIT
    & forall u : transfer_id do u < t -> transfer_state[u] != T_WAIT & transfer_state[u] != T_OPEN endforall
  ==>
  begin
    transfer_state[t] := T_OPEN;
    current := t;
    fabric_react();
  endrule;
endruleset;

rule "fabric raises bus_req"
  current != 0 & fabric_state = F_IDLE & up_sync.seen
==>
begin
  fabric_addr := current;
  drive(req_sync, true);
  fabric_state := F_REQ;
endrule;

rule "fabric reset asserted"
  fabric_state != F_RESET & fabric_resets < FAB_RESETS & !resets_over
==>
begin
  fabric_resets := fabric_resets + 1;

  -- drop the transfer on the bus without an answer
  if current != 0 then
    transfer_state[current] := T_LOST;
    current := 0;
  endif;

  if FABRIC_DRAIN & source_level(req_sync) then
    -- F_REQ continues with no transfer to answer
    fabric_state := F_REQ;
  else
    drive(req_sync, false);
    fabric_state := F_RESET;
  endif;
endrule;

rule "fabric reset released"
  fabric_state = F_RESET
==>
begin
  fabric_state := F_ACK_LOW;
  fabric_react();
endrule;

-- Core side

rule "core reset asserted"
  core_state != C_RESET & core_resets < CORE_RESETS & !resets_over
  & up_sync.pending < SYNC_DEPTH
==>
begin
  core_resets := core_resets + 1;
  for t : transfer_id do
    if transfer_state[t] = T_OPEN | transfer_state[t] = T_LOST then
      reset_while_open[t] := true;
    endif;
  endfor;

  drive(up_sync, false);
  drive(ack_sync, false);
  core_state := C_RESET;

  -- drop the engine command, the table is cleared at release
  for c : conn_t do
    installed[c] := false;
  endfor;
  engine_idle();
endrule;

-- Release only after every synchronizer has passed the changes made before
-- it. The 8 ns minimum width is four clk_fabric cycles, which covers the two
-- flops of each synchronizer.
rule "core reset released"
  core_state = C_RESET
  & up_sync.pending = 0 & req_sync.pending = 0 & ack_sync.pending = 0
==>
begin
  for w : way_t do
    for s : slot_t do
      table[w][s] := 0;
    endfor;
  endfor;
  drive(up_sync, true);
  core_state := C_WAIT_LOW;
  core_react();
endrule;

rule "no more resets"
  !resets_over & core_state != C_RESET & fabric_state != F_RESET
==>
begin
  resets_over := true;
endrule;

-- Insert engine, one key-table write per granted cycle

rule "engine writes key slot"
  engine_phase != E_IDLE & write_next < write_count
==>
begin
  table[writes[write_next].way][writes[write_next].slot] := writes[write_next].value;
  write_next := write_next + 1;
endrule;

rule "engine finishes step"
  engine_phase != E_IDLE & write_next = write_count
==>
begin
  switch engine_phase
    case E_MOVE0:
      if plan_place(2*engine_conn+1) then
        engine_phase := E_MOVE1;
      else
        -- remove KEY0 again, entries moved for it stay
        clear_writes();
        for w : way_t do
          if table[w][hash_slot[2*engine_conn][w]] = key_entry(2*engine_conn) then
            writes[write_count].way := w;
            writes[write_count].slot := hash_slot[2*engine_conn][w];
            writes[write_count].value := 0;
            write_count := write_count + 1;
          endif;
        endfor;
        engine_phase := E_UNDO0;
      endif;
    case E_MOVE1:
      installed[engine_conn] := true;
      engine_idle();
    case E_DELETE:
      installed[engine_conn] := false;
      engine_idle();
    else
      engine_idle();
  endswitch;
endrule;

rule "idle"
  all_answered() & handshake_quiet() & engine_phase = E_IDLE & resets_over
==>
begin
endrule;

-- Properties

invariant "lookup finds every installed key"
  forall c : conn_t do
    (installed[c] & !(engine_phase = E_DELETE & engine_conn = c))
      -> (found(2*c) & found(2*c+1))
  endforall;

invariant "idle table holds installed keys once"
  engine_phase = E_IDLE & core_state != C_RESET
    -> forall k : key_t do
         copies(k) = (installed[k / 2] ? 1 : 0)
         & (installed[k / 2] -> found(k))
       endforall;

invariant "transfer performed at most once"
  forall t : transfer_id do performed[t] <= 1 endforall;

liveness "handshake returns to idle"
  all_answered() & handshake_quiet() & engine_phase = E_IDLE;

cover "transfer answered ERROR" exists t : transfer_id do transfer_state[t] = T_ERROR endexists;
cover "transfer performed and answered ERROR"
  exists t : transfer_id do transfer_state[t] = T_ERROR & performed[t] = 1 endexists;
cover "transfer lost to fabric reset, then performed"
  exists t : transfer_id do transfer_state[t] = T_LOST & performed[t] = 1 endexists;
cover "both connections installed" installed[0] & installed[1];
cover "insert moves a key" engine_phase = E_MOVE1 & write_count >= 3;
cover "delete during traffic" engine_phase = E_DELETE;
