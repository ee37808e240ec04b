const
  SOURCES: 3;
  CLUSTER: 2;
  STEPS: 2;
  LEAD: 2;
  CREDIT_MIN: -8;
  CREDIT_MAX: 7;

  -- rules broken on purpose, each with the check that must fail
  FIX: 0;
  RELEASE_DROPS_ARRIVAL: 1;     -- credit differs from arrivals less releases
  CLEAR_KEEPS_ARRIVAL: 2;       -- credit differs from arrivals less releases
  LATE_FLAGS: 3;                -- release later than two cycles with every mask met
  COMPARE_IN_CYCLE_A: 4;        -- release before a masked arrival
  PARITY_AFTER_UPDATE: 5;       -- parity check fired
  BANK_LATE: 6;                 -- mask from the wrong bank or step
  TX_ARRIVE_YIELDS: 7;          -- step released without tx_arrive
  ABORT_AFTER_RELEASE: 8;       -- release in an ABORT cycle

  VARIANT: FIX;

type
  source: 0..SOURCES-1;
  slot: 0..CLUSTER-1;
  step_id: 0..STEPS-1;
  bank_id: 0..1;
  mask_word: 0..7;
  credit_value: CREDIT_MIN..CREDIT_MAX;
  bit: 0..1;
  barrier_state: enum {IDLE, RUN};
  loop_cycle: enum {CYCLE_A, CYCLE_B};
  command: enum {NONE, START, ABORT, CLEAR_CREDITS, ARM_SWAP, ARM_HALT};

var
  state: barrier_state;
  cycle: loop_cycle;
  step: step_id;
  bank: bank_id;
  mask: mask_word;
  credit: array[source] of credit_value;
  flag: array[source] of boolean;
  parity: bit;
  release_out: boolean;
  tx_arrive: boolean;
  tx_parity: bit;
  arrive_sent: boolean;
  swap_armed: boolean;
  halt_armed: boolean;

  -- ghost state
  balance: array[source] of credit_value;
  word_parity: array[slot] of bit;
  array_busy: boolean;
  spec_bank: bank_id;
  spec_step: step_id;
  since: 0..7;
  starved: boolean;
  cleared: boolean;

-- schedule banks, bit s waits for source s, bit 2 is the done part
function schedule(b: bank_id; i: step_id): mask_word;
begin
  if b = 0 & i = 0 then
    return 7;
  elsif b = 0 then
    return 2;
  elsif i = 0 then
    return 1;
  end;
  return 6;
end;

function masked(m: mask_word; s: source): boolean;
begin
  return ((m >> s) & 1) = 1;
end;

function odd(x: credit_value): bit;
begin
  if x % 2 = 0 then
    return 0;
  end;
  return 1;
end;

startstate "reset"
begin
  state := IDLE;
  undefine cycle;
  undefine step;
  bank := 1;
  undefine mask;
  for s: source do
    credit[s] := 0;
    flag[s] := false;
    balance[s] := 0;
  end;
  for s: slot do
    word_parity[s] := 0;
  end;
  parity := 0;
  release_out := false;
  tx_arrive := false;
  undefine tx_parity;
  arrive_sent := false;
  swap_armed := false;
  halt_armed := false;
  array_busy := false;
  spec_bank := 1;
  undefine spec_step;
  since := 0;
  starved := false;
  cleared := false;
end;

-- one core clock edge with its inputs
ruleset arrive0: boolean; arrive1: boolean; done: boolean; cmd: command do
  rule "clock"
    (!arrive0 | balance[0] < LEAD) &
    (!arrive1 | balance[1] < LEAD) &
    (!done | array_busy) &
    (cmd != START | (state = IDLE & cleared & !array_busy)) &
    (cmd != CLEAR_CREDITS | state = IDLE) &
    (cmd != ABORT | state = RUN) &
    (cmd != ARM_SWAP | (state = RUN & !swap_armed)) &
    (cmd != ARM_HALT | (state = RUN & !halt_armed))
  ==>
  var
    increment: array[source] of 0..1;
    ready: boolean;
    release: boolean;
    last: boolean;
    done_met: boolean;
    fire_tx: boolean;
    next_credit: array[source] of credit_value;
    expected: bit;
    spec_mask: mask_word;
  begin
    for s: source do
      increment[s] := 0;
    end;
    if arrive0 then
      increment[0] := 1;
    end;
    if arrive1 then
      increment[1] := 1;
    end;
    if done then
      increment[CLUSTER] := 1;
    end;

    -- compare and release
    ready := false;
    if state = RUN & (cycle = CYCLE_B | (VARIANT = COMPARE_IN_CYCLE_A & !isundefined(mask))) then
      ready := forall s: source do !masked(mask, s) | flag[s] endforall;
    end;
    release := ready & (cmd != ABORT | VARIANT = ABORT_AFTER_RELEASE);
    last := release & step = STEPS - 1;

    -- release checks
    if release then
      spec_mask := schedule(spec_bank, spec_step);
      for s: source do
        if masked(spec_mask, s) & balance[s] <= 0 then
          error "release before a masked arrival";
        end;
      end;
      if cmd = ABORT then
        error "release in an ABORT cycle";
      end;
      if since + 1 != 2 & !starved then
        error "release later than two cycles with every mask met";
      end;
      cover "release two cycles after the last" since + 1 = 2;
      cover "arrive word and release in one cycle" arrive0 | arrive1;
      cover "done pulse and release in one cycle" done;
      cover "swap at the last release" last & swap_armed;
      cover "halt at the last release" last & halt_armed;
    end;
    if state = RUN & cycle = CYCLE_B & !release then
      spec_mask := schedule(spec_bank, spec_step);
      if exists s: source do masked(spec_mask, s) & balance[s] <= 0 endexists then
        starved := true;
      end;
      cover "abort while waiting in cycle B" cmd = ABORT;
    end;

    done_met := state = RUN & cycle = CYCLE_B & (!masked(mask, CLUSTER) | flag[CLUSTER]);
    fire_tx := done_met & !arrive_sent & (VARIANT != TX_ARRIVE_YIELDS | !release);

    -- parity of arrive words, from the values before this edge
    for s: slot do
      if increment[s] = 1 then
        if VARIANT = PARITY_AFTER_UPDATE & release then
          expected := (1 - parity) ^ odd(credit[s]);
        else
          expected := parity ^ odd(credit[s]);
        end;
        if word_parity[s] != expected then
          error "parity check fired";
        end;
        word_parity[s] := 1 - word_parity[s];
      end;
    end;

    -- credit table
    for s: source do
      if cmd = CLEAR_CREDITS then
        if VARIANT = CLEAR_KEEPS_ARRIVAL then
          next_credit[s] := increment[s];
        else
          next_credit[s] := 0;
        end;
      elsif release & VARIANT = RELEASE_DROPS_ARRIVAL then
        next_credit[s] := credit[s] - 1;
      elsif release then
        if credit[s] + increment[s] - 1 < CREDIT_MIN then
          error "arrival credit underflow";
        end;
        next_credit[s] := credit[s] + increment[s] - 1;
      else
        if credit[s] + increment[s] > CREDIT_MAX then
          error "arrival credit overflow";
        end;
        next_credit[s] := credit[s] + increment[s];
      end;
    end;

    -- ghost count of arrivals less releases, a word in the clear cycle is dropped
    for s: source do
      if cmd = CLEAR_CREDITS then
        balance[s] := 0;
      elsif release then
        balance[s] := balance[s] + increment[s] - 1;
      else
        balance[s] := balance[s] + increment[s];
      end;
      if next_credit[s] != balance[s] then
        error "credit differs from arrivals less releases";
      end;
    end;
    if cmd = CLEAR_CREDITS then
      for s: slot do
        word_parity[s] := 0;
      end;
    end;

    -- registered flags
    for s: source do
      if VARIANT = LATE_FLAGS then
        flag[s] := credit[s] > 0;
      else
        flag[s] := next_credit[s] > 0;
      end;
      credit[s] := next_credit[s];
    end;

    -- tx_arrive, once per step
    if release & !arrive_sent & !fire_tx then
      error "step released without tx_arrive";
    end;
    tx_arrive := fire_tx;
    if fire_tx then
      tx_parity := parity;
    else
      undefine tx_parity;
    end;
    if release then
      arrive_sent := false;
    elsif fire_tx then
      arrive_sent := true;
    end;

    -- mask check, before the sequencer moves on
    if state = RUN & cycle = CYCLE_B then
      if mask != schedule(spec_bank, spec_step) then
        error "mask from the wrong bank or step";
      end;
    end;

    -- sequencer
    release_out := release;
    if done then
      array_busy := false;
    end;
    if state = IDLE then
      if cmd = START then
        state := RUN;
        cycle := CYCLE_A;
        step := 0;
        bank := 1 - bank;
        arrive_sent := false;
        array_busy := true;
        spec_bank := 1 - spec_bank;
        spec_step := 0;
        since := 0;
        starved := false;
        cleared := false;
      end;
      if cmd = CLEAR_CREDITS then
        parity := 0;
        cleared := true;
        cover "arrive word in the CLEAR_CREDITS cycle" arrive0 | arrive1;
      end;
    elsif cmd = ABORT & !release then
      state := IDLE;
      undefine cycle;
      undefine step;
      undefine mask;
      undefine spec_step;
      arrive_sent := false;
      swap_armed := false;
      halt_armed := false;
      since := 0;
      starved := false;
    elsif release then
      parity := 1 - parity;
      cycle := CYCLE_A;
      step := (step + 1) % STEPS;
      spec_step := (spec_step + 1) % STEPS;
      since := 0;
      starved := false;
      if VARIANT != COMPARE_IN_CYCLE_A then
        undefine mask;
      end;
      if last & swap_armed then
        if VARIANT != BANK_LATE then
          bank := 1 - bank;
        end;
        spec_bank := 1 - spec_bank;
        swap_armed := false;
      end;
      if last & halt_armed then
        state := IDLE;
        undefine cycle;
        undefine step;
        undefine mask;
        undefine spec_step;
        halt_armed := false;
        since := 0;
      else
        array_busy := true;
      end;
    elsif cycle = CYCLE_A then
      -- schedule read, the mask is held until the release
      mask := schedule(bank, step);
      cycle := CYCLE_B;
      if VARIANT = BANK_LATE then
        bank := spec_bank;
      end;
    end;
    if state = RUN & !release & cmd != START & since < 7 then
      since := since + 1;
    end;

    if cmd = ARM_SWAP & state = RUN then
      swap_armed := true;
    end;
    if cmd = ARM_HALT & state = RUN then
      halt_armed := true;
    end;
  end;
end;
