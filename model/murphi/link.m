-- Message link through the aggregator crossbar

const
  TILES: 2;
  BANKS: 2;
  DEPTH: 2;
  MESSAGES: 2;
  ROWS: 2;
  SATURATION: 3;
  WAIT_LIMIT: 3;

type
  tile_t: 0..TILES-1;
  bank_t: 0..BANKS-1;
  seq_t: 0..MESSAGES-1;
  sent_t: 0..MESSAGES;
  fill_t: 0..DEPTH;
  sum_t: 0..SATURATION;
  row_t: 0..ROWS-1;
  age_t: 0..WAIT_LIMIT;

  beat_t: record
    last: boolean;
    node: bank_t;
    seq: seq_t;
  end;

  control_t: enum { IDLE, DRAINING, ZEROING };

var
  -- tiles and the top
  running: boolean;
  offered: array [tile_t] of boolean;
  offer: array [tile_t] of beat_t;
  sent: array [tile_t] of sent_t;
  marker_sent: array [tile_t] of boolean;
  clear_pending: boolean;
  reference: array [bank_t] of sum_t;

  -- input FIFOs
  msg_ready: array [tile_t] of boolean;
  fifo: array [tile_t] of array [0..DEPTH-1] of beat_t;
  fill: array [tile_t] of fill_t;
  expected: array [tile_t] of sent_t;
  marker_seen: array [tile_t] of boolean;
  age: array [tile_t] of age_t;

  -- crossbar and banks, one node a bank
  even: boolean;
  last_grant: array [bank_t] of tile_t;
  read_valid: array [bank_t] of boolean;
  write_valid: array [bank_t] of boolean;
  total: array [bank_t] of sum_t;

  -- end of pass and commands
  markers: 0..TILES;
  pass_done: boolean;
  control: control_t;
  clear_row: row_t;
  cmd_ready: boolean;

function saturate(value: 0..SATURATION+1): sum_t;
begin
  if value > SATURATION then
    return SATURATION;
  endif;
  return value;
end;

function banks_idle(): boolean;
begin
  for b: bank_t do
    if read_valid[b] | write_valid[b] then
      return false;
    endif;
  endfor;
  return true;
end;

function fifos_empty(): boolean;
begin
  for t: tile_t do
    if fill[t] != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

startstate "reset"
begin
  running := false;
  clear_pending := false;
  for t: tile_t do
    offered[t] := false;
    undefine offer[t];
    sent[t] := 0;
    marker_sent[t] := false;
    msg_ready[t] := false;
    undefine fifo[t];
    fill[t] := 0;
    expected[t] := 0;
    marker_seen[t] := false;
    age[t] := 0;
  endfor;
  for b: bank_t do
    reference[b] := 0;
    last_grant[b] := 0;
    read_valid[b] := false;
    write_valid[b] := false;
    total[b] := 0;
  endfor;
  even := true;
  markers := 0;
  pass_done := false;
  control := IDLE;
  undefine clear_row;
  cmd_ready := false;
end;

-- Tiles raise valid between clock edges and hold it until the transfer

ruleset t: tile_t; n: bank_t do
  rule "tile sends a message"
    running & !marker_sent[t] & !offered[t] & sent[t] < MESSAGES
  ==>
  begin
    offered[t] := true;
    offer[t].last := false;
    offer[t].node := n;
    offer[t].seq := sent[t];
  end;
end;

ruleset t: tile_t do
  rule "tile sends its end marker"
    running & !marker_sent[t] & !offered[t]
  ==>
  begin
    offered[t] := true;
    offer[t].last := true;
    undefine offer[t].node;
    undefine offer[t].seq;
  end;
end;

-- The top starts a pass when the aggregator is idle, and may send a clear at
-- any time, also in a pass, to show that msg_ready guards the banks.

rule "top starts a pass"
  !running & !clear_pending & control = IDLE & !pass_done
==>
begin
  running := true;
  for t: tile_t do
    sent[t] := 0;
    marker_sent[t] := false;
  endfor;
end;

rule "top sends a clear"
  !clear_pending
==>
begin
  clear_pending := true;
end;

rule "clock edge"
  true
==>
var
  transfer: array [tile_t] of boolean;
  pop: array [tile_t] of boolean;
  grant_valid: array [bank_t] of boolean;
  grant: array [bank_t] of tile_t;
  accept: boolean;
  fire: boolean;
  marker_pops: 0..TILES;
  next_control: control_t;
  candidate: tile_t;
  node: bank_t;
begin
  -- sample the message ports
  for t: tile_t do
    transfer[t] := offered[t] & msg_ready[t];
    if transfer[t] & control != IDLE then
      error "message accepted during a clear";
    endif;
    if transfer[t] & fill[t] = DEPTH then
      error "message accepted into a full FIFO";
    endif;
  endfor;
  accept := clear_pending & cmd_ready;

  -- pop end markers at the FIFO heads
  marker_pops := 0;
  for t: tile_t do
    pop[t] := false;
    if fill[t] > 0 then
      if fifo[t][0].last then
        if marker_seen[t] then
          error "second end marker in one pass";
        endif;
        pop[t] := true;
        marker_pops := marker_pops + 1;
      endif;
    endif;
  endfor;

  -- arbitrate each bank in the read slot, round robin after the last grant
  for b: bank_t do
    grant_valid[b] := false;
    undefine grant[b];
    if even then
      for k := 1 to TILES do
        candidate := (last_grant[b] + k) % TILES;
        if !grant_valid[b] & fill[candidate] > 0 then
          if !fifo[candidate][0].last then
            if fifo[candidate][0].node = b then
              grant_valid[b] := true;
              grant[b] := candidate;
            endif;
          endif;
        endif;
      endfor;
    endif;
    if grant_valid[b] & control = ZEROING then
      error "message granted while the clear owns the bank";
    endif;
  endfor;

  -- check the order of every granted message
  for b: bank_t do
    if grant_valid[b] then
      if pop[grant[b]] then
        error "one FIFO popped twice in a cycle";
      endif;
      pop[grant[b]] := true;
      if marker_seen[grant[b]] then
        error "message after its tile's end marker";
      endif;
      if fifo[grant[b]][0].seq != expected[grant[b]] then
        error "messages of one tile out of order";
      endif;
      expected[grant[b]] := expected[grant[b]] + 1;
      last_grant[b] := grant[b];
    endif;
  endfor;

  -- add in the odd cycle, write two cycles later
  for b: bank_t do
    if !even then
      if read_valid[b] then
        total[b] := saturate(total[b] + 1);
      endif;
      write_valid[b] := read_valid[b];
    else
      read_valid[b] := grant_valid[b];
    endif;
  endfor;

  -- zero the banks while the clear owns them
  if control = ZEROING then
    for b: bank_t do
      if write_valid[b] | read_valid[b] then
        error "bank pipeline busy during a clear";
      endif;
      if clear_row = 0 then
        total[b] := 0;
      endif;
    endfor;
  endif;

  -- count end markers and report the end of the pass
  fire := markers = TILES & banks_idle();
  if fire then
    if !banks_idle() then
      error "pass done while a bank still holds a message";
    endif;
    for t: tile_t do
      if !marker_seen[t] | fill[t] != 0 | offered[t] | !marker_sent[t] then
        error "pass done with a message or end marker in flight";
      endif;
      marker_seen[t] := false;
      expected[t] := 0;
    endfor;
    markers := marker_pops;
  else
    markers := markers + marker_pops;
  endif;
  for t: tile_t do
    if pop[t] & fifo[t][0].last then
      marker_seen[t] := true;
    endif;
  endfor;

  -- track how long a message waits at the FIFO head
  for t: tile_t do
    if fill[t] > 0 & !pop[t] then
      if age[t] = WAIT_LIMIT then
        error "message starved at the FIFO head";
      endif;
      age[t] := age[t] + 1;
    else
      age[t] := 0;
    endif;
  endfor;

  -- update the FIFOs
  for t: tile_t do
    if pop[t] then
      for i := 0 to DEPTH-2 do
        fifo[t][i] := fifo[t][i+1];
      endfor;
      undefine fifo[t][DEPTH-1];
      fill[t] := fill[t] - 1;
    endif;
    if transfer[t] then
      fifo[t][fill[t]] := offer[t];
      fill[t] := fill[t] + 1;
    endif;
  endfor;

  -- step the command sequence
  next_control := control;
  switch control
    case IDLE:
      if accept then
        next_control := DRAINING;
      endif;
    case DRAINING:
      if fifos_empty() & banks_idle() then
        next_control := ZEROING;
        clear_row := 0;
      endif;
    case ZEROING:
      if clear_row = ROWS-1 then
        next_control := IDLE;
        undefine clear_row;
      else
        clear_row := clear_row + 1;
      endif;
  endswitch;
  control := next_control;

  -- load the registered readies from the next state
  for t: tile_t do
    msg_ready[t] := fill[t] < DEPTH & next_control = IDLE;
  endfor;
  cmd_ready := next_control = IDLE;

  -- let the tiles and the top see the edge
  for t: tile_t do
    if transfer[t] then
      if offer[t].last then
        marker_sent[t] := true;
      else
        node := offer[t].node;
        reference[node] := saturate(reference[node] + 1);
        sent[t] := sent[t] + 1;
      endif;
      offered[t] := false;
      undefine offer[t];
    endif;
  endfor;
  if accept then
    clear_pending := false;
    for b: bank_t do
      reference[b] := 0;
    endfor;
  endif;
  if pass_done then
    running := false;
  endif;
  pass_done := fire;

  even := !even;
end;

invariant "every message added exactly once when the link is quiet"
  (control = IDLE & fifos_empty() & banks_idle()) -> total = reference;

invariant "clear leaves no sum"
  control = ZEROING & clear_row = ROWS-1 -> forall b: bank_t do total[b] = 0 endforall;

liveness "the link can always return to rest"
  !running & control = IDLE & fifos_empty() & banks_idle();
