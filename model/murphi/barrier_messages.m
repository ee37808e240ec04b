const
  CHIPS: 3;
  LINKS: 6;
  LAST_NAMED: 1;
  CREDIT_MIN: -8;
  CREDIT_MAX: 7;
  LINK_DEPTH: 12;

  -- rules broken on purpose, each with the check that must fail
  FIX: 0;
  START_KEEPS_CREDITS: 1;       -- arrival from another run counted
  START_CLEARS_CREDITS: 2;      -- parity check fired
  HALT_NEXT_STEP: 3;            -- deadlock
  HALT_END_OF_REPETITION: 4;    -- deadlock
  SWAP_END_OF_REPETITION: 5;    -- arrival counted for another step
  NO_ABORT: 6;                  -- deadlock
  CLEAR_BEFORE_QUIET: 7;        -- parity check fired
  PARITY_WITHOUT_CREDIT: 8;     -- parity check fired
  LOOSE_SCHEDULE: 9;            -- arrival credit underflow
  LINK_REORDER: 10;             -- arrive words counted out of order
  FLAG_AT_ZERO: 11;             -- release before a masked arrival
  HOST_SKIPS_IDLE: 12;          -- CLEAR_CREDITS refused in the host procedure
  HALT_ACCEPTS_PASSED: 13;      -- an armed halt is never passed

  VARIANT: FIX;

type
  chip_id: 0..CHIPS-1;
  link_id: 0..LINKS-1;
  schedule_id: 0..1;
  step_id: 0..2;
  repetition_count: 0..LAST_NAMED+1;
  named_repetition: 0..LAST_NAMED;
  credit_value: CREDIT_MIN..CREDIT_MAX;
  session_id: 0..1;
  bit: 0..1;
  barrier_state: enum {IDLE, RUN};
  host_phase: enum {STOPPED, CLEARING, STARTING, RUNNING, SWAPPING, HALTING,
                    ABORTING, WAITING};

  -- session, schedule, step and repetition of the sender, packed
  step_tag: 0..2*2*3*(LAST_NAMED+2)-1;

  arrive_word: record
    parity: bit;
    origin: step_tag;
  end;

  link_state: record
    count: 0..LINK_DEPTH;
    word: array[0..LINK_DEPTH-1] of arrive_word;
    last: step_tag;
  end;

  barrier_record: record
    state: barrier_state;
    schedule: schedule_id;
    step: step_id;
    repetition: repetition_count;
    parity: bit;
    credit: array[chip_id] of credit_value;
    halt_armed: boolean;
    halt_at: named_repetition;
    swap_armed: boolean;
    swap_at: named_repetition;
    arrive_sent: boolean;

    -- ghost state
    session: session_id;
    owed: array[chip_id] of array[0..CREDIT_MAX-1] of step_tag;
  end;

  host_record: record
    phase: host_phase;
    next: chip_id;
    session: session_id;
    swapping: boolean;
    swap_at: named_repetition;
    halt_at: named_repetition;
    swap_missed: boolean;
  end;

var
  chip: array[chip_id] of barrier_record;
  link: array[link_id] of link_state;
  host: host_record;

-- schedules
function last_step(s: schedule_id): step_id;
begin
  if s = 0 then
    return 2;
  end;
  return 1;
end;

function mask_bits(c: chip_id; s: schedule_id; i: step_id): 0..7;
begin
  if VARIANT = LOOSE_SCHEDULE & c = 2 then
    return 0;
  end;
  switch c * 6 + s * 3 + i
    case 0: return 6;
    case 1: return 4;
    case 2: return 4;
    case 3: return 6;
    case 4: return 0;
    case 6: return 1;
    case 7: return 4;
    case 8: return 0;
    case 9: return 4;
    case 10: return 1;
    case 12: return 0;
    case 13: return 3;
    case 14: return 1;
    case 15: return 1;
    case 16: return 2;
  else
    error "no such schedule step";
  end;
  return 0;
end;

function waits_for(c: chip_id; d: chip_id): boolean;
begin
  -- the local array is in every done mask
  if c = d then
    return true;
  end;
  return ((mask_bits(c, chip[c].schedule, chip[c].step) >> d) & 1) = 1;
end;

function flag(x: credit_value): boolean;
begin
  if VARIANT = FLAG_AT_ZERO then
    return x >= 0;
  end;
  return x > 0;
end;

function odd(x: credit_value): bit;
begin
  if x % 2 = 0 then
    return 0;
  end;
  return 1;
end;

function lane(s: chip_id; r: chip_id): link_id;
begin
  if r > s then
    return s * 2 + r - 1;
  end;
  return s * 2 + r;
end;

function all_idle(): boolean;
begin
  return forall c: chip_id do chip[c].state = IDLE endforall;
end;

function quiet(): boolean;
begin
  return forall l: link_id do link[l].count = 0 endforall;
end;

-- step tags
function make_tag(session: session_id; schedule: schedule_id; step: step_id;
                  repetition: repetition_count): step_tag;
begin
  return ((session * 2 + schedule) * 3 + step) * (LAST_NAMED + 2) + repetition;
end;

function tag_repetition(t: step_tag): repetition_count;
begin
  return t % (LAST_NAMED + 2);
end;

function tag_step(t: step_tag): step_id;
begin
  return (t / (LAST_NAMED + 2)) % 3;
end;

function tag_schedule(t: step_tag): schedule_id;
begin
  return (t / (3 * (LAST_NAMED + 2))) % 2;
end;

function tag_session(t: step_tag): session_id;
begin
  return t / (6 * (LAST_NAMED + 2));
end;

function own_tag(c: chip_id): step_tag;
begin
  return make_tag(chip[c].session, chip[c].schedule, chip[c].step, chip[c].repetition);
end;

function follows(t: step_tag; previous: step_tag): boolean;
var
  repetition: repetition_count;
begin
  if tag_session(t) != tag_session(previous) then
    return false;
  end;
  if tag_step(previous) < last_step(tag_schedule(previous)) then
    return t = previous + LAST_NAMED + 2;
  end;
  repetition := tag_repetition(previous);
  if repetition <= LAST_NAMED then
    repetition := repetition + 1;
  end;
  return tag_step(t) = 0 & tag_repetition(t) = repetition &
         (tag_schedule(t) = tag_schedule(previous) | tag_schedule(t) = 1);
end;

-- credit update
procedure count_arrival(r: chip_id; s: chip_id; origin: step_tag);
var old: credit_value;
begin
  old := chip[r].credit[s];
  if old = CREDIT_MAX then
    error "arrival credit overflow";
  end;
  cover "arrival counted while idle" r != s & chip[r].state = IDLE;
  cover "remote two steps ahead" old = 1 & r != s;
  cover "remote two steps behind" old = -2;
  if old >= 0 then
    chip[r].owed[s][old] := origin;
  end;
  chip[r].credit[s] := old + 1;
end;

procedure drop_owed(c: chip_id; s: chip_id);
begin
  for k := 0 to CREDIT_MAX - 2 do
    if isundefined(chip[c].owed[s][k + 1]) then
      undefine chip[c].owed[s][k];
    else
      chip[c].owed[s][k] := chip[c].owed[s][k + 1];
    end;
  end;
  undefine chip[c].owed[s][CREDIT_MAX - 1];
end;

procedure clear_credits(c: chip_id);
begin
  for s: chip_id do
    chip[c].credit[s] := 0;
    undefine chip[c].owed[s];
  end;
  chip[c].parity := 0;
end;

-- registers without meaning in idle
procedure settle(c: chip_id);
begin
  if chip[c].state = IDLE then
    undefine chip[c].schedule;
    undefine chip[c].step;
    undefine chip[c].session;
    chip[c].arrive_sent := false;
  end;
end;

procedure disarm(c: chip_id);
begin
  chip[c].halt_armed := false;
  undefine chip[c].halt_at;
  chip[c].swap_armed := false;
  undefine chip[c].swap_at;
end;

-- tx_arrive, as soon as the done part of the mask is met
procedure send_arrive(c: chip_id);
var
  word: arrive_word;
  l: link_id;
begin
  if chip[c].state = RUN & !chip[c].arrive_sent & flag(chip[c].credit[c]) then
    word.parity := chip[c].parity;
    word.origin := own_tag(c);
    for d: chip_id do
      if d != c then
        l := lane(c, d);
        if link[l].count = LINK_DEPTH then
          error "link holds more arrive words than the model allows";
        end;
        link[l].word[link[l].count] := word;
        link[l].count := link[l].count + 1;
      end;
    end;
    chip[c].arrive_sent := true;
  end;
end;

-- the array runs the step it was released into and pulses done
procedure array_step(c: chip_id);
begin
  count_arrival(c, c, own_tag(c));
  send_arrive(c);
end;

-- host commands
procedure command_clear(c: chip_id);
begin
  if chip[c].state != IDLE then
    error "CLEAR_CREDITS refused in the host procedure";
  end;
  clear_credits(c);
end;

procedure command_start(c: chip_id);
begin
  if chip[c].state != IDLE then
    error "START refused in the host procedure";
  end;
  if VARIANT = START_CLEARS_CREDITS then
    clear_credits(c);
  end;
  chip[c].state := RUN;
  chip[c].schedule := 0;
  chip[c].step := 0;
  chip[c].repetition := 0;
  chip[c].arrive_sent := false;
  chip[c].session := host.session;
  array_step(c);
end;

procedure command_halt(c: chip_id; r: named_repetition; var accepted: boolean);
begin
  accepted := false;
  if chip[c].state = RUN then
    if VARIANT = HALT_NEXT_STEP | VARIANT = HALT_END_OF_REPETITION then
      chip[c].halt_armed := true;
      accepted := true;
    elsif r >= chip[c].repetition | VARIANT = HALT_ACCEPTS_PASSED then
      chip[c].halt_armed := true;
      chip[c].halt_at := r;
      accepted := true;
    end;
  end;
end;

procedure command_swap(c: chip_id; r: named_repetition; var accepted: boolean);
begin
  accepted := false;
  if chip[c].state = RUN then
    if VARIANT = SWAP_END_OF_REPETITION then
      chip[c].swap_armed := true;
      accepted := true;
    elsif r >= chip[c].repetition then
      chip[c].swap_armed := true;
      chip[c].swap_at := r;
      accepted := true;
    end;
  end;
end;

procedure command_abort(c: chip_id);
begin
  cover "abort of a chip waiting for a masked arrival"
    chip[c].state = RUN &
    exists d: chip_id do waits_for(c, d) & !flag(chip[c].credit[d]) endexists;
  chip[c].state := IDLE;
  disarm(c);
  settle(c);
end;

-- release
procedure release(c: chip_id);
var
  finished: repetition_count;
  head: step_tag;
  halts: boolean;
begin
  for d: chip_id do
    if waits_for(c, d) & chip[c].credit[d] <= 0 then
      error "release before a masked arrival";
    end;
    if chip[c].credit[d] > 0 then
      head := chip[c].owed[d][0];
      if tag_session(head) != chip[c].session then
        error "arrival from another run counted";
      end;
      if head != own_tag(c) & !host.swap_missed then
        error "arrival counted for another step";
      end;
      drop_owed(c, d);
    end;
    if chip[c].credit[d] = CREDIT_MIN then
      error "arrival credit underflow";
    end;
    chip[c].credit[d] := chip[c].credit[d] - 1;
  end;

  chip[c].parity := 1 - chip[c].parity;
  chip[c].arrive_sent := false;

  -- step and repetition
  halts := chip[c].halt_armed & VARIANT = HALT_NEXT_STEP;
  if chip[c].step = last_step(chip[c].schedule) then
    finished := chip[c].repetition;
    if chip[c].repetition <= LAST_NAMED then
      chip[c].repetition := chip[c].repetition + 1;
    end;
    chip[c].step := 0;
    if chip[c].swap_armed then
      if VARIANT = SWAP_END_OF_REPETITION | chip[c].swap_at = finished then
        cover "swap at the named repetition" VARIANT = FIX & chip[c].swap_at = finished;
        chip[c].schedule := 1;
        chip[c].swap_armed := false;
        undefine chip[c].swap_at;
      end;
    end;
    if host.swapping & VARIANT != SWAP_END_OF_REPETITION then
      if host.swap_at = finished & chip[c].schedule = 0 then
        host.swap_missed := true;
      end;
    end;
    if chip[c].halt_armed then
      if VARIANT = HALT_END_OF_REPETITION then
        halts := true;
      elsif VARIANT != HALT_NEXT_STEP then
        halts := chip[c].halt_at = finished;
      end;
    end;
  else
    chip[c].step := chip[c].step + 1;
  end;

  if halts then
    cover "halt at the named repetition" VARIANT = FIX & chip[c].halt_at = finished;
    chip[c].state := IDLE;
    disarm(c);
  end;
  if chip[c].state = RUN then
    array_step(c);
  end;
  settle(c);
end;

startstate "reset"
begin
  for c: chip_id do
    chip[c].state := IDLE;
    chip[c].repetition := 0;
    chip[c].parity := 0;
    disarm(c);
    clear_credits(c);
    settle(c);
  end;
  for l: link_id do
    link[l].count := 0;
    undefine link[l].word;
    undefine link[l].last;
  end;
  host.phase := STOPPED;
  host.next := 0;
  host.session := 0;
  host.swapping := false;
  undefine host.swap_at;
  undefine host.halt_at;
  host.swap_missed := false;
end;

-- host procedure, one command at a time, chips in a fixed order
procedure host_next(done: host_phase);
begin
  if host.next = CHIPS - 1 then
    host.next := 0;
    host.phase := done;
  else
    host.next := host.next + 1;
  end;
end;

procedure host_refused();
begin
  if VARIANT = NO_ABORT then
    return;
  end;
  host.next := 0;
  host.phase := ABORTING;
end;

rule "host begins a run"
  (host.phase = STOPPED | host.phase = WAITING) &
  (VARIANT = HOST_SKIPS_IDLE | all_idle()) &
  (VARIANT = HOST_SKIPS_IDLE | VARIANT = CLEAR_BEFORE_QUIET | quiet())
==>
begin
  host.session := 1 - host.session;
  host.next := 0;
  host.swapping := false;
  undefine host.swap_at;
  undefine host.halt_at;
  host.swap_missed := false;
  for l: link_id do
    undefine link[l].last;
  end;
  if VARIANT = START_KEEPS_CREDITS | VARIANT = START_CLEARS_CREDITS then
    host.phase := STARTING;
  else
    host.phase := CLEARING;
  end;
end;

rule "host clears credits"
  host.phase = CLEARING
==>
begin
  command_clear(host.next);
  host_next(STARTING);
end;

rule "host starts"
  host.phase = STARTING
==>
begin
  command_start(host.next);
  host_next(RUNNING);
end;

ruleset r: named_repetition do
  rule "host decides to swap"
    host.phase = RUNNING & !host.swapping &
    (r = 0 | VARIANT != SWAP_END_OF_REPETITION)
  ==>
  begin
    host.swapping := true;
    host.swap_at := r;
    -- a chip already past r will refuse, and the run is void from there
    if VARIANT != SWAP_END_OF_REPETITION then
      if exists c: chip_id do chip[c].repetition > r endexists then
        host.swap_missed := true;
      end;
    end;
    host.phase := SWAPPING;
  end;

  rule "host decides to halt"
    host.phase = RUNNING &
    (r = 0 | (VARIANT != HALT_NEXT_STEP & VARIANT != HALT_END_OF_REPETITION))
  ==>
  begin
    host.halt_at := r;
    host.phase := HALTING;
  end;
end;

rule "host decides to abort"
  host.phase = RUNNING & VARIANT != NO_ABORT
==>
begin
  host.phase := ABORTING;
end;

rule "host arms swap"
  host.phase = SWAPPING
==>
var accepted: boolean;
begin
  command_swap(host.next, host.swap_at, accepted);
  host_next(RUNNING);
  cover "SWAP_AT refused" !accepted;
  if !accepted then
    host_refused();
  end;
end;

rule "host arms halt"
  host.phase = HALTING
==>
var accepted: boolean;
begin
  command_halt(host.next, host.halt_at, accepted);
  host_next(WAITING);
  cover "HALT_AT refused" !accepted;
  if !accepted then
    host_refused();
  end;
end;

rule "host aborts"
  host.phase = ABORTING
==>
begin
  command_abort(host.next);
  host_next(WAITING);
end;

-- chips
ruleset c: chip_id do
  rule "release"
    chip[c].state = RUN & chip[c].arrive_sent &
    forall d: chip_id do !waits_for(c, d) | flag(chip[c].credit[d]) endforall
  ==>
  begin
    release(c);
  end;
end;

ruleset s: chip_id; r: chip_id; overtaken: boolean do
  rule "receive arrive"
    s != r & link[lane(s, r)].count > 0 &
    (!overtaken | (VARIANT = LINK_REORDER & link[lane(s, r)].count > 1))
  ==>
  var
    l: link_id;
    word: arrive_word;
    expected: bit;
  begin
    l := lane(s, r);
    if overtaken then
      word := link[l].word[1];
      link[l].word[1] := link[l].word[0];
    else
      word := link[l].word[0];
    end;
    for j := 0 to LINK_DEPTH - 2 do
      link[l].word[j] := link[l].word[j + 1];
    end;
    undefine link[l].word[LINK_DEPTH - 1];
    link[l].count := link[l].count - 1;

    if tag_session(word.origin) = host.session then
      if isundefined(link[l].last) then
        if word.origin != make_tag(host.session, 0, 0, 0) then
          error "arrive words counted out of order";
        end;
      elsif !follows(word.origin, link[l].last) then
        error "arrive words counted out of order";
      end;
      link[l].last := word.origin;
    end;

    if VARIANT = PARITY_WITHOUT_CREDIT then
      expected := chip[r].parity;
    else
      expected := chip[r].parity ^ odd(chip[r].credit[s]);
    end;
    if word.parity != expected then
      error "parity check fired";
    end;

    count_arrival(r, s, word.origin);
  end;
end;

invariant "an armed halt is never passed"
  forall c: chip_id do
    chip[c].halt_armed & !isundefined(chip[c].halt_at) ->
      chip[c].repetition <= chip[c].halt_at
  endforall;
