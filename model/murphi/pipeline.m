-- Read-modify-write pipeline of one aggregator bank

const
  ROWS: 2;
  SATURATION: 3;
  LARGEST: 2;

type
  row_t: 0..ROWS-1;
  sum_t: 0..SATURATION;
  value_t: 1..LARGEST;
  control_t: enum { IDLE, DRAINING, ZEROING };

var
  -- message source and reference
  offered: boolean;
  offer_row: row_t;
  offer_value: value_t;
  clear_pending: boolean;
  reference: array [row_t] of sum_t;

  -- macro
  memory: array [row_t] of sum_t;
  macro_out: sum_t;

  -- read stage, loaded in even cycles
  even: boolean;
  read_valid: boolean;
  read_row: row_t;
  read_value: value_t;
  forward: boolean;

  -- sum stage, loaded in odd cycles
  sum: sum_t;
  write_valid: boolean;
  write_row: row_t;

  -- clear
  control: control_t;
  clear_row: row_t;

function saturate(value: 0..SATURATION+LARGEST): sum_t;
begin
  if value > SATURATION then
    return SATURATION;
  endif;
  return value;
end;

function quiet(): boolean;
begin
  return control = IDLE & !offered & !read_valid & !write_valid;
end;

-- Reset clears every register but leaves the macro as it is
procedure reset_registers();
begin
  offered := false;
  undefine offer_row;
  undefine offer_value;
  clear_pending := false;
  undefine macro_out;
  even := true;
  read_valid := false;
  undefine read_row;
  undefine read_value;
  forward := false;
  undefine sum;
  write_valid := false;
  undefine write_row;
  control := IDLE;
  undefine clear_row;
end;

startstate "power up"
begin
  reset_registers();
  for r: row_t do
    memory[r] := 0;
    reference[r] := 0;
  endfor;
end;

-- The FIFO head stands for the crossbar. A message is taken into it only
-- while msg_ready is high, that is while no clear runs.

ruleset r: row_t; v: value_t do
  rule "message arrives"
    !offered & control = IDLE
  ==>
  begin
    offered := true;
    offer_row := r;
    offer_value := v;
    reference[r] := saturate(reference[r] + v);
  end;
end;

rule "clear command"
  !clear_pending
==>
begin
  clear_pending := true;
end;

-- A reset ends the cycle instead of a normal edge. The write that its last
-- cycle drives still reaches the macro, because the macro enable is not
-- gated by reset. Messages in flight are lost, so the reference restarts
-- from the macro contents.

rule "reset"
  true
==>
begin
  if !even & write_valid then
    memory[write_row] := sum;
  endif;
  if control = ZEROING then
    memory[clear_row] := sum;
  endif;
  reset_registers();
  for r: row_t do
    reference[r] := memory[r];
  endfor;
end;

rule "clock edge"
  true
==>
var
  take: boolean;
  accept: boolean;
  base: sum_t;
  next_control: control_t;
begin
  accept := clear_pending & control = IDLE;
  take := even & offered;
  if take & control = ZEROING then
    error "message read while the clear owns the macro";
  endif;

  -- macro port, one access a cycle
  if control = ZEROING then
    if write_valid | read_valid then
      error "pipeline busy during a clear";
    endif;
    memory[clear_row] := sum;
    undefine macro_out;
  elsif even then
    if take then
      macro_out := memory[offer_row];
    else
      undefine macro_out;
    endif;
  else
    if write_valid then
      memory[write_row] := sum;
    endif;
  endif;

  -- add from the macro output or forward the previous sum
  if !even then
    if read_valid then
      if forward then
        base := sum;
      else
        base := macro_out;
      endif;
      sum := saturate(base + read_value);
      write_row := read_row;
    elsif control != ZEROING then
      undefine sum;
      undefine write_row;
    endif;
    write_valid := read_valid;
    undefine macro_out;
  endif;

  -- register the compare against the previous read slot
  if even then
    forward := take & read_valid & read_row = offer_row;
    read_valid := take;
    if take then
      read_row := offer_row;
      read_value := offer_value;
      offered := false;
      undefine offer_row;
      undefine offer_value;
    else
      undefine read_row;
      undefine read_value;
    endif;
  endif;

  -- step the clear, which waits for an empty pipeline and zeroes the sum
  next_control := control;
  switch control
    case IDLE:
      if accept then
        next_control := DRAINING;
        clear_pending := false;
        for r: row_t do
          reference[r] := 0;
        endfor;
      endif;
    case DRAINING:
      if !offered & !read_valid & !write_valid then
        next_control := ZEROING;
        clear_row := 0;
        sum := 0;
      endif;
    case ZEROING:
      if clear_row = ROWS-1 then
        next_control := IDLE;
        undefine clear_row;
        undefine sum;
      else
        clear_row := clear_row + 1;
      endif;
  endswitch;
  control := next_control;

  even := !even;
end;

invariant "every sum equals the saturating sum of its messages"
  quiet() -> memory = reference;

invariant "forward only behind a message in the previous read slot"
  forward -> read_valid;

liveness "the pipeline can always empty"
  quiet();
