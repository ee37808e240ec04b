const
  DEPTH: 16;
  LONGEST: 17;
  EARLY: 2;

  -- rules broken on purpose, each with the check that must fail
  FIX: 0;
  BURST_WHILE_BURST_REMAINS: 1; -- transfer ends without dma_lsreq
  RISE_WITH_CLEAR: 2;           -- request rises in a cycle of dma_clr
  LATE_DROP: 3;                 -- read past the programmed length
  COUNT_MISSES_READS: 4;        -- read of an empty FIFO
  SINGLE_WITHOUT_WORD: 5;       -- read of an empty FIFO
  RISE_WHILE_OUTSTANDING: 6;    -- at most one request high
  LAST_WAITS_FOR_BURST: 7;      -- deadlock
  LAST_TOO_EARLY: 8;            -- dma_lsreq ends the transfer with words still to read
  RISE_BEFORE_COUNT: 9;         -- read past the programmed length

  VARIANT: FIX;

type
  word_count: 0..DEPTH;
  length: 0..LONGEST;
  burst_size: 1..4;
  request_kind: enum {BREQ, SREQ, LSREQ};
  controller_state: enum {WAITING, READING, CLEARING};
  controller_action: enum {STALL, ACCEPT, READ, READ_BEFORE_CLEAR, LAST_READ, PULSE_CLEAR};

var
  -- read side of the queue
  burst: burst_size;
  remaining: length;
  seen: word_count;
  dma_breq: boolean;
  dma_sreq: boolean;
  dma_lsreq: boolean;
  dropping: boolean;
  previous_read: 0..1;
  -- edges until the FIFO_DATA read sampled last is counted
  pending: 0..2;

  -- controller
  controller: controller_state;
  serving: request_kind;
  left: 0..4;
  read_with_clear: boolean;

  -- ghost state
  stored: word_count;
  to_push: length;
  early: 0..EARLY;
  programmed: length;
  words_read: length;
  cleared_before: boolean;

function requesting(): boolean;
begin
  return dma_breq | dma_sreq | dma_lsreq;
end;

function allowed_length(n: length): boolean;
begin
  return n = 1 | n = 2 | n = 4 | n = 5 | n = 7 | n = 8 | n = LONGEST;
end;

function dma_clr(): boolean;
begin
  return controller = CLEARING;
end;

startstate "reset"
begin
  undefine burst;
  remaining := 0;
  seen := 0;
  dma_breq := false;
  dma_sreq := false;
  dma_lsreq := false;
  dropping := false;
  previous_read := 0;
  pending := 0;
  cleared_before := false;
  controller := WAITING;
  undefine serving;
  undefine left;
  read_with_clear := false;
  stored := 0;
  to_push := 0;
  early := 0;
  programmed := 0;
  words_read := 0;
end;

-- host writes DMA_CTRL once the previous transfer is over
ruleset b: burst_size; n: length do
  rule "program transfer"
    (b = 1 | b = 4) & allowed_length(n) & n >= early & n > 0 &
    remaining = 0 & !requesting() & controller = WAITING & to_push = 0 & pending = 0
  ==>
  begin
    burst := b;
    remaining := n;
    programmed := n;
    to_push := n - early;
    early := 0;
    words_read := 0;
  end;
end;

-- one clk_cfg edge
ruleset action: controller_action; pushes: 0..2; sync: word_count do
  rule "clock"
    pushes <= to_push + EARLY - early & stored + pushes <= DEPTH &
    sync >= seen & sync <= stored &
    (action != ACCEPT | (controller = WAITING & requesting())) &
    (action != READ | (controller = READING & left > 0 & pending = 0)) &
    (action != READ_BEFORE_CLEAR | (controller = READING & left = 1 & pending = 0)) &
    (action != LAST_READ | (controller = READING & left = 1 & pending = 0)) &
    (action != PULSE_CLEAR | (controller = READING & left = 0))
  ==>
  var
    read: 0..1;
    counted: 0..1;
    clr: boolean;
    raise_burst: boolean;
    raise_single: boolean;
    raise_last: boolean;
    view: word_count;
  begin
    clr := dma_clr();
    read := 0;
    if ((action = READ | action = READ_BEFORE_CLEAR) & controller = READING) |
       (controller = CLEARING & read_with_clear) then
      read := 1;
    end;

    -- a FIFO_DATA read sampled at this edge, counted two edges later; every earlier read is counted
    if read = 1 then
      if remaining = 0 then
        error "read past the programmed length";
      end;
      if remaining = 1 & serving != LSREQ then
        error "transfer ends without dma_lsreq";
      end;
    end;
    counted := 0;
    if pending = 1 then
      counted := 1;
      if seen = 0 | stored = 0 then
        error "read of an empty FIFO";
      end;
    end;

    -- request logic, from the values before this edge
    view := seen;
    if VARIANT = COUNT_MISSES_READS then
      view := view + previous_read;
    end;
    raise_burst := false;
    raise_single := false;
    raise_last := false;
    if remaining > 0 &
       (!requesting() | VARIANT = RISE_WHILE_OUTSTANDING | (VARIANT = RISE_WITH_CLEAR & clr)) &
       (!clr | VARIANT = RISE_WITH_CLEAR) &
       (pending = 0 | VARIANT = RISE_BEFORE_COUNT) &
       (!dropping | VARIANT != LATE_DROP) then
      if (remaining > burst | (VARIANT = BURST_WHILE_BURST_REMAINS & remaining >= burst)) &
         view >= burst then
        raise_burst := !dma_breq;
      elsif remaining > 1 & remaining <= burst & (view >= 1 | VARIANT = SINGLE_WITHOUT_WORD) &
            (remaining > 2 | VARIANT != LAST_TOO_EARLY) then
        raise_single := !dma_sreq;
      elsif (remaining = 1 | VARIANT = LAST_TOO_EARLY) &
            ((VARIANT != LAST_WAITS_FOR_BURST & view >= 1) | view >= burst) then
        raise_last := !dma_lsreq;
      end;
    end;
    if (raise_burst | raise_single | raise_last) & clr then
      error "request rises in a cycle of dma_clr";
    end;
    cover "request rises in the cycle after the drop"
      (raise_burst | raise_single | raise_last) & cleared_before;
    cleared_before := clr;

    -- request registers
    if VARIANT = LATE_DROP then
      if dropping then
        dma_breq := false;
        dma_sreq := false;
        dma_lsreq := false;
      end;
      dropping := clr;
    elsif clr then
      dma_breq := false;
      dma_sreq := false;
      dma_lsreq := false;
    end;
    if raise_burst then
      dma_breq := true;
    end;
    if raise_single then
      dma_sreq := true;
    end;
    if raise_last then
      dma_lsreq := true;
    end;
    cover "burst of four served" clr & serving = BREQ & burst = 4;
    cover "single request served" clr & serving = SREQ;
    cover "last word read in the dma_clr cycle" clr & serving = LSREQ & read_with_clear;
    cover "push and read in one cycle" pushes > 0 & counted = 1;
    cover "FIFO full" stored + pushes - counted = DEPTH;
    cover "dma_clr one edge after the last read" clr & serving = LSREQ & pending = 2;
    cover "words of the next transfer during this one" early > 0 & remaining > 0;

    -- transfer end
    if clr & serving = LSREQ then
      if words_read + read != programmed then
        error "dma_lsreq ends the transfer with words still to read";
      end;
    end;

    -- queue pointers
    remaining := remaining - counted;
    words_read := words_read + read;
    stored := stored + pushes - counted;
    seen := sync - counted;
    if read = 1 then
      pending := 2;
    elsif pending > 0 then
      pending := pending - 1;
    end;
    -- words beyond this transfer belong to the next one
    if pushes > to_push then
      early := early + pushes - to_push;
      to_push := 0;
    else
      to_push := to_push - pushes;
    end;
    if VARIANT = COUNT_MISSES_READS then
      previous_read := counted;
    end;

    -- controller
    switch controller
      case WAITING:
        if action = ACCEPT then
          controller := READING;
          read_with_clear := false;
          if dma_breq then
            serving := BREQ;
            left := burst;
          elsif dma_sreq then
            serving := SREQ;
            left := 1;
          else
            serving := LSREQ;
            left := 1;
          end;
        end;
      case READING:
        if action = READ then
          left := left - 1;
        elsif action = READ_BEFORE_CLEAR then
          left := 0;
          controller := CLEARING;
        elsif action = LAST_READ then
          left := 0;
          controller := CLEARING;
          read_with_clear := true;
        elsif action = PULSE_CLEAR then
          controller := CLEARING;
        end;
      case CLEARING:
        controller := WAITING;
        undefine serving;
        undefine left;
        read_with_clear := false;
    end;
    if remaining = 0 & controller = WAITING then
      undefine burst;
    end;
  end;
end;

invariant "at most one request high"
  !(dma_breq & dma_sreq) & !(dma_breq & dma_lsreq) & !(dma_sreq & dma_lsreq);
