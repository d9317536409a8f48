const
  RING_WORDS: 3;
  WORD_RES: 3;
  CAPACITY: 9;
  WINDOWS: 2;
  PASS_WORDS: 2;
  JOB_PASSES: 2;
  LAGS: 2;
  BUFFER_DEPTH: 2;
  AHEAD_DEPTH: 2;
  OUTSTANDING: 2;

  -- the longest wait of replay on itself is a flush write and a two-cycle read
  IDLE_LIMIT: 4;

type
  window_id: 0..WINDOWS-1;
  owner_id: 0..WINDOWS;
  address: 0..RING_WORDS-1;
  word_count: 0..RING_WORDS;
  re_count: 0..CAPACITY;
  gate_count: 0..CAPACITY+1;
  re_index: 0..WORD_RES-1;
  pass_index: 0..JOB_PASSES-1;
  pass_total: 1..JOB_PASSES;
  pass_words: 0..PASS_WORDS;
  lag_index: 0..LAGS-1;
  command_kind: enum { NONE, OPEN, CLOSE, RELEASE, PASS };

  word_tag: record
    owner: owner_id;
    index: address;
  end;

  -- current is a checker field, cleared when the entry's window is released
  buffer_entry: record
    address: address;
    window: window_id;
    index: address;
    current: boolean;
  end;

  slice_state: enum { FREE, CAPTURING, CLOSED };
  window_entry: record
    state: slice_state;
    base: address;
    res: re_count;
    damaged: boolean;
    dropped: array [address] of boolean;
  end;

  pass_slot: record
    valid: boolean;
    window: window_id;
    pass: pass_index;
    fetch: pass_words;
    consume: pass_words;
    re: re_index;
    incomplete: boolean;
    ended: boolean;
  end;

  read_word: record
    valid: boolean;
    window: window_id;
    pass: pass_index;
    index: address;
    beyond: boolean;
    data: word_tag;
  end;

  lag_beat: record
    valid: boolean;
    window: window_id;
    pass: pass_index;
    lag: lag_index;
    incomplete: boolean;
    damaged: boolean;
  end;

  -- jobs on window 0 have two passes and jobs on window 1 one pass
  top_state: enum { T_FREE, T_CAPTURE, T_CLOSED };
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
  top_base: address;
  gate_res: gate_count;
  current_job: owner_id;
  outstanding: 0..OUTSTANDING;
  issue_order: array [0..OUTSTANDING-1] of pass_id;
  next_lag: lag_index;

  -- slice window table and capture
  table: array [window_id] of window_entry;
  write_word: address;
  buffer: array [0..BUFFER_DEPTH-1] of buffer_entry;
  buffer_count: 0..BUFFER_DEPTH;
  sram: array [address] of word_tag;

  -- slice replay
  running: pass_slot;
  queued: pass_slot;
  request: read_word;
  ahead: array [0..AHEAD_DEPTH-1] of read_word;
  ahead_count: 0..AHEAD_DEPTH;
  hold: lag_beat;
  lag_out: lag_beat;
  idle: 0..IDLE_LIMIT;

function capturing_window(): owner_id;
begin
  for w: window_id do
    if table[w].state = CAPTURING then
      return w;
    endif;
  end;
  return WINDOWS;
end;

-- words of a window, rounded up once it is closed
function window_words(w: window_id): word_count;
begin
  if table[w].state = CLOSED then
    return (table[w].res + WORD_RES - 1) / WORD_RES;
  endif;
  return table[w].res / WORD_RES;
end;

function in_window(w: window_id; a: address): boolean;
begin
  return ((a + RING_WORDS - table[w].base) % RING_WORDS) < window_words(w);
end;

-- oldest word of the window still in the write buffer, else all its words
function committed(w: window_id): word_count;
begin
  for i: 0..BUFFER_DEPTH-1 do
    if i < buffer_count & buffer[i].window = w & buffer[i].current then
      return buffer[i].index;
    endif;
  end;
  return window_words(w);
end;

function read_stalls(w: window_id; i: address): boolean;
begin
  if table[w].state = CAPTURING then
    return i >= committed(w);
  endif;
  return i < window_words(w) & i >= committed(w);
end;

function window_busy(w: window_id): boolean;
begin
  return (running.valid & running.window = w)
    | (queued.valid & queued.window = w)
    | (hold.valid & hold.window = w)
    | (lag_out.valid & lag_out.window = w);
end;

-- what the scheduler and the arbiter may send in a cycle
function command_allowed(c: command_kind; w: window_id): boolean;
begin
  switch c
  case NONE:
    return w = 0;
  case CLOSE:
    return top_window[w] = T_CAPTURE;
  case RELEASE:
    return top_window[w] = T_CLOSED & job[w].finished = job[w].passes;
  case PASS:
    return outstanding < OUTSTANDING
      & top_window[w] != T_FREE
      & job[w].issued < job[w].passes
      & (current_job = WINDOWS | current_job = w);
  case OPEN:
    return top_window[w] = T_FREE
      & !(exists v: window_id do top_window[v] = T_CAPTURE end);
  endswitch;
end;

procedure clear_slot(var s: pass_slot);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_beat(var b: lag_beat);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_word(var r: read_word);
begin
  undefine r;
  r.valid := false;
end;

-- drop check and write buffer push of one finished word
procedure store_word(w: window_id; i: address);
var a: address;
begin
  a := (table[w].base + i) % RING_WORDS;
  if exists h: window_id do h != w & table[h].state = CLOSED & in_window(h, a) end then
    table[w].damaged := true;
    table[w].dropped[i] := true;
  else
    if buffer_count = BUFFER_DEPTH then
      error "write buffer overflow";
    endif;
    buffer[buffer_count].address := a;
    buffer[buffer_count].window := w;
    buffer[buffer_count].index := i;
    buffer[buffer_count].current := true;
    buffer_count := buffer_count + 1;
  endif;
end;

procedure copy_to_hold();
begin
  hold.valid := true;
  hold.window := running.window;
  hold.pass := running.pass;
  hold.lag := 0;
  hold.incomplete := running.incomplete;
  hold.damaged := table[running.window].damaged;
  clear_slot(running);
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
  undefine top_base;
  gate_res := 0;
  current_job := WINDOWS;
  outstanding := 0;
  undefine issue_order;
  next_lag := 0;

  write_word := 0;
  undefine buffer;
  buffer_count := 0;
  for a: address do
    undefine sram[a];
    sram[a].owner := WINDOWS;
  end;

  clear_slot(running);
  clear_slot(queued);
  clear_word(request);
  for i: 0..AHEAD_DEPTH-1 do
    clear_word(ahead[i]);
  end;
  ahead_count := 0;
  clear_beat(hold);
  clear_beat(lag_out);
  idle := 0;
end;

ruleset re: boolean; command: command_kind; target: window_id; ready: boolean do
rule "clock"
  (!re | exists v: window_id do top_window[v] = T_CAPTURE end & gate_res <= CAPACITY)
  & command_allowed(command, target)
  & (!ready | lag_out.valid)
==>
var
  w: window_id;
  a: address;
  i: address;
  fetching: boolean;
  fetch_running: boolean;
  returned: read_word;
  head: read_word;
  hold_was_valid: boolean;
  count: re_count;
  progress: boolean;
  waiting: boolean;
begin
  -- stalls that wait on the top do not count as idle cycles
  progress := !running.valid
    | (running.ended & !hold.valid)
    | (!running.ended & ahead_count > 0);
  waiting := false;
  if running.valid & running.ended then
    waiting := lag_out.valid & !ready;
  elsif running.valid & ahead_count = 0 & !request.valid & running.fetch < PASS_WORDS then
    w := running.window;
    waiting := table[w].state = CAPTURING & running.fetch >= window_words(w);
  endif;
  idle := (progress | waiting ? 0 : idle + 1);

  returned := request;
  hold_was_valid := hold.valid;

  -- sram port: a due read first, else the oldest buffered write
  clear_word(request);
  fetch_running := running.valid & running.fetch < PASS_WORDS;
  fetching := fetch_running
    | (queued.valid & queued.fetch < PASS_WORDS & (!running.valid | running.fetch = PASS_WORDS));
  if fetching & ahead_count + (returned.valid ? 1 : 0) < AHEAD_DEPTH then
    if fetch_running then
      w := running.window;
      i := running.fetch;
    else
      w := queued.window;
      i := queued.fetch;
    endif;
    if read_stalls(w, i) then
      fetching := false;
    endif;
  else
    fetching := false;
  endif;

  if fetching then
    request.valid := true;
    request.window := w;
    request.index := i;
    request.beyond := i >= window_words(w);
    request.data := sram[(table[w].base + i) % RING_WORDS];
    if fetch_running then
      request.pass := running.pass;
      running.fetch := running.fetch + 1;
      running.incomplete := running.incomplete | request.beyond;
    else
      request.pass := queued.pass;
      queued.fetch := queued.fetch + 1;
      queued.incomplete := queued.incomplete | request.beyond;
    endif;
  elsif buffer_count > 0 then
    a := buffer[0].address;
    if sram[a].owner != WINDOWS
       & (sram[a].owner != buffer[0].window | !buffer[0].current) then
      if in_window(sram[a].owner, a) then
        error "capture overwrote a word of another held window";
      endif;
    endif;
    if sram[a].owner = buffer[0].window & buffer[0].current
       & sram[a].index != buffer[0].index then
      error "capture overwrote an earlier word of its own window";
    endif;
    if buffer[0].current then
      sram[a].owner := buffer[0].window;
      sram[a].index := buffer[0].index;
    else
      undefine sram[a];
      sram[a].owner := WINDOWS;
    endif;
    for k: 0..BUFFER_DEPTH-1 do
      if k + 1 < BUFFER_DEPTH then
        buffer[k] := buffer[k + 1];
      endif;
    end;
    undefine buffer[BUFFER_DEPTH - 1];
    buffer_count := buffer_count - 1;
  endif;

  -- lag stream and combiner
  if lag_out.valid & ready then
    if outstanding = 0 then
      error "lag beat with no pass outstanding";
    endif;
    if lag_out.window != issue_order[0].window | lag_out.pass != issue_order[0].pass then
      error "lag beat out of issue order";
    endif;
    if lag_out.lag != next_lag then
      error "lag beat out of lag order";
    endif;
    if lag_out.lag = LAGS - 1 then
      job[lag_out.window].finished := job[lag_out.window].finished + 1;
      for k: 0..OUTSTANDING-1 do
        if k + 1 < OUTSTANDING then
          issue_order[k] := issue_order[k + 1];
        endif;
      end;
      undefine issue_order[OUTSTANDING - 1];
      outstanding := outstanding - 1;
      next_lag := 0;
    else
      next_lag := next_lag + 1;
    endif;
    clear_beat(lag_out);
  endif;

  if !lag_out.valid & hold_was_valid then
    lag_out := hold;
    if hold.lag = LAGS - 1 then
      clear_beat(hold);
    else
      hold.lag := hold.lag + 1;
    endif;
  endif;

  -- replay, one re a cycle
  if running.valid then
    if running.ended then
      if !hold_was_valid then
        copy_to_hold();
      endif;
    elsif ahead_count > 0 then
      head := ahead[0];
      if head.window != running.window | head.pass != running.pass
         | head.index != running.consume then
        error "read-ahead word does not belong to the running pass";
      endif;
      if running.re = WORD_RES - 1 then
        w := head.window;
        if !head.beyond
           & (head.data.owner != w | head.data.index != head.index)
           & !table[w].dropped[head.index] then
          error "pass read a word that its window did not commit";
        endif;
        for k: 0..AHEAD_DEPTH-1 do
          if k + 1 < AHEAD_DEPTH then
            ahead[k] := ahead[k + 1];
          endif;
        end;
        clear_word(ahead[AHEAD_DEPTH - 1]);
        ahead_count := ahead_count - 1;
        running.re := 0;
        running.consume := running.consume + 1;
        if running.consume = PASS_WORDS then
          if hold_was_valid then
            running.ended := true;
          else
            copy_to_hold();
          endif;
        endif;
      else
        running.re := running.re + 1;
      endif;
    endif;
  endif;

  if returned.valid then
    ahead[ahead_count] := returned;
    ahead_count := ahead_count + 1;
  endif;

  if !running.valid & queued.valid then
    running := queued;
    clear_slot(queued);
  endif;

  -- capture
  if re then
    gate_res := gate_res + 1;
    w := capturing_window();
    if w = WINDOWS then
      error "re arrives with no window capturing";
    endif;
    if table[w].res = CAPACITY then
      table[w].damaged := true;
    else
      table[w].res := table[w].res + 1;
      if table[w].res % WORD_RES = 0 then
        store_word(w, table[w].res / WORD_RES - 1);
      endif;
    endif;
  endif;

  -- command decode
  if command = CLOSE then
    w := target;
    if table[w].state != CAPTURING then
      error "CLOSE of a window that is not capturing";
    endif;
    count := (gate_res < CAPACITY ? gate_res : CAPACITY);
    if count != table[w].res then
      error "CLOSE count differs from the slice count";
    endif;
    if table[w].res % WORD_RES != 0 then
      store_word(w, table[w].res / WORD_RES);
    endif;
    table[w].state := CLOSED;
    write_word := (table[w].base + window_words(w)) % RING_WORDS;
    top_window[w] := T_CLOSED;
    mirror := (top_base + (count + WORD_RES - 1) / WORD_RES) % RING_WORDS;
    undefine top_base;
    gate_res := 0;

  elsif command = RELEASE then
    w := target;
    if table[w].state != CLOSED then
      error "RELEASE of a window that is not closed";
    endif;
    if window_busy(w) then
      error "RELEASE while a pass on the window is outstanding";
    endif;
    for k: 0..BUFFER_DEPTH-1 do
      if k < buffer_count & buffer[k].window = w then
        buffer[k].current := false;
      endif;
    end;
    for b: address do
      if sram[b].owner = w then
        undefine sram[b];
        sram[b].owner := WINDOWS;
      endif;
    end;
    undefine table[w];
    table[w].state := FREE;
    top_window[w] := T_FREE;
    undefine job[w];

  elsif command = PASS then
    w := target;
    if queued.valid then
      error "PASS into a full queued slot";
    endif;
    if table[w].state = FREE then
      error "PASS on a window that is not held";
    endif;
    queued.valid := true;
    queued.window := w;
    queued.pass := job[w].issued;
    queued.fetch := 0;
    queued.consume := 0;
    queued.re := 0;
    queued.incomplete := false;
    queued.ended := false;
    issue_order[outstanding].window := w;
    issue_order[outstanding].pass := job[w].issued;
    outstanding := outstanding + 1;
    job[w].issued := job[w].issued + 1;
    current_job := (job[w].issued = job[w].passes ? WINDOWS : w);

  elsif command = OPEN then
    w := target;
    if table[w].state != FREE then
      error "OPEN of a held window";
    endif;
    if capturing_window() != WINDOWS then
      error "OPEN while another window captures";
    endif;
    if mirror != write_word then
      error "OPEN base differs from the write pointer";
    endif;
    table[w].state := CAPTURING;
    table[w].base := mirror;
    table[w].res := 0;
    table[w].damaged := false;
    for b: address do
      table[w].dropped[b] := false;
    end;
    top_window[w] := T_CAPTURE;
    top_base := mirror;
    gate_res := 0;
    job[w].passes := (w = 0 ? JOB_PASSES : 1);
    job[w].issued := 0;
    job[w].finished := 0;
  endif;
end;
end;

invariant "one window captures"
  forall v: window_id do
    forall w: window_id do
      v = w | table[v].state != CAPTURING | table[w].state != CAPTURING
    end
  end;

invariant "mirror matches the write pointer"
  capturing_window() != WINDOWS | mirror = write_word;

invariant "read-ahead never overfills"
  ahead_count + (request.valid ? 1 : 0) <= AHEAD_DEPTH;

invariant "the running pass never idles on its own"
  idle < IDLE_LIMIT;
