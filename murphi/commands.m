const
  RING_WORDS: 3;
  PASS_WORDS: 2;
  WINDOWS: 2;
  JOB_PASSES: 2;
  LAGS: 2;
  CHANNEL_DEPTH: 2;
  INGRESS_DEPTH: 1;
  LAG_DEPTH: 1;
  OUTSTANDING: 2;

type
  window_id: 0..WINDOWS-1;
  owner_id: 0..WINDOWS;
  address: 0..RING_WORDS-1;
  word_count: 0..RING_WORDS;
  gate_count: 0..RING_WORDS+1;
  pass_index: 0..JOB_PASSES-1;
  pass_total: 1..JOB_PASSES;
  lag_index: 0..LAGS-1;

  command_kind: enum { OPEN, CLOSE, RELEASE, PASS };
  command: record
    kind: command_kind;
    window: window_id;
    value: word_count;
    pass: pass_index;
    last: boolean;
  end;

  word_tag: record
    owner: owner_id;
    index: address;
  end;

  slice_state: enum { FREE, CAPTURING, CLOSED };
  window_entry: record
    state: slice_state;
    base: address;
    count: word_count;
    damaged: boolean;
    dropped: array [address] of boolean;
  end;

  pass_slot: record
    valid: boolean;
    window: window_id;
    pass: pass_index;
    last: boolean;
    next: word_count;
    incomplete: boolean;
    damaged: boolean;
    read_dropped: boolean;
  end;

  holding: record
    valid: boolean;
    window: window_id;
    pass: pass_index;
    lag: lag_index;
    incomplete: boolean;
    damaged: boolean;
  end;

  lag_beat: record
    window: window_id;
    pass: pass_index;
    lag: lag_index;
    incomplete: boolean;
    damaged: boolean;
  end;

  top_state: enum { T_FREE, T_OPENING, T_CAPTURE, T_GAP_END, T_CLOSED };
  job_entry: record
    passes: pass_total;
    issued: 0..JOB_PASSES;
    finished: 0..JOB_PASSES;
  end;

  pass_id: record
    window: window_id;
    pass: pass_index;
  end;

var
  -- top
  top_window: array [window_id] of top_state;
  job: array [window_id] of job_entry;
  mirror: address;
  gate_words: gate_count;
  current_job: owner_id;
  outstanding: 0..OUTSTANDING;
  issue_order: array [0..OUTSTANDING-1] of pass_id;
  next_lag: lag_index;

  -- links
  channel: array [0..CHANNEL_DEPTH-1] of command;
  channel_count: 0..CHANNEL_DEPTH;
  ingress: 0..INGRESS_DEPTH;
  lag_stream: array [0..LAG_DEPTH-1] of lag_beat;
  lag_count: 0..LAG_DEPTH;

  -- slice
  table: array [window_id] of window_entry;
  write_pointer: address;
  ring: array [address] of word_tag;
  running: pass_slot;
  queued: pass_slot;
  hold: holding;

function capturing_window(): owner_id;
begin
  for w: window_id do
    if table[w].state = CAPTURING then
      return w;
    endif;
  end;
  return WINDOWS;
end;

function in_window(w: window_id; a: address): boolean;
begin
  return ((a + RING_WORDS - table[w].base) % RING_WORDS) < table[w].count;
end;

function command_due(): boolean;
begin
  return exists w: window_id do
    (top_window[w] = T_GAP_END & ingress = 0)
    | (top_window[w] = T_CLOSED & job[w].finished = job[w].passes)
  end;
end;

function window_busy(w: window_id): boolean;
begin
  return (running.valid & running.window = w)
    | (queued.valid & queued.window = w)
    | (hold.valid & hold.window = w)
    | (exists i: 0..LAG_DEPTH-1 do i < lag_count & lag_stream[i].window = w end);
end;

procedure send(c: command);
begin
  assert channel_count < CHANNEL_DEPTH "job channel overflow";
  channel[channel_count] := c;
  channel_count := channel_count + 1;
end;

procedure clear_slot(var s: pass_slot);
begin
  undefine s;
  s.valid := false;
end;

startstate
begin
  for w: window_id do
    top_window[w] := T_FREE;
    undefine job[w];
    undefine table[w];
    table[w].state := FREE;
  end;
  mirror := 0;
  gate_words := 0;
  current_job := WINDOWS;
  outstanding := 0;
  undefine issue_order;
  next_lag := 0;

  undefine channel;
  channel_count := 0;
  ingress := 0;
  undefine lag_stream;
  lag_count := 0;

  write_pointer := 0;
  for a: address do
    undefine ring[a];
    ring[a].owner := WINDOWS;
  end;
  clear_slot(running);
  clear_slot(queued);
  undefine hold;
  hold.valid := false;
end;

-- window scheduler
ruleset w: window_id; passes: pass_total do
  rule "scheduler sends OPEN"
    top_window[w] = T_FREE
    & channel_count < CHANNEL_DEPTH
    & !(exists v: window_id do
          top_window[v] = T_OPENING | top_window[v] = T_CAPTURE | top_window[v] = T_GAP_END
        end)
  ==>
  var c: command;
  begin
    undefine c;
    c.kind := OPEN;
    c.window := w;
    c.value := mirror;
    send(c);
    top_window[w] := T_OPENING;
    job[w].passes := passes;
    job[w].issued := 0;
    job[w].finished := 0;
    gate_words := 0;
  end;
end;

ruleset w: window_id do
  rule "gate passes a word"
    top_window[w] = T_CAPTURE & ingress < INGRESS_DEPTH & gate_words <= RING_WORDS
  ==>
  begin
    if gate_words < RING_WORDS then
      mirror := (mirror + 1) % RING_WORDS;
    endif;
    gate_words := gate_words + 1;
    ingress := ingress + 1;
  end;

  rule "gap ends"
    top_window[w] = T_CAPTURE
  ==>
  begin
    top_window[w] := T_GAP_END;
  end;

  -- the window's last word must reach the slice before its CLOSE does
  rule "scheduler sends CLOSE"
    top_window[w] = T_GAP_END & ingress = 0 & channel_count < CHANNEL_DEPTH
  ==>
  var c: command;
  begin
    undefine c;
    c.kind := CLOSE;
    c.window := w;
    c.value := (gate_words < RING_WORDS ? gate_words : RING_WORDS);
    send(c);
    top_window[w] := T_CLOSED;
  end;

  rule "scheduler sends RELEASE"
    top_window[w] = T_CLOSED & job[w].finished = job[w].passes
    & channel_count < CHANNEL_DEPTH
  ==>
  var c: command;
  begin
    undefine c;
    c.kind := RELEASE;
    c.window := w;
    send(c);
    top_window[w] := T_FREE;
    undefine job[w];
  end;
end;

-- job arbiter
ruleset w: window_id do
  rule "arbiter sends PASS"
    outstanding < OUTSTANDING
    & channel_count < CHANNEL_DEPTH
    & !command_due()
    & (top_window[w] = T_CAPTURE | top_window[w] = T_GAP_END | top_window[w] = T_CLOSED)
    & job[w].issued < job[w].passes
    & (current_job = WINDOWS | current_job = w)
  ==>
  var c: command;
  begin
    undefine c;
    c.kind := PASS;
    c.window := w;
    c.value := PASS_WORDS;
    c.pass := job[w].issued;
    c.last := job[w].issued = job[w].passes - 1;
    send(c);
    issue_order[outstanding].window := w;
    issue_order[outstanding].pass := job[w].issued;
    outstanding := outstanding + 1;
    job[w].issued := job[w].issued + 1;
    current_job := (c.last ? WINDOWS : w);
  end;
end;

-- slice command decode
rule "slice decodes a command"
  channel_count > 0
==>
var c: command;
begin
  c := channel[0];
  for i: 0..CHANNEL_DEPTH-1 do
    if i + 1 < CHANNEL_DEPTH then
      channel[i] := channel[i + 1];
    endif;
  end;
  undefine channel[CHANNEL_DEPTH - 1];
  channel_count := channel_count - 1;

  switch c.kind
  case OPEN:
    if table[c.window].state != FREE then
      error "OPEN of a held window";
    endif;
    if capturing_window() != WINDOWS then
      error "OPEN while another window captures";
    endif;
    if c.value != write_pointer then
      error "OPEN base differs from the write pointer";
    endif;
    table[c.window].state := CAPTURING;
    table[c.window].base := c.value;
    table[c.window].count := 0;
    table[c.window].damaged := false;
    for a: address do
      table[c.window].dropped[a] := false;
    end;

    -- acceptance opens the gate
    top_window[c.window] := T_CAPTURE;

  case CLOSE:
    if table[c.window].state != CAPTURING then
      error "CLOSE of a window that is not capturing";
    endif;
    if c.value != table[c.window].count then
      error "CLOSE count differs from the slice count";
    endif;
    table[c.window].state := CLOSED;

  case RELEASE:
    if table[c.window].state != CLOSED then
      error "RELEASE of a window that is not closed";
    endif;
    if window_busy(c.window) then
      error "RELEASE while a pass on the window is outstanding";
    endif;
    -- stale words are marked ownerless so that equal states merge
    for a: address do
      if ring[a].owner = c.window then
        undefine ring[a];
        ring[a].owner := WINDOWS;
      endif;
    end;
    table[c.window].state := FREE;
    undefine table[c.window].base;
    undefine table[c.window].count;
    undefine table[c.window].damaged;
    undefine table[c.window].dropped;

  -- the queued slot is refilled in the cycle its pass moves up
  case PASS:
    if !running.valid & queued.valid then
      running := queued;
      clear_slot(queued);
    endif;
    if queued.valid then
      error "PASS into a full queued slot";
    endif;
    if table[c.window].state = FREE then
      error "PASS on a window that is not held";
    endif;
    queued.valid := true;
    queued.window := c.window;
    queued.pass := c.pass;
    queued.last := c.last;
    queued.next := 0;
    queued.incomplete := false;
    queued.damaged := false;
    queued.read_dropped := false;
  endswitch;
end;

-- slice capture
rule "slice captures a word"
  ingress > 0
==>
var w: owner_id;
var a: address;
begin
  ingress := ingress - 1;
  w := capturing_window();
  if w = WINDOWS then
    error "word arrives with no window capturing";
  endif;

  if table[w].count = RING_WORDS then
    table[w].damaged := true;
  else
    a := write_pointer;
    if exists h: window_id do h != w & table[h].state = CLOSED & in_window(h, a) end then
      table[w].damaged := true;
      table[w].dropped[table[w].count] := true;
    else
      ring[a].owner := w;
      ring[a].index := table[w].count;
    endif;
    table[w].count := table[w].count + 1;
    write_pointer := (write_pointer + 1) % RING_WORDS;
  endif;
end;

-- slice replay
rule "queued pass starts"
  !running.valid & queued.valid
==>
begin
  running := queued;
  clear_slot(queued);
end;

rule "running pass reads a word"
  running.valid & running.next < PASS_WORDS
  & !(table[running.window].state = CAPTURING & running.next >= table[running.window].count)
==>
var w: window_id;
var i: address;
var t: word_tag;
begin
  w := running.window;
  i := running.next;
  t := ring[(table[w].base + i) % RING_WORDS];
  if i >= table[w].count then
    running.incomplete := true;
  elsif t.owner != w | t.index != i then
    if table[w].dropped[i] then
      running.read_dropped := true;
    else
      error "pass read a word that its window did not capture";
    endif;
  endif;
  running.damaged := running.damaged | table[w].damaged;
  running.next := i + 1;
end;

rule "running pass ends"
  running.valid & running.next = PASS_WORDS & !hold.valid
==>
begin
  running.damaged := running.damaged | table[running.window].damaged;
  assert !running.read_dropped | running.damaged "pass read a dropped word without the damaged flag";
  hold.valid := true;
  hold.window := running.window;
  hold.pass := running.pass;
  hold.lag := 0;
  hold.incomplete := running.incomplete;
  hold.damaged := running.damaged;
  clear_slot(running);
end;

rule "holding register sends a lag beat"
  hold.valid & lag_count < LAG_DEPTH
==>
begin
  lag_stream[lag_count].window := hold.window;
  lag_stream[lag_count].pass := hold.pass;
  lag_stream[lag_count].lag := hold.lag;
  lag_stream[lag_count].incomplete := hold.incomplete;
  lag_stream[lag_count].damaged := hold.damaged;
  lag_count := lag_count + 1;
  if hold.lag = LAGS - 1 then
    undefine hold;
    hold.valid := false;
  else
    hold.lag := hold.lag + 1;
  endif;
end;

-- combiner
rule "combiner takes a lag beat"
  lag_count > 0
==>
var b: lag_beat;
var w: window_id;
begin
  b := lag_stream[0];
  for i: 0..LAG_DEPTH-1 do
    if i + 1 < LAG_DEPTH then
      lag_stream[i] := lag_stream[i + 1];
    endif;
  end;
  undefine lag_stream[LAG_DEPTH - 1];
  lag_count := lag_count - 1;

  if outstanding = 0 then
    error "lag beat with no pass outstanding";
  endif;
  if b.window != issue_order[0].window | b.pass != issue_order[0].pass then
    error "lag beat out of issue order";
  endif;
  if b.lag != next_lag then
    error "lag beat out of lag order";
  endif;

  if b.lag = LAGS - 1 then
    w := b.window;
    for i: 0..OUTSTANDING-1 do
      if i + 1 < OUTSTANDING then
        issue_order[i] := issue_order[i + 1];
      endif;
    end;
    undefine issue_order[OUTSTANDING - 1];
    outstanding := outstanding - 1;
    job[w].finished := job[w].finished + 1;
    next_lag := 0;
  else
    next_lag := next_lag + 1;
  endif;
end;

-- ownership of held windows
invariant "held words keep their data"
  forall h: window_id do
    table[h].state = FREE
    | forall i: address do
        i >= table[h].count
        | table[h].dropped[i]
        | (ring[(table[h].base + i) % RING_WORDS].owner = h
           & ring[(table[h].base + i) % RING_WORDS].index = i)
      end
  end;

invariant "one window captures"
  forall v: window_id do
    forall w: window_id do
      v = w | table[v].state != CAPTURING | table[w].state != CAPTURING
    end
  end;

invariant "mirror matches the write pointer"
  ingress > 0 | mirror = write_pointer;

-- progress
liveness "every pass finishes"
  outstanding = 0;

liveness "every window is released"
  forall w: window_id do top_window[w] = T_FREE end;
