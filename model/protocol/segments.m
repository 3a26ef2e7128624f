-- ---------------------------------------------------------------------------
-- segments.m : segment messages over bonded carriers
-- ---------------------------------------------------------------------------

-- ---------------------------------------------------------------------------
-- Sizes and timing
-- ---------------------------------------------------------------------------

-- Time advances in ticks, and every timer below counts ticks. DELAY is the
-- largest differential delay of a channel, and at most one segment is cut per
-- tick, so the numbers given during a delay stay below ENTRIES as the window
-- sizing requires. GAP is above the delay, and MARKER plus DELAY is below
-- SILENCE, as the register settings must be.

const
  CARRIERS : 2;
  ENTRIES  : 4;
  LAPS     : 8;
  NUMBERS  : ENTRIES * LAPS;
  SEGMENTS : 6;
  FIRST    : NUMBERS - 3;
  QUEUE    : 2;
  CHANNEL  : 3;
  DELAY    : 1;
  GAP      : 2;
  MARKER   : 2;
  SILENCE  : 5;
  STALL    : SILENCE + 1;
  BROKEN   : false;

type
  carrier_t : 0..CARRIERS-1;
  number_t  : 0..NUMBERS-1;
  ordinal_t : 0..SEGMENTS-1;
  count_t   : 0..SEGMENTS;
  index_t   : 0..ENTRIES-1;
  class_t   : enum { WINDOW, WAITING, LATE };
  mode_t    : enum { SYNC, RUN, DRAIN };

  message_t : record
    marker  : boolean;
    number  : number_t;
    ordinal : ordinal_t;
    age     : 0..DELAY;
  end;

  channel_t : record
    count : 0..CHANNEL;
    item  : array [0..CHANNEL-1] of message_t;
  end;

  queue_t : record
    count   : 0..QUEUE;
    ordinal : array [0..QUEUE-1] of ordinal_t;
  end;

  entry_t : record
    valid   : boolean;
    carrier : carrier_t;
    ordinal : ordinal_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- mapper
  created   : count_t;
  cut       : boolean;
  given     : count_t;
  txqueue   : array [carrier_t] of queue_t;
  idle      : array [carrier_t] of 0..MARKER;

  -- carriers, each one in-order channel into its descriptor FIFO
  link      : array [carrier_t] of channel_t;

  -- resequencer
  mode      : mode_t;
  expected  : number_t;
  board     : array [index_t] of entry_t;
  floor     : array [carrier_t] of number_t;
  lost      : array [carrier_t] of boolean;
  silence   : array [carrier_t] of 0..SILENCE-1;
  gap       : 0..GAP;

  -- observer
  lossy     : boolean;
  synced_at : count_t;
  previous  : number_t;
  stall     : 0..STALL;

-- ---------------------------------------------------------------------------
-- Sequence arithmetic
-- ---------------------------------------------------------------------------

function number_of(k : count_t) : number_t;
begin
  return (FIRST + k) % NUMBERS;
end;

function distance(a : number_t; b : number_t) : number_t;
begin
  return (a + NUMBERS - b) % NUMBERS;
end;

function above(a : number_t; b : number_t) : boolean;
begin
  return distance(a, b) > 0 & distance(a, b) < NUMBERS / 2;
end;

-- classification against E, as the lap difference and index compare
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

function following(m : message_t) : number_t;
begin
  if m.marker then return m.number; else return (m.number + 1) % NUMBERS; endif;
end;

-- the broken variant numbers segments as they are cut, ahead of scheduling
function marker_number() : number_t;
begin
  if BROKEN then return number_of(created); else return number_of(given); endif;
end;

-- ---------------------------------------------------------------------------
-- Conditions
-- ---------------------------------------------------------------------------

function entry_present() : boolean;
begin
  return exists i : index_t do board[i].valid endexists;
end;

function head_waiting(c : carrier_t) : boolean;
begin
  return mode = RUN & link[c].count > 0
         & classify(link[c].item[0].number, expected) = WAITING;
end;

function can_pop(c : carrier_t) : boolean;
begin
  return link[c].count > 0 & (mode = SYNC | (mode = RUN & !head_waiting(c)));
end;

function floors_above() : boolean;
begin
  return (exists c : carrier_t do !lost[c] endexists)
         & (forall c : carrier_t do lost[c] | above(floor[c], expected) endforall);
end;

function traffic_pending() : boolean;
begin
  return above(number_of(given), expected);
end;

-- every step but a tick takes no time, and a tick waits until none is due
function step_due() : boolean;
begin
  return mode = DRAIN
         | (mode = RUN & (board[expected % ENTRIES].valid | floors_above() | gap = GAP))
         | exists c : carrier_t do
             (created > given & txqueue[c].count < QUEUE)
             | txqueue[c].count > 0
             | idle[c] = MARKER
             | (can_pop(c) & link[c].item[0].age = DELAY)
           endexists;
end;

-- ---------------------------------------------------------------------------
-- Actions
-- ---------------------------------------------------------------------------

procedure send(c : carrier_t; m : message_t; kept : boolean);
begin
  if !kept | link[c].count = CHANNEL then
    cover kept "descriptor FIFO overflows";
    lossy := true;
  else
    link[c].item[link[c].count] := m;
    link[c].count := link[c].count + 1;
  endif;
end;

procedure drop_head(c : carrier_t);
begin
  for i := 0 to CHANNEL - 2 do
    if i + 1 < link[c].count then
      link[c].item[i] := link[c].item[i + 1];
    endif;
  end;
  undefine link[c].item[link[c].count - 1];
  link[c].count := link[c].count - 1;
end;

procedure advance();
begin
  cover expected = NUMBERS - 1 "E wraps its lap";
  expected := (expected + 1) % NUMBERS;
  gap := 0;
  stall := 0;
end;

procedure rejoin(c : carrier_t; n : number_t);
begin
  cover true "lost carrier rejoins";
  lost[c] := false;
  silence[c] := 0;
  floor[c] := n;
end;

procedure raise_floor(c : carrier_t; n : number_t);
begin
  if above(n, floor[c]) then
    floor[c] := n;
  endif;
end;

-- carrier core pops the head of its descriptor FIFO
procedure accept(c : carrier_t);
var
  m    : message_t;
  kind : class_t;
  slot : index_t;
begin
  m := link[c].item[0];
  drop_head(c);

  kind := classify(m.number, expected);

  if kind = LATE & !m.marker then
    assert lossy | m.ordinal < synced_at "segment arrived late on a lossless link";
    cover true "late segment discarded";
  endif;

  if kind = WINDOW & !m.marker then
    slot := m.number % ENTRIES;
    if board[slot].valid then
      error "segment written over a valid entry";
    endif;
    board[slot].valid := true;
    board[slot].carrier := c;
    board[slot].ordinal := m.ordinal;
  endif;

  -- A marker of a slow carrier is often a few numbers behind E when it
  -- arrives. Anything less than ENTRIES behind E therefore restarts the
  -- silence timer, as it would rejoin a lost carrier, and only far-behind
  -- numbers leave the timer running.
  if kind = WINDOW | distance(expected, m.number) < ENTRIES then
    cover kind = LATE & m.marker & !lost[c] "late marker restarts silence";
    if lost[c] then
      rejoin(c, following(m));
    else
      silence[c] := 0;
      raise_floor(c, following(m));
    endif;
  elsif !lost[c] then
    raise_floor(c, following(m));
  endif;
end;

-- ---------------------------------------------------------------------------
-- Mapper
-- ---------------------------------------------------------------------------

rule "segment cut"
  created < SEGMENTS & created = given & !cut
==>
begin
  created := created + 1;
  cut := true;
end;

ruleset c : carrier_t do

  rule "segment scheduled"
    created > given & txqueue[c].count < QUEUE
  ==>
  begin
    txqueue[c].ordinal[txqueue[c].count] := given;
    txqueue[c].count := txqueue[c].count + 1;
    given := given + 1;
  end;

endruleset;

-- ---------------------------------------------------------------------------
-- Transmitters and carriers
-- ---------------------------------------------------------------------------

-- A lost message is dropped as it is sent, because nothing sees it in flight.
ruleset c : carrier_t; kept : boolean do

  rule "segment sent"
    txqueue[c].count > 0
  ==>
  var
    m : message_t;
  begin
    m.marker := false;
    m.ordinal := txqueue[c].ordinal[0];
    m.number := number_of(m.ordinal);
    m.age := 0;
    send(c, m, kept);
    for i := 0 to QUEUE - 2 do
      if i + 1 < txqueue[c].count then
        txqueue[c].ordinal[i] := txqueue[c].ordinal[i + 1];
      endif;
    end;
    undefine txqueue[c].ordinal[txqueue[c].count - 1];
    txqueue[c].count := txqueue[c].count - 1;
    idle[c] := 0;
  end;

  rule "marker sent"
    txqueue[c].count = 0 & idle[c] = MARKER
  ==>
  var
    m : message_t;
  begin
    m.marker := true;
    m.number := marker_number();
    undefine m.ordinal;
    m.age := 0;
    send(c, m, kept);
    idle[c] := 0;
  end;

endruleset;

-- ---------------------------------------------------------------------------
-- Carrier cores
-- ---------------------------------------------------------------------------

ruleset c : carrier_t do

  -- first arrival after reset or drain sets E
  rule "descriptor sets E"
    mode = SYNC & link[c].count > 0
  ==>
  begin
    expected := link[c].item[0].number;
    if !isundefined(previous) then
      if above(previous, expected) then
        error "E set below a number already passed";
      endif;
      cover true "E set again after drain";
      undefine previous;
    endif;
    if link[c].item[0].marker then
      synced_at := distance(expected, FIRST);
    else
      synced_at := link[c].item[0].ordinal;
    endif;
    mode := RUN;
    gap := 0;
    stall := 0;
    for d : carrier_t do
      lost[d] := false;
      silence[d] := 0;
      floor[d] := expected;
    end;
    accept(c);
  end;

  rule "descriptor popped"
    mode = RUN & link[c].count > 0 & !head_waiting(c)
  ==>
  begin
    accept(c);
  end;

endruleset;

-- ---------------------------------------------------------------------------
-- Resequencer
-- ---------------------------------------------------------------------------

rule "entry issued"
  (mode = RUN | mode = DRAIN) & board[expected % ENTRIES].valid
==>
var
  slot : index_t;
  k    : ordinal_t;
begin
  slot := expected % ENTRIES;
  k := board[slot].ordinal;
  if number_of(k) != expected then
    error "issued entry holds another number's segment";
  endif;
  board[slot].valid := false;
  undefine board[slot].carrier;
  undefine board[slot].ordinal;
  advance();
end;

rule "number skipped"
  mode = RUN & !board[expected % ENTRIES].valid & (floors_above() | gap = GAP)
==>
begin
  assert lossy "number skipped on a lossless link";
  cover floors_above() "skip on floors";
  cover !floors_above() "skip on gap timeout";
  advance();
end;

rule "drain skip"
  mode = DRAIN & !board[expected % ENTRIES].valid & entry_present()
==>
begin
  advance();
end;

rule "drain done"
  mode = DRAIN & !entry_present()
==>
begin
  mode := SYNC;
  previous := expected;
  undefine expected;
  gap := 0;
  stall := 0;
  for c : carrier_t do
    undefine lost[c];
    undefine silence[c];
    undefine floor[c];
  end;
end;

-- ---------------------------------------------------------------------------
-- Time
-- ---------------------------------------------------------------------------

rule "tick"
  !step_due()
==>
var
  later : boolean;
begin
  cut := false;
  for c : carrier_t do
    for i := 0 to CHANNEL - 1 do
      if i < link[c].count & link[c].item[i].age < DELAY then
        link[c].item[i].age := link[c].item[i].age + 1;
      endif;
    end;
    if txqueue[c].count = 0 & idle[c] < MARKER then
      idle[c] := idle[c] + 1;
    endif;
  end;

  if mode = RUN then
    -- gap timer
    later := entry_present() | exists c : carrier_t do head_waiting(c) endexists;
    if !board[expected % ENTRIES].valid & later & gap < GAP then
      gap := gap + 1;
    endif;

    -- silence timers
    for c : carrier_t do
      if !lost[c] then
        if silence[c] = SILENCE - 1 then
          assert lossy "carrier declared lost on a lossless link";
          cover true "carrier declared lost";
          lost[c] := true;
          undefine silence[c];
          undefine floor[c];
        else
          silence[c] := silence[c] + 1;
        endif;
      endif;
    end;

    if forall c : carrier_t do lost[c] endforall then
      mode := DRAIN;
    endif;

    -- progress bound
    if traffic_pending() then
      if stall = STALL then
        error "E held while traffic flows";
      endif;
      stall := stall + 1;
    endif;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

startstate "core reset"
begin
  created := 0;
  cut := false;
  given := 0;
  for c : carrier_t do
    txqueue[c].count := 0;
    undefine txqueue[c].ordinal;
    idle[c] := 0;
    link[c].count := 0;
    undefine link[c].item;
    undefine lost[c];
    undefine silence[c];
    undefine floor[c];
  end;
  mode := SYNC;
  undefine expected;
  for i : index_t do
    board[i].valid := false;
    undefine board[i].carrier;
    undefine board[i].ordinal;
  end;
  gap := 0;
  lossy := false;
  undefine synced_at;
  undefine previous;
  stall := 0;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

-- Every number up to the last one given has been passed by E, and no skip or
-- late segment was allowed on the way, so each segment went out in order.
invariant "lossless link delivers every segment"
  (!lossy & given = SEGMENTS & !entry_present()
   & (forall c : carrier_t do
        txqueue[c].count = 0
        & forall i : 0..CHANNEL-1 do i >= link[c].count | link[c].item[i].marker endforall
      endforall))
  -> mode = RUN & expected = number_of(SEGMENTS);

cover "far-ahead descriptor held"
  exists c : carrier_t do head_waiting(c) endexists;

cover "lossless run completes"
  !lossy & mode = RUN & expected = number_of(SEGMENTS);
