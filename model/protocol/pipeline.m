-- ---------------------------------------------------------------------------
-- pipeline.m : scoreboard, resequencer and reader, cycle by cycle
-- ---------------------------------------------------------------------------

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

-- One rule firing is one clk_core cycle. Every register below takes its next
-- value from the values of the cycle before, and the receivers, the far end,
-- m_axis_tready and both timeouts are free inputs chosen in each cycle.

const
  CARRIERS : 2;
  ENTRIES  : 4;
  LAPS     : 8;
  NUMBERS  : ENTRIES * LAPS;
  SEGMENTS : 4;
  SLOTS    : 2;
  FIFO     : 2;
  ISSUE    : 2;
  ROWS     : 2;
  SKID     : 2;
  RESETS   : 1;
  LOSSES   : 1;
  BROKEN   : false;

type
  carrier_t : 0..CARRIERS-1;
  number_t  : 0..NUMBERS-1;
  count_t   : 0..SEGMENTS;
  index_t   : 0..ENTRIES-1;
  slot_t    : 0..SLOTS-1;
  row_t     : 0..ROWS-1;
  class_t   : enum { WINDOW, WAITING, LATE };
  mode_t    : enum { SYNC, RUN, DRAIN };
  event_t   : enum { QUIET, SEGMENT, MARKER, LOSS, RESET };
  link_t    : enum { START, OFFER, RUNNING };
  side_t    : enum { UP, FLUSH, WAIT_UP };
  owner_t   : enum { FREE, HELD, DONE };

  descriptor_t : record
    marker : boolean;
    number : number_t;
    slot   : slot_t;
  end;

  fifo_t : record
    count : 0..FIFO;
    item  : array [0..FIFO-1] of descriptor_t;
  end;

  entry_t : record
    valid   : boolean;
    carrier : carrier_t;
    slot    : slot_t;
    number  : number_t;
  end;

  issued_t : record
    carrier : carrier_t;
    slot    : slot_t;
    number  : number_t;
  end;

  queue_t : record
    count : 0..ISSUE;
    item  : array [0..ISSUE-1] of issued_t;
  end;

  address_t : record
    valid   : boolean;
    carrier : carrier_t;
    slot    : slot_t;
    number  : number_t;
    row     : row_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- far end and receivers (clk_rxN side)
  given     : count_t;
  resets    : 0..RESETS;
  losses    : 0..LOSSES;
  rx_state  : array [carrier_t] of link_t;
  rx_up     : array [carrier_t] of boolean;
  write_ptr : array [carrier_t] of slot_t;
  used      : array [carrier_t] of 0..SLOTS;
  fifo      : array [carrier_t] of fifo_t;

  -- carrier cores
  side      : array [carrier_t] of side_t;
  core_ack  : array [carrier_t] of boolean;
  floor     : array [carrier_t] of number_t;
  lost      : array [carrier_t] of boolean;
  done      : array [carrier_t] of array [slot_t] of boolean;
  release   : array [carrier_t] of slot_t;

  -- scoreboard and resequencer
  board     : array [index_t] of entry_t;
  mode      : mode_t;
  expected  : number_t;

  -- reader
  queue     : queue_t;
  row       : row_t;
  address   : address_t;
  downstream: 0..SKID;

  -- observer
  contents  : array [carrier_t] of array [slot_t] of number_t;
  owner     : array [carrier_t] of array [slot_t] of owner_t;
  previous  : number_t;

-- ---------------------------------------------------------------------------
-- Sequence arithmetic
-- ---------------------------------------------------------------------------

function distance(a : number_t; b : number_t) : number_t;
begin
  return (a + NUMBERS - b) % NUMBERS;
end;

function above(a : number_t; b : number_t) : boolean;
begin
  return distance(a, b) > 0 & distance(a, b) < NUMBERS / 2;
end;

function classify(s : number_t; e : number_t) : class_t;
var
  lap_difference : 0..LAPS-1;
begin
  lap_difference := (s / ENTRIES + LAPS - e / ENTRIES) % LAPS;
  if lap_difference = 0 then
    if s % ENTRIES >= e % ENTRIES then return WINDOW; else return LATE; endif;
  elsif lap_difference = 1 then
    if s % ENTRIES < e % ENTRIES then return WINDOW; else return WAITING; endif;
  elsif lap_difference < LAPS / 2 then
    return WAITING;
  else
    return LATE;
  endif;
end;

function following(d : descriptor_t) : number_t;
begin
  if d.marker then return d.number; else return (d.number + 1) % NUMBERS; endif;
end;

-- ---------------------------------------------------------------------------
-- Conditions on the registers of this cycle
-- ---------------------------------------------------------------------------

function live(c : carrier_t) : boolean;
begin
  return side[c] = UP & !lost[c];
end;

function head_waiting(c : carrier_t) : boolean;
begin
  return mode = RUN & side[c] = UP & fifo[c].count > 0
         & classify(fifo[c].item[0].number, expected) = WAITING;
end;

function entry_present() : boolean;
begin
  return exists i : index_t do board[i].valid endexists;
end;

function floors_above() : boolean;
begin
  return (exists c : carrier_t do live(c) endexists)
         & (forall c : carrier_t do !live(c) | above(floor[c], expected) endforall);
end;

-- reads of one carrier still owed by the reader, for the flush handshake
function in_flight(c : carrier_t) : boolean;
begin
  return (address.valid & address.carrier = c)
         | exists i : 0..ISSUE-1 do i < queue.count & queue.item[i].carrier = c endexists;
end;

-- every number given, and no segment left anywhere in the core
function quiet() : boolean;
begin
  return given = SEGMENTS & !entry_present() & queue.count = 0 & !address.valid
         & forall c : carrier_t do
             forall i : 0..FIFO-1 do i >= fifo[c].count | fifo[c].item[i].marker endforall
           endforall;
end;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

procedure pop_fifo(c : carrier_t);
begin
  for i := 0 to FIFO - 2 do
    if i + 1 < fifo[c].count then
      fifo[c].item[i] := fifo[c].item[i + 1];
    endif;
  end;
  undefine fifo[c].item[fifo[c].count - 1];
  fifo[c].count := fifo[c].count - 1;
end;

procedure push_fifo(c : carrier_t; d : descriptor_t);
begin
  fifo[c].item[fifo[c].count] := d;
  fifo[c].count := fifo[c].count + 1;
end;

procedure clear_entry(i : index_t);
begin
  board[i].valid := false;
  undefine board[i].carrier;
  undefine board[i].slot;
  undefine board[i].number;
end;

procedure finish_slot(c : carrier_t; s : slot_t);
begin
  if owner[c][s] != HELD then
    error "slot finished twice or without a segment";
  endif;
  owner[c][s] := DONE;
  done[c][s] := true;
end;

-- ---------------------------------------------------------------------------
-- One clk_core cycle
-- ---------------------------------------------------------------------------

ruleset event : event_t; target : carrier_t; ready : boolean; expire : boolean;
        silent : 0..CARRIERS do

rule "cycle"
  (event != QUIET & event != LOSS | target = 0)
  & (event != SEGMENT & event != LOSS | given < SEGMENTS)
  & (event != MARKER | fifo[target].count = 0)
  & (event != RESET | resets < RESETS)
  & (!ready | downstream > 0)
  & (!expire | mode = RUN & !board[expected % ENTRIES].valid)
  & (silent = CARRIERS | (losses < LOSSES & live(silent) & mode = RUN))
==>
var
  pop         : array [carrier_t] of boolean;
  head        : array [carrier_t] of descriptor_t;
  kind        : array [carrier_t] of class_t;
  writes      : array [carrier_t] of boolean;
  occupied    : array [carrier_t] of boolean;
  e_now       : number_t;
  syncing     : boolean;
  first       : carrier_t;
  slot        : index_t;
  entry_e     : boolean;
  floors_ok   : boolean;
  later       : boolean;
  held_off    : boolean;
  issue       : boolean;
  skip        : boolean;
  drain_skip  : boolean;
  drain_done  : boolean;
  all_gone    : boolean;
  read_now    : address_t;
  load        : boolean;
  next        : address_t;
  pop_queue   : boolean;
  freed       : array [carrier_t] of boolean;
  ack_fall    : array [carrier_t] of boolean;
  ack_rise    : array [carrier_t] of boolean;
  flush_start : array [carrier_t] of boolean;
  d           : descriptor_t;
begin

  -- carrier cores: pop and classify against E
  syncing := false;
  if mode != SYNC then
    e_now := expected;
  endif;
  for c : carrier_t do
    pop[c] := false;
    writes[c] := false;
    occupied[c] := false;
    undefine head[c];
    undefine kind[c];
    if side[c] = UP & fifo[c].count > 0 then
      head[c] := fifo[c].item[0];
      if mode = SYNC & !syncing then
        -- one descriptor sets E, from the lowest carrier that has one
        syncing := true;
        first := c;
        pop[c] := true;
        kind[c] := WINDOW;
      elsif mode = RUN then
        kind[c] := classify(head[c].number, expected);
        pop[c] := kind[c] != WAITING;
      endif;
      writes[c] := pop[c] & !head[c].marker & kind[c] = WINDOW;
      if writes[c] then
        occupied[c] := board[head[c].number % ENTRIES].valid;
      endif;
    endif;
  end;
  if exists c : carrier_t do exists k : carrier_t do
       c < k & writes[c] & writes[k] & head[c].number % ENTRIES = head[k].number % ENTRIES
     endexists endexists then
    error "two ports write one entry";
  endif;

  -- resequencer: issue or skip at E
  entry_e := false;
  held_off := false;
  issue := false;
  skip := false;
  drain_skip := false;
  drain_done := false;
  if mode = RUN | mode = DRAIN then
    slot := expected % ENTRIES;
    -- an entry of a carrier in flush is cleared this cycle, so it is a skip
    entry_e := board[slot].valid & side[board[slot].carrier] != FLUSH;
    held_off := exists c : carrier_t do
                  writes[c] & head[c].number % ENTRIES = slot
                endexists;
    if BROKEN then
      held_off := false;
    endif;
    issue := entry_e & queue.count < ISSUE;
    cover entry_e & !issue "issue queue full holds E";
    cover board[slot].valid & !entry_e "flush clears the entry at E";
    if mode = RUN then
      floors_ok := floors_above();
      later := exists c : carrier_t do head_waiting(c) endexists;
      cover later "far-ahead descriptor held";
      later := later | entry_present();
      skip := !entry_e & !held_off & (floors_ok | (expire & later));
      cover held_off & !entry_e & (floors_ok | expire) "skip held off by a write to E";
      cover skip & floors_ok "skip on floors";
      cover skip & !floors_ok "skip on gap timeout";
    else
      drain_skip := !entry_e
                    & exists i : index_t do
                        board[i].valid & side[board[i].carrier] != FLUSH
                      endexists;
      drain_done := !entry_e & !drain_skip;
    endif;
  endif;

  -- reader: the macro samples this cycle's address, and the next one loads
  read_now := address;
  load := queue.count > 0 & downstream + (address.valid ? 1 : 0) < SKID;
  pop_queue := false;
  next.valid := false;
  undefine next.carrier;
  undefine next.slot;
  undefine next.number;
  undefine next.row;
  if load then
    next.valid := true;
    next.carrier := queue.item[0].carrier;
    next.slot := queue.item[0].slot;
    next.number := queue.item[0].number;
    next.row := row;
    pop_queue := row = ROWS - 1;
    cover row = 0 & address.valid & address.row = ROWS - 1 "segments read back to back";
  endif;

  -- restart handshake and release pointers
  for c : carrier_t do
    flush_start[c] := side[c] = UP & !rx_up[c];
    ack_fall[c] := side[c] = FLUSH & !in_flight(c);
    cover side[c] = FLUSH & in_flight(c) "flush waits for a read in flight";
    ack_rise[c] := side[c] = WAIT_UP & rx_up[c];
    freed[c] := side[c] = UP & done[c][release[c]];
  end;

  -- ---------------------------------------------------------------------
  -- Clock edge
  -- ---------------------------------------------------------------------

  -- macro read
  if read_now.valid then
    if contents[read_now.carrier][read_now.slot] != read_now.number then
      error "reader read a slot that holds another segment";
    endif;
    if read_now.row = ROWS - 1 & side[read_now.carrier] != FLUSH then
      finish_slot(read_now.carrier, read_now.slot);
    endif;
  endif;
  address := next;
  if load then
    if pop_queue then
      for i := 0 to ISSUE - 2 do
        if i + 1 < queue.count then
          queue.item[i] := queue.item[i + 1];
        endif;
      end;
      undefine queue.item[queue.count - 1];
      queue.count := queue.count - 1;
      row := 0;
    else
      row := row + 1;
    endif;
  endif;
  if ready & downstream > 0 then
    downstream := downstream - 1;
  endif;
  if read_now.valid then
    downstream := downstream + 1;
  endif;

  -- issue, skip and drain
  if issue then
    if board[slot].number != expected then
      error "issued entry holds another number's segment";
    endif;
    queue.item[queue.count].carrier := board[slot].carrier;
    queue.item[queue.count].slot := board[slot].slot;
    queue.item[queue.count].number := board[slot].number;
    queue.count := queue.count + 1;
    clear_entry(slot);
  endif;
  if drain_done then
    mode := SYNC;
    previous := expected;
    undefine expected;
  elsif issue | skip | drain_skip then
    expected := (expected + 1) % NUMBERS;
  endif;

  -- scoreboard writes, floors and lost flags
  if syncing then
    d := head[first];
    if !isundefined(previous) then
      if above(previous, d.number) then
        error "E set below a number already passed";
      endif;
      cover true "E set again after drain";
      undefine previous;
    endif;
    mode := RUN;
    expected := d.number;
    e_now := d.number;
    for c : carrier_t do
      lost[c] := false;
      floor[c] := d.number;
    end;
  endif;
  for c : carrier_t do
    if pop[c] then
      d := head[c];
      pop_fifo(c);
      if writes[c] then
        if occupied[c] then
          error "segment written over a valid entry";
        endif;
        board[d.number % ENTRIES].valid := true;
        board[d.number % ENTRIES].carrier := c;
        board[d.number % ENTRIES].slot := d.slot;
        board[d.number % ENTRIES].number := d.number;
      elsif !d.marker then
        cover true "late descriptor discarded";
        finish_slot(c, d.slot);
      endif;
      if kind[c] = WINDOW | distance(e_now, d.number) < ENTRIES then
        if lost[c] | above(following(d), floor[c]) then
          floor[c] := following(d);
        endif;
        lost[c] := false;
      elsif !lost[c] & above(following(d), floor[c]) then
        floor[c] := following(d);
      endif;
    endif;
  end;
  if silent < CARRIERS then
    lost[silent] := true;
    losses := losses + 1;
  endif;

  -- slot release and flush
  for c : carrier_t do
    if freed[c] then
      if owner[c][release[c]] != DONE then
        error "slot released before its read";
      endif;
      owner[c][release[c]] := FREE;
      done[c][release[c]] := false;
      release[c] := (release[c] + 1) % SLOTS;
      -- a receiver in restart takes no release count until the handshake ends
      if rx_state[c] = RUNNING then
        used[c] := used[c] - 1;
      endif;
    endif;
    if flush_start[c] then
      side[c] := FLUSH;
    elsif side[c] = FLUSH then
      for i : index_t do
        if board[i].valid & board[i].carrier = c then
          clear_entry(i);
        endif;
      end;
      fifo[c].count := 0;
      undefine fifo[c].item;
      for s : slot_t do
        done[c][s] := false;
      end;
      release[c] := 0;
      if ack_fall[c] then
        side[c] := WAIT_UP;
        core_ack[c] := false;
        for s : slot_t do
          owner[c][s] := FREE;
        end;
      endif;
    elsif ack_rise[c] then
      side[c] := UP;
      core_ack[c] := true;
      lost[c] := false;
      if mode != SYNC then
        floor[c] := expected;
      endif;
    endif;
  end;

  -- rule 4 after every carrier is lost or down
  if mode = RUN then
    all_gone := forall c : carrier_t do !live(c) endforall;
    if all_gone then
      mode := DRAIN;
    endif;
  endif;

  -- ---------------------------------------------------------------------
  -- Receivers and far end
  -- ---------------------------------------------------------------------

  for c : carrier_t do
    if rx_state[c] = START & !core_ack[c] then
      rx_state[c] := OFFER;
      rx_up[c] := true;
    elsif rx_state[c] = OFFER & core_ack[c] then
      rx_state[c] := RUNNING;
    endif;
  end;

  if event = SEGMENT then
    if rx_state[target] = RUNNING & used[target] < SLOTS & fifo[target].count < FIFO then
      if owner[target][write_ptr[target]] != FREE then
        error "receiver overwrote a slot that was not released";
      endif;
      cover !isundefined(contents[target][write_ptr[target]]) "slot reused";
      owner[target][write_ptr[target]] := HELD;
      contents[target][write_ptr[target]] := (given % NUMBERS);
      d.marker := false;
      d.number := given % NUMBERS;
      d.slot := write_ptr[target];
      push_fifo(target, d);
      write_ptr[target] := (write_ptr[target] + 1) % SLOTS;
      used[target] := used[target] + 1;
    endif;
    given := given + 1;
  elsif event = MARKER then
    if rx_state[target] = RUNNING & fifo[target].count < FIFO then
      d.marker := true;
      d.number := given % NUMBERS;
      d.slot := 0;
      push_fifo(target, d);
    endif;
  elsif event = LOSS then
    given := given + 1;
  elsif event = RESET then
    resets := resets + 1;
    rx_state[target] := START;
    rx_up[target] := false;
    write_ptr[target] := 0;
    used[target] := 0;
  endif;
end;

endruleset;

-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

startstate "core and receiver reset"
begin
  given := 0;
  resets := 0;
  losses := 0;
  for c : carrier_t do
    rx_state[c] := OFFER;
    rx_up[c] := true;
    write_ptr[c] := 0;
    used[c] := 0;
    fifo[c].count := 0;
    undefine fifo[c].item;
    side[c] := WAIT_UP;
    core_ack[c] := false;
    undefine floor[c];
    lost[c] := false;
    release[c] := 0;
    for s : slot_t do
      done[c][s] := false;
      owner[c][s] := FREE;
      undefine contents[c][s];
    end;
  end;
  for i : index_t do
    clear_entry(i);
  end;
  mode := SYNC;
  undefine expected;
  queue.count := 0;
  undefine queue.item;
  row := 0;
  address.valid := false;
  undefine address.carrier;
  undefine address.slot;
  undefine address.number;
  undefine address.row;
  downstream := 0;
  undefine previous;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "no valid entry behind E"
  mode = SYNC
  | forall i : index_t do
      !board[i].valid | classify(board[i].number, expected) = WINDOW
    endforall;

invariant "issued reads follow E"
  mode = SYNC
  | forall i : 0..ISSUE-1 do
      i >= queue.count | above(expected, queue.item[i].number)
    endforall;

invariant "issued reads in increasing order"
  (forall i : 0..ISSUE-2 do
     i + 1 >= queue.count | above(queue.item[i + 1].number, queue.item[i].number)
   endforall)
  & (!address.valid | queue.count = 0 | row > 0
     | above(queue.item[0].number, address.number));

liveness "traffic can always drain"
  quiet();
