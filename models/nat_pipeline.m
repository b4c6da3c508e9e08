-- Autoharp-NAT record pipeline

const
  COMMANDS     : 2;    -- engine commands in one run
  CONNS        : 2;    -- both on record row 0
  LAST_AGE     : 10;
  STORE_SIZE   : 3;
  STORE_LIFE   : 5;
  PIN_HOLD     : 3;
  DELETE_DRAIN : 24;
  READ_LATENCY : 2;
  QUIET_CYCLES : 14;   -- last packet at t, its store entry is gone after t+14

  -- Drop the pin at the end of the DELETE drain instead of with the key
  -- clear. Packets that looked the key up before the clear still reach T1
  -- up to six cycles later and need the seed.
  PIN_DROP_AFTER_DRAIN : true;

type
  conn_t  : 0..CONNS-1;
  age_t   : 0..LAST_AGE;
  store_t : 0..STORE_SIZE-1;
  count_t : 0..3;

  -- Tracker columns of one connection. The generation is bookkeeping of the
  -- model only, so a value from an earlier install can be told apart.
  value_t : record
    gen   : 0..1;
    count : count_t;
  end;

  packet_t : record
    valid  : boolean;
    conn   : conn_t;
    hit    : boolean;
    sram   : value_t;    -- cols 2/3 read at t+5
    result : value_t;    -- T2 result at the end of t+9
  end;

  store_entry_t : record
    valid : boolean;
    conn  : conn_t;
    value : value_t;
    life  : 0..STORE_LIFE;
  end;

  engine_phase_t : enum { E_IDLE, E_INSERT_KEY, E_DELETE_KEY, E_DELETE_DRAIN,
                          E_READ_WAIT, E_READ_DATA };

var
  pipe        : array [age_t] of packet_t;
  commands_left : 0..COMMANDS;
  quiet_cycles : 0..QUIET_CYCLES;

  sram        : array [conn_t] of value_t;
  store       : array [store_t] of store_entry_t;

  buffer_valid : boolean;
  buffer_conn  : conn_t;
  buffer_value : value_t;

  pin_valid   : boolean;
  pin_conn    : conn_t;
  pin_seed    : value_t;
  pin_written : boolean;
  pin_hold    : 0..PIN_HOLD;

  present     : array [conn_t] of boolean;   -- both keys in the key table
  generation  : array [conn_t] of 0..1;
  expected    : array [conn_t] of value_t;   -- result of the last packet

  engine_phase : engine_phase_t;
  engine_conn  : conn_t;
  drain_left   : 0..DELETE_DRAIN;
  read_wait    : 0..READ_LATENCY;
  read_sram    : value_t;
  read_floor   : value_t;

-- Value helpers

function next_value(v : value_t) : value_t;
var r : value_t;
begin
  r.gen := v.gen;
  r.count := (v.count + 1) % 4;
  return r;
end;

function same_value(a : value_t; b : value_t) : boolean;
begin
  if isundefined(a.gen) | isundefined(b.gen) then
    return false;
  endif;
  return a.gen = b.gen & a.count = b.count;
end;

-- True when v lies between the floor and the current value of its connection
function between(v : value_t; floor : value_t; now : value_t) : boolean;
begin
  if isundefined(v.gen) | v.gen != now.gen | floor.gen != now.gen then
    return false;
  endif;
  return (v.count - floor.count + 4) % 4 <= (now.count - floor.count + 4) % 4;
end;

function hit_at(a : age_t) : boolean;
begin
  return pipe[a].valid & pipe[a].hit;
end;

-- Youngest of store entries and pin for a connection, else the given SRAM data
function forward(c : conn_t; data : value_t) : value_t;
begin
  for s : store_t do
    if store[s].valid & store[s].conn = c then
      return store[s].value;
    endif;
  endfor;
  if pin_valid & pin_conn = c then
    return pin_seed;
  endif;
  return data;
end;

procedure clear_packet(a : age_t);
begin
  undefine pipe[a];
  pipe[a].valid := false;
end;

procedure clear_pin();
begin
  pin_valid := false;
  undefine pin_conn;
  undefine pin_seed;
  undefine pin_written;
  undefine pin_hold;
end;

procedure engine_idle();
begin
  engine_phase := E_IDLE;
  undefine engine_conn;
  undefine drain_left;
  undefine read_wait;
  undefine read_sram;
  undefine read_floor;
end;

-- One clk_core cycle. The arrival and the engine choice are the inputs.
procedure step(arrival : 0..CONNS; action : 0..3*CONNS+1; seed_now : boolean);
var
  read_edge    : boolean;
  write_edge   : boolean;
  flush_edge   : boolean;
  seed_edge    : boolean;
  engine_edge  : boolean;
  value        : value_t;
  writer       : packet_t;
  drop_pin     : boolean;
begin
  drop_pin := false;

  -- accept beat 0
  if arrival > 0 then
    pipe[0].valid := true;
    pipe[0].conn := arrival - 1;
    quiet_cycles := 0;
  elsif quiet_cycles < QUIET_CYCLES then
    quiet_cycles := quiet_cycles + 1;
  endif;

  -- start an engine command
  if engine_phase = E_IDLE & action > 0 & action <= 3*CONNS then
    commands_left := commands_left - 1;
    engine_conn := (action - 1) % CONNS;
    switch (action - 1) / CONNS
      case 0:
        -- INSERT: pin the seed, the keys follow
        generation[engine_conn] := 1 - generation[engine_conn];
        pin_valid := true;
        pin_conn := engine_conn;
        pin_seed.gen := generation[engine_conn];
        pin_seed.count := 0;
        pin_written := false;
        undefine pin_hold;
        expected[engine_conn] := pin_seed;
        engine_phase := E_INSERT_KEY;
      case 1:
        engine_phase := E_DELETE_KEY;
      else
        read_floor := expected[engine_conn];
        engine_phase := E_READ_WAIT;
    endswitch;
  endif;

  -- key table: lookup at t+2, engine write only in a cycle without one
  if pipe[2].valid then
    pipe[2].hit := present[pipe[2].conn];
  elsif action = 3*CONNS+1 & engine_phase = E_INSERT_KEY then
    present[engine_conn] := true;
    engine_idle();
  elsif action = 3*CONNS+1 & engine_phase = E_DELETE_KEY then
    present[engine_conn] := false;
    drop_pin := !PIN_DROP_AFTER_DRAIN & pin_valid & pin_conn = engine_conn;
    engine_phase := E_DELETE_DRAIN;
    drain_left := DELETE_DRAIN;
  endif;

  -- T1 at t+8: forward match and check against the reference
  if hit_at(8) then
    value := forward(pipe[8].conn, pipe[8].sram);
    assert !isundefined(value.gen) "packet used garbage tracker columns";
    assert value.gen = expected[pipe[8].conn].gen "packet used a result of an earlier install";
    assert same_value(value, expected[pipe[8].conn]) "packet missed the result of the previous packet";
    pipe[8].result := next_value(value);
  endif;

  -- engine record read data returned at g+2
  if engine_phase = E_READ_DATA then
    value := forward(engine_conn, read_sram);
    assert between(value, read_floor, expected[engine_conn]) "record read returned a value outside its window";
    engine_idle();
  endif;

  -- classify the edge at the end of this cycle
  read_edge := hit_at(5);
  write_edge := hit_at(LAST_AGE);
  flush_edge := buffer_valid;
  if flush_edge then
    assert !read_edge "buffered write meets a packet read";
    assert !write_edge "buffered write meets a packet write";
  endif;
  seed_edge := seed_now & pin_valid & !pin_written & !drop_pin
               & !read_edge & !write_edge & !flush_edge;
  engine_edge := engine_phase = E_READ_WAIT & isundefined(read_wait)
                 & !read_edge & !write_edge & !flush_edge & !seed_edge;

  -- drop the pin at this edge
  if drop_pin then
    clear_pin();
  endif;

  -- age the store and the pin, so a new entry starts its full life
  for s : store_t do
    if store[s].valid then
      store[s].life := store[s].life - 1;
      if store[s].life = 0 then
        undefine store[s];
        store[s].valid := false;
      endif;
    endif;
  endfor;
  if pin_valid & pin_written then
    pin_hold := pin_hold - 1;
    if pin_hold = 0 then
      clear_pin();
    endif;
  endif;

  -- seed write on a free edge
  if seed_edge then
    sram[pin_conn] := pin_seed;
    pin_written := true;
    pin_hold := PIN_HOLD;
  endif;

  -- T2 result enters the store as youngest, a result of the pinned conn releases the pin
  if hit_at(9) then
    assert !store[STORE_SIZE-1].valid "store full, a live entry would be lost";
    for s := STORE_SIZE-1 to 1 by -1 do
      store[s] := store[s-1];
    endfor;
    store[0].valid := true;
    store[0].conn := pipe[9].conn;
    store[0].value := pipe[9].result;
    store[0].life := STORE_LIFE;
    expected[pipe[9].conn] := pipe[9].result;
    if pin_valid & pin_conn = pipe[9].conn then
      clear_pin();
    endif;
  endif;

  -- record row edge: packet read
  if read_edge then
    pipe[5].sram := sram[pipe[5].conn];
  endif;

  -- buffered write from the previous edge
  if flush_edge then
    sram[buffer_conn] := buffer_value;
    buffer_valid := false;
    undefine buffer_conn;
    undefine buffer_value;
  endif;

  -- packet write-back, the read wins the edge
  if write_edge then
    writer := pipe[LAST_AGE];
    if read_edge then
      assert !buffer_valid "write buffer overflow";
      buffer_valid := true;
      buffer_conn := writer.conn;
      buffer_value := writer.result;
    else
      sram[writer.conn] := writer.result;
    endif;
  endif;

  -- engine record read on a free edge, data in the cycle g+2
  if engine_phase = E_READ_WAIT & !isundefined(read_wait) then
    read_wait := read_wait - 1;
    if read_wait = 0 then
      engine_phase := E_READ_DATA;
      undefine read_wait;
    endif;
  endif;
  if engine_edge then
    read_sram := sram[engine_conn];
    read_wait := READ_LATENCY - 1;
  endif;

  -- DELETE drain
  if engine_phase = E_DELETE_DRAIN then
    drain_left := drain_left - 1;
    if drain_left = 0 then
      if PIN_DROP_AFTER_DRAIN & pin_valid & pin_conn = engine_conn then
        clear_pin();
      endif;
      engine_idle();
    endif;
  endif;

  -- shift the pipeline
  for a := LAST_AGE to 1 by -1 do
    pipe[a] := pipe[a-1];
  endfor;
  clear_packet(0);
end;

function drained() : boolean;
begin
  for a : age_t do
    if pipe[a].valid then
      return false;
    endif;
  endfor;
  for s : store_t do
    if store[s].valid then
      return false;
    endif;
  endfor;
  return !buffer_valid;
end;

-- Start: connection 1 installed and settled, connection 0 free

startstate "reset released"
begin
  for a : age_t do
    clear_packet(a);
  endfor;
  commands_left := COMMANDS;
  quiet_cycles := QUIET_CYCLES;

  for s : store_t do
    undefine store[s];
    store[s].valid := false;
  endfor;
  buffer_valid := false;
  undefine buffer_conn;
  undefine buffer_value;
  clear_pin();

  undefine sram[0];
  sram[1].gen := 0;
  sram[1].count := 0;
  present[0] := false;
  present[1] := true;
  generation[0] := 0;
  generation[1] := 0;
  undefine expected[0];
  expected[1] := sram[1];

  engine_idle();
end;

-- Cycle rules

ruleset arrival : 0..CONNS; action : 0..3*CONNS+1; seed_now : boolean do
  rule "clk_core cycle"
    -- one packet every two cycles at most
    (arrival = 0 | !pipe[1].valid)
    -- the engine may hold the seed back on a free edge
    & (!seed_now | (pin_valid & !pin_written))
    -- commands start only when the engine is idle, INSERT waits for the pin
    & (action = 0
       | (action <= 3*CONNS & engine_phase = E_IDLE & commands_left > 0
          & ((action - 1) / CONNS != 0 | !pin_valid)
          & ((action - 1) / CONNS != 0 | !present[(action - 1) % CONNS])
          & ((action - 1) / CONNS = 0 | present[(action - 1) % CONNS]))
       | (action = 3*CONNS+1
          & (engine_phase = E_INSERT_KEY | engine_phase = E_DELETE_KEY)))
  ==>
  begin
    step(arrival, action, seed_now);
  endrule;
endruleset;

-- Properties

invariant "quiet link leaves no packet, buffered write or store entry"
  quiet_cycles = QUIET_CYCLES -> drained();

cover "packets of one connection at 0 and 4, another at 2"
  hit_at(8) & hit_at(6) & hit_at(4)
  & pipe[8].conn = pipe[4].conn & pipe[6].conn != pipe[8].conn;

cover "packets of one connection three cycles apart"
  hit_at(8) & hit_at(5) & pipe[8].conn = pipe[5].conn;

cover "write-back buffered behind a read of its own connection"
  buffer_valid & hit_at(6) & pipe[6].conn = buffer_conn;

cover "seed written on the edge after a packet read garbage"
  pin_valid & pin_written & pin_hold = PIN_HOLD
  & hit_at(7) & pipe[7].conn = pin_conn & isundefined(pipe[7].sram.gen);

cover "pin released by a packet result"
  hit_at(9) & pin_valid & pin_conn = pipe[9].conn;

cover "pin in its last cycle after the seed write"
  pin_valid & pin_written & pin_hold = 1;

cover "reinstalled connection reads a value of its earlier install"
  hit_at(8) & !isundefined(pipe[8].sram.gen)
  & pipe[8].sram.gen != expected[pipe[8].conn].gen;

cover "record read returns during traffic"
  engine_phase = E_READ_DATA & (hit_at(8) | hit_at(9));
